# Scan capture between the APB registers and the core: in shift mode both run on clk through the
# clock multiplexer, so these paths must be timed for setup and hold like any other clk path.
# Fails when a direction has no timed path or a negative slack.
source flow/open.tcl
read_db $::env(PLACED)
read_timing_views
set ::mode shift
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
read_sdc $::env(SDC)
set_parasitics_model
estimate_parasitics -placement

set apb [get_cells u_control.u_apb.*]
set core {}
foreach cell [get_cells u_control.*] {
  if {![string match "u_control.u_apb.*" [get_full_name $cell]]} {
    lappend core $cell
  }
}

set failed 0
foreach {direction from to} [list apb_to_core $apb $core core_to_apb $core $apb] {
  foreach kind {max min} {
    set paths [find_timing_paths -path_delay $kind -from $from -to $to -group_path_count 1]
    if {[llength $paths] == 0} {
      puts "FAIL $direction/$kind: no timed path"
      incr failed
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    set endpoint [get_full_name [get_property [lindex $paths 0] endpoint]]
    if {$slack eq "" || $slack < 0} {
      puts "FAIL $direction/$kind: slack $slack ps at $endpoint"
      incr failed
    } else {
      puts "PASS $direction/$kind: slack [format %.1f $slack] ps at $endpoint"
    }
  }
}
puts "shift capture: $failed failed"
if {$failed} {
  exit 1
}
