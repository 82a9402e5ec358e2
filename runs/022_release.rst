Release run of 1.2 (PRX-1600)
=============================

Release 1.2 is commit 3bb2777: the speed grade PRX-1600 (run records 020 and 021), with the recorded figures of ``prx_1600`` in ``runs/signoff.csv``.
Releases 1.0 and 1.1 are unchanged in it.

How it was run
--------------

We cloned 3bb2777 beside a copy of the locked limits, with no ``build/`` folder, and ran one command at the default eight threads:

.. code-block:: text

   make signoff_1600 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8

It took 3,532 s (58 min 52 s), beside the local CI run of run record 021, and at most 16.7 GB of memory.
From the file times: 1.0 to its ``final.def`` in 4 min, the ECO's sources, then PRX-1600 from synthesis to its ``final.def`` in 6.5 min, its views by 14:22, its checks and power runs by 14:33 (10 min, mostly the power runs' simulator build of 362 s), and the sign-off run in 2,123 s.
The ``final.def`` files have MD5 ``6a20d4991cc9c565b8dd79824cb28cd0`` (1.0, the released one) and ``ad1adc5b71d1201c0e7b45fcdff9bdc3`` (PRX-1600, that of run records 020 and 021).
The project's checks, the views and the power ratios of that clone are listed in run record 021.
The layout picture ``runs/prx_1600_routed.png`` is this run's ``final.png``.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: prx_1600 (block, asap7); logs in build/prx_1600/signoff
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 59 s
           note: the design has 96549 of the 212000 cells planned
   PASS  structure    7 of 7 items passed, 77 s
   PASS  grid         7 of 7 items passed, 79 s
   PASS  design       14 of 14 items passed, 136 s
   PASS  frozen       7 of 7 items passed, 240 s
   PASS  equiv        6 of 6 items passed, 254 s
           note: compared only with test_scan_en = 0
   PASS  macros       7 of 7 items passed, 272 s
   PASS  bench        16 of 16 items passed, 297 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  crossings    13 of 13 items passed, 367 s
   PASS  lvs          7 of 7 items passed, 434 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   19 of 19 items passed, 472 s
   PASS  slack        54 of 54 items passed, 478 s
           note: paths that touch fakeram_256x128 are estimates: the timing views are typical only
   PASS  corners      14 of 14 items passed, 478 s
   PASS  power        4 of 4 items passed, 1085 s
   PASS  routing      6 of 6 items passed, 1343 s
   PASS  gatesim      24 of 24 items passed, 1429 s
   PASS  ir           2 of 2 items passed, 1507 s
   PASS  exceptions   3 of 3 items passed, 1508 s
   PASS  constrained  26 of 26 items passed, 1509 s
   PASS  clocks       24 of 24 items passed, 1509 s
   PASS  sdc          30 of 30 items passed, 1510 s
   PASS  drc          3 of 3 items passed, 1769 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 139794 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2043 s
   PASS  rtl          7 of 7 items passed, 2106 s
           note: not a full proof: 40 of 64846 compare points rest on 20000 random cycles
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS prx_1600: 30 passed; not applicable: antenna, rebuilt, levels, faults

Some notes are left out above; the report keeps them all.
The report's ``release`` flag is set and nothing is open.
The record check held the 25 recorded figures to the rows of run record 021's recorded run and found none missing.

Figures of the report (``report.json``):

.. code-block:: text

   setup_slack_ns      0.014927  (func and bist at SS; TT 0.106536, FF 0.136363; shift 2.043 at SS)
   hold_slack_ns       0.007461  (every mode at FF; TT 0.014401, SS 0.022804)
   clock_latency_ns    0.302284  (goal 0.2716 to 0.3116)
   clock_skew_ns       0.025609, port_skew_ns 0.012956, clock_slew_ps 34.6
   ir drop             VDD 1.6763 % (11.7 mV), VSS 1.8951 % (13.3 mV), at most 2.4, at 238.188 mW
   bench_lane_gbps     51.2, bench_latency_cycles 7
   lines / branches    99.59 % / 99.43 %
   mutants             29 of 30 caught (96.7 %), control 18 of 20 (90 %)
   placed_cells        112380, synth_cells 97188, logic_cells 96549, registers 20726
   utilisation_pct     66.97, die 203.904 x 302.400 um
   router_violations   0, drc_violations 0

The mutants that survive are those of release 1.1 (run record 018): bit 24 of a frame counter's carry term inverted, lane 5's wake term held high, and lane 6's BIST table clear held high.
Sign-off's clock latency (302.3 ps) is its own measure at SS; the project's clock check gives 338.4 ps of insertion with the late derate (run record 021).

Not checked, or open
--------------------

As listed in run record 021. No whole run of ``signoff/prx.toml`` or ``signoff/prx_eco1.toml`` was repeated on this commit: their layouts rebuilt with the released MD5s (run record 021), and CI runs their source, early, crossings, frozen and equivalence steps on every landing.
