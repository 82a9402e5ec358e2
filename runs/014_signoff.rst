Whole recorded sign-off of the repaired layout
==============================================

Record 013 repaired the one slew miss of the first whole run on the alternating M8 and M9 grid, and ran the checks that the repair touches alone.
This record gives the whole run of that layout with ``--record``, which closes the static drop at the busy window over the 50 um checkerboard.

How it was run
--------------

On a machine set up anew, with nothing left of earlier builds, we cloned 2841222 beside a copy of the locked limits and ran ``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=4`` from an empty ``build/`` (run ``rec5``).
The flow ran at the default 8 threads.
Its ``final.def`` is byte for byte that of record 013's repaired layout (MD5 ``6a20d4991cc9c565b8dd79824cb28cd0``), so a replaced machine rebuilds the same layout from the committed files.

The flow, the hand-off views and their check, the bump map check, the project's checks and the power ratios took 26 minutes, and passed:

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

The sign-off part then took 8,012 s on four jobs, most of it in ``mutants`` and ``drc``, which ran side by side from its start.

Sign-off report
---------------

.. code-block:: text

   signoff 1.6d: prx (block, asap7); logs in build/prx/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 115 s
   PASS  design       14 of 14 items passed, 119 s
   PASS  placement    4 of 4 items passed, 120 s
   PASS  structure    7 of 7 items passed, 137 s
   PASS  grid         7 of 7 items passed, 203 s
   PASS  macros       7 of 7 items passed, 323 s
   PASS  equiv        6 of 6 items passed, 765 s
   PASS  crossings    13 of 13 items passed, 840 s
   PASS  lvs          7 of 7 items passed, 915 s
   PASS  coverage     3 of 3 items passed, 1598 s
   PASS  bench        16 of 16 items passed, 1770 s
   PASS  electrical   19 of 19 items passed, 2876 s
   PASS  parasitics   3 of 3 items passed, 2887 s
   PASS  corners      14 of 14 items passed, 2904 s
   PASS  slack        54 of 54 items passed, 2905 s
   PASS  power        4 of 4 items passed, 3505 s
           note: activity is counted from 2012.1 to 3295.8 ns of the run's 6353.17
   PASS  ir           2 of 2 items passed, 4145 s
           note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 369 points of power.sources
   PASS  routing      6 of 6 items passed, 4289 s
   PASS  gatesim      24 of 24 items passed, 5282 s
   PASS  rtl          7 of 7 items passed, 5918 s
           note: not a full proof: 46 of 64846 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 7000 s
   PASS  constrained  26 of 26 items passed, 7004 s
   PASS  clocks       24 of 24 items passed, 7004 s
   PASS  sdc          30 of 30 items passed, 7006 s
   PASS  drc          3 of 3 items passed, 7595 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 135860 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 8012 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``ir`` items read ``drop/VDD 1.5936 % (at most 2.4), 11.2 mV`` and ``drop/VSS 1.457 % (at most 2.4), 10.2 mV``, on ``205.2 mW on the run test=workload, mode func, corner TT``.
Slack: setup +15.4 ps (func and bist at SS), hold +8.7 ps (func and bist at FF) and +16.5 ps at TT; core clock latency 291.6 ps at SS in sign-off's measure, skew 20.8 ps.
Mutants: 27 of 30 caught in the whole draw and 19 of 20 in the control draw.
Sign-off wrote its figures to ``runs/signoff.csv``; against the previous file only the cell area changed (16,507.4 um2 now, 16,551.8 before, from record 013's run of ``size`` alone). We did not look into why the two runs of the same layout measure the area differently.

Static drop, before and after
-----------------------------

The issue's two causes were the power window and the bump array (record 012). Every figure is at TT over the busy window from 2012.1 to 3295.8 ns, except the first row.

.. list-table::
   :header-rows: 1

   * - run
     - grid and feed
     - power
     - VDD
     - VSS
   * - record 010, whole run
     - first grid, 24 points a rail at strap crossings, whole run averaged
     - 98.6 mW
     - 2.00%
     - 2.12%
   * - record 012, ``power,ir`` alone
     - first grid, 24 points a rail at strap crossings
     - 205.5 mW
     - 4.09%
     - 4.23%
   * - record 012, ``power,ir`` alone
     - first grid, 50 um checkerboard
     - 205.5 mW
     - 16.6%
     - 6.80%
   * - this record, whole run
     - alternating M8 and M9 straps, 50 um checkerboard, 12 bumps a rail
     - 205.2 mW
     - 1.59% (11.2 mV)
     - 1.46% (10.2 mV)

The specification's bar is 2.4% at this power (3% at 1.25 times). Of the 205.2 mW, 127.9 mW is the SRAMs: the locked 4 mW of each accessed bank and, on top, the SRAM's own Liberty power, which sign-off adds and which stays as margin.

DRC markers in the stock rules
------------------------------

Sign-off does not judge the 135,860 markers in 15 rules that stock blocks break too. We counted them by rule in ``drc/violations.txt`` of this run:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V7.M8.AUX.2
     - 65,048
   * - V4.M5.AUX.2
     - 16,236
   * - V5.M6.AUX.2
     - 13,574
   * - V6.M7.AUX.2
     - 12,518
   * - M1.S.2
     - 8,583
   * - LIG.S.4-5
     - 8,179
   * - V2.M3.AUX.2
     - 7,794
   * - M4.S.5
     - 2,894
   * - M5.S.5
     - 600
   * - V0.S.1
     - 180
   * - LIG.LISD.S.7
     - 172
   * - M4.S.3
     - 51
   * - M4.S.4
     - 19
   * - GATE.S.1
     - 11
   * - GATE.ACTIVE.S.4
     - 1

Record 010's run on the first grid had 79,445 markers in 14 rules. The growth is almost all in V7.M8.AUX.2 (6,872 then, 65,048 now), the via arrays between M7 and M8 of the denser M8 straps; the other rules hold about the same counts. GATE.S.1 is new: its 11 markers lie at x 68.94 um, y 106.6 to 106.9 um, inside the cells of one row. We read the counts and positions only, and did not change the layout for them.

Not checked, or open
--------------------

- DRC ran on 131 of the die's 651 windows.
- The rtl check's proof rests on 20,000 random cycles for 46 of its 64,846 compare points (bits of lane 0's PRE-to-EX record).
- Four mutants survive: in the whole draw, three in the carry logic of the 32-bit frame counters (lane 5's counter 2 bit 24, lane 0's counter 4 bit 27, lane 4's counter 0 carry term), which no run of the bench's length reaches; in the control draw, one that holds lane 5's wake term high, which changes power and a command's slot, neither seen at a port.
- SRAM power and timing are estimates on the typical-only view of ``fakeram_256x128``, which has no layout; DRC and LVS take it at its LEF pins.
- The release run (``--release``) of this layout is the next step; ``--release`` and ``--record`` cannot go in one run.
