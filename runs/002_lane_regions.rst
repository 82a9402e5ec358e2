Lanes held in their tiles at placement
======================================

The first placement left lane 2 with only 23% of its registers in its own tile, and every lane had a third of its logic in the channels or the neighbouring tiles.
We now guide each lane into its tile before the first global placement, with the RTL of commit e4a6ca5 and ``make place THREADS=8``.

Method
------

Only registers and clock gates keep their names after synthesis. Every other cell joins the lane that all of its named neighbours share, found wave by wave outward from the named cells over nets of fanout 24 or less (``reports/lane_owners.txt``).
About 11,000 cells join each lane, 1,531 join the shared logic and 9,300 stay free, of which 8,262 are taps.
Each lane's cells form a group in a region that is its tile less 2.16 um along every edge, so a channel of 4.32 um is left between tiles.

In a first try the regions stayed on through repair. Setup fell to -508 ps, with slews up to 1,217 ps at the TAG registers of lanes 6 and 7::

  2   70.75  342.31  244.31  657.03 ^ rebuffer3673/Y (BUFx2_ASAP7_75t_L)
            1217.12  387.59 1044.62 ^ gen_lane[7].u_lane.u_tag.slot_path[0]$_DFF_P_/D

Repair gives a new buffer its driver's group. ``rebuffer3673`` drives the command unit's path number from the shared region in the southwest corner to lanes 6 and 7, 270 um away, and it was held in that region, 21 um from the corner.
The regions are therefore released once the second global placement is done, ahead of ``repair_design``. Repair, the tree and the legalizer then place their cells where they are needed.
That try ran on a working copy of the RTL between two commits, so its slack is not compared with the others.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - first placement (record 001)
     - lanes in their tiles
   * - registers in own tile, worst lane
     - 23% (lane 2)
     - 99.8%
   * - registers in own tile, best lane
     - 71%
     - 100%
   * - setup WNS at SS after repair
     - -256 ps
     - -118 ps
   * - setup TNS at SS after repair
     - -32.6 ns
     - -38.9 ns
   * - utilization after placement
     - 64.7%
     - 65%

The worst paths are now the command unit's own, from its registers to ``command_result`` (-118 ps) and to the bank addresses of lanes 4 to 7 (-110 ps). The round trip through ``lane_gate_enable`` no longer appears.
TNS grew because the lane logic near the shared tile lost the short ways it had taken through it. It fell to -122 ps once the lane revision of the RTL came in (record 004).

The placed picture (``4_place.png``) shows each tile filled around its two banks, and the shared tile empty apart from the shared region at its corner.

Power grid
----------

The same run moves the M5 straps 0.1 um west (offset 0.2 um). At offset 0.3 the VDD strap at x = 18.79 um ended 0.04 um over the M4 supply pins of the banks at the west edge of the die, too little for a via, and pdngen left out 218 vias (PDN-0110).
Now no strap ends on a pin end. pdngen reports no PDN-0110, and the 111 PDN-0195 warnings of the first run (M2 to M5 vias removed at x = 153.9 um) are gone too.

Not checked
-----------

- The channel width was not varied. The largest move of the legalizer after repair was 17.9 um (record 004), and it was not traced to a cell.
- The owners were not checked by hand beyond the counts.
