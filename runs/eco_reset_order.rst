Reset-order ECO (release 1.1)
=============================

Cause
-----

Release 1.0 fails the interface's Resets section at power-up
(``runs/reset_order.rst``, design review T1). With both pins low from time
zero and each released after its own 4 cycles, the core leaves reset about
5 ns after power-up, while the control reset takes effect only at the second
or third control edge. Until then the control side's request and the held
address, data and write bit keep their power-up values, and the core can take
them as a write through ``u_register_port.u_req_sync``.

Fix
---

The RTL change is ``eco/reset_order.patch``, applied by ``make ECO=1`` to a
copy of ``rtl/`` in ``build/eco/rtl``:

- ``ctrl_rst_n`` also passes a two-flop synchronizer in the core domain
  (``u_register_port.u_control_sync``), and a request counts only while it
  reads the pin high. The pin is low from power-up, so the core takes nothing
  until the control reset has cleared the request.
- The core reset no longer clears ``core_ack``. The review of the fix found that
  a core reset after the core had performed an access, but before the control
  side had seen its acknowledge, made the core perform the access a second time
  on the reset values, and that the second access could change ``core_rdata``
  on the edge where the control side captures it (row T2, a fault of 1.0 as
  well). An acknowledged access is now never repeated.

The first proposal had two more flops after the synchronizer. The review showed
that the margin at the end of a control reset comes from the reset's length,
not from those flops (row T3), so they were dropped. The specification derives
the margin: the control side clears its request at most 30 ns after the pin
falls, the pin stays low for at least 40 ns, and the request is low at the core
at least 7 ns before the core takes requests again.

The layout change is ``eco/reset_order.tcl`` on release 1.0's final database,
as ``make gds`` builds it. A rebuild of 830b114 into an empty build folder
gave the final DEF of release 1.0 byte for byte (MD5
67c649e2b3df536e1bc93739da73148f). The frozen design's inputs (``rtl/``,
``constraints/``, ``flow/``, ``design.json`` and the synthesis scripts) are
unchanged since, and later builds found every stage's input hash equal. The
script finds every object by name and connection: the request synchronizer's last stage, the gate that forms
``core_ack``'s next state, the core reset net behind it, the input buffer of
``ctrl_rst_n``, and the clock leaf of the request synchronizer, which it traces
to the rise root through buffers only, so that no clock gate controls it. It
adds five cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Placed at (um)
   * - ``u_register_port.u_control_sync.stage1`` (SDFHx1, LVT)
     - samples the buffered ``ctrl_rst_n``
     - 171.234, 100.440
   * - ``u_register_port.u_control_sync.stage2`` (SDFHx1, LVT)
     - second stage; its QN is ``~control_released``
     - 170.748, 99.900
   * - ``eco_reset_order_inv`` (INVx1)
     - stage 1's QN to stage 2's D
     - 169.884, 100.980
   * - ``eco_reset_order_or`` (OR2x2)
     - ``req_live_n = req_seen_n | ~control_released``, into the existing NOR
       that feeds ``access``
     - 171.396, 100.440
   * - ``eco_reset_order_aoi`` (AOI21x1)
     - ``core_ack``'s next state without reset, ``req_live & (core_ack | ~rst)``
     - 171.396, 100.980

Each new cell takes the nearest run of abutting fill in its row that is wide
enough; 8 fill cells were removed and 9 put back in what was left, and no cell
of 1.0 moved. The two flops join chain 7 right after the request synchronizer,
so its stages stay consecutive and no chain ends on a first stage. The chains
are now 1,715 to 1,717 flops (chain 7 went from 1,715 to 1,717). 1.0 has no
spare cells, so this is an all-layer ECO: the base layers change where the new
cells stand. Twelve nets were routed again (global route in incremental mode,
then the detailed router on those nets): the new ones, ``req_seen_n``, the core
reset net, ``core_ack``'s D and QN nets, the buffered ``ctrl_rst_n``, the clock
leaf and the scan enable net of the synchronizer. No other net moved, and the
router left no marker.

The stage reported::

   eco: 5 cells added, 8 fill cells removed and put back, 12 nets changed, 0 router markers;
   worst setup/hold slack in ps before: func_SS 15.5/32.2, shift_SS 68.1/32.2, func_FF 188.1/13.6,
   shift_FF 229.2/14.2; after: func_SS 15.5/32.2, shift_SS 68.1/32.2, func_FF 188.1/13.6,
   shift_FF 229.2/13.7

No repair was needed. The worst shift hold at FF is now the new scan link from
the request synchronizer into ``u_control_sync.stage1`` (13.7 ps in the flow,
above the ECO margin of 12 ps).

The ECO's constraints are the frozen SDC of each mode, with no change. Both
modes bound every path from ``ctrl_rst_n`` by one core period (one shift period
in shift) with no hold check, and that covers the new path into
``u_control_sync.stage1``. The ECO configuration lists that path as a crossing
of its own (a synchronizer in the core domain), and sign-off's ``crossings``,
``exceptions`` and ``constrained`` checks pass.

Proof and frozen figures
------------------------

``make ECO=1 equivalence`` proves the ECO's final netlist equal to the patched
RTL (EQUIVALENT, exit 0). The ECO configuration's ``equiv`` check proves it
equal to the patched RTL's synthesized netlist, and ``rtl`` to the patched RTL.
The ``[frozen]`` table shows that nothing outside the fix changed::

   PASS  frozen       13 of 13 items passed, 513 s
         note: clock_tree: frozen.except allows 2 changes
   cells_added 5, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 12

It keeps ports, pins, pin order, outline, placement, the clock tree (with the
two new flops excepted) and the layers V6 to M9. M6 is left out, because the
new route of ``ctrl_rst_n`` takes one via to M6. Netlist, logic and base layers
are left out because the fix changes them. The goals, set from the fix's size
before the first run, were at most 20 cells added, 15 removed, 0 moved and 24
nets rerouted.

Tests
-----

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.0
   * - ``make register-reset-order``, RTL, three release orders from X and 400
       drawn power-up states each
     - passes, 1,200 of 1,200
     - fails core first: 16 registers unknown from X, 3 of 400 drawn states
       wrong (seed 21: ``WEIGHTS`` 0xad3)
   * - ``make register-reset-order-netlist``, routed netlist, three orders from
       X and 100 drawn flop states each
     - passes, 300 of 300
     - fails core first from X (``STATUS`` unknown), 8 of 400 drawn states
       wrong in the bench's own runs
   * - ``make reset-cases``, RTL
     - passes, 22,040 checks, and 400 drawn start states at the minimum lengths
     - fails the core reset in each core cycle of a transfer (a write performed
       again after the reset) and 6 of 400 drawn starts
   * - ``make x-check-netlist``
     - passes
     - passes (it watches control outputs only)
   * - testbench on the patched RTL, coverage, mutants (sign-off, func)
     - 17 bench items, 3 coverage items and 2 mutant items pass; survivor 7 as
       in 1.0
     - as released

With ``ECO=1`` each reset target also runs release 1.0's RTL or netlist and
fails unless 1.0 fails, so every run shows the fault that the test was written
for.

Before and after
----------------

1.0 figures are from the release run (``runs/release_1.0.rst``). 1.1 figures
are from the two whole runs of ``signoff/platypus_pal_eco.toml`` with
``--record`` (SIGNOFF PASS, 30 checks passed, 4 not applicable: antenna,
levels, faults, record), on the layout that f91dcdd builds (final DEF MD5
c0b8a7a8ca6b68ba75022b85ebc27b17, the same in a fresh clone), and from the
project checks with ``ECO=1`` on that layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added / removed / moved, nets rerouted
     - none
     - 5 / 0 / 0, 12
   * - routed standard cells, die area
     - 122,744, 72,056 um2
     - 122,749, 72,056 um2
   * - setup func SS / FF (ps)
     - +14.6 / +185
     - +16.7 / +187.4
   * - setup shift SS / FF (ps)
     - +63 / +222
     - +62.9 / +222.3
   * - hold func SS / FF (ps)
     - +30.9 / +12.5
     - +30.9 / +12.5
   * - hold shift SS / FF (ps)
     - +30.9 / +13.5
     - +30.9 / +13.5
   * - internal margins, setup SS / hold func FF / hold shift FF (ps, flow)
     - +17.9 / +14.2 / +14.2
     - +17.9 / +13.7 / +13.7
   * - skew, worst (ps)
     - 25.5
     - 25.5
   * - func power, drop VDD / VSS
     - 108.1 mW, 0.99 % / 1.65 %
     - 108.1 mW, 0.99 % / 1.65 %
   * - shift power, drop VDD / VSS
     - 39.2 mW, 0.52 % / 0.99 %
     - 39.2 mW, 0.52 % / 0.99 %
   * - chains
     - 1,715 to 1,717, groups 13,724 and 13,731
     - 1,715 to 1,717, groups 13,726 and 13,731
   * - hold-buffer area, SLVT share
     - 4.51 %, 10.5 %
     - 4.51 %, 10.5 %

Both whole runs were then repeated with the release bars (``--release``) in
the same build folder, each in its own output folder. Both passed with every
figure equal to the recorded one::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS platypus_pal_eco-func: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS platypus_pal_eco-shift: 31 passed; not applicable: antenna, levels, faults

Setup at func SS moved by +2.1 ps on the same path (``index_ready`` into
``u_packer.index_data[50]``), which the ECO did not touch. The SDC counts each
core-clock port budget from the register whose clock arrival lies nearest the
core tree's mean, and the two new sinks moved that mean. A run of the frozen
configuration's ``slack`` check on 1.0's layout (``--only slack``, on this machine)
gives the same +14.6 ps as the release run, with the budget counted from
``u_packer.u_queue.g_bank[0].g_entry[31].value[18]`` at 425.0 ps. In 1.1 it
counts from ``g_slot[1].bitmap[6]`` at 422.9 ps, so every core-clock input
starts 2.1 ps earlier and every output ends 2.1 ps earlier; output setup keeps
at least 157 ps.
The power and drop figures rest on the typical-only SRAM views and are
estimates.

Not done here
-------------

The whole runs with the release bars above ran in the working build folder;
the release run of 1.1, from a fresh clone into an empty build folder, is
recorded in ``release_1.1.rst``. The two-state draw of the
netlist, which runs at 106 s a simulation, was tried by hand on 40 seeds of
1.0's netlist (one wrong) and is not part of the targets, which draw the flops'
tables instead.
