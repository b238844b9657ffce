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

The picture is made by `make ECO=4 picture` from the routed design of release
1.4 (commit 8074216, final DEF MD5 64c01559). It looks like those of releases
1.0 to 1.3: the hold buffer, delay buffers, moved buffers and spares are
single cells.

## Release 1.4

Release 1.4 mends one fault of release 1.3: its sign-off read +9.4 ps of hold
at func FF at an SRAM data input (`wd_in[9]` of `u_original_s1_b0`), under the
10 ps that the block keeps on internal paths for the chip, while the margin
check passed, because it read an extraction that gives the vias no resistance.
The margin check now extracts the layout with the kit's via resistance and
times it in openroad, as sign-off does (`scripts/extract.tcl`), and fails on
1.3's layout. An ECO on 1.3's routed database (`eco/release_1.4/`, `make
ECO=4`) puts one hold buffer before each internal endpoint under 12 ps in
those parasitics, which on 1.3 was that one input, and extracts its own
layout the same way, so that the skew, margin and view figures of 1.4 are
taken in sign-off's parasitics (`runs/sram_input_hold.rst`). The RTL and the
synthesized netlist are 1.3's. What changed for the chip is in `doc/release_notes.rst`.

Release 1.4 is commit 8074216 (final DEF MD5 64c01559). Both workloads of
`signoff/platypus_pal_1.4.toml` passed the whole sign-off run with `--record`
(SIGNOFF PASS, 30 checks passed, 4 not applicable), and all 21 project checks passed, in
one `make ECO=4 signoff` in the working build folder (`runs/release_1.4.rst`,
19:07 to 23:07 UTC on 2026-12-25; the whole runs at 8074216, the project
checks at c408c94, which changes only how the Makefile names the extraction's
program). `make ECO=4 check-views` ran again at 76958be, which holds each
pending port to its row's figures and gives the rows 1.4's figures
(`runs/port_model_rows.rst`). The release bars (`--release`) were not run for
1.4. The table gives the targets against that
run: "sign-off run" names its whole runs and "1.4 checks" its project checks
with `ECO=4`. SRAM figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, function and shift workloads | SIGNOFF PASS | SIGNOFF PASS in both, 30 checks pass, 4 not applicable (antenna, levels, faults; record, since the figures were written) | sign-off run |
| Frozen database | ports, pins, pin order, outline, placement, clock tree and V7 to M9 unchanged | 10 of 10 frozen items pass; 1 cell added, 0 removed, 0 moved, 2 nets rerouted, within the goals from the ECO's counts (1 / 0 / 0 / 3) | sign-off `frozen` and `goals` |
| Project checks of `make signoff` | all pass | 21 of 21 pass, the same checks as 1.3's, with `margins` now in sign-off's parasitics (`build/eco4/logs/signoff_summary.txt`) | 1.4 checks |
| Margins for the chip, internal paths, in sign-off's parasitics | setup >= 10 ps at SS, hold >= 10 ps at SS and FF | hold +12.2 ps func FF (SRAM input `wd_in[0]` of `u_original_s1_b0`, estimate), +13.5 shift FF, +30.9 at SS; setup +26.6 at SS; sign-off reads the same 12.2 ps; release 1.3's layout fails at 9.4 ps | `make ECO=4 margins`, 1.4 checks |
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | +17.0 ps func SS (port path `index_ready`), +62.3 shift SS; +186.9 / +222.3 at FF | sign-off `slack` |
| Hold at SS and FF, both modes | slack >= 0 | +30.9 ps at SS, +11.8 func FF (port path `scan_in[3]`), +13.5 shift FF | as above |
| Skew, core domain in func with the SRAM clock pins / each shift group, sign-off's parasitics | <= 60 ps | 50.4 / 20.8 (rise) and 18.9 (fall) ps at SS; 33.1 / 23.6 and 16.1 at FF | `make ECO=4 skew`, 1.4 checks |
| Unit interval at four lanes, between header beats at full rate | <= 280 cycles, a CTU <= 1120 | 272 cycles in every run, 1,088 a CTU, over nine kinds of content; release 1.2's RTL fails at 296 | `make ECO=4 lane-interval`, 1.4 checks |
| Unit interval x lanes at two lanes | <= 1120 cycles | 520 x 2 = 1040 | sign-off `goals` |
| SLVT share | <= 32 % of cells | 10.3 % | `make ECO=4 check-targets`, 1.4 checks |
| Hold buffers | < 7 % of cell area | 4.46 % (11,709 buffers on data nets, 921.7 um2) | `make ECO=4 check-targets`, 1.4 checks |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops, as in 1.3; every chain shifted on the routed netlist | `make ECO=4 check-chains`, `scan-shift`, 1.4 checks |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 0.99 % VDD, 1.65 % VSS at 108.2 mW; shift: 0.52 % VDD, 0.99 % VSS at 39.3 mW (estimates) | sign-off `power` and `ir` |
| Die area, cells | at most 72,700 um2 | 72,056 um2; 125,520 placed cells | sign-off `goals` |
| Equivalence | the final netlist equals the patched RTL | equivalent (`make ECO=4 equivalence`); both damaged netlists proved different; sign-off `equiv` and `rtl` pass | 1.4 checks, sign-off run |
| Testbench, coverage, mutants on the patched RTL | pass, 90 %, 85 % and 70 % | 17 bench and 24 gate-simulation items pass; 100 % of lines and branches; 29 of 30 and 20 of 20 mutants caught | sign-off run |
| Hand-off models with a BUFx4 at each input / with 60 ps edges | within 2 ps of flat timing | with a BUFx4, the south edge within 2 ps (largest -1.85 ps) and the 76 ports in `signoff/pending`, each held to its row's figures (register port setup up to -15.5 ps, hold +7.4 ps; resets -5.4 ps; `scan_in` -10.8 ps setup and +5.4 ps hold in func, +10.0 / -14.2 ps in shift; `scan_out` in shift -17.2 / +14.7 ps); with 60 ps edges every port within 1.19 ps | `make ECO=4 check-views` at 76958be (`runs/port_model_rows.rst`) |

Open for 1.4: the 76 ports in `signoff/pending`, whose rows give release
1.4's figures and causes, and which `make ECO=4 check-views` holds to them;
sign-off's extraction gives each of their port nets' runs down the channel as
one resistor, which makes the register-port figures about twice those of the
flow's own extraction (`runs/port_model_rows.rst`); the hold buffer is a new cell in a free site, and no metal-only fix has been tried
on the spares (design review S4, S5); the four-lane RTL is not synthesized or
laid out, and the main testbench, which measures the interval at each unit's
last beat, would report up to 358 cycles at four lanes
(`runs/lane_interval.rst`); the stages of 1.0 to 1.3 extract without the
vias' resistance, so their own reports read via-rich paths a few ps fast
(`runs/sram_input_hold.rst`). Releases 1.0 to 1.3 fail the skew or the
margin check as they now stand.

## Release 1.3

Release 1.3 mends two faults of release 1.2. At four lanes every second unit
interval took 296 core cycles, and up to 357 with escapes in a unit's last
rows: a patch to the packer, active at four lanes only, releases a unit's
memories early, paces the headers and deepens the queues, and a bench of the
project's own runs the block at full rate at both lane counts
(`runs/lane_interval.rst`). Counted with the 20 SRAM clock pins as sinks, as
the skew check and the specification now define it, the core domain spread
over 110.9 ps at SS: an ECO on 1.2's routed database puts 34 delay buffers on
the SRAM clock branches and brings it to 52.8 ps (`runs/sram_clocks.rst`). The
patch and the ECO are in `eco/release_1.3/`, and `make ECO=3` builds them on
the database that `make ECO=2 gds` builds. At two lanes, as delivered, the
patched RTL is the same logic as 1.1's: the proof passes against 1.2's routed
netlist as well as 1.3's. What changed for the chip is in
`doc/release_notes.rst`.

Release 1.3 is commit e3b5633 (final DEF MD5 e5799201). Both workloads of
`signoff/platypus_pal_1.3.toml` passed the whole sign-off run with `--record`
(SIGNOFF PASS, 30 checks passed, 4 not applicable), and all 21 project
checks passed, in one `make ECO=3 signoff` in the working build folder
(`runs/release_1.3.rst`, 12:50 to 15:58 UTC on 2026-12-25). The release
bars (`--release`) were not run for 1.3. The table gives the targets against
that run: "sign-off run" names its whole runs and "1.3 checks" its project
checks with `ECO=3`. SRAM figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, function and shift workloads | SIGNOFF PASS | SIGNOFF PASS in both, 30 checks pass, 4 not applicable (antenna, levels, faults; record, since the figures were written) | sign-off run |
| Frozen database | ports, pins, pin order, outline, placement, clock tree (new buffers and the SRAM pins they drive excepted) and V7 to M9 unchanged | 11 of 11 frozen items pass; 34 cells added, 0 removed, 0 moved, 66 nets rerouted, within the goals from the ECO's counts (34 / 0 / 0 / 68) | sign-off `frozen` and `goals` |
| Project checks of `make signoff` | all pass | 21 of 21 pass: 1.2's 20 and `lane-interval` (`build/eco3/logs/signoff_summary.txt`) | 1.3 checks |
| Unit interval at four lanes, between header beats at full rate | <= 280 cycles, a CTU <= 1120 | 272 cycles in every run, 1,088 a CTU, over nine kinds of content; release 1.2's RTL fails at 296 | `make ECO=3 lane-interval`, 1.3 checks |
| Unit interval x lanes at two lanes | <= 1120 cycles | 520 x 2 = 1040 | sign-off `goals` |
| Skew, core domain in func with the SRAM clock pins / each shift group | <= 60 ps | 52.8 / 21.5 (rise) and 19.5 (fall) ps at SS; 35.0 / 23.6 and 16.7 at FF | `make ECO=3 skew`, 1.3 checks |
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | +17.0 ps func SS (port path `index_ready`), +62.3 shift SS; +186.9 / +222.3 at FF | sign-off `slack` |
| Hold at SS and FF, both modes | slack >= 0 | +30.9 ps at SS, +9.4 func FF (SRAM data input of `u_original_s1_b0`, estimate), +13.5 shift FF | as above |
| Margins for the chip, internal paths | setup >= 10 ps at SS, hold >= 10 ps at SS and FF | not met: hold +9.4 ps func FF at an SRAM data input in sign-off's parasitics (sign-off `slack`, and `make ECO=4 margins`'s case); the check as it then stood read +13.7 in the flow's extraction, which gives the vias no resistance; setup +17.3 | `make ECO=3 margins` at e3b5633, 1.3 checks |
| SLVT share | <= 32 % of cells | 10.3 % | `make ECO=3 check-targets`, 1.3 checks |
| Hold buffers | < 7 % of cell area | 4.46 % | `make ECO=3 check-targets`, 1.3 checks |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops, as in 1.2; every chain shifted on the routed netlist | `make ECO=3 check-chains`, `scan-shift`, 1.3 checks |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 0.99 % VDD, 1.65 % VSS at 108.2 mW; shift: 0.52 % VDD, 0.99 % VSS at 39.3 mW (estimates) | sign-off `power` and `ir` |
| Die area, cells | at most 72,700 um2 | 72,056 um2; 125,519 placed cells | sign-off `goals` |
| Equivalence | the final netlist equals the patched RTL | equivalent (`make ECO=3 equivalence`), and 1.2's routed netlist too; sign-off `equiv` and `rtl` pass | 1.3 checks, a run of `make ECO=3 equivalence` on 1.2's netlist, sign-off run |
| Testbench, coverage, mutants on the patched RTL | pass, 90 %, 85 % and 70 % | 17 bench and 24 gate-simulation items pass; 100 % of lines and branches; 29 of 30 and 20 of 20 mutants caught | sign-off run |
| Hand-off models with a BUFx4 at each input / with 60 ps edges | within 2 ps of flat timing | with a BUFx4, the south edge within 2 ps (largest -1.65 ps) and the 76 ports of `eco/release_1.3/view_ports.pending` (register port and resets up to -8.2 / +3.8 ps, `scan_in` -7.4 / +3.8 ps in func and +9.6 / -13.4 ps in shift, `scan_out` in shift -16.2 / +13.7 ps); with 60 ps edges every port within 1.18 ps | `make ECO=3 check-views`, 1.3 checks |

Open for 1.3: the 76 ports of `eco/release_1.3/view_ports.pending`; no metal-only fix
has been tried on the spares (design review S4, S5); the four-lane RTL is not
synthesized or laid out, and the main testbench, which measures the interval
at each unit's last beat, would report up to 358 cycles at four lanes
(`runs/lane_interval.rst`); the SRAM data input that kept 9.4 ps of hold,
mended in 1.4. The earlier releases fail the skew check as it now stands.

## Release 1.2

Release 1.2 is an ECO on release 1.1's routed database, meant as the block's
last change to the base layers: it moves 120 input port buffers to the free
sites nearest their pins, so that the Liberty models agree with flat timing
with the constraints' BUFx4 at the inputs on more ports, and adds 114 spare
groups for later metal-only fixes. Function, outline, pins, LEF, power grid and
clock tree stay 1.1's. The plan is in the specification's floorplan chapter,
the script and planner in `eco/release_1.2/`, and `make ECO=2` builds them on
the database that `make ECO=1 gds` builds (`runs/eco_ports_spares.rst`). What
changed for the chip is in `doc/release_notes.rst`.

Release 1.2 is commit 07126cb (layout built since 5c214bc, sign-off
configuration `signoff/platypus_pal_1.2.toml` as at 47ad561). Both workloads
passed the whole sign-off run with the release bars (SIGNOFF PASS, 31 checks
passed with the lock and the record compared, 3 not applicable, nothing left
unrun), and all 20 project checks passed, in one uninterrupted `make release`
from a fresh clone of 07126cb into an empty build folder
(`runs/release_1.2.rst`, 3 h 27 min on 15 cores, 2026-12-24 23:55 to
2026-12-25 03:22 UTC). It rebuilt the final DEFs of 1.0, 1.1 and 1.2 byte for
byte (1.2: MD5 d6c868e0). The table gives the targets against that run:
"release run" names its whole runs of `signoff run
signoff/platypus_pal_1.2.toml --release` and "release checks" its project
checks with `ECO=2`. Every figure equals that of the earlier 1.2 runs in the
working build folder (`runs/eco_ports_spares.rst`). SRAM figures are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, function and shift workloads | SIGNOFF PASS with the release bars | SIGNOFF PASS in both, 31 checks pass, 3 not applicable (antenna, levels, faults), lock and record compared | release run |
| Frozen database | ports, pins, pin order, outline, placement (moved port buffers excepted), clock tree (spare flops excepted, no sink) and V7 to M9 unchanged | 11 of 11 frozen items pass; 2,736 cells added, 0 removed, 120 moved, 1,920 nets rerouted, within the goals set from the plan | sign-off `frozen` and `goals`, release run |
| Project checks of `make signoff` | all pass | 20 of 20 pass: 1.1's 19 and `check-spares` (`build/eco2/logs/signoff_summary.txt`, `macro-power` on the whole runs) | release checks |
| Hand-off models with a BUFx4 at each input and 4 fF on each output | within 2 ps of flat timing at every port, SS and FF, both modes | south edge within 2 ps (largest -1.65 ps); 76 north-edge and `scan_out` ports miss and are pending: register port and resets up to -8.2 / +3.8 ps, `scan_in` -7.4 / +3.8 ps, `scan_out` in shift -16.2 / +13.7 ps (setup / hold) | `make ECO=2 check-views`, release checks |
| Hand-off models with 60 ps edges | within 2 ps | every port within 2 ps, largest 1.18 ps (`reg_rdata[28]` hold, func SS) | `make ECO=2 check-views`, release checks |
| Spares against the plan | 12 cells a group, each input tied by its own tie, none chained, every row site within 20 um of a whole group | 114 groups, 2,736 spare and tie cells, 246 um2 (1.19 % of standard-cell area), every one of 2,457,258 row sites covered | `make ECO=2 check-spares`, release checks |
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | +16.7 ps func SS (port path `index_ready`), +62.3 shift SS; +186.9 / +222.3 at FF | sign-off `slack`, release run |
| Hold at SS and FF, both modes | slack >= 0 | +30.9 ps at SS, +11.8 func FF (port path `scan_in[3]`), +13.5 shift FF | as above |
| Margins for the chip, internal paths | setup >= 10 ps at SS, hold >= 10 ps at SS and FF | setup +17.3 ps; hold +29.6 func SS, +13.7 func FF and shift FF, +32.2 shift SS (flow timing, extracted) | `make ECO=2 margins`, release checks |
| Skew, core domain in func / each shift group | <= 60 ps | 25.5 / 21.5 (rise) and 19.5 (fall) ps at SS; 20.9 / 23.6 and 16.7 at FF | `make ECO=2 skew`, release checks |
| SLVT share | <= 32 % of cells | 10.3 % | `make ECO=2 check-targets`, release checks |
| Hold buffers | < 7 % of cell area | 4.46 % (spare buffers not counted; spares count in the cell area) | `make ECO=2 check-targets`, release checks |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops, as in 1.1; the 228 spare flops off the chains | `make ECO=2 check-chains`, `scan-shift`, release checks |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 0.99 % VDD, 1.65 % VSS at 108.1 mW; shift: 0.52 % VDD, 0.99 % VSS at 39.3 mW (estimates) | sign-off `power` and `ir`, release run |
| Die area, throughput | at most 72,700 um2; <= 1120 cycles | 72,056 um2; 520 x 2 = 1040 | sign-off `goals`, release run |
| Equivalence | the final netlist equals 1.1's patched RTL | equivalent, spares in no cone (`make ECO=2 equivalence`); sign-off `equiv` and `rtl` pass | release checks, release run |

The port budgets' clock reference stays put within 0.5 ps: the register
nearest the mean core-clock arrival reads 362.1 / 417.9 ps (early / late) at
SS on 1.1 and 362.0 / 418.0 ps on 1.2, and 227.2 / 259.1 against 226.8 /
259.5 ps at FF (`make ECO=1 views` in the working build folder, `make ECO=2
views` there and again in the release run).

Open for 1.2: the 76 ports of `eco/release_1.2/view_ports.pending`; no
metal-only fix has been tried on the spares (design review S4, S5).

## Release 1.1

Release 1.1 mends a power-up reset fault of release 1.0 by an ECO on 1.0's
routed database: the core now takes no register request until the control reset
has cleared it, so the two resets can be released in either order at power-up.
The RTL patch and the layout script are in `eco/`, and `make ECO=1` builds them
on the database that `make gds` builds (`runs/eco_reset_order.rst`). Outline,
pins, LEF and every cell of 1.0 stay where they were. What changed for the chip
is in `doc/release_notes.rst`. To rebuild it: `make ECO=1 gds` (final DEF
byte-equal, MD5 c0b8a7a8, checked again for 1.2 on a replacement machine),
`make ECO=1 views`, and `make signoff-1.1` for both whole runs of its
configuration and its project checks.

Release 1.1 is commit 94ba71f. Both workloads of its sign-off configuration,
`signoff/platypus_pal_eco.toml`, passed the whole sign-off run with the release
bars (SIGNOFF PASS, 31 checks passed with the lock and the record compared, 3
not applicable, nothing open), and all 19 project checks passed, in one
uninterrupted `make release` from a fresh clone of 94ba71f into an empty build
folder (`runs/release_1.1.rst`, 1 h 43 min on 15 cores; a repeat on a
replacement machine gave the same verdicts and figures in 3 h 13 min). Its layout is the one
built since f91dcdd (final DEF MD5 c0b8a7a8). The table gives the targets
against that run: "release run" names its whole runs of `signoff run
signoff/platypus_pal_eco.toml --release` and "release checks" its project
checks with `ECO=1`. Every figure equals that of the earlier 1.1 runs in the
working build folder. SRAM figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off verdict, function and shift workloads | SIGNOFF PASS with the release bars | SIGNOFF PASS, 31 checks pass, 3 not applicable (antenna, levels, faults), lock and record compared | release run |
| Frozen database | ports, pins, pin order, outline, placement, clock tree and V6 to M9 unchanged | 13 of 13 frozen items pass; 5 cells added, 0 removed, 0 moved, 12 nets rerouted | sign-off `frozen` and `goals`, release run |
| Project checks of `make signoff` | all pass | 19 of 19 pass: 1.0's 15 and the four reset checks (`build/eco/logs/signoff_summary.txt`, `macro-power` on the whole runs) | release checks |
| Core clock 1.05 GHz, setup at SS 0.63 V 100 C, 5 % OCV, 30 ps | slack >= 0 | +16.7 ps func SS (port path `index_ready`), +62.9 shift SS; TNS 0 | sign-off `slack`, release run |
| Hold at SS and FF, both modes | slack >= 0 | +30.9 ps at SS, +12.5 func FF (port path `reg_wdata`), +13.5 shift FF | as above |
| Margins for the chip, internal paths | setup >= 10 ps at SS, hold >= 10 ps at SS and FF | setup +17.9 ps; hold +13.7 ps func FF and shift FF (flow timing, extracted) | `make ECO=1 margins`, release checks |
| Reset order at power-up | every register at its reset value, either order | 3 orders from X and 1,200 drawn states on the RTL, 300 on the routed netlist, pass; release 1.0 fails | `make ECO=1 register-reset-order`, `register-reset-order-netlist`, release checks |
| Unit interval x lanes | <= 1120 cycles | 520 x 2 = 1040 | sign-off `goals`, release run |
| Lanes, size | 2 to 4, about 83,000 cells | LANES = 2; 122,749 standard cells routed (102,277 synthesized for 1.0) | sign-off `placement`, release run |
| Die area (outline) | at most 72,700 um2 | 72,056 um2, 379.62 x 189.81 um (2:1) | sign-off `goals`, release run |
| Skew, core domain in func / each shift group | <= 60 ps | 25.5 / 21.6 (rise) and 19.5 (fall) ps at SS; 20.9 / 23.6 and 16.7 at FF | `make ECO=1 skew`, release checks |
| SLVT share | <= 32 % of cells | 10.5 % | `make ECO=1 check-targets`, release checks |
| Hold buffers | < 7 % of cell area | 4.51 % | `make ECO=1 check-targets`, release checks |
| Scan chains | 16, within two flops | 1,715 to 1,717 flops, groups of 13,726 and 13,731; every chain shifted on the routed netlist | `make ECO=1 check-chains` and `scan-shift`, release checks |
| Routing | no overflow, no marker | router markers 0, unrouted nets 0, sign-off `routing` and `drc` pass (DRC on 145 of 722 windows) | ECO stage, release run |
| Static IR drop, both workloads | <= 2.4 % per rail | func: 0.99 % VDD, 1.65 % VSS at 108.1 mW; shift: 0.52 % VDD, 0.99 % VSS at 39.2 mW (estimates) | sign-off `power` and `ir`, release run |
| Testbench, coverage, mutants on the patched RTL | pass, 90 %, 85 % and 70 % | 17 bench items and 24 gate-simulation items pass; coverage and mutants pass | sign-off, release run |
| Equivalence, LVS | pass | sign-off `equiv`, `rtl` and `lvs` pass; the ECO's routed netlist is proved equal to the patched RTL | sign-off and `make ECO=1 equivalence`, release checks |
| Hand-off views | committed views equal the rebuilt ones; models within 2 ps of flat timing; pins agree | sign-off `rebuilt` passes (LEF equal to 1.0's, Liberty in `eco/views/`); largest model difference 1.18 ps; 546 pins agree | sign-off `rebuilt`, `make ECO=1 check-views`, `check-pins`, release checks |

Closed in 1.1: the reset-order fault (design review T1) and the repeated
register access after a core reset (T2), with the integration rule of 1.0
withdrawn. `signoff/pending` is empty. Outside sign-off, the limitations of `doc/release_notes.rst` stand.

## Release 1.0

Release 1.0 is commit 6da4141. Both workloads passed the whole sign-off run
with the release bars, and every project check passed, in one uninterrupted
`make release` from a fresh clone of 6da4141 (`runs/release_1.0.rst`, 3 h 14
min). Its figures are in that record and in `doc/release_notes.rst`. At
power-up its chip must release `core_rst_n` no earlier than `ctrl_rst_n`
(`runs/reset_order.rst`).

To rebuild it from this checkout or a clone of 6da4141: `make gds` for the
layout (the final DEF is byte-equal, MD5 67c649e2, as checked again for release
1.1), `make views` for the hand-off views, and `make signoff-1.0` for both whole
runs of `signoff/platypus_pal.toml` and its project checks. A clone of 6da4141
runs the same with `make release`.

Of the 102,277 synthesized standard cells of 1.0, 13,221 are inverters behind a
flop's inverted output (`make inverters`). Three attempts to fold them into the
logic kept the proof of equivalence but none made the block smaller
(`runs/inverter_recovery.rst`).

Timing of paths through the SRAMs rests on their typical-only Liberty view,
derated by 10 %, so those figures are estimates, as are the power and IR
figures, whose SRAM power comes from the specification's figures. The flow's
own figures are taken with the same SDC and extracted wires, and are not
sign-off figures. The RTL of 1.0 is frozen at commit 3fc4aaa and locked.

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
| `views/` | the abstract LEF and the Liberty models at SS and FF of release 1.0, as `make views` writes them |
| `eco/` | release 1.1: the RTL patch, the ECO's layout script and make rules, its design description and its Liberty models; `eco/release_1.2/`: release 1.2's planner, ECO script, make rules, spare map and Liberty models; `eco/release_1.3/`: release 1.3's RTL patch, design description, SRAM clock ECO script, make rules and Liberty models |
| `tests/` | the project's own benches (four-lane interval, reset cases, reset order, register acknowledges, X after reset), their harness and cell models, and the bad cases that the checks must reject |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence programs, with their versions |

## Building

The test command is `make ci`, which `.ci/run` calls. It builds the newest
release's chain through detailed routing: release 1.0's flow at full size with
its placed-design floorplan check and early sign-off, then 1.1's ECO on it,
1.2's ECO on that, 1.3's on 1.2's and 1.4's on 1.3's. Then `make ECO=4
eco4-ci` runs release 1.4's checks: the sign-off command's lock, design,
bench, mutant and coverage checks on the patched RTL, the four-lane interval
bench, chains, routed slack, targets, skew, margins (with release 1.3's layout
as a case that must fail), grid and macros, the four-state reset,
register-acknowledge, reset-order and reset-case benches on the RTL and the
routed netlist, scan shift, the hand-off views with their pin and model checks
(the BUFx4 case judged), the spares, and the equivalence of the final netlist
to the patched RTL. The checks that only the earlier releases need stay as make
targets: `make ci-1.0` (1.0's census of inverters, chain, route, target, skew,
margin, view and equivalence checks), `make ECO=1 eco-ci` (1.1's), `make ECO=2
eco2-ci` (1.2's) and `make ECO=3 eco3-ci` (1.3's). The skew check counts the
SRAM clock pins, so 1.0 to 1.2 fail it at 110.9 ps, and the margin check reads
sign-off's parasitics, so 1.3 fails it at 9.4 ps; only 1.4 meets both. A dry run of `.ci/run` at 1e0276f, in a fresh
clone with its build folder linked to a copy of the CI cache as the last
landing left it (1.0 to 1.4 built), with `nice` and an environment of `PATH`
alone, passed in 2,544 s (42 minutes, 2026-12-26 01:26 to 02:09 UTC, nothing
else running); no layout stage reran, and 1.4's final DEF is MD5 64c01559
(`runs/port_model_rows.rst`). That is within the 180-minute limit and over the
30 minutes aimed at. A dry run from an empty cache was not made for 1.4; 1.3's
took 67 minutes.

`make gds` rebuilds release 1.0's layout stages from the committed files,
`make ECO=1 gds` its ECO on top, `make ECO=2 gds` release 1.2's ECO on that,
`make ECO=3 gds` release 1.3's on 1.2's and `make ECO=4 gds` release 1.4's on
1.3's; `ECO=1` puts every result under `build/eco/` and switches the RTL, the
checks and the sign-off configuration to release 1.1's, `ECO=2` puts them
under `build/eco2/` with 1.1's RTL and netlist and 1.2's configuration,
`ECO=3` under `build/eco3/` with 1.3's patched RTL, 1.1's netlist and 1.3's
configuration, and `ECO=4` under `build/eco4/` with the same RTL and netlist
and 1.4's configuration. `make views` (or `make ECO=1 views` to `make ECO=4
views`) writes the hand-off views (see `doc/integration.rst`). `make signoff`
signs off release 1.4: it builds the five layouts and the views, runs the whole
sign-off for both workloads, then every project check that stands for a target
or a requirement (`check-floorplan`, `check-chains`, `check-route`,
`check-targets`, `skew`, `margins`, `scan-shift`, `x-check`, `register-ack`,
`macro-power`, `equivalence`, `equivalence-case`, `equivalence-gate-case`,
`check-pins`, `check-views`, `register-reset-order`,
`register-reset-order-netlist`, `reset-cases`, `x-check-netlist`,
`check-spares`, `lane-interval`), and ends with one line for each in
`build/eco4/logs/signoff_summary.txt`, failing if any fails. `make release` is
`make signoff` with the release bars on both whole runs, and `make
signoff-1.3`, `make signoff-1.2`, `make signoff-1.1` and `make signoff-1.0`
sign off releases 1.3 to 1.0 the same way (their skew or margin check now
fails, as above). Results go to `build/` (or `BUILD=...`), and a stage reruns
only when the content of its inputs changes. CI leaves out, for their run time,
the whole sign-off runs and the check that reads them (`macro-power`), and the
damaged netlists that the equivalence checker must reject
(`equivalence-case`, `equivalence-gate-case`, about 10 minutes each).

The project needs the installed sign-off command `signoff`, Verilator, OpenROAD,
OpenSTA (`sta`), Yosys and KLayout with its Python module, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`,
and the synthesis and layout programs named in `tools/README.rst`.
