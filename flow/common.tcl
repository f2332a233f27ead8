set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set build build/flow
set top solofra_isu

set_thread_count 8
source tools/layout_hooks.tcl

# the cells that synthesis leaves out
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# floorplan
set utilization 0.56
set aspect_ratio 1.5
set core_margin 2.16

# macros
set macro_halo 2.16
set side_channel 17.28
set bank_gap 2.16
set bank_master fakeram7_128x64
set buffer_master fakeregfile_128x64

# pins
set pin_layer_horizontal M4
set pin_layer_vertical M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# global placement
set place_density 0.68

proc read_libraries {} {
  foreach vt {LVT SLVT} {
    foreach lib [lmap group {AO INVBUF OA SEQ SIMPLE} {glob $::lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*}] {
      read_liberty $lib
    }
  }
  read_liberty $::lib_dir/$::bank_master.lib
  read_liberty $::lib_dir/$::buffer_master.lib
  set_dont_use $::dont_use
}

proc open_stage {odb} {
  read_libraries
  read_db $odb
  read_sdc constraints/func.sdc
  source $::platform/setRC.tcl
}

proc save_stage {name} {
  write_db $::build/$name.odb
}
