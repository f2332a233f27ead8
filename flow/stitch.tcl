source flow/common.tcl
open_stage $build/6_1_groups.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chains_per_group 4
set band_height [expr {2.0 * $dbu}]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set output_master [$db findMaster AND2x2_ASAP7_75t_L]

proc db_inst {name} { [ord::get_db_block] findInst $name }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_sinks {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

proc scan_flops_on {net} {
  set flops {}
  foreach iterm [clock_sinks $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lappend flops {*}[scan_flops_on [[$inst findITerm GCLK] getNet]]
    } elseif {[string match SDF* $master]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# serpentine order
# the flops are cut into an even number of bands by height, taken west to east and east to
# west in turn, so that each chain starts and ends at the west side of its strip, toward the
# scan ports
proc serpentine {flops} {
  if {[llength $flops] == 0} { return {} }
  set keyed [lmap inst $flops { concat [center $inst] [list [$inst getName] $inst] }]
  set by_y [lsort -integer -index 1 [lsort -index 2 $keyed]]
  set height [expr {[lindex $by_y end 1] - [lindex $by_y 0 1]}]
  set bands [expr {max(2, 2 * int(round($height / $::band_height / 2.0)))}]
  set bands [expr {min($bands, 2 * ([llength $flops] / 2))}]
  set bands [expr {max($bands, 1)}]
  set order {}
  for {set b 0} {$b < $bands} {incr b} {
    set first [expr {$b * [llength $by_y] / $bands}]
    set last [expr {($b + 1) * [llength $by_y] / $bands - 1}]
    set band [lsort -integer -index 0 [lrange $by_y $first $last]]
    if {$b % 2} { set band [lreverse $band] }
    lappend order {*}[lmap item $band { lindex $item 3 }]
  }
  return $order
}

# groups
# a scan flop belongs to the group of the core root that clocks it, and the fabric flops to
# group 0
set core_roots [lmap name [lsort -dictionary [lmap cell [get_cells u_clock_test.u_core_root_*.u_mux_cell] { get_full_name $cell }]] { db_inst $name }]
set fabric_root [db_inst [get_full_name [get_cells u_clock_test.u_fabric_root.u_mux_cell]]]
set fabric_net [[$fabric_root findITerm Y] getNet]
set fabric_flops [scan_flops_on $fabric_net]
set group_flops [lmap root $core_roots { scan_flops_on [[$root findITerm Y] getNet] }]
set total [expr {[llength $fabric_flops] + [llength [concat {*}$group_flops]]}]
puts "stitch: $total scan flops, [llength $fabric_flops] of them on the fabric root"

# chains
# each group's core flops are cut by height into one strip for each chain. in group 0 the
# fabric flops lead the chain whose strip lies nearest to them, and a lockup latch on the
# fabric clock follows them, because the fabric and core trees are balanced apart.
set chains {}
foreach flops $group_flops g {0 1 2 3} {
  set count [expr {[llength $flops] + ($g == 0 ? [llength $fabric_flops] : 0)}]
  set lengths [lmap k {0 1 2 3} { expr {$count / $chains_per_group + ($k < $count % $chains_per_group)} }]
  set by_y [lmap item [lsort -integer -index 0 [lsort -index 1 [lmap inst $flops { list [lindex [center $inst] 1] [$inst getName] $inst }]]] { lindex $item 2 }]
  set lead -1
  if {$g == 0} {
    set fabric_y [expr {[tcl::mathop::+ {*}[lmap inst $fabric_flops { lindex [center $inst] 1 }]] / [llength $fabric_flops]}]
    set rank [llength [lmap inst $by_y { if {[lindex [center $inst] 1] >= $fabric_y} continue; set inst }]]
    set lead [expr {min(3, $rank * $chains_per_group / [llength $by_y])}]
    if {[llength $fabric_flops] >= [lindex $lengths $lead]} { error "stitch: the fabric flops fill more than one chain" }
  }
  set first 0
  for {set k 0} {$k < $chains_per_group} {incr k} {
    set core_count [expr {[lindex $lengths $k] - ($k == $lead ? [llength $fabric_flops] : 0)}]
    set strip [lrange $by_y $first [expr {$first + $core_count - 1}]]
    incr first $core_count
    set cells [serpentine $strip]
    if {$k == $lead} {
      set cells [concat [serpentine $fabric_flops] [list lockup] $cells]
    }
    lappend chains [list $g $k $cells]
  }
}

# stitching
# SDFH drives QN alone, so every hop inverts. a cell's parity is 1 where it holds the inverse
# of the bit shifted in at scan_in.
set test_mode [port_net test_mode]
set description [open $build/scan_chains.txt w]
puts $description "# scan chains of $top, written by the stitch stage of the layout flow"
puts $description "# chain INDEX group G length N scan_in PORT scan_out PORT output_parity P"
puts $description "# cell POSITION INSTANCE MASTER PARITY, from scan_in to scan_out, named as in the netlist"
puts $description "# lockup INSTANCE MASTER PARITY, a latch between two cells that adds no shift"
puts $description "# parity 1: the cell holds the inverse of the bit shifted in at scan_in"
set lockups 0
foreach chain $chains {
  lassign $chain g k cells
  set index [expr {$chains_per_group * $g + $k}]
  set length [llength [lsearch -all -not -exact $cells lockup]]
  set source [port_net "scan_in\[$index\]"]
  set parity 0
  set position 0
  set lines {}
  set previous ""
  foreach cell $cells {
    if {$cell eq "lockup"} {
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_$index"]
      [$latch findITerm D] connect $source
      [$latch findITerm CLK] connect $fabric_net
      set source [output_net $latch Q]
      lassign [center $previous] x y
      place_at $latch $x $y
      lappend lines "lockup scan_lockup_$index [$lockup_master getName] $parity"
      incr lockups
      continue
    }
    set si [$cell findITerm SI]
    $si disconnect
    $si connect $source
    if {[[$cell findITerm SE] getNet] eq "NULL"} { error "stitch: [$cell getName] has no scan enable" }
    lappend lines "cell $position [string map {\\ {}} [$cell getName]] [[$cell getMaster] getName] $parity"
    set source [output_net $cell QN]
    set parity [expr {1 - $parity}]
    set previous $cell
    incr position
  }

  # the scan output is forced low outside test mode. the tie and buffer that held it low
  # until now go.
  set port [port_net "scan_out\[$index\]"]
  foreach driver [lmap iterm [$port getITerms] { if {[$iterm isOutputSignal]} { $iterm getInst } else continue }] {
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match TIE* $master]} { error "stitch: scan_out\[$index\] is driven by $master" }
    set held [expr {[string match BUF* $master] ? [[$driver findITerm A] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    if {$held ne "NULL" && [llength [$held getITerms]] == 1} {
      set tie [[lindex [$held getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $held
      }
    }
  }
  set gate [odb::dbInst_create $block $output_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $port
  lassign [center $previous] x y
  place_at $gate $x $y

  puts $description "chain $index group $g length $length scan_in scan_in\[$index\] scan_out scan_out\[$index\] output_parity $parity"
  puts $description [join $lines \n]
  puts "stitch: chain $index, group $g, $length cells"
}
close $description
global_connect
puts "stitch: [llength $chains] chains, $lockups lockup latches"

# the scan inputs and outputs now run to the west edge from the chains' ends, and scan_en,
# under case analysis in every mode, needs -case_ports for its tree
estimate_parasitics -placement
repair_design -case_ports

save_stage 6_2_stitched
