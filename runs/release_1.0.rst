Release 1.0 run
===============

Release 1.0 is commit 6da4141. Its layout is the one built since e99402f (the
final DEF has the same MD5, 67c649e2b3df536e1bc93739da73148f, as the layout of
every sign-off run since).

How it ran
----------

The release run is one uninterrupted ``make release`` (``make signoff`` with
the release bars on both whole runs) in a fresh clone of 6da4141, into an empty
build folder, on 15 cores with nothing else running on them. It started at
18:27 and ended at 21:40 UTC on 2026-12-23, 11,619 s in all, with exit status
0:

.. list-table::
   :header-rows: 1

   * - Step
     - Threads
     - Time
   * - synthesis, layout stages through the ECO, GDS
     - 8
     - 15.5 min
   * - ``make views``
     - 4
     - 3.2 min
   * - ``signoff-func`` (``signoff run --release``)
     - 12
     - 73 min
   * - ``signoff-shift`` (``signoff run --release``)
     - 12
     - 76 min
   * - the 15 project checks
     - 4
     - 25.6 min

What it rebuilt equals what the earlier runs built: the final DEF has the MD5
above, the routed netlist equals that of the earlier release clone byte for
byte, and the GDS differs from it only in the dates of its library header and
of its 286 cell headers (the records BGNLIB and BGNSTR, read record by record).
The committed LEF and Liberty files equal the rebuilt ones byte for byte.

Verdicts
--------

Both whole runs passed with the release bars (``report.json`` has ``release``
true and nothing under ``not_run``), the lock compared and the figures held to
``runs/signoff.csv``::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        33 of 33 items passed, 1006 s
   PASS  drc          3 of 3 items passed, 2892 s
   PASS  ir           2 of 2 items passed, 2905 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS platypus_pal-func: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS platypus_pal-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The lines above the verdicts are the function run's. Their notes are those of
the earlier whole runs: paths through the SRAMs are estimates (typical-only
views), the DRC deck ran on 145 of the die's 722 windows, and 2,556 of 85,237
compare points of the ``rtl`` check rest on 20,000 random cycles. Static drop
per rail, with where it peaks:

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - VDD
     - VSS
   * - func
     - 108.1 mW
     - 0.99 %, 6.95 mV at (238.7, 104.0)
     - 1.65 %, 11.6 mV at (41.6, 6.5)
   * - shift
     - 39.2 mW
     - 0.52 %, 3.66 mV at (141.9, 3.5)
     - 0.99 %, 6.94 mV at (125.7, 5.4)

Of the 108 figures in each ``report.json``, every one equals that of the
earlier release runs except the seconds of the RTL simulation (4.57 against
3.95 s in func, 4.42 against 4.32 s in shift).

Project checks (``build/logs/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - utilization 62.7 % (114,253 cells 19,200 um2, macros 25,983 um2)
   * - check-chains
     - chains of 1,715 to 1,717 flops, rise group 13,724, fall group 13,731
   * - check-route
     - routed slack and markers as listed (none), every net routed
   * - check-targets
     - hold-buffer area 4.51 % of cell area (limit under 7 %), SLVT within its limit
   * - skew
     - worst 25.5 ps, limit 60 ps
   * - margins
     - internal paths keep 10 ps of setup at SS and of hold at SS and FF
   * - scan-shift
     - 16 chains shifted, 1,917 shifts, 3,225 comparisons
   * - x-check
     - no unknown control output after 1,000 core and 92 control cycles
   * - macro-power
     - all 20 macros counted at or above the specification's figure in both workloads
   * - equivalence
     - the routed netlist equals the RTL
   * - equivalence-case, equivalence-gate-case
     - both damaged netlists proved different
   * - check-pins
     - 546 pins agree across LEF, netlist, DEF and KLayout; 430 south pins in order
   * - check-views
     - every port within 2 ps of flat timing, largest 1.17 ps (``reg_rdata[28]`` hold, func SS)

Every bad case of the checks failed as it should, among them the LEF with
``index_valid`` moved three tracks and the model with a setup arc of
``pixel_valid`` 30 ps too large. Each check's log equals that of the earlier
release clone, apart from paths and times, with one exception: the
equivalence checker's diagnosis of the damaged port netlist
(``equivalence-case``) names 12,046 registers of the golden design that stayed
unknown in its trace search, where the earlier run named 3,815. The verdict,
not equivalent, is the same; the diagnosis line is not repeatable from run to
run.

The earlier release run
-----------------------

Before this run, the release figures came from two steps in one fresh clone:
``make release`` at e4b46fa built the layout, the views and the project checks
(pass), and its whole runs stopped at once because the Makefile passed
``--record`` with ``--release``, which the sign-off command refuses::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

Commit 6da4141 gives a release run ``--release`` alone. In the same clone and
build folder, moved to 6da4141, ``make signoff-func signoff-shift macro-power
RELEASE=1`` then ran both whole runs (SIGNOFF PASS, 77 and 58 minutes). The
run above replaces those two steps as the release run; its figures are the
same.

Against the README
------------------

Each figure of the README at the release commit 6da4141 (the fresh-clone run
of d71708f) against the release run. Sign-off figures are from the whole runs'
``report.json``, the others from the checks' logs. The README's release
section, written after 6da4141 from the earlier release run, gives the same
figures as the right-hand column.

.. list-table::
   :header-rows: 1

   * - Figure
     - README before
     - Release run
   * - func verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (``rebuilt`` is new, ``record`` compares instead of recording)
   * - shift verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 30 checks (as func)
   * - project checks
     - 13 of 13
     - 15 of 15 (``check-pins`` and ``check-views`` are new)
   * - setup func SS / shift SS (ps)
     - +14.6 / +63
     - +14.6 / +62.9
   * - hold SS / func FF / shift FF (ps)
     - +30.9 / +12.5 / +13.5
     - +30.9 / +12.5 / +13.5
   * - internal margins, setup / hold (ps, flow)
     - +17.9 / +14.2
     - +17.9 / +14.2
   * - unit interval x lanes
     - 1040
     - 1040
   * - synthesized / routed cells
     - 102,277 / 122,744
     - 102,277 / 122,744
   * - die area (um2)
     - 72,056
     - 72,056
   * - placed WNS / TNS at SS (ps)
     - -23.4 / -152
     - -23.41 / -151.91
   * - utilization at the floorplan
     - 62.7 %, "core 379.08 x 189.54 um"
     - 62.7 %; the check prints the outline, 379.62 x 189.81 um, and the README now gives that
   * - skew, worst (ps)
     - 25.5
     - 25.5
   * - SLVT share / hold-buffer area
     - 10.5 % / 4.51 %
     - 10.5 % / 4.51 %
   * - chains
     - 1,715 to 1,717, groups 13,724 and 13,731
     - the same, all 16 shifted
   * - IR func, VDD / VSS at power
     - 0.99 % / 1.65 % at 108.1 mW
     - 0.99 % / 1.65 % at 108.1 mW
   * - IR shift, VDD / VSS at power
     - 0.52 % / 0.99 % at 39.2 mW
     - 0.52 % / 0.99 % at 39.2 mW
   * - coverage, mutants
     - 100 %, 29/30 and 20/20
     - 100 % lines and branches, 96.7 % and 100 %
   * - bench
     - 12 runs pass
     - 17 of 17 items pass (the item count is the command's, not the runs')

Every figure that both runs report is equal. The README's core size was not a
figure of any check and is replaced by the outline that the check prints. The
time that the README's release section gave for ``make release`` (about two
and a half hours) was short: this run took 3 h 14 min, and the README now says
so.
