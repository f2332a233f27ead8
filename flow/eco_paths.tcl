source flow/backend.tcl
open_backend_stage build/eco/layout/4_final.odb
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# worst setup and hold through the cells that the ECO added, in every mode at both corners
set added [get_cells -quiet {eco_* hold_eco_* u_control.counter_freeze*}]
puts "eco cells: [llength $added]"
foreach mode $modes {
  foreach corner {slow fast} {
    set scene [scene_name $mode $corner]
    foreach {check side} {setup max hold min} {
      set worst ""
      foreach cell $added {
        foreach path [find_timing_paths -path_delay $side -scenes $scene -through [get_pins -of_objects $cell -filter "direction == output"] -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] [get_full_name $cell]]
          }
        }
      }
      lassign $worst slack from to through
      puts [format "eco paths %s %s %s: %.1f ps from %s to %s through %s" $mode $corner $check $slack $from $to $through]
    }
  }
}
