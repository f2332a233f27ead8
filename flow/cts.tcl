source flow/backend.tcl
read_corners
read_db $build/7_placed.odb
read_sdc constraints/func.sdc
read_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

proc centre_of {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# registers and memories below a clock net, through buffers, inverters and clock gates
proc clock_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend sinks $inst
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      }
    }
  }
  return $sinks
}

# scan enable tree
# capture mode times a change of scan_en to the next group edge, one test_clk period later.
# the tree that design repair grew for it, while every mode held it still, was 15 levels
# deep, ran through the inverter that synthesis made for the memories' enables, and missed
# that window by 555 ps. it is taken down here and built again as a balanced tree of placed
# buffers, each feeding a cluster found by bisecting its loads, and the loads that take the
# inverted enable get one inverter of their own.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_enable_loads {}
set inverted_loads {}
set old_tree {}
set nets [list [list $scan_enable 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      lappend old_tree $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? !$inverted : $inverted}]]
    } elseif {$inverted} {
      lappend inverted_loads $iterm
    } else {
      lappend scan_enable_loads $iterm
    }
  }
}
foreach inst $old_tree {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
foreach iterm $scan_enable_loads {
  if {[$iterm getNet] ne $scan_enable} {
    $iterm disconnect
    $iterm connect $scan_enable
  }
}

# loads cut in halves across their wider side until each part has at most size of them
proc bisect {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lsort -real [lmap load $loads {lindex $load 1}]]
  set ys [lsort -real [lmap load $loads {lindex $load 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]
}

# a buffer at the centre of each part, driving that part's pins; returns the buffers' inputs.
# a buffer and its net take different names, since a netlist keeps both in one name space.
proc buffer_parts {loads size master level} {
  set block [ord::get_db_block]
  set inputs {}
  foreach part [bisect $loads $size] {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 1}]] / [llength $part])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $part {lindex $load 2}]] / [llength $part])}]
    set index [llength $::scan_enable_tree]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_enable_buffer_${level}_$index]
    $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y - [[$buffer getMaster] getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block scan_enable_${level}_$index]
    [$buffer findITerm Y] connect $net
    foreach load $part {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $net
    }
    [$buffer findITerm A] connect $::scan_enable
    lappend ::scan_enable_tree $buffer
    lappend inputs [list [$buffer findITerm A] $x $y]
  }
  return $inputs
}

# leaves of up to 48 pins, then levels of up to 8 buffers, until one buffer is left
set scan_enable_tree {}
set loads [lmap iterm $scan_enable_loads {
  set box [$iterm getBBox]
  list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set loads [buffer_parts $loads 48 BUFx8_ASAP7_75t_L leaf]
set level 1
while {[llength $loads] > 1} {
  set loads [buffer_parts $loads 8 BUFx12f_ASAP7_75t_L level$level]
  incr level
}
foreach buffer $scan_enable_tree { $buffer setDoNotTouch 1 }

if {[llength $inverted_loads]} {
  set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx4_ASAP7_75t_L] scan_enable_inverter]
  set inverted_net [odb::dbNet_create $block scan_enable_inverted]
  set x 0
  set y 0
  foreach iterm $inverted_loads {
    set box [$iterm getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $inverted_loads]}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $inverted_loads]}]
    $iterm disconnect
    $iterm connect $inverted_net
  }
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $scan_enable
  [$inverter findITerm Y] connect $inverted_net
}
puts "scan enable tree: [llength $old_tree] cells taken down, [llength $scan_enable_loads] loads on\
  [llength $scan_enable_tree] buffers in $level levels, [llength $inverted_loads] on the inverter"

# port buffers
# ports that reached the netlist after the placement stage buffered the ports, such as those
# of the scan chains, get their buffer here. the buffers are kept, since setup repair would
# otherwise take them off the scan inputs' paths.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {core_clk fabric_clk test_clk}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
  }
  if {$bare} {
    set_dont_touch [insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer]
    puts "port buffer: [$bterm getName]"
  }
}

# memories off the tree
# the tree builder would give the memories a tree of their own, clocked well before the
# registers, so their clock pins wait off the tree and join a leaf net near them afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "CLOCK" || [$iterm getNet] eq "NULL"} continue
    lappend memory_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# group roots
# each core root, with the inverter of its select, stands at the centre of its group's
# region, taken from the 5th to the 95th percentile of its registers in each direction, since
# legalizing leaves a few registers outside their region. until the groups exist, every
# register hangs on root 0 and the four quadrants of the core stand in for the regions.
set roots [lsort -dictionary [lmap cell [get_cells u_clock_test.u_core_root_*.u_mux_cell] {get_full_name $cell}]]
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set grouped 1
foreach root $roots {
  set sinks [clock_sinks [[[$block findInst $root] findITerm Y] getNet]]
  if {![llength $sinks]} { set grouped 0 }
  dict set root_sinks $root $sinks
}
set places {}
foreach root $roots quadrant {{0 0} {0 1} {1 0} {1 1}} {
  if {$grouped} {
    set xs [lsort -real [lmap inst [dict get $root_sinks $root] {lindex [centre_of $inst] 0}]]
    set ys [lsort -real [lmap inst [dict get $root_sinks $root] {lindex [centre_of $inst] 1}]]
    set low [expr {[llength $xs] / 20}]
    set high [expr {[llength $xs] - 1 - $low}]
    set place [list [expr {([lindex $xs $low] + [lindex $xs $high]) / 2}] [expr {([lindex $ys $low] + [lindex $ys $high]) / 2}]]
  } else {
    lassign $quadrant column row
    set place [list [expr {$core_lx + (0.25 + 0.5 * $column) * $core_width}] \
      [expr {$core_ly + (0.25 + 0.5 * $row) * $core_height}]]
  }
  place_inst -name $root -location $place
  set select [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $root/A2]] -filter "direction == output"]]
  place_inst -name [get_full_name $select] -location [list [expr {[lindex $place 0] + 1.0}] [lindex $place 1]]
  lappend places $place
  puts [format "root %s at %.1f %.1f, %d registers and memories" $root {*}$place [llength [dict get $root_sinks $root]]]
}
set hub [list [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / 4.0}] \
  [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / 4.0}]]

# trunks
# core_clk runs from its pin to a hub between the roots and branches there, and each
# stagger gate's output takes the same way to its own root, so every root sees its clock
# through three buffers and the same length of wire in every mode. the first buffer stands
# at the pin or gate, so that neither the port's driver nor the small gate drives the wire.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_cells {}
set trunk_nets {}

# buffers at the given shares of the way from one place to another, first along x
proc lay_trunk {loads from to shares name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  set length [expr {$run + abs($y1 - $y0)}]
  set net ""
  foreach share $shares {
    set along [expr {$share * $length}]
    if {$along <= $run} {
      set place [list [expr {$x0 + ($x1 > $x0 ? $along : -$along)}] $y0]
    } else {
      set rise [expr {$along - $run}]
      set place [list $x1 [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]]
    }
    set index [llength $::trunk_cells]
    if {$net eq ""} {
      set buffer [insert_buffer -buffer_cell $::trunk_buffer -load_pins $loads -location $place \
        -buffer_name ${name}_$index -net_name ${name}_$index]
    } else {
      set buffer [insert_buffer -buffer_cell $::trunk_buffer -net $net -location $place \
        -buffer_name ${name}_$index -net_name ${name}_$index]
    }
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
    lappend ::trunk_cells $buffer
    lappend ::trunk_nets $net
  }
  return $net
}

set clock_pin [$block findBTerm core_clk]
lay_trunk [lmap root $roots {get_pins $root/A1}] [centre_of $clock_pin] $hub {0.0 0.5 1.0} core_trunk
lappend trunk_nets [get_nets core_clk]

foreach root $roots {
  set gate_net [get_nets -of_objects [get_pins $root/B1]]
  set gate [get_cells -of_objects [get_pins -of_objects $gate_net -filter "direction == output"]]
  set from [centre_of [$block findInst [get_full_name $gate]]]
  lay_trunk [get_pins $root/B1] $from $hub {0.0 0.5 1.0} test_trunk
}

# the roots drive the trees, so all four take the stronger size
foreach root $roots { replace_cell [get_cells $root] AO22x2_ASAP7_75t_L }
set_dont_touch $trunk_cells
set_dont_touch $trunk_nets
set_dont_touch [get_cells $roots]
detailed_placement
puts "trunks: [llength $trunk_cells] buffers"

# trees
# the limit on skew keeps the builder from spending skew on timing, which the scan hops of
# one group cannot take at the fast corner
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 30

# memories on the tree
# each memory gets a leaf buffer of its own beside its clock pin, fed from the level above the
# leaves of its own tree, where the nearest leaf buffer is fed, so that it is clocked with the
# registers around it and its pin sees a sharp edge.
proc tree_nets {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match {BUF*} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isOutputSignal] && [$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} { return 1 }
  }
  return 0
}

foreach memory [lsort -unique [lmap pair $memory_clocks {[lindex $pair 0] getInst}]] {
  set pins [lmap pair $memory_clocks { if {[[lindex $pair 0] getInst] eq $memory} { set pair } else continue }]
  lassign [lindex $pins 0] iterm root_net
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set nearest ""
  set best 1e9
  foreach net [tree_nets $root_net] {
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      set leaf [$load getInst]
      if {![string match {BUF*} [[$leaf getMaster] getName]] || ![drives_registers [[$leaf findITerm Y] getNet]]} continue
      lassign [centre_of $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest [list $net $leaf]
      }
    }
  }
  lassign $nearest net leaf
  foreach pair $pins { [lindex $pair 0] connect $net }
  lassign [centre_of $memory] memory_x
  set side [expr {$x > $memory_x ? 3.0 : -3.0}]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L \
    -load_pins [lmap pair $pins {get_pins [[[lindex $pair 0] getInst] getName]/[[[lindex $pair 0] getMTerm] getName]}] \
    -location [list [expr {$x + $side}] $y] -buffer_name memory_clock -net_name memory_clock
  puts [format "memory %s clocked beside its pin, fed %.1f um from leaf %s" [$memory getName] $best [$leaf getName]]
}
detailed_placement

# leaf buffers
# the builder gives most leaves its largest buffer, whose own power is spent on clusters that a
# smaller one drives as well. each leaf that drives only clock pins of registers and clock gates
# takes the smallest of the tree's buffers whose edge at those pins stays within 40 ps at the slow
# corner, about 30 ps at the typical one, where sign-off allows a register clock pin 60. the
# trunks, the levels above the leaves and the memories' buffers keep their cells.
set clock_slew_target 40
proc leaf_buffer {inst} {
  if {[$inst isDoNotTouch] || [lsearch -exact $::clock_buffers [[$inst getMaster] getName]] < 0} { return 0 }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} { return 0 }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [[$iterm getMTerm] getSigType] ne "CLOCK"} { return 0 }
  }
  return 1
}

# the timer's worst slew over both corners is the slow corner's
proc clock_pin_slew {cell} {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

estimate_parasitics -placement
set leaf_sizes [dict create]
set leaves_over 0
foreach inst [$block getInsts] {
  if {![leaf_buffer $inst]} continue
  set cell [get_cells [$inst getName]]
  set before [[$inst getMaster] getName]
  foreach size $clock_buffers {
    replace_cell $cell $size
    if {[clock_pin_slew $cell] <= $clock_slew_target} break
  }
  if {[clock_pin_slew $cell] > $clock_slew_target} { incr leaves_over }
  dict incr leaf_sizes "$before to $size"
}
dict for {change count} $leaf_sizes { puts "leaf buffers $change: $count" }
puts "leaf buffers over $clock_slew_target ps at the largest size: $leaves_over"
detailed_placement

save_backend_stage 8_1_tree

# test control trees
# every mode holds test_mode still, and the functional constraints read here hold scan_en,
# so the timer sees no slew on their trees, yet the tester switches both, and test_mode now
# reaches the roots at the region centres. their case analysis is lifted for this repair,
# and the modes read below replace these constraints.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10

# timing with the trees
# the constraints are read again now that the tree stands, so that port budgets count from
# the mean clock arrival, in every mode at both corners
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement
repair_design -case_ports -slew_margin 10
repair_timing -setup

repair_hold
detailed_placement
check_placement
report_cells
report_scenes

save_backend_stage 8_cts
