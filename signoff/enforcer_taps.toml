# Written by flow/enforcer/grid.tcl from the outline: the TopMetal2 taps of the chip on the TopMetal1 grid.
[power]
sources.VDD_SW = [["TopMetal1", 357.54, 1947.04], ["TopMetal1", 1072.62, 1947.04], ["TopMetal1", 1787.70, 1947.04], ["TopMetal1", 2502.78, 1947.04]]
sources.VDD_AON = [["TopMetal1", 357.54, 11.00], ["TopMetal1", 1072.62, 11.00], ["TopMetal1", 1787.70, 11.00], ["TopMetal1", 2502.78, 11.00]]
sources.VSS = [["TopMetal1", 715.08, 1947.04], ["TopMetal1", 2145.24, 1947.04], ["TopMetal1", 715.08, 11.00], ["TopMetal1", 2145.24, 11.00]]
