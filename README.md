# Mitchella-PRX

Mitchella-PRX (`prx`) is the channelized POS/PPP receive engine of a 32-line OC-192 framer.
It takes eight 32-bit lane streams from the SONET demapper, delineates the HDLC-like frames of up to 256 paths a lane, descrambles (x^43 + 1), destuffs and checks them (CRC-16 or CRC-32, minimum and maximum length), and hands compacted 32-bit words to the packet buffer.
Each lane keeps its path contexts in two 256x128 SRAMs and takes one word every cycle without stalling. Control is an APB4 port on its own 250 MHz clock.
The block is one flat level on ASAP7 at 1.4 GHz: eight lanes, 16 SRAMs, about 107,000 placed cells on a 203.9 x 302.4 um die.

![routed layout](runs/prx_routed.png)

## Status

**Not signed off.** In the whole sign-off run on the routed design every check that had finished passed (size, placement, structure, grid, design, crossings, macros, LVS, equivalence with the synthesized netlist, parasitics, electrical, slack in every mode and corner, coverage, power, routing, bench, IR drop, and the bench on the synthesized and routed netlists, memory BIST included); the run had not finished DRC, the RTL proof, mutants and the clock, constraint and goal checks when the session's time ran out, and the DRC windows done so far hold markers (record 009). What stays open is listed below and in `signoff/pending`.
Figures come from the routed design of the RTL freeze (commit 119993e) (run record [runs/009_signoff.rst](runs/009_signoff.rst)) unless the row names another record.

| target (specification) | limit | measured | from |
|---|---|---|---|
| setup slack, every mode (func, shift, bist) at SS with 5% OCV and 21 ps uncertainty | 0 or more | met: all 54 slack items pass | sign-off `slack` |
| hold slack, every mode at FF (and TT) with 8 ps uncertainty | 0 or more | met | sign-off `slack` |
| routed setup / hold WNS (the flow's own extraction) | 0 or more | +9.4 ps / +2.3 ps | record 009 |
| core clock insertion at SS with the late derate | 380 ps | 323.4 ps | `make checks`, record 007 |
| core clock skew to every register and bank clock pin | 60 ps | 33.3 ps | `make checks` |
| port registers against their mean | 30 ps | 16.8 ps | `make checks` |
| SLVT share of placed cells | 28% | 1.6% (clock tree only) | `make checks` |
| flip-flops behind a clock gate | 92% | 96.8% | `make checks` |
| idle standard-cell power against full load | 15% | 6.1% | `make power`, record 006 (earlier layout, LVT tree) |
| two lanes at line rate, six idle, against full load | 38% | 29.8% | `make power`, record 006 (earlier layout, LVT tree) |
| SRAM enables in the idle window | none | none on all 16 banks | `make power`, record 006 |
| static IR drop per rail at the heaviest workload | 2.4% (3% at 1.25 times) | VDD 2.00%, VSS 2.12% (workload run, 24 bump points a rail) | sign-off `ir` |
| throughput a lane | 44.8 Gb/s | 44.82 Gb/s | bench `FIGURE lane_gbps` |
| latency, input word to output word | 10 cycles | 7 cycles (largest seen in the workload run) | bench `FIGURE latency_cycles` |
| placed cells | about 82,000 | 107,317 | record 008 (missed, see below) |
| starting utilization, outline 3:2 with long edges west and east | 63% | 63.6%, die 203.904 x 302.400 um | floorplan report |
| router violations, opens, shorts | none | none | sign-off `routing` |
| DRC / LVS | no marker / clean | DRC: markers in the windows checked so far (via enclosure, LIG, M4 and M5 spacing classes), run not finished / LVS passes | sign-off `drc`, `lvs` |
| coverage of lines and branches | 90% | 99.4% / 99.2% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | at least 26 of 30 / 17 of 20 | sign-off `mutants` |

RTL freeze: the RTL is frozen at commit 119993e. The outline is fixed at 63% starting utilization and 3:2, by the floorplan script from the synthesis of that RTL: die 203.904 x 302.400 um (61,662 um2), core 199.584 x 298.080 um (59,492 um2), nine tiles of 66.528 x 99.360 um, 63.6% at the floorplan (record 009). Later RTL changes need a reason from a report, a review or a failing test.

Open:

- DRC: the kit's deck finds via enclosure, LIG and M4/M5 spacing markers (record 009); not yet analysed against a stock block.
- The planned size is missed: 107,317 placed cells against about 82,000. The lane count was kept at eight, the count the framer needs, although six would come nearest the planned size (record 008). The bench is known to work at eight lanes only.
- The equivalence proof of the routed netlist against the RTL in CI is undecided within its budget (`signoff/pending`). Sign-off's own `equiv` (routed against synthesized netlist) and `rtl` checks stand for it.
- Power ratios were measured on the layout before the clock tree moved to SLVT cells (record 006) and not again.
- Figures for the SRAMs rest on the kit's typical-only view of `fakeram_256x128`, which also has no layout, so the GDS holds it as a black box and DRC and LVS take it at its LEF pins. SRAM power is the specification's 4 mW accessed and 0.2 mW deselected, not a measurement.
- Routed hold slack at FF is +2.3 ps on the flow's extraction, thin against any change of the layout.
- The hand-off views (LEF abstract and Liberty timing model) are not built yet. GDS, netlist, SPEF and SDC are.
- Scan shift enables the SRAMs (seen in the scan simulation). The specification restricts SRAM enables in functional mode only.
- A reset pulse shorter than one clock period that holds no rising edge is not seen by the synchronizers, which have no asynchronous element.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, early sign-off of the placed design, crossings and equivalence of the routed netlist, the floorplan, scan, clock, gating, SLVT and reset checks, and the bad cases that each project check must fail |
| `make gds final` | synthesis, floorplan, power grid, scan swap, placement, clock tree, global route, shift-mode hold, detailed route, fill, extraction and GDS into `build/prx/` (about 6 minutes on 8 threads) |
| `make checks`, `make power` | the project's own checks on the routed design, and the idle, partial and full power ratios |
| `make signoff` | every stage to GDS, the project's checks, then the whole sign-off run |

`build/` is created by the first run. Each stage is rebuilt when the content of its inputs changes, and a run repeats exactly at a fixed `THREADS`.

Tools needed on the machine: the `signoff` command, which is the project's sign-off; OpenROAD; Verilator; KLayout with its Python module; ImageMagick; the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`; and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and what happens where requests meet
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests or runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs, with a record of each run that decided something
