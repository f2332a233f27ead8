lassign $argv out_dir top file_list
set parameters [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set_thread_count 8

# slow corner, LVT first, then SLVT, macros last
foreach vt {LVT SLVT} {
  read_liberty [lmap group {AO INVBUF OA SEQ SIMPLE} {glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*}]
}
read_liberty $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_128x64.lef $platform/lef/fakeregfile_128x64.lef

# scan flops and clock gates come only from the sources and the scan stage, and DFFHQx4 and
# DFFLQx4 have no scan twin with the same output.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach parameter $parameters {
  read_rtl -parameter $parameter
}
read_rtl -top $top [split [string trim [read [open $file_list]]]]
link_design

# before mapping, the only library cells are those that the sources place, the clock gates
# and the cells of the clock roots, and they stay as written.
set placed_cells [get_cells -hierarchical -filter "ref_name =~ *_ASAP7_75t_*"]
set_dont_touch $placed_cells
puts "kept [llength $placed_cells] placed cells"

read_sdc -read_dir /opt/signoff constraints/func.sdc

synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
write_register_record $out_dir/synth_registers.tsv
