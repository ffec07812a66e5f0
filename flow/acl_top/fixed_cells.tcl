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
  $inst setOrient [$row getOrient]
  $inst setLocation $x $row_y
  $inst setPlacementStatus FIRM
  incr result_flops
}
puts "floorplan: $result_flops result flops fixed at the east edge"
