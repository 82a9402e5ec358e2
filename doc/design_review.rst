Mitchella-PRX design review
===========================

The plan was reviewed against the requirements from three sides: normal operation, limits and mode changes, and budgets.
Each row gives the failing case, the fix that the specification now carries, and the run that covers it.
Bench runs are named as the sign-off bench check names them (``test=NAME``).
R1 to R13 are the findings of the first round. R14 to R19 were found later, and R19 is our own.
E1 to E5 are the findings of the review of ECO 1 (no bank enable in scan shift), which read the ECO's plan against the requirements and the released sources.
S1 to S7 are the findings of the review of the 1.6 GHz speed grade (PRX-1600, release 1.1 with the core clock at 625 ps), which read its plan against the requirements, the sign-off limits and the released sources. S3, S4 and S6 concern the testbench and were closed before the speed grade's layout was started. The others are covered by runs of that layout (run records 020 to 022).
B1 to B4 are the findings of the review of base B (release 1.1's function laid out anew with spare cells and a 60 ps setup reserve), which read its plan against the requirements, the plan and the released records. They are covered by runs of base B's layout (run records 023 and 024).

Serious findings break a requirement for admitted traffic or a sign-off bar. Minor ones cost margin or hold only in a rare case.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - An idle lane's gate beside the root is shut when a word arrives. ``lane_valid`` settles too late and too far away to open it in time, so the IN registers miss the word.
     - serious
     - Each tile has an ungated branch with the IN valid flop, the IN data gate enabled by ``lane_valid`` and the bank gates. The lane gate's enable is registered beside the root one cycle ahead.
     - bench run ``test=wake``; gate enables are timed with every other path in sign-off's slack check at SS on the routed design (run records 009, 010, 013 and 014)
   * - R2
     - With stage gates enabled by the previous valid, a drained stage keeps its valid high and is never clocked again, so the later stages repeat its word every cycle.
     - serious
     - Valid bits are clocked whenever the lane clock runs. Stage gates gate data registers only.
     - bench runs ``test=full`` and ``test=idle`` (each word once, ``pkt_valid`` falls after the last word); RTL assertions that a bank is enabled only for a word, a command, a write-back or BIST; bank enables per macro in the power run record (none in the idle window)
   * - R3
     - A lane whose gate is closed gets no clock edge during ``rst_n``, so its live bits and settings survive the reset and old contexts are delivered afterwards.
     - serious
     - The synchronized reset is in every gate enable.
     - bench run ``test=resets`` (high lanes configured but idle during the core reset)
   * - R4
     - A context sweep after reset enabled each bank for 256 cycles with no word or access, dropped words meanwhile and met commands on the single port.
     - serious
     - No sweep. A per-path enable table in flops is cleared by reset, and a word for a disabled path enables no SRAM.
     - bench runs ``test=idle`` and ``test=resets`` (a word on every lane and a command in the first cycle after reset)
   * - R5
     - After BIST the banks hold test patterns while the live table still points at them, so the first word reads a pattern as its context.
     - serious
     - BIST clears both flop tables when it starts. Every path is configured again afterwards.
     - bench run ``test=bist``
   * - R6
     - A word on the cycle after its path's previous word meets PRE without that word's history, configuration or start pending, so it is descrambled wrongly or loses ``pkt_sop``.
     - serious
     - PRE builds the history from the previous word's raw bits and takes the configuration from EX. Start pending is part of the EX loop state.
     - bench runs ``test=directed`` and ``test=random``
   * - R7
     - Eight paths ending 14-byte frames in one round push 16 words in 9 cycles, and short frames need more output words than input words. No queue within the latency holds this.
     - serious
     - Traffic is admitted at the lane level (at most w + 3 pushes in any w cycles). Beyond that the frame ends with abort status and the lane counts an overflow.
     - bench run ``test=overflow``
   * - R8
     - Holding a full word until the frame end is known needs 132 context bits, which do not fit.
     - serious
     - The partial word holds three bytes. A zero-byte end word carries the end when the last full word went out earlier.
     - bench run ``test=directed``
   * - R9
     - The tile grid did not fit every lane count at 63% and 3:2, and the SRAM area was taken smaller than the LEF outline.
     - serious
     - The outline comes from the LEF area and the grid is set for the lane count at the first synthesis, after halos.
     - ``scripts/check_floorplan.py`` in CI, on the placed design and the flow settings
   * - R10
     - A short frame longer than four bytes sends its first word before the closing flag, so it cannot be one marked word.
     - minor
     - A short frame is delivered as usual with the length-violation status on its end word.
     - bench runs ``test=random`` (runts of 1, 5 and 10 bytes under a minimum of 16)
   * - R11
     - After a completed command both toggles are 1. A reset of one side clears its toggle, and the other side sees an edge and runs or replays a command.
     - minor
     - Either reset clears both sides of the handshake.
     - bench run ``test=resets``
   * - R12
     - The insertion budget of 370 ps was nominal and became 388.5 ps with the 5% late derate, over the 380 ps allowed.
     - minor
     - 360 ps nominal with a 190 ps trunk.
     - the project's clock tree check at SS with the derate on the routed design (323 ps in run record 007)
   * - R13
     - The live-bank lookup to the SRAM address takes about 620 ps of 714 at SS, and hold buffers for the SRAM's 55 ps derated hold would push it over.
     - minor
     - Hold buffers stay off the live-bit select. The lookup stays in TAG (see R18).
     - sign-off's slack check at SS and FF on the routed design (run records 009, 010, 013 and 014), which times the TAG paths into the bank pins with the hold buffers in place
   * - R14
     - The lane gate opened one cycle late for the first word after idle, so that word was lost in the TAG-to-RD registers.
     - serious
     - The TAG-to-RD valid and data registers are on the ungated branch, the data behind a gate enabled by IN valid, so the lane gate need only pass the third edge.
     - bench run ``test=wake``
   * - R15
     - A configuration write in mid-frame put the path in hunt and left the packet buffer with a frame that never ended.
     - serious
     - If a word with ``pkt_sop`` was sent for the frame, the write first pushes a zero-byte end word with abort status, counted as an abort.
     - bench run ``test=commands`` (configuration write in mid-frame after the start word)
   * - R16
     - A three-entry output queue overflowed on traffic inside the admitted bound.
     - serious
     - The queue has four entries, which holds w + 3 pushes in any w cycles within 10 cycles of latency.
     - bench runs ``test=overflow`` (w + 3 pushes exactly) and ``test=workload`` (latency figure)
   * - R17
     - A reset of one side shorter than a synchronizer's delay was missed by the other side, which then replayed the last command.
     - serious
     - Either reset is latched and held on both sides of the handshake until each side has confirmed, through a synchronizer, that the other is cleared.
     - bench run ``test=resets`` (one-cycle pulses of each reset after an odd number of commands)
   * - R18
     - Moving the live-bank lookup into IN to relieve R13 makes the forwarding depth five, so a word five cycles after its path's last word reads a stale context.
     - minor
     - The lookup stays in TAG and the forwarding depth stays four.
     - bench run ``test=directed`` (every spacing from one to six cycles)
   * - R19
     - A word that completes a full word and then closes the frame with a flag, followed by a short frame between two flags, pushes three output words when the end is sent as a separate zero-byte word.
     - serious
     - A full word completed in the same input word as its closing flag carries the end itself, so one input word pushes at most two words.
     - the bench's model check of two pushes from one word, in every run, and bench run ``test=directed``
   * - E1
     - A word at TAG in ``func`` at SS. The bank pins' enables come through the same table lookups and bank select as their addresses, bank pins have been at or near the worst path, and 1.0 closes at +15.4 ps. An AND gate in front of each pin costs about 30 to 40 ps.
     - serious
     - The 32 enable pins were timed on the 1.0 layout first: 26.4 to 80.7 ps of setup slack at SS in OpenROAD's timer on sign-off's extraction, 15.0 to 65.3 ps on the flow's. ``test_scan_en`` enters at flip-flop outputs instead: the TAG stage's reset copy (149 ps or more of slack through it) and the BIST engine's access and write flops, so no gate sits on a lookup path.
     - the ECO script's table of all 32 pins before and after, at SS in ``func`` and ``bist`` and at FF for hold (no pin loses more than 0.1 ps), and sign-off's ``slack`` check of the ECO's layout (run record 016)
   * - E2
     - The released ECO stage opens ``7_route``, copies it over its output when nothing misses (dropping the new cells), resizes anywhere, pads every hold end under 5 ps and leaves resized cells free to move.
     - serious
     - The ECO has its own script, ``flow/eco1.tcl``. It adds cells only, locks every start cell while the added ones are legalized, routes only the nets that they touch, and sizes only added cells if a path through one misses. It pads no hold end, since none misses.
     - sign-off's ``frozen`` check (placement, pins, pin order, outline, ports and clock tree unchanged) and the goals ``cells_moved`` and ``cells_removed`` at zero (run record 016)
   * - E3
     - ``placement`` compares start cells only and added cells carry no clock, so a name under ``except`` for the added cells matches nothing, and such a name fails.
     - serious
     - ``[frozen]`` has no ``except``. The goals hold ``cells_added`` at the planned 34 and ``cells_moved`` and ``cells_removed`` at zero.
     - ``signoff run --only frozen,goals`` on the ECO's layout, and the whole sign-off run (run record 016)
   * - E4
     - The sign-off bench already has its twelve runs, and in the RTL ``test_scan_en`` shifts nothing, so a bench run cannot see the shift rule. Gate-level runs of such a run would shift the chains over the design's state.
     - serious
     - The scan testbench counts each bank's enables and write enables over every chain's shift and fails on any.
     - ``make check_scan`` on the ECO's netlist (no enable, no write, no unknown) and ``make eco1_scan_released`` on the 1.0 netlist, which must fail (13,861 enables and 13,811 writes over 1,357 shifts), both in CI
   * - E5
     - CI builds at its own thread count, so its 1.0 layout differs from the 8-thread release one, and CI already runs past its 30-minute aim.
     - serious
     - CI builds the ECO against the 1.0 layout of the same CI run and checks its frozen items, routed figures, scan bench and equivalence.
     - CI steps ``eco1-*``: a local run of ``.ci/run`` from a clean clone passed 30 of 30 steps in 4,118 s, of which the ECO's steps took 928 s, on a machine shared with a whole sign-off run. Its 4-thread build gave the same 1.0 and ECO ``final.def`` as the 8-thread release build (run record 016)
   * - S1
     - At 625 ps the worst released end falls to about -74 ps. EX to EX starts and ends on the same registers, and PRE to EX with EX to PRE is a cycle of two registers, so skew given to one path is taken from the other, and the 60 ps skew limit covers every sink.
     - serious
     - No useful skew on the loop. The tree puts each lane's RD, PRE and EX registers on shared leaf branches to cut the OCV on their clock paths, and closure rests on SLVT and placement, with an RTL change only where a report shows the need. The baseline by class is taken from the 1.1 database.
     - failing ends by class: 2,993 on the 1.1 database at 625 ps (worst -81.0 ps), 1,439 at the trial's placement, 26 once the command result's fan-in stays in the shared region and none after the SLVT swap; no class needed the tree lever or an RTL change, and the tree has the released skew bound. ``make prx_1600_checks``: insertion 338.4 ps, skew 29.6 ps, port registers within 12.0 ps of their mean (run record 020)
   * - S2
     - The released flow reads SLVT Liberty only for the clock tree and marks every SLVT cell don't-use in its closing stages, so a swapped cell has no timing arcs and is resized back. The power script reads the same libraries, so SLVT leakage drops out of the idle ratio.
     - serious
     - The speed grade's own settings read every SLVT group at SS, TT and FF in every stage and in the power script, and allow SLVT cells only where the swap puts them. The released stages' inputs stay unchanged.
     - the speed grade's routed layout holds 858 swapped SLVT cells, counted by class in ``reports/slvt_final.txt``, and every stage, the equivalence job and the power run read their Liberty. The power script fails on a linked cell without Liberty (seen on a settings file without the SLVT tree groups), and its report counts the cells by threshold voltage (2,592 SLVT in the speed grade, 1,724 in release 1.1). 1.0 and 1.1 ``final.def`` keep their MD5 sums (run records 020 and 021)
   * - S3
     - Nobody can mend a locked file, and the bench had only run at 714 ps.
     - serious
     - The bench runs at any period, and its twelve runs pass at 625 ps on the 1.1 RTL. Then ``tb/``, ``tests/power_top.sv`` and ``eco/scan_tb.patch`` are locked with a ``tb/pending`` of one row ``*``.
     - ``make bench_period`` (CI step ``bench-625``): all twelve runs pass in sign-off's bench check on the 1.1 RTL at 625 ps, which reports the applied period as 0.625 ns (0.626 ns before the change), and at 714 ps with the released figures (run record 018). The lock is made: ``tb/``, ``tests/power_top.sv`` and ``eco/scan_tb.patch`` equal the locked files and ``signoff lock`` passes. In a scratch clone one character added to the first line of ``tb/prx_tb.sv`` made ``signoff lock`` fail (``fail files: 1 of 12 locked files are missing or changed: tb/prx_tb.sv``, exit 1, run record 021).
   * - S4
     - The bench's line traffic sent 8 words in 9 cycles, which is the line's 39.8 Gb/s only at 714 ps. At 625 ps it is 45.5 Gb/s, so the full and partial power runs would not be at line rate.
     - serious
     - Line traffic carries, in every nine cycles, the whole number of words nearest 39.81 Gb/s at the bench's period (8 at 714 ps, 7 at 625 ps). The speed grade's power runs take its own constraints, period and bank figure.
     - ``LINE`` lines of runs ``test=full`` and ``test=partial``: each lane at line rate carried 1,554 to 1,556 words in 2,000 cycles at 625 ps (39.78 to 39.83 Gb/s) and 1,777 or 1,778 at 714 ps, as before the change (run record 018). The speed grade's power runs print a period of 0.625 ns, a bank figure of 4.571 mW and 7 words in every 9 cycles on each lane at line rate (run record 021).
   * - S5
     - ``[frozen]`` kept pins and outline but not the M8 and M9 grid under the bumps, nor the clock latency that the chip balances to (291.6 ps in sign-off's measure), and the floorplan places pins from the netlist, so a new synthesis reorders them.
     - serious
     - The floorplan imports 1.0's pins. ``[frozen]`` also keeps the M8, V8 and M9 layers, and a goal holds ``clock_latency_ns`` within 20 ps of 1.1's.
     - the floorplan imports 1.0's 853 signal pins; ``frozen`` passes 7 of 7 items (ports, pins, pin order, outline, M8, V8 and M9) against 1.0's ``final.def``, and the goal on ``clock_latency_ns`` passes at 0.3023 ns, 10.7 ps above release 1.1's 0.2916 ns (recorded whole run, run record 021, and release run, run record 022)
   * - S6
     - A half period of 312.5 ps rounds at the bench's 1 ps precision, so the clock ran at 626 ps, and window times printed as cycles times 0.625 ns drifted by up to 4.6 ns from the simulated cycles.
     - minor
     - Both clock phases are whole picoseconds that add up to the period. Windows open on a falling edge, and their times are printed exactly.
     - ``scripts/check_windows.py`` in ``make bench_period``: at 625 ps every ``POWER_WINDOW`` and window ``FIGURE`` time of runs ``test=full``, ``test=partial`` and ``test=idle`` equals its cycle count times 625 ps. With the previous bench all six miss, by up to 5.9 ns (run record 018).
   * - S7
     - The speed grade's limits set ``cells`` to 212,000 against the released 164,000, while the header spoke of the same limits.
     - minor
     - The ceiling is twice the measured 106,000 placed cells, as for every level, and the header says so.
     - ``signoff validate`` passes on the locked limits and the configuration, and ``size`` passes in the recorded whole run (run record 021) and in the release run, with 96,549 of the 212,000 cells planned (run record 022)
   * - B1
     - A spare flop without scan that a fix turns into a state bit lies on no chain, so the tester can neither load nor observe it, against full scan, and a metal-only change cannot swap it for a scan flop later. The scan check would also fail the base on spare flops that are on no chain and reach no clock port.
     - serious
     - The spare flops are ``SDFHx1`` with clock, data, scan input and scan enable on the group's tie. A fix that uses one splices it into the nearest chain of its clock in metal, with the group's inverter where the chain's parity needs one. The finish stage lists the unused spare flops, and the scan and floorplan checks take that list.
     - ``make check_scan`` on base B (CI step ``prx-b-scan-shift``): 18 chains shift after exactly their length, ``every flop is on a chain but the 400 unused spares of the list``; with one spare flop left off the list it fails, ``FAIL scan: 1 flop on no chain and not in the spare list (1 named as spares): spare_57_SDFHx1_1`` (CI step ``prx-b-scan-bad-case``, run record 023)
   * - B2
     - Release 1.1 has +15.4 ps on its worst end, and 2,345 loop ends and 160 TAG ends have under 89 ps at 714 ps. One spare ``NAND2x1`` at SS costs 34 to 53 ps before the detour to a group up to 15 um away, and a metal-only fix can neither add nor resize a cell.
     - serious
     - Base B signs off with at least 60 ps of setup slack at SS in ``func`` and ``bist``, a goal on ``setup_slack_ns``, reached by PRX-1600's SLVT swap and repairs aimed beyond +60 ps from placement on.
     - the goal passes at +81.3 ps (func and bist at SS) in the recorded whole run (run record 024); 1,750 ends under +60 ps at the trial's placement, none from the tree on; 554 ends under +100 ps on the final wires by class (worst +76.7 ps in the loop); SLVT 5.8% (4,723 swapped, 1,713 in the tree) under the 28% cap (run record 023)
   * - B3
     - On a grid of pitch px by py the farthest point is (px + py) / 2 from a group, so a 15 um reach covers at most 225 um2, and 37,020 um2 of standard-cell area needs about 154 groups, with two columns in each 31 um channel, not 120.
     - minor
     - About 160 groups, 2,100 cells and 320 spare flops, with gating about 95.3% and the cells ceiling at twice about 108,000.
     - ``make prx_b_spares`` (CI step ``prx-b-spares``): the grid needs five columns a tile along the bands between bank rows, so it has 200 groups, 2,600 cells and 400 spare flops, with a worst reach of 14.92 um on the final database; gating 95.0%; the check fails without spares, with one input on a signal net and with one channel group removed (20.36 um), CI step ``prx-b-spares-bad-cases`` (run record 023)
   * - B4
     - CI took 2,994 s for 41 steps at release 1.2, and a third full layout with its checks adds about as much again as PRX-1600's 761 s.
     - minor
     - Base B reuses the patched RTL's synthesis at 714 ps that CI already runs, and a local CI run on a quiet machine stays under 90 minutes.
     - a local CI run of ``.ci/run`` from a clean clone on a quiet machine passed 51 of 51 steps in 3,582 s (60 minutes), base B's ten steps in 662 s, with ``prx-b-flow`` at 437 s on the synthesis that ``eco1-flow`` made (run record 024)
