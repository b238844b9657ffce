Release 1.4 sign-off
====================

Release 1.4 is release 1.3's RTL and release 1.3's layout with one hold buffer
before the SRAM data input that kept under the margin in sign-off's parasitics
(``sram_input_hold.rst``). ``make ECO=4 signoff`` ran in the working checkout,
on the build folder in which releases 1.0 to 1.3 had been built (their final
DEFs byte-equal to the releases': MD5 67c649e2, c0b8a7a8, d6c868e0 and
e5799201). It ran both whole runs of ``signoff/platypus_pal_1.4.toml`` with
``--record``, one after the other at 12 threads, then the project checks. The
layout, configuration and views are those of commit 8074216; the whole runs
started there, and the project checks ran at commit c408c94, which changes
only how the Makefile names the extraction's program (``SIGNOFF_TIMER``) and
documents. Release 1.4's final DEF has MD5 64c01559.

Verdicts
--------

::

   SIGNOFF PASS platypus_pal_1.4-func: 30 passed; not applicable: antenna, levels, faults, record
   SIGNOFF PASS platypus_pal_1.4-shift: 30 passed; not applicable: antenna, levels, faults, record

The function run took 91 minutes (19:07 to 20:38 UTC on 2026-12-25), beside a
dry run of continuous integration for 84 of them; the shift run took
91 minutes (20:39 to 22:10 UTC), beside a second dry run for
most of it. Both recorded their figures in ``runs/signoff.csv`` (``record`` is
not applicable when figures are written). The release bars (``--release``)
were not run for 1.4.

The notes are those of 1.3's runs: paths through the SRAMs are estimates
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
     - +30.9 / +21.0 / +11.8
     - +30.9 / +21.0 / +13.5
   * - worst setup path at SS
     - ``index_ready`` to ``u_packer.index_data[44]``
     - ``recon_ready`` to ``u_recon_output.set_busy[0]``
   * - worst hold path at FF
     - ``scan_in[3]`` to ``u_search.g_lane[0].u_lane.index_delay[16]`` (port
       path); the worst internal one ``u_tile_loader.load_data[0]`` to
       ``u_original_s1_b0.u_macro/wd_in[0]`` at +12.2 (SRAM input, estimate)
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
   * - frozen ports, pins, pin order, outline, placement, clock tree, V7 to M9
     - 0 changes each
     - 0 changes each
   * - cells added / removed / moved, nets rerouted (goals)
     - 1 / 0 / 0, 2 (at most 1 / 0 / 0, 3)
     - the same
   * - placed cells, die area
     - 125,520; 72,056 um2
     - the same

Against release 1.3 the function run gained 2.4 ps of hold at FF: the SRAM
input at +9.4 ps now has its buffer, and the worst hold path is the
``scan_in[3]`` port path at +11.8 ps, as on 1.2. The worst internal hold path,
+12.2 ps, is the one that ``make ECO=4 margins`` reads at 12.2 ps. Setup,
power and drop are 1.3's.

Project checks
--------------

The 21 project checks of ``make signoff`` with ``ECO=4`` ran from 22:10 to
23:07 UTC at 4 threads. Every one passed (``build/eco4/logs/signoff_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - check-floorplan
     - utilization 62.7 % (114,253 cells 19,200 um2, macros 25,983 um2), release 1.0's floorplan
   * - check-chains
     - chains of 1,715 to 1,717 flops, rise group 13,726, fall group 13,731, as in 1.3
   * - check-route
     - routed slack and markers as listed (none), every net routed
   * - check-targets
     - SLVT 10.3 %; hold buffers 4.46 % of cell area (11,709 buffers on data nets, 921.7 um2)
   * - skew
     - 50.4 ps in func with the SRAM clock pins, 23.6 ps in shift, in sign-off's parasitics; the shift case and a pending row for a met group fail as they must
   * - margins
     - internal hold 12.2 ps at func FF, 13.5 at shift FF, 30.9 at SS; internal setup 26.6 ps at SS; the short-hold case, a report of other wires and release 1.3's layout (9.4 ps) fail as they must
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
     - with a BUFx4 at each input, the south edge within 1.85 ps and 76 ports pending, larger than on 1.3 (register port -15.5 / +7.4 ps, ``scan_out`` in shift -17.2 / +14.7 ps, at SS); with 60 ps edges every port within 1.19 ps
   * - check-spares
     - 114 groups, 2,736 cells, every row site covered; the spare map equals 1.2's
   * - lane-interval
     - 36 runs pass, 272 cycles at four lanes and 520 at two; release 1.2's RTL fails at four lanes
   * - register-reset-order, register-reset-order-netlist, reset-cases
     - 3 orders from X with 1,200 and 300 drawn states, every reset case with 400 drawn states

Continuous integration
----------------------

Two dry runs of ``.ci/run`` ran in fresh clones, each with its build folder
linked to a copy of the continuous-integration cache as the last landing left
it (releases 1.0 to 1.3 built, 1.4 not), with ``nice`` and an environment of
``PATH`` alone, beside the whole sign-off runs:

- at 8074216, from 19:09 to 20:33 UTC: exit 0 in 5,007 s; its ECO stage
  rebuilt release 1.4's final DEF byte for byte (MD5 64c01559), and its margin
  check failed release 1.3's layout as it must;
- at c408c94, from 20:43 to 22:05 UTC: exit 0 in 4,892 s, with the same final
  DEF (MD5 64c01559) and every must-fail case failing as it should.

Not run
-------

- The release bars: ``make release`` (``--release`` on both whole runs) was not
  run for 1.4, nor from a fresh clone.
- ``make signoff-1.3`` to ``signoff-1.0`` were not run. Their skew check fails
  for 1.0 to 1.2 at 110.9 ps, and the margin check fails for 1.3 at 9.4 ps.
- A dry run of continuous integration from an empty cache was not run for
  1.4; the one of 1.3 took 67 minutes (``release_1.3.rst``).
