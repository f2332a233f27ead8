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

*Routed design of run r05 (die 171.7 by 114.5 um): the eight affine register
file banks in two columns with their pins facing inward, the instruction
buffer at the north, signals on M1 to M7. Drawn by `flow/images.tcl` and
reduced (`make doc/images/routed.png`).*

## Status

Run r05 gives **SIGNOFF PASS** for the block: `signoff run signoff/isu.toml`
passed 28 checks on the routed layout and found nothing to judge in the six others, both IR analyses pass at
all eight bump placements, and the project's own checks on the final layout
pass (clock report, floorplan and scan targets with the SLVT and hold-buffer
shares, and the scan shift simulation of all 16 chains). `signoff/pending` is
empty. The layout of r05 was built by `make gds` from the committed scripts
in a working build folder; a `make signoff` from a clean checkout, which the
release needs, has not run yet. The margins are thin in two places: hold at
FF is +2.6 ps, and the functional IR drop at placement 5 is 2.31% against
2.4%. The record of run r05 in `runs/` gives the runs, their causes and their figures.

The figures below come from run r05, whose layout was built by `make gds`
from the scripts of commit da5e0f1, except where a row names an earlier
run (r01 and r02 at 332eb3b, r03 at 52d9608).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, no negative slack | +78.7 ps in func, +129.8 ps in capture and shift (sign-off, SS) | met |
| Hold, every mode, SS and FF | no negative slack | +2.6 ps at FF in every mode, +15.7 ps at SS | met |
| Port budgets | the specification's budget per interface | every port within its budget (slack check, all modes and corners) | met |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 100,000) | 49,739 at depth 2 (r01) | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 | set |
| Outline and utilization | 3:2 at 56%, the outline at freeze | 171.72 by 114.48 um, 56.0% at the floorplan, 67.2% after routing | met |
| SLVT share | at most 35% of cells | 1,312 of 62,538 cells, 2.1% (routed) | met |
| Hold buffers | under 8% of cell area | 455.5 of 9,145 um2, 4.98% (routed) | met |
| Scan chains | 16, balanced within 2% | 16 chains of 664 or 665 cells, 0.15% spread; the shift simulation passes all 16 on the routed netlist | met |
| Static IR drop, functional | 2.4% at the simulated power, each rail, eight bump placements | 2.31% worst (VDD, placement 5) at 53.2 mW | met |
| Static IR drop, shift | 2.4% at the simulated power, each rail, eight bump placements | 0.42% worst at 10.3 mW | met |
| Router, DRC and LVS | no violation, the kit's deck | 0 router violations; drc and lvs pass | met |
| Coverage | 90% of lines and branches | 100% and 100% | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |

The design is flat, so there is no hierarchy to time flat. The IR figures
are estimates, since the memories have placeholder views. The analysis
counts each memory at the power of its view plus the specification's figure,
39.9 mW in all for the functional workload against the 14.4 mW of the rule,
so it overstates the memories' share.

## RTL freeze

The RTL is frozen at commit 215c6a4, the last change to `rtl/`: the first
whole sign-off (r04) called for no RTL change, and neither did r05, since
their misses lay in the constraints, the scan enable buffering, the power
mesh and the bench. A later RTL change needs a reason from a report, a
review finding or a failing test. The outline at freeze is a die of 171.72
by 114.48 um (19,658.5 um2) with a core of 168.91 by 110.16 um (18,607.3
um2), filled to 56.0% by cells and macros at the floorplan and 63.5% after
placement.

## Using the repository

`make` rebuilds the placed design from the committed files into `build/`.
The main targets are `synth`, `floorplan`, `place`, `report`, `picture`,
`cts`, `route`, `gds` and `views` (the hand-off views), and `make signoff`
runs the whole sign-off, both IR analyses at every bump placement, and the
project's own clock, target and scan checks on the final layout.
The test command is `make ci` (what `.ci/run` calls): it checks the
documents, runs the reference model's self-test, runs the four-state reset
check, takes the design through placement, checks the constraints in every
mode, runs the early sign-off on the placed design, holds the layout to the
floorplan and scan targets, proves the placed netlist equal to the RTL,
runs the scan shift simulation, and runs the sign-off's function checks
(testbench, coverage and mutants).

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools named in the Tools document in `tools/`,
with OpenROAD, KLayout, Verilator and Yosys. Open items stand in
`signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `solofra_isu` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/` | testbench, Python reference model, generated case tables, reset and scan checks |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | layout stages, hand-off views and the flow's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits, bump feed points and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the runs table, the sign-off record and a record of each run that decided something |
