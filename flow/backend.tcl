source flow/common.tcl

set backend build/backend
set modes {func capture shift}

# corners
# the memories have a typical view only, which serves both corners under the derates of the
# constraints.
set corner_libraries [dict create]
foreach {corner tag} {slow SS fast FF} {
  set files {}
  foreach vt {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      lappend files {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
    }
  }
  lappend files $lib_dir/$bank_master.lib $lib_dir/$buffer_master.lib
  dict set corner_libraries $corner $files
}

proc read_corners {} {
  define_corners slow fast
  dict for {corner files} $::corner_libraries {
    foreach file $files { read_liberty -corner $corner $file }
  }
  set_dont_use $::dont_use
}

# every mode at both corners
# the first mode takes the scenes that define_corners made, so its scenes are slow and fast
proc read_modes {} {
  foreach mode $::modes { read_sdc -mode $mode constraints/$mode.sdc }
  foreach mode [lrange $::modes 1 end] {
    dict for {corner files} $::corner_libraries {
      define_scene ${mode}_$corner -mode $mode -liberty $files
    }
  }
  set_mode [lindex $::modes 0]
}

proc scene_name {mode corner} {
  expr {$mode eq [lindex $::modes 0] ? $corner : "${mode}_$corner"}
}

proc read_wire_values {} {
  source $::platform/setRC.tcl
  # the platform's clock wire is priced at 51 ohm/um, while the trees run on M5 and above
  # at about 19
  set_wire_rc -clock -layer M5
}

proc open_backend_stage {odb} {
  read_corners
  read_db $odb
  set ::clock_tree_built 1
  read_modes
  read_wire_values
}

proc save_backend_stage {name} {
  write_db $::backend/$name.odb
}

# worst setup and hold slack, and the failing endpoints, of every scene
proc report_scenes {} {
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene [scene_name $mode $corner]
      set line "timing $mode $corner:"
      foreach {check side} {setup max hold min} {
        set worst ""
        set failing 0
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
          incr failing
        }
        foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
          set slack [get_property $path slack]
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        append line [format " %s %.1f ps, %d failing;" $check $worst $failing]
      }
      puts [string trimright $line ";"]
    }
  }
}

# cell count and area, SLVT share and hold buffers; hold repair names its cells hold
proc report_cells {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
  }
  puts [format "cells: %d, %.1f um2" $cells $cell_area]
  puts [format "slvt: %d cells, %.1f%%, at most 35%%" $slvt [expr {100.0 * $slvt / $cells}]]
  puts [format "hold buffers: %d cells, %.1f um2, %.2f%% of the cell area, under 8%%" $hold_cells $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
}

# hold repair
# the kit's delay cells give the most hold delay per area, so hold repair alone may use them.
# the flow bars every *xp* cell, and the bar stands again for the other steps.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
# each hold repair leaves 6 ps over the check, since timing of the block inside the chip
# (flat, with the chip's parasitics at the block's edge) reads hold 4 to 6 ps worse than the
# block alone, and the fast corner takes the parasitics of the one extraction corner.
set hold_margin 6
# hold repair keeps the 20 ps of setup slack that the recovery stage keeps. without it, the delay
# cells that the bank address pins need went onto the shared outputs of the select loop's start
# registers, and the loop fell from +24 ps to 0 ps at the tree stage.
set hold_setup_margin 20
proc repair_hold {args} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin -setup_margin $::hold_setup_margin {*}$args
  set_dont_use $::hold_cells
}
