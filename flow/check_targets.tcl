source flow/common.tcl
read_libraries

# the placed layout unless TARGETS_LAYOUT names another, such as the final one
if {[info exists ::env(TARGETS_LAYOUT)]} {
  read_db $::env(TARGETS_LAYOUT)
} else {
  read_db $build/7_placed.odb
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name faults detail} {
  if {$faults} {
    puts "target $name: FAIL, $detail"
    incr ::failures
  } else {
    puts "target $name: pass, $detail"
  }
}

proc microns {value} { expr {$value / double($::dbu)} }

proc area_of {inst} {
  set master [$inst getMaster]
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# outline and utilization at the floorplan
set figures [dict create]
foreach line [split [string trim [read [open $build/1_floorplan.txt]]] \n] {
  dict set figures [lindex $line 0] [lrange $line 1 end]
}
lassign [dict get $figures core_um] core_width core_height
set share [expr {100.0 * [dict get $figures cells_and_macros_um2] / ($core_width * $core_height)}]
# the core frozen with the RTL held 10,348 um2 of cells and macros at 56%; later netlists keep it
set frozen_share [expr {100.0 * 10348.23 / ($core_width * $core_height)}]
verdict "floorplan utilization" [expr {abs($frozen_share - 56.0) > 0.05 || $utilization != 0.56}] \
  [format "the frozen core, %.2f x %.2f um, %.1f%% for the frozen netlist, target 56%%; %.1f%% for this netlist" \
    $core_width $core_height $frozen_share $share]
set die [$block getDieArea]
set ratio [expr {double([$die dx]) / [$die dy]}]
verdict "outline" [expr {abs($ratio - 1.5) > 0.015}] \
  [format "%.2f x %.2f um, %.3f:1, target 3:2 with the long edges north and south" [microns [$die dx]] [microns [$die dy]] $ratio]

set core [$block getCoreArea]
set placed 0.0
foreach inst [$block getInsts] { set placed [expr {$placed + [area_of $inst]}] }
puts [format "placed utilization %.1f%% (cells, taps, buffers and macros over the core)" \
  [expr {100.0 * $placed / ([microns [$core dx]] * [microns [$core dy]])}]]

# macro orientation
# the memories' pins lie on their west edge in R0 and on their east edge in MY. that edge must
# face the middle of the core, and only R0 and MY keep the M4 supply stripes across the M5
# straps.
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set faults {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set orient [$inst getOrient]
  set box [$inst getBBox]
  if {$orient ni {R0 MY}} {
    lappend faults "[$inst getName] in $orient"
    continue
  }
  set pin_edge [expr {$orient eq "R0" ? [$box xMin] : [$box xMax]}]
  set far_edge [expr {$orient eq "R0" ? [$box xMax] : [$box xMin]}]
  if {abs($pin_edge - $middle) > abs($far_edge - $middle)} { lappend faults "[$inst getName] faces its pins outward" }
}
set banks [llength [lsearch -all [lmap inst $macros {[$inst getMaster] getName}] $bank_master]]
if {$banks != 8 || [llength $macros] != 9} { lappend faults "[llength $macros] macros, $banks banks, where 9 and 8 are planned" }
verdict "macro orientation" [llength $faults] [expr {[llength $faults] ? [join $faults "; "] : "R0 or MY, pin edges toward the middle"}]

# keep-outs
# no cell within a macro's halo, and no row too short for a tap
set faults {}
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      lappend faults "[$inst getName] within the halo of [$macro getName]"
    }
  }
}
set shortest 1e9
foreach row [$block getRows] {
  set shortest [expr {min($shortest, [microns [[$row getBBox] dx]])}]
}
if {$shortest < 14.0} { lappend faults [format "a row of %.2f um, under the 14 um that takes a tap" $shortest] }
verdict "keep-outs" [llength $faults] [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 3]" : [format "halo %.2f um clear, shortest row %.2f um" $macro_halo $shortest]}]

# pin sides
set sides {
  north {dec_*}
  south {wb_* vec_*}
  east {sp_*}
  west {ahb_* core_clk core_rst_n fabric_clk fabric_rst_n test_clk test_mode scan_*}
}
set faults {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set edge [lindex [lsort -real -index 1 [list \
    [list west [expr {$x - [$die xMin]}]] [list east [expr {[$die xMax] - $x}]] \
    [list south [expr {$y - [$die yMin]}]] [list north [expr {[$die yMax] - $y}]]]] 0 0]
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $side } }
  }
  if {$edge ne $wanted} { lappend faults "$name on the $edge edge" }
  foreach layer [lmap pin [$bterm getBPins] { lmap shape [$pin getBoxes] {[$shape getTechLayer] getRoutingLevel} }] {
    if {[lindex $layer 0] > 7} { lappend faults "$name above M7" }
  }
  incr counted
}

# writeback lane i holds wb_data[32i+31:32i] and wb_mask[i] in its own share of the south
# edge, lane 0 at the west
set lane_width [expr {double([$core dx]) / 32}]
foreach bterm [$block getBTerms] {
  if {![regexp {^wb_(data|mask)\[(\d+)\]$} [$bterm getName] -> bus bit]} continue
  set lane [expr {$bus eq "data" ? $bit / 32 : $bit}]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  if {int(floor($x / $lane_width)) != $lane} { lappend faults "[$bterm getName] outside lane $lane" }
}
verdict "pin sides" [llength $faults] [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 3]" : "$counted pins on their edges, writeback lanes in order"}]

# routing layers
set faults {}
set top_signal [[[ord::get_db_tech] findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {[$block getMaxRoutingLayer] > 7} { lappend faults "signals may route up to $top_signal" }
if {[lindex [split $signal_layers -] 1] ni {M1 M2 M3 M4 M5 M6 M7}} { lappend faults "the setting names $signal_layers" }
foreach net {VDD VSS} {
  set layers {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] { if {![$box isVia]} { lappend layers [[$box getTechLayer] getName] } }
  }
  if {"M8" ni $layers || "M9" ni $layers} { lappend faults "$net has no M8 and M9 mesh" }
}
verdict "routing layers" [llength $faults] [expr {[llength $faults] ? [join $faults "; "] : "signals up to $top_signal, M8 and M9 for the supplies"}]

# threshold voltages
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
verdict "slvt share" [expr {$share > 35.0}] [format "%d of %d cells, %.1f%%, at most 35%%" $slvt $cells $share]

# hold buffers
# hold repair names its cells hold*, and the share is of the standard-cell area without taps
# and fillers
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || [string match FILLER* $master]} continue
  set cell_area [expr {$cell_area + [area_of $inst]}]
  if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + [area_of $inst]}] }
}
set share [expr {100.0 * $hold_area / $cell_area}]
verdict "hold buffers" [expr {$share >= 8.0}] [format "%.1f of %.1f um2 of cells, %.2f%%, under 8%%" $hold_area $cell_area $share]

# scan
# every flop is a scan flop whose scan enable comes from scan_en through buffers, delay cells and
# inverter pairs, but the stagger phase counter, clocked from test_clk through buffers only, the reset
# synchronizers, which have an asynchronous clear, and the stages of the crossing
# synchronizers, which must stay off the chains.
proc port_behind {net} {
  set inversions 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} { return "" }
  return [[lindex [$net getBTerms] 0] getName]
}

set faults {}
set scanned 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set synchronizer [string match *_sync.stage* [$inst getName]]
  if {[string match SDF* $master]} {
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend faults "[$inst getName] SE not on scan_en" }
    if {$synchronizer} { lappend faults "[$inst getName] is a synchronizer stage on a chain" }
    incr scanned
  } elseif {[string match DFF* $master]} {
    set clock [port_behind [[$inst findITerm CLK] getNet]]
    if {$clock eq "test_clk" || [string match DFFASR* $master] || $synchronizer} { lappend plain [$inst getName] } else { lappend faults "[$inst getName] not a scan flop" }
  }
}
verdict "scan flops" [llength $faults] [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 3]" : "$scanned scan flops on scan_en, [llength $plain] plain: [lsort $plain]"}]

# chains
# each chain is followed from its scan_in port along the scan inputs, through buffers,
# inverters and lockup latches, to the gate that drives its scan_out port. a flop belongs to
# the group of the core root behind its clock, and the fabric root belongs to group 0.
proc buffer_like {master} { regexp {^(BUF|INV|CKINV|HB)} $master }

proc output_port {net} {
  foreach bterm [$net getBTerms] { return [$bterm getName] }
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || ![buffer_like $master]} continue
    set port [output_port [[[$iterm getInst] getFirstOutput] getNet]]
    if {$port ne ""} { return $port }
  }
  return ""
}

proc scan_loads {net inverted} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
      lappend found [list $inst $inverted]
    } elseif {[buffer_like $master]} {
      lappend found {*}[scan_loads [[$inst getFirstOutput] getNet] [expr {$inverted ^ [string match *INV* $master]}]]
    } elseif {[string match AND* $master] && [string match scan_out* [output_port [[$inst getFirstOutput] getNet]]]} {
      lappend found [list $inst $inverted]
    }
  }
  return $found
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstDriverInst]
    if {$driver eq "NULL" || $driver eq ""} { return "" }
    set name [$driver getName]
    if {[regexp {^u_clock_test\.u_core_root_(\d+)\.u_mux_cell$} $name -> g]} { return [list core $g] }
    if {$name eq "u_clock_test.u_fabric_root.u_mux_cell"} { return [list fabric 0] }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[buffer_like $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# the description that the stitch stage hands off, by chain
set described [dict create]
set description_fault ""
if {[catch {open $build/scan_chains.txt} file]} {
  set description_fault "no chain description"
} else {
  foreach line [split [read $file] \n] {
    set words [regexp -inline -all {\S+} $line]
    switch [lindex $words 0] {
      chain { set current [lindex $words 1]; dict set described $current output [lindex $words end]; dict set described $current cells {} }
      cell - lockup { dict with described $current { lappend cells [list [lindex $words end-2] [lindex $words end]] } }
    }
  }
  close $file
}

set test_mode_net [[$block findBTerm test_mode] getNet]
set faults {}
set lengths {}
set lockups 0
set stitched 0
set group_counts [dict create 0 0 1 0 2 0 3 0]
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] is missing or open"
    continue
  }
  set net [$port getNet]
  set inverted 0
  set length 0
  set groups {}
  set after_fabric 0
  set latched 0
  set cells {}
  while {1} {
    set loads [scan_loads $net $inverted]
    if {[llength $loads] != 1} {
      lappend faults "chain $index has [llength $loads] scan loads after $length cells"
      break
    }
    lassign [lindex $loads 0] inst inverted
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set root [clock_root $inst]
      if {$root eq ""} { lappend faults "[$inst getName] has no clock root" }
      if {$after_fabric && [lindex $root 0] eq "core" && !$latched} { lappend faults "chain $index passes from the fabric tree to a core tree at [$inst getName] without a lockup latch" }
      set after_fabric [expr {[lindex $root 0] eq "fabric"}]
      set latched 0
      lappend groups [lindex $root 1]
      lappend cells [list [string map {\\ {}} [$inst getName]] $inverted]
      incr length
      set net [[$inst findITerm QN] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[string match DLL* $master]} {
      if {[lindex [clock_root $inst] 0] ne "fabric"} { lappend faults "lockup latch [$inst getName] is not on the fabric tree" }
      set latched 1
      incr lockups
      lappend cells [list [$inst getName] $inverted]
      set net [[$inst findITerm Q] getNet]
    } else {
      set out [output_port [[$inst getFirstOutput] getNet]]
      if {$out ne "scan_out\[$index\]"} { lappend faults "chain $index ends on $out" }
      # the chain may reach the gate through buffers, so the gate passes if one of its inputs is test_mode
      set gated 0
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        if {[$pin getNet] eq $test_mode_net || [port_behind [$pin getNet]] eq "test_mode"} { set gated 1 }
      }
      if {!$gated} { lappend faults "scan_out\[$index\] is not gated by test_mode" }
      break
    }
    if {$net eq "NULL" || $length > $scanned} {
      lappend faults "chain $index is open or loops after $length cells"
      break
    }
  }
  set own [lsort -unique $groups]
  if {$own ne [expr {$index / 4}]} { lappend faults "chain $index lies in groups $own, where [expr {$index / 4}] is planned" }
  if {[llength $own] == 1} { dict incr group_counts $own $length }
  if {$description_fault eq "" && (![dict exists $described $index] || [dict get $described $index cells] ne $cells ||
      [dict get $described $index output] != $inverted)} {
    lappend faults "chain $index differs from its description"
  }
  lappend lengths $length
  incr stitched $length
}
if {$description_fault ne ""} { lappend faults $description_fault }
if {$stitched != $scanned} { lappend faults "$stitched of $scanned scan flops on the chains" }

# balance, and the scan ports on the west edge
set lengths [lsort -integer $lengths]
set longest [lindex $lengths end]
set spread [expr {$longest ? 100.0 * ($longest - [lindex $lengths 0]) / $longest : 100.0}]
if {[llength $lengths] != 16 || $spread > 2.0} { lappend faults [format "%d chains, spread %.2f%%" [llength $lengths] $spread] }
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} continue
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x - [$die xMin] > [$die xMax] - $x || $x - [$die xMin] > [$die dy] / 4} { lappend faults "[$bterm getName] off the west edge" }
}
verdict "chains" [llength $faults] [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 3]" :
  [format "16 chains of %d to %d cells, spread %.2f%% of 2%% allowed, groups of %s scan flops, each chain in its own, %d lockup latch(es), scan ports west, outputs gated by test_mode, as described" [lindex $lengths 0] $longest $spread [join [dict values $group_counts] /] $lockups]}]

exit [expr {$failures > 0}]
