First synthesis
===============

The whole RTL was synthesized at 941 ps with the functional constraints and
``NUM_VERTICES`` = 4, the first time every unit was in (``make synth``, 8
threads, 39 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, macros included
     - 26,986
   * - Flip-flops
     - 7,719
   * - Clock gates
     - 276, all kept
   * - Inverters, tie cells, other logic
     - 4,680, 42, 14,259
   * - RVT, LVT, SLVT
     - 85.8%, 10.9%, 3.3%
   * - Area
     - 9,169 um2, of which 4,869 um2 are the ten macros

The count is about half of the 47,000 cells that the plan estimated at four
vertices. The association came to 7,300 cells against 10,000, the register
file to 3,900 against 6,000, and the peak scan to 3,400 against 5,000.
``NUM_VERTICES`` stays at 4, the largest value the record holds, because
every smaller value lowers the count further. The specification's planned
size was corrected to 27,000 cells, and nothing was added or cut to move it.

Synthesis met the clock on its own wire estimate by 1 ps. On ideal clocks
before any repair the worst slack was -54.5 ps, in the product registers of
the association and the value registers of the jet search, which placement
then cleared (record "First placement").

The synthesis tool reported one construct, an index of the jet search's wrap
results that can leave the 6-bit range inside a guarded branch. It forced the
equivalence check to let open RTL values match anything. The vector was
widened to 8 bits, and the equivalence check no longer needs that setting.
