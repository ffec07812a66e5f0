# Stage figures: slack at SS, cell count and area, utilization and threshold-voltage mix.
# They go to reports/STAGE.metrics as name and value, one a line.

proc report_stage {stage} {
  set out $::out
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set cells 0
  set area 0.0
  set macro_area 0.0
  set vt_counts [dict create R 0 L 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $cell_area}]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
      continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set wns [expr {min(0.0, $worst)}]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set metrics [dict create \
    stage $stage \
    wns_ps [format %.1f $wns] \
    tns_ps [format %.1f $tns] \
    worst_slack_ps [format %.1f $worst] \
    cells $cells \
    area_um2 [format %.1f $area] \
    macro_area_um2 [format %.1f $macro_area] \
    core_area_um2 [format %.1f $core_area] \
    utilization_pct [format %.1f [expr {100.0 * ($area + $macro_area) / $core_area}]] \
    rvt_cells [dict get $vt_counts R] \
    lvt_cells [dict get $vt_counts L] \
    slvt_cells [dict get $vt_counts SL] \
    slvt_pct [format %.1f [expr {100.0 * [dict get $vt_counts SL] / max(1, $cells)}]]]
  set handle [open $out/reports/$stage.metrics w]
  dict for {name value} $metrics {
    puts $handle "$name $value"
    puts "metric $name $value"
  }
  close $handle

  set timing $out/reports/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $timing
  report_tns -digits 1 >> $timing
  report_wns -digits 1 >> $timing
}
