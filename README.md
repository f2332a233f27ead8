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

![Placed layout](doc/images/placed.png)

*Placed design of run r02 (die 171.7 by 114.5 um): the eight affine register
file banks in two columns with their pins facing inward, the instruction
buffer at the north. Drawn by `flow/picture.tcl`, reduced for this page
(`make doc/images/placed.png`).*

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench, coverage and mutant checks. The design has been taken
through placement, stagger groups, sixteen scan chains, clock trees,
routing and the layout stream, and the whole sign-off has run once on it
(run r04). Its verdict is not PASS: 15 paths from the scan inputs miss
timing, two scan enable pins are 3 ps over the slew limit, the IR analysis
has no figure because the power mesh does not meet the bumps at the worst
offset, and the bench's shift run does not yet allow for stitched chains.
Each miss stands in `signoff/pending` with its figure, and
`runs/r04_first_signoff.rst` gives the causes and the next fixes.

Placement figures come from commit 332eb3b (runs r01 and r02), the mutant
figures from 52d9608 (r03) and the routed figures from the scripts of
01a9b26 (r04, built from the working copy just before that commit).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, no negative slack | +118 ps after routing (sign-off, func, SS) on every path but 15 scan input paths (-1.047 ns) | open |
| Hold, every mode, SS and FF | no negative slack | -31.8 ps on the same scan input paths in capture and shift | open |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 150,000) | 49,739 at depth 2 (r01) | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 | set |
| Outline and utilization | 3:2 at 56% | 171.72 by 114.48 um, 56.0% (r02) | met at floorplan |
| SLVT share | at most 35% of cells | 12.0% after placement (r02) | not measured after routing |
| Hold buffers | under 8% of cell area | not measured | open |
| Scan chains | 16, balanced within 2% | 16 chains of 664 or 665 cells, 0.15% spread; shift simulation passes all 16 on the routed netlist | met |
| Static IR drop, each workload | 2.4% at the simulated power | no figure (mesh misses the bumps at the worst offset) | open |
| DRC and LVS | the kit's deck, no error | pass (r04) | met |
| Coverage | 90% of lines and branches | 100% and 100% (r03) | met |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 (r03) | met |

The design is flat, so there is no hierarchy to time flat.

## RTL freeze

The RTL is frozen at commit 215c6a4, the last change to `rtl/`: the first
whole sign-off (r04) calls for no RTL change, since its misses lie in the
constraints, the scan enable buffering, the power mesh and the bench. A
later RTL change needs a reason from a report, a review finding or a
failing test. The outline at freeze is a die of 171.72 by 114.48 um
(19,658.5 um2) with a core of 168.91 by 110.16 um (18,607.3 um2), filled to
56.0% by cells and macros at the floorplan and 63.5% after placement.

![Routed layout](doc/images/routed.png)

*Routed design of run r04, drawn by `flow/images.tcl` and reduced.*

## Using the repository

`make` rebuilds every result from the committed files into `build/`. The
main targets are `synth`, `floorplan`, `place`, `report` and `picture`.
The test command is `make ci` (what `.ci/run` calls): it checks the
documents, runs the reference model's self-test, takes the design through
placement, checks the constraints in every mode, runs the early sign-off on
the placed design, holds the layout to the floorplan and scan targets,
proves the placed netlist equal to the RTL, and runs the sign-off's
function checks (testbench, coverage and mutants).

The project needs these installed tools: the `signoff` command, which is
the project's sign-off (only SIGNOFF PASS is signed off), and the synthesis,
layout, simulation and equivalence tools that `tools/README.rst` names,
with OpenROAD, Verilator and Yosys. Open items stand in `signoff/pending`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; top `solofra_isu` |
| `sim/` | simulation models of the two SRAM macros |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model, generated case tables |
| `constraints/` | SDC for the `func`, `capture` and `shift` modes |
| `flow/` | layout stages and the flow's own checks |
| `tools/` | everything that names the installed tools |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface specification, integration notes, design review |
| `runs/` | the runs table and a record of each run that decided something |
