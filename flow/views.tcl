source flow/backend.tcl

set views build/views
file mkdir $views

# hand-off constraints of one mode at one corner
# the port delays count from a register's clock pin near the mean arrival, which the helper of
# the constraints picks from the built trees at the corner loaded, as the sign-off does. a pin
# picked with both corners loaded lay up to 35 ps from the mean of one of them, so each corner
# gets a file of its own. the written file holds plain numbers and that pin, and names no
# library.
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
  set corner $::env(VIEW_CORNER)
  foreach file [dict get $corner_libraries $corner] { read_liberty $file }
  set_dont_use $dont_use
  read_db $backend/11_final.odb
  set ::clock_tree_built 1
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
  read_sdc constraints/$mode.sdc
  write_sdc -digits 6 $views/solofra_isu_${mode}_$corner.sdc.written

  set written [open $views/solofra_isu_${mode}_$corner.sdc.written]
  set output [open $views/solofra_isu_${mode}_$corner.sdc w]
  puts $output "set_units -time ps -capacitance fF"
  while {[gets $written line] >= 0} {
    if {[string match "# libraries:*" $line] || [string match "# generated-by*" $line]} continue
    puts $output [regsub {^(set_driving_cell) -library \S+} $line {\1}]
  }
  close $written
  close $output
  file delete $views/solofra_isu_${mode}_$corner.sdc.written
  exit
}

# written timing model, parasitics and abstract
# one corner a session, since with both corners loaded the fast timing model takes the slow
# corner's clock to output
set corner $::env(VIEW_CORNER)
foreach file [dict get $corner_libraries $corner] { read_liberty $file }
read_db $backend/11_final.odb

# the budget's driving cell stands for the shader core's drivers, which the integrator's own
# timing adds; left in, it would be counted into every input arc of the model
set ::clock_tree_built 1
set ::timing_model_view 1
read_sdc constraints/func.sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
# the hand-off model is measured by flow/timing_model.tcl, because this writer times the path
# into the error response register shorter than its own timer does (run r11); its model stays
# in the build to compare with (make model-compare)
write_timing_model -library_name solofra_isu_$corner -cell_name solofra_isu $backend/written_model_$corner.lib

# the extraction rules have one corner, so one parasitics file serves both
if {$corner eq "slow"} {
  write_spef $views/solofra_isu.spef
  write_abstract_lef $backend/abstract.lef
}
