set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# cell libraries
set vt_order {L R SL}
set site asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_order {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

proc corner_libs {corner} {
  global lib_dir vt_order
  set libs {}
  foreach vt $vt_order {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $libs
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# DFFHQx4 has no scan twin, so flops must map to DFFHQN
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# sram macros
set ram_names {fakeram_256x128 fakeram7_128x64 fakeram7_64x256}
set ram_lefs {}
set ram_libs {}
foreach ram $ram_names {
  lappend ram_lefs $platform/lef/$ram.lef
  lappend ram_libs $lib_dir/$ram.lib
}

# physical cells
set lockup_cell DLLx1_ASAP7_75t_L
set port_buffer BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set fill_cells {}
foreach vt $vt_order {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set hold_buffer BUFx2_ASAP7_75t_L
set gds_files {}
foreach vt $vt_order {
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
set layer_file $platform/KLayout/asap7.lyt
set track_script $platform/openRoad/make_tracks.tcl
