Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - first synthesis, four lanes (``lane_count.rst``)
     - before 72a955c
     - synthesis
     - -42 (estimate)
     -
     -
     -
     -
     - 187,003
     - 53,362.7
   * - first synthesis, two lanes (``lane_count.rst``)
     - before 72a955c
     - synthesis
     - +3 (estimate)
     -
     -
     -
     -
     - 132,583
     - 45,344.4
   * - first full route (``first_route.rst``)
     - 5d5b8ac
     - detailed route, GDS
     - +4.5 (flow, func SS)
     - 0
     - +1.2 (flow, shift FF)
     - 0
     - 0
     - 119,683
     - 46,285
   * - shift balance of the clock roots (``first_route.rst``)
     - 5a33db9
     - detailed route, GDS
     - +5.1 (flow, func SS)
     - 0
     - +5.5 (flow, func FF)
     - 0
     - 0
     - 120,531
     - 46,258
   * - first whole sign-off run, stopped (``signoff_first.rst``)
     - 5d5b8ac
     - sign-off, no verdict
     - slack passed
     -
     - slack passed
     -
     -
     -
     -
   * - recon_last reset (flow of ``make gds``)
     - 3fc4aaa
     - detailed route, GDS
     - +18.6 (flow, func SS); placed -21.7
     - 0; placed -104
     - +4.6 (flow, func FF)
     - 0
     - 0
     - 119,319
     - 46,243
   * - whole function run, stopped in the timing audit (``signoff_whole.rst``)
     - 3fc4aaa
     - sign-off, no verdict
     - slack passed
     -
     - slack passed
     -
     - drc passed
     -
     -
   * - port nets kept from repair (flow of ``make gds``)
     - 5900f7e
     - detailed route, GDS
     - +15.6 (flow, func SS); placed -23.4
     - 0; placed -152
     - +6.1 (flow, func FF)
     - 0
     - 0
     - 118,928
     - 46,219
   * - whole function run (``signoff_whole.rst``)
     - 5900f7e
     - SIGNOFF FAIL (sdc)
     - +16 (func SS)
     - 0
     - +5 (func FF)
     - 0
     - 0
     - 118,928
     - 46,219
   * - whole shift run (``signoff_whole.rst``)
     - 5900f7e
     - SIGNOFF PASS
     - +16 (func SS)
     - 0
     - +5 (func FF)
     - 0
     - 0
     - 118,928
     - 46,219
   * - second whole function run (``signoff_whole.rst``)
     - 5900f7e
     - SIGNOFF PASS
     - +16 (func SS)
     - 0
     - +5 (func FF)
     - 0
     - 0
     - 118,928
     - 46,219
   * - hold margin ECO at 12 ps (``hold_margin.rst``)
     - e99402f
     - ECO, GDS
     - +15.5 (flow, func SS)
     - 0
     - +13.6 (flow, func FF)
     - 0
     - 0
     - 122,744
     - 46,507
   * - whole function run, outside the checkout (``hold_margin.rst``)
     - layout of e99402f, configuration of d48dafc
     - SIGNOFF PASS, lock not compared
     - +14.6 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,744
     - 46,507
   * - equivalence gate case (``equivalence_gate_case.rst``)
     - layout of 5900f7e, d71708f
     - equivalence, three copies
     -
     -
     -
     -
     -
     -
     -
   * - ``make gds`` and ``make signoff``, fresh clone (``signoff_whole.rst``)
     - d71708f, layout as at e99402f
     - SIGNOFF PASS both workloads, every project check passes
     - +14.6 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,744
     - 46,507
   * - release 1.0, earlier two-step run (``release_1.0.rst``)
     - e4b46fa (checks) and 6da4141 (whole runs), layout as at e99402f
     - SIGNOFF PASS both workloads with the release bars, every project check passes
     - +14.6 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,744
     - 46,507
   * - release 1.0, ``make release`` from a fresh clone (``release_1.0.rst``)
     - 6da4141, layout as at e99402f
     - SIGNOFF PASS both workloads with the release bars, every project check passes
     - +14.6 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,744
     - 46,507
   * - inverter recovery, attempt 1: logic built anew behind fixed flops (``inverter_recovery.rst``)
     - 32dc4ee
     - placement, not taken
     - -28.4 (placed, SS)
     - -113
     - +30.6 (placed)
     -
     -
     - 112,209 (synthesis)
     - 46,115
   * - inverter recovery, attempt 2: inverting xp gates in synthesis (``inverter_recovery.rst``)
     - 1b98c10
     - placement, not taken
     - -101.9 (placed, SS)
     - -8,541
     - +30.0 (placed)
     -
     -
     - 107,668 (synthesis)
     - 44,429
   * - inverter recovery, attempt 3: the zone of attempt 2 built anew (``inverter_recovery.rst``)
     - da49013
     - placement, not taken
     - -88.9 (placed, SS)
     - -5,232
     - +29.8 (placed)
     -
     -
     - 109,079 (synthesis)
     - 44,453
   * - register port bench, both resets at their minimum lengths (``reset_order.rst``)
     - 3fc4aaa (RTL)
     - RTL simulation, fails: registers lose their reset values
     -
     -
     -
     -
     -
     -
     -
   * - review of the reset fix, first proposal with two more flops (``eco_reset_order.rst``)
     - before d48748e (RTL patch)
     - RTL simulation of the register port, a core reset repeats an acknowledged access
     -
     -
     -
     -
     -
     -
     -
   * - release 1.1 ECO stage on 1.0's database (``eco_reset_order.rst``)
     - d48748e, layout as at f91dcdd
     - detailed route, fill, GDS; 5 cells added, 12 nets routed again
     - +15.5 (flow, func SS)
     - 0
     - +13.6 (flow, func FF)
     - 0
     - 0
     - 122,749
     - 46,508
   * - release 1.1 whole runs with ``--record`` (``eco_reset_order.rst``)
     - 8bc15d1 (configuration), layout as at f91dcdd
     - SIGNOFF PASS both workloads, every project check passes
     - +16.7 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,749
     - 46,508
   * - release 1.1 whole runs with the release bars (``eco_reset_order.rst``)
     - 8bc15d1 (configuration), layout as at f91dcdd
     - SIGNOFF PASS both workloads with the release bars, record compared
     - +16.7 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,749
     - 46,508
   * - release 1.1, ``make release`` from a fresh clone (``release_1.1.rst``)
     - 94ba71f, layout as at f91dcdd
     - SIGNOFF PASS both workloads with the release bars, every project check passes
     - +16.7 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,749
     - 46,508
   * - release 1.1 repeated on a replacement machine (``release_1.1.rst``)
     - 94ba71f, layout as at f91dcdd
     - SIGNOFF PASS both workloads with the release bars, every project check passes
     - +16.7 (func SS)
     - 0
     - +12.5 (func FF)
     - 0
     - 0
     - 122,749
     - 46,508
   * - release 1.2 ECO, port buffers and spares on 1.1's database (``eco_ports_spares.rst``)
     - 5c214bc (layout), 47ad561 (configuration)
     - ECO stage to GDS; 0 router markers, 0 unrouted nets
     - +15.5 (func SS, flow timing)
     - 0
     - +10.7 (func FF, flow timing, port path)
     - 0
     - 0
     - 125,485
     - 46,754
   * - release 1.2 whole runs with ``--record`` (``eco_ports_spares.rst``)
     - 47ad561 (configuration), layout as at 5c214bc
     - SIGNOFF PASS both workloads, 30 passed, recorded
     - +16.7 (func SS)
     - 0
     - +11.8 (func FF)
     - 0
     - 0
     - 125,485
     - 46,754
   * - release 1.2, ``make release`` from a fresh clone (``release_1.2.rst``)
     - 07126cb, layout as at 5c214bc
     - SIGNOFF PASS both workloads with the release bars, every project check passes
     - +16.7 (func SS)
     - 0
     - +11.8 (func FF)
     - 0
     - 0
     - 125,485
     - 46,754
   * - release 1.3 SRAM clock ECO, trials on 1.2's database (``sram_clocks.rst``)
     - before e3b5633
     - ECO stage to route, three settings of the stage's model
     - +15.5 (func SS, flow timing)
     - 0
     - -19.8 to +10.7 (func FF, flow timing)
     - 0
     - 0
     - 125,519 to 125,576
     - 46,758 to 46,765
   * - release 1.3 SRAM clock ECO on 1.2's database (``sram_clocks.rst``)
     - e3b5633
     - ECO stage to GDS; 0 router markers, 0 unrouted nets
     - +15.5 (func SS, flow timing)
     - 0
     - +10.7 (func FF, flow timing, port path)
     - 0
     - 0
     - 125,519
     - 46,759
   * - release 1.3 whole runs with ``--record`` and project checks (``release_1.3.rst``)
     - e3b5633
     - SIGNOFF PASS both workloads, 30 passed, recorded; 21 of 21 project checks pass
     - +17.0 (func SS)
     - 0
     - +9.4 (func FF, SRAM input)
     - 0
     - 0
     - 125,519
     - 46,759
   * - release 1.4 hold buffer ECO on 1.3's database (``sram_input_hold.rst``)
     - 8074216
     - ECO stage to GDS; 0 router markers, 0 unrouted nets
     - +16.9 (func SS, sign-off's parasitics, before the ECO)
     - 0
     - +12.2 (func FF, ``make ECO=4 margins``)
     - 0
     - 0
     - 125,520
     - 46,759
   * - release 1.4 whole runs with ``--record`` and project checks (``release_1.4.rst``)
     - 8074216 (whole runs), c408c94 (project checks)
     - SIGNOFF PASS both workloads, 30 passed, recorded; 21 of 21 project checks pass
     - +17.0 (func SS)
     - 0
     - +11.8 (func FF, port path; internal +12.2)
     - 0
     - 0
     - 125,520
     - 46,759
   * - release 1.4 pending port rows, ``make ECO=4 check-views`` (``port_model_rows.rst``)
     - 76958be
     - project check only, no layout change; 76 ports as their rows give
     -
     -
     -
     -
     -
     - 125,520
     - 46,759
