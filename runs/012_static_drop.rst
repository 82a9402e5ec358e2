Static drop at the busy window and the 50 um checkerboard
=========================================================

Record 010 measured the static drop over the whole workload run, from reset to drain, and fed each rail at 24 points where its M8 and M9 straps crossed, 35 um from the nearest point of the other rail.
Neither is what the specification asks for.
The heaviest workload is the busy window of the run (``FIGURE workload_start_ns`` to ``FIGURE workload_end_ns``, 2,012.1 to 3,295.8 ns of 6,353.2 ns), in which every lane takes a word on every cycle, and the package gives one bump on each 50 x 50 um site with VDD and VSS as a checkerboard, 12 bumps a rail on this die.
The limits now carry the window, and we measured the drop with ``signoff run --only power,ir``, each run with its own ``--out``.

Before
------

On the layout of record 010, power over the window is 205.5 mW, against 98.6 mW over the whole run.
With the old feed points the drop was 4.09% on VDD and 4.23% on VSS, against 2.4%.

The old grid had one strap of each rail every 50 um on M8 and on M9, so half of the bumps of the checkerboard had no strap of their rail under their footprint.
For a second before row we fed each bump on its rail's M9 straps within 15 um of its centre, which reaches a strap for every bump of that grid.
VDD then dropped 16.6%, because the VDD straps lay 14.7 um from the VDD bumps and each bump fed only a few points at the edge of that circle.

The voltage files (``ir/VDD.voltage.csv``, ``ir/VSS.voltage.csv``) and the segment currents (``ir/VDD.current.csv``) of the first run showed where the drop sat:

- It was smooth across each lane tile, 20 to 28 mV in the lane channels between the banks and 6 to 9 mV in the shared tile, with no step at the banks' pins or at the busiest cells, so it was not in the rails, the via stacks or the SRAM pins.
- The M8 straps carried up to 11 mA each and the M7 straps up to 3.9 mA, against 1 mA on M7 after the change below. Each 0.544 um M7 strap carried the current of a 10.8 um wide strip of cells for up to 25 um to the nearest M8 strap of its rail.

So the drop was in the mesh: too few M8 straps for M7 to reach, and bumps that did not sit over their rail.

Change
------

M8 and M9 carry power only, so we covered both with straps of the two rails in turn: 1.6 um wide, 1.1 um apart, a strap of each rail every 5.4 um.
Every bump's footprint, taken as a circle of 20 um, then holds three or four straps of its rail, and M7 carries current only over 2.7 um to an M8 strap.
The width stays at 1.6 um because M8 allows at most 2.0 um and a strap over 1.0 um wide needs 1.0 um of space along a long run.
The straps on M5 to M7 are as they were, so no signal track was lost.
``scripts/bump_sources.py`` now writes the bump array of the specification, with a feed point every 2 um along each of a bump's own straps inside its footprint (375 VDD and 369 VSS points), and stops on a bump with no strap of its rail, as it does on ``tests/cases/bumps_vdd_uncovered.def``.

The routed design changed only in the grid above M7 and in what the router and the repairs then did differently. On extracted wires the routed database now missed hold by 1.2 ps at one end, so the ECO stage ran on it for the first time, and its hold repair added 1,115 buffers (it pads every end under its 5 ps margin). The flow then gave setup +8.0 ps and hold +10.0 ps with no router marker, against +9.4 ps and +2.3 ps before. Record 013 gives the sign-off of this layout.

.. list-table:: Power and static drop over the busy window, at TT
   :header-rows: 1

   * - grid
     - feed
     - power
     - VDD
     - VSS
   * - record 010, whole run (for reference)
     - 24 points a rail at strap crossings
     - 98.6 mW
     - 2.00%
     - 2.12%
   * - record 010
     - 24 points a rail at strap crossings
     - 205.5 mW
     - 4.09% (28.6 mV)
     - 4.23% (29.6 mV)
   * - record 010
     - checkerboard, 15 um reach
     - 205.5 mW
     - 16.6% (116 mV)
     - 6.80% (47.6 mV)
   * - alternating M8 and M9 straps
     - checkerboard, 20 um footprint
     - 205.2 mW
     - 1.59% (11.2 mV)
     - 1.46% (10.2 mV)

After the change the worst VDD point is near the south-east corner, in lane 1's tile and under the VSS bump's site there, 58 um from the nearest VDD bump. The worst VSS point is in lane 5's tile.

Of the 205.2 mW, 127.9 mW is the SRAMs: the locked 4 mW of each accessed bank (64 mW) and, on top, the SRAM's own Liberty power (63.9 mW in this window), which sign-off adds and which stays as margin. Standard cells take 77.3 mW.
