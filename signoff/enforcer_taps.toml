# Written by flow/enforcer/grid.tcl from the outline: the TopMetal2 taps of the chip on the TopMetal1 grid.
[power]
sources.VDD_SW = [["TopMetal1", 362.88, 1924.36], ["TopMetal1", 1088.64, 1924.36], ["TopMetal1", 1814.40, 1924.36], ["TopMetal1", 2540.16, 1924.36]]
sources.VDD_AON = [["TopMetal1", 362.88, 11.00], ["TopMetal1", 1088.64, 11.00], ["TopMetal1", 1814.40, 11.00], ["TopMetal1", 2540.16, 11.00]]
sources.VSS = [["TopMetal1", 725.76, 1924.36], ["TopMetal1", 2177.28, 1924.36], ["TopMetal1", 725.76, 11.00], ["TopMetal1", 2177.28, 11.00]]
