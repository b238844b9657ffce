Whole sign-off runs
===================

Layout of 3fc4aaa
-----------------

A whole run for the function workload (``signoff run signoff/platypus_pal.toml
-D workload=func --record -j 12``, configuration of 1333f81) was made on the
routed layout that ``make gds`` builds from 3fc4aaa. Every check that ended
passed except one::

   FAIL  electrical   12 of 13 items passed, 1004 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: palette_valid, pixel_valid
   PASS  slack        33 of 33 items passed, 1022 s
   PASS  gatesim      24 of 24 items passed, 1545 s
   PASS  rtl          7 of 7 items passed, 1929 s
   PASS  drc          3 of 3 items passed, 2545 s
   PASS  ir           2 of 2 items passed, 2679 s
   PASS  routing      6 of 6 items passed, 2900 s

The run was stopped after 54 minutes, with the timing audits of both modes at
SS still going, so it gave no verdict. Placement's ``repair_design`` had taken
the port buffers of ``palette_valid`` and ``pixel_valid`` out again, and the
clock-tree repair later hung an AND gate on ``pixel_valid`` beside a rebuffer
cell. Since 5900f7e the net between each port and its buffer, and each scan
input's net, is marked don't-touch as soon as the buffer is in. No other port
net has more than its buffer on it after placement.

Layout of 5900f7e
-----------------

The flow was run again from placement (``make gds``, 8 threads). Placed WNS and
TNS at SS are -23.4 ps and -152 ps, against -21.7 ps and -104 ps before. The
routed design has 118,928 standard cells and no router marker, and the flow's
own checks pass (``make check-floorplan check-chains check-route check-targets
skew``).

A whole function run on it (``-D workload=func --record -j 12``,
configuration of 3ded469) took 66 minutes and ended in SIGNOFF FAIL, with 27
checks passed and one failed::

   PASS  electrical   13 of 13 items passed, 946 s
   PASS  slack        33 of 33 items passed, 967 s
   PASS  lvs          7 of 7 items passed, 975 s
   PASS  gatesim      24 of 24 items passed, 1698 s
   PASS  rtl          7 of 7 items passed, 1974 s
   PASS  power        5 of 5 items passed, 1985 s
   PASS  mutants      2 of 2 items passed, 2452 s
   PASS  ir           2 of 2 items passed, 2480 s
   PASS  routing      6 of 6 items passed, 2580 s
   PASS  drc          3 of 3 items passed, 2778 s
   PASS  clocks       13 of 13 items passed, 3946 s
   FAIL  sdc          20 of 22 items passed, 3946 s
           fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.476] ns against the mean clock arrival at SS)
           fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 13 more: no [[timing.port]] gives output_ns (the SDC has [0, 0.476] ns against the mean clock arrival at SS)
   SIGNOFF FAIL platypus_pal-func (not signed off): 27 passed; failed: sdc

The function SDC times the scan pins with half a core period, but the
configuration stated no budget for them in that mode. Commit b513ceb states it.

Figures of that run (``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - +16
     - +187
     - +63
     - +222
   * - hold slack (ps)
     - +21
     - +5
     - +21
     - +8

The worst setup path runs from ``index_ready`` to ``u_packer.index_data[50]``,
and the worst hold path from ``reg_wdata[24]`` to
``u_register_port.held_wdata[24]`` at FF. Both rest on port budgets. DRC found
no marker outside the rules that stock blocks break (182,547 of those in 145 of
722 windows). Coverage is 1,298 of 1,298 lines and 568 of 568 branches, and
mutants 28 of 30 and 20 of 20. Power on the function workload is 108.1 mW, of
which 63.5 mW is in the SRAMs. Static drop is 0.99 % (6.9 mV) on VDD at
``clkbuf_leaf_0_sram_clock_fall`` (238.7, 104.0) and 1.65 % (11.6 mV) on VSS at
``clkbuf_leaf_22__029831_`` (41.6, 6.5), against 2.4 %. The timing audits of
both modes at SS took 53 minutes of the 66.

The whole shift run on the same layout (``-D workload=shift --record -j 12``,
configuration of 5009699) took 76 minutes and ended in SIGNOFF PASS::

   PASS  bench        17 of 17 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 1012 s
   PASS  electrical   13 of 13 items passed, 1251 s
   PASS  slack        33 of 33 items passed, 1265 s
   PASS  gatesim      24 of 24 items passed, 2184 s
   PASS  power        5 of 5 items passed, 2634 s
   PASS  rtl          7 of 7 items passed, 2739 s
   PASS  routing      6 of 6 items passed, 2998 s
   PASS  ir           2 of 2 items passed, 3024 s
   PASS  drc          3 of 3 items passed, 3232 s
   PASS  clocks       13 of 13 items passed, 4516 s
   PASS  sdc          22 of 22 items passed, 4517 s
   SIGNOFF PASS platypus_pal-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its slack figures are those of the function run, since both runs time both
modes. Shifting random fill through all 16 chains at 200 MHz takes 38.8 mW, of
which 2.6 mW is SRAM leakage. Static drop is 0.52 % (3.6 mV) on VDD at
``clkbuf_leaf_104__029831_`` (141.9, 3.5) and 0.98 % (6.9 mV) on VSS at
``clkbuf_leaf_103__029831_`` (125.7, 5.4). Every SRAM is idle and counted at
its Liberty leakage of 0.129 to 0.131 mW, above the specification's 0.1 mW, so
no ``macro_mw`` is added and the shift figures are pessimistic by about 0.6 mW.

SRAM power in the function run on 5900f7e (``make macro-power``), with 2.57 mW added
to each 256x128 and 0.03 mW to each 256x32:

.. code-block:: text

   instance               macro            liberty_mw  added_mw counted_mw specified_mw
   u_escape_0             fakeram_256x128       1.520     2.570      4.090          3.0
   u_index_0              fakeram7_256x32       1.471     0.030      1.501          1.5
   u_index_1              fakeram7_256x32       1.521     0.030      1.551          1.5
   u_original_s0_b0       fakeram_256x128       0.741     2.570      3.311          3.0
   u_recon_s1_b1          fakeram_256x128       0.432     2.570      3.002          3.0

(five of twenty rows; the least active of each kind sets ``macro_mw``). Power
and IR figures are estimates, because the SRAMs' power comes from their
typical-only Liberty view and the specification's figures.

The function workload was run whole again on the same layout with the
configuration of 5009699 (``-D workload=func --record -j 12``)::

   PASS  electrical   13 of 13 items passed, 935 s
   PASS  slack        33 of 33 items passed, 948 s
   PASS  ir           2 of 2 items passed, 2524 s
   PASS  drc          3 of 3 items passed, 2921 s
   PASS  clocks       13 of 13 items passed, 4073 s
   PASS  sdc          22 of 22 items passed, 4074 s
   SIGNOFF PASS platypus_pal-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal the first function run's, since layout and workload are the
same (``runs/signoff.csv``).

Layout of e99402f, one make signoff
-----------------------------------

With the hold margin of the ECO stage in place (``hold_margin.rst``), a fresh
clone of d71708f next to the locked limits ran ``make gds`` (16 minutes from
synthesis, 8 threads) and then ``make signoff`` (134 minutes, whole runs at
``-j 12 --record``). The routed DEF equals, byte for byte, the one built from
the cached stages. Both whole runs passed, with the lock compared::

   SIGNOFF PASS platypus_pal-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS platypus_pal-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and so did every project check that followed (``build/logs/signoff_summary.txt``)::

   pass check-targets: hold_buffer_area 4.51 % of cell area: 11708 buffers added on data nets after scan insertion, 921.6 um2 (limit under 7 %); those named by hold repair 4.31 %
   pass skew: check_skew: worst skew 25.5 ps, limit 60 ps
   pass margins: check_margins: internal paths keep 10 ps of setup at SS and 10 ps of hold at SS and FF
   pass scan-shift: scan_shift: PASS, 16 chains of 1715 to 1717 flops, 1917 shifts, 3225 comparisons
   pass equivalence-gate-case: the damaged netlist fails as it should: not equivalent

.. list-table::
   :header-rows: 1

   * - Figure
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - setup slack (ps)
     - +14.6
     - +185
     - +63
     - +222
   * - hold slack (ps)
     - +30.9
     - +12.5
     - +30.9
     - +13.5

Power is 108.1 mW on the function workload and 39.2 mW on the shift workload.
Static drop is 0.99 % on VDD and 1.65 % on VSS in func, 0.52 % and 0.99 % in
shift, against 2.4 % (estimates, since SRAM power comes from the
specification's figures). Mutants are 29 of 30 and 20 of 20; the survivor is
mutant 7, shown in ``tb/README.rst`` to change no output.
