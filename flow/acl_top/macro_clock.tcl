# Search macro clocks. Each field's level-3 and level-4 macros face each other across a channel
# with their clock pins at the channel's end, at the outer edge in the north row and at the
# spine in the south row. A buffer at that end of the channel drives a leaf buffer beside each
# pin, and each field's pair hangs on the register tree where it runs the advance ahead of the
# flops that launch into the two macros.

set pins_by_field [dict create]
foreach iterm $macro_clock_pins {
  if {![regexp {g_field\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> field]} {
    error "cts: macro [[$iterm getInst] getName] names no field"
  }
  dict lappend pins_by_field $field $iterm
}

set row_height [expr {round(0.27 * $dbu)}]
set core [$block getCoreArea]
dict for {field iterms} $pins_by_field {
  set leaves {}
  set xs {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set macro_box [[$iterm getInst] getBBox]
    if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
      set x [expr {$x - round(1.5 * $dbu)}]
    } else {
      set x [expr {$x + round(0.5 * $dbu)}]
    }
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - 2 * $row_height)}]
    lappend leaves [clock_buffer macro_clock_leaf_${field}_[llength $leaves] $x $y [list $iterm]]
    lappend xs $x
  }
  set x [expr {round([mean $xs])}]
  set root [clock_buffer macro_clock_field_$field $x $y $leaves]
  set target [expr {[mean [lmap iterm $iterms {launch_arrival [$iterm getInst]}]] - $macro_clock_advance_ps($level)}]
  hang_subtree $root $iterms $target
}

