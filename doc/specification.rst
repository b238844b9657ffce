Platypus-PAL specification
==========================

Platypus-PAL is the palette-mode engine of an HEVC screen-content encoder. For
every 32x32 coding unit of a 4:4:4, 10-bit CTU it assigns each pixel to the
nearest entry of a palette chosen upstream or to escape, quantizes and
reconstructs the escapes with error feedback along the traverse scan, refines
the index map of the previous unit for run cost, and streams the result to the
entropy coder, the reconstruction to the loop filter and a rate and distortion
summary to mode decision. The chip carries eight instances, one for each
encode pipe.

The block is one flat level in ASAP7 with the top module ``platypus_pal``. It
runs at 1.05 GHz, holds 20 SRAM macros and has full scan in 16 chains. Ports,
stream formats and registers are given in :doc:`interface`.

Size and lane count
-------------------

The parameter ``LANES`` sets the number of search lanes. A unit has four row
groups of eight rows, so ``LANES`` divides four and is 2 or 4. Lane ``l``
processes the row groups ``g`` with ``g mod LANES = l``. The lane count is the
one whose synthesized size comes nearest 83,000 placed cells. Every memory
exists at every lane count.

At two lanes the block synthesizes to 102,277 standard cells and routes with
122,744, against the planned 83,000. Two causes are measured. The flops of the
kit have only an inverted output, so 13,221 registers whose value is read
get an inverter behind the flop (``runs/inverter_recovery.rst``), and the hold
margin for the chip adds 3,816 buffers, most of them on scan inputs
(``runs/hold_margin.rst``).

The unit interval is the number of core cycles between the header beats of
consecutive units on the index stream, with every input valid and every output
ready in every cycle. An interval of at most ``1120 / LANES`` core cycles (280
at four lanes) is required for every unit, whatever its content.

Data organization
-----------------

A CTU is 64x64 pixels in four units. Unit ``u`` covers rows ``32 (u / 2)`` to
``32 (u / 2) + 31`` and columns ``32 (u mod 2)`` to ``32 (u mod 2) + 31`` of
the CTU. Within a unit, ``r`` is the row (0 to 31) and ``c`` the column (0 to
31).

A pixel is 30 bits: Y in bits 9 to 0, Cb in bits 19 to 10 and Cr in bits 29 to
20. Palette entries have the same layout. A memory word of the CTU buffers
holds four horizontally adjacent pixels of one unit row, pixel ``p`` (column
``4 w + p``) in bits ``30 p + 29`` to ``30 p``. Bits 127 to 120 are zero.

Row group ``g = r / 8`` of every unit is held in bank ``g`` at address
``{u[1:0], r[2:0], w[2:0]}``, where ``w = c / 4`` is the word.

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word
     - Written by
     - Read by
   * - Original CTU
     - fakeram_256x128
     - 8, two CTU sets of four banks
     - four pixels of a row
     - tile loader
     - search lanes
   * - Reconstructed CTU
     - fakeram_256x128
     - 8, two CTU sets of four banks
     - four pixels of a row
     - output packer
     - reconstruction output
   * - Index map
     - fakeram7_256x32
     - 2, one for each unit in flight
     - four indices of a row, 8 bits each
     - search lanes
     - refinement
   * - Escape levels
     - fakeram_256x128
     - 2, one for each unit in flight
     - four slots of 32 bits
     - search lanes
     - output packer

The index map and the escape memory are addressed by position, ``{r[4:0],
w[2:0]}``. Byte ``p`` of an index word holds the index of column ``4 w + p``
in bits 5 to 0 (bits 7 and 6 are zero). Slot ``p`` of an escape word (bits
``32 p + 31`` to ``32 p``) holds the three levels of column ``4 w + p``, Y
level in bits 9 to 0, Cb in 19 to 10, Cr in 29 to 20, bits 31 and 30 zero.
Indices 0 to 31 name palette entries, and index 32 marks an escape.

Units ``k`` use index map ``k mod 2`` and escape memory ``k mod 2``, counted
over every unit since reset. A word of the escape memory is written only when
it holds at least one escape. The lanes record those words in a 256-bit escape
bitmap that travels with the unit, so a stale word is never read.

Each SRAM sits behind a wrapper (``sram_256x128``, ``sram_256x32``). The
wrapper forces the chip enable low while ``scan_en`` is high, and gates the
macro clock with a clock gate of its own that is enabled only in a cycle with an
access. That gate's test enable is tied low, because the macro holds no scan
state, so an SRAM draws only leakage in shift and while idle. The macros have no
write mask, so words are always written whole. Read data is registered before
any logic, so the whole of a cycle is left for the macro's read.

Traverse scan
-------------

Positions of a unit are visited row by row. Even rows run left to right and odd
rows right to left. The scan index of row ``r``, column ``c`` is ``32 r + c``
for even ``r`` and ``32 r + 31 - c`` for odd ``r``. In this order the position
before the first of a row is the one directly above it.

Nearest-entry search
--------------------

Every unit carries its own parameter set (see Parameter sets): the palette of
``N`` entries (1 to 32), the weights ``wY``, ``wCb``, ``wCr`` (4 bits each), the
escape threshold ``T`` and the escape quantizer values. For a pixel value ``x``
and an entry ``e`` the weighted distance is::

   D(x, e) = wY |xY - eY| + wCb |xCb - eCb| + wCr |xCr - eCr|

which needs 16 bits. The search takes the smallest ``D`` over entries 0 to
``N - 1``. Of equal distances the lowest index wins. The position is an escape
(index 32) when that smallest distance exceeds ``T``, otherwise it takes the
winning index.

Escape quantization
-------------------

The quantization parameter used for escapes is ``qp_eff = max(qp, 4)``, where
``qp`` (0 to 51) comes from the unit descriptor. Below 4 a 10-bit level cannot
rebuild a full-scale pixel. The effective QP is sent in the unit's header, and
the coding unit must be signalled with it whenever it holds an escape. With
``QS[i]`` and ``LS[i]`` the quantizer and level scale tables of the register
bank, ``s = qp_eff / 6`` and ``m = qp_eff mod 6``, each component ``v`` of an
escape is quantized and rebuilt as::

   level = min(1023, (v QS[m] + 2^(13 + s)) >> (14 + s))
   rebuilt = min(1023, (((level LS[m]) << s) + 32) >> 6)

With the default tables and ``qp_eff = 4`` the level equals the value.

The escape threshold of a unit is computed once, when its descriptor arrives::

   T = min(65535, ((ESCAPE_THRESHOLD LS[m]) << s) >> 6)

Error feedback
--------------

Within a row, the reconstruction error of each position carries to the next
position of the same row in scan order. For the first position of every row the
carry is zero. For each component::

   x = min(1023, max(0, source + carry))
   e = x - rebuilt
   carry(next) = min(127, max(-128, e))

where ``rebuilt`` is the chosen entry's component for a palette position and the
rebuilt escape value for an escape. The search and the quantizer both act on
``x``, not on the source pixel.

The lanes add up the distortion of the unit as the sum over its positions of
``D(source, rebuilt)``, with the unit's weights and the source pixel before the
carry.

Lane schedule
-------------

A lane interleaves eight rows of one row group, one pixel a cycle. In cycle
``t`` of a row group it takes row ``t mod 8`` of the group and that row's
``(t / 8)``-th position in scan order, so each row's error loop has eight cycles
to close. A lane with two row groups (two lanes in all) processes them one
after the other. Lane ``l`` starts every unit ``8 l`` cycles after lane 0, so
the lanes' completed words reach the index map and the escape memory one a
cycle, and a single port takes them.

Each lane stages the four positions of each of its rows in registers and writes
a whole word when the fourth position of the word, in scan order, is done. A
staged word must be written before it can be overwritten, and the RTL asserts
this.

Parameter sets
--------------

The descriptor and palette of a unit, and a copy of the active register values,
form the unit's parameter set. Three sets stand in a chain:

#. incoming: filled from the palette port, beat by beat;
#. searched: the unit that the lanes work on;
#. refined: the unit that the refinement and the packer work on.

Each lane copies the incoming set into its own copy at its own start of the
unit. Once the last lane has started the unit and the refinement has taken the
searched set into the refined one, the incoming set moves to the searched one
and is free for the next unit's palette. Each unit is therefore searched,
refined and rebuilt with its own palette, QP and register values.

Register values enter a set when its descriptor is accepted, from the active
copy of the register bank. Writes on the register port change the written copy
only. A write of 1 to bit 0 of ``COMMIT`` requests a commit. The written values
become active when the palette port next accepts a descriptor of unit 0, so
they take effect for a whole CTU at once, and never in the middle of a unit in
flight. From reset the active and written copies both hold the reset values.

Each set also holds the refinement limits, computed from its copy of
``LAMBDA`` and ``RUN_BITS`` after the descriptor arrives::

   limit = 0                                 if run bits = 0
   limit = 131071                            if lambda = 0 and run bits > 0
   limit = (256 runbits - 1) / lambda + 1    otherwise

A copy is affordable when the entry distance is below the limit, which is the
same as ``lambda D < 256 runbits``.

Run-cost refinement
-------------------

The refinement rewrites the indices of unit ``k - 1`` while the lanes search
unit ``k``. It starts a unit once lane 0 to ``LANES - 1`` have written their
last words of it, reads one index word a cycle in scan order (words 0 to 7 of
even rows, 7 to 0 of odd rows) and decides four positions a cycle.

For each position in scan order, with own index ``i`` (the index that the
lanes wrote into the index map), the final index ``f`` is found as follows. A
position is kept when its final index equals its own index.

#. An escape keeps index 32.
#. The left candidate ``L`` is the own index of the previous position in scan
   order, and it exists only when that position is kept (none for the first
   position of the unit). The above candidate ``A`` is the own index of the
   position directly above, and it exists only when that position is kept
   (none in row 0).
#. A candidate is acceptable when it exists, is not 32, differs from ``i`` and
   ``De = D(entry i, entry candidate)`` is below the candidate's limit
   (``limit_left`` for ``L``, ``limit_above`` for ``A``).
#. With both acceptable, the one of smaller ``De`` wins, and ``L`` on a tie.
   With one acceptable, it wins. With none, ``f = i``.

A candidate is always the final index of its neighbour, so every copy extends a
run. The entry distance uses the unit's weights, so it bounds the distortion
that the rewrite can add. The refinement adds ``De`` of every rewritten position
to the unit's distortion, and counts the runs: every position whose final index
differs from that of the previous position in scan order starts a run, the first
position of the unit included. The refinement never reads pixel values or the
escape memory.

Each position needs two entry distances between own indices, eight a cycle,
which are known before the word is decided. Only the kept flags chain through
the four positions of a cycle and on to the next word, one gate or two a
position. The candidates of a word come from the word itself, from the previous
word in scan order, and from a line buffer of the previous row's own indices and
kept flags. At a row turn the row above is the previous word. Taking the
candidates from arbitrary final indices would chain the indices themselves
through the row, which cost 52 distance units and missed the period by 350 ps
(see the run records).

Output packer
-------------

The packer takes the final indices four a cycle. For each word that the escape
bitmap marks, it reads the escape word once and uses it twice: to rebuild the
escapes' pixels, and to queue their levels for the stream. It rebuilds every
position, from the final index's entry or from the escape levels, and writes the
word into the reconstructed CTU at the same bank and address as in the
original CTU.

The stream of a unit leaves on the ``index_`` port as one header beat, then two
sub-streams in tagged beats: the final indices in scan order and the escape
levels in scan order. The order between the two sub-streams is free, each
sub-stream's own order is fixed. A unit with more than 256 escapes is flagged
unsuitable and sends its header, its whole index map and the levels of its
first 256 escapes in scan order. A unit needs at most 1 + 103 + 128 = 232 beats.

Escape levels wait in a queue of escape beats ahead of the port. The queue must
hold the backlog of a unit whose 256 escapes all lie in rows 0 to 7: those 64
words make 128 escape beats and 26 index beats in 64 cycles, 90 beats more than
the port moves, so the queue holds at least 96 escape beats. At two lanes it
holds 100 escape beats and the index queue 4 index beats. At four lanes they
hold 160 and 48, for the reasons given under Throughput.

Rate and distortion summary
---------------------------

Each unit sends three beats on ``summary_``: its identity with the escape count
and the unsuitable flag, the rate estimate, and the distortion. The rate
estimate is ``RUN_START_BITS x runs + ESCAPE_BITS x escapes sent`` and the
distortion is the lanes' sum plus the refinement's estimates, each saturated to
30 bits.

Reconstruction output
---------------------

When all four units of a CTU are written into a reconstructed-CTU set, the
reconstruction output streams that CTU to the loop filter in the format and
order of the pixel input, and then frees the set for the CTU after the next.

Input framing
-------------

Each CTU's pixel beats carry a first-beat flag and a 7-bit CTU number, and each
unit's descriptor carries a descriptor flag, its CTU number and unit number
(see :doc:`interface`). After a core reset the block finds its place again:

#. Pixel beats are dropped up to a beat with the first-beat flag, and palette
   beats up to a descriptor of unit 0.
#. When both ports hold such a beat, their CTU numbers are compared modulo 128.
   If the palette's number is 1 to 63 ahead, the pixel CTU is dropped to its
   ``pixel_last`` and the pixel side looks for the next first beat. If it is
   behind, the palette unit is dropped and the palette side looks for the next
   descriptor of unit 0.
#. Equal numbers lock the two streams. From then on ``pixel_last`` and
   ``palette_last`` frame them, and no beat is dropped.

A descriptor that the palette port holds while the streams are framed counts as
accepted when they lock, and one that is dropped counts as never accepted. A
commit therefore lands at the lock, and a dropped descriptor of unit 0 leaves a
pending commit pending.

A clean start is the same case, so the first CTU after power-up is not lost.

Throughput
----------

Loading a CTU takes 1024 beats. Searching its four units takes 4 x 256 cycles at
four lanes plus the switch between units, and the refinement and the packer
take 256 cycles a unit plus their pipelines. The switch and the drain have 24
cycles a unit at four lanes. A unit may start its search when its CTU is loaded,
its palette is complete, the lanes have issued the previous unit, and its index
map and escape memory have been released by the unit two before it.

At two lanes the lanes bound the interval at 520 cycles, and a unit's memories
are released once the packer has taken its last word.

At four lanes the lanes are free again 266 cycles after a start, but units k
and k + 2 share their memories, and 562 cycles pass from a unit's start to its
last read, more than two intervals. The packer therefore releases a unit's
memories early, once no more than 24 of its
words are still to be taken and the queues have room for every beat that those
words can push. From then on it takes a word every cycle whatever the outputs
do, so the last read comes at most 25 cycles after the release. The lanes of
the next unit on that parity write no earlier than 38 cycles after its start,
so no read meets a write, which the RTL asserts. A unit then holds its memories
for about 539 cycles, and the lanes deliver a unit every 267 or 272 cycles.

The stream sets a second bound at four lanes. A unit's header may leave only
after the previous unit's last beat, and a unit whose escapes lie in its last
rows keeps the port busy for about 90 cycles after its last word. The packer
therefore holds each header until 272 cycles after the previous one and 96
cycles after its own unit has started, and the queues are deep enough (160
escape beats and 48 index beats) that the refinement can run that far ahead of
the stream. The unit interval at four lanes is then 272 cycles for every
content, 8 cycles under the requirement, and a CTU takes 1088 cycles. At two
lanes neither the early release nor the pacing exists, and the logic is the
same as without them.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Mode
     - Drives
   * - core
     - ``core_clk``
     - 0.952 ns
     - func
     - the datapath, the SRAMs and the core register bank
   * - control
     - ``ctrl_clk``
     - 10 ns, asynchronous to core
     - func
     - the register port's request side
   * - shift
     - ``scan_clk``
     - 5 ns
     - shift
     - every flop, through the clock control

The clock control wrapper (``clock_control``) selects the clocks with
``test_mode``. It drives two core roots, ``core_clock_rise`` and
``core_clock_fall``, through the same cell type. With ``test_mode`` low both
carry ``core_clk``. With it high the rise root carries ``scan_clk`` and the
fall root the inverted ``scan_clk``. The control root is selected the same way
and belongs to the rise group. Even lanes, the loader and the register port
hang on the rise root, and odd lanes, the refinement, the packer and the
reconstruction output on the fall root.

The modes are ``func`` (``test_mode`` and ``scan_en`` low) and ``shift``
(both high). In shift every clock gate of a register is open through its test
enable on ``scan_en``, and every SRAM is disabled with its clock stopped.

SRAM clock branches
~~~~~~~~~~~~~~~~~~~

Each SRAM's clock passes through its own clock gate. The tree builder brings
every SRAM branch at least 50 ps ahead of the registers at SS, so that the
SRAMs' 55 ps hold needs few buffers. The branches then lead by 54 to 100 ps,
more than the 60 ps skew target allows, since the SRAM clock pins are sinks of
the core domain.

Delay buffers between each SRAM's clock gate and its macro therefore bring every
SRAM clock pin within 60 ps of every register of the core domain. They are
added by release 1.3's ECO on release 1.2's routed database, which aims each
branch at 8 ps inside that window at SS, 52 ps before the latest register. A
branch that needs at most 24 ps takes one BUFx12f, which adds about 22 ps at SS,
and one that needs more takes a chain of BUFx4f, of which the first adds about
50 ps and each further one 23 ps. Both are RVT cells, whose delay falls the most
from SS to FF, so the hold of the SRAM inputs at FF loses the least. The buffers
stand in free sites beside the clock gate, and only the branch nets are routed
again.

Resets
------

``core_rst_n`` and ``ctrl_rst_n`` are active low and asynchronous at the pins.
Each passes a two-flop synchronizer of its own domain and is then applied
synchronously, because ASAP7's scan flops have no asynchronous reset. From
release 1.1 the control reset pin also passes a two-flop synchronizer in the
core domain (``u_register_port.u_control_sync``), and the core takes a register
request only while that synchronizer reads the pin high. Until the control reset
takes effect, the request and the held address and data keep their power-up
values, which the core must not take.

Either reset can be applied alone or both together, in any cycle. At power-up
both pins are low from the time the supplies are up, and they can be released
in either order or together, each after its minimum length.

A core reset clears every unit of the core domain: the CTU sets and units in
flight are dropped, the streams start again with framing (see Input framing),
and the register bank returns to its reset values. While it is applied, every
ready and valid output of the core ports is low. It does not reset the control
side of the register port. A request that the core has not yet performed waits
and is performed after the reset ends, on the reset register values. A request
that the core performed before the reset took effect is not performed again.
Its acknowledge completes with the read data from before the reset, and the
reset returns the written register to its reset value, so the master repeats
such a write if it must hold.

A control reset clears the control side of the register port. ``reg_ack`` is
low while it is applied. From the third core edge after the pin falls the core
takes no request, and it can take one again from the third core edge after the
pin rises (the fourth where ``u_register_port.u_control_sync`` misses its first
edge). An access that the control reset interrupts is performed at most once,
and the master repeats it.

Each reset pin must be held low for at least 4 periods of its own clock (3.81
ns for the core, 40 ns for the control side), at any phase of that clock. For
the control reset this length also covers the core's view of the pin. The
control side clears its request at most 30 ns after the pin falls: the first
edge can miss the falling pin, then two edges pass it through the synchronizer
and the next edge clears the request. The cleared request reaches the core
through ``u_register_port.u_req_sync`` within 3 core cycles, and the core sees
the pin high no earlier than one core cycle after it rises. With the pin low
for 40 ns the request is therefore low at the core at least 7 ns before the core
takes requests again.

The edges of a reset are rising edges of the domain's clock, edge 1 being the
first after the pin changes. The synchronizer passes the pin at edge 2, and the
domain's registers act on it from edge 3. After the pin falls, a beat that
transfers at edges 1 to 3 may be lost, and every valid and ready output
(``reg_ack`` on the control side) is low from edge 4. After the pin rises, the
first stream transfer can happen at edge 4, and the control side takes
``reg_req`` from edge 3. Each of these edges is one later where the synchronizer
misses its first edge.

Release 1.0 lacks the core-side synchronizer. There, with both resets released
at their minimum lengths, the core can leave reset before the control reset has
cleared the request and take the power-up request as a write, so its chip must
release ``core_rst_n`` no earlier than ``ctrl_rst_n`` (see
``runs/reset_order.rst``).

Scan
----

Every register of the function is a scan flop; the spare flops of release 1.2
(see Floorplan) are not, and stay off the chains. There are 16 chains (``scan_in[15:0]``,
``scan_out[15:0]``). Chains 0 to 7 hold the rise group and chains 8 to 15 the
fall group, all within two flops of each other. Synchronizer stages are
stitched consecutively and no chain ends on a first stage. ASAP7's scan flop has
only an inverted output, so each chain inverts at every such stage. Until the
chains are stitched, ``scan_out`` is driven low and ``scan_in`` is unread.

Floorplan
---------

The outline is a 2:1 rectangle at 62 % utilization of the core by cells, taps
and macros at the floorplan. The macros are 25,983 um2 (18 of 16.72 x 84 um and
2 of 8.36 x 42 um). The macros stand in a U: the original-CTU banks of lane 0
in a west column of two, seven mirrored back-to-back pairs along the north edge
(original banks 1, 2 and 3, the escape memories, reconstructed banks 0, 1 and
2), and reconstructed bank 3 in an east column. Their pins face eight vertical
channels that open south onto the logic band. The index maps stand in the logic
band below the escape memories. The U needs a core at least 170 um tall and
channels of at least 7 um. The floorplan's derivation from the synthesized area
is in the flow's records.

The south edge carries the five streams west to east in the order pixel,
palette, index, reconstruction, summary, in the pin order of the committed
pin-order file. Control, register-port and scan pins are on the north edge.
Signals route on M1 to M7, and M8 and M9 carry power only. Supply enters from a
bump array over the block: VDD bumps on a 50 um pitch, VSS bumps on the same
pitch offset by 25 um in x and y.

Port buffers and spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes the base layers of release 1.1 once more, by an ECO on
1.1's routed database, and is meant to be the last such change: it moves port
buffers to their pins and adds spare cells, so that a later fix can be made in
the metal layers alone. The function, outline, pins, pin order, LEF, power grid
and clock tree stay those of 1.1.

*Which port buffers move, and why.* Placement starts with one buffer at every
port, and the placer left many of them far from their pins. With the BUFx4 of
the block's constraints driving each input, ``make ECO=1 check-views`` on 1.1
gives model-less-flat differences that grow with the length of the port net
(pin to first cell) and exceed 2 ps on 101 ports, all with port nets of 70 um or
more: ``scan_in`` (141 um, up to -18.6 ps setup and +10.2 ps hold), 23
``pixel_data`` bits and ``pixel_last`` (86 to 119 um, up to -9.9 / +4.6 ps),
``summary_ready`` (88 um), the register-port inputs and both reset pins (86 to
95 um, up to -8.2 / +3.8 ps), and in shift mode every ``scan_out`` (-16.2 /
+13.7 ps). Ports with nets under 70 um stay within 2 ps. The model's input pin
is one capacitance, the whole port net's, where flat timing sees the net's
resistance shield part of it from the driver, so a short port net is what makes
model and flat agree.

The buffer of an input port moves when it stands more than 10 um farther from
its pin than the nearest row site does, to the free sites nearest the pin, and
then stands at most 10 um farther from its pin than that row site. Clock ports
and the case-analysis pins ``test_mode`` and ``scan_en`` are left out: the
first cells on the clock ports belong to the clock tree, and the other two are
constants in every timed mode. Outputs are not moved: the driver at the inputs
does not touch an output's own path, and every output is within 2 ps in func.

Two groups of ports cannot meet 2 ps this way, and stay listed in
``signoff/pending`` with their figures:

- The north-edge inputs. Every north pin stands over a 13.74 um channel between
  macros of the north band, and rows (with their M1 rails) start only at the
  channel's mouth, 85 um below the edge, because rows under 14 um were left out
  at the floorplan. The register-port and reset buffers already stand there;
  the ``scan_in`` buffers move there, from 141 um to about 86 um. Rows in a
  channel would need rails there, a change of the power grid that this release
  excludes.
- ``scan_out`` in shift mode. The difference comes from ``scan_clk``'s port net,
  203 um from the north pin to the three clock-control cells that it drives
  (``u_clock_control``), which belong to the frozen clock tree.

*Spare groups.* A group is twelve spare cells, each with a tie cell of its own
beside it: two ``SDFHx1`` scan flops, two ``INVx1``, a ``BUFx2``, ``NAND2x1``,
``NOR2x1``, ``AND2x2``, ``OR2x2``, ``AOI21x1``, ``OAI21x1`` and ``XOR2x2``, all
RVT (the flops are the design's most common flop; the gates are the smallest of
each function that the flow allows, which bars the ``xp`` and ``x1p`` sizes).
One group alone holds the five cells of the 1.1 fix (two scan flops, an
inverter, an OR2 and an AOI21) and the common gates of a small fix. Spares are
not logic: they are there only for later metal-only fixes.

*Spacing rule.* Every site of every row lies within 20 um, measured as the
Manhattan distance from the site's centre to each cell's outline, of every
spare cell of at least one group (the ties, which a fix does not use, are not
measured). 20 um is the reach within which the 1.1 ECO stage found
free sites for its five cells, and that fix closed with every margin of 1.1
kept; a later fix that takes its cells from one group has the same reach. The
groups stand on a lattice of points whose diamonds of 15 um radius tile the
rows (so that a group's few um of spread stay inside the 20 um), each as a
cluster at the free sites nearest its lattice point, and any site still
uncovered gets a group of its own. Count and area share are in the release
notes and the run record of the ECO.

*Ties, clocks and marking.* Every input of a spare, flops' ``D``, ``SI``,
``SE`` and ``CLK`` included, is tied low by the spare's own ``TIELOx1``, which
drives no other cell, so no tie net leaves its cell pair and a later fix that
takes one spare leaves the others tied. Outputs stay open, so spares are in no
logic cone. A spare flop's clock pin is tied low: it is no sink of any clock,
the tree and the port budgets' clock reference are unchanged, and the flop
holds its power-up state and never switches. Spares are off the scan chains,
and the chain description stays 1.1's. Spare and tie instances are named
``spare_NNN_ROLE`` and ``spare_NNN_ROLE_tie`` and carry the database's
don't-touch mark, so that a repair or any later stage leaves them alone.

*A later metal-only fix.* It takes the cells it needs from the group nearest
the change, disconnects their inputs from their ties (the tie cells stay, with
open outputs), and wires them in on M1 to M7; cells, fill and the base layers
stay as they are, which sign-off's ``[frozen]`` ``base_layers`` proves. A
constant 1 comes from a spare inverter left on its tie. A spare flop that joins
the design:

- gets its ``CLK`` from the nearest leaf net of its own clock root (rise or
  fall group, as the function's register would have), never from an SRAM's
  clock net or a clock gate's output unless the function asks for that enable;
- gets its ``SE`` from ``scan_en``'s buffered net and enters the shortest chain
  of its group through ``SI`` and ``QN``. The chains hold 1,715 to 1,717 flops,
  so the rise group can take 10 more flops and the fall group 5 before a chain
  passes 1,717; past that the chain lengths of the specification and the
  tester's load grow with the fix;
- adds a clock sink, so the fix's own sign-off configuration lists the flop
  under ``except`` for ``clock_tree`` with the reason, its SDC measures the port
  budgets' clock reference again, and its sign-off judges the new shift hop's
  hold at FF (a spare ``BUFx2`` or two inverters serve as delay).

A fix whose logic needs more cells than one group holds takes them from two
neighbouring groups, up to about 50 um apart. Neither kind of fix has been
made on release 1.2; the rules above have not been tried on a layout.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - core period
     - 952 ps
     - 1.05 GHz
   * - setup and hold uncertainty
     - 30 ps and 8 ps
     - requirement
   * - on-chip variation
     - 5 % early and late
     - requirement
   * - SRAM clock to output
     - 240 ps
     - 218 ps typical view plus 10 % for a typical-only view
   * - SRAM setup and hold
     - 55 ps
     - 50 ps plus 10 %
   * - input budget
     - 380 ps pixel, 430 ps palette
     - requirement
   * - output budget
     - 475 ps index, 430 ps reconstruction, 380 ps summary
     - requirement
   * - register port
     - 4 ns in and out
     - requirement
   * - static IR drop
     - 2.4 % per rail at each workload's power
     - 3 % at 1.25 times that power, since static drop is linear in current
   * - SLVT cells
     - at most 32 %
     - requirement
   * - skew
     - 60 ps over the core domain in func and within each shift group
     - requirement
   * - hold buffers
     - under 7 % of cell area
     - requirement

For IR analysis an active 256x128 macro counts 3.0 mW, a 256x32 1.5 mW and an
idle macro 0.1 mW.

The outline is held to at most 72,700 um2 of die area, the 2:1 outline at 62 %
utilization of the frozen netlist's cells, taps and macros.

Skew is judged on each sink's clock arrival taken midway between its early and
late arrival, as the spread over the group, at SS and at FF on the routed layout
in the final stage's extraction. The sinks of the core domain in func are its registers and
the clock pins of the 20 SRAMs. The sinks of a shift group are its registers,
since no SRAM holds scan data. The derated spread (latest late arrival less the
earliest early arrival) is reported beside it and not judged, because it
charges the 5 % derate on the shared part of the tree, which the timing checks
take out again by common-path pessimism removal.

Hold-buffer area counts every buffer and delay cell that a repair adds on a
data net after scan insertion, found by comparing the routed layout with the
scan netlist's, whatever the stage or the name. Buffers of setup repair are
counted as well, so the figure is an upper bound.

Margins for the chip
~~~~~~~~~~~~~~~~~~~~

The chip times its eight instances flat. Common-path removal takes the chip's
own tree out of a path inside an instance, but the clock slew at the block's
port, the chip's extraction around the block edge and the flat netlist's delay
calculation still move such paths. Flat timing of a top on this kit is known to
read hold inside a block 4 to 6 ps worse than the block timed alone. The
block therefore keeps 10 ps of hold on internal paths at SS and FF in both
modes, and 10 ps of setup at SS, which covers the same shifts on the setup
side.

The margins are judged in sign-off's parasitics and timer: the routed layout
is extracted with the kit's via resistance by the extractor that the sign-off
command uses, and timed in openroad, one mode and corner a session. The
place-and-route sessions' own extraction gives the cuts no resistance, so it
reads via-rich paths, such as the SRAM clock branches, faster than sign-off
does, and its figures do not stand for the margins. The last ECO stage
repairs each internal endpoint to 12 ps of hold in sign-off's parasitics, with
a BUFx2 before the endpoint, and extracts its layout the same way, so that the
skew check and the views of that release read sign-off's parasitics too.

Port paths are listed beside the internal ones but not held to the margin.
Their figures rest on the port budgets above, and at the chip the neighbours'
real paths replace those budgets.

RTL freeze
----------

The RTL is frozen at commit 3fc4aaa. All twelve testbench runs together cover
every line and branch of it. A later change to ``rtl/`` needs a reason from a
run report, a review or a failing test, and is listed here with that reason.
