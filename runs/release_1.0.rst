Release 1.0 run
===============

Release 1.0 is commit 6da4141. Its layout is the one built since e99402f (the
final DEF has the same MD5, 67c649e2b3df536e1bc93739da73148f, as the layout of
every sign-off run since).

How it ran
----------

The run was made in a fresh clone in an empty build folder, on 15 cores, with
the CI check of e4b46fa running beside step 1 for 25 minutes.

1. ``make release`` at e4b46fa. Synthesis, the layout stages through the ECO
   and the GDS took 16 minutes, ``make views`` 2.5 minutes, and the project
   checks 23 minutes. Both whole runs stopped at once::

      SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

   The Makefile passed ``--record`` and ``--release`` together. Commit 6da4141
   gives a release run ``--release`` alone, so that it compares its figures
   with ``runs/signoff.csv`` instead of writing them. Nothing else changed.

2. In the same clone, moved to 6da4141 and with the same build folder,
   ``make signoff-func signoff-shift macro-power RELEASE=1`` ran both whole
   runs with the release bars, then the SRAM power check on them. The layout,
   the views and the checks' results were not rebuilt, since none of their
   inputs had changed.

Nothing was run between the two steps, so the project checks of step 1 and the
whole runs of step 2 judge the same GDS, netlist and views. What did not run
is one uninterrupted ``make signoff`` at 6da4141, whose whole runs would record
rather than compare.

Verdicts
--------

Both whole runs passed with the release bars (``report.json`` has ``release``
true), the lock compared and the figures held to ``runs/signoff.csv``::

   PASS  rebuilt      3 of 3 items passed, 3 s
   PASS  slack        33 of 33 items passed, 901 s
   PASS  drc          3 of 3 items passed, 2911 s
   PASS  ir           2 of 2 items passed, 2973 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS platypus_pal-func: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS platypus_pal-shift: 30 passed; not applicable: frozen, antenna, levels, faults

The function run took 77 minutes and the shift run 58, at 12 threads. Their
notes are those of the earlier whole runs: paths through the SRAMs are
estimates (typical-only views), the DRC deck ran on 145 of the die's 722
windows, and 2,556 of 85,237 compare points of the ``rtl`` check rest on
20,000 random cycles.

Project checks (``build/logs/signoff_summary.txt`` of step 1, with
``macro-power`` from step 2):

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
``pixel_valid`` 30 ps too large.

Against the README
------------------

Each figure of the README before the release (the fresh-clone run of d71708f)
against the release run. Sign-off figures are from the whole runs'
``report.json``, the others from the checks' logs.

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
figure of any check and is replaced by the outline that the check prints.
