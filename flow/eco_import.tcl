source flow/common.tcl
source flow/eco_common.tcl

# the layout with the changed nets' wires spliced in, as a database
read_kit_views
read_def $::env(ECO_DEF)

# the routing layers and the dont_touch marks of the release, which DEF does not hold
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
foreach line [split [string trim [read [open [file dirname $::env(ECO_DEF)]/dont_touch.txt]]] "\n"] {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "eco: the dont_touch $kind $name is not in the layout" }
  $object setDoNotTouch 1
}
write_db $::env(ECO_ODB)
