Base B: whole sign-off, release run, leakage and CI
===================================================

Base B's routed layout (run record 023, ``build/prx_b/final.def`` MD5 ``e4f0be7a2714c3d393f045174a0baf2a`` at 8 threads) was signed off with ``signoff/prx_b.toml``, its figures recorded, and then rebuilt and signed off again with the release bars from a clean clone of the commit that holds them.

Recorded whole run
------------------

The work tree at 8bd76b0 ran ``make signoff_b SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` in 2,875 s (48 min), of which the project's checks and power runs took about 13 min and the sign-off run 2,582 s.
It wrote the 25 ``prx_b`` rows of ``runs/signoff.csv``, committed as 264433a, which is release 1.3.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 48 s
           note: the design has 94725 of the 216000 cells planned
   PASS  placement    4 of 4 items passed, 52 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  design       14 of 14 items passed, 155 s
   PASS  macros       7 of 7 items passed, 256 s
   PASS  frozen       7 of 7 items passed, 263 s
   PASS  equiv        6 of 6 items passed, 263 s
           note: compared only with test_scan_en = 0
   PASS  crossings    13 of 13 items passed, 316 s
   PASS  bench        16 of 16 items passed, 367 s
   PASS  coverage     3 of 3 items passed, 415 s
   PASS  parasitics   3 of 3 items passed, 463 s
   PASS  electrical   19 of 19 items passed, 463 s
   PASS  lvs          7 of 7 items passed, 471 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  slack        54 of 54 items passed, 472 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 472 s
   PASS  power        4 of 4 items passed, 808 s
   PASS  ir           2 of 2 items passed, 1177 s
   PASS  routing      6 of 6 items passed, 1323 s
   PASS  gatesim      24 of 24 items passed, 1386 s
   PASS  exceptions   3 of 3 items passed, 1651 s
   PASS  constrained  26 of 26 items passed, 1651 s
   PASS  clocks       24 of 24 items passed, 1652 s
   PASS  sdc          30 of 30 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1728 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1994 s
   PASS  rtl          7 of 7 items passed, 2582 s
           note: compared only with test_scan_en = 0
           note: not a full proof: 42 of 64846 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_pre.ex_record[152], gen_lane[0].u_lane.u_pre.ex_record[156], gen_lane[0].u_lane.u_pre.ex_record[251] and 39 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals give ``setup_slack_ns`` 0.081328 ns against at least 0.060, and ``clock_latency_ns`` 0.29633 ns within 0.2716 to 0.3116 ns (4.7 ps above release 1.1's 0.2916).
Hold is +7.6 ps at FF and +13.5 ps at TT, the drop 1.49% on VDD (10.5 mV) and 1.40% on VSS (9.8 mV) at 206.8 mW in the workload window, coverage 99.6% of lines and 99.4% of branches, and the mutants 29 of 30 and 18 of 20 caught.
The same three mutants survive as in releases 1.1 and 1.2: bit 24 of lane 5's frame counter carry inverted, lane 5's wake term held high, and lane 6's BIST table clear held high from RUN.
Sign-off's ``constrained`` and ``electrical`` checks pass with the 400 spare flops' clocks on tie cells, and ``equiv`` and ``rtl`` pass with the spare cells in the netlist, since nothing reads their outputs.

Release run
-----------

Release 1.3 is commit 264433a, which holds the recorded figures. We cloned it into a folder with no ``build/`` and an empty HOME, and ran one command at the default eight threads:

.. code-block:: text

   make signoff_b SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

It took 3,862 s (64 min 22 s) on an otherwise quiet machine. From the file times: 1.0 to its ``final.def`` in 5 min, ECO 1's sources and synthesis, base B to its ``final.def`` 7 min later, its views by 20:39, its checks, spare check and power runs by 20:49 (the power runs' simulator build took 342 s), and the sign-off run in about 39 min.
The ``final.def`` files have MD5 ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0, the released one) and ``e4f0be7a2714c3d393f045174a0baf2a`` (base B, that of the recorded run and run record 023). The layout picture ``runs/prx_b_routed.png`` is this run's ``final.png``.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 65 s
   PASS  size         2 of 2 items passed, 71 s
           note: the design has 94725 of the 216000 cells planned
   PASS  structure    7 of 7 items passed, 87 s
   PASS  grid         7 of 7 items passed, 95 s
   PASS  design       14 of 14 items passed, 160 s
   PASS  equiv        6 of 6 items passed, 273 s
   PASS  frozen       7 of 7 items passed, 313 s
   PASS  macros       7 of 7 items passed, 390 s
   PASS  crossings    13 of 13 items passed, 489 s
   PASS  lvs          7 of 7 items passed, 546 s
   PASS  coverage     3 of 3 items passed, 606 s
   PASS  parasitics   3 of 3 items passed, 614 s
   PASS  electrical   19 of 19 items passed, 615 s
   PASS  slack        54 of 54 items passed, 623 s
   PASS  corners      14 of 14 items passed, 623 s
   PASS  power        4 of 4 items passed, 759 s
   PASS  bench        16 of 16 items passed, 772 s
   PASS  routing      6 of 6 items passed, 1220 s
   PASS  ir           2 of 2 items passed, 1373 s
   PASS  gatesim      24 of 24 items passed, 1536 s
   PASS  exceptions   3 of 3 items passed, 1904 s
   PASS  constrained  26 of 26 items passed, 1905 s
   PASS  clocks       24 of 24 items passed, 1905 s
   PASS  sdc          30 of 30 items passed, 1906 s
   PASS  drc          3 of 3 items passed, 1960 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2228 s
   PASS  rtl          7 of 7 items passed, 2302 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prx_b: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The report's verdict is PASS with the release flag set, and its record check holds 27 of 27 figures to ``runs/signoff.csv`` within 2%; every figure equals the recorded run's.
The lock check was not applicable in the clone, which had no locked files beside it (its N/A line is left out above); in the work tree it passes (3 of 3 items, recorded run above).

Targets against release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - target (specification)
     - limit
     - release 1.1
     - base B
   * - setup slack at SS, ``func`` and ``bist``
     - 0; base B 60 ps
     - +15.4 ps
     - +81.3 ps
   * - hold slack at FF / TT
     - 0
     - +8.7 / +16.5 ps
     - +7.6 / +13.5 ps
   * - core clock insertion, skew, port registers (``make checks``)
     - 380 ps, 60 ps, 30 ps
     - 322.4 ps, 22.0 ps, 12.0 ps
     - 333.9 ps, 33.4 ps, 14.3 ps
   * - sign-off's clock latency
     - within 20 ps of 0.2916 ns
     - 0.2916 ns
     - 0.2963 ns
   * - SLVT share of placed cells
     - 28%
     - 1.6%
     - 5.8%
   * - flops behind a clock gate
     - 92%
     - 96.8%
     - 95.0% (400 spare flops ungated)
   * - idle / partial against full load
     - 15% / 38%
     - 6.7% / 30.2% of 70.643 mW
     - 6.6% / 29.9% of 72.092 mW
   * - SRAM enables and lane gate edges without words
     - none
     - none
     - none
   * - bank enables in scan shift
     - none
     - none
     - none over 1,357 shifts
   * - static drop per rail
     - 2.4% at the workload (3% at 1.25 times)
     - 1.59% / 1.46% at 205.2 mW
     - 1.49% / 1.40% at 206.8 mW
   * - throughput, latency
     - 44.8 Gb/s, 10 cycles
     - 44.82 Gb/s, 7
     - 44.82 Gb/s, 7
   * - memory BIST on the final netlist
     - passes
     - passes
     - passes (24 of 24 gate-level runs)
   * - footprint against 1.0
     - ports, pins, pin order, outline, M8, V8, M9 unchanged
     - unchanged
     - unchanged (7 of 7)
   * - cells
     - 216,000 in sign-off's count
     - 106,287 placed
     - 111,483 placed with 2,600 spares; 94,725 in sign-off's count
   * - spare groups, reach
     - every standard cell within 15 um
     - none
     - 200 groups, 2,600 cells, 14.92 um

Leakage at SS
-------------

``make eco1_leakage``, ``make prx_1600_leakage`` and ``make prx_b_leakage`` on the three routed layouts of this machine, each about 2.5 minutes.
Every SS standard-cell library states 0.63 V and 100 C, and the SRAM's one view 0.7 V and 25 C:

.. code-block:: text

   layout        SS mW   R / L / SL mW              TT mW   OpenSTA SS mW   SRAMs (typical view)
   release 1.1   1.2017  0.1583 / 0.5326 / 0.5108   0.1507  0.9049          2.0624
   PRX-1600      1.4927  0.1477 / 0.7196 / 0.6254   0.1880  1.1044          2.0624
   base B        1.6787  0.1602 / 0.5405 / 0.9779   0.2283  1.2452          2.0624

The figures of record sum the Liberty's unconditional leakage of each cell, which in these libraries is the mean over the cell's states. OpenSTA weighs the states by probabilities that add up to less than one, and reads 25 to 30% lower; its release 1.1 figure lies even below the sum of every cell's lowest state (0.943 mW), so it is not used.
Base B's SLVT cells, 5.8% of the cells, give 58% of its leakage at SS, against 43% in release 1.1, whose 1.6% SLVT are the clock tree's.

Local CI
--------

``.ci/run`` on a clean clone of efd8fcc (the documents of this release on 264433a) with an empty HOME, at CI's four threads, on an otherwise quiet machine, passed 51 of 51 steps in 3,582 s (59 min 42 s), under the 90 minutes allowed.
Base B's ten steps took 662 s (``prx-b-sources`` 28, ``prx-b-flow`` 437, ``prx-b-routed`` 0, ``prx-b-floorplan`` 10, ``prx-b-frozen`` 131, ``prx-b-spares`` 8, ``prx-b-spares-bad-cases`` 16, ``prx-b-scan-shift`` 4, ``prx-b-scan-bad-case`` 6, ``prx-b-equivalence`` 22). The base reuses ECO 1's synthesis, which ``eco1-flow`` had already made.
The 4-thread build gave the same ``final.def`` MD5s as the 8-thread builds: ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0), ``2574e4992836df16124833c18831e000`` (1.1), ``ad1adc5b71d1201c0e7b45fcdff9bdc3`` (PRX-1600) and ``e4f0be7a2714c3d393f045174a0baf2a`` (base B), so the released layouts still rebuild byte for byte.

Not checked
-----------

- The SRAM figures rest on the typical-only ``fakeram_256x128`` view and the specification's bank power, and the paths at the banks are estimates; the SRAMs' leakage at SS is not known.
- DRC runs on 131 of the die's 651 windows, and 42 of 64,846 ``rtl`` compare points rest on random cycles.
- ``equiv`` and ``rtl`` hold ``test_scan_en`` low. No metal-only change was made on base B, so the use of a spare group and the splice of a spare flop into a chain are described in the integration notes but not yet tried on the layout.
- The reach of 14.92 um has 0.08 um of margin and is a straight distance that ignores a bank in between.
