# Shape list for flow/picture.py: die, core, blockages, macros, cells by kind and pins, in um

proc picture_box {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
}

proc write_picture_shapes {path} {
  set block [ord::get_db_block]
  set handle [open $path w]
  puts $handle "die [picture_box [$block getDieArea]]"
  puts $handle "core [picture_box [$block getCoreArea]]"
  foreach blockage [$block getBlockages] {
    puts $handle "blockage [picture_box [$blockage getBBox]]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind [expr {[string match fakeram* $name] ? "macro" : "block"}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      set kind tap
    } elseif {[string match *DFF* $name] || [string match SDF* $name]} {
      set kind flop
    } elseif {[string match ICG* $name]} {
      set kind clock_gate
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set kind buffer
    } else {
      set kind logic
    }
    puts $handle "$kind [picture_box [$inst getBBox]]"
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $handle "pin [picture_box $box]"
      }
    }
  }
  close $handle
}
