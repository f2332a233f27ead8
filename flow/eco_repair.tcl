source flow/backend.tcl
source flow/eco_common.tcl
set eco build/eco/layout
open_backend_stage $eco/2_routed.odb
set block [ord::get_db_block]

# timing of the whole design on the extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_scenes

# pins of every signal net and the master of every cell, to find what the repairs change
proc connections {} {
  set result [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    dict set result [$net getName] [lsort $pins]
  }
  return $result
}
proc masters {} {
  set result [dict create]
  foreach inst [$::block getInsts] { dict set result [$inst getName] [[$inst getMaster] getName] }
  return $result
}
set nets_before [connections]
set masters_before [masters]

# slew and capacitance with the flow's margin, then setup
repair_design -case_ports -slew_margin 10
repair_timing -setup -skip_last_gasp

# hold over the whole design with the flow's margin, a delay cell before each end under it.
# the hold repair of the flow pads far more than the few ends at hand (over a thousand buffers
# for four ends on this layout), so the ends are padded one by one.
set hold_ends {}
foreach mode $modes {
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes [scene_name $mode $corner] -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $hold_margin] {
      lappend hold_ends [get_full_name [get_property $path endpoint]]
    }
  }
}
set hold_index 0
foreach end [lsort -unique $hold_ends] {
  insert_buffer -buffer_cell [lindex $hold_cells 0] -load_pins [get_pins $end] \
    -buffer_name hold_eco_$hold_index -net_name hold_eco_net_$hold_index
  incr hold_index
}
puts "eco: $hold_index ends padded for hold"

# cells that are new or resized move into place with every other cell held where it is
set nets_after [connections]
set masters_after [masters]
set moving {}
dict for {name master} $masters_after {
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne $master} { lappend moving $name }
}
# the repair's own buffers take the ECO's prefix, so that every added cell is found by its name
set index 0
foreach name $moving {
  if {[dict exists $masters_before $name] || [string match eco_* $name] || [string match hold_eco_* $name]} continue
  [$block findInst $name] rename eco_buffer_$index
  set moving [lreplace $moving [lsearch -exact $moving $name] [lsearch -exact $moving $name] eco_buffer_$index]
  incr index
}
set nets_after [connections]

set changed_nets {}
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { lappend changed_nets $name }
}
foreach name $moving {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend changed_nets [$net getName] }
  }
}
place_alone $moving
puts "eco: [llength $moving] cells new or resized"

# their nets are routed again, with every other wire held
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set output [open $eco/3_changed_nets.txt w]
puts $output [join $changed_nets "\n"]
close $output
write_db $eco/3_padded.odb
write_def $eco/3_padded.def
