Platypus-PAL interface
======================

The block has five valid/ready streams on ``core_clk``, a request/acknowledge
register port on ``ctrl_clk``, and the clock, reset and test pins. This page
gives what is seen at the ports and registers. The function behind them is in
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.05 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``ctrl_clk``
     - in
     - 1
     -
     - control clock, 100 MHz
   * - ``ctrl_rst_n``
     - in
     - 1
     - asynchronous
     - control reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - shift clock, 200 MHz
   * - ``test_mode``
     - in
     - 1
     - static
     - selects the shift clock for every register
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - chain outputs
   * - ``pixel_valid``, ``pixel_last``, ``pixel_data``
     - in
     - 1, 1, 128
     - ``core_clk``
     - pixel input
   * - ``pixel_ready``
     - out
     - 1
     - ``core_clk``
     - pixel input
   * - ``palette_valid``, ``palette_last``, ``palette_data``
     - in
     - 1, 1, 64
     - ``core_clk``
     - palette and unit descriptor input
   * - ``palette_ready``
     - out
     - 1
     - ``core_clk``
     - palette and unit descriptor input
   * - ``index_valid``, ``index_last``, ``index_data``
     - out
     - 1, 1, 64
     - ``core_clk``
     - index and escape stream
   * - ``index_ready``
     - in
     - 1
     - ``core_clk``
     - index and escape stream
   * - ``recon_valid``, ``recon_last``, ``recon_data``
     - out
     - 1, 1, 128
     - ``core_clk``
     - reconstruction output
   * - ``recon_ready``
     - in
     - 1
     - ``core_clk``
     - reconstruction output
   * - ``summary_valid``, ``summary_data``
     - out
     - 1, 32
     - ``core_clk``
     - rate and distortion summary
   * - ``summary_ready``
     - in
     - 1
     - ``core_clk``
     - rate and distortion summary
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 8, 32
     - ``ctrl_clk``
     - register port request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - ``ctrl_clk``
     - register port acknowledge

Every output is driven from a register. The outside share of the period is 380
ps for the pixel interface, 430 ps for the palette, 475 ps for the index
stream, 430 ps for the reconstruction and 380 ps for the summary, for each
signal of the interface in its own direction, and 4 ns in and out for the
register port. In shift, ``scan_in`` and ``scan_en`` arrive and ``scan_out``
is taken 2.0 ns from the ``scan_clk`` edge.

Streams
-------

A beat transfers in a cycle in which both valid and ready are high. Once valid
is high it stays high, with the data stable, until the beat transfers. Ready
may rise and fall in any cycle, and the block never makes its ready wait for
its own valid or the other way round.

The outputs are not independent. An output that is held off stops the other
outputs and both inputs once the units behind it fill the block's buffers.
With the summary held, for example, the reconstruction and the index stream
stop too.

Pixel input
~~~~~~~~~~~

A CTU is 1024 beats in raster order. Beat ``b`` holds row ``b / 16`` of the
CTU, columns ``4 (b mod 16)`` to ``4 (b mod 16) + 3``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127
     - first: high on beat 0 of a CTU only
   * - 126:120
     - CTU number, the same on every beat of a CTU
   * - 30p+29:30p
     - pixel ``p`` (p = 0 to 3), Cr in 29:20, Cb in 19:10, Y in 9:0 of it

``pixel_last`` is high on beat 1023 of a CTU. The CTU number counts up by one
for each CTU modulo 128.

Palette and unit descriptor input
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A unit's palette is a descriptor beat followed by ``ceil(N / 2)`` entry beats.
``palette_last`` is high on the last beat of the unit. Units come in CTU order
and unit order 0 to 3 within a CTU.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Field
   * - descriptor
     - 63
     - descriptor flag, 1
   * - descriptor
     - 6:0
     - CTU number
   * - descriptor
     - 8:7
     - unit number (0 to 3)
   * - descriptor
     - 14:9
     - palette size ``N`` (1 to 32; 0 and values over 32 are taken as 32)
   * - descriptor
     - 20:15
     - QP (0 to 51; values over 51 are taken as 51)
   * - descriptor
     - 62:21
     - zero
   * - entry beat ``j``
     - 29:0
     - entry ``2 j``, in the pixel layout
   * - entry beat ``j``
     - 61:32
     - entry ``2 j + 1``
   * - entry beat ``j``
     - 63:62, 31:30
     - zero

Entries that did not arrive before ``palette_last`` read as zero. Entry beats
after the sixteenth are ignored.

Index and escape stream
~~~~~~~~~~~~~~~~~~~~~~~

A unit is a header beat, 103 index beats and ``ceil(E / 2)`` escape beats,
where ``E`` is the number of escapes sent (at most 256). Bits 63:62 tag every
beat. After the header the index and escape beats may interleave in any order,
while each of the two keeps scan order. ``index_last`` is high on the unit's
last beat.

.. list-table::
   :header-rows: 1

   * - Tag
     - Beat
     - Bits
     - Field
   * - 0
     - header
     - 6:0
     - CTU number
   * - 0
     - header
     - 8:7
     - unit number
   * - 0
     - header
     - 14:9
     - palette size
   * - 0
     - header
     - 20:15
     - effective QP, ``max(QP, 4)``
   * - 0
     - header
     - 31:21
     - escape count (0 to 1024)
   * - 0
     - header
     - 32
     - unsuitable: more than 256 escapes
   * - 0
     - header
     - 41:33
     - escapes sent, ``E``
   * - 1
     - index
     - 6i+5:6i
     - final index of scan position ``10 n + i`` (i = 0 to 9) in index beat
       ``n``; index beat 102 holds positions 1020 to 1023 and zeros
   * - 2
     - escape
     - 29:0
     - levels of escape ``2 n``, in the pixel layout
   * - 2
     - escape
     - 59:30
     - levels of escape ``2 n + 1``, zero if there is none

Fields not listed are zero. An escape position has index 32. The coding unit
must be signalled with the effective QP whenever it holds an escape.

Reconstruction output
~~~~~~~~~~~~~~~~~~~~~

Each CTU leaves in the format and order of the pixel input, with the first flag
and the CTU number of its pixel input, and ``recon_last`` on beat 1023.

Rate and distortion summary
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each unit sends three beats, tagged in bits 31:30, in this order.

.. list-table::
   :header-rows: 1

   * - Tag
     - Bits
     - Field
   * - 0
     - 29:23
     - CTU number
   * - 0
     - 22:21
     - unit number
   * - 0
     - 20
     - unsuitable
   * - 0
     - 10:0
     - escape count
   * - 1
     - 29:0
     - rate estimate
   * - 2
     - 29:0
     - distortion

Bits not listed are zero (bits 19:11 of the tag 0 beat). A unit's summary
leaves after its first index stream beat and may leave before or after its
last.

Register port
-------------

The register port runs on ``ctrl_clk`` with a four-phase handshake:

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They stay stable while ``reg_req`` is high.
#. The block performs the access in the core register bank and raises
   ``reg_ack``. ``reg_rdata`` is valid while ``reg_ack`` is high. For a read
   it is the register's value. For a write it is the value that the address
   held before the write, because the bank is read in the core cycle in which
   the write lands.
#. The master drops ``reg_req``.
#. The block drops ``reg_ack``. The master may raise ``reg_req`` again in the
   cycle after it sees ``reg_ack`` low.

At the rated clocks ``reg_ack`` is high at the fifth rising edge of
``ctrl_clk`` after the edge from which the master drives ``reg_req`` high,
whatever the phase between the two clocks, so the master sees it 5 control
cycles after it raises ``reg_req``. A synchronizer that misses its first edge
costs one core cycle there, which the control cycle absorbs. While the core is
in reset the access waits, and ``reg_ack`` comes later. One access is in flight at a time,
so a read never meets a write on the port.

``reg_req`` is ignored while the control side is in reset. A request that is
still high when the control reset ends is taken as a new access, which is the
repeat that the master owes.

Registers
~~~~~~~~~

``reg_addr`` is a word address. Reads of an address not listed return zero and
writes to it are ignored. Bits outside a register's listed bits are not stored
and read as zero. Writes to the read-only registers ``IDENTITY`` and ``STATUS``
are ignored and acknowledge with the register's value, and a write to
``STATUS`` requests no commit. Reads of a read-write register return the
written value, which may not be active yet.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x00
     - ``IDENTITY``
     - read
     - 31:0
     - 0x5041_4C00 + LANES
     - block identity and lane count
   * - 0x01
     - ``STATUS``
     - read
     - 0, 31:16
     - 0
     - commit pending; units completed, modulo 65536
   * - 0x02
     - ``COMMIT``
     - read-write
     - 0
     - 0
     - a write with bit 0 high requests a commit, a write with bit 0 low has
       no effect and leaves a pending commit pending, and reads return the
       pending flag
   * - 0x03
     - ``WEIGHTS``
     - read-write
     - 3:0, 7:4, 11:8
     - 0x112
     - ``wY``, ``wCb``, ``wCr``
   * - 0x04
     - ``ESCAPE_THRESHOLD``
     - read-write
     - 15:0
     - 0x0040
     - escape threshold before QP scaling
   * - 0x05
     - ``LAMBDA``
     - read-write
     - 15:0
     - 0x0100
     - lambda of the refinement
   * - 0x06
     - ``RUN_BITS``
     - read-write
     - 7:0, 15:8, 23:16, 31:24
     - 0x1E08_0404
     - bits saved by a copy left, by a copy above, bits of a run start,
       bits of an escape
   * - 0x08 to 0x0D
     - ``QUANT_SCALE0`` to ``5``
     - read-write
     - 15:0
     - 26214, 23302, 20560, 18396, 16384, 14564
     - quantizer scale ``QS[m]``
   * - 0x10 to 0x15
     - ``LEVEL_SCALE0`` to ``5``
     - read-write
     - 7:0
     - 40, 45, 51, 57, 64, 72
     - level scale ``LS[m]``

A unit counts as completed when its last index stream beat transfers.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a register write while a unit uses that register
     - the unit keeps the value it took at its descriptor; the write changes
       only the written copy until the next commit
   * - a commit requested while units are in flight
     - units already accepted keep their values; the new values hold from the
       next descriptor of unit 0
   * - a commit request in the cycle in which a descriptor of unit 0 is accepted
     - that descriptor takes the values of a commit already pending, or the old
       values when none is pending, and the new request stays pending for the
       next descriptor of unit 0
   * - a read of a register just written
     - returns the written value
   * - a unit switch while a palette arrives
     - the arriving palette fills the incoming set, which moves on only when
       complete; the lanes never see a partial palette
   * - the loader and a lane on one bank
     - cannot meet: the loader writes the free CTU set and the lanes read the
       other
   * - the lanes and the refinement on one index map or escape memory
     - cannot meet: a unit starts only when the memories of its parity have been
       read out
   * - a core reset during a register access that the core has not yet
       performed
     - the access is performed after the reset and acts on the reset values
   * - a core reset after the core has performed the access
     - the access is not performed again; ``reg_rdata`` is the value read
       before the reset, and a written register returns to its reset value
   * - a control reset during a register access
     - the access is performed at most once, and must be repeated
   * - both resets at power-up, released in either order or together
     - no register is written, and every register reads its reset value

Resets
------

Each reset pin must be held low for at least 4 periods of its own clock (3.81 ns
for ``core_rst_n``, 40 ns for ``ctrl_rst_n``), at any phase, and may be asserted
in any cycle. Either can be applied alone or both together. At power-up both
pins are low from the time the supplies are up and can be released in either
order.

Edges in this section are rising edges of the domain's clock, counted from the
pin's change (edge 1 is the first after it). After the pin falls, a beat that
transfers at edges 1 to 3 may be lost. Every valid and ready output of the five
streams (``reg_ack`` for the control reset) is low from edge 4 after the pin
falls to edge 3 after it rises, so the first transfer can happen at edge 4 after
the pin rises. The control side takes ``reg_req`` again from edge 3 after its
pin rises. Each of these edges is one later where the domain's synchronizer
misses its first edge.

After a core reset the inputs are framed again as described in
:doc:`specification`, which also gives what each reset does to a register
access. Release 1.0 needs ``core_rst_n`` released no earlier than
``ctrl_rst_n`` at power-up.

Test
----

``test_mode`` high selects ``scan_clk`` for every register. With ``scan_en``
also high, the 16 chains shift, chains 0 to 7 on the rising edge and 8 to 15 on
the falling edge of ``scan_clk``, and every SRAM is disabled.
