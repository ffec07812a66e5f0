# Top pins: everything on the west edge but the results, which leave on the east edge, and
# nothing on the north or south edges. On the west edge the clock stands at the spine. Key
# fields 0 and 1 enter north of it, towards their search macros in the north row, and fields
# 2 and 3 south of it; APB sits north of the keys and the test ports south of them.

source flow/pin_groups.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# north to south, the clock between the two lists
set keys [ordered_ports {key_data*} -decreasing]
set west_north [concat \
  [ordered_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready
    apb_pslverr irq pclk presetn}] \
  [lrange $keys 0 63] \
  [ordered_ports {key_valid key_tag*}]]
set west_south [concat \
  [ordered_ports {rst_n}] \
  [lrange $keys 64 end] \
  [ordered_ports {test_mode mbist_mode scan_en scan_in* scan_out*}]]
set east [ordered_ports {res_valid res_hit res_index* res_error res_tag*}]
check_all_grouped [concat $west_north clk $west_south $east]

# on M4 tracks (offset 0.012, pitch 0.048), the clock on the track nearest the spine
set pitch [expr {$pin_tracks * 0.048}]
set spine_track [expr {round(($die_height / 2 - 0.012) / 0.048)}]
set spine_y [expr {0.012 + $spine_track * 0.048}]
set west_x [expr {$pin_length_um / 2}]
set east_x [expr {$die_width - $pin_length_um / 2}]

proc place_edge_pins {names x first_y step} {
  global pin_layer_vertical_edge pin_length_um
  set y $first_y
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer_vertical_edge -location [list $x $y] \
      -pin_size [list $pin_length_um 0.024]
    set y [expr {$y + $step}]
  }
}

place_edge_pins [lreverse $west_north] $west_x [expr {$spine_y + $pitch}] $pitch
place_edge_pins clk $west_x $spine_y $pitch
place_edge_pins $west_south $west_x [expr {$spine_y - $pitch}] [expr {-$pitch}]
set east_first [expr {$spine_y + ([llength $east] - 1) / 2 * $pitch}]
place_edge_pins $east $east_x $east_first [expr {-$pitch}]
puts [format "pins: %d west from y %.3f to %.3f um, clock at %.3f um, %d east" \
  [expr {[llength $west_north] + 1 + [llength $west_south]}] \
  [expr {$spine_y - [llength $west_south] * $pitch}] \
  [expr {$spine_y + [llength $west_north] * $pitch}] $spine_y [llength $east]]
