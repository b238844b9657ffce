Four-lane unit interval
=======================

At four lanes every second header of the index stream left 296 core cycles
after the one before, 266 and 296 in turn, 1,124 to 1,126 cycles a CTU, against
280 a unit and 1,120 a CTU. Units k and k + 2 share an index map and an escape
memory, and a unit held them 562 cycles from its start to its last read (294
cycles of search, 266 of refinement and packing, two of hand-over), so two
units took 562 cycles however the lanes were scheduled. With escapes in a
unit's last eight rows a second bound showed: the next header waits about 90
cycles for those escapes' beats, and the four-beat index queue stalled the next
unit's refinement behind it, which gave 346 to 357 cycles. Two lanes were not
affected, since the lanes bound the interval there at 520 cycles.

Fix
---

``eco/release_1.3/lane_interval.patch`` changes the packer at four lanes only
(the specification's Throughput section):

- a unit's memories are released once at most 24 of its words are left and
  the queues have room for every beat that those words can push; from then on
  the packer takes a word every cycle, so the last read comes at most 25
  cycles after the release, and the next unit on that parity writes no earlier
  than 40 cycles after it;
- each header waits until 272 cycles after the previous one and 96 cycles
  after its own unit's start;
- the escape queue holds 160 beats and the index queue 48, so that the
  refinement runs ahead of the stream.

At two lanes the generate branches give release 1.1's logic. The RTL asserts
that no search write reaches the memories of a unit still being read, which
the bench below keeps on.

Test
----

``tests/lane_interval/lane_interval_tb.sv`` drives the block at full rate,
checks every output beat against the reference model, every interval between
consecutive header beats against ``1120 / LANES`` and every CTU against four
times that. ``make ECO=3 lane-interval`` runs its nine kinds of content with two
seeds at both lane counts, with registers starting at zero and the RTL's
assertions on, then release 1.2's RTL at four lanes, which must fail.
Intervals in core cycles, the longest over both seeds:

.. list-table::
   :header-rows: 1

   * - Content
     - 1.2 at four lanes (interval, CTU)
     - 1.3 at four lanes
     - 1.2 and 1.3 at two lanes
   * - screen-like, 32 entries
     - 296, 1,126
     - 272, 1,088
     - 520, 2,080
   * - one entry
     - 296, 1,126
     - 272, 1,088
     - 520, 2,080
   * - every pixel an escape
     - 296, 1,126
     - 272, 1,088
     - 520, 2,080
   * - 256 escapes in rows 0 to 7
     - 296, 1,126
     - 272, 1,088
     - 520, 2,080
   * - 256 escapes in rows 24 to 31
     - 357, 1,384
     - 272, 1,088
     - 520, 2,080
   * - unsuitable (257 to 1,024 escapes)
     - 296, 1,126
     - 272, 1,088
     - 520, 2,080
   * - a mix of the above
     - 357, 1,254
     - 272, 1,088
     - 520, 2,080
   * - rows 24 to 31, then rows 0 to 7, in turn
     - 357, 1,228
     - 272, 1,088
     - 520, 2,080
   * - eight-row bands at drawn rows
     - 357, 1,346
     - 272, 1,088
     - 520, 2,080

The 1.2 column comes from the bench run by hand, with seeds 1 to 3 (1 and 2
for the last two kinds), on release 1.0's RTL in ``rtl/``, whose loader and
packer 1.1 and 1.2 keep. The other columns come from ``make ECO=3
lane-interval`` in the sign-off run of commit e3b5633 (``release_1.3.rst``).
Every output beat matched the model in every run, and no assertion fired.

At four lanes every interval is exactly 272 cycles, the pacing, so the test
does not show how far below it a unit would finish on its own. The port was
idle for 1,240 of 8,432 cycles in the ``bands`` run.

Not covered
-----------

- The project's main testbench measures the interval at each unit's last beat,
  not at its header. A copy of it set to four lanes, run by hand and not kept,
  passed every output check on 1.3's RTL, but its interval check failed in the
  natural, clustered and shift runs at up to 358 cycles: a unit whose escapes
  come late ends up to 90 cycles after its header, while the headers stay 272
  apart. The specification defines the interval at the headers.
- Only full rate is timed at four lanes. The copy of the main bench also ran
  its back-pressure, reset and register runs at four lanes with the outputs
  checked, by hand.
- The RTL at four lanes is not synthesized or laid out.
- Expected data come from the reference model alone.
