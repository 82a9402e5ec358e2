Power at idle, partial and full load
====================================

We measured the standard-cell power of the routed design at the typical corner (TT) with the activity of three bench runs on the routed netlist: ``idle`` (no words on any lane), ``partial`` (lanes 6 and 7 at line rate, six lanes idle) and ``full`` (all eight lanes at line rate).
The design is the routed run of the 8e53296 RTL as it lay in ``build/pnr``, whose stage inputs match the layout scripts of 57d1454. Its ``final.v``, ``final.spef`` and ``final.def`` were copied to ``build/power/snapshot/pnr`` first, because that folder is rebuilt by later layout runs.
The command was ``make power BUILD=build/power/snapshot/pnr`` at 17f0534 (the figures were the same at c008e4b), and the report is ``build/power/pnr/power_ratio.rpt``. It took 11 min 21 s to build the simulation once, 17 to 43 s for each simulation, and about 4 min for each power run in OpenROAD.

Method
------

- The simulator builds the netlist with cell models made from the functions of the TT Liberty files, the project's latch model for every clock gate size, and the project's SRAM model. The bench holds ``test_scan_en`` and ``test_mode`` at 0.
- One instance of the netlist is named like a net (``scan_out_invert_1``), which the simulator refuses, so it is renamed in the simulated copy and named back in the activity file.
- Each run is simulated twice from a top of our own (``tests/power_top.sv``). The first run writes a SAIF file from the start of the bench's window to its end and stops there, since the simulator ignores ``$dumpoff``. The second run goes to the end of the bench and must print ``BENCH PASS``. All three passed.
- The simulator's SAIF counts toggles from ``$dumpvars`` on, but its duration and low time run from time zero. The script takes the time before the window off both.
- OpenROAD reads the TT Liberty of the RVT and LVT cells and of the SRAM, the netlist, ``constraints/func.sdc``, ``final.spef`` and the SAIF file, then runs ``report_power``. Standard-cell power is the total less the macro group.
- SRAM power is counted apart from the Liberty, at 4 mW for a bank in a cycle with its enable high and 0.2 mW otherwise.

Results
-------

.. list-table:: Standard-cell power at TT, 1.4 GHz, activity of each run's window
   :header-rows: 1

   * - run
     - window
     - sequential
     - combinational
     - clock
     - standard cells
     - SRAM, counted apart
   * - idle
     - 2,500 cycles
     - 1.211 mW
     - 1.227 mW
     - 1.881 mW
     - 4.319 mW
     - 3.20 mW
   * - partial
     - 2,000 cycles
     - 8.213 mW
     - 8.073 mW
     - 4.734 mW
     - 21.019 mW
     - 16.69 mW
   * - full
     - 2,000 cycles
     - 28.980 mW
     - 28.528 mW
     - 13.066 mW
     - 70.569 mW
     - 57.14 mW

Every one of the 425,125 cell pins took its activity from the SAIF file in each run.

.. list-table:: Ratios of standard-cell power
   :header-rows: 1

   * - ratio
     - measured
     - allowed
     - result
   * - idle / full
     - 6.1%
     - 15%
     - pass
   * - partial / full
     - 29.8%
     - 38%
     - pass

.. list-table:: SRAM enables, in the window and over the whole run
   :header-rows: 1

   * - bank
     - idle window
     - idle run
     - partial window
     - partial run
     - full window
     - full run
   * - lane 0 A / B
     - 0 / 0
     - 4,204 / 4,178
     - 0 / 0
     - 2,925 / 1,477
     - 1,900 / 1,649
     - 4,769 / 3,093
   * - lane 1 A / B
     - 0 / 0
     - 7 / 1
     - 0 / 0
     - 2,805 / 1,407
     - 1,894 / 1,655
     - 4,758 / 3,096
   * - lane 2 A / B
     - 0 / 0
     - 7 / 1
     - 0 / 0
     - 2,757 / 1,361
     - 1,886 / 1,663
     - 4,682 / 3,102
   * - lane 3 A / B
     - 0 / 0
     - 7 / 1
     - 0 / 0
     - 2,786 / 1,392
     - 1,900 / 1,648
     - 4,679 / 3,087
   * - lane 4 A / B
     - 0 / 0
     - 7 / 1
     - 0 / 0
     - 2,720 / 1,306
     - 1,891 / 1,657
     - 4,402 / 2,850
   * - lane 5 A / B
     - 0 / 0
     - 7 / 1
     - 0 / 0
     - 2,561 / 1,297
     - 1,896 / 1,652
     - 4,467 / 2,837
   * - lane 6 A / B
     - 0 / 0
     - 7 / 1
     - 1,886 / 1,663
     - 4,421 / 2,903
     - 1,881 / 1,667
     - 4,421 / 2,947
   * - lane 7 A / B
     - 0 / 0
     - 7 / 1
     - 1,908 / 1,641
     - 4,397 / 2,893
     - 1,880 / 1,668
     - 4,234 / 2,800

No bank was enabled in the idle window, which starts after configuration, and no bank of lanes 0 to 5 was enabled in the partial window.
The whole-run counts include configuration, the bench's later directed traffic and, for partial and full, its slice of the path sweep.
They exceed the bench's own prediction from the ports by 1 to 7 enables a bank in the idle run and by 2 to 22 in the other two. We have not traced where the extra enables fall outside the windows.

Caveats
-------

The SRAM model is typical-only: ``fakeram_256x128`` has one Liberty view, which is read at every corner. The standard-cell figures rest on it for the bank pin loads, and the SRAM figures rest on the assumed 4 mW an enabled cycle (the figure that sign-off adds for each bank) and 0.2 mW a deselected one, not on a measurement.

Not checked
-----------

- Glitches, because the simulation has no delays.
- Part of the parasitics of one net, ``scan_out_invert_1``. Its SPEF name is also an instance name, so OpenROAD took the net's inner nodes for pins of that instance and dropped them, with 42 warnings.
- The workload run, its power and IR drop, which sign-off measures.
- Power at any corner other than TT.
