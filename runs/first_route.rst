First full-size route
=====================

The first pass of the whole flow on the full RTL at two lanes (commit 5d5b8ac,
``make gds``, 8 threads): synthesis, floorplan, placement, scan stitching, clock
trees, global and detailed routing and the GDS merge took 18 minutes together.

Placement
---------

The floorplan gave a core of 379.08 x 189.54 um with channels of 13.95 um (the
east one 13.74 um), and 62.8 % utilization at placement. Placed timing at SS
with ideal clocks was -35.1 ps WNS and -289 ps TNS, inside the 48 ps (5 %)
aimed at. The worst paths were the refinement's five-term rewrite total::

   Startpoint: u_refinement.decide_rewrite[48]$_DFFE_PP_
   Endpoint: u_refinement.rewrite_total[19]$_DFFE_PP_
            -35.11   slack (VIOLATED)

Repair after the clock tree closed them.

Routing
-------

Global routing left no overflow: 386 gcell edges exceed the capacity reduced by
the layer adjustment, all with free tracks. The first route of the stand-in
netlist had left eleven metal-spacing markers on M4 between back-to-back macro
pairs, whose snapped edges stood 0.02 um apart. A gap of 0.324 um between the
macros of a pair, taken from the channels, removed them. The router finished
with no marker.

.. list-table:: Flow timing after detailed routing, extracted wires (ps)
   :header-rows: 1

   * - Scene
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - func SS
     - +4.5
     - 0
     - +20.5
   * - func FF
     - +180.7
     - 0
     - +7.2
   * - shift SS
     - +97.7
     - 0
     - +16.6
   * - shift FF
     - +261.7
     - 0
     - +1.2

Clock trees
-----------

``make skew`` on the routed design with extracted wires:

.. list-table:: Skew within each group (ps)
   :header-rows: 1

   * - Mode, corner
     - Group
     - Skew
   * - func SS
     - core (27,376 flops)
     - 26.1
   * - func FF
     - core
     - 21.5
   * - shift SS
     - rise (13,724 flops)
     - 71.2
   * - shift SS
     - fall (13,731 flops)
     - 20.5
   * - shift FF
     - rise
     - 35.4
   * - shift FF
     - fall
     - 18.5

The rise group misses 60 ps in shift at SS. In function mode the control root
is balanced to the core roots (395 against 390 ps), but in shift the scan clock
reaches the control mux 60 ps later than the rise mux, so the 79 control-domain
flops stand at 407 ps against 347 ps for the rest of the group. The flow
balanced the roots in function mode only.

Fix (commit 5a33db9): after the trees are built, the clock-tree stage measures the rise and
control roots' mean latency in shift at SS and delays the earlier mux's scan
input by buffers of about 25 ps. The rerun found the control root 52 ps late
(403.7 against 456.1 ps before routing) and put two buffers on the rise mux's
scan input.

.. list-table:: Rise-group skew in shift after routing (ps)
   :header-rows: 1

   * - Corner
     - Before
     - After
   * - SS
     - 71.2
     - 23.4
   * - FF
     - 35.4
     - 22.9

The rerun's routed flow timing was setup +5.1, +186.3, +54.3 and +239.6 ps
and hold +25.3, +5.5, +11.8 and +7.3 ps in func SS, func FF, shift SS and
shift FF, with no router marker.

Other figures: 119,683 standard cells and 46,285 um2 of design area after
routing, SLVT 13.8 % of cells, hold buffers 3.25 % of cell area
(``make check-targets``), 16 chains of 1,715 to 1,717 flops (3,053 flops moved from the fall root to the rise root to balance the groups).

Not checked in this run: sign-off's own timing, IR drop and the decks (see the
sign-off record), and the scan shift simulation.

Pictures
--------

``placed_layout.png`` beside this record shows the placed design of commit
c035e1a, drawn by ``scripts/layout_picture.tcl`` at 0.25 um a pixel (at the
README's width the placer's cells are too small to be drawn). The README shows
the routed design of the same commit.
