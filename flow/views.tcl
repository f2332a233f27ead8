source flow/backend.tcl

# one corner a session, since with both corners loaded the fast timing model takes the slow
# corner's clock to output
set corner $::env(VIEW_CORNER)
set views build/views
file mkdir $views
foreach file [dict get $corner_libraries $corner] { read_liberty $file }
read_db $backend/11_final.odb

# the budget's driving cell stands for the shader core's drivers, which the integrator's own
# timing adds; left in, it would be counted into every input arc of the model
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_timing_model -library_name solofra_isu_$corner -cell_name solofra_isu $views/solofra_isu_$corner.lib

# the extraction rules have one corner, so one parasitics file serves both
if {$corner eq "slow"} {
  write_spef $views/solofra_isu.spef
  write_abstract_lef $views/solofra_isu.lef
}
