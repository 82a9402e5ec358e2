Bench at any core period, and the surviving mutants
===================================================

The 1.6 GHz speed grade will be judged by the released bench at 625 ps, so the bench had to run exactly at that period before it is locked.
This record covers the bench's clock and line traffic at any period, the twelve runs at 625 and 714 ps on the 1.1 RTL, the mutants check of both released configurations, and a new power check for the gating rule that one survivor breaks.
No RTL, constraint or layout script changed.

Cause
-----

The clock waited ``period_ns / 2`` between edges. At the bench's 1 ps precision a half of 312.5 ps rounds to 313 ps, so ``+period_ns=0.625`` gave a 626 ps clock.
Sign-off's bench check, run on a copy of ``eco/prx_eco1.json`` whose core clock states 0.625 ns, passed all twelve runs and reported ``the runs applied 0.626 ns``, within its 1% tolerance.
The window times were printed as cycles times 0.625 ns with one decimal, so they left the simulated cycles by up to 5.9 ns (the end of the full window).

Line traffic sent a word on eight of every nine cycles. That is the line's 39.81 Gb/s only at 714 ps. At 625 ps it is 45.5 Gb/s, so the full and partial power runs would not have been at line rate.

Fix
---

- The period is taken in whole picoseconds. The clock is low for half of it, rounded down, and high for the rest (357 and 357 ps at 714 ps, 312 and 313 ps at 625 ps). Every falling edge lies at an exact multiple of the period.
- The full, partial and idle windows open on a falling edge. At 714 ps the full and partial windows had opened between edges, after an APB transfer, and now open one cycle later. The idle window and the workload window (first to last word of lane 0) were already on edges and did not move.
- Window times are the cycle count times the period, printed to the picosecond from integers.
- Line traffic carries, in every nine cycles, the whole number of words nearest 39.81 Gb/s at the period: 8 at 714 ps (the idle cycle falls where it fell) and 7 at 625 ps. Every run prints a ``CLOCK`` and a ``LINE`` line, and the full and partial runs print the words that each lane at line rate carried in the window.

``make bench_period`` repeats the twelve runs at another period through sign-off's bench check and then holds the power top's windows to whole cycles (``scripts/check_windows.py``). CI runs it at 625 ps on the 1.1 RTL.

The twelve runs
---------------

Bench of ddc58d8 on the 1.1 RTL (``make bench_period`` at 0.625 and 0.714). Every run ends in ``BENCH PASS`` at both periods, and sign-off's bench check reports the applied period as 0.625 ns and 0.714 ns. The 714 ps column before the change is the same check on the bench of 989f7c4.

.. list-table::
   :header-rows: 1

   * - run
     - FIGURE lines at 714 ps, before
     - FIGURE lines at 714 ps
     - FIGURE lines at 625 ps
   * - ``test=workload``
     - lane_gbps 44.82, latency_cycles 7, workload_start_ns 2012.1, workload_end_ns 3295.8, cycles 8898
     - lane_gbps 44.82, latency_cycles 7, workload_start_ns 2012.052, workload_end_ns 3295.824, cycles 8898
     - lane_gbps 51.20, latency_cycles 7, workload_start_ns 1627.500, workload_end_ns 2751.875, cycles 9292
   * - ``test=full``
     - full_start_ns 2887.4, full_end_ns 4315.4, cycles 34349
     - full_start_ns 2888.130, full_end_ns 4316.130, cycles 34377
     - full_start_ns 2443.750, full_end_ns 3693.750, cycles 32582
   * - ``test=partial``
     - partial_start_ns 943.2, partial_end_ns 2371.2, cycles 31274
     - partial_start_ns 943.908, partial_end_ns 2371.908, cycles 31274
     - partial_start_ns 787.500, partial_end_ns 2037.500, cycles 29555
   * - ``test=idle``
     - idle_start_ns 582.6, idle_end_ns 2367.6, cycles 11206
     - idle_start_ns 582.624, idle_end_ns 2367.624, cycles 11206
     - idle_start_ns 485.000, idle_end_ns 2047.500, cycles 11648
   * - ``test=random +seed=1``
     - cycles 37375
     - cycles 37375
     - cycles 35609
   * - ``test=random +seed=2``
     - cycles 37268
     - cycles 37268
     - cycles 35443
   * - ``test=commands``
     - cycles 36041
     - cycles 36041
     - cycles 35084
   * - ``test=resets``
     - cycles 38192
     - cycles 38192
     - cycles 36563
   * - ``test=bist``
     - bist_cycles 2422, cycles 10971
     - bist_cycles 2422, cycles 10971
     - bist_cycles 2402, cycles 11289
   * - ``test=overflow``
     - cycles 36982
     - cycles 36982
     - cycles 34764
   * - ``test=wake``
     - cycles 32943
     - cycles 32943
     - cycles 31110
   * - ``test=directed``
     - cycles 6814
     - cycles 6814
     - cycles 7225

At 714 ps only the full run's length moved (28 cycles, from its window opening one cycle later). At 625 ps the APB clock keeps 4 ns, so the runs take a different number of core cycles around each APB transfer.

Words that a lane at line rate carried in its 2,000-cycle window:

.. list-table::
   :header-rows: 1

   * - run
     - 714 ps
     - 625 ps
   * - ``test=partial``, lanes 6 and 7
     - 1,778 and 1,778 (0.8890 a cycle, 39.84 Gb/s)
     - 1,556 and 1,556 (0.7780 a cycle, 39.83 Gb/s)
   * - ``test=full``, lanes 0 to 7
     - 1,777 or 1,778 (39.82 to 39.84 Gb/s)
     - 1,554 to 1,556 (39.78 to 39.83 Gb/s)

Window times against cycles at 625 ps (``scripts/check_windows.py``, power top on the 1.1 RTL):

.. code-block:: text

   run       edge     POWER_WINDOW ns   cycle  cycle x period   FIGURE ns
   full      start           2443.750    3910        2443.750    2443.750
   full      end             3693.750    5910        3693.750    3693.750
   partial   start            787.500    1260         787.500     787.500
   partial   end             2037.500    3260        2037.500    2037.500
   idle      start            485.000     776         485.000     485.000
   idle      end             2047.500    3276        2047.500    2047.500
   pass windows: every window time is its cycle count times 625 ps

The same script with the bench of 989f7c4 (``--bench``) fails, as it must:

.. code-block:: text

   full      start           2419.500    3865        2415.625      2415.6   MISS
   full      end             3671.490    5865        3665.625      3665.6   MISS
   idle      end             2050.150    3275        2046.875      2046.9   MISS
   FAIL windows: 6 window times differ from their cycle count times 625 ps

Released runs at 714 ps
-----------------------

``signoff run --only lock,design,bench,mutants,coverage,record`` on a clean clone of ddc58d8, for both configurations:

.. list-table::
   :header-rows: 1

   * - check
     - ``signoff/prx.toml`` (1.0)
     - ``signoff/prx_eco1.toml`` (1.1)
   * - design, bench
     - pass (14 of 14, 16 of 16)
     - pass (14 of 14, 16 of 16)
   * - coverage, lines / branches
     - 99.591% / 99.427%
     - 99.591% / 99.427%
   * - mutants, all / control
     - 27 of 30 / 19 of 20 (697 s)
     - 29 of 30 / 18 of 20 (831 s)
   * - record
     - 13 of 13 within 2% of ``runs/signoff.csv``
     - 13 of 13 within 2% of ``runs/signoff.csv``

The clone had no lock folder beside it, so ``lock`` was not applicable there. ``signoff run --only lock`` in the work tree at the same commit passed for both configurations (2 of 2 each).
The record check compares the window times with the recorded one-decimal values: the full and partial starts moved by 0.7 ns, within the 2% bound. ``runs/signoff.csv`` was not rewritten.

``make eco1_power`` on the 1.1 layout with the new bench: idle 4.763 mW (6.7% of full), partial 21.350 mW (30.2%), full 70.671 mW, against 4.763, 21.347 and 70.643 mW before. ``make power`` on the 1.0 layout: 4.763, 21.350 and 70.670 mW, the same ratios. The full and partial windows start one cycle later, which moved full load by 0.04%.

Surviving mutants
-----------------

The same four mutants survive in 1.0 and three in 1.1 as in records 015 and 016. None can be caught by the bench, for the reasons below, so they stay listed.

.. list-table::
   :header-rows: 1

   * - mutant
     - configuration
     - why no bench run catches it
   * - 8: bit 24 of a frame counter's carry term inverted (lane 5, counter 2)
     - both
     - It acts only once the counter's low 24 bits are all ones. The counters are cleared by the core reset and are read-only, so the bench cannot set one near its wrap, and sign-off's design check fails a bench that reaches inside the design (tried: ``bench/inside``). Counting 2^24 frames takes at least 8.4 million cycles at two frame ends a cycle, about nine minutes of simulation at the bench's speed, against 40 s for all twelve runs.
   * - 31: bit 27 of a counter's group carry stuck at 1; 32: the carry term into bit 25 of a counter stuck at 0
     - 1.0 (the draw moved with the patched RTL in 1.1)
     - As mutant 8, from 2^25 (mutant 32) and 2^27 (mutant 31) counted frames on.
   * - 100: lane 5's wake term held high
     - both
     - The lane clock then runs in idle. Gating is invisible at the ports by design, and the only other change is which idle slot a waiting command takes, which the interface leaves free against the lane's words. The bench may not look inside. The rule is now held on the routed netlist by the power check below.
   * - 113: lane 6's BIST table clear held high from RUN until BIST ends
     - 1.1
     - The tables are already clear when RUN starts. Words and commands are held off while ``bist_active`` is high, and the clear falls on the same edge as ``bist_active``, so no table write ever meets it. No port shows it.

Gating check in the power runs
------------------------------

``make power`` now reads, from the windowed activity, the transitions of every clock gate's output in each lane (45 gates a lane) and fails if any gate of a lane without words passes an edge in the idle window (all eight lanes) or the partial window (lanes 0 to 5).
The idle window opens after the drain: the bench waits until every expected word has left and 12 cycles have passed since each lane's last input word. In the partial run lanes 0 to 5 have had no word since the reset.
On the 1.1 layout all 360 gates of the idle window and all 270 of the partial window had no transition. The lanes at line rate had about 49,250 each in 2,000 cycles. A made-up report with lane 5's gates running in the partial window, which is what mutant 100 would show, fails (``make power_bad_cases``).

The drain time in the specification comes from a probe of the twelve bench runs on the 1.1 RTL at 714 ps, which read each lane's gate enable inside the design. It is not committed, because the bench may not reach inside. Over every closing of a lane gate that followed a word, outside BIST (which holds the gate open), the enable was last high at most 11 cycles after the lane's last word, in run ``test=overflow`` with queue waits. The common case was 8 or 9 cycles, and words dropped at TAG let the gate close sooner. The gate therefore passes its last edge at most 12 cycles after the word.

Gate-level runs
---------------

The new bench also runs on the 1.1 netlists. ``signoff run signoff/prx_eco1.toml --only gatesim`` passed 24 of 24 (every run on the synthesized and the final netlist, from three random starts and from all ones, 557 s), and the same check at 625 ps (``make bench_period BENCH_CHECKS=bench,gatesim``, a design description with that period and the 1.1 layout's files) passed 24 of 24 (665 s). The netlists run without delays, so the 625 ps run tests the bench and not the layout's timing.

Layouts
-------

No layout input changed. ``make eco1`` on a clean clone of b194f43 at the default eight threads rebuilt both layouts in 1,127 s, with ``final.def`` MD5 ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0) and ``2574e4992836df16124833c18831e000`` (1.1), the released ones.

Local CI
--------

``.ci/run`` on a clean clone of b194f43, at CI's four threads, passed 31 of 31 steps in 3,912 s on a machine that also ran the mutants, gate-level and rebuild runs above. The new step ``bench-625`` took 167 s. Its four-thread build gave the released ``final.def`` MD5s for 1.0 and 1.1 as well.
The later commits change the documents, and ``make bench_period``'s configuration, which then carries the layout files for gatesim; that configuration passed the bench check in the gate-level run above.

Not run
-------

- The lock of ``tb/``, ``tests/power_top.sv`` and ``eco/scan_tb.patch``, and the check that a one-character edit of ``tb/prx_tb.sv`` then fails, come with the lock.
- No power run at 625 ps, which needs the speed grade's constraints and bank figure.
- No whole sign-off run was repeated, since no layout input changed. Sign-off's ``power`` and ``ir`` use the workload window, which did not move in cycles; its times are now printed to the picosecond (2012.052 ns where 2012.1 was recorded).
