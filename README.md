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

*Routed design of runs r08, r10 and r13 (die 171.7 by 114.5 um): the eight affine register
file banks in two columns with their pins facing inward, the instruction
buffer at the north, signals on M1 to M7. Drawn by `flow/images.tcl` and
reduced (`make doc/images/routed.png`).*

## Status

Release 1.0.1 is commit e30eec7, and it is **signed off**. Run r13, a
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of that commit
with an empty build folder, gives SIGNOFF PASS with 30 checks passed, and
every check of the project that `make signoff` runs passes: both IR analyses
at all eight bump placements, the clock report, the floorplan and scan
targets on the final layout, the checks of the abstract, the netlist, the
hand-off constraints and the timing models, and the scan shift simulation of
all 16 chains from the hand-off views. Nothing is open, so there is no
`signoff/pending` file.

Release 1.0 (commit 3b82c3c, run r10) was not signed off. Its timing models,
written by the router's model writer, were 4.3 ps (FF) and 7.3 ps (SS)
pessimistic in hold at `ahb_hready`, `ahb_hsel` and `ahb_htrans[1]`, because
the writer times the path from these inputs into the error response register
shorter than its own timer (run r11). The model check failed there, and so
did the planted fault that needs it. Release 1.0.1 measures the models with
the timer instead (run r12), which brings those three inputs within 0.21 ps
of the block, and its abstract now closes M1 to M7 over the whole block but
for the pin access. The layout is unchanged: the final DEF of r13 is byte for
byte that of r08 and r10.

The thinnest margins are hold at FF, +4.7 ps inside the block after hold
repair with a 6 ps margin (run r08), which the chip's flat timing must
confirm, and the functional IR drop at placement 5, 2.31% against 2.4%. The
records in `runs/` give the causes and the figures.

The figures below come from run r13 on commit e30eec7, except where a row
names an earlier run (r01 at 332eb3b, r03 at 52d9608).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, no negative slack | +26.8 ps in func, +125.2 ps in capture and shift (sign-off, SS) | met |
| Hold, every mode, SS and FF | no negative slack | +4.7 ps at FF in every mode, +17.6 ps at SS | met |
| Port budgets | the specification's budget per interface | every port within its budget (slack check, all modes and corners) | met |
| Scan enable in capture | settles within one `test_clk` period | tree 245.1 to 419.8 ps at SS; slack +622.3 ps setup at SS, +47.3 ps hold at FF | met |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 100,000) | 49,730 at depth 2 | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 (r01) | set |
| Outline at RTL freeze | die at most 19,659 um2 (the specification's goal) | 171.72 by 114.48 um, 19,658.5 um2 | met |
| Outline and utilization | 3:2 at 56% | 56.0% at the floorplan, 67.5% after routing | met |
| SLVT share | at most 35% of cells | 1,129 of 63,780 cells, 1.8% (routed) | met |
| Hold buffers | under 8% of cell area | 524.7 of 9,195.5 um2, 5.71% (routed) | met |
| Scan chains | 16, balanced within 2% | 16 chains of 664 or 665 cells, 0.15% spread; the shift simulation passes all 16 on the final netlist of the views | met |
| Static IR drop, functional | 2.4% at the simulated power, each rail, eight bump placements | 2.31% worst (VDD, placement 5) at 53.2 mW | met |
| Static IR drop, shift | 2.4% at the simulated power, each rail, eight bump placements | 0.43% worst at 10.3 mW | met |
| Router, DRC and LVS | no violation, the kit's deck | 0 router violations; drc and lvs pass | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20; both survivors proved equal to the sources (`make mutant-proofs`) | met |
| Equivalence in CI | the last netlist of the CI flow proved | placed netlist proved through the global placement netlist | met |
| Hand-off views | every view passes its check on one clean build | all pass; the timing models within tolerance at all 1,936 compared ports (largest 9.0 ps of 30.2 allowed at SS), interpolation within 0.80 ps (r12); five planted view faults caught | met |

The design is flat, so there is no hierarchy to time flat. The IR figures
are estimates, since the memories have placeholder views. The analysis
counts each memory at the power of its view plus the specification's figure,
39.9 mW in all for the functional workload against the 14.4 mW of the rule,
so it overstates the memories' share.

## RTL freeze

The RTL is frozen at commit 215c6a4, the last change to `rtl/`: the first
whole sign-off (r04) called for no RTL change, and neither did r05 to r07,
since their misses lay in the constraints, the scan enable buffering, the
power mesh, the bench and the views, and neither did r08 to r13. A later RTL change needs a reason from a report, a
review finding or a failing test. The outline at freeze is a die of 171.72
by 114.48 um (19,658.5 um2) with a core of 167.62 by 110.16 um (18,464.6
um2), filled to 56.0% by cells and macros at the floorplan. The locked limits
hold that die area as a goal, which the sign-off judges.

## Using the repository

`make` rebuilds the placed design from the committed files into `build/`.
The main targets are `synth`, `floorplan`, `place`, `report`, `picture`,
`cts`, `route`, `gds`, `views` (every hand-off view in `build/views`),
`check-views`, `model-compare`, `model-interpolation` and `model-probe`, and `make signoff` runs the whole sign-off with both IR
analyses at every bump placement beside it, the project's own clock and
target checks on the final layout, and the views with their checks, which
include the scan shift simulation. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. The integration notes describe each view.
The test command is `make ci` (what `.ci/run` calls): it checks the
documents, runs the reference model's self-test, runs the four-state reset
check, takes the design through placement, checks the constraints in every
mode, runs the early sign-off on the placed design, holds the layout to the
floorplan and scan targets, proves the placed netlist equal to the RTL,
runs the scan shift simulation and the mutant proofs, and runs the sign-off's function checks
(testbench, coverage and mutants).

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in the Tools document in `tools/`,
with OpenROAD, KLayout, Verilator and Yosys. Open items, when there are
any, stand in `signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `solofra_isu` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, generated case tables, reset and scan checks |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | layout stages, hand-off views and the flow's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the runs table, the sign-off record and a record of each run that decided something |
