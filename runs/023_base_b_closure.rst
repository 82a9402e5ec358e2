Base B: spare groups and the 60 ps setup reserve
================================================

Base B is release 1.1's function (ECO 1's synthesis at 714 ps) laid out anew in the released outline with 1.0's pins and grid, with spare groups across the die and at least 60 ps of setup slack at SS on every end.
All runs are at 8 threads, on the work tree of 0cebd9b and the commits after it that change checks and documents only (``build/prx_b/final.def`` MD5 ``e4f0be7a2714c3d393f045174a0baf2a``). Slack is the flow's own figure at SS in ``func`` with the 5% derates and 21 ps of setup uncertainty unless the sign-off timer is named.

Spare groups
------------

``flow/prx_b/spares.tcl`` puts a group of twelve RVT cells and a ``TIELOx1`` on each point of the grid that the specification gives (section Base B with spare cells), after the second global placement.
The first grid had eight rows and four columns a tile everywhere, 188 groups. On its placement the spare check's reach was 16.0 um, over the 15 um limit, at 21 cells: tap cells and output buffers at the east die edge and cells just above the bank rows. The rows on the tile edges run along the bands between bank rows, whose cells lie up to 7.4 um from the row, and with 8.3 um across to a column that is 15.7 um.
Those rows now have five columns a tile. The grid has 200 groups (112 points fell in keep-outs), 2,600 cells:

.. code-block:: text

   spare groups: 200 placed, 112 grid points in keep-outs, 3.402 x 0.540 um a group
   pass spare_makeup: 200 of 200 groups are 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 AOI22x1, 1 OAI22x1, 1 XOR2x1, 1 BUFx4, 2 SDFHx1, 1 TIELOx1
   pass spare_reach: worst 14.70 um (limit 15) from _136260_ at (54.216, 193.455) to group 131 at (47.487, 201.430); 0 of 111655 cells over   (placed)
   pass spare_reach: worst 14.92 um (limit 15) from _151388_ at (101.358, 269.325) to group 175 at (92.689, 275.577); 0 of 117053 cells over  (final)
   pass spare_inputs: 5800 spare inputs and 200 tie outputs L on their group's tie net
   pass spare_tie_nets: 200 tie nets hold only their tie's L and their group's inputs
   pass spare_outputs: every spare output is open

The reach grew by 0.2 um from placement to the final database, as repair and the tree's buffers moved cells, and it has 0.08 um of margin.
The check fails on the released placement (``FAIL spare_groups: no spare groups``), on a copy with ``spare_0_NAND2x1_0`` A moved to a signal net (``FAIL spare_inputs``) and on a copy without group 107 in lane 3's channel (``FAIL spare_reach: worst 20.36 um``, 150 cells over): ``make prx_b_spares_bad_cases``.

Trial
-----

The trial (``make prx_b_trial``) places with the released recipe and the spare groups: the released settings and scripts, no SLVT swap and no region for the command result. Ends under +60 ps at placement, by PRX-1600's classes (run record 020):

.. code-block:: text

   class                      ends  worst ps  worst path
   EX to EX (CRC chain)         12      50.2  u_ex.carried_escape[1] -> u_ex.carried_escape[3]
   RD, PRE, EX loop           1389     -33.6  u_rd.word_line[26] -> u_pre.ex_record[151]
   TAG to bank pins            160     -24.0  u_in.in_valid -> u_bank_b/addr_in[0]
   clock gate enables            2      46.6  u_in.in_path[2] -> u_bank_b_gate ENA
   others                      173    -109.9  u_cmd_core.index[2] -> u_cmd_core.command_result[17]
   packet outputs               14      32.9  u_queue.pkt_path[2] -> pkt_path[42]
   total                      1750
   worst slack max -109.91, tns max -3943.45

The command result crosses the die twice, as in PRX-1600's trial, and the loop and TAG classes miss the reserve by up to 94 and 84 ps.
Both causes have a lever from PRX-1600, so base B takes its recipe: the command result's fan-in in the shared region, every SLVT group read at every corner, and the SLVT swap by class. Repair aims at +65 ps and the swap at +70 ps, from placement on.

Stages
------

.. list-table:: Worst slack in ps (setup at SS, hold at FF), flow's own figures, and cells swapped to SLVT
   :header-rows: 1

   * - stage
     - setup
     - hold
     - ends under +60 ps before the swap
     - cells swapped
   * - placement, repaired / swapped
     - +24.1 / +70.2
     - not timed
     - 295 (loop 146, TAG 142, others 7)
     - 5,032 in 2 rounds
   * - tree, before repair / repaired / swapped
     - -266.8 / +13.1 / +70.0
     - -17.8 / +5.1 / +0.7
     - 347 (loop 248, TAG 94, gate enables 2, others 3)
     - 6,427 in 4 rounds
   * - global route, before repair / repaired / swapped
     - +35.1 / +74.6 / +74.6
     - -11.2 / +6.8 / -1.8
     - none
     - 0
   * - detailed route, extracted, swapped
     - +75.9
     - +4.7
     - none
     - 0
   * - ECO stage, extracted
     - +75.9
     - +7.7
     - none
     - 0 (two slew drivers strengthened, hold repaired)
   * - final
     - +75.8
     - +7.7
     - none
     -

The swap's second pass after the tree took more cells than the first, since the tree's repair resized many swapped cells back out of SLVT. The final database holds 4,723 swapped SLVT cells and 1,713 in the clock tree, 6,436 of 111,483 placed cells (5.8%):

.. code-block:: text

   class                     cells
   RD, PRE, EX loop           3791
   TAG to bank pins            824
   clock gate enables           12
   others                       73
   packet outputs               23
   swapped, all classes       4723
   clock tree                 1713
   SLVT 6436 of 111483 placed cells (5.8%)

Release 1.1 had 1.6% SLVT (clock tree only) and PRX-1600 2.3% at 625 ps with a target of +10 ps. Seventy ps at 714 ps asks more of the loop than 10 ps at 625 ps, since the released synthesis at 714 ps has slower cells on it than PRX-1600's own synthesis at 625 ps.

Setup reserve by class
----------------------

``make prx_b_reserve`` times the final database on the flow's extraction at SS and lists the ends under +100 ps by class. ``func`` and ``bist`` give the same list:

.. code-block:: text

   class                      ends  worst ps  worst path
   EX to EX (CRC chain)          2      96.1  u_ex.carried[21] -> u_ex.wb_record[179]
   RD, PRE, EX loop            477      76.7  u_rd.word_line[9] -> u_pre.ex_record[150]
   TAG to bank pins             58      79.2  u_in.in_valid -> u_bank_b/addr_in[4]
   clock gate enables            1      92.7  u_in.in_path[2] -> u_bank_b_gate ENA
   others                       16      81.8  u_bank_b/rd_out[41] -> u_bist.bist_map[1]
   total                       554

Sign-off's slack check on the same layout reads +81.3 ps setup and +7.6 ps hold (run record 024). TAG to bank pins and bank read data rest on the SRAM's typical-only view and are estimates.

Routing room beside the groups
------------------------------

``make prx_b_spare_tracks`` reads the global route's guides and, for each group, the tracks of M2 to M5 in a window of +/- 5 um around it. The measure that holds in so small a window is the guides' length along the tracks over the tracks' length (a net counted once a layer overstates it, since the window is a few gcells of 0.57 um):

.. code-block:: text

   layer  tracks  wire mean   worst  worst group
   M2        250      30.7%   74.9%  group 16 at (27.249, 14.507) um
   M3        278      41.3%  102.7%  group 98 at (26.539, 138.832) um
   M4        201      35.6%   92.1%  group 16 at (27.249, 14.507) um
   M5        208      23.9%   87.4%  group 98 at (26.539, 138.832) um

Group 98 stands in lane 2's channel beside the pin column of its west bank, and group 16 in the shared tile near the APB and test pins. Twelve groups are over 80% on M3 and four on M5, so a fix there must take its wires on the less crowded layer or from a neighbouring group.

Checks on the layout
--------------------

.. code-block:: text

   pass slvt: 6436 of 111467 cells are SLVT, 5.8%, at most 28%
   pass gating: 95.0% of flops behind clock gates, at least 92%       (400 spare flops counted without a gate)
   pass clock: core clock insertion 333.9 ps, skew 33.4 ps, port registers within 14.3 ps of their mean; APB clock insertion 103.6 ps, skew 7.5 ps
   pass scan: 18 chains shift their pattern after exactly their length
   pass scan: every flop is on a chain but the 400 unused spares of the list
   pass scan: none of the 16 banks is enabled or written in shift
   pass x: after both resets no control output is unknown and the pkt_ fields are zero
   pass scan: 400 unused spare flops apart, 20726 scan flops in 18 chains by domain, 9 synchronizer first stages followed by their second   (floorplan)
   views: 12 passed, 0 missed
   pass power_idle: 4.747 mW, 6.6% of full (72.092 mW), 15% allowed
   pass power_partial: 21.576 mW, 29.9% of full (72.092 mW), 38% allowed
   pass sram_idle / sram_partial / clock_idle / clock_partial
   eqcheck: Verdict: EQUIVALENT (exit 0), test_scan_en=0, 16 boxes

With one spare flop left off the list the scan check fails: ``FAIL scan: 1 flop on no chain and not in the spare list (1 named as spares): spare_57_SDFHx1_1`` (``make prx_b_scan_bad_case``).

Missed: the ties are not wired on M1 and M2 alone. Each group takes two rows, signal routing starts at M2 (horizontal), and the router joins the rows on M3. Read from the final DEF, the 200 tie nets have 965 um of wire on M2, 373 um on M3, 68 um on M4 and 0.4 um on M5, and every one of them uses M3. A change that takes a spare pin off its tie may therefore have to cut an M3 or M4 segment as well as an M2 stub. Groups in one row, with the tie nets held to M2 by the router, would meet it; that changes the layout and was not tried on this base.

Not checked here: the reach is a straight distance that ignores a bank in between, and the make-up, reach and tile grid are typed into the spare check from the settings rather than read from them. The spare check does not judge the layers of the tie wires.
