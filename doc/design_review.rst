Design review
=============

The plan was read against the requirements for ordinary operation, for limits,
errors and mode changes, and for budgets, by working concrete cases through it.
Each fault found is listed below with its failing case, the fix now in the
specification, and the test or run that covers it. A row stays open until that
test or run exists and passes. No requirement was eased.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A suitable unit whose 256 escapes lie in rows 0 to 7 gives 144 beats in
       the refinement's first 64 cycles against 64 that the port moves, so the
       unit takes about 336 cycles against 280.
     - high
     - Header plus two ordered sub-streams in tagged beats (at most 232 beats a
       unit). Escape levels wait in a queue of at least 96 beats.
     - bench runs ``test=clustered`` (256 escapes in rows 0 to 7, and 257) and
       ``test=workload``, each asserting the unit interval
   * - R2
     - At the unit switch the refinement set took the next unit's palette and
       QP, so unit k-1 was rebuilt with unit k's entries.
     - high
     - Three parameter sets in a chain, and each lane copies the incoming set
       at its own start.
     - bench run ``test=natural``: consecutive units with different palettes,
       sizes and QPs, bit-exact against the model
   * - R3
     - All lanes completed words in the same eight cycles, four writes a cycle
       into a single-port memory.
     - high
     - Lane l starts each unit 8 l cycles after lane 0, one write a cycle.
     - every bench run, and the staging assertion in the lanes
   * - R4
     - Costing every candidate meant 128 distances a cycle, and the above
       indices at a row turn came a cycle late (287 cycles a unit).
     - medium
     - Distortion estimated from the distance between entries. A candidate is
       the own index of a left or above neighbour that kept it, so each
       position needs two distances known in advance, and only one-bit kept
       flags chain through the word.
     - ``test=natural`` (copy-left runs, copy-above across row turns); the
       refinement's placed slow-corner timing
   * - R5
     - A rewrite from 540 to 500 of a pixel of 500 with a carry of 40 counted
       +40 of distortion.
     - medium
     - Lanes add distortion against the source pixels, and the refinement adds
       its estimates. The escape memory holds levels only.
     - ``test=natural``, summary against the model
   * - R6
     - A core reset at beat 500 of a CTU left every later CTU out of step.
     - medium
     - ``pixel_last`` and ``palette_last``, with CTU numbers (see S1).
     - ``test=core_reset``
   * - R7
     - At QP 0 a full-scale pixel needs an 11-bit level.
     - medium
     - The escape QP is clamped to at least 4.
     - ``test=natural`` with QP below 4 and full-scale pixels
   * - R8
     - The macros' Liberty power was counted twice, and idle SRAMs were clocked
       in shift.
     - medium
     - Each SRAM's clock is gated when idle and in shift. ``macro_mw`` is the
       specification's figure less the Liberty's own power.
     - ``make macro-power`` on the whole sign-off runs of both workloads
       (layout of 5900f7e): every SRAM counted at or above 3.0, 1.5 or
       0.1 mW, and static drop of 0.99 % on VDD and 1.65 % on VSS in func
   * - R9
     - Shift groups equal within 16 flops do not give 16 chains within two
       flops.
     - medium
     - Groups equal within 8 flops.
     - ``make check-chains`` on the stitched netlist of 3fc4aaa (chains of
       1,715 to 1,717 flops, groups of 13,724 and 13,731), which fails on the
       unbalanced case in ``tests/cases``, and ``make scan-shift`` through all
       16 chains of the routed netlist
   * - R10
     - The control tree and the separate roots break 60 ps of skew.
     - medium
     - One latency target for the rise, fall and control trees, with delay
       added to the shorter ones.
     - ``make skew`` on the routed layout of 3fc4aaa: 29.1 ps over the core
       domain in func at SS (18.4 at FF), 26.8 and 19.3 ps within the rise
       and fall groups in shift at SS (21.8 and 12.5 at FF), root means
       within 11 ps of each other in func
   * - R11
     - The U needs 347.5 um of width against a 350 um core.
     - high
     - Core at least 170 um tall and channels at least 7 um. A 62 % outline
       that cannot hold the U grows to the smallest 2:1 outline that can.
     - ``make check-floorplan`` on the placed design (channels of 13.7 to
       14.0 um, 62.8 % utilization)
   * - R12
     - The sign-off size ceiling is twice the planned size.
     - none
     - None. The ceiling bounds synthesis, and the lane-count rule holds the
       size.
     - the run table's cell counts for each lane count tried (187,003 at four
       lanes, 132,583 at two, in ``runs/lane_count.rst``)
   * - R13
     - SRAM input hold buffers approach the 7 % area limit.
     - medium
     - SRAM clocks scheduled early by a stated offset, input registers at the
       channel mouths.
     - ``make check-targets`` on the routed layout of 3fc4aaa: hold buffers
       2.74 % of cell area. ``make skew`` gives each SRAM clock 50 to 100 ps
       ahead of its registers in func at SS

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a core reset the palette side resumes at the next unit and the
       pixel side at the next CTU, so palettes and pixels pair wrongly for
       good. A clean start also dropped the first CTU.
     - high
     - A first-beat flag and CTU number in pixel bits 127 to 120, and a
       descriptor flag with CTU and unit numbers in the descriptor. After reset
       both sides look for the start of a CTU and drop the older one until the
       numbers agree.
     - ``test=core_reset``, with the two inputs at different CTUs
   * - S2
     - A single-port escape memory cannot take the lanes' writes, a read for
       the reconstruction and another for the stream within 560 cycles (768
       accesses with 256 scattered escapes).
     - high
     - Each escape word is read once, in step with its final indices, for both
       uses, and the escape levels wait in a queue of at least 96 beats.
     - ``test=workload`` and ``test=clustered``, with the unit interval
       asserted
   * - S3
     - With the escape QP clamped to 4, a decoder that uses the signalled QP 0
       rebuilds a level of 1000 as 625.
     - medium
     - The effective QP is sent in the unit header, and the coding unit must
       be signalled with it.
     - ``test=natural``, header against the model
   * - S4
     - Register writes during traffic changed units already in flight, and a
       pair of writes left units between them with a mixed set.
     - medium
     - Every unit takes a snapshot of the active registers at its descriptor.
       Writes become active together at the next descriptor of unit 0 after a
       commit.
     - ``test=registers``: writes and commits during traffic, and after a
       core reset a commit pending while a descriptor of unit 0 is held or
       dropped by framing
   * - S5
     - At 280 cycles the searched set holds unit k+1's palette when the
       refinement starts unit k at about cycle 288.
     - high
     - Lanes copy the incoming set at their start, and the incoming set moves
       to the searched one only after the refinement has taken the previous
       searched set.
     - ``test=natural`` and ``test=workload`` at full throughput, bit-exact,
       at two lanes; ``make ECO=3 lane-interval`` at four lanes, where release
       1.3 also releases the memories early and paces the headers

After release 1.0
-----------------

This fault was found on the frozen RTL by a bench of the project's own. Release
1.1 mends it by an ECO (``eco/``), and the rows below it come from a review of
that fix, given only the register port and reset sections of the documents and
the proposed change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Both resets are applied together at power-up and each is released after
       its own 4 cycles. The core leaves reset while the register port's
       request still holds its power-up value, takes it as a write, and a
       read-write register holds a random value (5 of 400 drawn power-up
       states).
     - medium
     - Closed in release 1.1: a core-domain synchronizer on ``ctrl_rst_n``
       (``u_register_port.u_control_sync``), and the core counts a request
       only while it reads the pin high. Release 1.0 keeps the integration
       rule that ``core_rst_n`` is released no earlier than ``ctrl_rst_n``.
     - ``make ECO=1 register-reset-order`` and
       ``register-reset-order-netlist`` (pass; ``make register-reset-order``
       on release 1.0's RTL fails)
   * - T2
     - A core reset lands after the core has performed an access but before
       the control side has seen its acknowledge. The reset clears
       ``core_ack``, the request is still high, and the core performs the
       access again on the reset values. ``reg_rdata`` then holds the value
       from before the reset, and if the second access lands on the control
       edge that captures ``reg_rdata``, its bits can mix two words. Release
       1.0 has the same fault.
     - medium
     - The core reset no longer clears ``core_ack``, which falls only when the
       request does. An acknowledged access is never performed twice, and the
       specification says that the reset clears its write.
     - ``make ECO=1 reset-cases`` (a core reset in each core cycle of a
       transfer)
   * - T3
     - The first proposal put two more flops after the synchronizer and
       credited them with the margin at the end of a control reset. The margin
       comes from the reset's length instead: the control side clears its
       request at most 30 ns after the pin falls, and the pin stays low for 40
       ns. A pin that covers 4 control edges but lasts only 30 ns leaves about
       one core cycle.
     - low
     - The two flops were dropped. The specification derives the margin
       (at least 7 ns) and states the minimum as 4 periods at any phase.
     - the margin derivation in the specification; ``make ECO=1
       register-reset-order`` at the minimum length in three release orders
   * - T4
     - The documents said that a control reset clears the control side only.
       With the fix it also stops the core from taking requests from 2 or 3
       core cycles after the pin falls until 2 or 3 after it rises, and can
       shorten ``core_ack`` to one core cycle.
     - low
     - The specification's Resets section says what the control reset does
       on the core side. A shortened acknowledge either completes the transfer
       with stable read data or loses it, as an interrupted access may be.
     - ``make ECO=1 reset-cases`` (``control_traffic``, ``control_sweep``) and
       the testbench's ``test=ctrl_reset`` on release 1.1's RTL and netlists
   * - T5
     - The new path from ``ctrl_rst_n`` to the core synchronizer needs a timing
       bound, and no chain may end on the synchronizer's first stage.
     - low
     - The frozen SDC's bound on both reset pins (one core period, no hold
       check) covers the new path. The synchronizer's stages follow the
       request synchronizer's in chain 7.
     - sign-off ``crossings`` and ``exceptions`` of the ECO configuration,
       ``make ECO=1 check-chains``

Release 1.2 plan
----------------

The plan for release 1.2 (the specification's "Port buffers and spare cells")
was reviewed before its ECO script was written, given only the plan, the
specification's clocking, reset, scan and floorplan sections and the
integration notes. Five findings came back; each row gives what was done.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A moved buffer now drives the long net inside the block that the
       chip's BUFx4 drove, so the paths from the moved ports change on setup
       and hold and the Liberty models change. The rule also moves buffers of
       ports that already met 2 ps. The documents disagreed on which port held
       the 13.7 ps hold optimism.
     - medium
     - The ECO stage reports every path through a moved buffer in both modes
       at SS and FF, and sign-off and the margins judge them; release 1.2 has
       Liberty models of its own (``eco/release_1.2/views``). Moving the other
       buffers is kept, since it only shortens their port nets. The 13.7 ps
       was measured at ``scan_out`` in shift mode and comes from
       ``scan_clk``'s port net; the integration notes now say so.
     - ``eco_port_paths.rpt`` of the ECO stage, sign-off ``slack``,
       ``make ECO=2 margins``, sign-off ``rebuilt``, ``make ECO=2
       check-views``
   * - S2
     - A pin region may have no free sites, and the plan said neither what
       happens then nor that buffers go before spares. The review also doubted
       that every north pin stands over a channel 85 um deep.
     - medium
     - The planner places the buffers first, nearest pin first, and stops the
       stage if a buffer finds no free sites within 200 um. On 1.1's layout
       every north-band macro spans y 105.6 to 189.6 um (the 42 um macros are
       the index maps in the logic band), the register pins (x 159.04 to
       173.24) overhang their channel (159.28 to 173.02) only by 0.24 um into
       the macros' halo, and no row lies above y 104.49 um; so the north pins
       have no nearer sites, as the plan says.
     - ``eco_ports.rpt`` of the ECO stage (every moved buffer at most 0.92 um
       beyond the nearest row site), the ports pending in ``signoff/pending``
   * - S3
     - Spare flops with tied clocks and open outputs are registers that the
       RTL does not have, so an equivalence checker, the timer or the clock
       check may catch them; the specification said that every register is a
       scan flop.
     - medium
     - Sign-off's ``frozen`` counted the 228 spare flops as clock-tree changes
       although no clock reaches them; they are excepted by name with that
       reason. The specification now says that the spare flops are no
       function register and stay off the chains. Spares carry the
       don't-touch mark against repair. The project has no ATPG, so their
       untestable faults are not counted anywhere.
     - ``make ECO=2 equivalence`` (equivalent, spares outside every cone),
       sign-off ``equiv``, ``rtl``, ``structure``, ``frozen`` and
       ``constrained``, ``make ECO=2 check-spares``
   * - S4
     - A later fix that uses a spare flop changes the clock sinks, the chains
       and shift hold: a chain past 1,717 flops breaks "within two flops", a
       gated or SRAM leaf would clock it wrongly, and a new sink moves the
       port budgets' clock reference.
     - low
     - The plan now gives the rules: the clock from an ungated leaf of the
       flop's own root, the shortest chain of its group (10 flops of room in
       the rise group and 5 in the fall group), the clock reference measured
       again by the fix's SDC and its shift hold judged by its sign-off.
     - the rules in the specification; not exercised, since no fix has been
       made on 1.2
   * - S5
     - The 20 um reach comes from an all-layer ECO; a metal-only fix with x1
       gates has not been tried, two neighbouring groups can be about 50 um
       apart rather than 40, and a group has no tie-high cell.
     - low
     - The plan now says 50 um for two groups and that a constant 1 comes
       from a spare inverter on its tie. A metal-only fix on 1.2 was not tried
       in this release and is listed as open in the release notes.
     - open: no metal-only fix has been made on the 1.2 database
