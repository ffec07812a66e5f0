# Slice outline and macro row. The eight bitmap macros stand in one row against the north
# (outer) edge. The macros of fields 0 and 1 face each other across a channel, those of
# fields 2 and 3 across the next, word 0 in the west half and word 1 in the east half, so
# each channel captures, corrects and ANDs two fields. The encoder and the pins sit in the
# strip along the spine edge, with the clock pin at its middle.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# bitmap macros by field and word
set macros [dict create]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {![regexp {g_field\\?\[(\d)\\?\]\.g_word\\?\[(\d)\\?\]} [$inst getName] -> field word]} {
      error "macro [$inst getName] names no field and word"
    }
    dict set macros $field,$word $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set words [expr {[dict size $macros] / 4}]
set macro_master [[dict get $macros 0,0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# Core height: the macro row and the strip, in whole rows, above a margin of whole rows at the
# spine edge. The row total is a multiple of 8, which puts the macro pins, counted from the north
# edge, on M4 tracks (8 rows of 0.27 um are 45 tracks of 0.048 um). The width follows from the
# starting utilization, rounded to a common multiple of the site and the M5 pitch.
set margin_rows [expr {int(ceil($slice_spine_margin_um / $row_height))}]
set rows [expr {int(ceil(($macro_height + $slice_strip_um) / $row_height))}]
set rows [expr {int(ceil(($margin_rows + $rows) / 8.0)) * 8 - $margin_rows}]
set margin [expr {$margin_rows * $row_height}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$margin + $core_height}]
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set core_width [expr {ceil($core_width / 0.432) * 0.432}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $core_width $die_height]

initialize_floorplan \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $margin $core_width $die_height] \
  -site $site
source $tracks_script

# Macro row, west to east. A channel's west macro is mirrored (MY) to face east. Macros of
# neighbouring channels stand back to back.
set channels [expr {2 * $words}]
set channel_width [expr {($core_width - 4 * $words * $macro_width) / $channels}]
set macro_y [expr {$die_height - $macro_height}]
set west_x 0.0
for {set word 0} {$word < $words} {incr word} {
  foreach {west east} {0 1 2 3} {
    set east_x [expr {round(($west_x + $macro_width + $channel_width) / $site_width) * $site_width}]
    place_macro -macro_name [[dict get $macros $west,$word] getName] \
      -location [list $west_x $macro_y] -orientation MY
    place_macro -macro_name [[dict get $macros $east,$word] getName] \
      -location [list $east_x $macro_y] -orientation R0
    set west_x [expr {$east_x + $macro_width}]
  }
}
puts [format "floorplan: %d channels of %.2f um" $channels $channel_width]

# keep-out around each macro for the global placer; tapcell cuts the rows alike
foreach inst [dict values $macros] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo_um * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, 0)}] [expr {max([$box yMin] - $halo, 0)}] \
    [expr {min([$box xMax] + $halo, round($core_width * $dbu))}] \
    [expr {min([$box yMax] + $halo, round($die_height * $dbu))}]
}
