# Result output flops, fixed at the east edge next to their pins. This runs after tapcell:
# fixed cells present when tapcell cuts the rows change the cut, and taps then land in rows
# that the macro halos block.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# each in the row nearest its pin, one column of flops per row from the edge inwards
set row_height 0.27
set site_width 0.054
set rows_by_y [dict create]
foreach row [$block getRows] {
  dict set rows_by_y [[$row getBBox] yMin] $row
}
set result_x [expr {round(($die_width - 1.0) * $dbu)}]
set taken [dict create]
set result_rows [dict create]
set result_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match res_* $name] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [$block findBTerm [string map {\\ {}} [lindex [split $name {$}] 0]]]
  set pin_y [[$port getBBox] yCenter]
  set row_y [expr {int(round(double($pin_y) / ($row_height * $dbu) - 0.5)) * round($row_height * $dbu)}]
  set row [dict get $rows_by_y $row_y]
  set width [[$inst getMaster] getWidth]
  set x [expr {$result_x - $width}]
  if {[dict exists $taken $row_y]} {
    set x [expr {[dict get $taken $row_y] - $width}]
  }
  set x [expr {($x / round($site_width * $dbu)) * round($site_width * $dbu)}]
  dict set taken $row_y $x
  dict set result_rows [$port getName] $row_y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr result_flops
}
puts "floorplan: $result_flops result flops fixed at the east edge"

# The last spine stage of the valid, error and tag lines sits beside the result flop that it
# feeds. Left to the placer, the valid flop stayed at x 179 um with the valid line, and the
# result flops' reset and valid logic crossed the strip twice (run 048). The result stage's
# reset flop sits beside res_hit for the same reason: left to the placer it stayed 550 um west
# of them, and the result flops missed setup by 114 ps at SS after the tree was built (run 066).
# Each gets the room of the largest scan flop, since repair may still size it up.
set line_flop_room [[[ord::get_db] findMaster SDFHx4_ASAP7_75t_R] getWidth]
set line_flops 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_spine\.tag\[17\]\[(\d+)\]\$} $name -> bit]} {
    set partner "res_tag\[$bit\]"
  } elseif {[string match {u_result.valid_t17$*} $name]} {
    set partner res_valid
  } elseif {[string match {error_t17$*} $name]} {
    set partner res_error
  } elseif {[string match {u_result.result_reset$*} $name]} {
    set partner res_hit
  } else {
    continue
  }
  if {![dict exists $result_rows $partner]} {
    error "floorplan: no result flop $partner beside [$inst getName]"
  }
  set row_y [dict get $result_rows $partner]
  set x [expr {[dict get $taken $row_y] - $line_flop_room}]
  set x [expr {($x / round($site_width * $dbu)) * round($site_width * $dbu)}]
  dict set taken $row_y $x
  $inst setOrient [[dict get $rows_by_y $row_y] getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr line_flops
}
if {$line_flops != 15} {
  error "floorplan: $line_flops valid, error, tag and reset flops beside the result flops, expected 15"
}
puts "floorplan: $line_flops flops of the last spine stage and the result reset fixed beside the result flops"

# The core reset synchronizer sits on the spine at the middle of the strip. Its output resets
# the search region at the west and the result flops at the east edge in the same cycle, and
# placed in the search region it reached the result flops across 750 um and missed setup by
# 63 ps at SS after global routing (run 047).
set spine_y [expr {[[$block getDieArea] yCenter]}]
set row_y [expr {int(round(double($spine_y) / ($row_height * $dbu) - 0.5)) * round($row_height * $dbu)}]
set row [dict get $rows_by_y $row_y]
set x [expr {(round($die_width / 2 * $dbu) / round($site_width * $dbu)) * round($site_width * $dbu)}]
set reset_flops 0
foreach name {u_core_reset.stage1 u_core_reset.stage2} {
  set inst ""
  foreach candidate [$block getInsts] {
    if {[string match "${name}\$*" [$candidate getName]]} {
      set inst $candidate
    }
  }
  if {$inst eq ""} {
    error "floorplan: no instance $name"
  }
  set width [[$inst getMaster] getWidth]
  # step east past the taps in the row
  set placed_in_row {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] ni {NONE UNPLACED} && [[$other getBBox] yMin] == $row_y} {
      lappend placed_in_row [$other getBBox]
    }
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach box $placed_in_row {
      if {[$box xMax] > $x && [$box xMin] < $x + $width} {
        set x [$box xMax]
        set moved 1
      }
    }
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width}]
  incr reset_flops
}
puts [format "floorplan: core reset synchronizer fixed at x %.1f um on the spine" [expr {double($x) / $dbu}]]
