First placement of the full design
===================================

We took the RTL as of commit e4a6ca5 (the last change under ``rtl/``) and ``constraints/func.sdc`` through ``make place`` with ``THREADS=8`` and ``LANES=8``.
Every stage ran from a clean ``build/prx``, and a second run with the same inputs gave the same slack to the picosecond.
The picture of the placed design is ``runs/prx_placed.png``, a copy of ``build/prx/4_place.png`` as the place target makes it.

Run
---

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - wall time
   * - synthesis
     - ``synth/prx.v``
     - about 40 s
   * - floorplan
     - ``1_floorplan.odb``
     - 2 s
   * - power grid
     - ``2_pdn.odb``
     - 2 s
   * - scan swap
     - ``3_scan_swap.odb``
     - 1 s
   * - placement, stitch, repair
     - ``4_place.odb``, ``4_place.def``, ``4_place.v``
     - about 50 s
   * - scan trace and picture
     - ``reports/scan_trace.txt``, ``4_place.png``
     - about 30 s

Size and outline
----------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells after synthesis (LANES=8)
     - 97,154, of which 20,127 registers and 361 clock gates
   * - standard-cell area after synthesis
     - 13,965 um2
   * - the same with scan flops
     - 15,432 um2
   * - macros
     - 16 ``fakeram_256x128``, 22,472 um2
   * - tiles
     - 3 x 3 of 66.960 x 99.360 um
   * - core
     - 200.880 x 298.080 um
   * - die
     - 205.200 x 302.400 um
   * - utilization at the floorplan (cells after scan and macros over core)
     - 63.3%
   * - standard cells after placement and repair
     - 103,653 and 8,262 taps, 16,002 um2 without taps
   * - utilization after placement (cells, taps and macros)
     - 64.7%

The cell area came out above the trial estimate of 13,000 um2 and the die is correspondingly about 6% larger than 194 x 291 um.
No SLVT cell is used. About 29% of the placed cells are LVT and the rest RVT.

With ``LANES=10`` the same floorplan script builds a 4 x 3 grid of 56.160 x 112.320 um tiles (120,807 cells, 62.5%). That run stopped after the floorplan.

Timing at the slow corner
-------------------------

Clocks are ideal. The numbers include the 21 ps setup uncertainty, the 5% late derate, the scan flops and the clock gates.

.. list-table::
   :header-rows: 1

   * - point in the place stage
     - WNS
     - TNS
   * - after ``repair_design``
     - -318 ps
     - -126.7 ns
   * - after ``repair_timing -setup`` (final)
     - -256 ps
     - -32.6 ns

965 endpoints fail. 19 miss by more than 200 ps, 16 by 100 to 200 ps, 188 by 50 to 100 ps and 742 by less than 50 ps.

.. list-table:: Failing endpoints by unit
   :header-rows: 1

   * - endpoints
     - count
     - worst
   * - lane PRE (``u_pre.ex_record``)
     - 420
     - -95 ps
   * - lane EX (``u_ex.wb_record``)
     - 240
     - -54 ps
   * - bank pins (``u_mem.u_bank_a/b`` address, ``ce_in``, ``we_in``)
     - 172
     - -223 ps
   * - command unit (``u_shared.u_cmd_core``)
     - 100
     - -256 ps
   * - lane TAG, counters
     - 31
     - -137 ps

Worst paths
-----------

The worst path is a round trip across the die within one cycle::

  Startpoint: gen_lane[6].lane_gate_enable$_DFF_P_
  Endpoint: u_shared.u_cmd_core.state[1]$_DFFE_PP_
     2   43.16  144.30  117.14  372.55 v rebuffer1220/Y (INVx3_ASAP7_75t_L)
     1    1.74   41.16  245.86  618.41 v remap17716/Y (OR5x1_ASAP7_75t_L)
                                912.95   data arrival time
                               -256.49   slack (VIOLATED)

The lane gate's enable register sits beside the clock root in the southwest tile. Its output goes up to lane 6 (northwest tile) as ``lane_clock_on``, enters the lane's ``cmd_taken`` term there, and comes back to the command unit's state register in the southwest tile.
There are 14 cells on it, but half of the 913 ps is wire: four inverters drive the 290 um to the lane (370 ps) and the OR5 in the lane drives the way back (246 ps).
No placement can shorten it, since both ends are pinned beside the root and the middle is in the lane. ``cmd_taken`` (or the command unit's view of it) must come from a register, in the lane or at the root.

The second group starts at the command unit and ends at the bank pins of the far lanes::

  Startpoint: u_shared.u_cmd_core.index[5]$_DFF_P_
  Endpoint: gen_lane[7].u_lane.u_mem.u_bank_b/addr_in[7]
                                845.79   data arrival time
                               -202.79   slack (VIOLATED)

A waiting path command's path number goes from the command unit's register through the TAG address select straight to ``addr_in`` of lane 6 and lane 7 at the north edge, across 300 to 400 um and 25 cells, and the bank needs its 50 ps setup. The same source ends at the TAG registers (``flip_bank``, -137 ps).
A copy of the command (``cmd_path``, ``cmd_write``, ``cmd_wdata``) registered in each lane would leave only the lane's own address select before the bank, as for a word.

The lane's own logic fails by less than 100 ps::

  Startpoint: gen_lane[3].u_lane.u_rd.word_line[20]$_DFF_P_
     9    43   215 ^ _119682_/Y (NOR2x1_ASAP7_75t_L)
    10    58   409 v _148783_/Y (AO21x1_ASAP7_75t_L)
     2    60   597 ^ _148864_/Y (XOR2x2_ASAP7_75t_R)
           0   745 ^ gen_lane[3].u_lane.u_pre.ex_record[227]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
               -95   slack (VIOLATED)

The worst PRE path has 18 cells from the RD word to ``u_pre.ex_record[227]``, all inside the lane's channel.
About 440 ps go to the byte compares and the select that follows them (NOR2, AND3, then nets of fan-out 9 and 10 through AND2, AO32 and AO21), and 250 ps to a chain of four XOR2 and an AO21 into the register. Wire is a small share.
The worst EX path has 14 cells from ``u_pre.ex_record[405]`` to ``u_ex.wb_record[182]`` and misses by 54 ps. Its first nets have fan-outs of 16 and 17 and the rest is an XOR and AO chain.
These should close with the setup repair after the tree and some useful skew, but they leave no margin for the tree.

Placement and scan
------------------

Each lane's registers stay mostly in their own tile, judged by the registers that keep their names (``reports/lane_tiles.txt``):

.. list-table::
   :header-rows: 1

   * - lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - registers in own tile
     - 68%
     - 65%
     - 23%
     - 71%
     - 64%
     - 49%
     - 66%
     - 60%

Lane 2 spreads into the shared tile below it, which the shared logic fills only in its own region at the corner. The rest lie in the neighbouring channels.

The scan trace finds all 18 chains complete: 1,228 or 1,229 flops on each lane chain, 196 on the shared core chain and 275 on the APB chain. Every scan output repeats its scan input, and each synchronizer's first stage shifts straight into its second.

Not yet done
------------

- Clock tree, hold repair, routing, extraction and the final report, and so any figure after placement.
- Only the slow corner is loaded, and only the ``func`` constraints. Shift and BIST modes are untimed in the flow.
- The grid passes ``check_power_grid``, but pdngen warned that one M5 strap over each west bank only touches the bank's M4 pins (218 vias left out). The via cut pitches on M6-M7 and M8-M9 have not been through a DRC deck, and IR drop has not been run.
- The ``test_scan_en`` buffer tree was built by repair and not checked for depth or skew.
- No shift simulation was run on the gates. The chains were checked by tracing the netlist only.
- ``signoff run --early`` was not run on this database.
