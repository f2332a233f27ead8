source flow/backend.tcl
open_backend_stage $backend/11_final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# enables of the scoreboard row and counter gates
# the setup slack at each gate's enable pin, worst over the clones of one gate, in every mode at
# the slow corner, since these enables must reach the gate about 94 ps ahead of its registers
set failures 0
foreach {label pattern} {rows *u_scoreboard.g_warp*u_row_gate* counters *u_counters.g_counter*u_counter_gate*} {
  set pins [get_pins -of_objects [get_cells -hierarchical $pattern -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
  if {![llength $pins]} {
    puts "gate slack $label: FAIL, no clock gate matches $pattern"
    incr failures
    continue
  }
  foreach mode $modes {
    set scene [scene_name $mode slow]
    set worst ""
    set worst_pin ""
    foreach pin $pins {
      foreach path [find_timing_paths -path_delay max -scenes $scene -to $pin -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
          set worst_pin [get_full_name $pin]
        }
      }
    }
    if {$worst eq ""} {
      puts "gate slack $label $mode slow: FAIL, no timed path to [llength $pins] enable pins"
      incr failures
      continue
    }
    puts [format "gate slack %s %s slow: %.1f ps at %s, %d gates" $label $mode $worst $worst_pin [llength $pins]]
  }
}
exit [expr {$failures > 0}]
