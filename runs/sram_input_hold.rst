SRAM input hold and sign-off's parasitics
=========================================

Release 1.3's whole sign-off run (``release_1.3.rst``) read +9.4 ps of hold at
func FF, from ``u_tile_loader.load_data[9]`` to
``u_original_s1_b0.u_macro/wd_in[9]``, an internal path under the 10 ps that
the block keeps for the chip (specification, "Margins for the chip"). The
margin check of the same layout had passed at 13.7 ps, and the SRAM clock ECO's
own table (``sram_clocks.rst``) gave that input 14.6 ps. This record covers the
cause, the check and the ECO of release 1.4. All runs are on 2026-12-25, in the
working build folder, from release 1.3's layout (final DEF MD5 e5799201).

Cause
-----

The project's timing read ``final.spef``, which the place-and-route session
(laypnr) extracts. The technology LEF gives the cut layers no resistance, and
laypnr's ``extract_parasitics`` takes none; the platform's ``setRC.tcl`` has
``set_layer_rc -via`` values (17.2 ohms a cut on V1 to V3, 11.8 on V4 and V5,
8.2 on V6 and V7, 6.3 on V8), but these serve the estimates, not the extractor.
The sign-off command extracts in openroad after setting each cut layer's
resistance from the kit (its ``parasitics/SS.tcl``). The same path in four
set-ups, on 1.3's final DEF (``report_checks -path_delay min -to
u_original_s1_b0.u_macro/wd_in[9]``, func FF):

.. list-table::
   :header-rows: 1

   * - Parasitics, timer
     - capture clock at the SRAM (ps)
     - launch clock (ps)
     - hold slack (ps)
   * - laypnr's extraction (``final.spef``), openroad
     - 241.1
     - 233.5
     - 14.3
   * - sign-off's ``FF.spef``, openroad
     - 248.0
     - 236.4
     - 9.37
   * - sign-off's ``FF.spef``, laypnr
     - \-
     - \-
     - 9.66
   * - the sign-off command
     - 248.0
     - 236.4
     - 9.4

The SRAM clock branch runs through the clock gate, the branch's delay buffer
and many vias up to the clock routing layers, so it gains most from the cut
resistance: 7 ps at the capture pin against 3 ps at the launching flop.

``scripts/extract.tcl`` reads the final DEF in openroad, sets the kit's cut
resistances from ``setRC.tcl`` (``scripts/via_resistance.tcl``) and extracts
with the platform's rules. On 1.3's final DEF its SPEF equals sign-off's
``FF.spef`` byte for byte below the header (``diff`` of the two without their
first 12 lines is empty). The same script under laypnr gave the vias no
resistance again, and sourcing ``setRC.tcl`` there gave yet other segments, so
the extraction runs in openroad.

With sign-off's parasitics, ``scripts/margin_paths.tcl`` in openroad read the
1.3 layout as follows (internal paths; ``make ECO=4 margins``'s case on 1.3
repeats the func FF row):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - worst internal hold (ps)
     - next
   * - func FF
     - 9.4 (``wd_in[9]`` of ``u_original_s1_b0``)
     - 12.2 (``wd_in[0]`` of the same SRAM), then 13.5
   * - shift FF
     - 13.5
     - 13.6
   * - func SS, shift SS
     - 30.9 (none under 30 ps)
     -

Only one endpoint lay under the ECO margin of 12 ps. The core-domain skew in
sign-off's parasitics reads 50.4 ps at SS and 33.1 ps at FF with the SRAM clock
pins (52.8 and 35.0 in laypnr's extraction), so the skew target was never at
risk.

The check
---------

``make margins`` now extracts the final DEF with ``scripts/extract.tcl`` and
times it in openroad, one mode and corner a session, four sessions side by
side (each takes one core, about five minutes at 125,520 cells). The reports
are headed ``extracted wires, kit via resistance``, and ``check_margins.py``
fails a report with any other heading. Besides the committed short-hold case,
two cases must fail: the func FF report with its heading cut back to
``extracted wires``, and, with ``ECO=4``, release 1.3's layout, which fails with
``FAIL hold in func at FF: internal paths at 9.4 ps, margin 10 ps``.
``make ECO=3 margins`` judges the same layout and so fails too; it was not run
on its own.

The ECO
-------

``eco/release_1.4/hold_buffers.tcl`` runs on a copy of 1.3's routed database
(``make ECO=4 eco``, 8 threads, 18:19 to 18:46 UTC, with the four timing
sessions one after the other; the committed stage runs them side by side). The
stage extracts 1.3's DEF, writes every internal hold path under 30 ps in each
mode and corner, and puts one ``BUFx2_ASAP7_75t_R`` (the cell of the earlier
hold repairs) before each endpoint under ``ECO_HOLD_MARGIN`` = 12 ps:

::

   u_original_s1_b0.u_macro/wd_in[9]    9.4  eco_hold_028963

The buffer was placed 2 um outside the macro edge at the pin and legalized
alone (every other cell locked) at (18.738, 63.180) um. The fill was taken out
and put back. Two nets changed (``_035724_`` and the buffer's output), the
router left no marker and no net without wires, and no cell of 1.3 moved or
changed master. The stage extracts ``final.spef`` with ``scripts/extract.tcl``, so
the skew check, the views and their check read sign-off's parasitics for 1.4.
Final DEF MD5 64c01559.

Result (``make ECO=4 gds margins skew``, 18:47 to 19:08 UTC, and
``make ECO=4 views``):

.. list-table::
   :header-rows: 1

   * - Check
     - 1.3 as released (sign-off's parasitics)
     - 1.4
   * - internal hold, func FF
     - 9.4
     - 12.2
   * - internal hold, shift FF
     - 13.5
     - 13.5
   * - internal hold, SS
     - 30.9
     - 30.9
   * - internal setup, func SS
     - 26.6
     - 26.6
   * - core skew with SRAM pins, SS / FF
     - 50.4 / 33.1
     - 50.4 / 33.1

The Liberty models of 1.4 follow sign-off's parasitics, so release 1.4 commits
its own views (``eco/release_1.4/views``); the LEF is unchanged. The whole
sign-off runs are in ``release_1.4.rst``.

Not covered
-----------

- The stages of releases 1.0 to 1.3 extract in laypnr, without the cut
  resistance; their reports (``eco_summary.rpt``, the SRAM clock ECO's plan)
  read via-rich paths a few ps fast. They are frozen and left as they are;
  release 1.4's stage judges every internal endpoint again in sign-off's
  parasitics.
- The skew report keeps its heading ``extracted wires``, since
  ``scripts/clock_skew.tcl`` is an input of the frozen stages; for 1.4 it reads
  the stage's ``final.spef``, which is sign-off's extraction.
- The SRAM figures rest on the typical-only SRAM views and are estimates.
