PRX-1600: the 1.1 block at 625 ps
=================================

PRX-1600 is the block of release 1.1 with the core clock at 625 ps in ``func`` and ``bist``, laid out anew in the released outline with 1.0's pins and grid.
This record covers the baseline, the trial with the released recipe, the levers in the plan's order with the failing ends of each class, and the routed result.
All runs are at 8 threads, timed at SS in ``func`` with the 5% derates and 21 ps of setup uncertainty.

Classes
-------

``flow/prx_1600/classes.tcl`` counts every failing setup end once, in the class of its worst path's start and end stage, read from register names, bank pins and ports:

- the RD, PRE and EX loop through the forwarding multiplexer (starts in RD, PRE, EX or WB, ends in PRE or EX)
- EX to EX, the CRC chain (the loop registers ``carried`` into themselves and ``wb_record``)
- TAG to the bank pins (starts in IN or TAG, ends at a bank's address, enables or write data)
- bank read data into RD
- clock gate enables, the lane inputs and the packet outputs
- others

Baseline and trial
------------------

The baseline is the 1.1 database (``final.odb`` with its own extraction) timed with the speed grade's constraints, ``make prx_1600_baseline``. Every end with less than 89 ps of slack at 714 ps fails:

.. code-block:: text

   worst slack max -81.0, tns -101.0 ns
   class                      ends  worst ps
   EX to EX (CRC chain)          7     -36.2
   RD, PRE, EX loop           2345     -81.0
   TAG to bank pins            160     -78.1
   bank read data to RD         48     -21.8
   clock gate enables           16     -60.5
   others                      327     -74.3   (bank read data into the BIST fail map)
   packet outputs               90     -52.7
   total                      2993

No lane input fails: their budget is 285 ps absolute, and the IN registers sit at the west pins.
A what-if on that database, with every cell of every failing path swapped to SLVT for four rounds, took 21,228 cells (20%) and left 15 TAG ends at -8.5 ps, so SLVT alone was enough for the data path but not as a blanket swap.

The trial synthesized the 1.1 RTL at 625 ps with the released recipe (RVT and LVT, 97,204 cells, against 95,260 at 714 ps; synthesis's own estimate misses by 49 ps) and placed it with the released placement and repair:

.. code-block:: text

   placement, before any swap
   class                      ends  worst ps  worst path
   EX to EX (CRC chain)          2      -0.3  u_ex.carried_escape[1] -> u_ex.carried[59]
   RD, PRE, EX loop           1088    -100.0  u_rd.word_line[28] -> u_pre.ex_record[250]
   TAG to bank pins            160    -123.1  u_in.in_path[7] -> u_bank_b/addr_in[4]
   clock gate enables            9     -27.8  u_in.in_path[7] -> u_bank_a_gate ENA
   others                      158    -204.0  u_cmd_core.op[1] -> u_cmd_core.command_result[19]
   packet outputs               22     -37.9  u_queue.pkt_path[6] -> pkt_path[46]
   total                      1439

Lever 1, SLVT on failing paths
------------------------------

The speed grade's settings read every SLVT group at every corner and keep SLVT don't-use, so only ``slvt_swap`` (``flow/prx_1600/slvt_swap.tcl``) puts SLVT cells in.
Swapping the worst path of each end under +10 ps, four rounds, on the trial's placement took 13,525 cells (13.1%) and left two classes:

.. code-block:: text

   round 1: 1747 ends below 10 ps, 11744 cells swapped, worst slack now -115.6 ps
   round 4: 177 ends below 10 ps, 142 cells swapped, worst slack now -74.0 ps
   TAG to bank pins            117     -37.5  u_tag.slot_path[6] -> u_bank_b/addr_in[6]
   others                       12     -74.0  u_cmd_core.op[1] -> u_cmd_core.command_result[19]

The TAG ends moved from one path to the next each round, since only the worst path of an end was taken. The swap now takes the worst three paths of each end, for up to eight rounds.

The command result path was no timing problem of its cells. It ran from the operation register in the shared tile at (20, 18) um out through the lane tiles to (153, 128) and (130, 203) and back to the result register at (20, 25): synthesis had folded the operation and lane selects into each lane's AND-OR of read-back data, and the placer put those gates beside the lanes' data.
Repair could not mend a path that crosses the die twice, and it stopped there, which is also why the trial's other classes are worse than the baseline.

Placement of the command result
-------------------------------

Before global placement the combinational fan-in of the command result and error registers (784 cells, 105 um2) joins the shared region, which grows from 19.4 to 25.9 um square to hold it at the region's density (``flow/prx_1600/place_groups.tcl``).
The lanes' read-back words then run once to the shared tile, and the selects stay beside their registers.

.. code-block:: text

   placement, before the swap
   RD, PRE, EX loop              4      -4.4
   TAG to bank pins             21     -10.6
   others                        1      -1.6   (bank read data into the BIST fail map)
   total                        26
   swap: round 1: 432 ends below 10 ps, 2294 cells swapped, worst slack now 10.3 ps
   after the swap: no failing end

With every class closed at placement, the plan's next levers (each lane's RD, PRE and EX beside the read-data pins and TAG beside the address pins, a tree with shared leaf branches, and an RTL change) were not tried.

Tree, routing and the closing stage
-----------------------------------

The tree is built as in the released flow, with its skew bound, and each later stage repairs, then swaps again, since repair resizes swapped cells out of SLVT:

.. list-table:: Worst slack in ps (setup at SS, hold at FF), flow's own figures
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells swapped
   * - placement, repaired / swapped
     - -10.6 / +10.3
     - not timed
     - 2,294
   * - tree, before repair / repaired / swapped
     - -404.5 / +2.4 / +10.1
     - -23.6 / +5.0 / +1.6
     - 753
   * - global route, before repair / repaired / swapped
     - -43.6 / +8.9 / +10.1
     - -8.1 / +7.7 / -1.8
     - 105
   * - detailed route, extracted, swapped
     - +10.5
     - +6.7
     - 0
   * - ECO stage, extracted
     - +10.4
     - +7.6
     -
   * - final
     - +10.3
     - +7.6
     -

Global route first repairs slew against 45% of the limit (282 buffers, 364 cells resized), since sign-off's timer reads about twice the flow's slew on long nets of many pins.
Without it the scan enable's buffer tree had three nets up to 451 ps at sign-off against the limit of 320 ps, and the ECO stage's stock driver swap (to BUFx6f) made one of them weaker, leaving eight pins over the limit.
With it two nets remain in sign-off's timer at 7_route (BUFx2 drivers of the scan enable in the shared tile), which the ECO stage strengthens, and it pads the one hold end (-4.0 ps) and every end under its 5 ps margin (944 buffers, 2,079 nets routed again, no router marker).

A net that shares a cell's name (the end inverter of an odd chain and its output, ``scan_out_invert_1``) stopped sign-off's netlist reader. The speed grade renames such a net after placement and its final stage fails on any such pair.

Result
------

.. code-block:: text

   final_timing: worst slack max 10.3, worst slack min 7.6
   check_routed: router markers 0, slew, capacitance and fanout violators 0 (flow and sign-off timer)

   class                     cells     (reports/slvt_final.txt)
   EX to EX (CRC chain)          3
   RD, PRE, EX loop            681
   TAG to bank pins            115
   others                       33
   packet outputs               26
   swapped, all classes        858
   clock tree                 1734
   SLVT 2592 of 112396 placed cells (2.3%)

   core clock arrival, SS: min 308.8, mean 323.9, max 338.4 ps, skew 29.6 ps; FF skew 16.3 ps
   port registers 720: SS 12.0 below and 10.8 above their mean

Of the 3,152 swaps over the stages, 858 cells are SLVT at the end. The rest were resized out of SLVT by a later repair, and their paths met timing without it.
Placed cells (without fill and taps) are 112,396 against 106,287 for release 1.1: synthesis at 625 ps gave 1,944 more cells, and repair about 4,000 more buffers. The floorplan's utilization is 63.8% (63.6% at 1.1) in the same outline.
The mean clock arrival is 11 ps later than in release 1.1's report (312.7 ps), within the 20 ps that the chip allows.

Not checked here: the routed result against sign-off's own extraction, the power ratios and the views, which run records 021 gives.
