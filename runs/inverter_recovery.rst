Inverters behind the flops
==========================

Release 1.0 synthesizes to 102,297 cells, 102,277 of them standard cells,
against about 83,000 planned. The flops of the kit, DFFHQN and its scan twin
SDFH, have only an inverted output, and synthesis keeps every register's name
and polarity for the RTL check, so the value of many registers is rebuilt by an
inverter behind QN. This record counts those inverters, finds why each kind
stays, and gives the three attempts to remove them. None was taken: release
1.0 stays the release, and the synthesis script is as it was at 3fc4aaa.

Census
------

``make inverters`` (``scripts/inverter_census.py``) reads the synthesized
netlist of 3fc4aaa::

   cells 102297, flops 27455, inverters 21309, behind a flop 13221
   by what they drive: logic 6923, flop D 5504, mixed 503, SRAM pin 248, output port 43
   mixed readers include: logic 503, flop D 276, output port 221, inverter 4, clock gate 2
   by fanout: 0 0, 1 6049, 2-4 5539, 5+ 1633

A reader is a pin of a cell or an output port. Every such inverter has at
least one reader. An earlier count that read only single-net connections found
291 inverters with no reader cell. These are the 248 that drive SRAM data pins,
which the netlist connects by concatenations, and the 43 that drive an output
port alone. In the scan netlist of the same commit no inverter drives a scan
input, because the stitching takes each flop's QN straight to the next SI (the
chains are inverting, and ``scan_chains.txt`` records it).

The routed netlist of release 1.0, rebuilt from e957dc1 with the same DEF as
the release (MD5 67c649e2), has 13,377 inverters behind a flop (``make
inverters-routed``, which counts the readers behind buffers in place of the
buffers)::

   cells 262718, flops 27455, inverters 24468, behind a flop 13377
   by what they drive: logic 6832, flop D 5427, mixed 780, SRAM pin 152, inverter 110, output port 76
   mixed readers include: logic 679, inverter 395, flop D 267, output port 186, SRAM pin 76

Layout adds the port buffers, the repair's inverter pairs and the hold buffers,
so the classes shift a little, and still no inverter reaches a scan input.

Cause
-----

The probes below were synthesis runs of the 1.0 script with one setting
changed, at 8 threads. They are not attempts and changed no committed file.

=================================================  ==========  ===============
Probe                                              Cells       Behind a flop
=================================================  ==========  ===============
1.0 script                                         102,297     13,221
register policy ``free``, kept registers, same     103,076     13,518
polarity
register policy ``free``, same polarity            101,926     13,186
register policy ``free``, any polarity             99,129      11,636
``synthesize -effort high``                        101,507     13,290
=================================================  ==========  ===============

Neither the register policy nor the kept register names cause the inverters:
with the policy ``free`` there are as many. Only a register that may hold its
complement loses them, and then mostly in the flop-to-flop class (5,504 down to
892). The sign-off's ``rtl`` and ``equiv`` checks pair registers by value, so
that is no option. The causes by class are these:

- Flop D (5,504, and 276 mixed). A register loads another's value. The kit has
  no flop with a true output that has a scan twin, and the same-polarity rule
  makes the loading register store the value, so an inverter must stand
  between QN and D.
- SRAM pin (248), output port (43, and 221 mixed) and clock gate (2 mixed).
  The macro, the port and the gate need the value itself.
- Logic (6,923, and 503 mixed). The logic is mapped on each register's value,
  and the register takes its QN cell afterwards, with an inverter behind it.
  In a test block of 32 flops (not kept in the project) the mapper folded
  every such inversion under the policy ``free``, but eight copies of the same
  block kept an inverter behind 121 of 256 flops, and 128 under ``keep``.
  Mapping at high effort folded most of those (42 of 256 under ``keep``), but
  not in Platypus-PAL (13,290, the last probe above), so in a design of this
  size the order of mapping decides. Most of these inverters feed AND-OR
  gates (AO32, AO332, OA332) and the hold paths of enabled registers (2,808
  reader pins drive their own flop's D), whose inverting forms the kit has
  only in the xp sizes that the flow bars.

Attempts
--------

Each attempt is a commit of its own and rebuilds from it (``make synth``,
``make place``). Each synthesized netlist was proved equal to the RTL by
``make equivalence EQUIVALENCE_NETLIST=build/synth/synth.v`` (EQUIVALENT, exit
0, each in about a minute after the synthesis run for its hints, at 3 or 4
threads). Placement ran at 4 threads beside the other runs.

1. 32dc4ee, the order of mapping. A second synthesis run reads the first
   netlist, holds its flops as placed (``set_dont_touch``) and builds all the
   plain logic anew (``set_design_rules -rebuild cells``), so that the mapper
   sees QN as it is. It put back 12,954 inverters and lost more cells than it
   saved, since logic read back from cells comes out worse than from the RTL.
   The larger netlist needs a die of 73,498 um2, beyond the goal of 72,700.
2. 1b98c10, the barred inverting gates. The flow bars the xp sizes, and of the
   kit's AND-OR-inverts only AOI21, AOI22, AOI211, AOI221, OAI21 and OAI22 come
   in another size. Every gate with a three-input term (AOI31 to AOI333, OAI31
   to OAI333), OAI211, OAI221, AOI222, OAI222, the gates with an inverted input
   (A2O1A1I, O2A1O1I), MAJI and the NAND and NOR gates of four and five inputs
   are xp only. The commit's message and comment say that every such gate of
   three and more inputs is xp only, which overstates it. With these
   gates free in synthesis, 1,814 inverters behind flops and 3,249
   inverters in all go, for 5,371 other cells. The weak gates then sit on the
   latest paths, and placement misses by 101.9 ps::

      Startpoint: index_ready (input port clocked by core_clk)
      Endpoint: u_packer.u_queue.used[6]$_DFF_P_
        30.17  635.78 ^ _159252_/Y (OAI211xp5_ASAP7_75t_R)
        22.81  658.58 v _176279_/Y (NOR3xp33_ASAP7_75t_SL)
        62.48  757.28 ^ _186090_/Y (OAI31xp33_ASAP7_75t_R)
       -101.88   slack (VIOLATED)

   With the same gates free in placement too (a probe, not committed), the
   repair sized them but still missed by 81.9 ps (TNS -10,466 ps).
3. da49013, a second run on the zone alone. On top of attempt 2, the census
   names the inverters behind flops that drive logic alone and their readers
   (18,626 cells, ``--zone``), and only those are built anew. It removed 281
   more inverters for 1,411 more cells, and the estimate missed the clock by
   43 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (3fc4aaa)
     - attempt 1
     - attempt 2
     - attempt 3
   * - synthesized cells
     - 102,297
     - 112,209
     - 107,668
     - 109,079
   * - flops
     - 27,455
     - 27,455
     - 27,455
     - 27,455
   * - inverters, all / behind a flop
     - 21,309 / 13,221
     - 21,829 / 12,954
     - 18,060 / 11,407
     - 18,749 / 11,126
   * - behind a flop, driving logic alone
     - 6,923
     - 6,638
     - 5,103
     - 4,777
   * - standard-cell area at synthesis (um2)
     - 15,864
     - 16,767
     - 14,907
     - 14,995
   * - synthesis wall time, 8 threads (s)
     - 11
     - 29
     - 10
     - 25
   * - die at 62 % (um)
     - 379.62 x 189.81
     - 383.40 x 191.70
     - 375.30 x 187.65
     - 375.84 x 187.92
   * - placed WNS / TNS at SS (ps)
     - -23.4 / -152
     - -28.4 / -113
     - -101.9 / -8,541
     - -88.9 / -5,232
   * - placement wall time, 4 threads (s)
     - 23 (8 threads)
     - 31
     - 24
     - 25

The standard-cell area is synthesis's area less the 25,982.9 um2 of the SRAM
macros. The 1.0 column was placed again with the release's flow (e957dc1) and
gave the placed figures of the release run.

Outcome
-------

Every attempt kept the proof, and none made the block smaller in cells. The
first grew the die past the goal. The second and third save about 2 % of cell
area for 5 to 7 % more cells, and miss placement by far more than the 5 % of the
period within which an idea is taken on. The synthesis script is therefore as
at 3fc4aaa (the netlist is byte for byte the same), and release 1.0 stays the
release. Of the 13,221 inverters, the 5,504 flop-to-flop ones, the 248 at the
SRAMs, the 43 at the ports and the mixed ones with such a reader have to stay
under the same-polarity rule with this kit. The 6,923 before logic could go
only with a mapper that folds QN into its covers in a design of this size.

Not done: the layout, closure and release of a smaller outline, which were to
follow a successful attempt.
