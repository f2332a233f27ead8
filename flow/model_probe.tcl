source flow/backend.tcl

# the timing model's hold arc at one input against the timer's own hold constraint for the
# same input, at zero input and clock slew, under one change of the session at a time
set port $::env(PROBE_PORT)
set clock $::env(PROBE_CLOCK)
set setting $::env(PROBE_SETTING)
set corner fast
foreach file [dict get $corner_libraries $corner] { read_liberty $file }
read_db $backend/11_final.odb
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc
if {$setting ne "no_parasitics"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# the data inputs of the two registers at the end of the worst hold paths from the port
set registers [get_pins {u_control.u_ahb_slave.request$_SDFFE_PP0P_/D u_control.u_ahb_slave.ready_out$_SDFFE_PP1P_/D}]
switch $setting {
  base {}
  no_parasitics {}
  no_derate {
    set_timing_derate -early -cell_delay -net_delay 1.0
    set_timing_derate -late -cell_delay -net_delay 1.0
  }
  no_uncertainty { set_clock_uncertainty -hold 0 [get_clocks $clock] }
  no_scan_en_case { unset_case_analysis [get_ports scan_en] }
  plain_input_delay {
    set_input_delay -clock $clock -max 1100 [get_ports $port]
    set_input_delay -clock $clock -min 0 [get_ports $port]
  }
  false_path_to_registers { set_false_path -hold -to $registers }
  disabled_register_inputs { set_disable_timing [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $registers] -filter "direction == output"]] }
  default { error "unknown setting $setting" }
}

set model build/model_probe/$setting.lib
file mkdir build/model_probe
write_timing_model -library_name probe -cell_name solofra_isu $model

# the model's hold constraints at the first entry of its tables
set text [read [open $model]]
set start [string first "pin(\"$port\")" $text]
set arc [string range $text [string first hold_rising $text $start] end]
set pattern {_constraint\([a-z_0-9]+\) \{\s*values\("([-0-9.]+)}
foreach edge {rise fall} {
  if {![regexp ${edge}$pattern $arc -> written($edge)]} { error "no hold $edge constraint for $port in $model" }
}

# the timer's hold constraint is the negated slack with no uncertainty and the data at 0 ps
set_clock_uncertainty -hold 0 [get_clocks $clock]
set_input_transition 0 [get_ports [list $port $clock]]
set_input_delay -clock $clock 0 [get_ports $port]
foreach edge {rise fall} {
  set path [find_timing_paths -${edge}_from [get_ports $port] -path_delay min -group_path_count 1]
  set timed [expr {-[get_property $path slack]}]
  puts [format "probe %-26s %s model %7.2f timer %7.2f model minus timer %+6.2f ps, end %s" $setting $edge \
    $written($edge) $timed [expr {$written($edge) - $timed}] [get_full_name [get_property $path endpoint]]]
}
