Release run of 1.0
==================

The release commit is 1de4170: the layout of record 014 with that run's figures in ``runs/signoff.csv``. A tag ``v1.0`` was put on it in the work tree, but tags do not reach the landed repository, so the release is named by its commit alone.

How it was run
--------------

We cloned 1de4170 beside a copy of the locked limits and ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` from an empty ``build/`` (run ``rel5``), with the flow at the default 8 threads.
The whole run took 7,646 s: 38 minutes for the flow, the views, the checks and the power ratios (15 minutes to the GDS and the final slew list), and 5,392 s for sign-off on eight jobs.
Its ``final.def`` is byte for byte that of record 014 (MD5 ``6a20d4991cc9c565b8dd79824cb28cd0``). The layout picture ``runs/prx_routed.png`` is this run's ``final.png``.

The project's checks, the views and the power ratios passed with the figures of record 014:

.. code-block:: text

   pass slvt: 1724 of 106253 cells are SLVT, 1.6%, at most 28%
   pass gating: 96.8% of flops behind clock gates, at least 92%
   pass clock: core clock insertion 322.4 ps, skew 22.0 ps, port registers within 12.0 ps of their mean; APB clock insertion 112.2 ps, skew 4.6 ps
   pass scan: 18 chains shift their pattern after exactly their length
   pass x: after both resets no control output is unknown and the pkt_ fields are zero
   views: 12 passed, 0 missed
   pass power_idle: 4.763 mW, 6.7% of full (70.641 mW), 15% allowed
   pass power_partial: 21.347 mW, 30.2% of full (70.641 mW), 38% allowed
   pass sram_idle: no SRAM of a lane without words enabled in the idle window
   pass sram_partial: no SRAM of a lane without words enabled in the partial window

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: prx (block, asap7); logs in build/prx/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 100 s
   PASS  size         2 of 2 items passed, 104 s
   PASS  structure    7 of 7 items passed, 127 s
   PASS  design       14 of 14 items passed, 141 s
   PASS  grid         7 of 7 items passed, 175 s
   PASS  macros       7 of 7 items passed, 250 s
   PASS  crossings    13 of 13 items passed, 425 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  bench        16 of 16 items passed, 628 s
   PASS  coverage     3 of 3 items passed, 705 s
   PASS  lvs          7 of 7 items passed, 875 s
   PASS  electrical   19 of 19 items passed, 1213 s
   PASS  parasitics   3 of 3 items passed, 1213 s
   PASS  slack        54 of 54 items passed, 1224 s
   PASS  corners      14 of 14 items passed, 1224 s
   PASS  power        4 of 4 items passed, 2338 s
           note: activity is counted from 2012.1 to 3295.8 ns of the run's 6353.17
   PASS  routing      6 of 6 items passed, 2926 s
   PASS  gatesim      24 of 24 items passed, 3163 s
   PASS  ir           2 of 2 items passed, 3217 s
   PASS  exceptions   3 of 3 items passed, 4141 s
   PASS  constrained  26 of 26 items passed, 4146 s
   PASS  clocks       24 of 24 items passed, 4146 s
   PASS  sdc          30 of 30 items passed, 4150 s
   PASS  drc          3 of 3 items passed, 4201 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 135860 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4451 s
   PASS  rtl          7 of 7 items passed, 5392 s
           note: not a full proof: 46 of 64846 compare points rest on 20000 random cycles
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report's ``release`` flag is set and nothing is open. The ``ir`` items read 1.5936% (11.2 mV) on VDD and 1.457% (10.2 mV) on VSS at 205.2 mW, and the survivors of ``mutants`` are the four of record 014. Every figure equals record 014's; the record check compared 27 of them with ``runs/signoff.csv`` and passed.

Not checked, or open
--------------------

The same as record 014: DRC on 131 of 651 windows, 46 of the rtl check's 64,846 compare points on random cycles, four surviving mutants, and SRAM figures that are estimates. The project's CI on this commit was not run on this machine before the release run; it ran when the work landed.
