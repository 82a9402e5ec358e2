Mitchella-PRX integration
=========================

``prx`` goes to chip integration as one hard block of 203.904 x 302.400 um, routed on M2 to M7, with its supply mesh on M8 and M9.
``make views`` writes the hand-off views of the routed database into ``$(BUILD)/views/`` (``build/prx/views/`` by default), and ``make check_views`` holds them to that database.
Nothing in the views is edited by hand, so after any change to the layout we run both targets again.

Release 1.1 is the 1.0 layout with ECO 1, which keeps every bank disabled while ``test_scan_en`` is high. Its views come from ``make eco1_views`` into ``build/prx_eco1/views/``.
The ECO adds 34 small cells and moves no cell, pin or clock tree branch, so the outline, the pins and the clock figures below hold for both releases. The ports are unchanged, and the timing models are written again from the ECO's layout.
For the tester, a scan shift no longer reads or writes the banks, so the contexts survive shift, and the banks draw only their deselected power while the chains shift.

Release 1.2 adds the speed grade PRX-1600: the block of release 1.1 with the core clock at 625 ps (1.6 GHz), laid out anew in the same outline with 1.0's pins, pin order and M8/M9 supply mesh, so that it takes the released block's place in the chip.
Its views come from ``make prx_1600_views`` into ``build/prx_1600/views/``, with the same files and checks as below; its section near the end gives what differs.

Release 1.3 is base B: the block of release 1.1 at 1.4 GHz, laid out anew in the same outline with 1.0's pins, pin order and M8/M9 supply mesh, with 200 groups of spare cells across the die and at least 60 ps of setup slack on every end, so that the next functional change can be made in the metal layers alone.
Its views come from ``make prx_b_views`` into ``build/prx_b/views/``, with the spare map ``prx_spares.txt`` beside them; its section near the end gives what differs and how a change uses a spare group.

Release 1.4 is ECO 2 on base B: three mends of the control side made in base B's metal layers with ten of its spare cells, so every cell of base B stays where it is. Its views come from ``make eco2_views`` into ``build/prx_eco2/views/``; its section near the end gives what changes at the ports and what it spends of base B.

Release 1.5 is ECO 3 on ECO 2: a mend of the TAG stage made by moving one pin in each lane in ECO 2's wires, so every cell of ECO 2 stays where it is. Its views come from ``make eco3_views`` into ``build/prx_eco3/views/``; its section at the end gives what changes.

Views
-----

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - source
   * - ``prx.gds``
     - layout, one top cell ``prx``
     - the final GDS, copied
   * - ``prx.lef``
     - abstract, ``CLASS BLOCK``, signal pins on the die edge, ``VDD`` and ``VSS`` on M9
     - the routed database
   * - ``prx.v``
     - netlist with fill, decap and tap cells, without supply connections
     - the routed database
   * - ``prx.spef``
     - parasitics of every signal net, without couplings
     - the final SPEF, copied
   * - ``prx.sdc``
     - constraints of the functional mode
     - the routed database, with the functional SDC read
   * - ``prx_SS.lib``, ``prx_TT.lib``, ``prx_FF.lib``
     - timing model, one cell ``prx`` (time in ps, capacitance in fF)
     - the routed database and its SPEF, one corner a session

The check compares the GDS, netlist and SPEF with the final files byte for byte, the LEF size and the GDS extent with the die, and every netlist port with the LEF pins and the Liberty pins at each corner.
It also requires a clock pin for each clock and an arc from its clock for every registered port.

Corners
-------

.. list-table::
   :header-rows: 1

   * - corner
     - library
     - voltage
     - temperature
   * - SS
     - ``prx_SS``
     - 0.63 V
     - 100 C
   * - TT
     - ``prx_TT``
     - 0.70 V
     - 25 C
   * - FF
     - ``prx_FF``
     - 0.77 V
     - 0 C

Each model is written with the ASAP7 RVT and LVT libraries of its corner and the SLVT libraries of the clock tree.
Each corner has a session of its own, because a model written with several corners loaded can take the slow corner's clock-to-output delays at the fast one, which hides hold misses at the top.
The check requires the late clock tree delay to fall from SS to TT to FF, which a model written with the wrong libraries breaks.

The models are written from ``constraints/views.sdc``, which reads the functional SDC with its driving cells left out, because a driving cell on the clock port would enter every arc.
Setup and hold arcs carry the block's derates (5%, and 10% on the SRAMs), while the clock-to-output arcs and the clock tree delays do not.
The setup uncertainty of 21 ps is in the minimum period only.
The model writer leaves out exceptions with ``-to``, which here are the bounds on the clock crossings inside the block.
Every port reaches registers of its own clock only, so no arc is affected.

Clock latency
-------------

The core clock enters at ``clk``, the westernmost pin of the south edge next to the south-west corner, and the APB clock at ``apb_pclk`` on the south edge.
Inside the block the core clock reaches its registers and bank clock pins 322.4 ps after the pin at SS with the 5% late derate, with 22.0 ps of skew, and the APB clock 112.2 ps after its pin with 4.6 ps of skew (``make checks`` on the final layout).
The chip balances the demapper's and the packet buffer's clocks against the models' clock tree delays below, which are the same trees without the derate.

The models carry the insertion delay of the block's own trees.
Clock-to-output arcs count from the ``clk`` or ``apb_pclk`` pin and include it, and setup and hold arcs are referred to the pin.
A top that balances its own tree treats each clock pin of ``prx`` as a sink with the latency below.
The values are for a sharp edge at the pin (zero input slew), and they rise by 9 ps (FF) to 20 ps (SS) at 320 ps.

.. list-table:: Clock tree delay in the models, early / late, ps
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 263 / 298
     - 209 / 235
     - 178 / 202
   * - ``apb_pclk``
     - 83 / 94
     - 64 / 72
     - 53 / 61

These delays are without the block's 5% derate.
The minimum period of ``clk`` in the models is 706 ps at SS, 566 ps at TT and 491 ps at FF, against the 714 ps clock.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - count
   * - west
     - M6
     - ``lane_valid``, ``lane_data``, ``lane_path``
     - 328
   * - east
     - M6
     - ``pkt_valid``, ``pkt_sop``, ``pkt_eop``, ``pkt_bytes``, ``pkt_status``, ``pkt_path``, ``pkt_data``
     - 392
   * - south
     - M5
     - APB, ``clk``, ``rst_n``, ``test_*``
     - 133

The north edge has no pins.
``clk`` is the westernmost pin of the south edge (x = 4.08 um), next to the clock root in the southwest tile.
Each lane's pins lie on the west and east edges within the lane's row of tiles, as the specification gives (section Floorplan).
``VDD`` and ``VSS`` are the M9 straps of the grid, 37 of each, 1.6 um wide and as tall as the core, in turn at 2.7 um, under the bump array below.
The abstract obstructs M1 to M9 over the whole die, so the top routes nothing across the block and reaches its pins from the die edge.

Supply and bumps
----------------

The block is fed from the package bump array at 50 um pitch, one bump on each 50 x 50 um site, with VDD and VSS as a checkerboard (specification, section Power grid).
The sites are counted from the block's origin, its south-west corner, and the south-west site is VDD.
The chip's bump plan must put a site corner on the block's origin and a VDD bump in the site above it, or the sign-off drop below does not hold.

.. list-table:: Bump centres, um from the block's origin
   :header-rows: 1

   * - y
     - x = 25
     - x = 75
     - x = 125
     - x = 175
   * - 275
     - VSS
     - VDD
     - VSS
     - VDD
   * - 225
     - VDD
     - VSS
     - VDD
     - VSS
   * - 175
     - VSS
     - VDD
     - VSS
     - VDD
   * - 125
     - VDD
     - VSS
     - VDD
     - VSS
   * - 75
     - VSS
     - VDD
     - VSS
     - VDD
   * - 25
     - VDD
     - VSS
     - VDD
     - VSS

Each bump lands on the block's M9 straps and must join only those of its own rail within its footprint, a circle of 20 um diameter.
Under any such circle lie three or four straps of each rail, so the bump's pad or via array must be drawn to the straps of its rail alone.
The strips 3.9 um wide along the east edge and 2.4 um wide along the north edge hold no bump.

Power and static drop
---------------------

The figures come from the final routed design (run records 012, 013 and 014; the signed-off whole run is 014), at TT and 1.4 GHz, with the activity of bench runs on the routed netlist and the extracted parasitics.

.. list-table:: Workloads
   :header-rows: 1

   * - run
     - window
     - lanes
     - APB
   * - ``test=workload`` (sign-off ``power`` and ``ir``)
     - 2,012.1 to 3,295.8 ns of the run (1,284 ns)
     - all eight take a word on every cycle, 16 paths a lane, each path three words in a row (an 8-byte CRC-32 frame with its flags), scrambled, escapes dense
     - idle; the paths are configured before the window
   * - ``test=full`` (``make power``)
     - 2,000 cycles
     - all eight at line rate, eight words in every nine cycles at 1.4 GHz (39.84 Gb/s), frames of 14 to 72 bytes
     - idle
   * - ``test=partial`` (``make power``)
     - 2,000 cycles
     - lanes 6 and 7 at line rate, the other six without words
     - idle
   * - ``test=idle`` (``make power``)
     - 2,500 cycles
     - no words; paths configured
     - idle

.. list-table:: Power at TT
   :header-rows: 1

   * - run
     - standard cells
     - SRAMs
     - total
   * - ``test=workload``, sign-off
     - 77.3 mW
     - 127.9 mW: the specification's 4 mW on each of the 16 banks, which every cycle accesses (64 mW), plus the SRAM's own Liberty power (63.9 mW)
     - 205.2 mW
   * - ``test=full``
     - 70.6 mW
     - 57.1 mW, counted from the enables: 4 mW a bank on a cycle it is enabled, 0.2 mW otherwise
     - 127.8 mW
   * - ``test=partial``
     - 21.3 mW (30.2% of full)
     - 16.7 mW
     - 38.0 mW
   * - ``test=idle``
     - 4.8 mW (6.7% of full)
     - 3.2 mW (every bank deselected)
     - 8.0 mW

The static drop at the ``test=workload`` power, with each rail fed at its own 12 bumps, is 1.59% (11.2 mV) on VDD and 1.46% (10.2 mV) on VSS, against the specification's 2.4% at that power (3% at 1.25 times).
A chip that adds its own package and bump drop must keep the sum within its own budget, since the drops add.

``fakeram_256x128`` has a typical view only and no power model of its own, so every SRAM figure above, and the drop that rests on it, is an estimate.
Sign-off adds the SRAM's Liberty power to the specification's 4 mW, so its figure is the higher of the two counts.

Parasitics and constraints
--------------------------

The SPEF is the router's one extraction of the routed design with the kit's RC rules, which hold a single model.
A separate extraction for each corner is not possible on ASAP7, so the same parasitics serve SS, TT and FF, as they do in sign-off.
Its units are ns, pF and ohm, and couplings are lumped to ground.

``prx.sdc`` is the functional mode as the routed database reads it.
It holds both clocks (``clk`` at 714 ps, ``apb_pclk`` at 4,000 ps) with propagated latency, uncertainty and derates, ``test_mode``, ``test_scan_en`` and ``test_bist_en`` held at 0, the crossing and reset bounds, and the port delays.
Each port delay is given against the clock pin of one register near the mean arrival (``-reference_pin``), so it follows the block's tree.
The driving cells name ``BUFx4_ASAP7_75t_R`` without a library, so each corner takes its own.
Read with ``prx.v`` and ``prx.spef``, the file gave the database's own worst slack at SS and FF.

The shift and BIST modes are not handed over.
Their constraints are ``constraints/shift.sdc`` and ``constraints/bist.sdc``, which sign-off reads beside the functional mode, and the models cover the functional mode only.
``test_mode``, ``test_scan_en`` and ``test_bist_en`` therefore have no arcs, and neither has ``apb_pprot``, which the block does not read.

Estimates
---------

``fakeram_256x128`` has a typical view only, which every corner reads with a 10% derate in place of its own delays.
In the SS and FF models the minimum period of ``clk``, and every check inside the block that starts or ends at a bank, rest on those typical delays.
No port arc passes through a bank, because only ``clk`` reaches the banks (at their clock pins), so the arcs of the ports are computed from the corner's own cells.
The single RC extraction adds its own error at SS and FF, which the kit does not let us size.

Speed grade PRX-1600
--------------------

PRX-1600 (release 1.2) has the ports, pins, pin order, outline, bump map and M8, V8 and M9 layers of release 1.0; sign-off's ``frozen`` check holds them to 1.0's ``final.def``.
Its cells, placement and clock trees are its own, so its netlist, SPEF and timing models differ from those of release 1.1, and the chip takes the views of ``build/prx_1600/views/``.
``prx.sdc`` holds ``clk`` at 625 ps. The port budgets are those of release 1.1 in absolute time (lane inputs 285 ps, packet outputs 355 ps, APB 1.8 ns at 250 MHz), since they belong to the demapper and the packet buffer.
The figures below come from the release run of commit 3bb2777 (run record 022); its sign-off figures equal those of the recorded whole run of the same layout (run record 021).

.. list-table:: PRX-1600 against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - PRX-1600
   * - core clock insertion at SS with the late derate, skew (``make checks``)
     - 322.4 ps, 22.0 ps
     - 338.4 ps, 29.6 ps
   * - APB clock insertion, skew
     - 112.2 ps, 4.6 ps
     - 118.9 ps, 4.1 ps
   * - sign-off's ``clock_latency_ns``
     - 0.2916 ns
     - 0.3023 ns, 10.7 ps above release 1.1
   * - ``clk`` tree delay in the models, early / late, SS / TT / FF
     - 263 / 298, 209 / 235, 178 / 202 ps
     - 274 / 313, 216 / 246, 186 / 212 ps
   * - ``apb_pclk`` tree delay in the models, SS / TT / FF
     - 83 / 94, 64 / 72, 53 / 61 ps
     - 88 / 97, 68 / 75, 56 / 64 ps
   * - minimum period of ``clk`` in the models, SS / TT / FF
     - 706 / 566 / 491 ps (714 ps clock)
     - 615 / 497 / 441 ps (625 ps clock)
   * - standard-cell power at TT, ``test=full`` / ``test=partial`` / ``test=idle``
     - 70.6 / 21.3 / 4.8 mW
     - 75.5 / 22.5 / 5.3 mW
   * - SRAM power counted from the enables, same runs
     - 57.1 / 16.7 / 3.2 mW (4 mW a bank accessed)
     - 57.5 / 16.8 / 3.2 mW (4.571 mW a bank accessed)
   * - ``test=workload`` power in sign-off, static drop VDD / VSS
     - 205.2 mW, 1.59% / 1.46%
     - 238.2 mW, 1.68% / 1.90%

The chip balances the demapper and the packet buffer to the released clock latency, and PRX-1600's is within the 20 ps that the speed grade allows (a goal of its sign-off).
Its models' clock tree delays are 7 to 15 ps longer than those of release 1.1, so a top that balances to the models sees the difference.
SLVT cells are 2.3% of the placed cells (858 on failing data paths and 1,734 in the clock tree), against 1.6% in release 1.1 (clock tree only). The power figures above are at TT, and leakage at SS is given in the section on base B.
Line traffic at 625 ps carries 7 words in every 9 cycles (39.82 Gb/s), the whole number nearest the line rate, so the full and partial figures are at line rate as at 1.4 GHz.
The estimates above hold as well: the SRAM's typical-only view and the specification's bank figures.

Base B
------

Base B (release 1.3) has the ports, pins, pin order, outline, bump map and M8, V8 and M9 layers of release 1.0, which sign-off's ``frozen`` check holds to 1.0's ``final.def``, and release 1.1's function and constraints (``clk`` at 714 ps).
Its cells, placement and clock trees are its own, so the chip takes the netlist, SPEF and timing models of ``build/prx_b/views/``.
The figures below come from the recorded whole run of the work tree at 8bd76b0 and the project's checks and power runs on the same layout (run records 023 and 024).

.. list-table:: Base B against release 1.1
   :header-rows: 1

   * - figure
     - release 1.1
     - base B
   * - core clock insertion at SS with the late derate, skew (``make checks``)
     - 322.4 ps, 22.0 ps
     - 333.9 ps, 33.4 ps
   * - APB clock insertion, skew
     - 112.2 ps, 4.6 ps
     - 103.6 ps, 7.5 ps
   * - sign-off's ``clock_latency_ns``
     - 0.2916 ns
     - 0.2963 ns, 4.7 ps above release 1.1
   * - ``clk`` tree delay in the models, early / late, SS / TT / FF
     - 263 / 298, 209 / 235, 178 / 202 ps
     - 266 / 306, 209 / 241, 177 / 207 ps
   * - ``apb_pclk`` tree delay in the models, SS / TT / FF
     - 83 / 94, 64 / 72, 53 / 61 ps
     - 71 / 85, 55 / 65, 47 / 55 ps
   * - minimum period of ``clk`` in the models, SS / TT / FF
     - 706 / 566 / 491 ps
     - 638 / 519 / 455 ps
   * - standard-cell power at TT, ``test=full`` / ``test=partial`` / ``test=idle``
     - 70.6 / 21.3 / 4.8 mW
     - 72.1 / 21.6 / 4.7 mW
   * - SRAM power counted from the enables, same runs
     - 57.1 / 16.7 / 3.2 mW
     - 57.2 / 16.7 / 3.2 mW
   * - ``test=workload`` power in sign-off, static drop VDD / VSS
     - 205.2 mW, 1.59% / 1.46%
     - 206.8 mW, 1.49% / 1.40%
   * - SLVT cells (swapped on data paths, clock tree)
     - 1.6% (0, 1,724)
     - 5.8% (4,723, 1,713)

The minimum period in the SS model is 638 ps against the 714 ps clock: the setup reserve.
The power figures are at TT with the bench's activity, and the SRAM's typical-only view and the specification's bank figures make them estimates, as for release 1.1.

Leakage at SS
~~~~~~~~~~~~~

Leakage has no target, but it grows with the SLVT cells that closure adds, so it is given here for the three layouts that stand.
``make eco1_leakage``, ``make prx_1600_leakage`` and ``make prx_b_leakage`` read each routed netlist with the libraries that its settings choose, at SS (the kit's 0.63 V, 100 C libraries) and at TT (0.7 V, 25 C), and sum each cell's leakage from its Liberty.

.. list-table:: Standard-cell leakage in mW
   :header-rows: 1

   * - layout
     - SS, all
     - SS, RVT / LVT / SLVT
     - TT, all
   * - release 1.1
     - 1.202
     - 0.158 / 0.533 / 0.511
     - 0.151
   * - PRX-1600
     - 1.493
     - 0.148 / 0.720 / 0.625
     - 0.188
   * - base B
     - 1.679
     - 0.160 / 0.541 / 0.978
     - 0.228

The figure for each cell is the Liberty's leakage without a condition, which in these libraries is the mean over the cell's states, so it takes every state as equally likely.
OpenSTA's own ``report_power`` weighs the states by the probabilities that it propagates, which here add up to less than one, and gives figures 25 to 30% lower (0.905, 1.104 and 1.245 mW at SS). The script writes both.
The 16 SRAMs add 2.062 mW from their one typical view at every corner, so their leakage at SS is not known.
The SLVT cells, 1.6% of release 1.1 and 5.8% of base B, give 43% and 58% of the standard-cell leakage at SS.

Spare groups
~~~~~~~~~~~~

``prx_spares.txt`` lists each group with its centre in microns from the block's origin, its tile and its cells.
A group is two ``INVx2``, two ``NAND2x1``, two ``NOR2x1``, one ``AOI22x1``, one ``OAI22x1``, one ``XOR2x1``, one ``BUFx4`` and two ``SDFHx1``, all RVT, named ``spare_G_KIND_N``, with every input on the group's ``TIELOx1`` (net ``spare_G_tie``) and every output open.
Every standard cell lies within 15 um (Manhattan, centre to centre) of a group: 14.92 um at worst.

A change in the metal layers uses a group as follows:

- Cut the pin's stub from ``spare_G_tie`` and connect the pin to its new net. Pins that the change does not use stay on the tie. The tie nets run mostly on M2 and join the group's two rows on M3, with a few segments on M4, so the stub to cut may be on any of those layers.
- A spare flop becomes a state bit of its clock: its clock pin goes to a leaf net of that clock near the group, its data pin to the new logic, and it joins the nearest chain of its clock. Its scan enable goes to the nearest ``test_scan_en`` net, its scan input to the link before it (the ``QN`` of the flop before, net ``NAME_scan_q``), and its ``QN`` to the scan input of the flop after it.
- ``SDFHx1`` has only ``QN``, so every link inverts. Where the spliced flop changes the chain's parity of inversions seen by the tester, the group's ``INVx2`` goes after it. ``reports/scan_chains.txt`` then gains one flop on that chain, and the spare leaves ``reports/spare_flops.txt``.
- A used spare flop that joins no chain fails the project's scan check, which allows only the listed unused spares off the chains.

The global route's use of M2 to M5 within 5 um of each group is in ``build/prx_b/reports/spare_tracks.txt`` (``make prx_b_spare_tracks``). On average 31% of M2's and 41% of M3's track length beside a group is taken. The most crowded are group 98 in lane 2's channel beside its west bank's pin column (M3 103%, M5 87%) and group 16 in the shared tile (M2 75%, M4 92%), where a change should take its wires on a less crowded layer or use a neighbouring group.

ECO 2
-----

ECO 2 changes what the APB side and the resets do, as the interface notes give: a ``CMD_OP`` that is accepted always ends with its own result, a core reset that comes before the result makes the command run again after it, the windows of PSLVERR around a core reset are bounded in APB cycles, each reset acts from the edge at which its synchronizer's second stage shows the pin low, and ``STATUS`` reads ``bist_done`` and ``bist_fail`` together with ``BIST_MAP``.
Software that polls ``busy`` across a core reset no longer sees it clear without a result. Releases 1.0 to 1.3 still behave as before.

The block's cells, places, pins, outline and M8/M9 mesh are base B's (sign-off ``frozen`` with ``base_layers``), so the footprint, the bump map, the clock tree and the power figures of base B hold.
The change uses ten spare cells, which ``prx_spares.txt`` of base B still lists as free:

.. list-table::
   :header-rows: 1

   * - group
     - cells used
     - for
   * - 1
     - ``spare_1_XOR2x1_0``
     - the command offered again
   * - 2
     - ``spare_2_NAND2x1_0``, ``spare_2_NAND2x1_1``, ``spare_2_NOR2x1_0``
     - ``busy`` kept, the command offered again
   * - 16
     - ``spare_16_NOR2x1_1``, ``spare_16_INVx2_0``
     - the command offered again
   * - 23
     - ``spare_23_INVx2_1``, ``spare_23_NOR2x1_1``
     - the APB reset's early term
   * - 24
     - ``spare_24_INVx2_0``, ``spare_24_NOR2x1_0``
     - the core reset's early term

No spare flop is used. The core's reset now starts from the synchronizer's second stage, so its paths to the lane reset copies have +23.8 ps of setup slack at SS in sign-off (+12.2 ps on the flow's extraction), where base B had +81.3 ps. A later change in the metal layers should not load the core reset's tree.

ECO 3
-----

ECO 3 changes what a short pulse of ``test_bist_en`` does to the paths. A word or command that TAG has taken before the pulse now keeps its context update, so the path's next word after the window is processed with it, as the specification gives. Releases 1.0 to 1.4 lost that update when the pulse came while it was still in the pipeline, and the path then ran on the context from before that word or command.
The tester sees no change, since a pulse long enough to start BIST clears both tables anyway.

The block's cells, places, pins, outline and M8/M9 mesh are ECO 2's (sign-off ``frozen`` with ``base_layers``), so the footprint, the bump map, the clock tree and the power figures of ECO 2 hold. The change uses no spare cell: in each lane one input of the write gate moves to the TAG reset copy's net beside it, so the spare map and the core reset's margin are as ECO 2 leaves them.

