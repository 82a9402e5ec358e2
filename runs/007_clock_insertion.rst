Core clock insertion at SS
==========================

The plan allows 380 ps from the ``clk`` port to any register or bank clock pin at SS with the 5% late derate.
A clean build of 07810bb (RTL 9d3281c) with ``make gds THREADS=8`` and ``make final`` reached 394.0 ps, and earlier runs of the same flow gave 336 to 378 ps, so the tree had no margin against its own variation of 20 ps or more between runs.
We moved the tree's buffers and gates to SLVT and rebuilt the design with ``make gds final THREADS=8 BUILD=build/cts2``.

Cause
-----

The latest sink of the reference layout is ``gen_lane[3].u_lane.u_in.in_path[6]`` in lane 3's tile, at 394.0 ps. Its rising edge goes through these cells (arrival at each output, SS, derated, extracted):

.. list-table::
   :header-rows: 1

   * - part of the path
     - cells
     - time
   * - root, from the port at the southwest corner to the middle of the die
     - five BUFx12f (``clkbuf_0_clk`` to ``clkbuf_leaf_0_clk``)
     - 0 to 191 ps
   * - balancing of the ungated branch against the lane gates
     - BUFx4f with one 1.2 fF load, BUFx6f, BUFx12f
     - 191 to 295 ps
   * - IN stage's data gate
     - ICGx2 (``u_in.u_data_gate``)
     - 295 to 325 ps
   * - tile
     - BUFx12f, BUFx4f
     - 325 to 394 ps

Each root level costs 24 to 36 ps in the cell and 4 to 16 ps in the wire. The lane gates take their clock at 193 to 203 ps, after the same five root levels, and lane 3's registers behind its lane gate and group gates arrive at about 377 ps.
The root is that deep because the tree builder moves the lane gates out of the shared box into their tiles (lane 3's gate stands at 35.3, 26.5 um after placement and at 99.6, 155.3 um after the tree), so the clock net itself has sinks over the whole die: the lane gates and every lane's ungated branch (bank gates, counter setting gates, data gates of IN and the tag stage, ungated registers).
The root is therefore a tree across the die from its corner, and no level of it was spare. Larger root and tree buffers had already been tried and made the tree later (run record "Routed design and GDS", section Clock gates).

Fix
---

The clock tree's buffers (BUFx4f to BUFx12f, BUFx12f at the root) and every clock gate (ICGx2, and ICGx4 at the banks) are SLVT cells.
The SLVT LEF is read into the database only in the tree stage, so synthesis and placement never see those cells, and every stage from the tree on marks all SLVT cells ``dont_use``, except for the tree's buffers while the tree is built. The SLVT Liberty of INVBUF and SEQ is read at SS and FF in the stages after placement, and the fill, GDS merge, picture, clock arrival and power scripts read the SLVT cells too.
The tree has 1,339 SLVT buffers (1,308 on the core clock, 31 on the APB clock) and 369 SLVT gates, 1.6% of 106,201 counted cells.

Results
-------

.. list-table:: Routed and extracted (SS setup with the 5% late derate, FF hold)
   :header-rows: 1

   * - item
     - before, LVT tree
     - after, SLVT tree
   * - core clock insertion, earliest to latest (mean), SS
     - 356.2 to 394.0 ps (376.8 ps)
     - 290.2 to 323.4 ps (308.2 ps)
   * - same at FF
     - 188.1 to 209.6 ps
     - 166.2 to 183.0 ps
   * - skew, all 20,414 sinks, SS
     - 37.8 ps
     - 33.3 ps
   * - skew, worst tile, SS
     - 30.2 ps
     - 30.1 ps
   * - port registers below / above their mean, SS
     - 20.1 / 17.6 ps
     - 16.8 / 12.1 ps
   * - tree builder's own estimate of latency
     - 357.1 to 379.0 ps
     - 292.3 to 312.3 ps
   * - setup WNS / TNS
     - +13.9 ps / 0
     - +9.4 ps / 0
   * - hold WNS
     - +8.6 ps
     - +2.3 ps
   * - router markers
     - 0
     - 0
   * - SLVT cells
     - 0
     - 1,708 (1.6%)

The placement of ``build/cts2`` differs a little from the reference, so the committed tree stage was also run on that placement alone (``flow/cts.tcl`` of 07810bb, with ``flow/clock_report.tcl`` at placement parasitics):

.. list-table:: Tree stage on the placement of build/cts2 (SS, derated, placement parasitics)
   :header-rows: 1

   * - item
     - LVT tree
     - SLVT tree
   * - insertion, earliest to latest (mean)
     - 361.8 to 386.3 ps (375.3 ps)
     - 284.7 to 310.0 ps (298.3 ps)
   * - skew, all sinks
     - 24.5 ps
     - 25.3 ps
   * - port registers below / above their mean
     - 11.3 / 10.1 ps
     - 12.0 / 8.2 ps
   * - tree buffers on the core clock
     - 1,657
     - 1,308

The SLVT cells gain 76 ps at the latest sink on the same placement, and the tree needs fewer buffers.
``python3 scripts/check_routed.py build/cts2/reports``, ``make check_slvt``, ``make check_gating``, ``make check_clock`` and ``make check_scan`` (all with ``BUILD=build/cts2``) pass. The clock check reads 323.4 ps of insertion and 33.3 ps of skew, and the APB clock 97.1 ps and 4.1 ps.
Three runs in ``build/cts2`` (the last from synthesis on) built the same tree, and the two that reached the end gave the same routed figures. The reference placement differs from ours, so the spread between builds comes with placement, and the 57 ps left below 380 ps cover the 20 ps seen so far.

Not checked
-----------

- Sign-off was not run on this layout.
- Power was not measured again. SLVT cells leak more, and the clock took 1.88 of the 4.32 mW of standard-cell power at idle (run record "Power at idle, partial and full load", section Results).
- Keeping the lane gates beside the root with long trunks to the tiles, as the plan draws it, was not tried. The tree builder's help lists no option that keeps a gate in place, and a locked placement status was not tested.
- Hold fell from +8.6 to +2.3 ps, still met with the 5 ps repair margin. Shift mode was not timed apart from the flow's own stage.
