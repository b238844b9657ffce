Lane count from the first synthesis
===================================

The first synthesis of the full RTL was run at both accepted lane counts, on
the working tree just before commit 72a955c, with the project's synthesis
script at the SS corner and 952 ps.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Registers
     - Area (um2, macros included)
     - Synthesis estimate at 952 ps
   * - 4
     - 187,003
     - 37,490
     - 53,362.7
     - missed by 42 ps
   * - 2
     - 132,583
     - 27,330
     - 45,344.4
     - met by 3 ps

Two lanes come nearer the planned 83,000 cells, so ``LANES`` is 2. At four
lanes each lane alone synthesized to 28,072 cells and 5,165 registers, the
array of four to 117,711 cells. The two-lane figure is still 60 % over the plan
and over the size that a whole sign-off run fits on this machine (about
110,000 cells). Two causes stand out in the netlist:

- every flop is a DFFHQNx1 with an inverter on its output, because registers
  keep their polarity for the RTL check and ASAP7's scan flop has only an
  inverted output (38,238 INVx1 against 37,194 flops at four lanes);
- the refinement with the final-index chain took 44,260 cells (see
  ``refinement_chain.rst``).

Not checked at this step: placement of either netlist, and the cell count
after the refinement was rewritten.
