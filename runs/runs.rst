Layout runs
===========

Each run that decided something has a record of its own in this folder. Setup is at SS with the 5% late derate, hold at FF, both from the last stage reached. Area is cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router violations
     - area
   * - 001 first placement
     - e4a6ca5
     - placement
     - -256 ps
     - -32.6 ns
     - not timed
     - not routed
     - not routed
     - 64.7%
   * - 002 lanes in their tiles
     - e4a6ca5
     - placement
     - -118 ps
     - -38.9 ns
     - not timed
     - not routed
     - not routed
     - 65%
   * - 003 clock tree, then route
     - e4a6ca5
     - detailed route
     - -296 ps (global route)
     - -768.5 ns (global route)
     - +2.6 ps (global route)
     - none
     - 5, and 2,190 among cells
     - 66%
   * - 004 routed, x1 clock gates
     - 8734766
     - GDS
     - +13.5 ps
     - 0
     - +0.3 ps
     - none
     - 0
     - not kept
   * - 004 routed, x2 LVT clock gates
     - 8734766
     - GDS
     - +11.9 ps
     - 0
     - +2.1 ps
     - none
     - 0
     - 65%
   * - 004 routed, x2 LVT clock gates
     - 8e53296
     - GDS
     - +4.3 ps
     - 0
     - +3.8 ps
     - none
     - 0
     - 66%
   * - 005 port buffers, shift step (first try)
     - 8e53296
     - GDS
     - -6.6 ps, -32.2 ps on rst_n
     - -287 ps
     - +3.7 ps
     - none
     - 0
     - 66%
   * - 005 port buffers for every input, shift step at 5 ps
     - 8e53296
     - GDS
     - +0.8 ps
     - 0
     - +2.3 ps
     - none
     - 0
     - 66%
   * - 005 kept buffers on every input (flow as committed)
     - 8e53296
     - GDS
     - -16.6 ps, -19.9 ps on rst_n
     - -238 ps
     - +3.1 ps
     - none
     - 0
     - 66%
   * - 007 SLVT clock buffers and gates
     - 9d3281c
     - GDS
     - +9.4 ps
     - 0
     - +2.3 ps
     - none
     - 0
     - 66%
   * - 009 RTL freeze, whole sign-off
     - 119993e
     - GDS and sign-off
     - +9.4 ps
     - 0
     - +2.3 ps
     - none
     - 0
     - 66%
   * - 010 whole sign-off to a verdict
     - d4bcc9e
     - GDS and sign-off
     - +9.4 ps (sign-off +15.0 ps)
     - 0
     - +2.3 ps (sign-off +1.9 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 66%
   * - 011 ECO round on a damaged copy
     - 55e39ce
     - ECO and detailed route
     - +6.9 ps (-214.1 ps before)
     - 0 (-9.7 ns before)
     - +9.8 ps (-2.5 ps before)
     - none
     - 0
     - not measured
   * - 012 alternating M8 and M9 straps, 50 um checkerboard
     - 119993e
     - GDS, power and ir
     - +8.0 ps
     - 0
     - +10.0 ps (ECO round: 1,115 hold buffers)
     - none
     - 0
     - 66%
   * - 013 whole sign-off before the slew fix, then checks alone after it
     - 119993e
     - GDS, ECO and sign-off
     - +8.0 ps (sign-off +15.4 ps)
     - 0
     - +10.0 ps (sign-off +8.7 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 66%
   * - 014 whole recorded sign-off of the repaired layout
     - 119993e
     - GDS, ECO and sign-off
     - +8.0 ps (sign-off +15.4 ps)
     - 0
     - +10.0 ps (sign-off +8.7 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 66%
   * - 015 release run of 1.0
     - 119993e
     - GDS, ECO and sign-off (``--release``)
     - +8.0 ps (sign-off +15.4 ps)
     - 0
     - +10.0 ps (sign-off +8.7 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 66%
   * - 016 ECO 1 on the released layout, whole recorded sign-off
     - 119993e with ``eco/rtl.patch``
     - ECO script, GDS and sign-off
     - +8.0 ps (sign-off +15.4 ps)
     - 0
     - +10.0 ps (sign-off +8.7 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 66%
   * - 017 release run of 1.1
     - 119993e with ``eco/rtl.patch``
     - ECO script, GDS and sign-off (``--release``)
     - +8.0 ps (sign-off +15.4 ps)
     - 0
     - +10.0 ps (sign-off +8.7 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 66%
   * - 018 bench at any core period, mutants of both releases again
     - 119993e, and with ``eco/rtl.patch``
     - no layout run: bench at 625 and 714 ps, mutants, power of the 1.1 layout
     - unchanged (1.1 layout)
     - 0
     - unchanged (1.1 layout)
     - none
     - unchanged
     - 66%
   * - 019 drain time of the lane gate
     - 119993e with ``eco/rtl.patch``
     - no layout run: drain probe at 714 and 625 ps
     - unchanged (1.1 layout)
     - 0
     - unchanged (1.1 layout)
     - none
     - unchanged
     - 66%
   * - 020 PRX-1600 closure at 625 ps
     - 119993e with ``eco/rtl.patch``
     - baseline, trial, SLVT swap and placement of the command result, then every stage to GDS
     - +10.3 ps
     - 0
     - +7.6 ps
     - none
     - 0
     - 67%
   * - 021 PRX-1600, recorded whole sign-off, checks and power
     - 119993e with ``eco/rtl.patch``
     - sign-off of the layout of 020
     - +10.3 ps (sign-off +14.9 ps)
     - 0
     - +7.6 ps (sign-off +7.5 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 67%
   * - 022 release run of 1.2 (PRX-1600)
     - 119993e with ``eco/rtl.patch``
     - every stage to GDS and sign-off (``--release``) from a clean clone
     - +10.3 ps (sign-off +14.9 ps)
     - 0
     - +7.6 ps (sign-off +7.5 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 67%
   * - 023 base B trial and closure at 714 ps with spare groups
     - 119993e with ``eco/rtl.patch``
     - trial placement with the released recipe and the spare groups (-109.9 ps, 1,750 ends under +60 ps), then PRX-1600's recipe aimed at +70 ps to GDS
     - +75.8 ps
     - 0
     - +7.7 ps
     - none
     - 0
     - 67%
   * - 024 base B, recorded whole sign-off and release run
     - 119993e with ``eco/rtl.patch``
     - sign-off of the layout of 023, then every stage to GDS and sign-off (``--release``) from a clean clone
     - +75.8 ps (sign-off +81.3 ps)
     - 0
     - +7.7 ps (sign-off +7.6 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 67%
   * - 025 ECO 2 on base B in the metal layers
     - 119993e with ``eco/rtl.patch`` and ``eco/eco2_rtl.patch``
     - ten spare gates connected on base B's routed layout, one tap of the core reset's chain moved, routed again (ten runs of the stage to reach it)
     - +12.2 ps
     - 0
     - +7.7 ps
     - none
     - 0
     - 67%
   * - 026 ECO 2, recorded whole sign-off and release run
     - 119993e with ``eco/rtl.patch`` and ``eco/eco2_rtl.patch``
     - sign-off of the layout of 025, then every stage to GDS and sign-off (``--release``) from a clean clone
     - +12.2 ps (sign-off +23.8 ps)
     - 0
     - +7.7 ps (sign-off +7.6 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 67%
   * - 027 ECO 3 on ECO 2 in the wires
     - 119993e with ``eco/rtl.patch``, ``eco/eco2_rtl.patch`` and ``eco/eco3_rtl.patch``
     - one input of the write gate moved to the no-reset net in each lane of ECO 2's routed layout, routed again
     - +12.2 ps
     - 0
     - +7.7 ps
     - none
     - 0
     - 67%
   * - 028 ECO 3, recorded whole sign-off and release run
     - 119993e with ``eco/rtl.patch``, ``eco/eco2_rtl.patch`` and ``eco/eco3_rtl.patch``
     - sign-off of the layout of 027, then every stage to GDS and sign-off (``--release``) from a clean clone
     - +12.2 ps (sign-off +23.8 ps)
     - 0
     - +7.7 ps (sign-off +7.6 ps)
     - none
     - 0, and 0 sign-off DRC markers
     - 67%
