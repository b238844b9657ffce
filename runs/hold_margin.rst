Hold margin for the chip
========================

The routed layout of 5900f7e passed sign-off with hold +5 ps at FF in func and
+8 ps in shift. The specification now asks for 10 ps of hold on internal paths
at SS and FF in both modes, and 10 ps of setup at SS, for the chip's flat
timing (see Margins for the chip). Before the repair, the flow counted these
endpoints under 12 ps of hold in its own timing::

   [INFO RSZ-0046] Found 161 endpoints with hold violations.

The ECO stage was given ECO_HOLD_MARGIN = 12 and ECO_SETUP_MARGIN = 10 (ps) and
run on the routed database of 5900f7e (``make eco``, 8 threads, 2.5 minutes).
Its repair inserted hold buffers with cells kept in place, legalized the new
and resized cells only, removed the wires of 501 nets and routed them again::

   [INFO RSZ-0032] Inserted 3816 hold buffers.
   repair: 3816 cells added, 307 resized, wires of 501 nets removed
   eco: 3816 cells added, 307 resized, 0 router markers

Most buffers went onto scan inputs: of the sink pins behind the last buffer of
each new chain, 3,467 are SI pins and 228 are D pins. Before the repair the
worst hold path at FF in the flow ran from ``scan_in[2]`` to a lane's staging
flop in func (+6.1 ps) and from one escape-queue flop to the next on its chain
in shift (+9.2 ps). The setup margin kept the repair off any path whose setup
it would have cut below 10 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 5900f7e
     - with the ECO at 12 ps
   * - flow hold at FF, func / shift (ps)
     - +6.1 / +9.2
     - +13.6 / +14.2
   * - flow setup at SS, func / shift (ps)
     - +15.6 / +68.1
     - +15.5 / +68.1
   * - sign-off hold at FF, func / shift (ps)
     - +5 / +8
     - +12.5 / +13.5
   * - sign-off hold at SS, both modes (ps)
     - +21
     - +30.9
   * - sign-off setup at SS, func / shift (ps)
     - +16 / +63
     - +14.6 / +62.9
   * - standard cells
     - 118,928
     - 122,744
   * - hold-buffer area, every buffer added after scan insertion
     - not counted this way
     - 4.51 % (921.6 um2)
   * - hold-buffer area, buffers named by hold repair
     - 2.95 %
     - 4.31 % (880.6 um2)
   * - SLVT share
     - 10.9 %
     - 10.5 %

The hold margin cost 3,816 buffers, 1.36 points of hold-buffer area, and
1.4 ps of setup at func SS, on a port path (``index_ready`` to
``u_packer.index_data[44]``), whose figure rests on the input budget. The
setup margin cost nothing, since every internal setup path already had more
than 10 ps: the worst internal one is +17.9 ps at func SS.

``make margins`` on the repaired layout (flow timing, one corner loaded at a
time, extracted wires) gives:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Internal (ps)
     - Ports (ps)
   * - func SS setup
     - +17.9
     - +17.0
   * - func FF hold
     - +14.2
     - +13.6
   * - shift FF hold
     - +14.2
     - +26.8

The worst internal hold paths at FF in both modes run from a search lane's
``pair_distance`` flop to the next flop's SI (+13.5 ps in sign-off); the worst
port paths are ``reg_wdata`` and ``reg_addr`` into the register port's held
fields (+12.5 ps in sign-off at func FF).

The sign-off slack figures above come from a whole function run on this layout
made before the configuration of e99402f landed (``-j 8``, outside the
checkout, so the lock was not compared), which passed. ``make signoff`` from a
fresh clone of d71708f then gave the same figures and SIGNOFF PASS for both
workloads (``signoff_whole.rst``).
