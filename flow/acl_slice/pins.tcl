# Slice pins, all on the spine (south) edge. The clock pin stands at the middle. Inputs run
# west of it in the order that the data enters (scan and test, maintenance, lookup), and
# outputs east of it (result, returns, scan), so every slice copy presents the same order.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

set inputs_west_to_east {scan_in* test_mode mbist_mode scan_en mt_valid mt_op* mt_select mt_macro*
  mt_addr* mt_beat* mt_data* lk_valid lk_word_en* lk_interval* rst_n}
set outputs_west_to_east {rs_valid rs_hit rs_index* rs_error mt_rvalid mt_rce mt_rue mt_rdata*
  scan_out*}

source flow/pin_groups.tcl

set west [ordered_ports $inputs_west_to_east]
set east [ordered_ports $outputs_west_to_east]
set grouped [concat $west clk $east]
check_all_grouped $grouped

# on M5 tracks (offset 0.012, pitch 0.048), the clock on the track nearest the middle
set pitch [expr {$pin_tracks * 0.048}]
set clock_track [expr {round(($die_width / 2 - 0.012) / 0.048)}]
set clock_x [expr {0.012 + $clock_track * 0.048}]
set pin_y [expr {$pin_length_um / 2}]
set first_x [expr {$clock_x - [llength $west] * $pitch}]
set x $first_x
foreach name $grouped {
  place_pin -pin_name $name -layer $pin_layer_horizontal_edge -location [list $x $pin_y] \
    -pin_size [list 0.024 $pin_length_um]
  set x [expr {$x + $pitch}]
}
puts [format "pins: %d on the south edge from x %.3f to %.3f um, clock at %.3f um" \
  [llength $grouped] $first_x [expr {$x - $pitch}] $clock_x]
