# A core two thirds as tall as the outline gives, as if the die had been sized from too small a netlist.
set core_height [expr {$core_height * 2 / 3}]
