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
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0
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
define_pdn_grid -name macros -macro -cells [list $bank_master $buffer_master] -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.35 -offset 0.6
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
save_stage 4_grid
