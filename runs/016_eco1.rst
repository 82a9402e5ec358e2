ECO 1: no bank enable in scan shift
====================================

Release 1.0 enabled the context banks at random while the scan chains shifted. Each bank gate takes ``test_scan_en`` on its test enable, so every bank is clocked in shift, and ``ce_in`` and ``we_in`` followed whatever the chains held.
All 16 banks were read and written for the whole shift, which lost the contexts and cost the tester the banks' access power on every shift cycle.
This record covers the change, made as an ECO on the released layout, and the sign-off of the result as ``prx_eco1``.

Cause and fix
-------------

A bank is enabled by TAG for a word, a command or a write-back, or by the BIST engine through the multiplexer in front of the bank.
On the 1.0 netlist the enable pins are fed by the live-bank and path-enable lookups, and the pins had 26.4 to 80.7 ps of setup slack at SS in OpenROAD's timer on sign-off's extraction (15.0 to 65.3 ps on the flow's own), so a gate in front of each pin would have cost most of that.
We put ``test_scan_en`` where it is early instead:

- Each lane's TAG stage is held in reset while ``test_scan_en`` is high (``rst_unit[1] | test_scan_en`` in the RTL). TAG's reset copy is a flip-flop with 149 ps or more of setup slack through it in every lane, and it is a factor of every read and write that TAG requests.
- The BIST engine's access and write are held low at the bank multiplexer (``bist_access & ~test_scan_en``). Both come from flip-flops of the engine.

The RTL change is ``eco/rtl.patch``. Functional, capture and BIST behaviour are unchanged, since ``test_scan_en`` is low in all three.

The layout change is ``flow/eco1.tcl``, run on a copy of the released ``final.odb``. For each lane it finds the three source flip-flops by name, follows each one's output net to the loads that the change must reach, and puts one gate in front of them:

- Scan links stay on the source net. Where a repeater carries a scan link and also feeds logic, the gate goes behind the repeater, on its logic loads.
- For the BIST engine only loads whose logic ends at the lane's bank enables and bank gate enables are moved. Its own registers (the compare flag and the hold path of the access flip-flop) keep the ungated signal, as in the RTL.
- A net that must be 1 in shift gets an OR gate with ``test_scan_en``, one that must be 0 an AND gate with its complement. One inverter a lane gives the complement. ``test_scan_en`` is taken from the nearest net of its buffer tree.

That gives 34 cells: eight inverters, eight TAG reset gates and 18 BIST gates. Lanes 5 and 6 need a fourth gate, because there the engine's write (lane 5) or access (lane 6) reaches bank logic both before and behind a repeater that also feeds the engine's own registers.
The fillers are taken out, the added cells are placed at the centre of their loads and legalized with every start cell locked, the 71 nets that they touch lose their wires and are routed again, and the fill goes back in at the finish step.
The script then times the result on extracted wires in ``func`` at SS and FF, ``shift`` at FF and ``bist`` at SS. Its closing step would size up an added cell on a failing path, and it stops on a miss through no added cell. No end failed, so it changed nothing.

Figures
-------

.. code-block:: text

   ECO 1 on the released layout (start.odb)

   scene      setup before  setup after  hold before   hold after
   SS                  8.0          8.2         28.8         28.8
   FF                182.0        182.0         10.0         10.0
   shift_FF         2505.6       2506.6         10.0         10.0
   bist_SS             8.0          8.2         28.8         28.8

   cells added             34
   cells removed           0
   cells resized           0
   cells moved             0
   added cells resized     0
   nets routed anew        71
   router markers          0
   ends failing            0

These are the flow's own figures in ps. On the 32 enable pins the setup slack changed by 0 to +0.4 ps and the hold slack by -0.1 to +13.9 ps. In OpenROAD's timer on sign-off's extraction the worst setup slack stays at +15.4 ps, and the pins changed by -0.3 to +0.1 ps of setup and -0.3 to +29.1 ps of hold.

The scan testbench now counts each bank's enables and writes over the whole shift (1,357 shifts, every chain) and fails on any:

.. list-table::
   :header-rows: 1

   * - netlist
     - bank enables (of which unknown)
     - bank writes (of which unknown)
     - bank power at the 200 MHz shift clock
   * - 1.0
     - 13,861 (11,090)
     - 13,811 (11,044)
     - 6.00 mW with an unknown enable counted as an access, 1.57 mW counting only known ones
   * - ECO 1
     - 0 (0)
     - 0 (0)
     - 0.457 mW, every bank deselected

The power counts 4 mW for a bank accessed and 0.2 mW deselected at 1.4 GHz, scaled to 200 MHz. Once the chains are full, the 1.0 banks were enabled on about 26% of shift cycles. Every chain still shifts its pattern after exactly its length.

Local CI
--------

A local run of ``.ci/run`` on a clean clone of b1d51cd, at CI's four threads, passed 30 of 30 steps in 4,118 s on a machine that also ran the whole sign-off below. The ECO's seven steps took 928 s of that: the ECO's synthesis, script, finish and GDS 431 s, the design and bench checks of the patched sources 105 s, ``frozen`` 301 s, the patched scan bench on both netlists 25 s and the equivalence proof 65 s.
Its four-thread build gave the same 1.0 ``final.def`` as the eight-thread release (MD5 ``6a20d4991cc9c565b8dd79824cb28cd0``) and the same ECO ``final.def`` (MD5 ``2574e4992836df16124833c18831e000``), so here CI checks the release's own layouts.

Recorded whole sign-off
-----------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on a clean clone of b1d51cd with an empty ``build/``, at the default eight threads, in 7,503 s: about 40 minutes for 1.0, the ECO, their views, checks and power, and 4,912 s for sign-off.
The 1.0 ``final.def`` is byte for byte the release's, and the ECO's is the one above. Every project check passed on the ECO's layout (SLVT 1.6%, gating 96.8%, insertion 322.4 ps, skew 22.0 ps, all 18 chains and no bank enable in shift, no unknown control output after reset, views 12 of 12, idle 6.7% and partial 30.2% of full load).

.. code-block:: text

   signoff 1.6d: prx_eco1 (block, asap7); logs in build/prx_eco1/signoff
   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 116 s
   PASS  size         2 of 2 items passed, 123 s
   PASS  structure    7 of 7 items passed, 143 s
   PASS  grid         7 of 7 items passed, 174 s
   PASS  design       14 of 14 items passed, 208 s
   PASS  bench        16 of 16 items passed, 353 s
   PASS  coverage     3 of 3 items passed, 588 s
   PASS  frozen       6 of 6 items passed, 609 s
   PASS  crossings    13 of 13 items passed, 672 s
   PASS  macros       7 of 7 items passed, 709 s
   PASS  equiv        6 of 6 items passed, 888 s
           note: compared only with test_scan_en = 0
   PASS  lvs          7 of 7 items passed, 967 s
   PASS  electrical   19 of 19 items passed, 1099 s
   PASS  parasitics   3 of 3 items passed, 1106 s
   PASS  corners      14 of 14 items passed, 1118 s
   PASS  slack        54 of 54 items passed, 1118 s
   PASS  power        4 of 4 items passed, 1579 s
   PASS  ir           2 of 2 items passed, 2190 s
   PASS  gatesim      24 of 24 items passed, 2490 s
   PASS  routing      6 of 6 items passed, 2594 s
   PASS  exceptions   3 of 3 items passed, 3400 s
   PASS  constrained  26 of 26 items passed, 3404 s
   PASS  clocks       24 of 24 items passed, 3404 s
   PASS  sdc          30 of 30 items passed, 3406 s
   PASS  drc          3 of 3 items passed, 3738 s
           note: the deck ran on 131 of the die's 651 windows; --seed draws others
           note: 135865 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4119 s
   PASS  rtl          7 of 7 items passed, 4912 s
           note: not a full proof: 50 of 64846 compare points rest on 20000 random cycles
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prx_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures against the 1.0 ``final.def``: ports, placement, pins, pin order, outline and clock tree 0 changes each; ``cells_added`` 34, ``cells_moved`` 0, ``cells_removed`` 0, ``cells_resized`` 0, ``nets_rerouted`` 71. The goals hold the first three at 34, 0 and 0.

.. list-table:: 1.0 (record 014) against ECO 1 (this run)
   :header-rows: 1

   * - figure
     - 1.0
     - ECO 1
   * - setup slack, func and bist at SS
     - +15.4 ps
     - +15.4 ps
   * - hold slack, func at FF / TT
     - +8.7 / +16.5 ps
     - +8.7 / +16.5 ps
   * - static drop VDD / VSS at the busy window
     - 1.59% / 1.46%
     - 1.59% / 1.46%
   * - power over the busy window
     - 205.2 mW
     - 205.2 mW
   * - cell area
     - 16,507.4 um2
     - 16,510 um2
   * - wire length
     - 862,204 um
     - 862,445 um
   * - synthesized cells
     - 95,244
     - 95,132
   * - mutants caught, all / control
     - 27 of 30 / 19 of 20
     - 29 of 30 / 18 of 20
   * - bank enables / writes in scan shift
     - 13,861 / 13,811
     - 0 / 0

The patched RTL synthesizes to 95,132 cells, 112 fewer than the released RTL. That netlist serves only ``equiv``, and the layout keeps the 1.0 cells; we did not look into the difference. The mutants draw moved with the patched RTL. Its survivors are a frame counter's bit 24 in its carry term and lane 5's wake term, both of kinds that record 014 lists, and a new one that holds lane 6's BIST table clear high from the RUN state to the end of BIST (README, open items).

Not checked, or open
--------------------

``equiv`` and ``rtl`` hold ``test_scan_en`` low, so only the scan bench sees the change. That bench holds ``test_mode`` high with ``test_scan_en``, so it cannot tell the two apart, and it simulates no capture cycle. DRC ran on 131 of 651 windows. 50 of the ``rtl`` check's compare points rest on random cycles. The SRAM figures are estimates.
