Equivalence gate case
=====================

``make equivalence-gate-case`` turns one AND2x2 of a copy of the routed netlist
into an OR2x2 and requires the equivalence checker to prove the copy different
from the RTL (exit 1). All runs below used the routed netlist of 5900f7e, the
job of ``make equivalence`` with 4 threads and a budget of 1,500 s, and one run
at a time. Wall times include the synthesis run that writes the stages.

Cause
-----

The gate picked first in the netlist, ``_114656_``, sits in the read decode of
the escape beat queue (``u_packer.u_queue``). It combines bit 5 of the bank 0
read pointer with the selected bit 0, and its cone ends at ``index_data[59:0]``
of the packer, 7 to 11 cells later. A wrong decode shows only once the queue
entries, which have no reset, hold known data, and a read past the 50 entries
of a bank is an unknown of the RTL that the check lets take any value.

The synthesis stages that guide the proof cover no damaged netlist: every
failing run left 113,330 points undecided there. The checker then pairs
registers by name and searches for a trace. In each run that ended without an
answer, and in the port case too, its first differing points were
``index_valid`` and ``index_data`` of the packer, which lie next to the unknown
of the queue read and do not depend on the damage. Only points near that first
difference are examined in a design of this size, so no trace reached a port.

Runs
----

.. list-table::
   :header-rows: 1

   * - Copy
     - Changed cell
     - Cone
     - Wall (s)
     - Exit
     - Result
   * - first AND2x2 of the netlist
     - ``_114656_``
     - queue read decode, ``index_data``
     - 1,214
     - 2
     - no answer
   * - data cone of ``u_packer.summary_valid``
     - ``_115695_``
     - ``summary_load``, 4 cells before the flop
     - 1,195
     - 2
     - no answer, same diagnosis as above
   * - data cone of ``u_tile_loader.pixel_ready``
     - ``_140825_``
     - release of frame set 0, 3 cells before the flop
     - 529
     - 1
     - differs at ``pixel_ready`` in frame 120
   * - real netlist
     -
     -
     - 117
     - 0
     - equal
   * - output buffer of ``summary_valid`` inverted
     -
     -
     - 548
     - 1
     - differs at ``summary_valid`` in frame 6

The summary copy failed for the same reason as the first one. Its OR2x2 only
acts while ``summary_step`` is not zero, which the handshake reaches after a
unit ends, and the differing points listed were again those of the packer.

In the tile loader copy the OR2x2 clears ``loaded[0]`` whenever ``done_set`` is
low, as it is from reset, so the error acts in the idle state and reaches the
``pixel_ready`` port without passing through storage that has no reset. The
tile loader's registers also come ahead of the packer in the reference, and the
listed points were then those of the damaged cone (``pixel_ready``,
``load_we``, ``load_set``, ``load_bank``, ``load_addr``, ``pixel_state``). The
checker proved the copy different (exit 1), with 82 differing points under
registers paired by name or behaviour, and named two suspects: the OA332x1
``_157645_`` and the data pin of the ``pixel_ready`` flop.

``_157645_`` is the last cell before the ``pixel_ready`` flop, three cells
after the changed gate on the same path.

Fix
---

``scripts/damage.py gate`` takes the register as an argument and changes the
first AND2x2 of that register's data cone, two cells or more from the flop and
with no input straight from an input port or its buffer. The target passes
``u_tile_loader.pixel_ready``. The real check is unchanged. On the netlist of
the current build the same cell, ``_140825_``, is picked.

Open
----

* A changed netlist is still decided only by the search after the stages, and
  a fault that acts through the queue entries or only after a unit completes
  still ends with no answer.
* The suspect cell is downstream of the changed gate, and the report marks
  the suspects as unsure and the trace as incomplete.
* The runs above used the netlist of 5900f7e. ``make signoff`` runs the case on
  the current build.
