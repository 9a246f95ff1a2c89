package require json
set views $::env(VIEWS)
set level $::env(VIEWS_LEVEL)
set mode $::env(VIEWS_MODE)
set report $::env(VIEWS_REPORT)
set failures 0

# KIT
# The kit's cells and SRAMs are the only files read from outside the hand-off folder.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}
set kit_macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# FILES
set rc_corners [dict keys $cell_corners]
set libraries {}
set parasitics {}
foreach rc_corner $rc_corners {
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $rc_corner].lib]
  foreach macro $kit_macros {
    lappend libs $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $rc_corner].lib
  }
  if {$level eq "enforcer"} {
    lappend libs $views/inspect/inspect_$rc_corner.lib
  }
  dict set libraries $rc_corner $libs
  dict set parasitics $rc_corner $views/$level/${level}_$rc_corner.spef
}
set netlist $views/$level/$level.v
set constraints $views/$level/${level}_$mode.sdc
foreach file [concat $netlist $constraints [dict values $parasitics] {*}[dict values $libraries] $report] {
  if {![file readable $file]} {
    puts "FAIL missing: $file"
    incr failures
  }
}
if {$failures} {
  exit 1
}

# SIGN-OFF FIGURES
# The worst slack of the mode over the corners that the sign-off run timed, and its tolerance, 2% of the
# first clock's period.
set channel [open $report]
set figures [dict get [json::json2dict [read $channel]] figures]
close $channel
set period [dict get $figures period_ns]
set tolerance [expr {0.02 * $period}]
foreach check {setup hold} {
  set values {}
  dict for {name value} $figures {
    if {[string match ${check}_slack_${mode}_*_ns $name]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    puts "FAIL figures: $report has no ${check}_slack_${mode}_*_ns"
    exit 1
  }
  dict set signoff $check [tcl::mathfunc::min {*}$values]
}

# DESIGN
define_corners {*}$rc_corners
dict for {rc_corner libs} $libraries {
  foreach lib $libs {
    read_liberty -corner $rc_corner $lib
  }
}
read_verilog $netlist
link_design $level
read_sdc $constraints
dict for {rc_corner file} $parasitics {
  read_spef -corner $rc_corner $file
}

# SLACK
foreach rc_corner $rc_corners {
  set scene [sta::find_scene $rc_corner]
  set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
  set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  puts [format "views_readback: %s mode %s corner %s: setup %.3f hold %.3f ns" $level $mode $rc_corner $setup $hold]
  dict lappend found setup $setup
  dict lappend found hold $hold
}
foreach check {setup hold} {
  set worst [tcl::mathfunc::min {*}[dict get $found $check]]
  set reference [dict get $signoff $check]
  set difference [expr {$worst - $reference}]
  puts [format "views_readback: %s mode %s: worst %s %.3f ns, sign-off %.3f ns, difference %+.3f ns" \
    $level $mode $check $worst $reference $difference]
  if {abs($difference) > $tolerance} {
    puts [format "FAIL %s: %s mode %s differs from the sign-off by %.3f ns, over %.3f ns" \
      $check $level $mode $difference $tolerance]
    incr failures
  }
}
if {$failures} {
  exit 1
}
