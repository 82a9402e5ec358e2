Whole sign-off run to SIGNOFF PASS
==================================

We cloned the repository at d4bcc9e into a folder beside a copy of the locked limits, built it with ``make gds final THREADS=4`` from an empty ``build/``, and ran ``signoff run signoff/prx.toml -j 4`` on the result (run ``whole1``).
The layout is the one of record 009: ``final.def`` and ``final.v`` are byte for byte those of the 119993e build at eight threads.
The commits after 119993e change the bench, the equivalence job, the synthesis stage hints (the netlist keeps its md5), the hand-off views and the ECO stage, which passes the routed database on unchanged.

Result
------

The first run, ``whole1``, ended as below.
We then pulled 716db24 into the same clone (the ECO stage and the CI steps for it and for the views), built it again, which left ``final.def`` and ``final.v`` unchanged, and ran ``signoff run signoff/prx.toml -j 5 --record`` (run ``whole2``, 5,481 s).
Its checks gave the same results and figures, and it wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5188 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rest of this record gives the first run.

Every check passed except ``record``, which needs a first run with ``--record`` to hold later runs to. The run took 6,609 s.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 100 s
   PASS  placement    4 of 4 items passed, 103 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  design       14 of 14 items passed, 120 s
   PASS  grid         7 of 7 items passed, 162 s
   PASS  lvs          7 of 7 items passed, 664 s
   PASS  crossings    13 of 13 items passed, 691 s
   PASS  macros       7 of 7 items passed, 914 s
   PASS  equiv        6 of 6 items passed, 917 s
   PASS  parasitics   3 of 3 items passed, 1668 s
   PASS  electrical   19 of 19 items passed, 1669 s
   PASS  slack        54 of 54 items passed, 1679 s
   PASS  corners      14 of 14 items passed, 1679 s
   PASS  power        4 of 4 items passed, 1891 s
   PASS  ir           2 of 2 items passed, 2434 s
   PASS  bench        16 of 16 items passed, 2674 s
   PASS  coverage     3 of 3 items passed, 2773 s
   PASS  routing      6 of 6 items passed, 4414 s
   PASS  gatesim      24 of 24 items passed, 4644 s
   PASS  rtl          7 of 7 items passed, 5086 s
           note: not a full proof: 53 of 64846 compare points rest on 20000 random cycles
   PASS  exceptions   3 of 3 items passed, 5439 s
   PASS  constrained  26 of 26 items passed, 5441 s
   PASS  clocks       24 of 24 items passed, 5441 s
   PASS  sdc          30 of 30 items passed, 5443 s
   PASS  drc          3 of 3 items passed, 6251 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 79445 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 6609 s
   PASS  goals        2 of 2 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for prx: run once with --record, and commit it
   SIGNOFF FAIL prx (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - worst setup slack (func, SS)
     - +15.0 ps
   * - worst hold slack (func, FF)
     - +1.9 ps
   * - core clock arrival at the registers (func, SS / TT / FF)
     - 288.7 / 225.6 / 192.4 ps
   * - power of the workload run at TT, SRAMs included
     - 98.6 mW (78.8 mW of it the SRAMs, by the specification's figures)
   * - static drop, worst rail
     - 2.12% (14.9 mV)
   * - placed cells, utilization
     - 106,201, 66.0%
   * - signal wire, vias
     - 867,030 um, 1,081,437
   * - coverage of lines / branches
     - 99.6% / 99.4%
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20

The static drop and the power rest on the specification's SRAM figures, because fakeram_256x128 has no power view of its own. Paths into the SRAMs rest on its typical-only timing view, with the 10% derate that sign-off applies to it.

DRC
---

The drc check ran the kit's deck on 131 windows and found no marker outside the 14 rules that stock blocks break too.
The classes listed in record 009 (``V*.AUX.2``, ``LIG.S.4-5``, ``M4.S.5``, ``M5.S.5``) are among those 14, so the pending row for them was removed.
The raw window reports of that earlier run also held small counts of ``GCUT.AUX.1``, ``M4.W.5``, ``M2.A.1``, ``M5.W.5``, ``V1.M2.EN.2`` and ``M3.A.1``.
Each of them lies within 0.11 um of its window's edge.
For samples of ``GCUT.AUX.1``, ``M4.W.5`` and ``M2.A.1`` we looked at the full GDS: there the shape's neighbour outside the window is present (the gate under a GCUT, the M4 wire on a via pad, the via pads around an M2 patch) and the rule is met.
Of 162 ``M4.S.2`` markers, 11 lay on window edges and the others between the router's wire at a fakeram pin and the macro's own M4 obstruction, which the kit's LEF draws 24 nm from each pin (looked at in one window, at lane 5's bank A).
None of these counted in the verdict.

Mutants
-------

Three survivors are left.
Two are in the carry logic of the 32-bit frame counters (bits 24 and 27), which no run of the bench's length reaches.
One holds lane 5's wake term high. It keeps the lane clock running and lets a path command take its slot one cycle earlier, which the interface leaves open from the APB side, so no port check can call it wrong.
The four lane-table survivors of the previous run are now caught by the table walk that the sweep runs do in one lane each.

Project checks on the same layout
---------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make checks``
     - pass: SLVT 1.6% (1,708 of 106,201 cells), 96.8% of flip-flops behind a gate, core insertion 323.4 ps with 33.3 ps of skew, port registers within 16.8 ps of their mean, 18 scan chains shift after exactly their length, no control output unknown after reset
   * - ``make power`` (TT, routed netlist, extracted wires, the bench's activity)
     - pass: idle 4.615 mW, 6.5% of full (limit 15%); partial 21.340 mW, 30.1% (limit 38%); full 70.919 mW; no SRAM enabled in the idle or partial window of a lane without words
   * - ``make views check_views``
     - pass, 12 of 12: GDS, netlist and SPEF equal to the signed-off files, LEF of the die's size with every port, a timing model at SS, TT and FF
   * - equivalence of the routed netlist with the RTL (CI)
     - pass, 47 s, with the synthesis stages as hints

The power ratios replace those of record 006, which came from the layout before the SLVT clock tree (6.1% and 29.8% then).
The equivalence job failed as it should on two damaged copies of the routed netlist: an output buffer of ``pkt_valid[0]`` made an inverter gave "not equivalent" (exit 1), and one XOR deep in a lane made an XNOR was left undecided when its 600 s were used up (exit 2), which the job also counts as a failure.

Not checked
-----------

- The rtl check's proof is not complete: 53 compare points, bits of the PRE-to-EX record in lane 0, rest on 20,000 random cycles.
- DRC ran on a fifth of the die's windows, as the check draws them.
- The SRAM timing, power and drop figures are estimates, for the reasons above.
