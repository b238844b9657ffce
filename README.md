# Platypus-PAL

Platypus-PAL is the palette-mode engine of an HEVC screen-content encoder. For
each 32x32 coding unit of a 4:4:4, 10-bit CTU it assigns every pixel to the
nearest entry of a palette chosen upstream or to escape, quantizes and rebuilds
escapes with error feedback along the traverse scan, refines the previous
unit's index map for run cost, and streams indices and escape levels to the
entropy coder, the reconstruction to the loop filter and a rate and distortion
summary to mode decision. It is one flat ASAP7 block at 1.05 GHz with 20 SRAM
macros and full scan in 16 chains.

![Routed layout, signal layers M2 to M4 and macros](doc/layout.png)

The picture is made by `make picture` from the routed design of commit 3fc4aaa.

The block is **not signed off**. The table gives the targets against the
latest measured figures, each with the run and commit that made it. Open items
are listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | sign-off `slack` passed all 33 items in func and shift at SS and FF (layout of 5d5b8ac); flow +18.6 ps at func SS | sign-off on 5d5b8ac; flow at 3fc4aaa |
| Hold at SS and FF, both modes, 8 ps | slack >= 0 | sign-off `slack` passed (5d5b8ac); flow worst +4.6 ps (func FF) | as above |
| Unit interval x lanes | <= 1120 cycles | 520 x 2 = 1040 (`FIGURE unit_cycles`, workload run) | bench at b518f98 |
| Lanes, size | 2 to 4, about 83,000 cells | LANES = 2; 102,297 synthesized, 119,319 standard cells routed | 3fc4aaa |
| Placed timing at SS, ideal clocks | within 5 % (-48 ps) | WNS -21.7 ps, TNS -104 ps | flow at 3fc4aaa |
| Utilization at the floorplan | 62 % | 62.7 %, core 379.08 x 189.54 um (2:1) | `make check-floorplan`, 3fc4aaa |
| Skew, core domain in func / each shift group | <= 60 ps | 29.1 / 26.8 (rise) and 19.3 (fall) ps at SS | `make skew`, 3fc4aaa |
| SLVT share | <= 32 % of cells | 10.3 % | `make check-targets`, 3fc4aaa |
| Hold buffers | < 7 % of cell area | 2.74 % | `make check-targets`, 3fc4aaa |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops; shift simulation through all 16 passes | `make check-chains`, `make scan-shift` (c035e1a layout) |
| Routing | no overflow, no marker | overflow 0, router markers 0 | flow, 3fc4aaa |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 6.35 % VDD, 6.15 % VSS at 62.8 mW, fed at the M8 pins rather than the bumps (estimate, missed); shift: not run | sign-off power and ir, layout of c035e1a |
| Testbench, coverage, mutants | pass, 90 %, 26/30 and 14/20 | 12 runs pass; 100 % lines and branches; 26/30 and 18/20 | sign-off at b518f98 and c035e1a |
| Equivalence, LVS | pass | sign-off `equiv` and `lvs` passed (5d5b8ac); `make equivalence` proves the routed netlist of c035e1a equal to the RTL | as named |

Timing of paths through the SRAMs rests on their typical-only Liberty view,
derated by 10 %, so those figures are estimates. The flow's own figures are
taken with the same SDC and extracted wires, and are not sign-off figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | floorplan, pin order, power grid, placement, scan, clock tree and routing scripts |
| `scripts/` | the project's own checks (floorplan, chains, routed slack) and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the flow at full size through detailed
routing and the ECO stage, the early sign-off on the placed design, the
project's floorplan, chain, routed-slack and target checks, and the equivalence
of the final netlist to the RTL. `.ci/run` calls it.

`make gds` rebuilds every layout stage from the committed files, and `make
signoff` runs the whole sign-off for both workloads. Results go to `build/`
(or `BUILD=...`), and a stage reruns only when the content of its inputs
changes. Checks that CI leaves out, for their run time: `make scan-shift`
(every chain shifted on the routed netlist), `make x-check` (no control output
unknown after reset, four-state), `make equivalence-case` and
`make equivalence-gate-case` (damaged netlists that must fail), and
`make macro-power` (each SRAM's power in the sign-off runs).

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD
and KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and the synthesis and layout programs named in `tools/README.rst`.
