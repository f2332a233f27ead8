source flow/common.tcl
open_stage $build/3_pins.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid
# the block may sit at any offset against the 50 um bump grid, so the M8 and M9 mesh repeats
# every 6 um, VDD and VSS straps of the widest M8 width with the least spacing between. a bump
# pad of 16 um then covers two whole M9 straps of each rail wherever it lands, and the chip
# joins it to the straps of its own rail. the dense mesh also spreads each bump's current,
# which with three bumps of a rail has up to 90 um to travel. M6 and M7 straps of the widest
# M7 width every 5.4 um take a share of it; with M6 straps half as wide and M7 straps half as
# many the drop was 2.7% at the first bump placement.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
set m7_pitch 5.4
set m7_offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# bank columns
# the top banks of both columns lie furthest from the bumps, and over a column M1 to M4 are
# taken by the macros and M5 is half supply metal. three more M7 pairs between each two core
# pairs, the full core height over each column, carry the banks' current along it and leave
# about two tracks between pairs; routing uses little M7 over the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_lx [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  dict set columns [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set pair_width [expr {2 * 0.544 + 0.096}]
dict for {low high} $columns {
  foreach phase {1.35 2.7 4.05} {
    set first [expr {$m7_offset + $phase}]
    set offset [expr {$first + $m7_pitch * ceil(($low - $core_lx - $first) / $m7_pitch)}]
    set count [expr {int(floor(($high - $pair_width - $core_lx - $offset) / $m7_pitch)) + 1}]
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $m7_pitch -offset $offset -number_of_straps $count
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 arrays stand 34 nm apart where the rules want 45, and the default V8 arrays
# break the stream-out check, so both get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros
# the memories' supply pins are M4 stripes running east to west. M5 straps of their own cross
# them, since the core straps could clip their ends. the grid's halo is half that of the rows,
# so that the core straps still reach the rails that end beside a macro. a bank draws over
# 4 mW, and with 0.12 um straps every 2.7 um its M5 alone added 2 to 3 mV of drop, so the
# straps are wide and dense.
set macro_grid_halo [lrepeat 4 [expr {$macro_halo / 2}]]
define_pdn_grid -name buffer -macro -cells [list $buffer_master] -halo $macro_grid_halo
add_pdn_stripe -grid buffer -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid buffer -layers {M4 M5}
add_pdn_connect -grid buffer -layers {M5 M6}

# a bank's own M6 pairs, twice as dense as the core's, replace the core's over it and feed its
# M5 straps from the column's M7
define_pdn_grid -name banks -macro -cells [list $bank_master] -halo $macro_grid_halo
add_pdn_stripe -grid banks -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_stripe -grid banks -layer M6 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
save_stage 4_grid
