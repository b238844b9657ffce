SRAM clock branches
===================

Judged with the SRAM clock pins as sinks of the core domain, release 1.2's
clock tree spreads over 110.9 ps at SS (59.9 ps at FF) against 60 ps. The
registers arrive at 378.9 to 404.4 ps at SS and the SRAM clock pins at 293.5
to 330.9 ps, because the tree builder brings each SRAM branch at least 50 ps
ahead for the SRAMs' hold. Sign-off timing of 1.2's layout, one corner a
session, left room to shrink that lead: the 2,472 SRAM inputs keep 27.1 ps of
hold or more at FF (69 of them under 40 ps), and the paths from the SRAM
outputs keep 249.6 ps of setup at SS.

Fix
---

``eco/release_1.3/sram_clocks.tcl`` runs on a copy of 1.2's routed database. It
takes the SRAM arrivals and the latest register from the skew report of 1.2's
layout in func at SS, and aims every SRAM at 8 ps inside the window, 352.4 ps.
Between each SRAM's clock gate and its macro it puts one BUFx12f where the
branch needs at most 24 ps, and otherwise a chain of BUFx4f, from a model of
50 ps for the first and 23 ps for each further one. Both cells are RVT. The
buffers take free sites beside the clock gate, and only the changed nets are
routed again. ``make ECO=3`` runs it after building 1.2's layout.

Trials
------

The first three rows ran the same stage with other settings in the working
build folder. Skew and hold come from single-corner sessions on the routed and
extracted layout (``scripts/clock_skew.tcl`` and a report of the SRAM inputs'
worst hold).

.. list-table::
   :header-rows: 1

   * - Run
     - Buffers
     - SRAM clock pins at SS (ps)
     - Core skew SS / FF (ps)
     - SRAM input hold at FF, worst (ps)
   * - release 1.2
     - 0
     - 293.5 to 330.9
     - 110.9 / 59.9
     - 27.1
   * - 14 ps a BUFx4f, 15 ps margin: 3 to 5 on each branch
     - 91
     - 420.6 to 446.4
     - 67.5 / 35.8
     - -19.8
   * - 40 then 25 ps a BUFx4f, 8 ps margin: 1 or 2
     - 36
     - 368.7 to 378.6
     - 35.7 / 28.4
     - 4.4 (11 inputs under 10)
   * - as above, one SLVT BUFx12f on the four near branches
     - 34
     - 340.7 to 378.5
     - 63.7 / 35.1
     - 16.3
   * - release 1.3: one RVT BUFx12f on the near branches
     - 34
     - 351.6 to 378.5
     - 52.8 / 35.0
     - 14.6

The trials give the stage delays of the model. One BUFx4f on a near branch
added 47 ps at SS and 21 ps at FF, two on a far branch 71 to 79 ps and 25 to
35 ps. The SLVT BUFx12f added 11 ps at SS and 8.5 ps at FF, the RVT one 22 ps
and 12 ps. The RVT cell gives the most delay at SS for each picosecond at FF,
where the SRAM inputs' hold is decided.

Result
------

The ECO added 34 buffers, removed 56 fill cells and put fill back, changed 54
nets and left no router marker. ``make ECO=3 skew`` gives 52.8 ps at SS and
35.0 ps at FF for the core domain with its SRAMs; the SRAM clock pins now lead
their input registers by 9.4 to 42.5 ps at SS and 10.9 to 22.4 ps at FF. The
shift groups are unchanged (21.5 and 19.5 ps at SS, 23.6 and 16.7 ps at FF).
``make ECO=3 margins`` still passes, with internal setup at 17.3 ps at SS and
internal hold at 13.7 ps at FF. The Liberty models' ``core_clk`` insertion arcs
follow the later SRAM pins, so release 1.3 commits its own views. A frozen-only
sign-off run passed 11 of 11 items with 34 cells added and 66 nets rerouted.
The whole sign-off runs are in ``release_1.3.rst``.

Not covered
-----------

- The model's stage delays hold for this database. Another layout needs trial
  runs again.
- The SRAM figures rest on the typical-only SRAM views and are estimates.
