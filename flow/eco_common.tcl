# kit views of a layout read from DEF
proc read_kit_views {} {
  foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef \
                 $::bank_master.lef $::buffer_master.lef] {
    read_lef $::platform/lef/$lef
  }
}

# the named cells are legalized with every other cell held where it is
proc place_alone {names} {
  set moving [dict create]
  foreach name $names { dict set moving $name 1 }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $moving [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement
}
