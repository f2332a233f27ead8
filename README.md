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
buffer at the north. Drawn by `flow/picture.tcl`, reduced for this page.*

## Status

The design is **not signed off**. The RTL is complete at full size and
passes its testbench; it is synthesized and placed on the designed
floorplan with scan flops and clock gates in, and meets 900 MHz at SS after
placement with ideal clocks. Clock trees, scan chains, routing, GDS and the
full sign-off run are not done yet, so every check after placement is open.

Figures below come from commit 332eb3b (runs r01 and r02 in `runs/`, and
`signoff run --only lock,design,bench,coverage,mutants` on that commit).

| Target | Limit | Measured | Status |
|---|---|---|---|
| Core clock at SS, setup | 1.111 ns, no negative slack | +103.8 ps after placement, ideal clocks | open until routed |
| Issue rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Vector writeback rate | at least 1,000 per 1,000 cycles | 1,000 (`test=workload`) | met |
| Select to dispatch port | at most 5 cycles | 3 (`test=workload`) | met |
| Synthesized cells | about 50,000 (at most 150,000) | 49,739 at depth 2 | met |
| Issue-window depth | 1 to 3, nearest 50,000 cells | 2 | set |
| Outline and utilization | 3:2 at 56% | 171.72 by 114.48 um, 56.0% | met at floorplan |
| SLVT share | at most 35% of cells | 12.0% after placement | open until routed |
| Hold buffers | under 8% of cell area | not measured (no clock tree yet) | open |
| Scan chains | 16, balanced within 2% | not stitched yet | open |
| Static IR drop, each workload | 2.4% at the simulated power | not run | open |
| Coverage | 90% of lines and branches | passed | met |
| Mutants | 85% of 30, 70% of 20 in control | 80% of 30 (24), control passed | open, in `signoff/pending` |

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
