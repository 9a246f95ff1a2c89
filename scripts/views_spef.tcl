# Usage: tclsh scripts/views_spef.tcl NOMINAL.spef FACTOR CORNER.spef
lassign $argv nominal factor result

set input [open $nominal r]
set output [open $result.new w]
fconfigure $input -buffersize 1048576
fconfigure $output -buffersize 1048576

# CAPACITANCE
# Each net's total and every entry of its capacitance section, couplings included, scale by the factor.
# Resistance and the rest of the file stay as extracted.
set section ""
while {[gets $input line] >= 0} {
  if {[string index $line 0] eq "*"} {
    set word [lindex [split $line] 0]
    if {$word eq "*D_NET"} {
      lassign [split $line] word net total
      set line "*D_NET $net [format %.6g [expr {$total * $factor}]]"
    }
    set section $word
  } elseif {$section eq "*CAP" && $line ne ""} {
    set fields [split $line]
    set last [expr {[llength $fields] - 1}]
    lset fields $last [format %.6g [expr {[lindex $fields $last] * $factor}]]
    set line [join $fields]
  }
  puts $output $line
}
close $input
close $output
file rename -force $result.new $result
