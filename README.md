# Mitchella-PRX

Mitchella-PRX (`prx`) is the channelized POS/PPP receive engine of a 32-line OC-192 framer.
It takes eight 32-bit lane streams from the SONET demapper, delineates the HDLC-like frames of up to 256 paths a lane, descrambles (x^43 + 1), destuffs and checks them (CRC-16 or CRC-32, minimum and maximum length), and hands compacted 32-bit words to the packet buffer.
Each lane keeps its path contexts in two 256x128 SRAMs and takes one word every cycle without stalling. Control is an APB4 port on its own 250 MHz clock.
The block is one flat level on ASAP7 at 1.4 GHz: eight lanes, 16 SRAMs, about 106,000 placed cells on a 203.9 x 302.4 um die.

![routed layout](runs/prx_eco1_routed.png)

## Releases

| release | commit | what it holds | run records |
|---|---|---|---|
| 1.0 | 1de4170 | the RTL frozen at 119993e, the constraints, the flow to GDS with its ECO stage, the hand-off views, the bump map, the project's checks and the sign-off configuration `signoff/prx.toml` with its recorded figures | [014](runs/014_signoff.rst) (recorded whole run), [015](runs/015_release.rst) (release run) |
| 1.1 | 33a4906 | ECO 1 on the 1.0 layout: no bank is enabled or written in scan shift. The released RTL, bench and scripts are unchanged; the RTL and scan bench changes are patches in `eco/`, the layout change is `flow/eco1.tcl` on a copy of the 1.0 database, and `signoff/prx_eco1.toml` signs it off | [016](runs/016_eco1.rst) (the ECO and its recorded whole run), [017](runs/017_release.rst) (release run) |

Releases are named by commit: tags do not reach the landed repository, so the tag `v1.0` that record 015 once named is not on `main`.
From a clean clone of a release's commit with an empty `build/`, `make signoff SIGNOFF_ARGS=--release` rebuilds its layout and runs its whole sign-off. At 1.1 that rebuilds the 1.0 database first (`build/prx/`, `final.def` MD5 `6a20d4991cc9c565b8dd79824cb28cd0` at 8 threads), then the ECO (`build/prx_eco1/`), and judges the ECO's layout; `make signoff_released` judges the 1.0 layout with `signoff/prx.toml`, which stays in the project (its last whole run is record 015, and CI runs its source, early and crossings checks). Record 017 made the 1.1 release run as `make signoff`'s two halves in one clone, across a fast-forward that added only the recorded figures.

## Status

**Status: release 1.1 signed off.** The release run of 33a4906 gives SIGNOFF PASS for `prx_eco1` with the release bars, nothing open and the record check passing (27 of 27 figures, record 017), and the project's checks, views and power ratios pass on the same layout. The table gives the targets against that run and the recorded whole run of the same layout (record 016), whose figures it equals. The open items below stay outside the sign-off limits.

| target (specification) | limit | measured | from |
|---|---|---|---|
| setup slack, every mode (func, shift, bist) at SS with 5% OCV and 21 ps uncertainty | 0 or more | +15.4 ps (func and bist, SS); all 54 slack items pass | sign-off `slack` |
| hold slack, every mode at FF and TT with 8 ps uncertainty | 0 or more | +8.7 ps (func, FF); +16.5 ps at TT | sign-off `slack` |
| routed setup / hold WNS (the flow's own extraction) | 0 or more | +8.0 ps / +10.0 ps | ECO's `final_timing.txt` |
| core clock insertion at SS with the late derate | 380 ps | 322.4 ps | `make eco1_checks` |
| core clock skew to every register and bank clock pin | 60 ps | 22.0 ps | `make eco1_checks` |
| port registers against their mean | 30 ps | 12.0 ps | `make eco1_checks` |
| SLVT share of placed cells | 28% | 1.6% (1,724 of 106,287, clock tree only) | `make eco1_checks` |
| flip-flops behind a clock gate | 92% | 96.8% | `make eco1_checks` |
| idle standard-cell power against full load | 15% | 6.7% (4.763 of 70.643 mW) | `make eco1_power` |
| two lanes at line rate, six idle, against full load | 38% | 30.2% (21.347 of 70.643 mW) | `make eco1_power` |
| SRAM enables on cycles without a word or access (functional mode) | none | none on all 16 banks in the idle and partial windows | `make eco1_power` |
| clock edges from the gates of a lane without words (idle and partial windows) | none | none from the 360 gates of the idle window and the 270 of lanes 0 to 5 in the partial window (ddc58d8, record 018) | `make eco1_power` |
| bank enables and writes in scan shift (ECO 1) | none | none on all 16 banks over 1,357 shifts of every chain (1.0: 13,861 enables and 13,811 writes) | `make eco1_checks` (scan) |
| static IR drop per rail at the heaviest workload's busy window | 2.4% (3% at 1.25 times) | 1.59% (VDD, 11.2 mV) and 1.46% (VSS, 10.2 mV) at 205.2 mW over the busy window, each rail fed at its 12 bumps | sign-off `ir` |
| throughput a lane | 44.8 Gb/s | 44.82 Gb/s | bench `FIGURE lane_gbps` |
| latency, input word to output word | 10 cycles | 7 cycles (largest seen in the workload run) | bench `FIGURE latency_cycles` |
| placed cells | about 106,000 (measured size, record 008) | 106,287 (106,253 of 1.0 and the ECO's 34, without fill, decap and taps) | `make eco1_checks` (SLVT count) |
| ECO 1 against the 1.0 database | 34 cells added, none moved or removed | 34 added, 0 moved, 0 removed, 0 resized, 71 nets routed anew; ports, placement, pins, pin order, outline and clock tree unchanged | sign-off `frozen`, `goals` |
| starting utilization, outline 3:2 with long edges west and east | 63% | 63.6%, die 203.904 x 302.400 um | floorplan report |
| router violations, opens, shorts | none | none | sign-off `routing` |
| DRC / LVS | no marker / clean | no marker outside the rules that stock blocks break (131 of 651 windows) / passes | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | proved against the patched RTL (CI), and sign-off's `equiv` and `rtl` pass (50 of 64,846 `rtl` compare points on random cycles) | CI, sign-off |
| coverage of lines and branches | 90% | 99.6% / 99.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 18 of 20, again with the bench of ddc58d8 (record 018); 1.0: 27 of 30 / 19 of 20 | sign-off `mutants` |

RTL freeze: the RTL is frozen at commit 119993e. Release 1.1 changes it only through `eco/rtl.patch`, which make applies to a copy. The outline is fixed at 63% starting utilization and 3:2: die 203.904 x 302.400 um (61,662 um2), core 199.584 x 298.080 um (59,492 um2), nine tiles of 66.528 x 99.360 um, 63.6% at the floorplan (record 009).

Power grid: M8 and M9 carry straps of both rails in turn at 5.4 um, under the 50 um bump array with VDD and VSS as a checkerboard, aligned to the die's south-west corner (specification, section Power grid; record 012).

Hand-off: `make eco1_views` writes the GDS, the LEF abstract, the netlist, the SPEF, the functional SDC and timing models at SS, TT and FF of release 1.1 into `build/prx_eco1/views/` and holds them to its routed database (`make views` does the same for 1.0 in `build/prx/views/`). [doc/integration.rst](doc/integration.rst) also gives the bump map, the clock entry and the power and drop figures with their workloads.

Open, outside the sign-off limits:

- Figures for the SRAMs rest on the kit's typical-only view of `fakeram_256x128`, which also has no layout, so the GDS holds it as a black box and DRC and LVS take it at its LEF pins. SRAM power is the specification's 4 mW accessed and 0.2 mW deselected (sign-off adds the SRAM's Liberty power on top), not a measurement, so power and IR drop are estimates.
- Sign-off's `equiv` and `rtl` compare with `test_scan_en` held low, so they cannot see ECO 1. Its proof is the scan testbench, which holds `test_mode` and `test_scan_en` high together: it cannot tell a gate on `test_scan_en` from one on `test_mode`, and capture cycles and the change from shift to capture are not simulated. The banks are still clocked in shift (their gates take `test_scan_en` as test enable), with their enables low.
- Sign-off's RTL proof rests on random cycles for some of its compare points (50 of 64,846 on 20,000 random cycles, bits of lane 0's PRE-to-EX record).
- Mutants that survive (record 018, both configurations run again with the bench of ddc58d8). In 1.1 three of 50: bit 24 of a frame counter's carry term inverted, lane 5's wake term held high, and lane 6's BIST table clear held high from RUN until BIST ends. In 1.0 four of 50: the same counter mutant, two more in counter carries (bits 25 and 28 on), and the wake term. No bench run can catch them. The counter mutants act only after 2^24 or more counted frames, at least 8.4 million cycles against the bench's 40 s, and the counters are cleared by reset and read-only, while sign-off fails a bench that reaches inside the design. The wake mutant keeps the lane clock running in idle, which no port shows, so the gating rule is held by `make power` on the routed netlist instead (no gate of a lane without words passes an edge in the idle and partial windows). The BIST clear is never met by a table write, because words and commands wait for `bist_active` to fall, which it does on the clear's own edge.
- DRC runs on the windows that sign-off draws, not on the whole die (131 of the die's 651 windows).
- The bench is known to work at eight lanes only, the count that the requirements fix (record 008).
- The 1.6 GHz speed grade (PRX-1600): the bench runs at 625 ps (below), and its lock, layout and sign-off are not started. Of the speed grade's review findings, S3, S4 and S6 (the bench) are covered, and S1, S2, S5 and S7 stay open until its layout exists (`doc/design_review.rst`). At 625 ps the bench has run on the 1.1 netlists without delays (24 of 24 gate-level runs pass), not on a layout timed for that period.
- A reset pulse with no rising edge of its clock in it is not seen by the synchronizers, which have no asynchronous element; the interface notes give the least widths (two cycles of the reset's own clock).

## Testbench

The bench (`tb/prx_tb.sv`) takes the core clock's period from `+period_ns`, rounds it to whole picoseconds and splits it into two whole phases (312 ps low and 313 ps high at 625 ps), so every falling edge lies at an exact multiple of the period.
Line traffic carries, in every nine cycles, the whole number of words nearest the line's 39.81 Gb/s at that period: 8 at 714 ps and 7 at 625 ps.
Window times are printed as cycle counts times the period, to the picosecond.
At 714 ps every run gives the released cycle counts and windows, except that the full and partial power windows now open on a falling edge, one cycle later than before, which makes the full run 28 cycles longer (record 018).
`make bench_period` runs the twelve runs on the 1.1 RTL at 625 ps through sign-off's bench check, where all pass, and holds the power windows to whole cycles (CI step `bench-625`).

## Using the repository

| command | needs | what it does | writes | time on 4 threads |
|---|---|---|---|---|
| `make gds final` | nothing | release 1.0: synthesis, floorplan, power grid, scan swap, placement, clock tree, global route, shift-mode hold, detailed route, ECO, fill, extraction, GDS, picture and clock report | `build/prx/` (logs in `logs/`, reports in `reports/`) | about 15 minutes at 8 threads (release run) |
| `make views` | builds what it lacks | the hand-off views of the routed design | `build/prx/views/` | about 2 minutes |
| `make check_views` | `make views` | holds the views to the routed database; prints a line for each item and `views: N passed, N missed` | nothing | about 20 s |
| `make checks` | `make gds final` | SLVT, gating, clock tree, scan shift and reset checks; each prints a last line that starts with `pass` or `FAIL` and its name | `build/checks/prx/` | about 2.5 minutes |
| `make power` | `make gds final` | idle, partial and full power of the routed netlist, and SRAM enables | `build/power/prx/` | about 30 minutes |
| `make bumps_check` | `make gds final` | remakes sign-off's bump feed points from the placed design and compares them with `signoff/prx.bumps.toml` | `build/prx/bumps.toml` | seconds |
| `make eco1` | builds what it lacks | ECO 1: patches copies of the RTL and scan bench, synthesizes the patched RTL, changes a copy of the 1.0 database with `flow/eco1.tcl`, then fill, extraction, GDS, picture and clock report of the ECO's layout; `reports/eco1.txt` gives the cells added, removed, resized and moved, the nets routed anew and the slack before and after | `build/prx_eco1/` | about 7 minutes at 8 threads once 1.0 is built |
| `make eco1_views`, `make eco1_checks`, `make eco1_power` | `make eco1` | the views and their check, the project's checks (the scan check with the bench that counts bank enables) and the power ratios of the ECO's layout | `build/prx_eco1/views/`, `build/checks/prx_eco1/`, `build/power/prx_eco1/` | about 2, 3 and 30 minutes |
| `make eco1_scan_released` | `make eco1_src final` | the bank-counting scan bench on the 1.0 netlist, which must fail | `build/checks/cases/` | seconds |
| `make eco1_equivalence` | `make eco1` | proves the ECO's routed netlist equal to the patched RTL, scan held off | `build/prx_eco1/equivalence/` | about a minute |
| `make bench_period` | `make eco1_src` (made by it) | the twelve bench runs at `BENCH_PERIOD` (0.625 by default) on the design of `BENCH_CONFIG` (`signoff/prx_eco1.toml` by default) through sign-off's bench check, their `CLOCK`, `LINE` and `FIGURE` lines, then the power windows against whole cycles; `BENCH_CHECKS=bench,gatesim` also runs them on the netlists of the built layout | `build/bench/` | about 3 minutes, 12 with gatesim |
| `make signoff` | nothing | 1.0 and ECO 1 with their views, checks and power, then the whole sign-off run of `signoff/prx_eco1.toml` (`SIGNOFF_ARGS=--record` or `--release` are passed on; `SIGNOFF_JOBS` sets its jobs, 4 by default) | `build/prx_eco1/signoff/` | 2 h 5 min with 8 jobs (record 016) |
| `make signoff_released` | nothing | the same for the 1.0 layout with `signoff/prx.toml` | `build/prx/signoff/` | 2 h 7 min with 8 jobs (record 015) |
| `make ci` | nothing | the test command of CI: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the bump map, the hand-off views and their check, the ECO round on a damaged copy, early sign-off of the placed design, crossings and equivalence of the routed netlist, the floorplan, scan, clock, gating, SLVT and reset checks, the bad cases that each project check must fail, ECO 1 on the layout of the same run (its sources, frozen items, routed figures, scan bench on both netlists and equivalence), and the bench at 625 ps on the 1.1 RTL | `build/` | about 65 minutes (3,912 s in record 018, on a machine shared with other runs) |

`make` alone builds the GDS. `build/` is created by the first run and takes about 2.5 GB. A stage is rebuilt when the content of its inputs changes, and a run repeats exactly at a fixed `THREADS`.
`THREADS` defaults to 8 and is one of every stage's inputs, so a command run with another value rebuilds the flow from synthesis: give every command the same value (for example `make gds final THREADS=4`). The figures in this file come from builds at 8 threads.
The bench runs within sign-off (`signoff run signoff/prx_eco1.toml --only bench` on the patched RTL, `signoff/prx.toml` on the released one).

Tools needed on the machine: the `signoff` command, which is the project's sign-off (for `make signoff` and `make ci`); OpenROAD; Verilator (for `make power`); KLayout, whose Python module the `python3` on the path must import (for `make check_views`); ImageMagick; the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, which defaults to `/opt/orfs/flow`; and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. No other environment variable is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): the hand-off views and what chip integration needs to know
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests or runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs, with a record of each run that decided something
