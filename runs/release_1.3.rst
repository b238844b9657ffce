Release 1.3 sign-off
====================

Release 1.3 is release 1.1's RTL with the four-lane patch
(``runs/lane_interval.rst``) and release 1.2's layout with delay buffers on
the SRAM clock branches (``runs/sram_clocks.rst``). ``make ECO=3 signoff`` ran
at commit e3b5633 in the working checkout, on the build folder in which
``make ci`` and the ECO's trials had built releases 1.0 to 1.2 that day (their
final DEFs byte-equal to the releases': MD5 67c649e2, c0b8a7a8 and d6c868e0).
It ran both whole runs of ``signoff/platypus_pal_1.3.toml`` with ``--record``,
one after the other at 12 threads, then the project checks. Release 1.3's
final DEF has MD5 e5799201.

Verdicts
--------

::

   SIGNOFF PASS platypus_pal_1.3-func: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS platypus_pal_1.3-shift: 30 passed; not applicable: antenna, levels, faults, record

The function run took 66 minutes (12:51 to 13:57 UTC on 2026-12-25), the
shift run 82 minutes (13:58 to 15:20 UTC). Both recorded their figures in ``runs/signoff.csv``
(``record`` is not applicable when figures are written). The release bars
(``--release``) were not run for 1.3.

The notes are those of 1.2's runs: paths through the SRAMs are estimates
(typical-only views), the DRC deck ran on 145 of the die's 722 windows
(184,860 markers in the 14 rules that stock blocks break too, not judged), and
2,550 of 85,243 compare points of the ``rtl`` check rest on 20,000 random
cycles. Mutants: 29 of 30 caught and 20 of 20 in control logic, 2 set aside
in each draw. Coverage: 1,296 of 1,296 lines and 571 of 571 branches.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off ``slack``, ``power``, ``ir``, ``frozen``, ``goals``)
     - func
     - shift
   * - setup at SS / TT / FF (ps)
     - +17.0 / +126.3 / +186.9
     - +62.3 / +170.2 / +222.3
   * - hold at SS / TT / FF (ps)
     - +30.9 / +21.0 / +9.4
     - +30.9 / +21.0 / +13.5
   * - worst setup path at SS
     - ``index_ready`` to ``u_packer.index_data[50]``
     - ``recon_ready`` to ``u_recon_output.set_busy[0]``
   * - worst hold path at FF
     - ``u_tile_loader.load_data[9]`` to ``u_original_s1_b0.u_macro/wd_in[9]``
       (SRAM input, estimate)
     - ``pair_distance[242]`` to ``distance[467]`` (lane 1 search)
   * - power (estimate)
     - 108.2 mW
     - 39.3 mW
   * - static drop VDD (estimate)
     - 0.99 %, 6.95 mV at (238.7, 104.0)
     - 0.52 %, 3.66 mV at (141.9, 3.5)
   * - static drop VSS (estimate)
     - 1.65 %, 11.6 mV at (41.6, 6.5)
     - 0.99 %, 6.94 mV at (125.7, 5.4)
   * - frozen ports, pins, pin order, outline, placement, clock tree (new buffers and SRAM pins excepted), V7 to M9
     - 0 changes each
     - 0 changes each
   * - cells added / removed / moved, nets rerouted (goals)
     - 34 / 0 / 0, 66 (at most 34 / 0 / 0, 68)
     - the same
   * - placed cells, die area
     - 125,519; 72,056 um2
     - the same

Against release 1.2 the function run lost 2.4 ps of hold at FF: the worst
hold path is now an SRAM data input of ``u_original_s1_b0``, one of the four
SRAMs whose branch takes a single BUFx12f, where 1.2's was the ``scan_in[3]``
port path at +11.8 ps. Setup at SS moved from +16.7 to +17.0 ps on the same
port path.

Project checks
--------------

The 21 project checks of ``make signoff`` with ``ECO=3`` ran from 15:21 to
15:58 UTC at 4 threads, beside a dry run of continuous integration for its
first 37 minutes. Every one passed (``build/eco3/logs/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - utilization 62.7 % (114,253 cells 19,200 um2, macros 25,983 um2), release 1.0's floorplan
   * - check-chains
     - chains of 1,715 to 1,717 flops, rise group 13,726, fall group 13,731, as in 1.2
   * - check-route
     - routed slack and markers as listed (none), every net routed
   * - check-targets
     - SLVT 10.3 %; hold buffers 4.46 % of cell area (11,708 buffers on data nets, 921.6 um2)
   * - skew
     - 52.8 ps in func with the SRAM clock pins, 23.6 ps in shift; the shift case and a pending row for a met group fail as they must
   * - margins
     - internal setup 17.3 ps at SS, internal hold 13.7 ps at FF
   * - scan-shift
     - 16 chains, 1,917 shifts, 3,223 comparisons
   * - x-check, x-check-netlist
     - no unknown control output after reset, on the RTL and on the routed netlist
   * - register-ack
     - 29 acknowledges checked
   * - macro-power
     - all 20 macros at or above the specification's figure
   * - equivalence, equivalence-case, equivalence-gate-case
     - the routed netlist equals the patched RTL; both damaged netlists are proved different
   * - check-pins
     - 546 pins, LEF, netlist, DEF and KLayout agree
   * - check-views
     - with a BUFx4 at each input, 76 ports pending as on 1.2, the rest within 2 ps; with 60 ps edges every port within 1.18 ps
   * - check-spares
     - 114 groups, 2,736 cells, every row site covered; the spare map equals 1.2's
   * - lane-interval
     - 36 runs pass, 272 cycles at four lanes and 520 at two; release 1.2's RTL fails at four lanes
   * - register-reset-order, register-reset-order-netlist, reset-cases
     - 3 orders from X with 1,200 and 300 drawn states, every reset case with 400 drawn states

Beside the sign-off, ``make ECO=3 equivalence`` with 1.2's routed netlist in
place of 1.3's (``EQUIVALENCE_NETLIST=build/eco2/results/final.v``) proved it
equal to 1.3's patched RTL, so the four-lane patch alone leaves 1.2's layout
valid.

Continuous integration
----------------------

A dry run of ``.ci/run`` in a fresh clone of e3b5633, with its build folder
linked to an empty cache, passed (exit 0) in 4,046 s, from 15:21 to 16:28 UTC,
beside the project checks above for its first 37 minutes. It rebuilt the final
DEFs of releases 1.0 to 1.3 byte for byte (67c649e2, c0b8a7a8, d6c868e0,
e5799201), and its skew, lane-interval, view and spare checks gave the figures
above.

Not run
-------

- The release bars: ``make release`` (``--release`` on both whole runs) was not
  run for 1.3, nor from a fresh clone.
- ``make signoff-1.2``, ``signoff-1.1`` and ``signoff-1.0`` were not run. Their
  skew check, which now counts the SRAM clock pins, fails at 110.9 ps.
