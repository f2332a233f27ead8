source flow/backend.tcl
source flow/eco_common.tcl
set eco build/eco/layout
file mkdir $eco
open_backend_stage $backend/11_final.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

remove_fillers

# marks that a layout read back from DEF would lose
set output [open $eco/dont_touch.txt w]
foreach inst [$block getInsts] { if {[$inst isDoNotTouch]} { puts $output "inst [$inst getName]" } }
foreach net [$block getNets] { if {[$net isDoNotTouch]} { puts $output "net [$net getName]" } }
close $output

# edits of the plan
set new_cells {}
set changed_nets {}
set removed_cells {}

# the netlist's names, which the database keeps with their brackets escaped
proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} { set net [$::block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { error "eco: no net $name" }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { set inst [$::block findInst [string map {[ \\[ ] \\]} $name]] }
  if {$inst eq "NULL"} { error "eco: no cell $name" }
  return $inst
}

proc eco_new_net {name} {
  odb::dbNet_create $::block $name
}

# a new cell starts at the centre of the cells or net pins it is placed beside
proc eco_add_cell {name master near} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  eco_move $name $near
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
}

proc eco_move {name near} {
  set inst [find_inst $name]
  set points {}
  foreach object $near {
    if {![catch {find_inst $object} other]} {
      lappend points [$other getLocation]
      continue
    }
    foreach iterm [[find_net $object] getITerms] {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc eco_connect {inst_name pin net_name} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $pin on $inst_name" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::changed_nets [$old getName]
    $iterm disconnect
  }
  $iterm connect [find_net $net_name]
  lappend ::changed_nets $net_name
}

proc eco_remove_cell {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::changed_nets [$net getName]
  }
  lappend ::removed_cells $name
  odb::dbInst_destroy $inst
}

# the new flop goes at the end of the chain of its stagger group that ends nearest to it; the
# scan output gate of that chain then takes the new flop's output
proc eco_scan_flop {name} {
  set ::scan_flop $name
}

source $eco/plan.tcl

# nets left with no pin at all are gone with the cells that drove and read them
set kept {}
foreach name [lsort -unique $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    continue
  }
  lappend kept $name
}
set changed_nets $kept

# scan chain
foreach line [split [read [open $build/scan_chains.txt]] "\n"] {
  if {[regexp {^chain (\d+) group (\d+)} $line -> chain group]} {
    set chain_group($chain) $group
    set chain_cells($chain) {}
  } elseif {[regexp {^cell \d+ (\S+) (\S+) (\d)} $line -> name master parity]} {
    lappend chain_cells($chain) [list $name $master $parity]
  }
}
set flop [find_inst $scan_flop]
set clock_net [[[$flop findITerm CLK] getNet] getName]
set flop_group ""
foreach chain [array names chain_cells] {
  foreach cell $chain_cells($chain) {
    set inst [find_inst [lindex $cell 0]]
    if {[[[$inst findITerm CLK] getNet] getName] eq $clock_net} { set flop_group $chain_group($chain) }
  }
}
if {$flop_group eq ""} { error "eco: no chain cell shares the new flop's clock" }
set best ""
lassign [$flop getLocation] flop_x flop_y
foreach chain [lsort -integer [array names chain_cells]] {
  if {$chain_group($chain) != $flop_group} continue
  set last [find_inst [lindex [lindex $chain_cells($chain) end] 0]]
  lassign [$last getLocation] x y
  set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
  if {$best eq "" || $distance < $best_distance} {
    set best $chain
    set best_distance $distance
  }
}
set last_cell [lindex $chain_cells($best) end]
set last [find_inst [lindex $last_cell 0]]
set last_output [[$last findITerm QN] getNet]
set gate ""
foreach iterm [$last_output getITerms] {
  if {[string match scan_out_gate_* [[$iterm getInst] getName]]} { set gate $iterm }
}
if {$gate eq ""} { error "eco: chain $best has no scan output gate on [$last getName]" }
$gate disconnect
$gate connect [[$flop findITerm QN] getNet]
[$flop findITerm SI] connect $last_output
lappend changed_nets [$last_output getName] [[[$flop findITerm QN] getNet] getName]
puts "eco: [$flop getName] joins chain $best of group $flop_group after [$last getName]"

# chain description with the new flop at the end of its chain
set output [open $eco/scan_chains.txt w]
foreach line [split [string trimright [read [open $build/scan_chains.txt]]] "\n"] {
  if {[regexp {^chain (\d+) group (\d+) length (\d+) (.*) output_parity (\d)$} $line -> chain group length rest parity]} {
    if {$chain == $best} {
      puts $output "chain $chain group $group length [expr {$length + 1}] $rest output_parity [expr {1 - $parity}]"
      set append_after [expr {$length - 1}]
      continue
    }
  }
  puts $output $line
  if {[info exists append_after] && [regexp "^cell $append_after " $line]} {
    puts $output "cell [expr {$append_after + 1}] [$flop getName] [[$flop getMaster] getName] [expr {1 - [lindex $last_cell 2]}]"
    unset append_after
  }
}
close $output

# placement of the new cells
place_alone [lmap inst $new_cells {$inst getName}]

# the changed nets lose their wires, and are routed again with every other wire held
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { lappend changed_nets [[$iterm getNet] getName] }
  }
}
set changed_nets [lsort -unique $changed_nets]
foreach name $changed_nets {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set output [open $eco/1_changed_nets.txt w]
puts $output [join $changed_nets "\n"]
close $output
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] removed, [llength $changed_nets] nets changed"

write_db $eco/1_edit.odb
write_def $eco/1_edit.def
