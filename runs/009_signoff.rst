Whole sign-off run on the routed design
=======================================

We cloned the repository at 119993e (RTL freeze) into a folder beside a copy of the locked limits, built it with ``make gds final THREADS=8`` from an empty ``build/``, and ran ``signoff run signoff/prx.toml -j 4`` on the result.
The layout is the same file, byte for byte, as the build of 6b69d69: the change between them only rewrites how the lane tables decode the path number, and synthesis gave the same netlist.
The later commit b67c5cc fixes the outline at the values below and does not change the layout.

Layout
------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - synthesized cells
     - 95,260, of which 20,726 registers
   * - placed cells (no fill, taps or macros)
     - 107,317
   * - die, core
     - 203.904 x 302.400 um, 199.584 x 298.080 um
   * - utilization at the floorplan
     - 63.6%
   * - routed setup / hold WNS, the flow's extraction
     - +9.4 ps at SS / +2.3 ps at FF
   * - core clock insertion, skew, port registers against their mean (SS, derated)
     - 290.2 to 323.4 ps, 33.3 ps, 16.8 ps
   * - router markers, slew, capacitance and fanout violations
     - 0, 0

Sign-off
--------

These checks had passed when this record was written:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  structure    7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  crossings    13 of 13 items passed
   PASS  macros       7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  corners      14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  power        4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed

Static drop at the workload's power, fed at 24 bump points a rail: VDD 2.00% and VSS 2.12% of the supply, against 2.4% (3% at 1.25 times the workload).
The gate-level runs include the BIST run with a stuck bit planted in lane 5 bank B, on the synthesized and on the routed netlist, from three random starts and from all ones, with an SRAM model that writes as the memory does.
The run had not finished when the session's time ran out, so this record has no verdict. Still running were ``drc`` (75 of 131 windows done), ``rtl``, ``mutants``, ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``goals`` and ``record``.
The finished DRC windows already hold markers, so ``drc`` will fail. By count they are ``V5.M6.AUX.2`` (13,310), ``V4.M5.AUX.2`` (12,738), ``V6.M7.AUX.2`` (8,526), ``LIG.S.4-5`` (6,510), ``V2.M3.AUX.2`` (6,354), ``V7.M8.AUX.2`` (5,789), ``M4.S.5`` (3,374) and ``M5.S.5`` (712). Whether a stock ASAP7 block shows the same classes was not checked.
In CI the sources step (lock, design, bench, mutants, coverage) and the early run (sdc, constrained, exceptions) passed on 6b69d69, and the project's clock check covers insertion, skew and port registers.
Frozen, rebuilt and antenna had nothing to judge (no [frozen] table, no committed views, no antenna rules in the kit).

The first whole run on this flow (on the layout of 6b69d69, before two fixes) read the design into the RTL check with 35 GB and was stopped by the machine's memory. The lane tables decoded their group and entry with signed integer division and modulo, which the check's reader built as 4,096 dividers. With bit fields the same read takes 41 s and 1 GB (119993e).
That run also failed LVS on every cell of a flipped row: the GDS merge had read the DEF without the cell LEFs, so each cell in an FS row was mirrored about its DEF point and landed one row low (fixed in e8022ed).

Project checks on the same layout
---------------------------------

``make checks`` on the same layout passed: SLVT 1.6% (1,708 of 106,201 cells, all in the clock tree), 96.8% of flip-flops behind a gate (clk 97.1%, apb_pclk 76.2%), core clock insertion 323.4 ps with 33.3 ps of skew, all 18 scan chains shifting after exactly their length, and no control output unknown after reset.

Not checked
-----------

- Power ratios were not measured again on this layout (record 006 has them for the layout before the SLVT tree).
- The equivalence proof of the routed netlist against the RTL with the project's own job was undecided after its 1500 s budget (480 RTL registers without a partner), and stays open in ``signoff/pending``.
