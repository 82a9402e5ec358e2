Release run of 1.1
==================

Release 1.1 is commit 33a4906: ECO 1 on the 1.0 layout (record 016), with the recorded figures of ``prx_eco1`` in ``runs/signoff.csv``.

How it was run
--------------

We cloned 41184de beside a copy of the locked limits and built, from an empty ``build/`` at the default eight threads, the targets that ``make signoff`` needs before its last command: ``make eco1 eco1_views eco1_checks eco1_power`` (2,512 s, beside the recorded run of record 016).
Once record 016's figures were committed as 33a4906, the clone was fast-forwarded to it. That commit adds only ``runs/signoff.csv`` and the layout picture, so ``make eco1`` found every stage up to date, and the ECO's ``final.def`` kept its MD5 ``2574e4992836df16124833c18831e000`` (1.0: ``6a20d4991cc9c565b8dd79824cb28cd0``).
We then ran the command that ``make signoff`` runs last, ``signoff run signoff/prx_eco1.toml -j 8 --release --out build/prx_eco1/signoff``, in 4,385 s. So the release run is ``make signoff``'s work split in two calls across that fast-forward, not one call from a clean clone.

The project's checks, the views and the power ratios passed in that clone:

.. code-block:: text

   views: 12 passed, 0 missed
   pass slvt: 1724 of 106287 cells are SLVT, 1.6%, at most 28%
   pass gating: 96.8% of flops behind clock gates, at least 92%
   pass clock: core clock insertion 322.4 ps, skew 22.0 ps, port registers within 12.0 ps of their mean; APB clock insertion 112.2 ps, skew 4.6 ps
   pass scan: 18 chains shift their pattern after exactly their length
   pass scan: none of the 16 banks is enabled or written in shift
   pass x: after both resets no control output is unknown and the pkt_ fields are zero
   pass power_idle: 4.763 mW, 6.7% of full (70.643 mW), 15% allowed
   pass power_partial: 21.347 mW, 30.2% of full (70.643 mW), 38% allowed
   pass sram_idle: no SRAM of a lane without words enabled in the idle window
   pass sram_partial: no SRAM of a lane without words enabled in the partial window

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: prx_eco1 (block, asap7); logs in build/prx_eco1/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 105 s
   PASS  size         2 of 2 items passed, 106 s
   PASS  structure    7 of 7 items passed, 129 s
   PASS  grid         7 of 7 items passed, 152 s
   PASS  design       14 of 14 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  bench        16 of 16 items passed, 516 s
   PASS  crossings    13 of 13 items passed, 544 s
   PASS  frozen       6 of 6 items passed, 587 s
   PASS  macros       7 of 7 items passed, 594 s
   PASS  lvs          7 of 7 items passed, 931 s
   PASS  coverage     3 of 3 items passed, 942 s
   PASS  parasitics   3 of 3 items passed, 1041 s
   PASS  electrical   19 of 19 items passed, 1042 s
   PASS  slack        54 of 54 items passed, 1053 s
   PASS  corners      14 of 14 items passed, 1053 s
   PASS  power        4 of 4 items passed, 2106 s
   PASS  routing      6 of 6 items passed, 2376 s
   PASS  gatesim      24 of 24 items passed, 2381 s
   PASS  ir           2 of 2 items passed, 2666 s
   PASS  exceptions   3 of 3 items passed, 2880 s
   PASS  constrained  26 of 26 items passed, 2882 s
   PASS  clocks       24 of 24 items passed, 2882 s
   PASS  sdc          30 of 30 items passed, 2884 s
   PASS  drc          3 of 3 items passed, 3446 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 135865 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3788 s
   PASS  rtl          7 of 7 items passed, 4362 s
           note: not a full proof: 50 of 64846 compare points rest on 20000 random cycles
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The report's ``release`` flag is set and nothing is open. Its figures equal record 016's: setup +15.4 ps and hold +8.7 ps (FF) and +16.5 ps (TT), static drop 1.5936% (11.2 mV) on VDD and 1.457% (10.2 mV) on VSS at 205.2 mW, 29 of 30 and 18 of 20 mutants caught, and the frozen items unchanged with 34 cells added and none moved, removed or resized.

Not checked, or open
--------------------

The same as record 016: the scan bench is the only proof of the change and cannot tell ``test_scan_en`` from ``test_mode``, DRC ran on 131 of 651 windows, 50 of the ``rtl`` check's compare points rest on random cycles, three mutants survive, and the SRAM figures are estimates. No whole run of ``signoff/prx.toml`` (release 1.0) was repeated on this commit; CI runs its sources, early and crossings checks on every landing and proves the 1.0 netlist equal to the released RTL.
