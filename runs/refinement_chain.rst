Refinement with a final-index chain
===================================

The first refinement took its left and above candidates from final indices, as
the plan stated. Four positions a cycle then chain through their left
candidates, and a copy-left run carries an index along the whole row, so the
module computed the entry distance of each own index against every candidate
slot of the word and of the previous word (52 distance units) and resolved the
chain as a select on which slot the previous word's last index came from.

Synthesized alone at the SS corner, 952 ps, RVT and LVT libraries:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells
     - Registers
     - Worst slack, ideal clocks
   * - run_refinement
     - 44,260
     - 3,040
     - -347.8 ps
   * - output_packer
     - 23,624
     - 8,235
     - -208 ps

The slot distance units (-250 ps), the resolve stage (-135 ps), the entry
lookup (-94 ps) and the stall enable from ``final_ready`` failed. The slot units
were about 60 % of the module.

Fix: the candidates are now the own indices of a left or above neighbour that
kept its own index. A copy still extends a run of final indices, but each
position needs only two entry distances between own indices, eight a cycle,
and only the one-bit kept flags chain through the word. The specification,
the model and the design review were changed with it. A rule without the kept
condition was tried in the model first and rejected: it passed an isolated
index on to its right neighbour (a hand-worked unit went from 3 runs to 7).
