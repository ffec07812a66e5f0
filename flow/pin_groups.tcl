# Port groups for pin placement: signal ports that match each pattern, bits in ascending
# order, or descending with -descending. Every signal port must fall in some group.

proc ordered_ports {patterns {order -increasing}} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getSigType] ne "SIGNAL" || ![string match $pattern $name]} {
        continue
      }
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend group [list $name $bit]
    }
    foreach entry [lsort $order -integer -index 1 $group] {
      lappend names [lindex $entry 0]
    }
  }
  return $names
}

proc check_all_grouped {grouped} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $grouped [$bterm getName]] < 0} {
      error "pins: port [$bterm getName] is in no group"
    }
  }
}
