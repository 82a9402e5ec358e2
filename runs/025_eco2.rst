ECO 2: three control mends in base B's metal layers
===================================================

Three defects of the released function were found after release 1.3. Every release from 1.0 to 1.3 carries them, since the RTL frozen at 119993e and ECO 1's patch both hold them.
This record covers the tests, the mends, the change of base B's routed layout with its spare cells, and its closure. The sign-off of the result as ``prx_eco2`` is record 026.

Defects and tests
-----------------

Each test was added first to a copy of the locked bench (``eco/eco2_tb.patch``, in the ``resets`` and ``bist`` runs, so the bench keeps its twelve runs), run on release 1.3's RTL, where it fails, and then on ECO 2's RTL, where all twelve runs pass.
``make eco2_bench_released`` repeats the first half and requires each test's own message.

.. list-table::
   :header-rows: 1

   * - defect and cause
     - test
     - on release 1.3's RTL
   * - A ``CMD_OP`` written just after a short core reset ended without PSLVERR, and ``busy`` then cleared with no result. The APB side learns of a core reset only through ``core_reset_held``, 11 ns or more after ``rst_n`` falls, and on that news it cleared ``busy`` and the request toggle, whenever the command had been accepted.
     - ``rst_n`` pulses of 2, 4 and 8 ``clk`` cycles at random phases, with and without a command in flight, then ``CMD_OP`` (setting read of lane 3, maximum length 0) at the first fall of ``apb_pclk``; and ``CMD_OP`` 0 to 5 APB cycles after the fall with ``rst_n`` low for 40 cycles. Every ``CMD_OP`` without PSLVERR must end with its own result
     - ``core reset of 2 cycles, CMD_OP just after the rise: RESULT0 77, error 0, expected 1600``, in every pulse length and in the held case at cycles 0 and 1
   * - A write just after a short ``apb_presetn`` pulse completed and was then cleared. The synchronizer drove its reset from ``rst_q``, one edge after its second stage showed the pin low, and the bus registers served the transfer in that cycle.
     - 40 pulses of 0.1 to 1.9 APB cycles at random phases, each followed at once by a write of ``CMD_WDATA``. Each write must take effect, or the pulse must be lost with nothing cleared
     - ``APB reset pulse of 2520 ps, then a write: CMD_TARGET 000, CMD_WDATA 00000000``, in 6 to 17 of the 40 pulses over seeds 1 to 6
   * - ``STATUS`` read ``bist_done`` with ``bist_fail`` low for one APB cycle when a bank failed. Bits 4 and 5 came from the synchronized done, and the fail map's copy is written one edge later.
     - four BIST passes after core resets, with lane 5's bank B faulty, each started at another phase against ``STATUS`` polled every three APB cycles
     - ``BIST pass 3: STATUS 10 with bist_done, BIST_MAP should be 00000800``

The tests follow the interface notes, not the RTL. Each one catches only its own defect: with only the APB block's mends, the reset test of ``apb_presetn`` still fails, and with only the synchronizer's, the other two do.

Mends
-----

``eco/eco2_rtl.patch`` changes two files of the released RTL.

- ``prx_apb_regs``: a core reset no longer clears ``busy``. It still clears the request toggle, as both sides of the handshake must be cleared. Once the core has left reset and both toggles are equal with ``busy`` still set, the held command copy is offered again (``reissue``). An accepted command therefore always ends with its own result, from a run before the reset or after it, and the reset clears whatever the earlier run did.
- ``prx_apb_regs``: ``STATUS`` bits 4 and 5 come from ``bist_done_seen``, written on the edge that copies the fail map.
- ``prx_reset_sync``: ``rst`` is also asserted while ``reset_n_sync`` is low, one cycle ahead of the stretched ``rst_q``. The module serves both resets, so the core's reset acts one cycle earlier too. On the core side that cycle had shown nothing at the ports, since lane words have no handshake and a command taken in it is offered again.

A first mend of the first defect that only refused ``CMD_OP`` earlier was not possible: a pulse of two ``clk`` cycles can fall between two edges of ``apb_pclk``, so the APB side cannot see it in time.
The windows of PSLVERR around a core reset, which the interface notes now give, were measured on the mended RTL in about 18,000 single trials at 714 ps, counted in APB cycles from the first fall of ``apb_pclk`` after the edge of ``rst_n``:

.. list-table::
   :header-rows: 1

   * - window
     - measured
     - bound in the notes and the test
   * - ``CMD_OP`` after the fall, ``rst_n`` held low
     - cycle 0 always accepted, cycle 1 in 99 of 298 trials, refused from cycle 2
     - refused from cycle 4
   * - ``core_reset`` clear and ``CMD_OP`` accepted after the rise
     - from cycle 5 (last refused at 4)
     - by cycle 7
   * - the same after the fall, pulses of 2 to 8 cycles
     - from cycle 6
     - by cycle 8

Refusal comes one APB cycle before ``STATUS`` shows ``core_reset``, since it takes the synchronized flag and ``STATUS`` its registered copy; the notes say so.

Layout change
-------------

``flow/eco2.tcl`` runs on a copy of base B's routed ``final.odb``. It finds each place to change from named registers and checks the gates that it expects there, takes spare cells from the nearest group with one of the kind free, lifts their ``dont_touch``, moves their inputs from the group's tie to the new nets and gives each output a net. No cell is added, moved, resized or removed, and the fill stays.

.. list-table::
   :header-rows: 1

   * - mend
     - change
     - spares
   * - ``STATUS`` bits
     - the read-data gate's input moves from the synchronized done to ``bist_done_seen``; the capture and its clock gate keep the early signal
     - none
   * - ``busy`` kept
     - ``busy``'s next state is an AO32 whose A1 becomes NAND(acknowledge edge, no core reset flag), and A2 and A3 take link up and ``busy``
     - NAND2 (group 2)
   * - command offered again
     - XOR of both toggles, NAND of the AND3 that ``busy`` no longer reads and no acknowledge edge, NOR of those, then NOR with the issue and an inverter into the toggle's XNOR
     - XOR2 (group 1), NAND2 and NOR2 (group 2), NOR2 and INVx2 (group 16)
   * - both synchronizers
     - the load of ``rst_q``'s complement takes NOR(not ``rst_q``, the second stage's complement)
     - INVx2 and NOR2 beside each load (groups 23 and 24)

The touched nets lose their wires and are routed again (32 nets, 5 of them ties). The script then times the result on extracted wires in ``func`` and ``bist`` at SS, ``func`` at FF and ``shift`` at FF.

Closure of the core reset
-------------------------

The core's reset now starts from the synchronizer's second stage, an RVT ``SDFHx1`` whose output (131 ps at SS with its wire) is slower than ``rst_q``'s SLVT ``SDFHx4`` (47 ps), through one more gate.
On base B the worst end from ``rst_q`` had +147.9 ps, and the first runs missed at three registers of the command unit:

.. code-block:: text

   u_shared.u_core_reset_sync.u_sync.q$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   131.2  458.5
   spare_24_NOR2x1_0/Y (NOR2x1_ASAP7_75t_R)                               54.5  513.0
   _105703_/Y (OR2x6_ASAP7_75t_L)                                         39.7  552.6
   ...
   rebuffer12917/Y (INVx4_ASAP7_75t_SL)                                   21.1  802.0
   _105707_/Y (AND2x2_ASAP7_75t_L)                                        31.9  833.9
   ...
   u_shared.u_cmd_core.acknowledge_toggle$_DFFE_PP_/D                            958.2

The reset tree that repair built is a chain of inverters that runs from its root in the shared tile (40.8, 23.2 um) north to (43.0, 134.5), east to (92.6, 136.4), south to (88.5, 17.6) and back west to ``rebuffer12917`` at (44.4, 15.9), which feeds the command unit's registers beside the shared tile. Its input node, ``rebuffer6045``'s output, carries the same polarity as the root, 11 um from it.
So the stage moves, for each end that misses, one input on its chain (or the first gate after it) to an earlier node of the same polarity whose driver lies no farther from it than its present one, taking the move that saves the most delay, and routes again. One move was made: ``rebuffer12917/A`` from ``net6045`` to the root ``_031703_``, 117.8 ps earlier.

.. list-table:: Worst setup slack at SS on the flow's extraction, func and bist
   :header-rows: 1

   * - run
     - reset change
     - worst
   * - 1
     - inverter and NOR taken at the centre of their input nets (NOR 20 um from its load)
     - -15.2 ps, 3 ends
   * - 2
     - a BUFx4 after the NOR, both beside the synchronizer
     - -30.6 ps
   * - 3
     - NOR beside its load
     - -8.1 ps, 3 ends
   * - 4
     - as 3, with a BUFx4 beside the synchronizer driving the wire
     - -26.6 ps
   * - 5
     - the early term joined after the gate, with a NAND beside each of its two inverters and an inverter on ``test_mode``
     - -58.7 ps, 12 ends
   * - 6
     - as 3, and the failing end's first gate after the chain moved to the nearest node of the same polarity
     - +4.8 ps
   * - 7
     - as 6 for ends under 10 ps; the second move put ``_105707_`` on the chain's first node
     - -6.3 ps
   * - 8
     - as 6 for ends under 60 ps: 25 moves, 13 lane flops on one node
     - -38.0 ps
   * - 9
     - as 3, and the no-longer-wire rule for ends under 60 ps: six moves, four lane 2 flops on ``rebuffer6049``
     - -3.6 ps
   * - 10
     - as 3, and the no-longer-wire rule for ends that miss: one move
     - +12.2 ps

A spare gate of base B is an RVT x1 cell, so every wire that it drives at SS costs more than the estimate of 35 to 60 ps a gate and detour, and a buffer did not help (runs 2 and 4). Moves that add loads to the chain's first nodes slow every end behind them (runs 7 to 9). The reset's margin is therefore what the change leaves: base B's 60 ps reserve is spent on the core reset's paths, and ECO 2's configuration has no slack goal above zero.

Figures
-------

.. code-block:: text

   ECO 2 on base B's routed layout (start.odb)

   scene      setup before  setup after  hold before   hold after
   SS                 75.8         12.2         21.4         22.1
   FF                207.4        207.4          7.7          7.7
   shift_FF         2508.0       2477.1          7.7          7.7
   bist_SS            75.8         12.2         21.4         22.1

   cells added             0
   cells removed           0
   cells resized           0
   cells moved             0
   spare cells used        10
   pins moved              8
   reset taps moved        1
   nets routed anew        32
   router markers          0
   ends failing            0

The worst end is now lane 4's reset copy ``rst_unit[1]`` (+12.2 ps), and lane 4's other reset copies follow from +13.6 ps. The ends under +60 ps are all on the core reset's paths; every other end keeps base B's slack.

Checks on the routed layout (``make eco2_checks``, ``make eco2_equivalence``, sign-off ``frozen``):

- eqcheck proves the routed netlist equal to ECO 2's RTL, with ``test_scan_en`` held low.
- ``frozen`` passes 8 of 8 items: ports, base layers (the same cells in the same places, fill too), pins, pin order, outline, M8, V8 and M9 against base B's ``final.def``. All 238,718 components keep their names and masters.
- SLVT 5.8% (6,436 of 111,467), gating 95.0%, core clock insertion 333.9 ps with 33.4 ps of skew, port registers within 14.3 ps of their mean, all as base B.
- The scan check passes with 400 unused spare flops: ECO 2 uses none, so no chain changes.
- The reset check passes: after both resets no control output is unknown.

Not done: the spare map of base B's views lists the 10 spares that ECO 2 uses as free, and the integration notes name them instead. No spare flop was used, so the splice of a spare flop into a chain is still untried.
