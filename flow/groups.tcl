source flow/common.tcl
open_stage $build/6_global.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_inst {name} { [ord::get_db_block] findInst $name }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc clock_sinks {net} {
  lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }
}

# clock roots
set core_roots [lmap name [lsort -dictionary [lmap cell [get_cells u_clock_test.u_core_root_*.u_mux_cell] { get_full_name $cell }]] { db_inst $name }]
set root_nets [lmap root $core_roots { [$root findITerm Y] getNet }]
set fabric_root [db_inst [get_full_name [get_cells u_clock_test.u_fabric_root.u_mux_cell]]]
set fabric_net [[$fabric_root findITerm Y] getNet]
if {[llength $core_roots] != 4 || "NULL" in $root_nets || $fabric_net eq "NULL"} {
  error "groups: four core roots and a fabric root with output nets are needed"
}
foreach net [lrange $root_nets 1 end] {
  if {[llength [clock_sinks $net]] > 0} { error "groups: [$net getName] already has loads" }
}

# clock sinks of the core
# registers hang on root 0 directly or behind one clock gate. a gate behind a gate would need
# its own cloning and stops the stage.
set gates {}
set scan_flops {}
set other_sinks {}
foreach iterm [clock_sinks [lindex $root_nets 0]] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
    foreach leaf [clock_sinks [[$inst findITerm GCLK] getNet]] {
      set leaf_master [[[$leaf getInst] getMaster] getName]
      if {[string match ICG* $leaf_master]} { error "groups: [[$leaf getInst] getName] is a gate behind a gate" }
      if {[string match SDF* $leaf_master]} { lappend scan_flops [$leaf getInst] } else { lappend other_sinks $leaf }
    }
  } elseif {[string match SDF* $master]} {
    lappend scan_flops $inst
  } else {
    lappend other_sinks $iterm
  }
}
set fabric_flops {}
foreach iterm [clock_sinks $fabric_net] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} { error "groups: the fabric root feeds a clock gate" }
  if {[string match SDF* [[$inst getMaster] getName]]} { lappend fabric_flops $inst }
}
set fabric_count [llength $fabric_flops]
set total [expr {[llength $scan_flops] + $fabric_count}]
puts "groups: [llength $scan_flops] core and $fabric_count fabric scan flops, [llength $gates] clock gates, [llength $other_sinks] other core clock pins"

# quotas
# each group takes a quarter of the scan flops, and the fabric flops count toward group 0
set quotas {}
for {set g 0} {$g < 4} {incr g} {
  lappend quotas [expr {$total / 4 + ($g < $total % 4)}]
}

# bisection
# bisect takes count flops from the low or high end along one axis and returns both parts and
# the cut, midway between the last flop taken and the first one left.
proc bisect {flops axis count end} {
  set index [expr {$axis eq "x" ? 0 : 1}]
  set keyed [lmap inst $flops { list [lindex [center $inst] $index] [$inst getName] $inst }]
  set sorted [lmap item [lsort -index 0 -integer [lsort -index 1 $keyed]] { lindex $item 2 }]
  if {$end eq "high"} { set sorted [lreverse $sorted] }
  set taken [lrange $sorted 0 [expr {$count - 1}]]
  set left [lrange $sorted $count end]
  set cut [expr {([lindex [center [lindex $taken end]] $index] + [lindex [center [lindex $left 0]] $index]) / 2}]
  list $taken $left $cut
}

proc mean {insts index} {
  set sum 0.0
  foreach inst $insts { set sum [expr {$sum + [lindex [center $inst] $index]}] }
  expr {$sum / [llength $insts]}
}

proc longer_axis {box} {
  lassign $box x0 y0 x1 y1
  expr {$x1 - $x0 >= $y1 - $y0 ? "x" : "y"}
}

# the first cut runs across the longer axis of the core, and groups 0 and 1 take the half
# where the fabric flops lie
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set axis [longer_axis $core_box]
set index [expr {$axis eq "x" ? 0 : 1}]
set middle [expr {([lindex $core_box $index] + [lindex $core_box [expr {$index + 2}]]) / 2.0}]
set fabric_end [expr {[mean $fabric_flops $index] < $middle ? "low" : "high"}]
set first_half [expr {[lindex $quotas 0] + [lindex $quotas 1] - $fabric_count}]
lassign [bisect $scan_flops $axis $first_half $fabric_end] half_a half_b cut
proc halves {box axis cut end} {
  lassign $box x0 y0 x1 y1
  if {$axis eq "x"} {
    set low [list $x0 $y0 $cut $y1]
    set high [list $cut $y0 $x1 $y1]
  } else {
    set low [list $x0 $y0 $x1 $cut]
    set high [list $x0 $cut $x1 $y1]
  }
  expr {$end eq "low" ? [list $low $high] : [list $high $low]}
}
lassign [halves $core_box $axis $cut $fabric_end] box_a box_b

# each half is cut across its own longer axis. group 0 takes the quarter of the fabric flops,
# and group 2 lies beside group 1, so that the groups go round the core in order.
set axis_a [longer_axis $box_a]
set index [expr {$axis_a eq "x" ? 0 : 1}]
set middle [expr {([lindex $box_a $index] + [lindex $box_a [expr {$index + 2}]]) / 2.0}]
set fabric_end [expr {[mean $fabric_flops $index] < $middle ? "low" : "high"}]
lassign [bisect $half_a $axis_a [expr {[lindex $quotas 0] - $fabric_count}] $fabric_end] group_0 group_1 cut
lassign [halves $box_a $axis_a $cut $fabric_end] box_0 box_1

set axis_b [longer_axis $box_b]
set other_end [expr {$fabric_end eq "low" ? "high" : "low"}]
lassign [bisect $half_b $axis_b [lindex $quotas 2] $other_end] group_2 group_3 cut
lassign [halves $box_b $axis_b $cut $other_end] box_2 box_3

set group_flops [list $group_0 $group_1 $group_2 $group_3]
set boxes [list $box_0 $box_1 $box_2 $box_3]
foreach flops $group_flops g {0 1 2 3} {
  foreach inst $flops { set group([$inst getName]) $g }
}

# macros and plain flops go by the region they lie in
proc region_of {inst} {
  lassign [center $inst] x y
  foreach box $::boxes g {0 1 2 3} {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return $g }
  }
  error "groups: [$inst getName] lies in no region"
}
foreach iterm $other_sinks {
  set group([[$iterm getInst] getName]) [region_of [$iterm getInst]]
}

# reclocking
# a sink on root 0 moves to its group's root. a gate takes the root of the group that holds
# most of its registers, and each other group gets a copy of the gate with the same enables,
# placed at the middle of its registers.
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

proc place_at_middle {inst iterms} {
  set insts [lmap iterm $iterms { $iterm getInst }]
  place_at $inst [expr {round([mean $insts 0])}] [expr {round([mean $insts 1])}]
}

set moved 0
set clones 0
set split_gates 0
foreach iterm [clock_sinks [lindex $root_nets 0]] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  set g $group([$inst getName])
  if {$g == 0} continue
  $iterm disconnect
  $iterm connect [lindex $root_nets $g]
  incr moved
}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_group [dict create]
  foreach iterm [clock_sinks $gated_net] {
    dict lappend by_group $group([[$iterm getInst] getName]) $iterm
  }
  set order [lsort -integer -decreasing -stride 2 -index 1 [dict map {g iterms} $by_group { llength $iterms }]]
  set own [lindex $order 0]
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $root_nets $own]
  place_at_middle $gate [dict get $by_group $own]
  if {[dict size $by_group] > 1} { incr split_gates }
  foreach g [lrange [dict keys $order] 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$g"]
    set net [odb::dbNet_create $block "[$gated_net getName]_group$g"]
    [$clone findITerm ENA] connect [[$gate findITerm ENA] getNet]
    [$clone findITerm SE] connect [[$gate findITerm SE] getNet]
    [$clone findITerm CLK] connect [lindex $root_nets $g]
    [$clone findITerm GCLK] connect $net
    foreach iterm [dict get $by_group $g] {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_middle $clone [dict get $by_group $g]
    incr clones
  }
}
global_connect
puts "groups: $moved clock pins moved to the roots of groups 1 to 3, $split_gates gates split by $clones copies"

# roots
# each core root, with its select inverter, stands at the middle of its region, where the
# trunks from the clock ports will end. the roots now have their loads, so the dont_touch
# from the scan stage is cleared, and the clock tree stage sizes them.
foreach root $core_roots box $boxes {
  lassign $box x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set inverter [[[$root findITerm A2] getNet] getFirstDriverInst]
  place_at $root $x $y
  place_at $inverter $x $y
  $root setDoNotTouch 0
  $inverter setDoNotTouch 0
}
$fabric_root setDoNotTouch 0
[[[$fabric_root findITerm A2] getNet] getFirstDriverInst] setDoNotTouch 0

# report
set report [open $build/6_1_groups.rpt w]
puts $report [format "%-6s %-28s %10s %10s %10s %10s %7s" group region_um scan_flops fabric plain_flops macro_pins gates]
foreach net $root_nets box $boxes g {0 1 2 3} {
  set counts [dict create scan 0 register 0 macro 0 gate 0]
  foreach iterm [clock_sinks $net] {
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      dict incr counts gate
      foreach leaf [clock_sinks [[[$iterm getInst] findITerm GCLK] getNet]] {
        dict incr counts [expr {[string match SDF* [[[$leaf getInst] getMaster] getName]] ? "scan" : "register"}]
      }
    } elseif {[$master isBlock]} {
      dict incr counts macro
    } elseif {[string match SDF* [$master getName]]} {
      dict incr counts scan
    } else {
      dict incr counts register
    }
  }
  set fabric [expr {$g == 0 ? $fabric_count : 0}]
  set region [join [lmap value $box { format %.1f [expr {$value / double($dbu)}] }] " "]
  set line [format "%-6d %-28s %10d %10d %10d %10d %7d" $g $region [expr {[dict get $counts scan] + $fabric}] $fabric \
    [dict get $counts register] [dict get $counts macro] [dict get $counts gate]]
  puts $report $line
  puts "groups: $line"
}
close $report

save_stage 6_1_groups
