ECO 2: whole sign-off, release run and CI
=========================================

ECO 2's routed layout (run record 025, ``build/prx_eco2/final.def`` MD5 ``af695161c25c6995d5971a67425fb890`` at 8 threads) was signed off with ``signoff/prx_eco2.toml``, its figures recorded, and then rebuilt and signed off again with the release bars from a clean clone of the commit that holds them.

Recorded whole run
------------------

The work tree at 6df0399 ran ``signoff run signoff/prx_eco2.toml -j 8 --record`` on the layout, views, checks and power runs that ``make eco2``, ``make eco2_views``, ``make eco2_checks`` and ``make eco2_power`` had built from the same commits.
It took 3,819 s (64 min), with the power runs of ``make eco2_power`` beside it for its first minutes and a local CI run on 4 threads for its last 20, and wrote the 25 ``prx_eco2`` rows of ``runs/signoff.csv``, committed as 873dc8f, which is release 1.4.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 113 s
           note: the design has 94143 of the 216000 cells planned
   PASS  placement    4 of 4 items passed, 122 s
   PASS  structure    7 of 7 items passed, 155 s
   PASS  design       14 of 14 items passed, 174 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  bench        16 of 16 items passed, 535 s
   PASS  equiv        6 of 6 items passed, 578 s
           note: compared only with test_scan_en = 0
   PASS  frozen       8 of 8 items passed, 598 s
   PASS  macros       7 of 7 items passed, 697 s
   PASS  crossings    13 of 13 items passed, 786 s
   PASS  lvs          7 of 7 items passed, 916 s
   PASS  parasitics   3 of 3 items passed, 951 s
   PASS  electrical   19 of 19 items passed, 951 s
   PASS  slack        54 of 54 items passed, 963 s
   PASS  corners      14 of 14 items passed, 968 s
   PASS  coverage     3 of 3 items passed, 1035 s
   PASS  routing      6 of 6 items passed, 1859 s
   PASS  gatesim      24 of 24 items passed, 2586 s
   PASS  power        4 of 4 items passed, 2638 s
   PASS  exceptions   3 of 3 items passed, 2747 s
   PASS  constrained  26 of 26 items passed, 2752 s
   PASS  clocks       24 of 24 items passed, 2752 s
   PASS  sdc          30 of 30 items passed, 2755 s
   PASS  ir           2 of 2 items passed, 3065 s
   PASS  drc          3 of 3 items passed, 3366 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 140798 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3705 s
   PASS  rtl          7 of 7 items passed, 3819 s
           note: compared only with test_scan_en = 0
           note: not a full proof: 44 of 64846 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_pre.ex_record[152], gen_lane[0].u_lane.u_pre.ex_record[156], gen_lane[0].u_lane.u_pre.ex
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals give no cell added, removed, resized or moved, and ``clock_latency_ns`` 0.29633 ns within 0.2716 to 0.3116 ns, as base B. ``frozen`` finds no change of ports, base layers, pins, pin order, outline, M8, V8 or M9 against base B's ``final.def``, and ``nets_rerouted`` is 108 (the 32 nets that the stage routed again and the neighbours that the router moved).
Setup is +23.8 ps at SS in func and bist (base B +81.3 ps), on the core reset's paths to lane 4's reset copies. Hold is +7.6 ps at FF and +13.5 ps at TT, and the drop 1.49% on VDD (10.5 mV) and 1.40% on VSS (9.8 mV) at 206.8 mW in the workload window, all as base B.
The bench and its gate-level runs include the three new tests; coverage is 99.6% of lines and 99.4% of branches, and the mutants 29 of 30 and 18 of 20 caught. The same three mutants survive as in releases 1.1 to 1.3.
The ``rtl`` check leaves 44 of 64,846 compare points on random cycles (base B 42), bits of lane 0's PRE-to-EX record as before.

Release run
-----------

Release 1.4 is commit 873dc8f, which holds the recorded figures. We cloned it into a folder with no ``build/`` and an empty HOME, and ran ``make signoff_eco2 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``.
It took 6,818 s (114 min), with a local CI run on 4 threads beside it for most of that time, and ended with ``SIGNOFF PASS prx_eco2: 29 passed`` and ``PASS record 27 of 27 items``. The lock check reads N/A in such a clone.
The ``final.def`` files have MD5 ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0), ``e4f0be7a2714c3d393f045174a0baf2a`` (base B) and ``af695161c25c6995d5971a67425fb890`` (ECO 2, that of the recorded run). The layout picture ``runs/prx_eco2_routed.png`` is this run's ``final.png``.

Local CI
--------

A clean clone of 6df0399 ran ``.ci/run`` with an empty HOME on 4 threads, beside the recorded and release runs: 57 of 58 steps passed in about 110 minutes. ``eco2-sources`` failed, because it ran before any step had made ECO 2's patched sources (``there is no file build/prx_eco2/src/tb/prx_tb.sv``). The step now follows ``eco2-bench-released``, which makes them; that order was run alone and made the sources, and the whole CI was not run again. The ECO 2 steps took 658 s.
