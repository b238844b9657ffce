Platypus-PAL integration notes
==============================

Platypus-PAL is one flat ASAP7 block, ``platypus_pal``, of 379.62 x 189.81 um
(72,056 um2) with 20 SRAM macros, clocked at 1.05 GHz. The chip places one
instance in each of its eight encode pipes. This manual gives what the chip
needs to place, route, time, test and supply an instance. Figures come from
release 1.0's release run named in the README, on the layout that ``make gds``
builds, unless a section names release 1.1, 1.2, 1.3 or 1.4.

Views
-----

``make views`` writes every view from the routed database into
``build/views/``. The LEF and the two Liberty files are small and are committed
in ``views/``. The sign-off run rebuilds them and compares them with the
committed copies. ``make ECO=1 views`` writes the views of release 1.1 from the
ECO's routed database into ``build/eco/views/``. Its LEF equals 1.0's, since
outline and pins are frozen, and its Liberty files, which add the arcs of
``ctrl_rst_n`` to ``core_clk``, are committed in ``eco/views/``. The figures
of this manual were measured on release 1.0. On release 1.1 the model
differences and the clock latencies move by at most 0.1 ps (``make ECO=1
check-views`` and ``make ECO=1 skew``), and the Resets section gives what
differs. ``make ECO=2 views`` writes the views of release 1.2 into
``build/eco2/views/``: the LEF is again 1.0's, and the Liberty files, which
follow the input port buffers moved to their pins, are committed in
``eco/release_1.2/views/``. Release 1.2 also has spare cells; their map and use
are in "Spare cells" below. ``make ECO=3 views`` writes the views of release 1.3
into ``build/eco3/views/``: the LEF is again 1.0's, and the Liberty files,
whose ``core_clk`` insertion arcs follow the later SRAM clock pins, are
committed in ``eco/release_1.3/views/``. ``make ECO=4 views`` writes the views
of release 1.4 into ``build/eco4/views/``: the LEF is again 1.0's, and the
Liberty files, written from the layout in sign-off's parasitics (the kit's via
resistance), are committed in ``eco/release_1.4/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File under ``build/views/``
     - Committed
   * - GDS, as sign-off reads it
     - ``gds/platypus_pal.gds``
     - no
   * - routed netlist, without and with physical cells
     - ``netlist/platypus_pal.v``, ``netlist/platypus_pal_physical.v``
     - no
   * - abstract
     - ``lef/platypus_pal.lef``
     - ``views/platypus_pal.lef``
   * - timing models, func with the scan ports' shift arcs
     - ``lib/platypus_pal_SS.lib``, ``lib/platypus_pal_FF.lib``
     - ``views/platypus_pal_SS.lib``, ``views/platypus_pal_FF.lib``
   * - parasitics
     - ``spef/platypus_pal_SS.spef``, ``spef/platypus_pal_FF.spef``
     - no
   * - constraints, per mode and corner
     - ``sdc/platypus_pal_MODE_CORNER.sdc``
     - no
   * - scan chain description
     - ``scan/platypus_pal_chains.txt``
     - no
   * - south-edge pin order
     - ``pins/platypus_pal_south_pins.txt``
     - no

The corners are SS (0.63 V, 100 C) and FF (0.77 V, 0 C) of the kit's
libraries, with the kit's single set of extraction rules for both, so the two
SPEF files hold the same extraction. The SRAMs have a typical view only, which
every corner uses with a 10 % derate, so every arc that passes an SRAM is an
estimate.

The delivered SDCs are self-contained. Port budgets in the design's own SDC
count from the mean clock arrival at the block's registers, which differs by
corner, so each mode has one file per corner with that corner's latency written
as a number.

``make check-views`` times a harness with one instance twice at each corner,
with the Liberty model and flat with the routed netlist and its SPEF, and
compares every port's setup and hold slack. ``make check-pins`` holds the LEF,
the netlist, the DEF and the pin-order file to each other.

The check is judged with an edge of 60 ps at every harness input, the slew at
which the models are characterized without a driver. The models then agree
with flat timing within the stated 2 ps on every port, which allows twice the
rounding and table interpolation of a model written from the routed block and
is a fifth of the block's 10 ps margin. Largest difference of each port group,
model less flat, in ps (setup / hold), from ``make check-views`` in the
release run (``runs/release_1.0.rst``):

.. list-table::
   :header-rows: 1

   * - Group
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - pixel
     - +0.71 / -0.57
     - +0.54 / -0.38
     -
     -
   * - palette
     - -0.82 / -0.86
     - -0.53 / -0.33
     -
     -
   * - index
     - -0.62 / -0.95
     - -0.26 / -0.68
     -
     -
   * - recon
     - +0.70 / -0.91
     - +0.27 / -0.61
     -
     -
   * - summary
     - +0.31 / -0.89
     - +0.21 / -0.61
     -
     -
   * - reg
     - -0.76 / -1.17
     - +0.53 / -0.55
     -
     -
   * - scan
     - +0.91 / -1.00
     - +0.46 / -0.59
     - +0.65 / -0.52
     - +0.52 / -0.25
   * - resets (no hold check)
     - +0.90 / -
     - +0.61 / -
     -
     -

With the BUFx4 of the block's constraints driving each input, the same check
shows where a Liberty pin, which is one capacitance, differs from flat timing,
which sees the port net's resistance shield part of it from the driver. The
difference grows with the length of the port net; release 1.2 moved the input
port buffers to the free sites nearest their pins, and from 1.2 on
``check-views`` judges this case too. On release 1.4 (``make ECO=4
check-views``, models and flat timing both in sign-off's parasitics) every port
of the south edge (pixel, palette, index, reconstruction and summary streams)
is within 2 ps with the driver (largest -1.85 ps). 76 ports miss, and
``signoff/pending`` gives each with its figures (model less flat, in ps, the
worst of SS and FF in each mode, all at SS), to which ``check-views`` holds
it:

- the 42 register-port inputs, in func mode: setup -3.2 to -15.5 ps
  (pessimistic), and hold up to +7.4 ps (optimistic) on 36 of them;
- ``core_rst_n`` and ``ctrl_rst_n``, in func mode: setup -5.4 and -2.4 ps;
- ``scan_in``: setup up to -10.8 ps in func mode and up to +10.0 ps
  (optimistic) in shift mode; hold up to +5.4 ps (optimistic) in func mode
  and up to -14.2 ps in shift mode;
- ``scan_out``, in shift mode: setup -9.9 to -17.2 ps and hold +8.5 to
  +14.7 ps (optimistic).

The first three come from the floorplan: every north pin stands over a
13.74 um channel between macros, and rows start only at the channel's mouth,
85 um below the edge, so no buffer can stand nearer its pin. The fourth comes
from ``scan_clk``'s port net, 203 um long to the clock-control cells of the
clock tree. In sign-off's extraction each of these nets' run down the channel
is one resistor of 654 to 2,604 ohm with 30 to 87 % of the net's capacitance
beyond it; with the finer pieces of the flow's own extraction of the same
wires, the register-port figures are about half as large
(``runs/port_model_rows.rst``).
The chip should time the north-edge inputs and the scan ports flat, or keep
those margins on them when it uses the models. The models of releases 1.0 to
1.3 keep the figures of their own release notes; those of 1.2 and 1.3 are
listed port by port in ``eco/release_1.2/view_ports.pending`` and
``eco/release_1.3/view_ports.pending``.

Three figures of the timing-model writer are corrected when the files are
merged: clock-to-output and clock-tree arcs
carry the block's 5 % derate, the setup arcs of the two reset ports hold the
whole bounded path to the synchronizer, and the setup tables follow the input
slew as flat timing does. Reading the block flat with ``read_spef -path`` leaves
its port nets lumped, so the harness reads those nets again as nets of the top.
A chip timing its eight instances flat needs the same, or a SPEF of its own
that covers the block's port nets.

Ports
-----

Every signal pin is on M5, 0.042 um inside the south edge (y = 0.042) or the
north edge (y = 189.768). The budgets are the outside share of the period, and
the chip must meet them with a BUFx4 driving each input and 4 fF on each output,
as the block was closed with. Positions are the pin centres in um from the
block's lower left corner; a bus runs from bit 0 at the first position to its
highest bit at the last.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Edge
     - Position x (um)
     - Budget
   * - ``pixel_valid``, ``pixel_last``
     - 1, 1
     - in
     - south
     - 4.428, 5.244
     - 380 ps in
   * - ``pixel_data``
     - 128
     - in
     - south
     - 6.060 to 111.084
     - 380 ps in
   * - ``pixel_ready``
     - 1
     - out
     - south
     - 111.948
     - 380 ps out
   * - ``palette_valid``, ``palette_last``
     - 1, 1
     - in
     - south
     - 116.748, 117.564
     - 430 ps in
   * - ``palette_data``
     - 64
     - in
     - south
     - 118.428 to 170.508
     - 430 ps in
   * - ``palette_ready``
     - 1
     - out
     - south
     - 171.324
     - 430 ps out
   * - ``index_valid``, ``index_last``
     - 1, 1
     - out
     - south
     - 176.172, 176.988
     - 475 ps out
   * - ``index_data``
     - 64
     - out
     - south
     - 177.804 to 229.932
     - 475 ps out
   * - ``index_ready``
     - 1
     - in
     - south
     - 230.748
     - 475 ps in
   * - ``recon_valid``, ``recon_last``
     - 1, 1
     - out
     - south
     - 235.596, 236.412
     - 430 ps out
   * - ``recon_data``
     - 128
     - out
     - south
     - 237.228 to 342.252
     - 430 ps out
   * - ``recon_ready``
     - 1
     - in
     - south
     - 343.068
     - 430 ps in
   * - ``summary_valid``
     - 1
     - out
     - south
     - 347.916
     - 380 ps out
   * - ``summary_data``
     - 32
     - out
     - south
     - 348.732 to 374.364
     - 380 ps out
   * - ``summary_ready``
     - 1
     - in
     - south
     - 375.228
     - 380 ps in
   * - ``core_clk``, ``core_rst_n``, ``ctrl_clk``, ``ctrl_rst_n``
     - 1 each
     - in
     - north
     - 118.044, 118.236, 118.428, 118.620
     - clocks; resets see Resets
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - 1 each
     - in
     - north
     - 118.812, 119.004, 119.196
     - held by case in each mode
   * - ``reg_req``, ``reg_write``
     - 1, 1
     - in
     - north
     - 159.036, 159.228
     - 4 ns in (ctrl_clk)
   * - ``reg_addr``
     - 8
     - in
     - north
     - 159.420 to 160.764
     - 4 ns in (ctrl_clk)
   * - ``reg_wdata``
     - 32
     - in
     - north
     - 160.956 to 166.908
     - 4 ns in (ctrl_clk)
   * - ``reg_ack``
     - 1
     - out
     - north
     - 167.100
     - 4 ns out (ctrl_clk)
   * - ``reg_rdata``
     - 32
     - out
     - north
     - 167.292 to 173.244
     - 4 ns out (ctrl_clk)
   * - ``scan_in``
     - 16
     - in
     - north
     - 210.684 to 213.564
     - 2.0 ns in (scan_clk, shift); 476 ps in func
   * - ``scan_out``
     - 16
     - out
     - north
     - 213.756 to 216.636
     - 2.0 ns out (scan_clk, shift); 476 ps out func

The south edge carries the five streams west to east: pixel, palette, index,
reconstruction, summary. Within each, the neighbour meets valid, last, data
from bit 0 upwards and ready, in that order from west to east, on M5 tracks
0.816 or 0.864 um apart, with about 4.8 um between two streams. This is the order of ``flow/pin_order.txt``, and
``pins/platypus_pal_south_pins.txt`` lists each pin with its position.

Every output of the five streams and of the register port is driven straight
from a register placed at its pin. ``pixel_ready``, ``palette_ready`` and the
three inputs ``index_ready``, ``recon_ready`` and ``summary_ready`` are the
backward handshakes, and their budgets are those of their interface. In
shift, every functional port is held by the tester and timed against scan_clk
with 2.0 ns outside.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
     - Uncertainty setup / hold
   * - core
     - ``core_clk``
     - 952 ps
     - func
     - 30 / 8 ps
   * - control
     - ``ctrl_clk``
     - 10 ns, asynchronous to core
     - func
     - 30 / 8 ps
   * - shift
     - ``scan_clk``
     - 5 ns
     - shift
     - 30 / 8 ps

The clock control selects each root with ``test_mode``: with it low the core
roots ``core_clock_rise`` and ``core_clock_fall`` carry ``core_clk`` and the
control root carries ``ctrl_clk``. With it high the rise and control roots
carry ``scan_clk`` and the fall root carries it inverted. The trees were built
to one latency target and routed. Insertion delays from the clock pin to the
registers, midway between early and late arrival, on the routed layout:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Rise root min / mean / max (ps)
     - Fall root (ps)
     - Control root (ps)
     - Skew, judged group (ps)
   * - func, SS
     - 384.1 / 393.3 / 404.4
     - 378.9 / 386.8 / 398.4
     - 394.2 / 395.2 / 396.1
     - 25.5 (core)
   * - func, FF
     - 237.5 / 245.6 / 254.8
     - 234.0 / 240.8 / 250.6
     - 231.4 / 232.2 / 233.2
     - 20.9 (core)
   * - shift, SS
     - 410.8 / 420.0 / 431.1
     - 455.7 / 463.5 / 475.1
     - 409.5 / 410.5 / 411.4
     - 21.5 (rise), 19.5 (fall)
   * - shift, FF
     - 245.4 / 253.4 / 262.7
     - 266.9 / 273.7 / 283.6
     - 239.1 / 240.0 / 240.9
     - 23.6 (rise), 16.7 (fall)

The chip balances its own registers to the mean arrival at the block's
registers, which is also where the delivered SDCs count the port budgets from:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - FF (ps)
   * - ``core_clk``
     - 390.0
     - 243.1
   * - ``ctrl_clk``
     - 395.2
     - 232.2
   * - ``scan_clk``, rising edge
     - 419.9
     - 253.4

The Liberty models give each clock pin's insertion delay as clock-tree-path
arcs, early and late with the derate.

The SRAM clocks are scheduled early against the registers that drive them, so
that the SRAMs' 55 ps hold needs few buffers. On the routed layout of release
1.4, in sign-off's parasitics, each SRAM's clock pin leads the mean arrival at
its input registers by 8 to 38 ps at SS and 7 to 19 ps at FF in func, and every
sink of the core domain, SRAM clock pins included, arrives within 50.4 ps at SS
and 33.1 ps at FF (``make ECO=4 skew``). Releases 1.0 to 1.2 lead by 54 to 100
ps at SS, which spreads the core domain over 110.9 ps. The SRAM clocks are gated off when a
macro is not accessed, and always in shift.

In shift, the rise group (chains 0 to 7, the rise root and the control root)
shifts on the rising edge of ``scan_clk``, and the fall group (chains 8 to 15)
on its falling edge, through the fall root's inversion. No chain crosses from
one group to the other, so no shift path runs between the groups. The fall
group's mean insertion is 43 ps (SS) and 20 ps (FF) later than the rise
group's. The tester sees each ``scan_out`` change after the edge of its group:
a rise-group chain after the rising edge, a fall-group chain after the falling
edge.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and asynchronous at the pins.
Each is synchronized in its own domain by two flops and applied synchronously.
Each must be held low for at least 4 periods of its own clock (3.81 ns and 40
ns), at any phase. The block sees a reset 2 or 3 cycles after the pin falls and
leaves it within 3 cycles after the pin rises. The SDC bounds each pin's path
to its synchronizers by one core period (952 ps in func, one shift period in
shift) with no hold check. What a reset clears is given in the specification.

Release 1.1 also synchronizes ``ctrl_rst_n`` in the core domain, and the core
takes no register request while that synchronizer reads the pin low. At
power-up both pins must be low from the time the supplies are up. They can then
be released in either order or together, each after its minimum length, and
every register reads its reset value. Later, either reset can be applied alone
or both together, in any cycle. The Liberty models of 1.1 therefore have setup
and hold arcs of ``ctrl_rst_n`` against ``core_clk`` as well as ``ctrl_clk``.

Release 1.0 needs a stricter rule at power-up: the chip must release
``core_rst_n`` no earlier than ``ctrl_rst_n``, with both held low for at least 4
control cycles (40 ns). There the register port's request reaches the core
through a synchronizer without reset, and its address and data are held without
reset. If the core leaves reset before the control reset has cleared the
request, the core can take the power-up contents as a write, and a read-write
register then holds a random value instead of its reset value (5 of 400 drawn
power-up states of the RTL, ``runs/reset_order.rst``). A later reset of either
domain alone is not affected, since the request is then in a known state.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks running
     - Signed off
   * - func
     - 0
     - 0
     - ``core_clk``, ``ctrl_clk``; ``scan_clk`` held low
     - yes
   * - shift
     - 1
     - 1
     - ``scan_clk``; ``core_clk`` and ``ctrl_clk`` held low
     - yes
   * - capture
     - 1
     - 0
     - ``scan_clk`` pulses
     - no, see Test

Test
----

Every register is a scan flop on one of 16 chains, ``scan_in[n]`` to
``scan_out[n]``. Chains 0 to 7 form the rise group and chains 8 to 15 the fall
group. The chains hold 1,715 to 1,717 flops each (13,724 in the rise group and
13,731 in the fall group).

To shift, the tester sets ``test_mode`` and ``scan_en`` high, holds
``core_clk`` and ``ctrl_clk`` low and pulses ``scan_clk`` at up to 200 MHz. The
shift SDC times every scan port against the rising edge of ``scan_clk``, taken
at the registers' mean arrival, for both groups. The tester changes
``scan_in`` between a rising edge and 2.0 ns after it, and the block holds
``scan_out`` stable from 2.0 ns before the next rising edge until that edge. A fall-group chain takes ``scan_in`` on the falling edge between. All
SRAMs are disabled and their clocks stopped while ``scan_en`` is high. A full
load takes 1,717 cycles.

To capture, the tester drops ``scan_en`` with ``test_mode`` still high and pulses
``scan_clk``. Capture is not a signed-off mode. Its paths are the functional
ones under the shift clock trees, with a 5 ns period against the 952 ps they
meet in func, and paths between the groups have half a period. Hold inside one
group is that of func under the same tree below the root multiplexer, which
was not timed separately.

ASAP7's scan flop has only an inverted output, so the value inverts at every
scan stage. ``scan/platypus_pal_chains.txt`` lists each chain's ports, group,
length, inversion parity (whether ``scan_out`` gives the bit shifted in or its
complement after the chain's length in cycles) and its flops in order from
``scan_in`` with their names in the routed netlist. A flop's own stored value
is the complement of the bit on its ``SI`` when the number of stages before it
is odd. Synchronizer stages are stitched consecutively, and no chain ends on a
first stage.

``make scan-shift`` shifts every chain on the routed netlist in the simulator
and checks each chain's length and parity against the description.

Power
-----

Supply enters only from the bump array over the block: VDD bumps on a 50 um
square pitch starting 25 um from the block's lower left corner, and VSS bumps on
the same pitch offset by 25 um in x and y. M8 and M9 carry supply only. The
block's grid runs M1 rails, M5, M6 and M7 straps, and M8 and M9 straps of
1.6 um on a 10 um pitch. The LEF gives the VDD and VSS pins as the M9 strap
metal under each 16 um bump pad, and the rest of the block's M8 and M9 supply
metal as obstruction, so the chip's grid lands on the pads and nowhere else.

.. list-table::
   :header-rows: 1

   * - Workload
     - Power (mW)
     - VDD drop
     - VSS drop
     - Where it peaks
   * - func: noise content, every pixel escapes, every SRAM active
     - 108.1
     - 0.99 % (6.9 mV)
     - 1.65 % (11.6 mV)
     - VDD at (238.7, 104.0) um in the logic band under the reconstructed
       CTU's pairs; VSS at (41.6, 6.5) um at the south-west edge
   * - shift: random fill through all 16 chains at 200 MHz
     - 39.2
     - 0.52 % (3.6 mV)
     - 0.99 % (6.9 mV)
     - both along the south edge near x = 125 to 142 um

The limit is 2.4 % per rail at each workload's power (3 % at 1.25 times that
power). Power is at the typical corner with the workload's simulated activity.
The SRAMs count as the specification sets: an active 256x128 macro 3.0 mW, a
256x32 1.5 mW and an idle macro 0.1 mW. The sign-off adds to the macro's own
Liberty power the difference to that figure, or nothing where the Liberty alone
exceeds it. The SRAM power is therefore from those figures, and the drop and
power figures are estimates.

Spare cells
-----------

Release 1.2 holds 114 spare groups for later metal-only fixes, placed as the
specification's floorplan chapter ("Port buffers and spare cells") plans them.
Each group has two ``SDFHx1`` scan flops, two ``INVx1``, a ``BUFx2``,
``NAND2x1``, ``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1`` and
``XOR2x2``, all RVT, and every spare has its own ``TIELOx1`` beside it that
ties all its inputs low, clock pins included; outputs are open. Every row site
is within 20 um (Manhattan, to the cell's outline) of every spare of one group.
The spares are in no logic cone, on no scan chain and in no clock tree, and
carry the database's don't-touch mark. Instances are named
``spare_NNN_ROLE`` and ``spare_NNN_ROLE_tie``.

The spare map, ``eco/release_1.2/spares.tsv``, gives each spare's and tie's
group, instance, cell and lower-left corner in um; the ECO stage writes it, and
``make ECO=2 check-spares`` compares the committed copy with the built one and
measures the groups against the plan (count and content, ties, chains,
spacing).

A metal-only fix takes its cells from the group nearest the change: it
disconnects their inputs from their ties (the ties stay, outputs open) and
wires them in on M1 to M7, leaving cells, fill and the base layers as they are,
which sign-off's ``[frozen]`` ``base_layers`` checks. A constant 1 comes from a
spare inverter on its tie. A spare flop that joins the design takes its clock
from an ungated leaf of its own root, ``scan_en``'s buffered net on ``SE``, and
the shortest chain of its group (the rise group has room for 10 flops and the
fall group for 5 before a chain passes 1,717); that fix changes the clock sinks
and the chain description and says so in its own sign-off. No such fix has been
made on 1.2 yet.

Known risks
-----------

**Error-feedback loop under the palette broadcast.** Each lane interleaves
eight rows, so a row's loop from pixel plus carried error through the search,
quantizer and reconstruction back to the error has eight cycles, each a
pipeline stage. The broadcast palette is copied into each lane's own
registers at that lane's switch, so the comparators read local registers. The
worst internal setup path at SS is inside a lane's search (+17.9 ps in the
flow's timing, ``make margins``), and the block meets setup at +14.6 ps at SS
in sign-off (``runs/signoff_whole.rst``).

**Five wide buses on one edge below M7.** The 430 south-edge pins stand on M5
tracks 0.816 or 0.864 um apart, and every stream output is driven straight
from a register. The first
full route had no overflow, and every later route none either, with no router
markers and no DRC marker in sign-off (``runs/first_route.rst``,
``runs/signoff_whole.rst``).

**Shift hold between the edge groups at FF against functional setup.** No chain
crosses between the groups, so shift paths stay inside one group. Hold in
shift at FF was repaired with delay cells on the scan inputs (3,467 of the
3,695 sink pins behind the new buffers are SI pins), which leaves the
functional D paths untouched: setup at SS stayed at +14.6 ps in func while
shift hold at FF rose to +13.5 ps (``runs/hold_margin.rst``).

Limitations
-----------

- Timing through the SRAMs, and the power and drop figures, rest on the SRAMs'
  typical-only views with a 10 % derate, so they are estimates.
- Sign-off's DRC reads a sample of the layout's windows (145 of 722 on the
  release run), as the sign-off command chooses them. The router's own check
  of the whole layout found no marker.
- The block is larger than planned: 102,277 synthesized cells and 122,744
  routed standard cells against about 83,000 planned, at two lanes.
- Hold inside the block is kept at 10 ps on internal paths for the chip's flat
  timing, from the 4 to 6 ps that flat timing on this kit is known to lose,
  judged in sign-off's parasitics (``make ECO=4 margins``: 12.2 ps at func FF,
  13.5 ps at shift FF on release 1.4). Release 1.3 kept 9.4 ps at an SRAM data
  input. That loss was not measured on a chip netlist.
- Capture mode is not timed (see Test).
- ``signoff/pending`` lists the 76 ports whose models miss flat timing with a
  BUFx4 at each input, with release 1.4's figures (see Views); it was empty at
  release 1.0.
