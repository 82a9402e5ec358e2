Routed design and GDS
=====================

We took the design from synthesis to GDS with ``make gds final THREADS=8 BUILD=build/pnr``, on the RTL of two commits: 8734766 (lane command slot, local reset, no reset on data registers) and 8e53296 (lane timing and APB registers on top of it).
The RTL came from ``git archive`` of each commit into the build folder (``RTL_DIR``), so that edits in the working tree did not reach the run.
The picture of the routed design, ``runs/prx_routed.png``, is a copy of ``final.png`` as the final target makes it, and the crowded gcells of the global route are drawn in ``runs/prx_congestion.png`` (``congestion.png``). Both now show the last layout of record 005, which differs from these only by port and shift-hold buffers.

Stages
------

.. list-table:: Wall times of the 8e53296 run (8 threads, with other jobs on the machine)
   :header-rows: 1

   * - stage
     - database
     - wall time
   * - synthesis
     - ``synth/prx.v``
     - 45 s
   * - floorplan, power grid, scan swap
     - ``1_floorplan.odb`` to ``3_scan_swap.odb``
     - 11 s
   * - placement with lane regions, stitch, repair
     - ``4_place.odb``
     - 1 min 45 s
   * - clock tree, repair at SS and FF
     - ``5_cts.odb``
     - 53 s
   * - global route and repair on its wires
     - ``6_global_route.odb``
     - 1 min 21 s
   * - detailed route
     - ``7_route.odb``
     - 26 s
   * - fill, checks, extraction, reports
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``
     - about 20 s
   * - GDS merge
     - ``final.gds``
     - about 25 s

The whole run took 6 min 38 s, pictures and clock reports included.

Clock gates
-----------

On 8734766 the first routed run kept the x1 RVT clock gates of synthesis. Insertion was 372 to 394 ps at SS after the tree and 406 ps at the latest register once routed, over the 380 ps of the plan.
The latest branch ran through four root buffers (166 ps), the lane gate (49 ps), one trunk buffer, a stage gate (64 ps) and two levels in the tile.
We swapped every x1 gate for the x2 LVT cell before the tree. On the same placement the tree alone came 38 ps sooner (336 to 355 ps), while the x4 cell gained less, since its input loads the level above it.
Larger root and tree buffers (BUFx16f and BUFx24) made the tree 15 to 19 ps later and were not kept.

Results
-------

.. list-table:: Timing (SS setup with the 5% late derate, FF hold with 8 ps of uncertainty)
   :header-rows: 1

   * - point
     - 8734766, x1 gates
     - 8734766, x2 LVT gates
     - 8e53296, x2 LVT gates
   * - placement, setup WNS / TNS
     - -16 ps / -0.12 ns
     - -16 ps / -0.12 ns
     - -94 ps / -3.2 ns
   * - after the tree and repair, setup WNS / TNS
     - -47 ps / -5.4 ns
     - -46 ps / -2.6 ns
     - -69 ps / -16.0 ns
   * - after the tree and repair, hold WNS
     - +1.5 ps
     - +2.3 ps
     - +1.6 ps
   * - global route before repair, setup WNS / TNS
     - not kept
     - -58 ps / -4.5 ns
     - -71 ps / -17.2 ns
   * - global route after repair, setup WNS / hold WNS
     - +4.6 ps / +8.4 ps
     - +10.4 ps / +5.6 ps
     - -1.5 ps / +9.2 ps
   * - routed and extracted, setup WNS / TNS
     - +13.5 ps / 0
     - +11.9 ps / 0
     - +4.3 ps / 0
   * - routed and extracted, hold WNS
     - +0.3 ps
     - +2.1 ps
     - +3.8 ps

.. list-table:: Core clock at register and bank clock pins, routed and extracted (SS, derated)
   :header-rows: 1

   * - item
     - 8734766, x1 gates
     - 8734766, x2 LVT gates
     - 8e53296, x2 LVT gates
   * - insertion, earliest to latest
     - 371.7 to 406.4 ps
     - 341.2 to 366.5 ps
     - 336.5 to 368.5 ps
   * - skew, all sinks
     - 34.8 ps
     - 25.3 ps
     - 32.0 ps
   * - skew, worst tile
     - 33.0 ps
     - 20.1 ps
     - 24.1 ps
   * - port registers below / above their mean
     - 17.9 / 11.0 ps
     - 11.1 / 8.6 ps
     - 13.2 / 8.7 ps

The last routed run has 20,414 sinks on the core clock, 1,362 tree buffers and 817 trunk nets with the double-width rule on M6 and M7. The APB tree has 39 buffers, 121 to 124 ps of latency and 4 ps of skew.

.. list-table:: Layout of the 8e53296 run
   :header-rows: 1

   * - item
     - value
   * - overflow at global route
     - none; 69 gcell edges over their adjusted capacity, all with free tracks
   * - router violations after detailed route, and in a fresh check after fill
     - 0 and 0
   * - antenna violations (the kit's LEF has no rules)
     - 0
   * - slew, capacitance and fanout violations
     - 0
   * - wire and vias
     - 858,856 um, 1,069,466 vias
   * - standard cells without fill and taps
     - 16,528 um2, with 7,149 repair buffers (4,159 of them for hold) and 3,043 repair inverters
   * - utilization (cells, taps and macros over the core)
     - 66%

The crowded gcells lie in one place: where the channel between lane 0's west bank and lane 3's west bank meets the rows above and below them (x 82 to 86 um, y 93 to 108 um), where the trunks and the command and result nets from the shared tile turn north and east.

The worst setup path ends at ``gen_lane[2].u_lane.u_pre.ex_record[150]`` (+4.3 ps); the worst hold path runs from ``lane_data[12]`` into the lane's IN register (+3.8 ps).
The bank pins meet setup by 28.7 ps and hold at FF by 13.1 ps (8734766). Of the hold buffers, 91 drive a bank pin directly, after the address select, and 21 drive two loads on the path number and write-back address bits ahead of both banks' selects. No hold buffer was found on the live-bank select by this count, which follows names and fanout, not the select's own net.

Power grid
----------

A check of our own with KLayout on the GDS of the 8734766 run found no spacing marker on V5 (33 nm), V6 and V7 (45 nm) or V8 (57 nm), and no V6 or V7 outside its metals, over 39,882 V5, 76,863 V6, 33,516 V7 and 9,408 V8 cuts. The grid keeps the cut pitches of 0.078 um between M6 and M7 and 0.114 um between M8 and M9.
It ran the kit's values for these rules alone, not the whole deck.

GDS
---

``final.gds`` is merged from ``final.def`` and the R and L cell GDS of the platform, with the technology LEF given by full path (the .lyt names it relative to the DEF's folder). Pins are on datatype 251, as the platform's layer map has them.
``fakeram_256x128`` has no layout in the kit and stays an empty cell, a black box for the decks.

Not checked
-----------

- Sign-off's slack and electrical checks on the 8e53296 layout are in record 005. The other figures here are our own extraction's.
- Hold at FF has 2 to 4 ps in hand, less than the 5 ps margin asked of the repair.
- The shift and BIST modes were not timed in the flow.
- IR drop was not analysed, and the full DRC deck and LVS were not run.
