# Solofra-ISU

Solofra-ISU is the warp issue unit of a GPU shader core. It buffers decoded
instructions for 16 warps, keeps a two-bit tag (vector, uniform or affine)
and a compressed base and stride for each of the 1,024 warp registers, and
issues one instruction per core cycle, either to the scalar pipe with
compressed operands or to the vector operand collectors. A writeback
detector tags every full-mask vector result that forms base plus lane index
times stride. The block is flat, in ASAP7, runs at 900 MHz at SS (0.63 V,
100 C), and holds about 50,000 cells and nine SRAM macros. A shader core has
four of them and the chip 384.

![Routed layout](doc/images/routed.png)

*Routed design of revision 1.2, runs r16 and r17 (die 171.7 by 114.5 um): the eight affine register
file banks in two columns with their pins facing inward, the instruction
buffer at the north, signals on M1 to M7. Drawn by `flow/images.tcl` and
reduced (`make doc/images/routed.png`).*

## Status

Revision 1.2 keeps the function and register map of revision 1.1 and lowers
the power of the functional workload from 53.2 to 51.6 mW. The scoreboard
rows and the event counters get exact clock gates, the clock tree's leaf
buffers are sized to their clusters, and a recovery stage after routing
removes buffers and downsizes cells where setup at SS keeps more than 20 ps.
It is built from the sources, on the same outline, pins and power mesh as
release 1.0.1. Run r17, a `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
commit 1c2dce3 with an empty build folder, gave SIGNOFF PASS for `isu` with
30 checks passed, the power goal met, and every check of the project passed:
both IR analyses at all eight bump placements, the shift power bound, the
clock report, the floorplan and scan targets, the checks of every view and
the scan shift simulation of all 16 chains. It took 97 minutes and peaked at
31.9 GB of memory. Revision 1.2 is therefore **signed off**. The record of
run r16 gives the tries that led there, and the specification's section
Revision 1.2 gives the power by part and by unit before and after.

Earlier releases stay buildable from their commits:

| Release | Commit | Build | Run |
|---|---|---|---|
| 1.0.1 | e30eec7 | `make signoff` | r13, SIGNOFF PASS |
| 1.1 (counter freeze, ECO on 1.0.1) | 24406da | `make signoff-freeze` | r15, SIGNOFF PASS for `isu_freeze` |
| 1.2 (power recovery) | 1c2dce3 | `make signoff` | r17, SIGNOFF PASS |

Release 1.0 (commit 3b82c3c, run r10) was not signed off, because of its
timing models; release 1.0.1 replaced them on the same layout.

The thinnest margins of revision 1.2 are hold at FF, +6.5 ps inside the
block, which the chip's flat timing must confirm, the functional power,
51.62 mW against the goal of 51.8, and setup at SS, +26.6 ps in func.

The figures below come from run r17 on commit 1c2dce3, except where a row
names an earlier run (r01 at 332eb3b). The commits after 1c2dce3 change
documents and records only, and one comment of the Makefile.

| Target | Limit | Measured | Status |
|---|---|---|---|
| Functional power (revision 1.2) | at most 51.8 mW, the sign-off's goal | 51.62 mW, against 53.21 in revision 1.1 (r15) | met |
| Shift power (revision 1.2) | at most revision 1.1's 10.3 mW | 10.13 mW | met |
| Setup margin at SS (revision 1.2) | at least +10 ps in every mode | +26.6 ps in func, +110.3 ps in capture and shift | met |
| Clock gate enables at SS | no negative slack | +124.1 ps at the scoreboard row gates, +136.5 ps at the counter gates (func, `make gate-slack`, r16 layout) | met |
| Core clock at SS, setup | 1.111 ns, no negative slack | +26.6 ps in func, +110.3 ps in capture and shift (sign-off, SS) | met |
| Hold, every mode, SS and FF | no negative slack | +6.5 ps at FF, +21.9 ps at SS | met |
| Port budgets | the specification's budget per interface | every port within its budget (slack check, all modes and corners) | met |
| Scan enable in capture | settles within one `test_clk` period | tree 208.6 to 352.4 ps at SS; slack +652.6 ps setup at SS, +52.4 ps hold at FF | met |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 100,000) | 49,048 | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 (r01) | set |
| Outline at RTL freeze | die at most 19,659 um2 (the specification's goal) | 171.72 by 114.48 um, 19,658.5 um2 | met |
| Outline and utilization | 3:2 at 56% | 56.0% at the floorplan, 66.5% after routing | met |
| SLVT share | at most 35% of cells | 690 of 62,998 cells, 1.1% (routed) | met |
| Hold buffers | under 8% of cell area | 592.6 of 9,103.2 um2, 6.51% (routed) | met |
| Scan chains | 16, balanced within 2% | 16 chains of 665 or 666 cells, 0.15% spread; the shift simulation passes all 16 on the final netlist of the views | met |
| Static IR drop, functional | 2.4% at the simulated power, each rail, eight bump placements | 2.23% worst (VDD, placement 5) at 51.6 mW | met |
| Static IR drop, shift | 2.4% at the simulated power, each rail, eight bump placements | 0.42% worst (VDD, placement 4) | met |
| Router, DRC and LVS | no violation, the kit's deck | 0 router violations; drc and lvs pass | met |
| Coverage | 90% of lines and branches | 100% and 100%, with the second bench | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor proved equal to the sources (`make mutant-proofs`) | met |
| Clock gate proofs | each new enable covers every change of its registers; the fill lookup equals revision 1.1's | four proofs by k-induction, each seen to fail on a bad input (`make power-proofs`) | met |
| Equivalence | the final netlist against the synthesized netlist and the RTL | equiv and rtl pass | met |
| Equivalence in CI | the last netlist of the CI flow proved | placed netlist proved through the global placement netlist | met |
| Hand-off views | every view passes its check on one clean build | all pass; the timing models within tolerance at all 1,936 compared ports (largest 9.5 ps of 29.9 allowed at SS); five planted view faults caught | met |

The design is flat, so there is no hierarchy to time flat. The power and IR
figures are estimates, since the memories have placeholder views. The
analysis counts each memory at the power of its view plus the
specification's figure, 39.9 mW in all for the functional workload against
the 14.4 mW of the rule, so it overstates the memories' share.

## RTL freeze

The RTL was frozen at commit 215c6a4 for release 1.0.1: the first whole
sign-off (r04) called for no RTL change, and neither did r05 to r13, since
their misses lay in the constraints, the scan enable buffering, the power
mesh, the bench and the views. Revision 1.1 carried its RTL change as an
ECO patch, and revision 1.2 changes the scoreboard and the counters, each
change with its reason from the power report. A later RTL change needs a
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
`power-report` (power by part and by unit of a sign-off run) and
`gate-slack` (setup slack of the new clock gate enables). `make signoff`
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
check, takes the design through placement, checks the constraints in every
mode, runs the early sign-off on the placed design, holds the layout to the
floorplan and scan targets, proves the placed netlist equal to the RTL,
runs the scan shift simulation, the mutant proofs and the proofs of the
clock gate enables, and runs the sign-off's function checks (testbench,
coverage and mutants, with the second bench of `tests/bench`).

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in the Tools document in `tools/`,
with OpenROAD, KLayout, Verilator, Yosys, SymbiYosys and Z3. Open items, when there are
any, stand in `signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `solofra_isu` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, generated case tables, second bench, proofs, reset and scan checks |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | layout stages, hand-off views and the flow's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the runs table, the sign-off record and a record of each run that decided something |
