# Solofra-ISU

Solofra-ISU is the warp issue unit of a GPU shader core. It buffers decoded
instructions for 16 warps, keeps a two-bit tag (vector, uniform or affine)
and a compressed base and stride for each of the 1,024 warp registers, and
issues one instruction per core cycle, either to the scalar pipe with
compressed operands or to the vector operand collectors. A writeback
detector tags every full-mask vector result that forms base plus lane index
times stride. The block is flat, in ASAP7, runs at 900 MHz at SS (0.63 V,
100 C), with a 1 GHz speed grade (revision 1.3), and holds about 50,000
cells and nine SRAM macros. A shader core has
four of them and the chip 384.

![Routed layout](doc/images/routed.png)

*Routed design of revision 1.3, run r24 (die 171.7 by 114.5 um): the eight affine register
file banks in two columns with their pins facing inward, the instruction
buffer at the north, signals on M1 to M7. Drawn by `flow/images.tcl` and
reduced (`make doc/images/routed.png`).*

## Status

Revision 1.3 is a 1 GHz speed grade of revision 1.2: the same function
cycle for cycle at every port, the same register map, ports, pins, outline
and macros, closed with the core clock at 1.000 ns at SS. `make signoff`
builds it as level `isu_1ghz`. The bank-conflict hold, the refill lookup,
the select loop, the counters, the dispatch ready and the detector's stride
were restructured so that their decisions start at registers, each unit
proved equal to revision 1.2's from reset; the layout places SLVT where
the slack calls for it, and the power grid has strap pairs over the
register file bank columns. The specification's section Revision 1.3 gives
the path classes, the changes and their results. Revision 1.3 also carries
the repair of four faults of the commit and register read paths (rows C1
to C4 of the design review): a source or old destination whose register is
written while its bank read waits shows that write's tag with its value,
the instruction then goes to the port that the tags it shows give, once
that port has a credit, and a scalar result stands against a vector
writeback of the same register in one cycle.

Run r24, the working build of commit edf5015 with `--record`, a new layout
from synthesis, gave **SIGNOFF PASS for `isu_1ghz`** with 29 checks passed
and both goals met (57.22 mW of at most 59.0, setup +27.1 ps of at least
+10 ps). Revision 1.3 is **not signed off** yet:

- the shift workload takes 10.38 mW against the 10.3 mW bound that the
  revision keeps (`signoff/pending`), so the IR report step fails and the
  IR reports of the views are not written;
- the release run, `make signoff SIGNOFF_FLAGS=--release` from a clean
  checkout with an empty build folder, has not been run on revision 1.3.

In r24 every other check of the project passed on the final layout: both IR
analyses at all eight placements, the clock report, the floorplan and scan
targets, the checks of the abstract, the netlist, the six hand-off
constraint files and both timing models, and the scan shift simulation of
all 16 chains from the views (run after the make target, which the IR
report step had stopped before them). The make target peaked at 29.7 GB of
memory. The sign-off of r24 ran before the commit bench's `test=credit`
joined its extra benches; the function checks with it passed on their own
at commit 691ab15.

Earlier releases stay buildable from their commits:

| Release | Commit | Build | Run |
|---|---|---|---|
| 1.0.1 | e30eec7 | `make signoff` | r13, SIGNOFF PASS |
| 1.1 (counter freeze, ECO on 1.0.1) | 24406da | `make signoff-freeze` | r15, SIGNOFF PASS for `isu_freeze` |
| 1.2 (power recovery) | 1c2dce3 | `make signoff` | r17, SIGNOFF PASS for `isu` |

Release 1.0 (commit 3b82c3c, run r10) was not signed off, because of its
timing models; release 1.0.1 replaced them on the same layout.

The thinnest margins of revision 1.3 are the functional IR drop, 2.34%
against 2.4%, hold at FF, +4.9 ps inside the block from `wb_data` into the
detector's lane register in capture and shift, which the chip's flat timing
must confirm, and setup at SS, +27.1 ps from `wb_data` into the detector
and +31.0 ps in the select loop.

The figures below come from run r24 on commit edf5015, except where a row
names another run. The commits after it add the tests, a proof and the
documents of the credit wait, and a simulation command to the tools' make
include; none changes the RTL, constraints or flow.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Functional power (revision 1.3) | at most 59.0 mW, the sign-off's goal | 57.22 mW, 57.2 pJ a cycle against 57.4 in revision 1.2 | met |
| Shift power | at most revision 1.1's 10.3 mW | 10.38 mW | **missed** |
| Setup margin at SS | at least +10 ps in every mode | +27.1 ps in func, +102.0 ps in capture and shift | met |
| Core clock at SS, setup | 1.000 ns, no negative slack | +27.1 ps in func (sign-off, SS) | met |
| Hold, every mode, SS and FF | no negative slack | +4.9 ps at FF, +21.2 ps at SS | met |
| Port budgets | the specification's budget per interface, in ps | every port within its budget (slack check, all modes and corners) | met |
| Scan enable in capture | settles within one `test_clk` period | tree 221.1 to 363.1 ps at SS; slack +632.1 ps setup at SS, +49.0 ps hold at FF | met |
| Clock groups | mean arrivals within 5% of the port clock's period | 8.4 ps in func, 10.7 ps in capture at SS | met |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 100,000) | 52,029 | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 (r01) | set |
| Outline | die at most 19,659 um2 (the specification's goal), the outline frozen with the RTL | 171.72 by 114.48 um, 19,658.5 um2 | met |
| Utilization | 3:2 at 56% for the frozen netlist | 56.0% for the frozen netlist, 57.6% for revision 1.3's at the floorplan, 68.5% after routing | met |
| SLVT share | at most 35% of cells | 1,224 of 66,201 cells, 1.8% (routed) | met |
| Hold buffers | under 8% of cell area | 521.8 of 9,391.4 um2, 5.56% (routed) | met |
| Scan chains | 16, balanced within 2% | 16 chains of 666 cells, 0.00% spread; the shift simulation passes all 16 on the final netlist of the views | met |
| Static IR drop, functional | 2.4% at the simulated power, each rail, eight bump placements | 2.34% worst (VDD, placement 5) at 57.2 mW | met |
| Static IR drop, shift | 2.4% at the simulated power, each rail, eight bump placements | 0.42% worst (VSS, placement 6) | met |
| Router, DRC and LVS | no violation, the kit's deck | 0 router violations; drc and lvs pass | met |
| Coverage | 90% of lines and branches | 100% and 100%, with the extra benches | met |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; one survivor proved equal to the sources (`make mutant-proofs`), one unreachable and not proved (r19) | met |
| Equivalence to revision 1.2 | each changed unit, cycle by cycle from reset | eight proofs against revision 1.2's units with the same commit repairs, second steering and credit wait, each seen to fail on a bad input (`make grade-proofs`) | met |
| Equivalence | the final netlist against the synthesized netlist and the RTL | equiv and rtl pass | met |
| Hand-off views | every view passes its check on one clean build | the abstract, netlist, six constraint files, both timing models (largest gap 4.8 ps of 17.8 allowed at SS) and the chain description pass; the IR reports are not written while the shift power bound is missed, and the release run is not run | open |

The design is flat, so there is no hierarchy to time flat. The power and IR
figures are estimates, since the memories have placeholder views. The
analysis counts each memory at the power of its view plus the
specification's figure, 44.2 mW in all for the functional workload against
the 16.0 mW of the rule at 1 GHz, so it overstates the memories' share.

## RTL freeze

The RTL was frozen at commit 215c6a4 for release 1.0.1: the first whole
sign-off (r04) called for no RTL change, and neither did r05 to r13, since
their misses lay in the constraints, the scan enable buffering, the power
mesh, the bench and the views. Revision 1.1 carried its RTL change as an
ECO patch, revision 1.2 changes the scoreboard and the counters, each
change with its reason from the power report, and revision 1.3 restructures
six units for the 1 GHz grade, each change with its reason from the path
classes of revision 1.2's sign-off. A later RTL change needs a
reason from a report, a review finding or a failing test. The outline at
freeze is a die of 171.72 by 114.48 um (19,658.5 um2) with a core of 167.62
by 110.16 um (18,464.6 um2), filled to 56.0% by cells and macros at the
floorplan. The locked limits hold that die area as a goal, which the
sign-off judges.

## Using the repository

`make` rebuilds the placed design from the committed files into `build/`.
The main targets are `synth`, `floorplan`, `place`, `report`, `picture`,
`cts`, `route`, `gds`, `views` (every hand-off view in `build/views`),
`check-views`, `model-compare`, `model-interpolation`, `model-probe`,
`power-report` (power by part and by unit of a sign-off run),
`gate-slack` (setup slack of the clock gate enables), `slack-classes`
(setup endpoints by path class) and `grade-proofs` (revision 1.3's units
against revision 1.2's). `make signoff`
runs the whole sign-off, then both IR analyses at every bump placement, the
project's own clock and target checks on the final layout, and the views
with their checks, which include the scan shift simulation. It runs the IR
analyses after the sign-off, three at a time, since the sign-off alone
peaks at about 30 GB of the machine's 48, and it prints the peak memory in
use. `make signoff SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and
`SIGNOFF_FLAGS=--release` applies the release bars. The integration notes
describe each view.

The test command is `make ci` (what `.ci/run` calls): it checks the
documents, runs the reference model's self-test, runs the four-state reset
check and the commit bench's credit run at window depths 1 and 3, takes the design through placement, checks the constraints in every
mode, runs the early sign-off on the placed design, holds the layout to the
floorplan and scan targets, proves the placed netlist equal to the RTL,
runs the scan shift simulation, the mutant proofs, the proofs of the
clock gate enables and of the dispatch credits, the proofs of revision 1.3's units (all but the
window's, which takes about 15 minutes), and runs the sign-off's function
checks (testbench, coverage and mutants, with the extra benches of
`tests/bench`).

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in the Tools document in `tools/`,
with OpenROAD, KLayout, Verilator, Yosys, SymbiYosys and Z3. Open items, when there are
any, stand in `signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `solofra_isu` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, generated case tables, extra benches, proofs, reset and scan checks |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | layout stages, hand-off views and the flow's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the runs table, the sign-off record and a record of each run that decided something |
