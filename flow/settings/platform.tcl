# ASAP7 views, read where the platform keeps them

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
  $lef_dir/fakeram_256x128.lef \
  $lef_dir/fakeram7_64x256.lef]

# Liberty by corner and threshold voltage
proc cell_libs {corner vt} {
  global lib_dir
  set libs {}
  foreach group {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_2*.lib.gz]
  }
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  return $libs
}

proc corner_libs {corner} {
  return [concat [cell_libs $corner R] [cell_libs $corner L] [cell_libs $corner SL]]
}

# The SRAM views are typical only and serve every corner; the SDC derates them.
set macro_libs [list \
  $lib_dir/fakeram_256x128.lib \
  $lib_dir/fakeram7_64x256.lib]

set rc_script $platform_dir/setRC.tcl
set tracks_script $platform_dir/openRoad/make_tracks.tcl

set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set clock_gate_cell ICGx1_ASAP7_75t_R
set hold_buffer BUFx2_ASAP7_75t_R

# fractional-drive cells crowd the pins; DFFHQx4 has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* SDFL* DFFLQN*}
