Clock tree on the placed design
===============================

We built the core clock's tree on the placement of record 002 (RTL of commit e4a6ca5) with ``make cts THREADS=8``, at SS and FF with the fakeram Liberty in both.
The builder gets BUFx4f to BUFx12f LVT buffers with a BUFx12f root, ``-max_skew 45`` ps and the clock wire RC of M5. Nets that drive only tree cells and gates are routed on M6 and M7 with a rule of double width and spacing (804 nets). The SDC is read again after ``set ::clock_tree_built 1``, and setup repair, hold repair at FF with a margin of 5 ps, and detailed placement follow.
``reports/clock_5_cts.txt`` gives the arrival at every register and bank clock pin of the core clock, by tile, from ``flow/clock_report.tcl``.

Bank clocks
-----------

Each bank is clocked by its own gate (``u_bank_a_gate``, ``u_bank_b_gate``) on the ungated branch of its tile, and that gate drives the bank's clock pin alone.
Two ways were tried on the same placement, with the tree alone (no repair):

.. list-table::
   :header-rows: 1

   * - way
     - arrival at the gate, SS
     - arrival at the bank, SS
     - registers, SS
   * - bank pins taken off before the tree, put back after
     - about 390 ps
     - 600 ps
     - 355 to 383 ps
   * - bank pins left on their gates
     - about 320 ps
     - 544 ps
     - 371 to 397 ps

With its pin taken off, the gate is a leaf of the tree and is balanced like a register, so the bank comes a whole gate delay late.
Left on, the builder plans for the bank but misjudges the gate: the x1 gate took 220 ps to drive the bank's 25 fF clock pin over 80 um from the middle of the tile.
The flow now leaves the pins on, puts each bank gate beside its bank's clock pin in the channel, and gives it the x4 LVT cell. The banks then arrive with the registers (within the 27 ps of skew below).
In the first full run with the pins taken off, hold repair stopped at its buffer limit after 22,516 buffers with hold still -221 ps at the bank addresses. With the banks on their gates it took 2,364 buffers and met hold at FF.

Results
-------

.. list-table:: Arrival of the core clock at register and bank clock pins (SS with the 5% late derate)
   :header-rows: 1

   * - tile
     - least
     - mean
     - latest
     - skew
   * - lanes 0 to 7, each
     - 356.0 to 360.4 ps
     - 365.7 to 371.7 ps
     - 375.9 to 381.5 ps
     - 15.8 to 23.2 ps
   * - shared
     - 354.6 ps
     - 364.9 ps
     - 369.7 ps
     - 15.1 ps
   * - all 19,868 sinks
     - 354.6 ps
     - 369.3 ps
     - 381.5 ps
     - 26.9 ps

The 720 port registers lie within 13.2 ps below and 8.2 ps above their mean at SS, and within 6.7 and 9.6 ps at FF. The APB tree has 275 sinks, 120 to 130 ps of latency and 9 ps of skew.
Insertion was 1.5 ps over the 380 ps of the plan. Record 004 takes it down.

.. list-table:: Timing after the tree
   :header-rows: 1

   * - point
     - setup WNS (SS)
     - setup TNS (SS)
     - hold WNS (FF)
   * - before repair
     - -467.5 ps
     - -1,231.5 ns
     - -51.7 ps
   * - after repair
     - -331.1 ps
     - -882.4 ns
     - +0.8 ps

The setup figures are not the tree's. About 4,000 endpoints fail in the group of ``set_max_delay`` from ``rst_n``, by up to 333 ps::

                          0.00  385.61 ^ input external delay
     1   10.04   50.15    0.00  385.61 ^ rst_n (in)
     1    3.73   30.40   63.38  518.65 v _099471_/Y (OA222x2_ASAP7_75t_L)
     ...
                                1021.99   data arrival time
                        714.00  714.00   max_delay
                               -333.59   slack (VIOLATED)

Once the tree is built, the input delay of ``rst_n`` counts from the mean clock arrival (386 ps), while its ``set_max_delay`` of one period from the pin stays as it was.
The timer also finds ``rst_n`` at thousands of registers, not only at the reset synchronizer: it passes ``_099471_`` (OA222, with ``test_mode`` on B1), the synthesized bypass of the synchronizer, although ``test_mode`` is held at 0.
The repair spent most of its effort on these ends and stopped early. The rest of the misses are the command unit's paths into the lanes (-270 ps at the bank addresses), which the RTL revision removes.

After the revision of the lanes (record 004) ``rst_n`` reaches only the lanes' ``rst_local`` registers and the command unit's state, and those ends met after the repair at global route.

Route
-----

The same database went on through global and detailed route to see the stages work, with setup missed as above.
Global route left no overflow (129 gcell edges over their adjusted capacity, all with free tracks), and setup read -296 ps after its repair.
Detailed route took 16 s and left five M4 spacing markers, one between each pair of banks that meet back to back across a tile edge, where the banks stood 0.02 um apart. The router counted 2,190 more among cells and supplies.
The floorplan now keeps the banks one M4 pitch apart (x of the east bank one snap step lower), and the routes of record 004 have no marker of either kind.

Not checked
-----------

- The skew that the builder reserves for routing was not compared with the routed tree here (record 004 does).
- The ICG enable paths were not looked at apart from the repair's figures.
