Platypus-PAL release notes
==========================

Release 1.4
-----------

Release 1.4 mends one fault of release 1.3 (``eco/release_1.4/``, ``make
ECO=4``, ``signoff/platypus_pal_1.4.toml``, ``runs/sram_input_hold.rst``).
Release 1.3 kept +9.4 ps of hold at func FF at an SRAM data input
(``u_original_s1_b0``, ``wd_in[9]``), under the 10 ps that the block keeps on
internal paths for the chip; the project's margin check had read the path from
an extraction that gives the vias no resistance.

What changed for the chip:

- One ``BUFx2_ASAP7_75t_R`` before ``wd_in[9]`` of ``u_original_s1_b0``, by an
  ECO on 1.3's routed database; two nets are routed again, and no cell of 1.3
  moves. Every internal path now keeps at least 12.2 ps of hold at FF and
  30.9 ps at SS in sign-off's parasitics.
- Liberty (``eco/release_1.4/views/``): the models are written from the layout
  extracted with the kit's via resistance, as sign-off extracts it. They have
  the same 1,149 timing arcs as 1.3's, and nearly every table's values change,
  since every net's parasitics do; ``make ECO=4 check-views`` judges them
  against flat timing as before. The south edge stays within 2 ps with a BUFx4
  driver. The 76 pending north-edge and scan ports miss by more than on 1.3:
  the register-port inputs by up to -15.5 / +7.4 ps against -8.2 / +3.8, and
  ``scan_out`` in shift by up to -17.2 / +14.7 ps against -16.2 / +13.7,
  because sign-off's extraction gives each of their port nets' runs down the
  channel as one resistor. ``signoff/pending`` gives each port's figures in
  each mode, and ``check-views`` holds the port to them (see the integration
  notes). The LEF is unchanged.
- The skew, margin and view figures of 1.4 are taken in sign-off's parasitics:
  the core domain spreads over 50.4 ps at SS and 33.1 ps at FF with its SRAM
  clock pins (the same tree that read 52.8 and 35.0 ps in the flow's own
  extraction).

What did not change: the function (1.3's RTL), the outline, the pins and their
order, the LEF, the power grid, the clock tree, every cell of 1.3 and its
place, the spares, the chains and their description.

Release 1.3
-----------

Release 1.3 mends two faults of release 1.2 (``eco/release_1.3/``, ``make
ECO=3``, ``signoff/platypus_pal_1.3.toml``, ``runs/lane_interval.rst``,
``runs/sram_clocks.rst``).

What changed for the chip:

- Four lanes: with ``LANES = 4`` every unit interval is now 272 core cycles
  whatever the content, a CTU 1,088 (every second interval was 296, and up to
  357 with escapes in a unit's last rows). The packer releases a unit's memories
  early, paces the headers at 272 cycles and has deeper queues, at four lanes
  only. The block as delivered has two lanes, where the logic is that of 1.1
  and the interval stays 520 cycles.
- Skew: the core domain's skew now counts the 20 SRAM clock pins among its
  sinks. Releases 1.0 to 1.2 spread over 110.9 ps at SS by that measure. 1.3
  adds 34 delay buffers on the SRAM clock branches by an ECO on 1.2's routed
  database, which brings it to 52.8 ps at SS and 35.0 ps at FF. The SRAM clock
  pins now lead their input registers by 9 to 43 ps at SS. The buffers are new
  cells in free sites, so the base layers change once more, though no cell of
  1.2 moves. The worst hold at FF is now +9.4 ps, at an SRAM data input (+11.8
  ps on 1.2, at a ``scan_in`` port path).
- Liberty (``eco/release_1.3/views/``): the ``core_clk`` insertion arcs follow
  the later SRAM clock pins (the early one at SS from 238.0 to 290.8 ps) and the
  area grows by 4.5 um2. Compared with 1.2's SS model within 0.5 ps, no other
  arc differs.
- Documents: the interface gives reset behaviour in clock edges, the register
  access time, and the rules of register bits, commits and held outputs that
  were missing.

What did not change: the function at two lanes (1.1's RTL, proved equal to the
routed netlist), the outline, the pins and their order, the LEF, the power
grid, every cell of 1.2 and its place, the clock tree apart from the SRAM
branches, the spares, the chains and their description.

Release 1.2
-----------

Release 1.2 changes the base layers of release 1.1 once more, by an ECO on
1.1's routed database, and is meant to be the last such change
(``eco/release_1.2/``, ``make ECO=2``, ``signoff/platypus_pal_1.2.toml``,
``runs/eco_ports_spares.rst``). It moves input port buffers to their pins, so
that the Liberty models hold with the BUFx4 of the constraints on more ports,
and adds spare cells, so that a later fix can be made in the metal layers
alone.

What changed for the chip:

- Liberty (``eco/release_1.2/views/``): with a BUFx4 driving each input, every
  south-edge port (the five streams) now agrees with flat timing within 2 ps
  (it missed by up to -9.9 ps setup and +4.6 ps hold on 1.1). 76 ports still
  miss and stay pending with their figures (``eco/release_1.2/view_ports.pending``): the register-port
  and reset inputs (up to -8.2 / +3.8 ps) and ``scan_in`` (up to -7.4 / +3.8
  ps, from -18.6 / +10.2) on the north edge, whose pins stand 85 um from the
  nearest row, and ``scan_out`` in shift mode (-16.2 / +13.7 ps), which comes
  from ``scan_clk``'s port net in the clock tree. The integration notes say how
  the chip times those ports. With 60 ps edges every port stays within 2 ps.
  Correction to the notes of 1.0 and 1.1 below: their 13.6 and 13.7 ps of hold
  optimism "at ``scan_in``" were measured at ``scan_out`` in shift mode; the
  largest ``scan_in`` hold figure on 1.1 is +10.2 ps.
- Netlist: 120 input port buffers moved to the free sites nearest their pins
  (104 on the south edge, now within 0.92 um of the nearest row site's
  distance to their pins, and 16 ``scan_in`` buffers to their channel's mouth,
  86 um from the pins, from 141 um). 114 spare groups of twelve cells, each
  spare with its own tie cell, were added: 2,736 cells, 246 um2, 1.19 % of the
  standard-cell area. No cell was removed and no other cell moved; 1,920 nets
  were routed again.
- Timing and power, as the table of ``runs/eco_ports_spares.rst`` gives: setup
  at SS +16.7 ps func, hold at FF +11.8 ps func (a ``scan_in`` port path; 12.5
  on 1.1), power and static drop unchanged within 0.1 mW (estimates).

What did not change: the function (1.1's RTL), the outline, the pins and their
order, the LEF (equal to 1.0's byte for byte), the power grid, the clock tree
(cells, places and sinks; the spare flops' clocks are tied low), the chains and
their description.

Release 1.2 is commit 07126cb. Its release run, one ``make release`` from a
fresh clone of 07126cb into an empty build folder, gave SIGNOFF PASS with the
release bars for both workloads (31 checks passed, lock and record compared)
and passed all 20 project checks; it rebuilt the final DEFs of 1.0, 1.1 and 1.2
byte for byte (``runs/release_1.2.rst``).

Release 1.1
-----------

Release 1.1 mends the power-up reset fault of release 1.0 by an ECO on 1.0's
routed database, so the chip keeps 1.0's outline, pins, placement and closure.
The RTL change and the layout script are in ``eco/``, ``make ECO=1`` builds the
ECO from the database that ``make gds`` builds, and
``signoff/platypus_pal_eco.toml`` signs it off with the same limits
(``runs/eco_reset_order.rst``).

What changed for the chip:

- The reset rule of 1.0 is withdrawn. At power-up both reset pins are low from
  the time the supplies are up and can be released in either order or
  together, each after its minimum length (4 periods of its own clock).
- The control reset pin also passes a synchronizer in the core domain, and a
  core reset no longer repeats a register access that the core has already
  performed; the specification gives what each reset does to an access.
- Netlist: five cells were added (two scan flops of that synchronizer, an
  inverter, an OR2 and an AOI21) in free sites beside the register port, and
  twelve nets were routed again. 1.0 has no spare cells, so this is an
  all-layer ECO: the base layers change where the new cells stand, and M7 to
  M9 and the vias above M6 are unchanged. No cell of 1.0 moved. Chain 7 holds
  the two new flops and grows from 1,715 to 1,717 flops.
- Timing arcs: the Liberty models (``eco/views/``) add setup and hold arcs of
  ``ctrl_rst_n`` against ``core_clk``. Timing and power moved as the table of
  ``runs/eco_reset_order.rst`` gives: setup at SS +16.7 ps func and +62.9 ps
  shift, hold +12.5 ps func FF and +13.5 ps shift FF, internal hold margins
  13.7 ps (14.2 ps on 1.0), power and static drop unchanged (estimates). The
  port budgets start 2.1 ps earlier, because the SDC counts them from the core
  tree's mean arrival, which the two new sinks moved.
- The Liberty hold optimism at ``scan_in`` with a BUFx4 driver, measured again
  on 1.1 (``make ECO=1 check-views``), is up to 13.7 ps (13.6 ps on 1.0), with
  setup up to 18.6 ps pessimistic, as before.

What did not change: the outline, the pins and their order, the LEF (equal to
1.0's byte for byte), the power grid, the clock tree apart from the two new
sinks on one leaf, and every other cell's place.

Release 1.1 is commit 94ba71f. Its release run, one ``make release`` from a
fresh clone of that commit into an empty build folder (``runs/release_1.1.rst``),
gives SIGNOFF PASS for both workloads of the ECO's configuration with the
release bars: the locked limits and the record compared, nothing open, and all
19 project checks pass.

Release 1.0
-----------

Release 1.0 is the first layout of Platypus-PAL handed to chip integration. It
is commit 6da4141, whose layout is the one signed off since e99402f:
the RTL frozen at 3fc4aaa, two lanes, 122,744 routed standard cells and 20
SRAM macros in a die of 379.62 x 189.81 um, closed at 1.05 GHz.

It contains:

- the RTL, its testbench and reference model, and the four-state reset and
  scan-shift benches;
- the constraints of the func and shift modes, and the synthesis, floorplan,
  scan, clock-tree, routing and ECO scripts that rebuild the layout with
  ``make gds``;
- the hand-off views that ``make views`` builds from the routed database (GDS,
  routed netlists, abstract LEF, Liberty at SS and FF, SPEF, SDC per mode and
  corner, scan chain description, south-edge pin order), with the LEF and the
  Liberty files committed in ``views/``;
- the sign-off configuration, and ``make signoff``, which rebuilds and runs the
  whole sign-off of both workloads and every project check;
- the specification, the interface, the integration notes and the run records.

Sign-off
~~~~~~~~

Both workloads pass the whole sign-off run with the release bars (SIGNOFF
PASS under ``signoff run --release``, lock and record compared, nothing in
``signoff/pending``), and the 15 project checks of ``make signoff`` pass, on
the release layout rebuilt in one uninterrupted ``make release`` from a fresh
clone of 6da4141 into an empty build folder (11,619 s). The run and the
comparison of its figures with the README are in ``runs/release_1.0.rst``.
Setup is +14.6 ps at SS, hold +12.5 ps at FF, static drop at most 1.65 % per
rail, and the models agree with flat timing within 1.17 ps.

Known limitations
~~~~~~~~~~~~~~~~~

- Timing through the SRAMs, and the power and IR figures, rest on their
  typical-only views with a 10 % derate, so they are estimates.
- The block has 102,277 synthesized and 122,744 routed standard cells, against
  about 83,000 planned. Of these, 13,221 are inverters behind the flops'
  inverted outputs, which three attempts in synthesis could not remove without
  more cells or a placement far off its clock (``runs/inverter_recovery.rst``).
- Sign-off's DRC reads 145 of 722 windows of the layout, as the sign-off
  command samples them.
- Hold inside the block keeps 10 ps on internal paths for the chip's flat
  timing, from the loss that flat timing on this kit is known to show; it was
  not measured on a chip netlist.
- Capture mode is not timed.
- The Liberty models are judged with 60 ps edges at their inputs. With a
  BUFx4 driving each input they are up to 18.6 ps pessimistic on setup and
  13.6 ps optimistic on hold at ``scan_in``, and up to 9.9 / 4.6 ps at
  ``pixel_*`` and 8.2 / 3.8 ps at ``reg_*``, because a model pin is one
  capacitance. The chip should time those ports flat or keep that margin.
- The equivalence checker's diagnosis of a damaged netlist is not repeatable
  from run to run (the count of registers it left unknown changed between two
  release clones); its verdict was the same in both.
- The equivalence checker gives no answer for a damaged gate in the escape
  queue or in logic that acts only after a unit completes, so the damaged-gate
  case sits in the tile loader's cone.
- The write acknowledges of STATUS and COMMIT on the register port are not
  checked by the testbench. ``make register-ack`` checks them on the RTL,
  after 1.0 (see below).
- Found after 1.0: with both resets released after their own minimum lengths
  at power-up, a read-write register can hold a random value instead of its
  reset value, because the core can take the register port's unreset request
  as a write (5 of 400 drawn power-up states, ``make register-reset-order``,
  which fails). The RTL does not meet the interface's rule that both resets may
  be applied together. The chip must release ``core_rst_n`` no earlier than
  ``ctrl_rst_n`` (see the integration notes). Release 1.1 mends it.

Changes after 1.0
~~~~~~~~~~~~~~~~~

These change no view, layout or figure of the release.

- 2323853: ``make check-views`` opens each mode's SDC from the checkout. At
  6da4141 it opened the absolute path that ``make views`` recorded, so it
  stopped on a build folder that a checkout in another place had made; a
  fresh clone was not affected.
- ``make inverters`` counts the inverters behind flops in the synthesized
  netlist by what they drive, and ``make ci`` runs it. ``make equivalence``
  takes ``EQUIVALENCE_NETLIST``, so that a synthesized netlist can be proved
  before layout. The Makefile stops when ``design.json`` is missing, where it
  used to build a stand-in. The synthesis libraries and barred cells moved to
  ``tools/synth_libraries.tcl``; the netlist is byte for byte the same.
- ``make register-ack`` checks on the RTL, with the control reset released no
  later than the core reset, that every register reads its reset value, that a
  write to STATUS is ignored, that the write acknowledges of STATUS, COMMIT and
  WEIGHTS return the value held before the write, and that a requested commit
  stays pending with no traffic. A copy that decodes the COMMIT write at STATUS
  must fail. ``make ci`` and ``make signoff`` run it.
