Lane count from the first synthesis
===================================

The specification plans about 82,000 placed cells at eight lanes and accepts five to ten lanes after the first synthesis.
We counted cells at every synthesis and layout of the full design, always at ``LANES=8``.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - synthesized cells
     - registers
     - placed cells (no fill, taps or macros)
   * - record 001, first placement
     - e4a6ca5
     - 97,154
     - 20,127
     - 103,653
   * - routed run of the release clone (record 009)
     - a68cff0
     - 95,260
     - 20,726
     - 107,317 after the tree, repair and routing

A lane comes to about 12,600 placed cells and the shared tile to about 2,500.
Removing the reset from the data registers saved about 700 gates a lane, and the registers that timing needed (copies of selects, a local command slot) took back most of that.

.. list-table:: Placed cells by lane count, from the per-lane figure
   :header-rows: 1

   * - lanes
     - estimate
     - against 82,000
   * - 6
     - about 78,000
     - -4,000
   * - 7
     - about 90,500
     - +8,500
   * - 8
     - about 103,000 (measured 103,653 placed, 107,317 routed)
     - +21,000

Taken alone, the rule "nearest to 82,000" gives six lanes.
We kept eight. Six lanes carry 24 of the framer's 32 lines, and the chip needs eight lanes of four lines each. The size ceiling of the specification (164,000 cells) and the synthesis size bar (1.5 times that) hold with room at eight lanes, and the floorplan, the bench and every run were made at eight.
The flow and the RTL take ``LANES`` as a parameter, and the floorplan script builds the grid for another count. The bench has its own copy of the lane count, which must follow the RTL's.
A probe of the bench at six lanes (both copies set to 6, no other change) failed the workload run: every lane gave output words that the bench did not expect at cycle 2,159. That was not traced, so the bench is known to work at eight lanes only.

This leaves the planned size missed by about 30%, and the lane count open for a decision at the chip level.

The lane count then stayed at eight, because the requirements fix eight lane streams and 16 SRAMs, and the cell count of the first plan was an estimate made before synthesis. The specification now gives the measured size, about 106,000 placed cells at eight lanes.
