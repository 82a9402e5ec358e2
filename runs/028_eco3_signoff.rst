ECO 3: whole sign-off, release run and CI
=========================================

ECO 3's routed layout (run record 027, ``build/prx_eco3/final.def`` MD5 ``6c236d5b632e28afc3277fb67cf4c317`` at 8 threads) was signed off with ``signoff/prx_eco3.toml``, its figures recorded, and then rebuilt and signed off again with the release bars from a clean clone of the commit that holds them.

Recorded whole run
------------------

The work tree at 5dce576 ran ``signoff run signoff/prx_eco3.toml -j 8 --record`` on the layout, views and checks that ``make eco3``, ``make eco3_views`` and ``make eco3_checks`` had built from the same commit, with ``make eco3_power`` beside it for its first 15 minutes and a local CI run on 4 threads from its 8th minute on.
It took about 46 minutes and wrote the 25 ``prx_eco3`` rows of ``runs/signoff.csv``, committed as bb57fe4, which is release 1.5.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 89 s
   PASS  size         2 of 2 items passed, 101 s
           note: the design has 94385 of the 216000 cells planned
   PASS  structure    7 of 7 items passed, 134 s
   PASS  grid         7 of 7 items passed, 151 s
   PASS  design       14 of 14 items passed, 154 s
   PASS  macros       7 of 7 items passed, 442 s
   PASS  frozen       8 of 8 items passed, 478 s
   PASS  coverage     3 of 3 items passed, 485 s
   PASS  crossings    13 of 13 items passed, 511 s
   PASS  equiv        6 of 6 items passed, 531 s
           note: compared only with test_scan_en = 0
   PASS  electrical   19 of 19 items passed, 735 s
   PASS  parasitics   3 of 3 items passed, 741 s
   PASS  lvs          7 of 7 items passed, 759 s
   PASS  slack        54 of 54 items passed, 761 s
   PASS  corners      14 of 14 items passed, 761 s
   PASS  bench        16 of 16 items passed, 868 s
   PASS  power        4 of 4 items passed, 1108 s
   PASS  ir           2 of 2 items passed, 1778 s
   PASS  routing      6 of 6 items passed, 1921 s
   PASS  gatesim      24 of 24 items passed, 1998 s
   PASS  exceptions   3 of 3 items passed, 2133 s
   PASS  constrained  26 of 26 items passed, 2135 s
   PASS  clocks       24 of 24 items passed, 2135 s
   PASS  sdc          30 of 30 items passed, 2136 s
   PASS  drc          3 of 3 items passed, 2390 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 140795 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2591 s
   PASS  rtl          7 of 7 items passed, 2713 s
           note: compared only with test_scan_en = 0
           note: not a full proof: 42 of 64846 compare points rest on 20000 random cycles (gen_lane[0].u_lane.u_pre.ex_record[152], gen_lane[0].u_lane.u_pre.ex_record[154], gen_lane[0].u_lane.u_pre.ex_record[156] and 39 more)
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The goals give no cell added, removed, resized or moved, and ``clock_latency_ns`` 0.29633 ns within 0.2716 to 0.3116 ns, as ECO 2. ``frozen`` finds no change of ports, base layers, pins, pin order, outline, M8, V8 or M9 against ECO 2's ``final.def``, and ``nets_rerouted`` is 16, the nets that the stage routed again.
Setup is +23.8 ps at SS in func and bist (ECO 2 +23.8 ps), on the core reset's path to lane 4's reset copy ``rst_unit[1]``. Hold is +7.6 ps at FF and +13.5 ps at TT, and the drop 1.49% on VDD (10.5 mV) and 1.40% on VSS (9.8 mV) at 206.8 mW in the workload window, all as ECO 2.
The bench and its 24 gate-level runs include ECO 2's tests and the new one; coverage is 99.6% of lines and 99.4% of branches. The mutants are 29 of 30 and 18 of 20 caught. Sign-off names the three survivors as bit 24 of a lane 5 frame counter inverted in its carry term, the case match of ``DRAIN`` stuck at 1 in the logic of lane 6's ``bist_select``, and lane 5's ``pkt_valid`` stuck at 1 in its wake term: the counter, BIST and wake survivors of the earlier releases.
The ``rtl`` check leaves 42 of 64,846 compare points on random cycles, bits of lane 0's PRE-to-EX record as before.

.. list-table:: ECO 3 against ECO 2 in sign-off
   :header-rows: 1

   * - figure
     - ECO 2 (record 026)
     - ECO 3
   * - setup slack, func and bist at SS
     - +23.761 ps
     - +23.764 ps
   * - hold slack at FF
     - +7.575 ps
     - +7.575 ps
   * - wire length
     - 999,864 um
     - 999,862 um
   * - synthesized cells of the patched RTL (``equiv`` only)
     - 94,673
     - 94,801
   * - nets rerouted against the start layout
     - 108 (against base B)
     - 16 (against ECO 2)
   * - power in the workload window
     - 206.794 mW
     - 206.794 mW

The synthesis of ECO 3's RTL has 128 cells more than ECO 2's. It serves only ``equiv``; the layout keeps ECO 2's cells, and we did not look into the difference.

Release run
-----------

Release 1.5 is commit bb57fe4, which holds the recorded figures. We cloned it into a folder with no ``build/`` and an empty HOME, and ran ``make signoff_eco3 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8``.
It took 4,293 s (72 min, 23:27 to 00:39), with the local CI run on 4 threads beside it for its first 36 minutes, and ended as below. The lock check reads N/A in such a clone.

.. code-block:: text

   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prx_eco3: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Every other group passed as in the recorded run, ``rtl`` again with 42 of 64,846 compare points on random cycles.
The ``final.def`` files have MD5 ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0), ``e4f0be7a2714c3d393f045174a0baf2a`` (base B), ``af695161c25c6995d5971a67425fb890`` (ECO 2) and ``6c236d5b632e28afc3277fb67cf4c317`` (ECO 3, that of the recorded run). The layout picture ``runs/prx_eco3_routed.png`` is this run's ``final.png``.

Local CI
--------

A clean clone of 5dce576 ran ``.ci/run`` with an empty HOME on 4 threads, beside the recorded and release runs: 65 of 65 steps passed in 87 minutes (22:36 to 00:03; steps 5,223 s). The seven ECO 3 steps took 475 s: ``eco3-bench-released`` 1 s, ``eco3-sources`` 34 s, ``eco3-flow`` 224 s, ``eco3-routed`` 0 s, ``eco3-frozen`` 167 s, ``eco3-scan-shift`` 6 s and ``eco3-equivalence`` 43 s.
The 4-thread builds gave the same ``final.def`` MD5s as the 8-thread builds for 1.0, ECO 1, PRX-1600, base B, ECO 2 and ECO 3. The commits after 5dce576 change only figures and documents, which CI does not read.
