Release 1.2 run
===============

Release 1.2 is commit 07126cb, the commit from which this run was cloned. Its
layout is the ECO of ``eco/release_1.2/`` on release 1.1's final database, as
built since 5c214bc, and its sign-off configuration,
``signoff/platypus_pal_1.2.toml``, is as at 47ad561; 07126cb adds only the
run records and documents to them.

How it ran
----------

The release run is one uninterrupted ``make release``: ``make signoff`` with
the release bars (``signoff run --release``) on both whole runs of
``signoff/platypus_pal_1.2.toml``, then the 20 project checks of ``make
signoff`` with ``ECO=2``. It ran in a fresh clone of 07126cb beside the working
checkout, with its build folder linked to an empty folder, on a replacement
build machine whose build folders were all empty (15 cores, the same tools),
with nothing else running beside it. It started at 23:55 UTC on 2026-12-24 and
ended at 03:22 UTC on 2026-12-25, 12,422 s in all, with exit status 0. The step
times come from the files' modification times:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - release 1.0's synthesis, layout stages and GDS
     - 8
     - 21 min
   * - release 1.1's ECO on 1.0's routed database, its GDS
     - 8
     - 5 min
   * - release 1.2's ECO on 1.1's routed database, its GDS
     - 8
     - 6 min
   * - ``make ECO=2 views``; RTL patch and synthesis of the patched RTL
     - 4 and 8
     - 4 min
   * - ``signoff-func`` (``signoff run --release``)
     - 12
     - 66 min
   * - ``signoff-shift`` (``signoff run --release``)
     - 12
     - 73 min
   * - the 20 project checks
     - 4
     - 32 min

The three final DEFs were rebuilt byte for byte: release 1.0's (MD5
67c649e2b3df536e1bc93739da73148f), release 1.1's (MD5
c0b8a7a8ca6b68ba75022b85ebc27b17) and release 1.2's (MD5
d6c868e07ace2ffe8fbc23138eaefa73), the last as in the whole runs with
``--record`` and the dry run of continuous integration
(``runs/eco_ports_spares.rst``). The committed LEF (``views/``, equal to
1.0's) and Liberty files (``eco/release_1.2/views/``) equal the rebuilt ones,
and the sign-off check ``rebuilt`` passes.

Verdicts
--------

Both whole runs passed with the release bars (``report.json`` has ``release``
true and nothing under ``not_run``), the lock compared and the figures held to
``runs/signoff.csv``::

   PASS  lock         2 of 2 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  frozen       11 of 11 items passed, 896 s
   PASS  slack        33 of 33 items passed, 1129 s
   PASS  drc          3 of 3 items passed, 3348 s
   PASS  ir           2 of 2 items passed, 3975 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS platypus_pal_1.2-func: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS platypus_pal_1.2-shift: 31 passed; not applicable: antenna, levels, faults

The lines above the verdicts are the function run's. The shift run passed the
same checks. The notes are those of the whole runs with ``--record``: paths
through the SRAMs are estimates (typical-only views), the DRC deck ran on 145
of the die's 722 windows (184,852 markers in the 14 rules that stock blocks
break too, not judged), and 2,557 of 85,243 compare points of the ``rtl`` check
rest on 20,000 random cycles. The lock's ``pending`` item passes: no row of
``signoff/pending`` is outside the locked list.

Each figure that ``runs/signoff.csv`` records for ``platypus_pal_1.2-func`` and
``platypus_pal_1.2-shift`` (21 a workload, written by the whole runs with
``--record``) equals the release run's at the six significant digits that the
file keeps.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``slack``, ``power``, ``ir``, ``frozen``, ``goals``)
     - func
     - shift
   * - setup at SS / TT / FF (ps)
     - +16.7 / +126.3 / +186.9
     - +62.3 / +170.2 / +222.3
   * - hold at SS / TT / FF (ps)
     - +30.9 / +21.0 / +11.8
     - +30.9 / +21.0 / +13.5
   * - worst setup path at SS
     - ``index_ready`` to ``u_packer.index_data[50]``
     - ``recon_ready`` to ``u_recon_output.set_busy[0]``
   * - worst hold path at FF
     - ``scan_in[3]`` to ``u_search.g_lane[0].u_lane.index_delay[16]`` (scan input)
     - ``pair_distance[242]`` to ``distance[467]`` (lane 1 search)
   * - power (estimate)
     - 108.1 mW
     - 39.3 mW
   * - static drop VDD (estimate)
     - 0.99 %, 6.95 mV at (238.7, 104.0)
     - 0.52 %, 3.66 mV at (141.9, 3.5)
   * - static drop VSS (estimate)
     - 1.65 %, 11.6 mV at (41.6, 6.5)
     - 0.99 %, 6.94 mV at (125.7, 5.4)
   * - frozen ports, pins, pin order, outline, placement (120 moved buffers excepted), clock tree (228 spare flops excepted), V7 to M9
     - 0 changes each
     - 0 changes each
   * - cells added / removed / moved, nets rerouted (goals)
     - 2,736 / 0 / 120, 1,920 (at most 2,736 / 0 / 120, 2,010)
     - the same
   * - placed cells, die area
     - 125,485; 72,056 um2
     - the same

Project checks (``build/eco2/logs/signoff_summary.txt``), 20 of 20 pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - utilization 62.7 % (114,253 cells 19,200 um2, macros 25,983 um2), release 1.0's floorplan
   * - check-chains
     - chains of 1,715 to 1,717 flops, rise group 13,726, fall group 13,731, as in 1.1; the spare flops on no chain
   * - check-route
     - routed slack and markers as listed (none), every net routed
   * - check-targets
     - SLVT 10.3 % of cells (limit 32 %); hold-buffer area 4.46 % of cell area (limit under 7 %; spare buffers not counted, spares counted in the cell area)
   * - skew
     - worst 25.5 ps, limit 60 ps
   * - margins
     - setup +17.3 ps at SS; hold +29.6 ps func SS, +13.7 ps func FF, +32.2 ps shift SS, +13.7 ps shift FF (at least 10 ps each)
   * - scan-shift
     - 16 chains of 1,715 to 1,717 flops shifted, 1,917 shifts, 3,223 comparisons
   * - x-check, x-check-netlist
     - no unknown control output after 1,000 core and 92 control cycles and 4 register accesses, on the patched RTL and on the routed netlist
   * - register-ack
     - 29 acknowledges checked
   * - macro-power
     - all 20 macros counted at or above the specification's figure in both workloads
   * - equivalence
     - the 1.2 routed netlist equals 1.1's patched RTL, the spares in no cone
   * - equivalence-case, equivalence-gate-case
     - both damaged netlists proved different
   * - check-pins
     - 546 pins agree across LEF, netlist, DEF and KLayout; 430 south pins in the committed order
   * - check-views
     - with a BUFx4 at each input: every port within 2 ps of flat timing but the 76 ports of ``signoff/pending`` (largest 16.19 ps, ``scan_out[9]`` setup in shift at SS; by group, register port -8.20 / +3.80, ``scan_in`` -7.37 / +3.77, resets -5.01 ps at func SS); with 60 ps edges every port within 2 ps, largest 1.18 ps (``reg_rdata[28]`` hold, func SS)
   * - check-spares
     - 114 groups, 2,736 spare and tie cells, 246.0 um2 = 1.19 % of standard-cell area, all 2,457,258 row sites within 20 um of a whole group
   * - register-reset-order
     - 3 orders from X and 1,200 drawn power-up states pass on the patched RTL; release 1.0's RTL fails the core-first order, as the target requires
   * - register-reset-order-netlist
     - 3 orders from X and 300 drawn states pass on the 1.2 routed netlist; release 1.0's netlist fails the core-first order, as the target requires
   * - reset-cases
     - every case and 400 drawn start states at the minimum lengths pass; release 1.0's RTL fails the core reset in each cycle of a transfer, as the target requires

Every bad case of the checks failed as it should: among them a spare input
untied and a layout without spare group 050 (``check-spares``), the pending
list without ``scan_in[3]`` and a Liberty file with one setup arc 30 ps too
large (``check-views``), a LEF with a pin moved by three tracks
(``check-pins``), and the damaged netlists of the equivalence checks.

Against the README
------------------

Each figure of the README's release 1.2 table at 07126cb (taken from the whole
runs with ``--record`` and the project checks in the working build folder and
the dry run of continuous integration, ``runs/eco_ports_spares.rst``) against
the release run:

.. list-table::
   :header-rows: 1

   * - Figure
     - README at 07126cb
     - Release run
   * - func and shift verdicts
     - SIGNOFF PASS, 30 passed, not applicable antenna, levels, faults and record (recording)
     - SIGNOFF PASS, 31 passed, not applicable antenna, levels and faults; lock and record compared
   * - frozen, goals
     - 11 of 11; 2,736 added, 0 removed, 120 moved, 1,920 nets rerouted
     - the same
   * - project checks
     - each passed on its own or in the dry run; the summary of ``make signoff`` not written
     - 20 of 20 in one ``make signoff``
   * - setup func SS / shift SS (ps)
     - +16.7 / +62.3
     - +16.7 / +62.3
   * - setup func FF / shift FF (ps)
     - +186.9 / +222.3
     - +186.9 / +222.3
   * - hold SS / func FF / shift FF (ps)
     - +30.9 / +11.8 / +13.5
     - +30.9 / +11.8 / +13.5
   * - internal margins: setup SS; hold func SS, func FF, shift SS, shift FF (ps, flow)
     - 17.3; 29.6, 13.7, 32.2, 13.7
     - the same
   * - models with a BUFx4: south edge; pending ports, largest by group (ps)
     - within 2 ps, largest -1.65; 76 pending, register port -8.2 / +3.8, ``scan_in`` -7.4 / +3.8, ``scan_out`` in shift -16.2 / +13.7
     - the same
   * - models with 60 ps edges
     - 1.18 ps
     - 1.18 ps
   * - spares
     - 114 groups, 2,736 cells, 246 um2, 1.19 %, every row site covered
     - the same
   * - skew, worst (ps)
     - 25.5
     - 25.5
   * - SLVT share / hold-buffer area
     - 10.3 % / 4.46 %
     - 10.3 % / 4.46 %
   * - chains
     - 1,715 to 1,717 flops
     - the same, all 16 shifted
   * - IR func, VDD / VSS at power
     - 0.99 % / 1.65 % at 108.1 mW
     - 0.99 % / 1.65 % at 108.1 mW
   * - IR shift, VDD / VSS at power
     - 0.52 % / 0.99 % at 39.3 mW
     - 0.52 % / 0.99 % at 39.3 mW
   * - placed cells, die area
     - 125,485; 72,056 um2
     - 125,485; 72,056 um2
   * - unit interval x lanes
     - 1040
     - 1040

Every figure that both report is equal. The README's release 1.2 section now
names this run. The step times above are this machine's; the release runs of
1.1 took 1 h 43 min and 3 h 13 min on two earlier machines of the same kind
(``runs/release_1.1.rst``), and the cause of the spread was not looked into.

Not run here
------------

``make signoff-1.1`` and ``make signoff-1.0``, which sign off the earlier
releases, were not run in full; their layouts were rebuilt byte-equal as above,
as the first steps of this run. To see that 1.1's configuration still runs on
what the 1.2 tree builds, the release clone then ran ``make ECO=1 views`` and
``signoff run signoff/platypus_pal_eco.toml -D workload=func -j 4 --only
lock,rebuilt,frozen,goals,slack`` (03:25 to 04:00 UTC, beside a dry run of
continuous integration). ``lock``, ``rebuilt`` (1.1's committed LEF and
Liberty equal the rebuilt ones), ``frozen`` (13 of 13 against 1.0's database)
and ``slack`` (33 of 33; setup +16.7 ps and hold +12.5 ps, 1.1's figures)
passed. ``goals`` failed, and the run's verdict is SIGNOFF FAIL: two of its
goals, the throughput and the die area, are measured by checks that the
``--only`` list left out (``bench`` and ``placement``), and the command
reports such a goal as failed. That verdict says nothing of 1.1; its sign-off
stands on its own release run (``runs/release_1.1.rst``).

Continuous integration
----------------------

After the release run, a dry run of ``.ci/run`` in a fresh clone of 668c034
(this record's first commit, whose files differ from 07126cb's only in run
records and documents) beside the working checkout, with the CI cache empty,
passed (exit 0) in 3,888 s, from 03:25 to 04:30 UTC on 2026-12-25. For its
first 35 minutes the partial run of 1.1's configuration above ran beside it. It
rebuilt release 1.2's final DEF byte for byte (MD5 d6c868e0) and passed 1.2's
checks, ending with the proof of the routed netlist against the patched RTL.
