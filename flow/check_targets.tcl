source flow/common.tcl
read_libraries
read_db $build/7_placed.odb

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
verdict "floorplan utilization" [expr {abs($share - 56.0) > 1.0 || $utilization != 0.56}] \
  [format "%.1f%% of the core, setting %.2f, target 56%%" $share $utilization]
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
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set share [expr {100.0 * $slvt / $cells}]
verdict "slvt share" [expr {$share > 35.0}] [format "%d of %d cells, %.1f%%, at most 35%%" $slvt $cells $share]

# scan
# every flop is a scan flop whose scan enable comes from scan_en through buffers and inverter
# pairs, but the stagger phase counter, clocked straight from test_clk, and the reset
# synchronizers, which have an asynchronous clear.
proc port_behind {net} {
  set inversions 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$net eq "NULL" || $inversions % 2} { return "" }
  return [[lindex [$net getBTerms] 0] getName]
}

set test_clock [[$block findBTerm test_clk] getNet]
set faults {}
set scanned 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    if {[port_behind [[$inst findITerm SE] getNet]] ne "scan_en"} { lappend faults "[$inst getName] SE not on scan_en" }
    incr scanned
  } elseif {[string match DFF* $master]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq $test_clock || [string match DFFASR* $master]} { lappend plain [$inst getName] } else { lappend faults "[$inst getName] not a scan flop" }
  }
}
verdict "scan flops" [llength $faults] [expr {[llength $faults] ? "[llength $faults] faults, such as [lrange $faults 0 3]" : "$scanned scan flops on scan_en, [llength $plain] plain: [lsort $plain]"}]
puts "target chains: not judged, the chains are stitched after global placement in a later step"

exit [expr {$failures > 0}]
