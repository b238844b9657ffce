First sign-off runs
===================

A whole run of the sign-off command (``signoff run signoff/platypus_pal.toml -j
4``, workload ``func``) was made on the routed layout of commit 5d5b8ac. It was
stopped after 85 minutes, in DRC (37 windows checked) and before gate-level
simulation, so it gave no verdict. What it reported:

.. code-block:: text

   PASS  size         2 of 2 items passed, 99 s
   PASS  design       14 of 14 items passed, 118 s
   PASS  placement    4 of 4 items passed, 118 s
   FAIL  structure    5 of 6 items passed, 126 s
           fail unread_input: 3 unread inputs not listed under [[allow]] what = "unread_input": palette_data[30], palette_data[31], palette_data[62]
   PASS  grid         7 of 7 items passed, 168 s
   FAIL  crossings    1 of 2 items passed, 378 s
           fail unlisted/func: 666 crossings with no [[crossing]] entry: ...
   PASS  equiv        6 of 6 items passed, 414 s
   PASS  lvs          7 of 7 items passed, 765 s
   PASS  macros       11 of 11 items passed, 1533 s
   FAIL  electrical   12 of 13 items passed, 2261 s
           fail port_buffers: 53 ports meet logic with no buffer or pad between: core_rst_n, ctrl_rst_n, palette_data[17], ...
   PASS  parasitics   3 of 3 items passed, 2264 s
   PASS  slack        33 of 33 items passed, 2272 s
           note: paths that touch fakeram7_256x32, fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 2272 s
   FAIL  rtl          5 of 7 items passed, 2281 s
           fail registers: 6012 of 27475 registers' next states differ from the RTL: u_packer.u_queue.g_bank[0].g_entry[0].value[0], ...
           fail loops: only in the RTL: the loop through u_packer.u_queue.bank_write[0], ...
   PASS  coverage     3 of 3 items passed, 2870 s
   PASS  bench        17 of 17 items passed, 3041 s
   ERROR power        0 of 1 items passed, 4470 s
           error run: power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 4470 s

Causes and fixes, all in commit c035e1a unless said otherwise:

- Unread inputs: bits 31:30 and 62 of a palette beat carry nothing. They are
  allowed with that reason.
- Crossings: the configuration listed none. The reset synchronizers, the
  register port's request and acknowledge, and the held request fields and
  read data are now listed with their schemes.
- Port buffers: ports fed logic and hold buffers side by side (for example
  ``palette_data[17]`` drove ``hold22665`` and two gates). Every port now gets
  a buffer before placement, the test pins by ``insert_buffer`` because case
  analysis keeps ``buffer_ports`` off them, and each scan input a buffer at
  stitching.
- RTL check: the escape queue chose its bank with indexed assignments
  (``bank_write[write_bank] = ...``, ``bank_write[!write_bank] = ...``) in one
  ``always_comb``, which reads as a loop through ``bank_write``. The prover of
  the mutant check failed on the same loop. The selects are now four plain
  assignments, and all twelve testbench runs pass on them.
- Power and IR: a ``macro_mw`` of zero is refused. The tables now leave such a
  macro out (commit fa6f226).

On the layout of c035e1a, partial runs gave:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 123 s
   PASS  crossings    7 of 7 items passed, 464 s
   PASS  mutants      2 of 2 items passed, 423 s

Not run on that layout before this record was written: slack and electrical
(started), power and IR for both workloads, DRC, gate-level simulation, and the
RTL check. They stay in ``signoff/pending``.
