source flow/common.tcl
open_stage $build/4_grid.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set test_clock [[$block findBTerm test_clk] getNet]

# each plain flop becomes the scan flop of its edge, size and threshold. both drive QN alone,
# so the swap keeps every polarity. the stagger phase counter, clocked straight from test_clk,
# stays plain, as do the reset synchronizers, which have an asynchronous clear, and the stages
# of the crossing synchronizers, which no chain may load.
# until the chains are stitched, each scan input reads its own flop's data net, so the flop
# loads the same value whatever scan_en holds.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge size vt]} continue
  if {[[$inst findITerm CLK] getNet] eq $test_clock} continue
  if {[string match *_sync.stage* [$inst getName]]} continue

  # swapMaster refuses a master with more pins, so the flop is made again under its own name
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { dict set nets $pin $net }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# clock roots
# the core roots of groups 1 to 3 drive nothing until the groups stage moves registers onto
# them, so they are kept from repair, which would shrink them.
foreach inst [get_cells u_clock_test.u_*_root*] {
  [$block findInst [get_full_name $inst]] setDoNotTouch 1
}

save_stage 5_scan
