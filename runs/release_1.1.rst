Release 1.1 run
===============

Release 1.1 is commit 94ba71f, the commit from which this run was cloned. Its
layout is the ECO's, as built since f91dcdd: the ECO's final DEF has the MD5
c0b8a7a8ca6b68ba75022b85ebc27b17, as in every 1.1 sign-off run, and the final
DEF of release 1.0 that the ECO starts from has 67c649e2b3df536e1bc93739da73148f,
as release 1.0's.

How it ran
----------

The release run is one uninterrupted ``make release`` (``make signoff`` with
the release bars on both whole runs of ``signoff/platypus_pal_eco.toml``) in a
fresh clone of 94ba71f beside the working checkout, into an empty build
folder, on 15 cores with nothing else running on them. It started at 09:18 and
ended at 11:01 UTC on 2026-12-24, 6,160 s in all, with exit status 0. The
times come from the files' modification times:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - RTL patch and synthesis of 1.1; release 1.0's synthesis, layout stages and GDS
     - 8
     - 8.9 min
   * - the ECO stage on 1.0's routed database, its GDS
     - 8
     - 2.5 min
   * - ``make ECO=1 views``
     - 4
     - 1.7 min
   * - ``signoff-func`` (``signoff run --release``)
     - 12
     - 34 min
   * - ``signoff-shift`` (``signoff run --release``)
     - 12
     - 37 min
   * - the 19 project checks
     - 4
     - 18 min

What it rebuilt equals what the earlier 1.1 runs built in the working build
folder: the final DEF, routed netlist and SPEF of the ECO, the synthesized
netlist of the patched RTL and release 1.0's routed netlist are equal byte for
byte, and the ECO's GDS has the same 20,566,366 records, of which only the
dates of the library header and of the 286 cell headers (BGNLIB and BGNSTR)
differ. The committed LEF (``views/``) and Liberty files (``eco/views/``)
equal the rebuilt ones byte for byte, and the sign-off check ``rebuilt``
passes.

An earlier attempt, started the same morning at 08:23 from a clone of the same
commit in a temporary folder, was stopped during its shift run: the sign-off
command found no locked limits beside that clone and reported ``lock`` not
applicable, so its function run (SIGNOFF PASS, 30 passed) had not compared
the lock. Its layout and checks were the same as above. The run recorded here
compared the lock in both workloads (``lock``, 2 of 2 items passed).

Verdicts
--------

Both whole runs passed with the release bars (``report.json`` has ``release``
true and nothing under ``not_run``), the lock compared and the figures held to
``runs/signoff.csv``::

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       13 of 13 items passed, 489 s
   PASS  slack        33 of 33 items passed, 563 s
   PASS  ir           2 of 2 items passed, 1670 s
   PASS  drc          3 of 3 items passed, 1757 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS platypus_pal_eco-func: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS platypus_pal_eco-shift: 31 passed; not applicable: antenna, levels, faults

The lines above the verdicts are the shift run's. The notes are those of the
earlier 1.1 runs: paths through the SRAMs are estimates (typical-only views),
the DRC deck ran on 145 of the die's 722 windows, and 2,557 of 85,243 compare
points of the ``rtl`` check rest on 20,000 random cycles.

Of the 113 figures in each ``report.json``, every one equals that of the
whole runs with the release bars in the working build folder (``runs/eco_reset_order.rst``)
except the seconds of the RTL simulation (3.13 against 2.15 s in func, 3.04
against 3.43 s in shift).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``slack``, ``power``, ``ir``, ``frozen``, ``goals``)
     - func
     - shift
   * - setup at SS / TT / FF (ps)
     - +16.7 / +126.8 / +187.4
     - +62.9 / +170.2 / +222.3
   * - hold at SS / TT / FF (ps)
     - +30.9 / +21.0 / +12.5
     - +30.9 / +21.0 / +13.5
   * - worst setup path at SS
     - ``index_ready`` to ``u_packer.index_data[50]``
     - ``recon_ready`` to ``u_recon_output.set_busy[0]``
   * - worst hold path at FF
     - ``reg_wdata[1]`` to ``u_register_port.held_wdata[1]``
     - ``pair_distance[242]`` to ``distance[467]`` (lane 1 search)
   * - power (estimate)
     - 108.1 mW
     - 39.2 mW
   * - static drop VDD (estimate)
     - 0.99 %, 6.95 mV at (238.7, 104.0)
     - 0.52 %, 3.66 mV at (141.9, 3.5)
   * - static drop VSS (estimate)
     - 1.65 %, 11.6 mV at (41.6, 6.5)
     - 0.99 %, 6.94 mV at (125.7, 5.4)
   * - frozen ports, pins, pin order, outline, placement, clock tree, V6 to M9
     - 0 changes each
     - 0 changes each
   * - cells added / removed / moved, nets rerouted (goals)
     - 5 / 0 / 0, 12 (at most 20 / 15 / 0, 24)
     - the same

Project checks (``build/eco/logs/signoff_summary.txt``), 19 of 19 pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - utilization 62.7 % (114,253 cells 19,200 um2, macros 25,983 um2), release 1.0's floorplan
   * - check-chains
     - chains of 1,715 to 1,717 flops, rise group 13,726, fall group 13,731
   * - check-route
     - routed slack and markers as listed (none), every net routed
   * - check-targets
     - SLVT 10.5 % of cells (limit 32 %), hold-buffer area 4.51 % of cell area (limit under 7 %), 122,749 cells
   * - skew
     - worst 25.5 ps, limit 60 ps
   * - margins
     - setup +17.9 ps at SS; hold +29.7 ps func SS, +13.7 ps func FF, +32.2 ps shift SS, +13.7 ps shift FF (at least 10 ps each)
   * - scan-shift
     - 16 chains of 1,715 to 1,717 flops shifted, 1,917 shifts, 3,223 comparisons
   * - x-check, x-check-netlist
     - no unknown control output after 1,000 core and 92 control cycles and 4 register accesses, on the patched RTL and on the routed netlist
   * - register-ack
     - 29 acknowledges checked
   * - macro-power
     - all 20 macros counted at or above the specification's figure in both workloads
   * - equivalence
     - the ECO's routed netlist equals the patched RTL
   * - equivalence-case, equivalence-gate-case
     - both damaged netlists proved different
   * - check-pins
     - 546 pins agree across LEF, netlist, DEF and KLayout; 430 south pins in order
   * - check-views
     - every port within 2 ps of flat timing, largest 1.18 ps (``reg_rdata[28]`` hold, func SS); with a BUFx4 driver, hold at ``scan_in`` up to 13.72 ps optimistic (shift SS), reported, not judged
   * - register-reset-order
     - 3 orders from X and 1,200 drawn power-up states pass on the patched RTL; release 1.0's RTL fails the core-first order, as the target requires
   * - register-reset-order-netlist
     - 3 orders from X and 300 drawn flop states pass on the routed netlist; release 1.0's netlist fails the core-first order, as the target requires
   * - reset-cases
     - every case and 400 drawn start states at the minimum lengths pass; release 1.0's RTL fails the core reset in each cycle of a transfer, as the target requires

Every bad case of the checks failed as it should. Each check's log equals
that of the same check in the working build folder (f91dcdd's layout), apart
from paths and times, with one exception already listed for release 1.0: the
equivalence checker's diagnosis of the damaged port netlist
(``equivalence-case``) names 3,673 registers of the golden design that stayed
unknown in its trace search, where the earlier run named 12,147. The verdict,
not equivalent, is the same; the diagnosis line is not repeatable from run to
run.

Against the README
------------------

Each figure of the README's release 1.1 table at 94ba71f (taken from the
whole runs with the release bars and the project checks in the working build
folder) against the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - README at 94ba71f
     - Release run
   * - func and shift verdicts
     - SIGNOFF PASS, 31 checks, 3 not applicable
     - the same, lock and record compared
   * - frozen, goals
     - 13 of 13; 5 added, 0 removed, 0 moved, 12 nets rerouted
     - the same
   * - project checks
     - 19 of 19
     - 19 of 19
   * - setup func SS / shift SS (ps)
     - +16.7 / +62.9
     - +16.7 / +62.9
   * - hold SS / func FF / shift FF (ps)
     - +30.9 / +12.5 / +13.5
     - +30.9 / +12.5 / +13.5
   * - internal margins, setup / hold func FF and shift FF (ps, flow)
     - +17.9 / +13.7
     - +17.9 / +13.7
   * - reset order
     - 3 orders and 1,200 drawn states (RTL), 300 (netlist)
     - the same; 1.0 fails
   * - unit interval x lanes
     - 1040
     - 1040
   * - routed standard cells, die area
     - 122,749, 72,056 um2
     - 122,749, 72,056 um2
   * - skew, worst (ps)
     - 25.5
     - 25.5
   * - SLVT share / hold-buffer area
     - 10.5 % / 4.51 %
     - 10.5 % / 4.51 %
   * - chains
     - 1,715 to 1,717, groups 13,726 and 13,731
     - the same, all 16 shifted
   * - IR func, VDD / VSS at power
     - 0.99 % / 1.65 % at 108.1 mW
     - 0.99 % / 1.65 % at 108.1 mW
   * - IR shift, VDD / VSS at power
     - 0.52 % / 0.99 % at 39.2 mW
     - 0.52 % / 0.99 % at 39.2 mW
   * - coverage, mutants, bench, gate simulation
     - pass; 17 and 24 items
     - 100 % lines and branches, mutants 96.7 % and 100 %; 17 and 24 items pass
   * - largest model difference, scan_in hold optimism with BUFx4
     - 1.18 ps, 13.7 ps
     - 1.18 ps, 13.72 ps

Every figure that both report is equal. The README's release 1.1 section now
names this run.

Repeated on a replacement machine
---------------------------------

The build machine was replaced after this run, and its build folders went with
it. ``make release`` was therefore run once more, from a fresh clone of
94ba71f beside the working checkout into an empty build folder, on the
replacement machine (same kind: 15 cores, the same tools). It ran from 13:01 to
16:14 UTC on 2026-12-24, 11,579 s, with exit status 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - RTL patch and synthesis of 1.1; release 1.0's synthesis, layout stages and GDS
     - 8
     - 10 min
   * - the ECO stage on 1.0's routed database, its GDS, ``make ECO=1 views``
     - 8 and 4
     - 6 min
   * - ``signoff-func`` (``signoff run --release``)
     - 12
     - 56 min
   * - ``signoff-shift`` (``signoff run --release``)
     - 12
     - 79 min
   * - the 19 project checks
     - 4
     - 41 min

Each step took longer than on the first machine, with no other run beside it
until 16:01, when a dry run of the continuous-integration script started
beside the last four project checks. The cause of the slower sign-off steps was
not looked into.

The results are those of the run above. Release 1.0's final DEF (MD5
67c649e2b3df536e1bc93739da73148f) and the ECO's final DEF (MD5
c0b8a7a8ca6b68ba75022b85ebc27b17) were rebuilt byte-equal. Both whole runs
gave SIGNOFF PASS, 31 passed, not applicable antenna, levels and faults, with
``lock`` 2 of 2 and ``record`` 23 of 23 items passed, ``release`` true and
nothing under ``not_run``. The setup and hold slacks at SS, TT and FF in both
modes, the power and static drop of both workloads and the clock and port skew
in ``report.json`` equal the figures above; the other figures of
``report.json`` were not compared one by one, beyond the ``record`` check. All
19 project checks passed with the same summary lines as above, the
BUFx4 hold optimism at ``scan_in`` was 13.72 ps again, and the equivalence
checker's diagnosis of the damaged port netlist named 12,147 registers left
unknown, as the earlier runs in the working build folder did.
