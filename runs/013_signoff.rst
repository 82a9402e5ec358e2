Whole sign-off at the busy window, slew in the sign-off timer, release 1.0
=========================================================================

Record 012 redesigned the grid and measured the drop with runs of power and ir alone.
This record gives the whole runs on that layout, built each time by ``make signoff`` from a clean clone beside a copy of the locked limits, with an empty ``build/``.

First whole run
---------------

``make signoff SIGNOFF_ARGS=--record`` at c4ec86b (run ``rec``) built the flow, the views, the project's checks, the bump map check and the power ratios, which all passed, and then ran the whole sign-off on four jobs (6,770 s for the sign-off part).
Every check passed but one:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 1716 s
           fail slew/func/SS: 2 pins over; worst load_slew14205/A 0.3479 ns (at most 0.32), rebuffer508/A 0.3479 ns (at most 0.32)
   PASS  slack        54 of 54 items passed, 1730 s
   PASS  ir           2 of 2 items passed, 3031 s
           note: static, with ideal supplies: VDD at the 375 points of power.sources; VSS at the 369 points of power.sources
   PASS  drc          3 of 3 items passed, 6770 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 135858 markers lie in 15 rules that stock blocks break too, and are not judged

The two pins are the far loads of one net (``net321``), which a ``BUFx2`` drives through 150 um of wire (33 fF, 4.3 kohm, partly on M2) from the shared tile to lane 1's.
The flow's own report showed no slew violation.
We read the net's parasitics in both extractions: they agree within 3% once the vias get the platform's resistance, so the difference is in the timer.
On the same parasitics the router's timer reads 169 ps at those pins, and OpenROAD's timer, which sign-off uses, reads 355 ps.
No choice of delay calculator in the router's timer changed its figure.

Fix
---

- ``flow/slew_check.tcl`` times the routed design (``7_route.def``) and the final one in OpenROAD's timer at SS, after an extraction with the vias' resistance, and writes the pins over their slew or capacitance limit with their count. On the first run's layout it lists exactly sign-off's two pins, at 347.94 and 347.86 ps.
- The ECO stage reads the list of the routed design, counts its nets as misses, and gives each such net's driver the strongest buffer or inverter of its threshold voltage before its other repairs. Here ``rebuffer321`` went from ``BUFx2`` to ``BUFx6f``. The stage stops with an error where a driver is no buffer or inverter, or is already the strongest.
- The routed check (``scripts/check_routed.py``, in CI) also fails on any pin in the final design's list, and on a list without its count; its bad case gained such a pin.

The ECO round on the new layout then reported:

.. code-block:: text

   One ECO round on 7_route: 1 ends failed.
   nets over slew (sign-off timer), drivers strengthened: 1 (net321)
   hold WNS (ps)                  -1.2       10.0
   cells new               1115
   nets routed anew        2339
   router markers          0

The final design's list is empty (``violators 0``), and the flow gives setup +8.0 ps and hold +10.0 ps.

On the repaired layout (the same flow at 8 threads, in our own build folder) we ran ``signoff run signoff/prx.toml --only power,ir,slack,electrical,routing,size,placement,clocks -j 4``.
Every check that finished passed: ``electrical`` 19 of 19, ``slack`` 54 of 54 (setup +15.4 ps at SS, hold +8.7 ps at FF and +16.5 ps at TT), ``power`` (205.2 mW), ``ir`` (VDD 1.59%, VSS 1.46%), ``routing``, ``size`` and ``placement``.
We stopped it during the ``clocks`` audit, which the whole run below repeats, so it wrote no figures.
``make checks`` and ``make power`` on the same layout passed with the figures of the first run (SLVT 1.6%, gating 96.8%, insertion 322.4 ps, skew 22.0 ps, idle 6.7% and partial 30.2% of 70.641 mW).

Release run
-----------

We then cloned 7e5cadc beside a copy of the locked limits and ran ``make signoff SIGNOFF_JOBS=5 "SIGNOFF_ARGS=--record --release"`` from an empty ``build/``.
Its ``final.def`` is byte for byte that of the repaired layout above.
The flow, the views (12 of 12), the bump map check, the project's checks and the power ratios passed, with the figures above, in 35 minutes.
Sign-off itself refused the two flags together and ran nothing:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So a release needs a recorded whole run first and the release run after it, about two hours each at this size.
In the same clone we then ran ``signoff run signoff/prx.toml --only power,slack,routing,size -j 5 --record``, which renews the figures of those checks in ``runs/signoff.csv`` (power over the busy window, slack, wire length and cell counts), so that the record check of a later whole run compares against this layout.
It passed all four checks in 1,706 s and renewed six figures: power 205.207 mW (98.611 before, over the whole run), setup slack +15.4 ps, hold slack +8.7 ps and wire length 862,204 um, with period and synthesized cells unchanged.

Not done
--------

- No whole sign-off run of the repaired layout has been made yet, with or without ``--record``, so the design is not signed off as a whole at this commit, and the release run and its tag are still to come.
- The checks that ran only in the first whole run (``drc``, ``lvs``, ``rtl``, ``equiv``, ``gatesim``, ``mutants``, ``coverage``, ``crossings`` and the timing audits) ran on the layout before the driver of ``net321`` was strengthened and its nets were routed again. They passed there.
- DRC ran on 131 of the die's 651 windows, and 135,858 markers in 15 rules that stock blocks break too were not judged; record 010 had 79,445 in 14. The added rule class and count were not looked at; the many new via arrays between M7, M8 and M9 are a likely source.
- The rtl check's proof rests on 20,000 random cycles for 46 of its 64,846 compare points.
- Four mutants survived the first whole run: three in the carry logic of the frame counters and lane 5's wake term.
- The SRAM figures are estimates, as in record 010.
