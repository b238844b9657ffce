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

The picture is made by `make picture` from the routed design of commit 5900f7e.

The block is **signed off**: both workloads pass the whole sign-off run (SIGNOFF PASS) on the layout of 5900f7e. It is not yet a release, and the figures that touch the SRAMs are estimates. The table gives the targets
against the latest figures, each with the run and commit that made it. Open
items are listed in `signoff/pending`, and the sign-off runs are recorded in
`runs/signoff_whole.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, function workload | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, layout of 5900f7e, configuration of 5009699 |
| Sign-off verdict, shift workload | SIGNOFF PASS | SIGNOFF PASS, 28 checks | sign-off, layout of 5900f7e, configuration of 5009699 |
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | +16 ps func SS, +187 func FF, +63 shift SS, +222 shift FF; TNS 0 | sign-off `slack`, layout of 5900f7e |
| Hold at SS and FF, both modes | slack >= 0 | +21 ps func SS, +5 func FF, +21 shift SS, +8 shift FF | as above |
| Unit interval x lanes | <= 1120 cycles | 520 x 2 = 1040 (`FIGURE unit_cycles`, workload run) | sign-off `goals`, 3ded469 |
| Lanes, size | 2 to 4, about 83,000 cells | LANES = 2; 102,277 synthesized, 118,928 standard cells routed | sign-off `size` and `placement`, 5900f7e |
| Placed timing at SS, ideal clocks | within 5 % (-48 ps) | WNS -23.4 ps, TNS -152 ps | flow at 5900f7e |
| Die area (outline) | at most 72,700 um2 | 72,055.7 um2 | sign-off `goals`, 5900f7e |
| Utilization at the floorplan | 62 % | 62.7 %, core 379.08 x 189.54 um (2:1) | `make check-floorplan`, 5900f7e |
| Skew, core domain in func / each shift group | <= 60 ps | 25.6 / 21.6 (rise) and 19.4 (fall) ps at SS; 20.9 / 23.6 and 16.8 at FF | `make skew`, 5900f7e |
| SLVT share | <= 32 % of cells | 10.9 % | `make check-targets`, 5900f7e |
| Hold buffers | < 7 % of cell area | 2.95 % | `make check-targets`, 5900f7e |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops, groups of 13,724 and 13,731 | `make check-chains`, 5900f7e; `make scan-shift` on the layout of c035e1a |
| Routing | no overflow, no marker | overflow 0, router markers 0, sign-off `routing` and `drc` pass | flow and sign-off, 5900f7e |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 0.99 % VDD, 1.65 % VSS at 108.1 mW; shift: 0.52 % VDD, 0.98 % VSS at 38.8 mW (estimates, SRAM power from the specification's figures) | sign-off `power` and `ir`, 5900f7e |
| SRAM power in the IR runs | 3.0 / 1.5 / 0.1 mW each | every macro at or above its figure in both workloads | `make macro-power`, 5900f7e |
| Testbench, coverage, mutants | pass, 90 %, 85 % and 70 % | 12 runs pass; 100 % lines and branches; 28/30 and 20/20 | sign-off, 3ded469 |
| Equivalence, LVS | pass | sign-off `equiv`, `rtl` and `lvs` pass; `make equivalence` proves the routed netlist equal to the RTL | sign-off and flow, 5900f7e |

Timing of paths through the SRAMs rests on their typical-only Liberty view,
derated by 10 %, so those figures are estimates, as are the power and IR
figures, whose SRAM power comes from the specification's figures. The flow's
own figures are taken with the same SDC and extracted wires, and are not
sign-off figures. The RTL is frozen at commit 3fc4aaa.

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
project's floorplan, chain, routed-slack, target, skew and margin checks, the
four-state reset check, the shift of every chain on the routed netlist, and the
equivalence of the final netlist to the RTL.
`.ci/run` calls it.

`make gds` rebuilds every layout stage from the committed files. `make signoff`
builds the GDS, runs the whole sign-off for both workloads, then every project
check that stands for a target or a requirement (`check-floorplan`,
`check-chains`, `check-route`, `check-targets`, `skew`, `margins`,
`scan-shift`, `x-check`, `macro-power`, `equivalence`, `equivalence-case`,
`equivalence-gate-case`), and
ends with one line for each in `build/logs/signoff_summary.txt`, failing if any
fails. Results go to `build/` (or `BUILD=...`), and a stage reruns only when
the content of its inputs changes. CI leaves out, for their run time, the
whole sign-off runs and the check that reads them (`macro-power`), and the
damaged netlists that the equivalence checker must reject (`equivalence-case`,
`equivalence-gate-case`, about 10 minutes each).

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD
and KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and the synthesis and layout programs named in `tools/README.rst`.
