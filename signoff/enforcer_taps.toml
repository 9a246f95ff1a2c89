# Written by flow/enforcer/grid.tcl from the outline: the TopMetal2 taps of the chip on the TopMetal1 grid.
[power]
sources.VDD_SW = [["TopMetal1", 358.26, 1950.82], ["TopMetal1", 1074.78, 1950.82], ["TopMetal1", 1791.30, 1950.82], ["TopMetal1", 2507.82, 1950.82]]
sources.VDD_AON = [["TopMetal1", 358.26, 11.00], ["TopMetal1", 1074.78, 11.00], ["TopMetal1", 1791.30, 11.00], ["TopMetal1", 2507.82, 11.00]]
sources.VSS = [["TopMetal1", 716.52, 1950.82], ["TopMetal1", 2149.56, 1950.82], ["TopMetal1", 716.52, 11.00], ["TopMetal1", 2149.56, 11.00]]
