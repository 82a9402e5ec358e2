# Mitchella-PRX

Mitchella-PRX (`prx`) is the channelized POS/PPP receive engine of a 32-line OC-192 framer.
It takes eight 32-bit lane streams from the SONET demapper, delineates the HDLC-like frames of up to 256 paths a lane, descrambles (x^43 + 1), destuffs and checks them (CRC-16 or CRC-32, minimum and maximum length), and hands compacted 32-bit words to the packet buffer.
Each lane keeps its path contexts in two 256x128 SRAMs and takes one word every cycle without stalling. Control is an APB4 port on its own 250 MHz clock.
The block is one flat level on ASAP7 at 1.4 GHz: eight lanes, 16 SRAMs, about 106,000 placed cells on a 203.9 x 302.4 um die.

![routed layout](runs/prx_routed.png)

## Status

**Signed off: SIGNOFF PASS.** The whole sign-off run with `--record` on the routed design of commit 716db24 passed all 28 checks that apply (every mode and corner), and wrote the figures in `runs/signoff.csv` that later runs are held to (record 010). No item is pending. What stays open below is outside the sign-off limits.
Figures come from the routed design of commits d4bcc9e and 716db24 (run record [runs/010_signoff.rst](runs/010_signoff.rst)), one layout that is byte for byte that of the RTL freeze (119993e), unless the row names another record.

| target (specification) | limit | measured | from |
|---|---|---|---|
| setup slack, every mode (func, shift, bist) at SS with 5% OCV and 21 ps uncertainty | 0 or more | +15.0 ps (func, SS); all 54 slack items pass | sign-off `slack` |
| hold slack, every mode at FF (and TT) with 8 ps uncertainty | 0 or more | +1.9 ps (func, FF) | sign-off `slack` |
| routed setup / hold WNS (the flow's own extraction) | 0 or more | +9.4 ps / +2.3 ps | record 010 |
| core clock insertion at SS with the late derate | 380 ps | 323.4 ps | `make checks` |
| core clock skew to every register and bank clock pin | 60 ps | 33.3 ps | `make checks` |
| port registers against their mean | 30 ps | 16.8 ps | `make checks` |
| SLVT share of placed cells | 28% | 1.6% (clock tree only) | `make checks` |
| flip-flops behind a clock gate | 92% | 96.8% | `make checks` |
| idle standard-cell power against full load | 15% | 6.5% (4.6 of 70.9 mW) | `make power`, record 010 |
| two lanes at line rate, six idle, against full load | 38% | 30.1% (21.3 of 70.9 mW) | `make power`, record 010 |
| SRAM enables in the idle window | none | none on all 16 banks | `make power`, record 010 |
| static IR drop per rail at the heaviest workload | 2.4% (3% at 1.25 times) | 2.12% on the worst rail (workload run, 24 bump points a rail) | sign-off `ir` |
| throughput a lane | 44.8 Gb/s | 44.82 Gb/s | bench `FIGURE lane_gbps` |
| latency, input word to output word | 10 cycles | 7 cycles (largest seen in the workload run) | bench `FIGURE latency_cycles` |
| placed cells | about 82,000 | 106,201 (sign-off count, without fill, decap and taps) | record 008 (missed, see below) |
| starting utilization, outline 3:2 with long edges west and east | 63% | 63.6%, die 203.904 x 302.400 um | floorplan report |
| router violations, opens, shorts | none | none | sign-off `routing` |
| DRC / LVS | no marker / clean | no marker outside the rules that stock blocks break (131 of 651 windows) / passes | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | proved in 47 s (CI), and sign-off's `equiv` and `rtl` pass | CI, sign-off |
| coverage of lines and branches | 90% | 99.6% / 99.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 27 of 30 / 19 of 20 | sign-off `mutants` |

RTL freeze: the RTL is frozen at commit 119993e. The outline is fixed at 63% starting utilization and 3:2, by the floorplan script from the synthesis of that RTL: die 203.904 x 302.400 um (61,662 um2), core 199.584 x 298.080 um (59,492 um2), nine tiles of 66.528 x 99.360 um, 63.6% at the floorplan (record 009). Later RTL changes need a reason from a report, a review or a failing test.

Hand-off: `make views` writes the GDS, the LEF abstract, the netlist, the SPEF, the functional SDC and timing models at SS, TT and FF into `build/prx/views/`, and `make check_views` holds them to the routed database (see [doc/integration.rst](doc/integration.rst)).

Open:

- The planned size is missed: 106,201 placed cells against about 82,000. The lane count was kept at eight, the count the framer needs, although six would come nearest the planned size (record 008). The bench is known to work at eight lanes only.
- Figures for the SRAMs rest on the kit's typical-only view of `fakeram_256x128`, which also has no layout, so the GDS holds it as a black box and DRC and LVS take it at its LEF pins. SRAM power is the specification's 4 mW accessed and 0.2 mW deselected, not a measurement, so power and IR drop are estimates.
- Hold slack at FF is +1.9 ps in sign-off, thin against any change of the layout.
- Sign-off's RTL proof rests on 20,000 random cycles for 53 of its 64,846 compare points.
- Three mutants survive: two in the high carry bits of the frame counters, which no short run reaches, and one that holds lane 5's wake term high, which changes power and a command's slot, neither seen at a port (record 010).
- Scan shift enables the SRAMs (seen in the scan simulation). The specification restricts SRAM enables in functional mode only.
- A reset pulse shorter than one clock period that holds no rising edge is not seen by the synchronizers, which have no asynchronous element.
- The ECO stage has been exercised on a damaged copy only (record 011); on the signed-off design it had nothing to repair.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command of CI: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the hand-off views and their check, the ECO round on a damaged copy, early sign-off of the placed design, crossings and equivalence of the routed netlist, the floorplan, scan, clock, gating, SLVT and reset checks, and the bad cases that each project check must fail |
| `make gds final` | synthesis, floorplan, power grid, scan swap, placement, clock tree, global route, shift-mode hold, detailed route, ECO, fill, extraction and GDS into `build/prx/` (about 7 minutes on 4 threads) |
| `make views` | the hand-off views of the routed design into `build/prx/views/` |
| `make checks`, `make power` | the project's own checks on the routed design, and the idle, partial and full power ratios |
| `make signoff` | every stage to GDS, the hand-off views, the project's checks, then the whole sign-off run |

`build/` is created by the first run. Each stage is rebuilt when the content of its inputs changes, and a run repeats exactly at a fixed `THREADS`.

Tools needed on the machine: the `signoff` command, which is the project's sign-off; OpenROAD; Verilator; KLayout with its Python module; ImageMagick; the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`; and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): the hand-off views and what chip integration needs to know
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests or runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs, with a record of each run that decided something
