# Spine pin order of the slice and of its four copies in the top, written as a document
source flow/settings/platform.tcl
source flow/settings/floorplan.tcl

set rst_file $::env(PIN_ORDER_RST)
set list_file $::env(PIN_ORDER_LIST)

# The slice copies are placed either by a built top database, or by the top's own floorplan
# script on the synthesized netlist. The landing checks have no routed slice and so no top
# floorplan, only the placed slice, from which a slice abstract with the same pins is written.
if {[info exists ::env(TOP_DATABASE)]} {
  read_db $::env(TOP_DATABASE)
  set top_source "the top database [file tail $::env(TOP_DATABASE)]"
  set net_source $top_source
  set origin_source "that database"
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs [list $::env(SLICE_LEF)]] {
    read_lef $lef
  }
  read_verilog $::env(TOP_NETLIST)
  link_design acl_top
  source flow/acl_top/floorplan.tcl
  set net_source "the synthesized top netlist ([file tail $::env(TOP_NETLIST)])"
  set origin_source "the top's floorplan script (flow/acl_top/floorplan.tcl), run on that netlist"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2.0}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# slice copies, by instance name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "acl_slice"} {
    lappend slices $inst
  }
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]
if {[llength $slices] != 4} {
  error "pin order: [llength $slices] acl_slice instances, not 4"
}
set master [[lindex $slices 0] getMaster]
set slice_height [$master getHeight]

# Slice pins, the clock among them. Every one must lie on the south edge, which faces the spine in R0.
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set layers {}
  set box ""
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} {
        lappend layers $layer
      }
      set shape_box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {$box eq ""} {
        set box $shape_box
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $shape_box 0])}] \
          [expr {min([lindex $box 1], [lindex $shape_box 1])}] \
          [expr {max([lindex $box 2], [lindex $shape_box 2])}] \
          [expr {max([lindex $box 3], [lindex $shape_box 3])}]]
      }
    }
  }
  set name [$mterm getName]
  if {$box eq ""} {
    error "pin order: slice pin $name has no shape"
  }
  if {[lindex $box 1] != 0} {
    error "pin order: slice pin $name lies at y [um [lindex $box 1]] um, off the spine edge"
  }
  set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2.0}]
  lappend pins [list $name [string tolower [$mterm getIoType]] [join $layers /] $centre]
}
set pins [lsort -real -index 3 $pins]
for {set index 1} {$index < [llength $pins]} {incr index} {
  if {[lindex $pins $index 3] == [lindex $pins [expr {$index - 1}] 3]} {
    error "pin order: slice pins [lindex $pins $index-1 0] and [lindex $pins $index 0] share an offset"
  }
}
set order [lmap pin $pins {lindex $pin 0}]

# Each copy: its pins in the slice's order, each on the copy's edge that faces the die's
# middle line, and the two copies of a pair at the same x pin by pin.
set copies {}
set copy_pins [dict create]
foreach inst $slices {
  set name [$inst getName]
  set box [$inst getBBox]
  set facing [expr {abs([$box yMin] - $die_middle) < abs([$box yMax] - $die_middle) ? "yMin" : "yMax"}]
  set edge [$box $facing]
  set rows {}
  foreach pin_name $order {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "pin order: $name has no pin $pin_name"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "pin order: $name/$pin_name is not connected"
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box $facing] != $edge} {
      error "pin order: $name/$pin_name is not on the edge of $name that faces the spine"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    lappend rows [list $pin_name $x $y [plain [$net getName]]]
  }
  dict set copy_pins $name $rows
  set first [lindex $rows 0 1]
  set last [lindex $rows end 1]
  lappend copies [list $name [$inst getOrient] [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1] \
    [lindex $rows 0 2] $first $last]
}
foreach copy $copies {
  foreach other $copies {
    if {[lindex $copy 0] ne [lindex $other 0] && [lindex $copy 2] == [lindex $other 2]} {
      foreach row [dict get $copy_pins [lindex $copy 0]] row_other [dict get $copy_pins [lindex $other 0]] {
        if {[lindex $row 1] != [lindex $row_other 1]} {
          error "pin order: [lindex $row 0] at x [um [lindex $row 1]] in [lindex $copy 0], [um [lindex $row_other 1]] in [lindex $other 0]"
        }
      }
    }
  }
}

# A simple reStructuredText table; text in a column flagged 1 is set as literal.
proc table {header literal rows} {
  set widths {}
  foreach title $header {
    lappend widths [string length $title]
  }
  set cells {}
  foreach row $rows {
    set line {}
    foreach value $row flag $literal {
      if {$flag} {
        set value "``$value``"
      }
      lappend line $value
    }
    lappend cells $line
    set widths [lmap width $widths value $line {expr {max($width, [string length $value])}}]
  }
  set rule [join [lmap width $widths {string repeat = $width}] "  "]
  set text [list $rule [format_row $header $widths] $rule]
  foreach line $cells {
    lappend text [format_row $line $widths]
  }
  lappend text $rule
  return "[join $text \n]\n"
}

proc paragraph {words} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $words] {
    if {$line ne "" && [string length "$line $word"] > 100} {
      lappend lines $line
      set line $word
    } else {
      set line [string trimleft "$line $word"]
    }
  }
  lappend lines $line
  return "[join $lines \n]\n"
}

proc format_row {values widths} {
  set line [join [lmap value $values width $widths {format %-*s $width $value}] "  "]
  return [string trimright $line]
}

set pitches [dict create]
for {set index 1} {$index < [llength $pins]} {incr index} {
  dict incr pitches [um [expr {[lindex $pins $index 3] - [lindex $pins [expr {$index - 1}] 3]}]]
}
set pitch [lindex [lsort -integer -decreasing -stride 2 -index 1 $pitches] 0]
set clock [lsearch -exact -index 0 $pins clk]
if {$clock < 0} {
  error "pin order: the slice has no clk pin"
}
set clock_offset [um [lindex $pins $clock 3]]
set layers [lsort -unique [lmap pin $pins {lindex $pin 2}]]
if {[info exists ::env(TOP_DATABASE)]} {
  set slice_source "the slice's abstract in $top_source"
} else {
  set slice_source "an abstract ([file tail $::env(SLICE_LEF)]) written from the slice database [file tail $::env(SLICE_DATABASE)]"
}

set text {}
lappend text ".. Generated by flow/checks/pin_order.tcl with make pin-order. Do not edit by hand."
lappend text ""
lappend text "Tannate-ACL spine pin order"
lappend text "==========================="
lappend text ""
lappend text [paragraph "The slice ([um [$master getWidth]] x [um $slice_height] um) has all its [llength $pins] signal pins\
  on its spine edge, which is its south edge in R0. They stand on [join $layers { and }] at a pitch of $pitch um, with\
  the clock pin $clock_offset um from the west edge. The two copies of a pair face each other across the spine,\
  and each pin of one copy stands at the same x as the same pin of the other. The generator stops if they do not."]
lappend text [paragraph "Offsets are measured from the slice's west edge to the centre of the pin, and positions in\
  the top are those of the pin's centre. The slice pins are read from $slice_source. Pins are fixed at the\
  slice's floorplan stage, so the placed and the routed slice have the same pins. The nets come from\
  $net_source, and the orientation and origin of each copy from $origin_source. In the routed top, repair\
  buffers sit on many of these nets, and a slice pin there can be on a net with a generated name."]
lappend text [paragraph "The landing checks (make check-pin-order) compare this file with the generator's output.\
  The target check-pin-order-layout compares the positions and nets with those of a built top database."]
lappend text "Slice pins"
lappend text "----------"
lappend text ""
set rows {}
set index 0
foreach pin $pins {
  lappend rows [list [incr index] [lindex $pin 0] [lindex $pin 1] [lindex $pin 2] [um [lindex $pin 3]]]
}
lappend text [table {Order Pin Direction Layer "Offset (um)"} {0 1 0 0 0} $rows]
lappend text "Slice copies in the top"
lappend text "-----------------------"
lappend text ""
set rows {}
foreach copy $copies {
  lassign $copy name orient x y pin_y first last
  lappend rows [list $name $orient [um $x] [um $y] [um $pin_y] [um $first] [um $last]]
}
lappend text [table {Instance Orientation "Origin x (um)" "Origin y (um)" "Pin y (um)" "First pin x (um)" \
  "Last pin x (um)"} {1 0 0 0 0 0 0} $rows]
foreach copy $copies {
  set name [lindex $copy 0]
  lappend text $name
  lappend text [string repeat ~ [string length $name]]
  lappend text ""
  set rows {}
  set index 0
  foreach row [dict get $copy_pins $name] {
    lassign $row pin_name x y net
    lappend rows [list [incr index] $pin_name [um $x] [um $y] $net]
  }
  lappend text [table {Order Pin "x (um)" "y (um)" Net} {0 1 0 0 1} $rows]
}

set handle [open $rst_file.partial w]
puts -nonewline $handle [join $text \n]
close $handle

# plain list for comparing two sources: slice pins, then each copy and its pins
set handle [open $list_file.partial w]
foreach pin $pins {
  puts $handle "slice [lindex $pin 0] [lindex $pin 1] [lindex $pin 2] [um [lindex $pin 3]]"
}
foreach copy $copies {
  lassign $copy name orient x y
  puts $handle "copy $name $orient [um $x] [um $y]"
  foreach row [dict get $copy_pins $name] {
    lassign $row pin_name x y net
    puts $handle "pin $name $pin_name [um $x] [um $y] $net"
  }
}
close $handle

file rename -force $rst_file.partial $rst_file
file rename -force $list_file.partial $list_file
puts "pin order: [llength $pins] slice pins, [llength $copies] copies, written to $rst_file"
