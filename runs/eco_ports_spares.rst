Port-buffer and spare-cell ECO (release 1.2)
============================================

Cause, confirmed on the layout
------------------------------

Release 1.1's Liberty models agree with flat timing within 1.18 ps when every
input has a 60 ps edge, but not with the BUFx4 that the block's constraints put
on each input. ``make ECO=1 check-views`` on 1.1's routed layout (this
session's build of 94ba71f's layout, final DEF MD5 c0b8a7a8) gives, port by
port, model less flat differences that grow with the length of the port net
(pin to first cell, from the routed database):

- Every port over 2 ps has a port net of 70 um or more; every port with a net
  under 70 um is within 2 ps (``pixel_valid``, 70 um: -1.49 ps).
- 101 ports miss: 16 ``scan_in`` (141 um, up to -18.6 ps setup and +10.2 ps
  hold in func at SS), 23 ``pixel_data`` bits and ``pixel_last`` (86 to
  119 um, up to -9.9 / +4.6 ps), ``summary_ready`` (88 um, -4.2 ps), the
  register-port inputs and both resets (86 to 95 um, up to -8.2 / +3.8 ps), and
  in shift mode all 16 ``scan_out`` (-16.2 / +13.7 ps).
- The ``scan_out`` differences are no port-buffer effect: outputs see no
  driver. They come from ``scan_clk``'s port net, 203 um from the north pin to
  the three clock-control cells that it drives. The release notes of 1.0 and
  1.1 put the 13.7 ps hold optimism at ``scan_in``; it was measured at
  ``scan_out[9]`` in shift mode at SS. The largest ``scan_in`` hold figure is
  +10.2 ps (func SS).
- Every north pin stands over one of the 13.74 um channels between the
  north-band macros (y 105.6 to 189.6 um). Rows under 14 um were left out at
  the floorplan, and no row and no M1 rail lies above y 104.49 um, so no cell
  can stand within 85 um of a north pin.

The plan in the specification (floorplan chapter, "Port buffers and spare
cells") follows from this: move the input buffers to the free sites nearest
their pins, which brings the south edge within 2 ps, and list the north-edge
inputs and ``scan_out`` in ``signoff/pending``.

Plan and review
---------------

- Port buffers: every input port buffer that stands more than 10 um farther
  from its pin than the nearest row site moves to the free sites nearest its
  pin; clock ports, ``test_mode`` and ``scan_en`` are left out.
- Spare group: two ``SDFHx1`` scan flops, two ``INVx1``, ``BUFx2``,
  ``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1`` and
  ``XOR2x2`` (RVT), each with its own ``TIELOx1``; every input tied low, clock
  pins included; outputs open; don't-touch; off the chains and out of the tree.
- Spacing: every row site within 20 um (Manhattan) of every spare cell of one
  group, the reach of the 1.1 ECO stage.

One review of the plan, given only the plan, the specification's clocking and
floorplan sections and the integration notes, gave five findings (design review
S1 to S5). Each changed the plan or the checks before the sign-off runs; S4's
rules and S5's metal-only fix have not been tried on a layout.

The ECO stage
-------------

``make ECO=2 gds`` runs ``eco/release_1.2/ports_spares.tcl`` on release 1.1's
final database (``build/eco/results/eco.odb``), as ``make ECO=1 gds`` builds
it. The script finds rows, fill cells, ports and their buffers by query and
writes them to ``eco_layout.tsv``; ``eco/release_1.2/plan.py`` plans the moves
and the groups from that file alone; the script applies the plan, routes the
changed nets incrementally (global route, then the detailed router, which left
0 markers), puts fill back and writes the database, DEF, netlist and SPEF. No
coordinate is typed in. The first run stopped on the three unread palette bits
(no buffer), the second on a fill cell that the plan listed twice and the third
on connecting a cell already marked don't-touch; each was mended in the
script. The fourth run built the layout. The checker then found 248 row sites
more than 20 um from a group's farthest spare, because the planner measured to
a spare and its tie as one box; the planner now measures to the spare alone, as
the checker does, and gave the same groups and the same layout, byte for byte.

The moved buffers (``eco_ports.rpt``): 104 on the south edge, 85
``pixel_data``, 15 ``palette_data``, ``pixel_last``, ``pixel_valid``,
``recon_ready`` and ``summary_ready``, from up to 119 um to within 0.92 um of
the nearest row site's distance to their pins; and the 16 ``scan_in`` buffers,
from 141 um to 85.4 to 86.0 um, at their channel's mouth. 136 input buffers
already stood within 10 um of that distance and stayed. The plan placed 114
groups: 102 on the lattice and 12 more for sites that the lattice left
uncovered. Fill: 2,156 fill and decap cells taken out, 1,987 put back around the
new cells.

Goals were set in ``signoff/platypus_pal_1.2.toml`` from the plan's counts
(114 groups of 12 spares with a tie each, 120 moved buffers, each spare's tie
net and each moved buffer's two nets, with a quarter more for neighbours that
the router moves). The plan's counts come from the planner's output of the
first complete ECO run, so the goals were set before the first sign-off run
but after that layout run, not before it.

Sign-off of 1.2
---------------

``make signoff`` in the working build folder (configuration of 47ad561) ran
both whole runs of ``signoff/platypus_pal_1.2.toml`` with ``--record``:

- func, 20:51 to 22:05 UTC: SIGNOFF PASS platypus_pal_1.2-func, 30 passed;
  not applicable antenna, levels, faults and record (the run records).
- shift, 22:05 to 23:24 UTC: SIGNOFF PASS platypus_pal_1.2-shift, 30 passed,
  the same four not applicable.
- In both: ``frozen`` 11 of 11 (placement with the 120 moved buffers excepted,
  clock tree with the 228 spare flops excepted, V7 to M9 unchanged), ``goals``
  6 of 6 (cells added 2,736 of at most 2,736, removed 0 of 0, moved 120 of
  120, nets rerouted 1,920 of at most 2,010), ``rebuilt`` 3 of 3 (LEF equal to
  1.0's, Liberty of ``eco/release_1.2/views``), ``equiv``, ``rtl``,
  ``structure`` and ``crossings`` pass with the spares in the netlist.
- ``runs/signoff.csv`` holds their recorded figures for the release bars.

The project checks of ``make signoff`` each passed on the 1.2 layout in this
session, in the working build folder (``check-chains``, ``check-route``,
``check-targets``, ``skew``, ``margins``, ``check-pins``, ``check-spares``,
``equivalence``, ``equivalence-case``, ``equivalence-gate-case``) or in the CI
dry run below on the byte-equal layout (``check-floorplan``, ``scan-shift``,
``x-check``, ``register-ack``, ``check-views``, ``register-reset-order``,
``register-reset-order-netlist``, ``reset-cases``, ``x-check-netlist``).
``make signoff`` itself was stopped in its project checks to land the session,
so its one-line summary of all 20 checks was not written here; the release run
wrote it, all 20 passing (``runs/release_1.2.rst``). ``make ECO=2
macro-power`` on the two whole runs passed (all 20 macros counted at or above
the specification's figures in both workloads, and the short case fails).

1.1 against 1.2
---------------

Figures of 1.1 are from its release run (``runs/release_1.1.rst``) and, for
the model differences, from ``make ECO=1 check-views`` in this session's build
of 1.1's layout (the same final DEF); figures of 1.2 are from the whole runs
with ``--record`` of ``signoff/platypus_pal_1.2.toml`` (configuration at
47ad561, layout as built since 5c214bc) and from ``make signoff``'s project
checks with ``ECO=2`` in the same build folder. Power and drop rest on the
typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - cells added / removed / moved by the ECO (sign-off ``frozen``)
     - 5 / 0 / 0
     - 2,736 / 0 / 120
   * - nets rerouted (sign-off)
     - 12
     - 1,920
   * - setup at SS, func / shift (ps)
     - +16.7 / +62.9
     - +16.7 / +62.3
   * - setup at FF, func / shift (ps)
     - +187.4 / +222.3
     - +186.9 / +222.3
   * - hold at SS, func / shift (ps)
     - +30.9 / +30.9
     - +30.9 / +30.9
   * - hold at FF, func / shift (ps)
     - +12.5 / +13.5
     - +11.8 (``scan_in[3]``, a port path) / +13.5
   * - internal margins: setup SS; hold func SS, func FF, shift SS, shift FF (ps)
     - 17.9; 29.7, 13.7, 32.2, 13.7
     - 17.3; 29.6, 13.7, 32.2, 13.7
   * - skew: func SS / FF, shift rise and fall SS, FF (ps)
     - 25.5 / 20.9; 21.6, 19.5; 23.6, 16.7
     - 25.5 / 20.9; 21.5, 19.5; 23.6, 16.7
   * - power, func / shift (mW, estimates)
     - 108.1 / 39.2
     - 108.1 / 39.3
   * - static drop VDD / VSS, func (estimates)
     - 0.99 % / 1.65 %
     - 0.99 % / 1.65 %
   * - static drop VDD / VSS, shift (estimates)
     - 0.52 % / 0.99 %
     - 0.52 % / 0.99 %
   * - spares: groups, cells with ties, area, share of standard-cell area
     - none
     - 114, 2,736, 246.0 um2, 1.19 %
   * - standard cells placed, die area
     - 122,749; 72,056 um2
     - 125,485; 72,056 um2
   * - SLVT share; hold-buffer area (spares not counted)
     - 10.5 %; 4.51 %
     - 10.3 %; 4.46 %
   * - port budgets' clock reference, core clock at SS (early / late, ps)
     - 362.100 / 417.861
     - 362.026 / 418.018

The register nearest the mean arrival, at which the delivered SDCs anchor the
port budgets, changed between the two (another flop of the search), and its
arrival moved by at most 0.16 ps at SS and 0.43 ps at FF (227.176 / 259.094 ps
on 1.1, 226.789 / 259.527 ps on 1.2); the spares add no clock sink, and the
clock tree's cells and places are those of 1.1 (sign-off ``frozen``).

Model differences by port group, model less flat slack with a BUFx4 at each
input, largest of the group, setup / hold in ps (``make ECO=1 check-views`` and
``make ECO=2 check-views``):

.. list-table::
   :header-rows: 1

   * - Group
     - Mode and corner
     - 1.1
     - 1.2
   * - pixel
     - func SS
     - -9.91 / +4.60
     - -1.45 / -0.58
   * - palette
     - func SS
     - -1.12 / -0.59
     - -1.21 / -0.59
   * - index
     - func SS
     - -1.61 / -0.49
     - -1.61 / -0.49
   * - recon
     - func SS
     - -1.04 / +0.36
     - -1.02 / -0.55
   * - summary
     - func SS
     - -4.23 / +0.29
     - -0.86 / -0.57
   * - reg
     - func SS
     - -8.20 / +3.80
     - -8.20 / +3.80
   * - scan
     - func SS
     - -18.59 / +10.23
     - -7.37 / +3.77
   * - resets
     - func SS
     - -5.01 / -
     - -5.01 / -
   * - pixel
     - func FF
     - -7.07 / +3.20
     - -1.64 / -1.27
   * - palette
     - func FF
     - -1.44 / -1.27
     - -1.45 / -1.27
   * - index
     - func FF
     - -1.53 / -1.23
     - -1.53 / -1.24
   * - recon
     - func FF
     - -1.65 / -1.09
     - -1.65 / -1.24
   * - summary
     - func FF
     - -3.27 / +0.88
     - -1.59 / -1.27
   * - reg
     - func FF
     - -5.82 / +2.58
     - -5.82 / +2.57
   * - scan
     - func FF
     - -9.34 / +5.08
     - -4.58 / +1.89
   * - resets
     - func FF
     - -4.02 / -
     - -4.02 / -
   * - scan
     - shift SS
     - -16.19 / +13.72
     - -16.19 / +13.72
   * - scan
     - shift FF
     - -11.00 / +9.54
     - -11.01 / +9.54

Released designs rebuilt
------------------------

On the replacement build machine of this session, with an empty build folder,
``make ECO=1 gds`` from a9c4b75 rebuilt release 1.0's final DEF byte for byte
(MD5 67c649e2b3df536e1bc93739da73148f) and then release 1.1's (MD5
c0b8a7a8ca6b68ba75022b85ebc27b17), 18:21 to 18:59 UTC. ``make ECO=1 views``
and ``make ECO=1 check-views`` then passed on 1.1 (largest difference 1.18 ps
with 60 ps edges, as in its release run); that run gave the 1.1 column of the
model table above. The 1.2 stage reads 1.1's final database and leaves 1.1's
files and configuration as they were: ``eco/eco.mk``, ``eco/reset_order.*``,
``eco/views/`` and ``signoff/platypus_pal_eco.toml`` did not change, and
``make signoff-1.1`` runs 1.1's whole sign-off and checks (not run in this
session).

Continuous integration and repeatability
----------------------------------------

A dry run of ``.ci/run`` in a fresh clone of 47ad561 beside the working
checkout, with the CI cache empty, passed (exit 0) in 5,705 s, from 21:19 to
22:54 UTC, beside the two whole sign-off runs (a load of about 19 on 15 cores).
It built release 1.0's flow, 1.1's ECO and 1.2's ECO from the committed files,
and the three final DEFs equal those of the working build byte for byte (MD5
67c649e2, c0b8a7a8 and d6c868e07ace2ffe8fbc23138eaefa73 for 1.2). Its 1.2
checks passed, among them ``check-views`` (BUFx4 case judged with the 76
pending ports, 60 ps case within 2 ps, largest 1.18 ps), ``check-spares``,
``scan-shift``, the reset benches on the RTL and the routed netlist, and
``equivalence``.

Open
----

- 76 ports miss 2 ps with a BUFx4 driver and stay in ``signoff/pending``: the
  north-edge inputs, whose pins stand 85 um from the nearest row, and
  ``scan_out`` in shift mode, from ``scan_clk``'s port net in the frozen clock
  tree. A row in a north channel would need rails there (a grid change), and a
  shorter ``scan_clk`` net would move clock-tree cells; 1.2 excludes both.
- No metal-only fix has been made with the spares (design review S4 and S5).
