# Mitchella-PRX

Mitchella-PRX (`prx`) is the channelized POS/PPP receive engine of a 32-line OC-192 framer.
It takes eight 32-bit lane streams from the SONET demapper, delineates the HDLC-like frames of up to 256 paths a lane, descrambles (x^43 + 1), destuffs and checks them (CRC-16 or CRC-32, minimum and maximum length), and hands compacted 32-bit words to the packet buffer.
Each lane keeps its path contexts in two 256x128 SRAMs and takes one word every cycle without stalling. Control is an APB4 port on its own 250 MHz clock.
The block is one flat level on ASAP7 at 1.4 GHz: eight lanes, 16 SRAMs, about 106,000 placed cells on a 203.9 x 302.4 um die.

![routed layout](runs/prx_routed.png)

## Release 1.0

Release 1.0 is commit 1de4170, tagged `v1.0`. From a clean clone of it with an empty `build/`, `make signoff SIGNOFF_ARGS=--release` rebuilds the layout and ends in SIGNOFF PASS with the release bars, nothing open and the record check passing (27 of 27 figures), and the project's checks, views and power ratios pass on the same layout (run record [runs/015_release.rst](runs/015_release.rst)).
1.0 holds the RTL frozen at 119993e, the constraints, the flow to GDS with its ECO stage, the hand-off views (`make views`), the bump map, the project's checks, and the sign-off configuration with its recorded figures (run record [runs/014_signoff.rst](runs/014_signoff.rst)).

## Status

**Status: signed off and released as 1.0.** The table gives the targets against the release run of 1de4170 (record 015), whose figures equal those of the recorded whole run of the same layout (record 014). The open items below stay outside the sign-off limits.
The flow's own slack comes from `make final` in the same build.

| target (specification) | limit | measured | from |
|---|---|---|---|
| setup slack, every mode (func, shift, bist) at SS with 5% OCV and 21 ps uncertainty | 0 or more | +15.4 ps (func and bist, SS); all 54 slack items pass | sign-off `slack` |
| hold slack, every mode at FF and TT with 8 ps uncertainty | 0 or more | +8.7 ps (func, FF); +16.5 ps at TT | sign-off `slack` |
| routed setup / hold WNS (the flow's own extraction) | 0 or more | +8.0 ps / +10.0 ps | `make final` |
| core clock insertion at SS with the late derate | 380 ps | 322.4 ps | `make checks` |
| core clock skew to every register and bank clock pin | 60 ps | 22.0 ps | `make checks` |
| port registers against their mean | 30 ps | 12.0 ps | `make checks` |
| SLVT share of placed cells | 28% | 1.6% (1,724 of 106,253, clock tree only) | `make checks` |
| flip-flops behind a clock gate | 92% | 96.8% | `make checks` |
| idle standard-cell power against full load | 15% | 6.7% (4.8 of 70.6 mW) | `make power` |
| two lanes at line rate, six idle, against full load | 38% | 30.2% (21.3 of 70.6 mW) | `make power` |
| SRAM enables on cycles without a word or access | none | none on all 16 banks in the idle and partial windows | `make power` |
| static IR drop per rail at the heaviest workload's busy window | 2.4% (3% at 1.25 times) | 1.59% (VDD, 11.2 mV) and 1.46% (VSS, 10.2 mV) at 205.2 mW over the busy window, each rail fed at its 12 bumps | sign-off `ir` |
| throughput a lane | 44.8 Gb/s | 44.82 Gb/s | bench `FIGURE lane_gbps` |
| latency, input word to output word | 10 cycles | 7 cycles (largest seen in the workload run) | bench `FIGURE latency_cycles` |
| placed cells | about 106,000 (measured size, record 008) | 106,253 (sign-off count, without fill, decap and taps) | sign-off `size` |
| starting utilization, outline 3:2 with long edges west and east | 63% | 63.6%, die 203.904 x 302.400 um | floorplan report |
| router violations, opens, shorts | none | none | sign-off `routing` |
| DRC / LVS | no marker / clean | no marker outside the rules that stock blocks break (131 of 651 windows) / passes | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | proved (CI), and sign-off's `equiv` and `rtl` pass (46 of 64,846 `rtl` compare points on random cycles) | CI, sign-off |
| coverage of lines and branches | 90% | 99.6% / 99.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 27 of 30 / 19 of 20 | sign-off `mutants` |

RTL freeze: the RTL is frozen at commit 119993e. The outline is fixed at 63% starting utilization and 3:2, by the floorplan script from the synthesis of that RTL: die 203.904 x 302.400 um (61,662 um2), core 199.584 x 298.080 um (59,492 um2), nine tiles of 66.528 x 99.360 um, 63.6% at the floorplan (record 009). Later RTL changes need a reason from a report, a review or a failing test.

Power grid: M8 and M9 carry straps of both rails in turn at 5.4 um, under the 50 um bump array with VDD and VSS as a checkerboard, aligned to the die's south-west corner (specification, section Power grid; record 012).

Hand-off: `make views` writes the GDS, the LEF abstract, the netlist, the SPEF, the functional SDC and timing models at SS, TT and FF into `build/prx/views/`, and `make check_views` holds them to the routed database (see [doc/integration.rst](doc/integration.rst), which also gives the bump map, the clock entry and the power and drop figures with their workloads).

Open, outside the sign-off limits:

- Figures for the SRAMs rest on the kit's typical-only view of `fakeram_256x128`, which also has no layout, so the GDS holds it as a black box and DRC and LVS take it at its LEF pins. SRAM power is the specification's 4 mW accessed and 0.2 mW deselected (sign-off adds the SRAM's Liberty power on top), not a measurement, so power and IR drop are estimates.
- Sign-off's RTL proof rests on random cycles for some of its compare points (46 of 64,846 rest on 20,000 random cycles, bits of lane 0's PRE-to-EX record).
- Four mutants survive in the whole run of record 014: three in the carry logic of the 32-bit frame counters (bits 24 and 27, and one carry term), which no run of the bench's length reaches, and one that holds lane 5's wake term high, which changes power and a command's slot, neither seen at a port (records 010, 013 and 014). The mutants check passes with them (27 of 30 and 19 of 20).
- Scan shift enables the SRAMs (seen in the scan simulation). The specification restricts SRAM enables in functional mode only.
- DRC runs on the windows that sign-off draws, not on the whole die (131 of the die's 651 windows).
- The bench is known to work at eight lanes only, the count that the requirements fix (record 008).
- A reset pulse with no rising edge of its clock in it is not seen by the synchronizers, which have no asynchronous element; the interface notes give the least widths (two cycles of the reset's own clock).

## Using the repository

| command | needs | what it does | writes | time on 4 threads |
|---|---|---|---|---|
| `make gds final` | nothing | synthesis, floorplan, power grid, scan swap, placement, clock tree, global route, shift-mode hold, detailed route, ECO, fill, extraction, GDS, picture and clock report | `build/prx/` (logs in `logs/`, reports in `reports/`) | about 15 minutes at 8 threads (release run) |
| `make views` | builds what it lacks | the hand-off views of the routed design | `build/prx/views/` | about 2 minutes |
| `make check_views` | `make views` | holds the views to the routed database; prints a line for each item and `views: N passed, N missed` | nothing | about 20 s |
| `make checks` | `make gds final` | SLVT, gating, clock tree, scan shift and reset checks; each prints a last line that starts with `pass` or `FAIL` and its name | `build/checks/prx/` | about 2.5 minutes |
| `make power` | `make gds final` | idle, partial and full power of the routed netlist, and SRAM enables | `build/power/prx/` | about 30 minutes |
| `make bumps_check` | `make gds final` | remakes sign-off's bump feed points from the placed design and compares them with `signoff/prx.bumps.toml` | `build/prx/bumps.toml` | seconds |
| `make signoff` | nothing | all of the above, then the whole sign-off run (`SIGNOFF_ARGS=--record` or `--release` are passed on; `SIGNOFF_JOBS` sets its jobs, 4 by default) | `build/prx/signoff/` | 2 h 7 min with 8 jobs (record 015), 2 h 49 min with 4 (record 014) |
| `make ci` | nothing | the test command of CI: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the bump map, the hand-off views and their check, the ECO round on a damaged copy, early sign-off of the placed design, crossings and equivalence of the routed netlist, the floorplan, scan, clock, gating, SLVT and reset checks, and the bad cases that each project check must fail | `build/` | about 40 minutes |

`make` alone builds the GDS. `build/` is created by the first run and takes about 2.5 GB. A stage is rebuilt when the content of its inputs changes, and a run repeats exactly at a fixed `THREADS`.
`THREADS` defaults to 8 and is one of every stage's inputs, so a command run with another value rebuilds the flow from synthesis: give every command the same value (for example `make gds final THREADS=4`). The figures in this file come from builds at 8 threads.
The bench runs within sign-off (`signoff run signoff/prx.toml --only bench`).

Tools needed on the machine: the `signoff` command, which is the project's sign-off (for `make signoff` and `make ci`); OpenROAD; Verilator (for `make power`); KLayout, whose Python module the `python3` on the path must import (for `make check_views`); ImageMagick; the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, which defaults to `/opt/orfs/flow`; and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. No other environment variable is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): the hand-off views and what chip integration needs to know
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests or runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs, with a record of each run that decided something
