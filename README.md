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

The picture is made by `make picture` from the routed design of commit e99402f.

## Release 1.0

Release 1.0 is commit 6da4141. Both workloads pass the whole sign-off run with
the release bars (SIGNOFF PASS under `signoff run --release`), and every
project check passes, on the layout that `make gds` rebuilds from that commit
(the same layout as every sign-off run since e99402f). The run is recorded in
`runs/release_1.0.rst`, its contents and limitations in
`doc/release_notes.rst`, and what the chip needs in `doc/integration.rst`. The
figures that touch the SRAMs are estimates.

The table gives the targets against the release run's figures. "Release run"
is the run of `runs/release_1.0.rst`: one uninterrupted `make release` in a
fresh clone of 6da4141 into an empty build folder, which built the layout and
the views, ran both whole runs with the release bars and every project check,
and passed in 3 h 14 min.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, function workload | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks pass, 4 not applicable, lock and record compared | release run, `signoff run --release` at 6da4141 |
| Sign-off verdict, shift workload | SIGNOFF PASS with the release bars | SIGNOFF PASS, 30 checks pass, 4 not applicable, lock and record compared | as above |
| Project checks of `make signoff` | all pass | 15 of 15 pass (`build/logs/signoff_summary.txt`, `macro-power` after the whole runs) | release run |
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | +14.6 ps func SS (port path `index_ready`), +63 shift SS; TNS 0 | sign-off `slack`, release run |
| Hold at SS and FF, both modes | slack >= 0 | +30.9 ps at SS, +12.5 func FF (port path `reg_wdata`), +13.5 shift FF | as above |
| Margins for the chip, internal paths | setup >= 10 ps at SS, hold >= 10 ps at SS and FF | setup +17.9 ps; hold +14.2 ps func FF and shift FF (flow timing, extracted) | `make margins`, release run |
| Unit interval x lanes | <= 1120 cycles | 520 x 2 = 1040 (`FIGURE unit_cycles`, workload run) | sign-off `goals`, release run |
| Lanes, size | 2 to 4, about 83,000 cells | LANES = 2; 102,277 synthesized, 122,744 standard cells routed | sign-off `size` and `placement`, release run |
| Die area (outline) | at most 72,700 um2 | 72,056 um2, 379.62 x 189.81 um (2:1) | sign-off `goals`, release run |
| Placed timing at SS, ideal clocks | within 5 % (-48 ps) | WNS -23.4 ps, TNS -152 ps | flow, release run |
| Utilization at the floorplan | 62 % | 62.7 % | `make check-floorplan`, release run |
| Skew, core domain in func / each shift group | <= 60 ps | 25.5 / 21.5 (rise) and 19.5 (fall) ps at SS; 20.9 / 23.6 and 16.7 at FF | `make skew`, release run |
| SLVT share | <= 32 % of cells | 10.5 % | `make check-targets`, release run |
| Hold buffers | < 7 % of cell area | 4.51 %, every buffer added on data nets after scan insertion (4.31 % named by hold repair) | `make check-targets`, release run |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops, groups of 13,724 and 13,731; every chain shifted on the routed netlist | `make check-chains` and `make scan-shift`, release run |
| Routing | no overflow, no marker | overflow 0, router markers 0, unrouted nets 0, sign-off `routing` and `drc` pass (DRC on the 145 of 722 windows that the command samples) | flow and sign-off, release run |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 0.99 % VDD, 1.65 % VSS at 108.1 mW; shift: 0.52 % VDD, 0.99 % VSS at 39.2 mW (estimates, SRAM power from the specification's figures) | sign-off `power` and `ir`, release run |
| SRAM power in the IR runs | 3.0 / 1.5 / 0.1 mW each | every macro at or above its figure in both workloads | `make macro-power`, release run |
| Testbench, coverage, mutants | pass, 90 %, 85 % and 70 % | 17 bench items pass; 100 % lines and branches; 29/30 and 20/20 | sign-off, release run |
| Equivalence, LVS | pass | sign-off `equiv`, `rtl` and `lvs` pass; the routed netlist is proved equal to the RTL, and both damaged copies are proved different | sign-off and `make equivalence`, `equivalence-case`, `equivalence-gate-case`, release run |
| Hand-off views | committed views equal the rebuilt ones; models within 2 ps of flat timing; pins agree | sign-off `rebuilt` passes (LEF, Liberty at SS and FF); largest model difference 1.17 ps (60 ps input edges; with BUFx4 drivers up to 18.6 ps, reported); 546 pins agree | sign-off `rebuilt`, `make check-views`, `make check-pins`, release run |

Closed: every target of the table, both modes at SS and FF, IR on both
workloads, the hand-off views with their checks, and the release run from a
fresh clone of the release commit. `signoff/pending` is empty. Open: no
sign-off item. Outside sign-off, the limitations in `doc/release_notes.rst`
stand.

Of the 102,277 synthesized standard cells, 13,221 are inverters behind a flop's
inverted output (`make inverters`). Three attempts to fold them into the logic
kept the proof of equivalence but none made the block smaller: each added 5 to
10 % more cells, and the two that saved cell area missed placement by 89 and
102 ps. The synthesis script is therefore unchanged, release 1.0 stays the
release, and `runs/inverter_recovery.rst` records the count, the causes and the
attempts.

Found after 1.0: at power-up the chip must release `core_rst_n` no earlier than
`ctrl_rst_n`. With both resets released after their own minimum lengths, the
core can take the register port's unreset request as a write, and a
read-write register then holds a random value instead of its reset value (5 of
400 drawn power-up states of the RTL, `runs/reset_order.rst`). `make
register-reset-order` shows it and fails; `doc/integration.rst` gives the rule.

To rebuild the release from a clone of 6da4141: `make gds` for the layout,
`make views` for the hand-off views, and `make release` for the layout, the
views, both whole runs with the release bars and every project check, in
about three and a quarter hours on 15 cores (the release run took 11,619 s).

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
| `scripts/` | the project's own checks (floorplan, chains, routed slack, pins, models), the view writers and the layout picture |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, release notes, design review |
| `views/` | the abstract LEF and the Liberty models at SS and FF, as `make views` writes them |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, mutant and coverage checks, the flow at full size through detailed
routing and the ECO stage, the census of the inverters behind flops in the
synthesized netlist, the early sign-off on the placed design, the
project's floorplan, chain, routed-slack, target, skew and margin checks, the
four-state reset check, the register port's write acknowledges, the shift of every chain on the routed netlist, the
hand-off views with their pin and model checks, and the equivalence of the
final netlist to the RTL. `.ci/run` calls it.

`make gds` rebuilds every layout stage from the committed files, and
`make views` writes the hand-off views into `build/views/` (see
`doc/integration.rst`). `make signoff` builds both, runs the whole sign-off for
both workloads, then every project check that stands for a target or a
requirement (`check-floorplan`, `check-chains`, `check-route`,
`check-targets`, `skew`, `margins`, `scan-shift`, `x-check`, `register-ack`, `macro-power`,
`equivalence`, `equivalence-case`, `equivalence-gate-case`, `check-pins`,
`check-views`), and ends with one line for each in
`build/logs/signoff_summary.txt`, failing if any fails. `make release` is
`make signoff` with the release bars on both whole runs. Results go to
`build/` (or `BUILD=...`), and a stage reruns only when the content of its
inputs changes. CI leaves out, for their run time, the whole sign-off runs and
the check that reads them (`macro-power`), and the damaged netlists that the
equivalence checker must reject (`equivalence-case`, `equivalence-gate-case`,
about 10 minutes each).

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD,
OpenSTA (`sta`), Yosys and KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and the synthesis and layout programs named in `tools/README.rst`.
