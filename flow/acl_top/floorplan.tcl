# Top outline, slices and search macros. The four slices sit in two mirrored pairs on the
# east-west spine, north copies in R0 and south copies in MX, so every slice has its pins on
# the spine. The search region at the west holds the eight search macros in a north row
# (fields 0 and 1) and a south row (fields 2 and 3), with the comparators, APB, sequencer and
# BIST controller between the rows. Each field's level-3 macro (mirrored) faces its level-4
# macro across a channel, west to east as the search proceeds. The east end keeps the result
# flops.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27

# slices by instance, search macros by field and level
set slices [dict create]
set search_macros [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "acl_slice"} {
    if {![regexp {u_slice(\d)} [$inst getName] -> slice]} {
      error "block [$inst getName] names no slice"
    }
    dict set slices $slice $inst
  } elseif {$master eq "fakeram7_64x256"} {
    if {![regexp {g_field\\?\[(\d)\\?\].*u_level([34])} [$inst getName] -> field search_level]} {
      error "macro [$inst getName] names no field and level"
    }
    dict set search_macros $field,$search_level $inst
  }
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set search_master [[dict get $search_macros 0,3] getMaster]
set search_width [expr {double([$search_master getWidth]) / $dbu}]
set search_height [expr {double([$search_master getHeight]) / $dbu}]

# Outline: two slice rows and the spine high; search region, two slice pairs with their gap,
# and the result region long
set die_height [expr {2 * $slice_height + $top_spine_um}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set die_width [expr {$top_search_um + 2 * $slice_width + $top_pair_gap_um + $top_result_um}]
set die_width [expr {ceil($die_width / 0.432) * 0.432}]
puts [format "floorplan: die %.3f x %.3f um, slices %.3f x %.3f um" $die_width $die_height \
  $slice_width $slice_height]

# The rows stop one row short of the north and south edges, so that no rail lies on the edge.
# The slices and search macros stand flush with those edges, outside the rows.
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] \
  -site $site
source $tracks_script

proc place_fixed {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Slice pairs: 0 north and 1 south in the west pair, 2 north and 3 south in the east pair.
# Each pair stands on the M5 track grid, so that the slice pins fall on the top's tracks.
set north_y [expr {$die_height - $slice_height}]
foreach {north south} {0 1 2 3} pair {0 1} {
  set x [expr {$top_search_um + $pair * ($slice_width + $top_pair_gap_um)}]
  set x [expr {round($x / 0.048) * 0.048}]
  place_fixed [dict get $slices $north] $x $north_y R0
  place_fixed [dict get $slices $south] $x 0 MX
}

# search rows: fields 0 and 1 north, 2 and 3 south, level 3 mirrored to face level 4
foreach {row fields} [list [expr {$die_height - $search_height}] {0 1} 0 {2 3}] {
  set x $top_search_west_um
  foreach field $fields {
    place_fixed [dict get $search_macros $field,3] $x $row MY
    set x [expr {$x + $search_width + $top_search_channel_um}]
    place_fixed [dict get $search_macros $field,4] $x $row R0
    set x [expr {$x + $search_width}]
  }
}

foreach inst [concat [dict values $slices] [dict values $search_macros]] {
  set box [$inst getBBox]
  puts [format "floorplan: %s %s from (%.3f, %.3f) to (%.3f, %.3f) um" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# keep-out around every macro and slice for the global placer; tapcell cuts the rows alike
foreach inst [concat [dict values $slices] [dict values $search_macros]] {
  set box [$inst getBBox]
  set halo [expr {round($macro_halo_um * $dbu)}]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, 0)}] [expr {max([$box yMin] - $halo, 0)}] \
    [expr {min([$box xMax] + $halo, round($die_width * $dbu))}] \
    [expr {min([$box yMax] + $halo, round($die_height * $dbu))}]
}
