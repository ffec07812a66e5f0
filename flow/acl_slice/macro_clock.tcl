# Slice SRAM clocks. They run the advance ahead of the mean arrival at the flops that launch
# into them, on a tree balanced by its geometry. The SRAM clock pins face each other in pairs
# across the channels, at the outer edge, and a buffer at the top of each channel drives the
# pair's leaf buffers. A riser buffer in the strip below feeds each channel buffer, since 90 um
# of wire in one piece gave slow edges. Neighbouring risers pair up under a buffer midway
# between them in the strip, and so on up to one root, so every SRAM pin sees the same wires
# and buffers.

set target [expr {[mean [lmap iterm $macro_clock_pins {launch_arrival [$iterm getInst]}]] - $macro_clock_advance_ps($level)}]

set core [$block getCoreArea]
set strip_y [expr {[$core yMin] + round(0.27 * $dbu)}]
set top_y [expr {[$core yMax] - round(0.54 * $dbu)}]

# a leaf buffer beside each pin takes its 25 fF off the channel buffer
set nodes {}
foreach iterm $macro_clock_pins {
  set x [[$iterm getBBox] xCenter]
  set macro_box [[$iterm getInst] getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set x [expr {$x - round(1.5 * $dbu)}]
  } else {
    set x [expr {$x + round(0.5 * $dbu)}]
  }
  lappend nodes [list $x [clock_buffer macro_clock_leaf_[llength $nodes] $x $top_y [list $iterm]]]
}
set nodes [lsort -integer -index 0 $nodes]

set depth 0
while {[llength $nodes] > 1} {
  if {[llength $nodes] % 2} {
    error "cts: [llength $nodes] macro clock nodes at depth $depth cannot pair"
  }
  set y [expr {$depth == 0 ? $top_y : $strip_y}]
  set parents {}
  foreach {first second} $nodes {
    set x [expr {([lindex $first 0] + [lindex $second 0]) / 2}]
    set name macro_clock_${depth}_[llength $parents]
    lappend parents [list $x [clock_buffer $name $x $y [list [lindex $first 1] [lindex $second 1]]]]
  }
  set nodes $parents
  if {$depth == 0} {
    set risers {}
    foreach node $nodes {
      lassign $node x input
      lappend risers [list $x [clock_buffer macro_clock_riser_[llength $risers] $x $strip_y [list $input]]]
    }
    set nodes $risers
  }
  incr depth
}
puts "cts: macro clock tree of [expr {$depth + 2}] levels"

hang_subtree [lindex $nodes 0 1] $macro_clock_pins $target
