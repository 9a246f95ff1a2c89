# Written by flow/enforcer/grid.tcl from the outline: the TopMetal2 taps of the chip on the TopMetal1 grid.
[power]
sources.VDD_SW = [["TopMetal1", 357.00, 1943.26], ["TopMetal1", 1071.00, 1943.26], ["TopMetal1", 1785.00, 1943.26], ["TopMetal1", 2499.00, 1943.26]]
sources.VDD_AON = [["TopMetal1", 357.00, 11.00], ["TopMetal1", 1071.00, 11.00], ["TopMetal1", 1785.00, 11.00], ["TopMetal1", 2499.00, 11.00]]
sources.VSS = [["TopMetal1", 714.00, 1943.26], ["TopMetal1", 2142.00, 1943.26], ["TopMetal1", 714.00, 11.00], ["TopMetal1", 2142.00, 11.00]]
