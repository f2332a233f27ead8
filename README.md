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

*Routed design of runs r08, r10 and r13, which revision 1.1 changes by 39 cells (die 171.7 by 114.5 um): the eight affine register
file banks in two columns with their pins facing inward, the instruction
buffer at the north, signals on M1 to M7. Drawn by `flow/images.tcl` and
reduced (`make doc/images/routed.png`).*

## Status

Revision 1.1 adds a counter freeze bit (`CTRL` bit 2) and the register map
revision in `ID` (0x4953_5502), built as a functional ECO on release 1.0.1's
routed database. Run r15, a `make signoff-freeze SIGNOFF_FLAGS=--release`
from a clean checkout of commit 5fbd9eb with an empty build folder, rebuilt
the release layout (final DEF sha256 67a5dbf5..., the same as r13), ran the
ECO on it and gave SIGNOFF PASS for `isu_freeze` with 31 checks passed, and
every check of the project passed on the ECO's layout: both IR analyses at
all eight bump placements, the clock report, the floorplan and scan targets,
the checks of every view and the scan shift simulation of all 16 chains. It
took 92 minutes. Revision 1.1 is therefore **signed off**. The ECO added 39 cells, removed 7,
moved none and gave new wires to 113 nets; every other wire, the placement,
the pins, the clock tree and the power mesh are those of the release. The
record of run r14 gives the tries that led there.

Release 1.0.1 (commit e30eec7, run r13) stays signed off and buildable:
`make signoff` still builds and signs it off from the same sources,
constraints and layout scripts, and revision 1.1's changes to the RTL,
bench and model stand in one patch, `eco/freeze.patch`.

Release 1.0 (commit 3b82c3c, run r10) was not signed off. Its timing models,
written by the router's model writer, were up to 7.3 ps pessimistic in hold
at three AHB inputs (run r11); release 1.0.1 measures the models with the
timer instead (run r12) and closes M1 to M7 in the abstract, on the same
layout.

The thinnest margins of revision 1.1 are hold at FF, +5.4 ps inside the
block, which the chip's flat timing must confirm, and the functional IR drop
at placement 5, 2.31% against 2.4%. Capture and shift setup at SS fell from
+125.2 to +81.8 ps, because the ECO's copied logic loads the core reset at
the root of its buffer tree (run r14).

The figures below come from run r15 on commit 5fbd9eb, except where a row
names an earlier run (r01 at 332eb3b, r03 at 52d9608).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, no negative slack | +25.1 ps in func, +81.8 ps in capture and shift (sign-off, SS) | met |
| Hold, every mode, SS and FF | no negative slack | +5.4 ps at FF in every mode, +17.6 ps at SS | met |
| Port budgets | the specification's budget per interface | every port within its budget (slack check, all modes and corners) | met |
| Scan enable in capture | settles within one `test_clk` period | tree 246.6 to 419.8 ps at SS; slack +622.3 ps setup at SS, +48.0 ps hold at FF | met |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 100,000) | 49,651 (revision 1.1's netlist) | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 (r01) | set |
| Outline at RTL freeze | die at most 19,659 um2 (the specification's goal) | 171.72 by 114.48 um, 19,658.5 um2 | met |
| Outline and utilization | 3:2 at 56% | 56.0% at the floorplan, 67.5% after routing | met |
| SLVT share | at most 35% of cells | 1,129 of 63,812 cells, 1.8% (routed) | met |
| Hold buffers | under 8% of cell area | 525.0 of 9,198.6 um2, 5.71% (routed) | met |
| Scan chains | 16, balanced within 2% | 16 chains of 664 or 665 cells, 0.15% spread; the shift simulation passes all 16 on the final netlist of the views | met |
| Static IR drop, functional | 2.4% at the simulated power, each rail, eight bump placements | 2.31% worst (VDD, placement 5) at 53.2 mW | met |
| Static IR drop, shift | 2.4% at the simulated power, each rail, eight bump placements | 0.43% worst | met |
| Router, DRC and LVS | no violation, the kit's deck | 0 router violations; drc and lvs pass | met |
| Coverage | 90% of lines and branches | 100% and 100% (patched sources) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 (patched sources); both survivors proved equal to the sources (`make mutant-proofs`) | met |
| ECO bounds | at most 50 cells added, 10 removed, 0 moved, 500 nets rerouted | 39, 7, 0, 113 | met |
| ECO layout against the release | ports, pins, outline, placement, clock tree, M8, M9 and V8 unchanged but for the ECO's own cells | frozen check passes | met |
| Equivalence | the ECO's netlist against the revision's netlist and RTL | equiv and rtl pass | met |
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
power mesh, the bench and the views, and neither did r08 to r13. Revision 1.1 leaves `rtl/` as it is and carries its RTL change in
`eco/freeze.patch`. A later RTL change needs a reason from a report, a
review finding or a failing test. The outline at freeze is a die of 171.72
by 114.48 um (19,658.5 um2) with a core of 167.62 by 110.16 um (18,464.6
um2), filled to 56.0% by cells and macros at the floorplan. The locked limits
hold that die area as a goal, which the sign-off judges.

## Using the repository

`make` rebuilds the placed design from the committed files into `build/`.
The main targets are `synth`, `floorplan`, `place`, `report`, `picture`,
`cts`, `route`, `gds`, `views` (every hand-off view in `build/views`),
`check-views`, `model-compare`, `model-interpolation` and `model-probe`, and `make signoff` runs the whole sign-off of release 1.0.1 with both IR
analyses at every bump placement beside it, the project's own clock and
target checks on the final layout, and the views with their checks, which
include the scan shift simulation. `make signoff SIGNOFF_FLAGS=--record`
renews `runs/signoff.csv`, and `SIGNOFF_FLAGS=--release` applies the release
bars. `make signoff-freeze` does the same for revision 1.1: it builds the
release layout, the patched sources (`eco-source`) and their synthesis
(`eco-synth`), the ECO (`eco-layout`), and the revision's views in
`build/eco/tree/build/views`, and runs the sign-off of `isu_freeze` with
every project check on the ECO's layout. The integration notes describe each
view.
The test command is `make ci` (what `.ci/run` calls): it checks the
documents, runs the reference model's self-test, runs the four-state reset
check, takes the design through placement, checks the constraints in every
mode, runs the early sign-off on the placed design, holds the layout to the
floorplan and scan targets, proves the placed netlist equal to the RTL,
runs the scan shift simulation and the mutant proofs, and runs the sign-off's function checks
(testbench, coverage and mutants) and, for revision 1.1, the patched bench.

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
| `eco/` | revision 1.1's patch of the RTL, bench and model, and the make rules that apply it |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | layout stages, hand-off views and the flow's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits and bump feed points |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the runs table, the sign-off record and a record of each run that decided something |
