source flow/common.tcl
set mode $::env(MODE)
read_libraries
read_db $build/7_placed.odb
read_sdc constraints/$mode.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name faults detail} {
  if {$faults} {
    puts "check $name: FAIL, $detail"
    incr ::failures
  } else {
    puts "check $name: pass"
  }
}

# unconstrained endpoints
check_setup -unconstrained_endpoints -verbose > $build/check_$mode.unconstrained
set endpoints [lsearch -all -inline -not -regexp [split [read [open $build/check_$mode.unconstrained]] \n] {^(Warning:.*|\s*)$}]
verdict "$mode unconstrained endpoints" [llength $endpoints] "[llength $endpoints] endpoints, such as [lrange $endpoints 0 4]"

if {$mode ne "func"} { exit [expr {$failures > 0}] }

# macro placement
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is [$inst getPlacementStatus]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }
}
verdict "macro placement" [llength $faults] [join [lsort -unique $faults] "; "]
if {[catch {check_placement} message]} { verdict "cell placement" 1 $message } else { verdict "cell placement" 0 "" }

# supplies
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
verdict "supply pins" [llength $unconnected] "[llength $unconnected] unconnected, such as [lrange $unconnected 0 4]"

# the platform gives M8 and M9 no resistance, and the grid check stops without one.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/check_$net.grid} message]} {
    verdict "$net grid" 1 $message
  } else {
    verdict "$net grid" 0 ""
  }
}

exit [expr {$failures > 0}]
