ECO stage on the routed database
================================

The flow now has a stage between detailed routing and finish (``make eco``, ``flow/eco.tcl``), and finish reads its database ``8_eco.odb``.
The stage extracts the routed database and times it in func at SS and FF, and in shift at FF, where the resets and the test and APB inputs are timed as tester inputs.
Where no setup or hold slack is negative and no slew or capacitance limit is broken, ``8_eco.odb`` is a copy of ``7_route.odb`` and the report says so.
Otherwise the stage runs one incremental round: ``repair_design``, ``repair_timing -setup`` twice with a 5 ps margin, ``repair_timing -hold`` with the flow's 5 ps margin, legalization with every untouched cell locked, new wires for each net whose pins changed or moved, then ``detailed_route`` and ``global_connect``.
The round is timed again on extracted wires, and ``reports/eco.txt`` gets both sets of figures.
A round that still misses, or leaves a router marker, stops the flow and keeps its database as ``8_eco_unclosed.odb``, so that make runs the stage again.

On the damaged copy below, the first ``repair_timing -setup`` call stopped with 15 ends up to 15.1 ps short, because more slack would have cost more area than the repair allows for.
A second call closes them.

Routed design
-------------

We built ``make gds final THREADS=4`` from an empty ``build/`` in a clone with the stage in place (7 min 30 s).
On extracted wires the routed design meets every check, so the stage passed the database on unchanged:

.. code-block:: text

   Nothing misses on extracted wires: 7_route passes on unchanged.

   setup WNS (ps)                  9.6
   hold WNS (ps)                   2.1
   slew violations                   0
   capacitance violations            0

``final.def``, ``final.v`` and ``final.spef`` are byte for byte those of the build without the stage.
``final.gds`` differs only in the dates of its library and structure headers, which change with every build.
Finish reports +9.4 and +2.3 ps for the same layout, because it times after the filler cells are placed.

Damaged copy
------------

``make eco_bad_case`` copies ``7_route.odb`` into ``build/checks/cases/eco_vt_damage``, runs ``tests/cases/eco_vt_damage.tcl`` on it and then the ECO stage.
The script turns 53 LVT cells on the four worst setup paths at SS into RVT, and 126 RVT cells on the 30 worst hold paths at FF into LVT.
The flavours share footprint and pins, so the wires stay valid and only timing changes.
The target fails unless the round runs, leaves no failing end and no router marker.

.. list-table::
   :header-rows: 1

   * - figure
     - damaged copy
     - after one round
   * - setup WNS
     - -214.1 ps
     - +6.9 ps
   * - setup TNS
     - -9,708.9 ps
     - 0
   * - setup ends failing
     - 249
     - 0
   * - hold WNS
     - -2.5 ps
     - +9.8 ps
   * - hold TNS
     - -6.2 ps
     - 0
   * - hold ends failing
     - 6
     - 0
   * - slew and capacitance violations
     - 0
     - 0
   * - router markers
     - not routed again
     - 0

All 262 failing ends were repaired.
Setup repair resized 70 cells, 51 of them by threshold voltage alone, and hold repair added 1,192 buffers and resized 119 cells.
The router laid 2,749 nets anew in 8 s.
Finish then ran on the repaired copy with no router marker, no slew, capacitance or fanout violation, and +6.8 / +9.8 ps.
The whole target takes about two minutes once ``7_route.odb`` is built.

With a single ``repair_timing -setup`` call the same copy ended with 15 setup ends up to 13.9 ps short after routing.
The stage then exited with an error and left ``8_eco_unclosed.odb`` in place of ``8_eco.odb``.

Not checked
-----------

- Sign-off was not run on a database that the round changed.
- Hold repair pads every end under the 5 ps margin, so 46 ends took 1,192 buffers where six missed. A smaller margin was not tried on routed wires.
- No case breaks a slew or capacitance limit, so the round's ``repair_design`` changed nothing here.
- A router that stops on a pin without access (DRT-1231) ends the stage; nothing destroys further wires and routes again.
- A round on a database with fill was not run. Fill comes only in finish, so ``remove_fillers`` has nothing to remove.
- The full build was run at four threads only.
