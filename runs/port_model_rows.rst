Pending port rows of release 1.4
================================

Release 1.4 writes its Liberty models from the layout in sign-off's parasitics
and ``make ECO=4 check-views`` judges them there. With the BUFx4 of the
block's constraints at every input, the 76 north-edge and scan ports listed in
``signoff/pending`` missed by more than the rows gave, and the check still
passed: ``check_views.py judge`` read only each row's key, and the rows were
those of release 1.2. This record covers the cause of the larger figures, the
change to the check, and the rows of 1.2, 1.3 and 1.4. All runs are on
2026-12-26 in the working build folder, on the layouts that the Makefile
builds (1.4: final DEF MD5 64c01559). No layout, view or constraint changed.

Cause of the larger figures
---------------------------

The models and the harness's flat timing of 1.4 read ``final.spef`` of
``scripts/extract.tcl``, which equals sign-off's extraction; 1.2 and 1.3 read
laypnr's. The two extractions give each of these port nets nearly the same
total resistance and capacitance, but not the same pieces
(``runs/port_model_rows/net_pieces.py``):

.. list-table::
   :header-rows: 1

   * - Net
     - laypnr's extraction (1.3)
     - sign-off's extraction (1.4)
   * - ``reg_wdata[14]``
     - 1,755 ohm in 37 resistors, largest 50; 16.0 fF
     - 1,757 ohm in 7, largest 1,582; 15.8 fF, 13.8 fF beyond it
   * - ``scan_in[15]``
     - 1,180 ohm in 26, largest 48; 10.5 fF
     - 1,184 ohm in 5, largest 1,066; 11.8 fF, 6.4 fF beyond it
   * - ``scan_clk``
     - 2,833 ohm in 64, largest 50; 25.4 fF
     - 2,848 ohm in 22, largest 1,070; 26.3 fF, 21.9 fF beyond it

Over the 76 nets and ``scan_clk``, sign-off's extraction gives each in 3 to 22
resistors, the longest 654 to 2,604 ohm, with 30 to 87 % of the net's
capacitance beyond it as seen from the pin; laypnr's gives 26 to 64 resistors
of at most 50 ohm. The long resistor is the net's run down the channel. In
``reg_wdata[14]`` it carries 1.7 fF of ground capacitance at each end and all
of its 11.8 fF of coupling at the far end. The via resistance is not the cause:
the nets' total resistance differs by at most 0.53 % (15 ohm).

The experiment that shows it (``runs/port_model_rows/run.sh``, which writes the
models with ``scripts/view_timing.tcl`` and ``merge_liberty.py`` and times the
BUFx4 harness with ``view_harness.tcl``, as ``make ECO=4 views`` and
``check-views`` do):

- With 1.4's ``final.spef`` it gives the reports of ``make ECO=4 check-views``
  byte for byte, and a Liberty file equal to the one that ``make ECO=4 views``
  built.
- With 1.4's ``final.spef`` in which the 541 port nets are laypnr's sections
  of 1.3 (``splice_port_nets.py``), every figure of the 76 ports comes within
  0.09 ps of 1.3's, and the south edge moves by at most 0.27 ps.

Worst difference of each kind, model less flat, in ps, at SS:

.. list-table::
   :header-rows: 1

   * - Ports, check, mode
     - 1.3 (``make ECO=3 check-views``)
     - 1.4 (``make ECO=4 check-views``)
     - 1.4 with 1.3's port nets
   * - register port, setup, func
     - -8.20
     - -15.49
     - -8.19
   * - register port, hold, func
     - +3.80
     - +7.42
     - +3.79
   * - resets, setup, func
     - -5.01
     - -5.43
     - -5.01
   * - ``scan_in``, setup, func
     - -7.37
     - -10.79
     - -7.37
   * - ``scan_in``, hold, func
     - +3.77
     - +5.41
     - +3.77
   * - ``scan_in``, setup, shift
     - +9.57
     - +10.04
     - +9.62
   * - ``scan_in``, hold, shift
     - -13.37
     - -14.16
     - -13.42
   * - ``scan_out``, setup, shift
     - -16.21
     - -17.16
     - -16.23
   * - ``scan_out``, hold, shift
     - +13.73
     - +14.65
     - +13.79

The models were not changed. A Liberty pin is one capacitance, so no model
written from the block can follow both a driver's shielding and the net's
delay; the rows give the chip the margins instead.

The check
---------

``check_views.py judge`` reads each ``view_port_`` row's figures, one for each
check and mode that misses by more than 2 ps, written as ``setup -5.43 ps
(func SS)``: the port's worst difference of SS and FF in that mode, to 0.01 ps.
It fails:

- a port whose difference is larger than its row's figure;
- a figure that differs from the measured one in value, mode or corner;
- a check over 2 ps in a mode where the row has no figure;
- a figure for a check within 2 ps, or for a check that the port lacks;
- a row that does not parse, a figure given twice, a port given two rows;
- as before, a port that misses without a row and a row whose port is within
  2 ps.

``check_views.py rows PENDING REPORT...`` writes each row's figures from the
BUFx4 reports and keeps its cause; it fails where a port misses and has no
row, since a cause is written by hand. The rows of 1.4 are in
``signoff/pending``; those of 1.2 and 1.3 are in ``eco/release_1.2/`` and
``eco/release_1.3/`` (``view_ports.pending``), which ``make ECO=2`` and
``ECO=3 check-views`` read.

A first version keyed each figure by check alone, the worst over both modes.
The ``scan_in`` rows then gave the pessimistic hold of shift mode and hid the
optimistic hold of func mode on the same port (``scan_in[10]``: -10.49 ps in
shift, +5.41 ps in func), which is the margin the chip needs. Figures are
therefore keyed by check and mode (76958be); the 16 ``scan_in`` rows of each
release gained figures and no other row changed.

Each way to fail was seen once:

- In make: with ECO=4, release 1.2's rows must fail, and fail with
  ``view_port_reg_wdata[14]: setup misses by -15.49 ps (func SS), more than its
  row's -8.20 ps (func SS)``; the list without ``scan_in[3]`` fails as before.
- By hand, on 1.4's reports with ``signoff/pending`` changed once each way: a
  figure written ``-10.90ps`` (unparsed figure), a hold figure added to
  ``ctrl_rst_n`` (no hold check), a hold figure of +1.64 ps added to
  ``reg_addr[0]`` (within 2 ps), ``reg_write``'s setup given at func FF and
  at -12.00 ps (differs), ``scan_in[10]``'s func hold figure taken out (no
  figure), a setup figure given twice, a row given twice, a row without its
  figures, and a row taken out (judge fails the port, and rows refuses to
  write).

The same cause in the other checks
----------------------------------

``check_skew.py``, ``check_route.py`` and ``check_targets.py`` also passed any
miss whose key the pending list gave, whatever its size. None of their keys is
in the list now, so no figure of 1.4 was out of date. Each now holds its row to
a figure in the form that it prints, to the digits printed, and fails a miss
larger than the figure, a figure other than the measured one, and a row
without a figure: ``skew 63.2 ps`` for ``skew_MODE_GROUP_CORNER``, ``hold
-4.0 ps`` or ``setup -4.0 ps`` for ``route_hold_SCENE`` and
``route_setup_SCENE``, ``12 markers`` for ``route_drc``, and ``33.1 %`` or
``7.12 %`` for ``slvt_share`` and ``hold_buffer_area``. Each has a committed
case that must fail in make (``tests/cases/pending_skew_smaller.txt``,
``pending_route_hold_smaller.txt``, ``pending_slvt_smaller.txt``: a row whose
figure is smaller than the bad case's miss), and the other ways to fail were
seen once by hand on the same bad cases, with the row's figure equal (passes),
larger (fails) and missing (fails), and for ``route_drc`` on a report of three
markers. ``make ECO=4 check-route check-targets skew`` passes, and its six
older and three new cases fail as they must.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
   * - ``make ECO=4 check-views``, the rows as they stood (1.2's)
     - 6806c36, before its ``signoff/pending``
     - FAIL, 144 port checks (first version of the judge)
   * - ``check_views.py judge`` on that run's reports, with the rows of 0907406
     - 76958be
     - FAIL, 169 port checks: 117 figures larger than their rows (in 70 rows),
       34 checks without a figure, 18 figures that differ
   * - ``make ECO=2 check-views``, with ``make ECO=2 views`` first (both
       Liberty files equal to the committed ones)
     - 76958be
     - PASS; 76 ports as their rows give, largest 16.19 ps (``scan_out[9]``
       setup, shift SS); every figure that the rows gave before this change
       reproduced to 0.01 ps
   * - ``make ECO=3 check-views``
     - 76958be
     - PASS; largest 16.21 ps
   * - ``make ECO=4 check-views``
     - 76958be
     - PASS; south edge within 1.85 ps, 76 ports as their rows give, largest
       17.16 ps; with 60 ps edges every port within 1.19 ps; release 1.2's
       rows, the list without ``scan_in[3]`` and the damaged Liberty file fail
       as they must

The rows of 1.4 (``signoff/pending``), 76 ports, the largest figure of each
kind:

- register-port inputs (42): setup -3.17 to -15.49 ps in func; hold up to
  +7.42 ps in func on 36 of them;
- ``core_rst_n`` and ``ctrl_rst_n``: setup -5.43 and -2.40 ps in func;
- ``scan_in`` (16): setup up to -10.79 ps in func and up to +10.04 ps in
  shift; hold up to +5.41 ps in func and up to -14.16 ps in shift;
- ``scan_out`` (16), shift: setup -9.90 to -17.16 ps, hold +8.48 to
  +14.65 ps.

Continuous integration: a dry run of ``.ci/run`` at 1e0276f, in a fresh clone
with its build folder linked to a copy of the CI cache as the last landing left
it (1.0 to 1.4 built), with ``nice`` and an environment of ``PATH`` alone,
passed in 2,544 s (01:26 to 02:09 UTC, nothing else running). No layout stage
reran; 1.4's final DEF is MD5 64c01559; 29 must-fail cases failed as they
should, among them release 1.2's rows and the three new rows of the other
checks.

Not done: the whole sign-off runs were not repeated, since the rows' keys are
the project's own and no layout, view or constraint changed; sign-off's
``lock`` check read the new list (``--only lock``, PARTIAL as expected).
