Sign-off of PRX-1600
====================

This record covers the recorded whole sign-off of the speed grade's routed layout (run record 020), its project checks, views and power runs at 625 ps, the lock of the bench, and the local CI run with the speed grade's steps.
Its figures are compared with release 1.1 (run records 016 and 017) target by target.
The release run of the same layout is run record 022.

Recorded whole run
------------------

The work tree at 9fd2baa, whose ``build/prx_1600/final.def`` has MD5 ``ad1adc5b71d1201c0e7b45fcdff9bdc3`` (8 threads), ran ``signoff run signoff/prx_1600.toml -j 8 --record --out build/prx_1600/signoff`` in 5,303 s, beside a local CI run:

.. code-block:: text

   SIGNOFF PASS prx_1600: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote the 25 ``prx_1600`` rows of ``runs/signoff.csv`` (setup slack 0.014927 ns, hold slack 0.007461 ns, 51.2 Gb/s a lane, latency 7 cycles, 238.188 mW in the workload window, 97,188 cells from synthesis, 15 exceptions), committed as 3bb2777.
That machine was replaced before the report's other lines were copied out, so its per-check lines are not given here. The release run of 3bb2777 rebuilt the same ``final.def`` (MD5 above) and its record check held 25 of 25 figures to these rows; its lines are in run record 022.

Project checks, views and power
-------------------------------

From the release run's clone of 3bb2777 (run record 022), on the layout above:

.. code-block:: text

   views: 12 passed, 0 missed
   pass slvt: 2592 of 112380 cells are SLVT, 2.3%, at most 28%
   pass gating: 96.8% of flops behind clock gates, at least 92%
   pass clock: core clock insertion 338.4 ps, skew 29.6 ps, port registers within 12.0 ps of their mean; APB clock insertion 118.9 ps, skew 4.1 ps
   pass scan: 18 chains shift their pattern after exactly their length
   pass scan: none of the 16 banks is enabled or written in shift
   pass x: after both resets no control output is unknown and the pkt_ fields are zero
   pass power_idle: 5.303 mW, 7.0% of full (75.451 mW), 15% allowed
   pass power_partial: 22.515 mW, 29.8% of full (75.451 mW), 38% allowed
   pass sram_idle: no SRAM of a lane without words enabled in the idle window
   pass sram_partial: no SRAM of a lane without words enabled in the partial window
   pass clock_idle: none of the 360 clock gates of lanes without words passed an edge in the idle window
   pass clock_partial: none of the 270 clock gates of lanes without words passed an edge in the partial window

The SLVT check counts placed standard cells (112,380); the flow's ``reports/slvt_final.txt`` counts the 16 banks too (112,396).
The scan check ran the patched scan bench (1,357 shifts, no bank enable or write).
``make prx_1600_bumps_check`` remade sign-off's bump feed points from the placed design and found them equal to ``signoff/prx.bumps.toml``.

The power runs take the period, the bank figure and the SDC from the build (``power_ratio.rpt``):

.. code-block:: text

   period 0.625 ns, clock clk of prx_1600/design.json
   bank fakeram_256x128 4.571 mW accessed, 0.200 mW deselected
   sdc constraints/prx_1600/func.sdc, mode func
   settings flow/settings.tcl flow/prx_1600/settings.tcl
   cells by threshold voltage: RVT 65450, LVT 44338, SLVT 2592 (fill, decap and taps aside)
   workload    cycles   cells mW   seq mW  comb mW  clock mW  annotated  SRAM mW
   idle          2500      5.303    1.386    1.767     2.150     100.0%     3.20
   partial       2000     22.515    8.517    8.916     5.084     100.0%    16.79
   full          2000     75.451   30.120   31.208    14.128     100.0%    57.51
   line full traffic: 7 words in every 9 cycles at 625 ps, 39.82 Gb/s against 39.81 of line

Every lane at line rate carried 1,554 to 1,556 words in the 2,000 cycles of the full and partial windows.

The floorplan check, with the speed grade's settings read after the released ones (``make prx_1600_floorplan``, added in 15e6bbd, run in the work tree on a rebuild of the same ``final.def``), passes 11 of 11 items on the placed design: utilization 65.7% placed (1.0: 65.0%), 853 pins on their edges, 16 macros with their keep-outs, 20,726 scan flops in 18 chains.
Without the speed grade's settings it cannot read the SLVT cells, and OpenROAD stops on the DEF (``ODB-0421``, exit code 134), which fails the step.

Equivalence of the routed netlist with the 1.1 RTL, scan held off (``make prx_1600_equivalence``, CI step ``prx1600-equivalence``): EQUIVALENT.

Lock of the bench
-----------------

``signoff lock`` passes in the project. In a scratch clone one character was added to the first line of ``tb/prx_tb.sv``:

.. code-block:: text

   fail files: 1 of 12 locked files are missing or changed: tb/prx_tb.sv
   LOCK FAIL (exit 1)

PRX-1600 against release 1.1
----------------------------

Release 1.1's figures are those of run records 016 and 017. PRX-1600's come from the recorded run above where the column says sign-off, and from run record 022's clone otherwise; the two runs judged the same ``final.def``.

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - release 1.1 (714 ps)
     - PRX-1600 (625 ps)
     - from
   * - setup slack at SS, func, shift and bist, 5% OCV, 21 ps uncertainty
     - 0 or more
     - +15.4 ps
     - +14.9 ps
     - sign-off ``slack`` (54 of 54 items)
   * - hold slack at FF / at TT, 8 ps uncertainty
     - 0 or more
     - +8.7 / +16.5 ps
     - +7.5 / +14.4 ps
     - sign-off ``slack``
   * - lane inputs 285 ps, packet outputs 355 ps, APB 1.8 ns at 250 MHz, shift at 200 MHz
     - constrained
     - met
     - met (within the slack items above)
     - sign-off ``slack``, ``constrained``
   * - core clock insertion at SS with the late derate
     - 380 ps
     - 322.4 ps
     - 338.4 ps
     - ``make prx_1600_checks``
   * - core clock skew, useful skew counted
     - 60 ps
     - 22.0 ps
     - 29.6 ps
     - ``make prx_1600_checks``
   * - port registers against their mean
     - 30 ps
     - 12.0 ps
     - 12.0 ps
     - ``make prx_1600_checks``
   * - sign-off's ``clock_latency_ns``
     - 0.2716 to 0.3116 ns (goal)
     - 0.2916 ns
     - 0.3023 ns
     - sign-off ``goals``
   * - SLVT share of placed cells
     - 28%
     - 1.6% (1,724, tree only)
     - 2.3% (2,592: 858 swapped, 1,734 tree)
     - ``make prx_1600_checks``
   * - flip-flops behind a clock gate
     - 92%
     - 96.8%
     - 96.8%
     - ``make prx_1600_checks``
   * - idle against full load
     - 15%
     - 6.7% (4.763 of 70.643 mW)
     - 7.0% (5.303 of 75.451 mW)
     - ``make prx_1600_power``
   * - two lanes at line rate against full load
     - 38%
     - 30.2% (21.347 of 70.643 mW)
     - 29.8% (22.515 of 75.451 mW)
     - ``make prx_1600_power``
   * - SRAM enables without a word or access, gate edges of lanes without words
     - none
     - none
     - none
     - ``make prx_1600_power``
   * - bank enables and writes in scan shift
     - none
     - none (1,357 shifts)
     - none (1,357 shifts)
     - ``make prx_1600_checks``
   * - static drop per rail at the workload's busy window
     - 2.4% (3% at 1.25 times)
     - 1.59% / 1.46% at 205.2 mW
     - 1.68% / 1.90% at 238.2 mW
     - sign-off ``ir``
   * - throughput a lane
     - 44.8 / 51.2 Gb/s
     - 44.82 Gb/s
     - 51.2 Gb/s
     - bench ``FIGURE lane_gbps``
   * - latency, input word to output word
     - 10 cycles
     - 7
     - 7
     - bench
   * - memory BIST at the core clock on the final netlist
     - passes
     - passes
     - passes (24 of 24 gate-level runs)
     - sign-off ``gatesim``
   * - cells from synthesis
     - 164,000 / 212,000
     - 95,132
     - 97,188
     - sign-off ``size``
   * - ports, pins, pin order, outline, M8, V8, M9 against 1.0
     - unchanged
     - unchanged
     - unchanged (7 of 7)
     - sign-off ``frozen``
   * - router markers, DRC, LVS
     - none, clean
     - none, clean
     - none, clean
     - sign-off ``routing``, ``drc``, ``lvs``
   * - coverage of lines and branches
     - 90%
     - 99.6% / 99.4%
     - 99.6% / 99.4%
     - sign-off ``coverage``
   * - mutants caught, all / control
     - 85% / 70%
     - 29 of 30 / 18 of 20
     - 29 of 30 / 18 of 20
     - sign-off ``mutants``

SLVT by class
-------------

From the flow's ``reports/slvt_final.txt`` (run record 020): 3 cells on the EX to EX CRC chain, 681 on the RD, PRE and EX loop, 115 from TAG to the bank pins, 26 on the packet outputs and 33 others, 858 swapped in all, and 1,734 in the clock tree.
No lane input, clock gate enable or bank read data path needed one at the end.

Local CI
--------

``.ci/run`` on a clean clone of 3bb2777 with an empty HOME, at CI's four threads, passed 40 of 40 steps in 2,712 s (45 minutes), beside the release run of run record 022 on the same machine.
The speed grade's steps took 677 s (``prx1600-sources`` 26, ``prx1600-flow`` 464, ``prx1600-routed`` 0, ``prx1600-frozen`` 156, ``prx1600-scan-shift`` 4, ``prx1600-equivalence`` 27) and the drain probe's three steps 23 s.
Its four-thread builds gave the same ``final.def`` as the eight-thread ones: ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0), ``2574e4992836df16124833c18831e000`` (1.1) and ``ad1adc5b71d1201c0e7b45fcdff9bdc3`` (PRX-1600).
On the machine of run record 020, a local CI run of 9fd2baa beside the recorded sign-off took 6,349 s for 40 steps, of which the speed grade's took 1,640 s; the machines differ, so the two times do not compare.
The step ``prx1600-floorplan`` (15e6bbd) came after these runs.
A second local CI run, on a clean clone of 2a5e0a2 with an empty HOME on an otherwise quiet machine, passed 41 of 41 steps in 2,994 s (50 minutes), with the speed grade's seven steps at 761 s (``prx1600-flow`` 530, ``prx1600-floorplan`` 5) and the drain steps at 25 s, and the same three ``final.def`` MD5s.

In the work tree, ``make eco1`` at 8 threads on this machine rebuilt both released layouts in 582 s with ``final.def`` MD5 ``6a20d4991cc9c565b8dd79824cb28cd0`` and ``2574e4992836df16124833c18831e000``.

Not checked, or open
--------------------

- The plan's later levers (each lane's RD, PRE and EX placed beside the banks' read-data pins, TAG beside the address pins, a tree with shared leaf branches for the loop, an RTL change) were not tried, since every class closed at placement without them (run record 020).
- The SRAM's view is typical only, so every path to or from a bank is an estimate at SS and FF, as in release 1.1; at 625 ps those paths have less room than at 714.
- SRAM power uses the specification's figures (4.571 mW accessed at 625 ps, 0.2 mW deselected); the deselected figure was not scaled to the faster clock, since the specification gives it as a standby power.
- DRC ran on the windows that sign-off draws (131 of the die's 651), not on the whole die.
- The lane gate's drain bound of 12 cycles is met with no margin (run record 019); it was not probed on the speed grade's netlists.
- The simulator of the drain probe cannot run the bench from unknown register values (run record 019).
- Leakage at SS was not measured; the power figures are at TT.
- The recorded run's per-check report lines were lost with the machine that ran it (above).
