# The record claims one flop fewer in the second chain than it holds.
lset lengths 1 [expr {[lindex $lengths 1] - 1}]
