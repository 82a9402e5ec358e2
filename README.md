# Mitchella-PRX

Mitchella-PRX (`prx`) is the channelized POS/PPP receive engine of a 32-line OC-192 framer.
It takes eight 32-bit lane streams from the SONET demapper, delineates the HDLC-like frames of up to 256 paths a lane, descrambles (x^43 + 1), destuffs and checks them (CRC-16 or CRC-32, minimum and maximum length), and hands compacted 32-bit words to the packet buffer.
Each lane keeps its path contexts in two 256x128 SRAMs and takes one word every cycle without stalling. Control is an APB4 port on its own 250 MHz clock.
The block is one flat level on ASAP7 at 1.4 GHz: eight lanes, 16 SRAMs, about 106,000 placed cells on a 203.9 x 302.4 um die.
The speed grade PRX-1600 (release 1.2) is the same block with the core clock at 1.6 GHz (625 ps), laid out anew in the same outline with the released pins and supply grid: about 112,000 placed cells.
Base B (release 1.3) is the 1.4 GHz block of release 1.1 laid out anew in the same way, with 200 groups of spare cells across the die and at least 60 ps of setup slack on every end, so that the next functional change can be made in the metal layers alone: about 111,500 placed cells.
ECO 2 (release 1.4) is base B with three mends of the control side, made in its metal layers with 10 of its spare cells: an accepted command is no longer lost to a short core reset, a write just after a short APB reset is no longer cleared, and `STATUS` no longer reads BIST done and passed for one cycle when a bank failed. Releases 1.0 to 1.3 still carry these three defects.
ECO 3 (release 1.5) is ECO 2 with a mend of the TAG stage, made in its wires by moving one pin in each lane: a short pulse of `test_bist_en` no longer loses the context update of a word or command that was taken just before it. Releases 1.0 to 1.4 still carry this defect.

![routed layout of release 1.1](runs/prx_eco1_routed.png)

PRX-1600's routed layout is [runs/prx_1600_routed.png](runs/prx_1600_routed.png), base B's [runs/prx_b_routed.png](runs/prx_b_routed.png), ECO 2's [runs/prx_eco2_routed.png](runs/prx_eco2_routed.png), and ECO 3's [runs/prx_eco3_routed.png](runs/prx_eco3_routed.png).

## Releases

| release | commit | what it holds | run records |
|---|---|---|---|
| 1.0 | 1de4170 | the RTL frozen at 119993e, the constraints, the flow to GDS with its ECO stage, the hand-off views, the bump map, the project's checks and the sign-off configuration `signoff/prx.toml` with its recorded figures | [014](runs/014_signoff.rst) (recorded whole run), [015](runs/015_release.rst) (release run) |
| 1.1 | 33a4906 | ECO 1 on the 1.0 layout: no bank is enabled or written in scan shift. The released RTL, bench and scripts are unchanged; the RTL and scan bench changes are patches in `eco/`, the layout change is `flow/eco1.tcl` on a copy of the 1.0 database, and `signoff/prx_eco1.toml` signs it off | [016](runs/016_eco1.rst) (the ECO and its recorded whole run), [017](runs/017_release.rst) (release run) |
| 1.2 | 3bb2777 | the speed grade PRX-1600: the 1.1 block (the RTL with `eco/rtl.patch`) with the core clock at 625 ps, laid out anew with its own constraints (`constraints/prx_1600/`), flow settings and stage hooks (`flow/prx_1600/`) in the released outline, with 1.0's pins, pin order and M8/M9 grid, signed off by `signoff/prx_1600.toml`. 1.0 and 1.1 are unchanged in it; the bench is locked | [020](runs/020_prx_1600_closure.rst) (closure), [021](runs/021_prx_1600_signoff.rst) (recorded whole run, checks, power, lock), [022](runs/022_release.rst) (release run) |
| 1.3 | 264433a | base B: the 1.1 block (ECO 1's synthesis of the patched RTL at 714 ps) laid out anew in the released outline with 1.0's pins, pin order and M8/M9 grid, with 200 spare groups (2,600 RVT cells on their own tie cells, `flow/prx_b/spares.tcl`) and a 60 ps setup reserve (`flow/prx_b/`), signed off by `signoff/prx_b.toml`. 1.0, 1.1 and 1.2 are unchanged in it | [023](runs/023_base_b_closure.rst) (spares, trial, closure by stage and class, checks), [024](runs/024_base_b_signoff.rst) (recorded whole run, release run, leakage, local CI) |
| 1.4 | 873dc8f | ECO 2 on base B: three mends of the control side (`eco/eco2_rtl.patch` on a copy of the released RTL, with a test for each in `eco/eco2_tb.patch` on a copy of the locked bench) made by `flow/eco2.tcl` on a copy of base B's routed database with 10 spare cells and wires alone, signed off by `signoff/prx_eco2.toml` with base B's cells in base B's places (`frozen` `base_layers`). 1.0 to 1.3 are unchanged in it | [025](runs/025_eco2.rst) (tests, mends, layout change and closure), [026](runs/026_eco2_signoff.rst) (recorded whole run, release run, local CI) |
| 1.5 | bb57fe4 | ECO 3 on ECO 2: a mend of the TAG stage (`eco/eco3_rtl.patch` after ECO 1's and ECO 2's patches on a copy of the released RTL, with its test in `eco/eco3_tb.patch` on a copy of the locked bench) made by `flow/eco3.tcl` on a copy of ECO 2's routed database by moving one pin in each lane, with no spare cell, signed off by `signoff/prx_eco3.toml` with ECO 2's cells in ECO 2's places (`frozen` `base_layers`). 1.0 to 1.4 are unchanged in it | [027](runs/027_eco3.rst) (test, mend, layout change), [028](runs/028_eco3_signoff.rst) (recorded whole run, release run, local CI) |

Releases are named by commit: tags do not reach the landed repository, so the tag `v1.0` that record 015 once named is not on `main`.
From a clean clone of a release's commit with an empty `build/`, `make signoff SIGNOFF_ARGS=--release` rebuilds its layout and runs its whole sign-off. At 1.1 that rebuilds the 1.0 database first (`build/prx/`, `final.def` MD5 `6a20d4991cc9c565b8dd79824cb28cd0` at 8 threads), then the ECO (`build/prx_eco1/`), and judges the ECO's layout; `make signoff_released` judges the 1.0 layout with `signoff/prx.toml`, which stays in the project (its last whole run is record 015, and CI runs its source, early and crossings checks). Record 017 made the 1.1 release run as `make signoff`'s two halves in one clone, across a fast-forward that added only the recorded figures.
At 1.5, `make signoff_eco3 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` on a clean clone of bb57fe4 with no `build/` rebuilt 1.0, base B and ECO 2 with their released MD5s and ECO 3 (`build/prx_eco3/`, `final.def` MD5 `6c236d5b632e28afc3277fb67cf4c317` at 8 threads) with its views, checks and power, and gave SIGNOFF PASS for `prx_eco3` with the release bars and the record check at 27 of 27 in one call of 72 minutes, beside a CI run (record 028).
At 1.4, `make signoff_eco2 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` on a clean clone of 873dc8f with no `build/` rebuilt 1.0 and base B with their released MD5s and ECO 2 (`build/prx_eco2/`, `final.def` MD5 `af695161c25c6995d5971a67425fb890` at 8 threads) with its views, checks and power, and gave SIGNOFF PASS for `prx_eco2` with the release bars and the record check at 27 of 27 in one call of 114 minutes, beside a CI run (record 026).
At 1.3, `make signoff_b SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` on a clean clone of 264433a with no `build/` rebuilt 1.0 (MD5 as above), ECO 1's synthesis and base B (`build/prx_b/`, `final.def` MD5 `e4f0be7a2714c3d393f045174a0baf2a` at 8 threads) with its views, checks, spare check and power, and gave SIGNOFF PASS for `prx_b` with the release bars in one call of 64 minutes (record 024).
At 1.2, `make signoff_1600 SIGNOFF_ARGS=--release SIGNOFF_JOBS=8` on a clean clone of 3bb2777 with no `build/` rebuilt 1.0 (its pins and grid are PRX-1600's), the ECO's sources and PRX-1600 (`build/prx_1600/`, `final.def` MD5 `ad1adc5b71d1201c0e7b45fcdff9bdc3` at 8 threads, the same at 4), with its views, checks and power, and gave SIGNOFF PASS for `prx_1600` with the release bars in one call of 59 minutes (record 022). `make eco1` at 8 threads on the same machine rebuilt 1.0 and 1.1 with their released MD5s (record 021).

## Status

**Status: releases 1.1 to 1.5 signed off.** The recorded whole run of ECO 3's layout, built from 5dce576, gives SIGNOFF PASS for `prx_eco3` (release 1.5, ECO 3 on ECO 2) with its goals met: no cell added, removed, resized or moved, clock latency 0.2963 ns, and setup +23.8 ps as ECO 2 (records 027 and 028). The release run of bb57fe4, which holds those figures, gives SIGNOFF PASS with the release bars and the record check passing (27 of 27 items, record 028). Its project checks, views and power ratios pass on the same layout, and its column below comes from runs of that layout. Releases 1.0 to 1.4 carry the BIST pulse defect that ECO 3 mends (record 027). The recorded whole run of 873dc8f's layout gives SIGNOFF PASS for `prx_eco2` (release 1.4, ECO 2 on base B) with its goals met: no cell added, removed, resized or moved, clock latency 0.2963 ns; its setup slack is +23.8 ps, since the change spends base B's reserve on the core reset (records 025 and 026). The release run of 873dc8f gives SIGNOFF PASS with the release bars and the record check passing (27 of 27 items, record 026). Its project checks, views and power ratios pass on the same layout, and its column below comes from runs of 873dc8f's layout. Releases 1.0 to 1.3 carry the three defects that ECO 2 mends (record 025). The release run of 264433a gives SIGNOFF PASS for `prx_b` (release 1.3, base B at 1.4 GHz with spare groups) with the release bars, the record check passing (27 of 27 items) and its goals met: setup slack +81.3 ps against 60, clock latency 0.2963 ns (record 024). Its project checks, spare check, views and power ratios pass on the same layout (record 023), and its column below comes from runs of 264433a's layout. The release run of 33a4906 gives SIGNOFF PASS for `prx_eco1` (release 1.1, 1.4 GHz) with the release bars, nothing open and the record check passing (27 of 27 items, record 017). The release run of 3bb2777 gives SIGNOFF PASS for `prx_1600` (release 1.2, PRX-1600 at 1.6 GHz) with the release bars, nothing open and the record check passing (27 of 27 items, record 022). For both, the project's checks, views and power ratios pass on the same layout. The table gives the targets against those runs and the recorded whole runs of the same layouts (records 016 and 021), whose figures they equal. The release 1.1 column comes from runs of 33a4906 and the PRX-1600 column from runs of 3bb2777. The open items below stay outside the sign-off limits.

| target (specification) | limit | release 1.1 (714 ps) | PRX-1600 (625 ps) | base B (714 ps) | ECO 2 (714 ps) | ECO 3 (714 ps) | from |
|---|---|---|---|---|---|---|---|
| setup slack, every mode (func, shift, bist) at SS with 5% OCV and 21 ps uncertainty | 0 or more | +15.4 ps (func and bist, SS); all 54 slack items pass | +14.9 ps (func and bist, SS); all 54 slack items pass | +81.3 ps (func and bist, SS), against its own goal of 60 ps; all 54 slack items pass | +23.8 ps (func and bist, SS); all 54 slack items pass | +23.8 ps (func and bist, SS); all 54 slack items pass | sign-off `slack` |
| setup reserve for a metal-only change (base B) | 60 ps at SS in func and bist | (none) | (none) | +81.3 ps; 554 ends under +100 ps on the flow's extraction, worst +76.7 ps (loop), +79.2 ps (TAG to bank pins) | spent on the core reset's paths (no goal); every other end keeps base B's | as ECO 2 (no goal) | sign-off `goals`, `make prx_b_reserve` |
| spare groups (base B): every standard cell within 15 um of a group, inputs on the group's tie, outputs open | all | (none) | (none) | 200 groups, 2,600 cells, worst reach 14.92 um, all 5,800 inputs tied, all outputs open | 10 cells of 5 groups used (no flop); the other 2,590 as base B | as ECO 2: no further spare used | `make prx_b_spares` |
| hold slack, every mode at FF and TT with 8 ps uncertainty | 0 or more | +8.7 ps (FF); +16.5 ps at TT | +7.5 ps (FF); +14.4 ps at TT | +7.6 ps (FF); +13.5 ps at TT | +7.6 ps (FF); +13.5 ps at TT | +7.6 ps (FF); +13.5 ps at TT | sign-off `slack` |
| lane inputs 285 ps, packet outputs 355 ps (absolute), APB 1.8 ns at 250 MHz, shift at 200 MHz | constrained and met | met | met | met | met | met | sign-off `slack`, `constrained` |
| routed setup / hold WNS (the flow's own extraction) | 0 or more | +8.0 ps / +10.0 ps | +10.3 ps / +7.6 ps | +75.8 ps / +7.7 ps | +12.2 ps / +7.7 ps | +12.2 ps / +7.7 ps | `final_timing.txt` |
| core clock insertion at SS with the late derate | 380 ps | 322.4 ps | 338.4 ps | 333.9 ps | 333.9 ps | 333.9 ps | `make eco1_checks`, `make prx_1600_checks`, `make prx_b_checks`, `make eco2_checks`, `make eco3_checks` |
| core clock skew to every register and bank clock pin (useful skew counted) | 60 ps | 22.0 ps | 29.6 ps | 33.4 ps | 33.4 ps | 33.4 ps | same |
| port registers against their mean | 30 ps | 12.0 ps | 12.0 ps | 14.3 ps | 14.3 ps | 14.3 ps | same |
| sign-off's clock latency, which the chip balances to | within 20 ps of 0.2916 ns (a goal of PRX-1600 and base B) | 0.2916 ns | 0.3023 ns | 0.2963 ns | 0.2963 ns | 0.2963 ns | sign-off `goals` |
| SLVT share of placed cells | 28% | 1.6% (1,724 of 106,287, clock tree only) | 2.3% (2,592 of 112,380: 858 swapped on failing paths, 1,734 in the tree) | 5.8% (6,436 of 111,483: 4,723 swapped on paths under +70 ps, 1,713 in the tree) | 5.8%, base B's cells | 5.8%, base B's cells | `make eco1_checks`, `make prx_1600_checks`, `make prx_b_checks`, `make eco2_checks`, `make eco3_checks` |
| flip-flops behind a clock gate | 92% | 96.8% | 96.8% | 95.0% (the 400 spare flops count as ungated) | 95.0% | 95.0% | same |
| idle standard-cell power against full load | 15% | 6.7% (4.763 of 70.643 mW) | 7.0% (5.303 of 75.451 mW) | 6.6% (4.747 of 72.092 mW) | 6.6% (4.747 of 72.092 mW) | 6.6% (4.747 of 72.093 mW) | `make eco1_power`, `make prx_1600_power`, `make prx_b_power`, `make eco2_power`, `make eco3_power` |
| two lanes at line rate, six idle, against full load | 38% | 30.2% (21.347 of 70.643 mW) | 29.8% (22.515 of 75.451 mW) | 29.9% (21.576 of 72.092 mW) | 29.9% (21.576 of 72.092 mW) | 29.9% (21.576 of 72.093 mW) | same |
| line traffic of the power runs | 39.81 Gb/s a lane | 8 words in 9 cycles | 7 words in 9 cycles (39.82 Gb/s) | 8 words in 9 cycles | 8 words in 9 cycles | 8 words in 9 cycles | same |
| SRAM enables on cycles without a word or access (functional mode) | none | none on all 16 banks in the idle and partial windows | none | none | none | none | same |
| clock edges from the gates of a lane without words (idle and partial windows) | none | none from the 360 gates of the idle window and the 270 of lanes 0 to 5 in the partial window (ddc58d8, record 018) | none (same gates) | none (same gates) | none (same gates) | none (same gates) | same |
| bank enables and writes in scan shift (ECO 1) | none | none on all 16 banks over 1,357 shifts of every chain (1.0: 13,861 enables and 13,811 writes) | none over 1,357 shifts | none over 1,357 shifts | none over 1,357 shifts | none over 1,357 shifts | `make eco1_checks`, `make prx_1600_checks`, `make prx_b_checks`, `make eco2_checks`, `make eco3_checks` (scan) |
| static IR drop per rail at the heaviest workload's busy window | 2.4% (3% at 1.25 times) | 1.59% (VDD, 11.2 mV) and 1.46% (VSS, 10.2 mV) at 205.2 mW | 1.68% (VDD, 11.7 mV) and 1.90% (VSS, 13.3 mV) at 238.2 mW | 1.49% (VDD, 10.5 mV) and 1.40% (VSS, 9.8 mV) at 206.8 mW | 1.49% (VDD, 10.5 mV) and 1.40% (VSS, 9.8 mV) at 206.8 mW | 1.49% (VDD, 10.5 mV) and 1.40% (VSS, 9.8 mV) at 206.8 mW | sign-off `ir` |
| throughput a lane | a word each cycle: 44.8 Gb/s at 714 ps, 51.2 Gb/s at 625 ps | 44.82 Gb/s | 51.2 Gb/s | 44.82 Gb/s | 44.82 Gb/s | 44.82 Gb/s | bench `FIGURE lane_gbps` |
| latency, input word to output word | 10 cycles | 7 cycles (largest seen in the workload run) | 7 cycles | 7 cycles | 7 cycles | 7 cycles | bench `FIGURE latency_cycles` |
| memory BIST at the core clock on the final netlist | passes | passes | passes (24 of 24 gate-level runs) | passes (24 of 24 gate-level runs) | passes (24 of 24 gate-level runs, with the three new tests) | passes (24 of 24 gate-level runs, with the new test) | sign-off `gatesim` |
| cells | about 106,000 placed (record 008); sign-off ceiling 164,000, 212,000 and 216,000 | 106,287 placed (106,253 of 1.0 and the ECO's 34, without fill, decap and taps) | 112,380 placed; 96,549 of the 212,000 in sign-off's count | 111,483 placed with 2,600 spare cells; 94,725 of the 216,000 in sign-off's count | base B's 111,483 placed, 10 spare cells now in use; 94,143 of the 216,000 in sign-off's count | base B's 111,483 placed; 94,385 of the 216,000 in sign-off's count | SLVT check, sign-off `size` |
| ECO 1 against the 1.0 database | 34 cells added, none moved or removed | 34 added, 0 moved, 0 removed, 0 resized, 71 nets routed anew; ports, placement, pins, pin order, outline and clock tree unchanged | (laid out anew) | (laid out anew) | (in base B) | (in base B) | sign-off `frozen`, `goals` |
| ECO 2 against base B's database | no cell added, removed, resized or moved | (none) | (none) | (none) | 0 added, 0 removed, 0 resized, 0 moved; 10 spare cells used, 108 nets rerouted; base layers (the same cells in the same places, fill too), pins, pin order, outline, M8, V8 and M9 unchanged (8 of 8) | (in ECO 2) | sign-off `frozen`, `goals` |
| the three control defects (record 025): a command lost after a short core reset, a write cleared after a short APB reset, `STATUS` reading BIST passed for one cycle when a bank failed | mended, each with a test | carried | carried | carried | mended; the three new tests pass in the bench and on both netlists, and fail on release 1.3's RTL | mended (ECO 2) | sign-off `bench`, `gatesim`; `make eco2_bench_released` |
| ECO 3 against ECO 2's database | no cell added, removed, resized or moved | (none) | (none) | (none) | (none) | 0 added, 0 removed, 0 resized, 0 moved; no spare used, 8 pins moved, 16 nets rerouted; base layers (ECO 2's cells in their places, fill too), pins, pin order, outline, M8, V8 and M9 unchanged (8 of 8) | sign-off `frozen`, `goals` |
| the BIST pulse defect (record 027): a pulse of `test_bist_en` too short to start BIST losing the context update of a word or command taken just before it | mended, with a test | carried | carried | carried | carried | mended; the new test passes in the bench and on both netlists, and fails on release 1.4's RTL | sign-off `bench`, `gatesim`; `make eco3_bench_released` |
| footprint against 1.0: ports, pins, pin order, outline, M8, V8 and M9 | unchanged | unchanged | unchanged (7 of 7) | unchanged (7 of 7) | unchanged (base B's) | unchanged (base B's) | sign-off `frozen` |
| starting utilization, outline 3:2 with long edges west and east | 63% | 63.6%, die 203.904 x 302.400 um | 63.8%, same die | 63.6%, same die | base B's | base B's | floorplan report |
| router violations, opens, shorts | none | none | none | none | none | none | sign-off `routing` |
| DRC / LVS | no marker / clean | no marker outside the rules that stock blocks break (131 of 651 windows) / passes | the same | the same | the same | the same | sign-off `drc`, `lvs` |
| equivalence of the routed netlist with the RTL | proved | proved against the patched RTL (CI), and sign-off's `equiv` and `rtl` pass (50 of 64,846 `rtl` compare points on random cycles) | proved against the patched RTL (CI), and `equiv` and `rtl` pass (40 of 64,846 on random cycles) | proved against the patched RTL (CI), and `equiv` and `rtl` pass (42 of 64,846 on random cycles) | proved against ECO 2's RTL (CI), and `equiv` and `rtl` pass (44 of 64,846 on random cycles) | proved against ECO 3's RTL (CI), and `equiv` and `rtl` pass (42 of 64,846 on random cycles) | CI, sign-off |
| coverage of lines and branches | 90% | 99.6% / 99.4% | 99.6% / 99.4% | 99.6% / 99.4% | 99.6% / 99.4% | 99.6% / 99.4% | sign-off `coverage` |
| mutants caught, all / control | 85% / 70% | 29 of 30 / 18 of 20, again with the bench of ddc58d8 (record 018); 1.0: 27 of 30 / 19 of 20 | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 | 29 of 30 / 18 of 20 | sign-off `mutants` |

RTL freeze: the RTL is frozen at commit 119993e. Releases 1.1 to 1.3 change it only through `eco/rtl.patch`, release 1.4 through `eco/rtl.patch` and `eco/eco2_rtl.patch`, and release 1.5 through those and `eco/eco3_rtl.patch`, which make applies to a copy; PRX-1600 needed no RTL change of its own (record 020). The outline is fixed at 63% starting utilization and 3:2: die 203.904 x 302.400 um (61,662 um2), core 199.584 x 298.080 um (59,492 um2), nine tiles of 66.528 x 99.360 um, 63.6% at the floorplan (record 009). PRX-1600 keeps that outline, 1.0's pins and the M8/M9 grid (sign-off `frozen`), and was 63.8% at its floorplan.

Power grid: M8 and M9 carry straps of both rails in turn at 5.4 um, under the 50 um bump array with VDD and VSS as a checkerboard, aligned to the die's south-west corner (specification, section Power grid; record 012).

Hand-off: `make eco1_views` writes the GDS, the LEF abstract, the netlist, the SPEF, the functional SDC and timing models at SS, TT and FF of release 1.1 into `build/prx_eco1/views/` and holds them to its routed database (`make views` does the same for 1.0 in `build/prx/views/`, `make prx_1600_views` for PRX-1600 in `build/prx_1600/views/`, `make prx_b_views` for base B in `build/prx_b/views/` with its spare map, `make eco2_views` for ECO 2 in `build/prx_eco2/views/`, and `make eco3_views` for ECO 3 in `build/prx_eco3/views/`). [doc/integration.rst](doc/integration.rst) also gives the bump map, the clock entry and the power and drop figures with their workloads.

Open, outside the sign-off limits:

- Figures for the SRAMs rest on the kit's typical-only view of `fakeram_256x128`, which also has no layout, so the GDS holds it as a black box and DRC and LVS take it at its LEF pins. SRAM power is the specification's 4 mW accessed (4.571 mW at 625 ps, the same energy an access) and 0.2 mW deselected at both clocks (sign-off adds the SRAM's Liberty power on top), not a measurement, so power and IR drop are estimates. At 625 ps the paths to and from the banks have less room than at 714 ps, and they rest on the same typical view.
- Sign-off's `equiv` and `rtl` compare with `test_scan_en` held low, so they cannot see ECO 1. Its proof is the scan testbench, which holds `test_mode` and `test_scan_en` high together: it cannot tell a gate on `test_scan_en` from one on `test_mode`, and capture cycles and the change from shift to capture are not simulated. The banks are still clocked in shift (their gates take `test_scan_en` as test enable), with their enables low.
- Sign-off's RTL proof rests on random cycles for some of its compare points (50 of 64,846 at 1.1 and 40 at 1.2, on 20,000 random cycles, bits of lane 0's PRE-to-EX record).
- Mutants that survive (record 018, both configurations run again with the bench of ddc58d8). In 1.1 and 1.2 three of 50: bit 24 of a frame counter's carry term inverted, lane 5's wake term held high, and lane 6's BIST table clear held high from RUN until BIST ends. In 1.0 four of 50: the same counter mutant, two more in counter carries (bits 25 and 28 on), and the wake term. No bench run can catch them. The counter mutants act only after 2^24 or more counted frames, at least 8.4 million cycles against the bench's 40 s, and the counters are cleared by reset and read-only, while sign-off fails a bench that reaches inside the design. The wake mutant keeps the lane clock running in idle, which no port shows, so the gating rule is held by `make power` on the routed netlist instead (no gate of a lane without words passes an edge in the idle and partial windows). The BIST clear is never met by a table write, because words and commands wait for `bist_active` to fall, which it does on the clear's own edge, and the updates of those taken before it rose are written while the engine drains, before RUN.
- DRC runs on the windows that sign-off draws, not on the whole die (131 of the die's 651 windows).
- The bench is known to work at eight lanes only, the count that the requirements fix (record 008).
- PRX-1600: the lane gate's drain of at most 12 cycles (specification, Clocks, gating and test) is measured by a committed probe on the 1.1 RTL at 714 and 625 ps, with no margin, and not on the speed grade's netlists (record 019). The plan's later closure levers (lane stages placed beside the bank pins, shared leaf branches for the loop, an RTL change) were not tried, since every class of failing end closed at placement without them (record 020). The same mutants survive as in 1.1 (record 022). The report lines of the recorded whole run were lost with the machine that ran it; its figures are in `runs/signoff.csv` and the release run of the same layout holds to them (records 021 and 022).
- Base B: the spare groups' ties are not wired on M1 and M2 alone, as the plan asks. Each group takes two rows, and the router joins them on M3: the 200 tie nets have 965 um on M2, 373 um on M3 and 68 um on M4, so a change may have to cut an M3 or M4 segment of a tie too (record 023). ECO 2 used ten spare gates of five groups and routed their ties again whole; no change has used a spare flop, so the splice of a spare flop into a chain is described in the integration notes and not tried. The worst reach, 14.92 um, has 0.08 um of margin and ignores a bank in between. Beside group 98 (lane 2's channel, next to its west bank's pin column) the global route takes 103% of M3's track length and 87% of M5's, and beside group 16 in the shared tile 92% of M4's, so a change there has little room on those layers (record 023). The same three mutants survive as in 1.1; 42 of 64,846 `rtl` compare points rest on random cycles (record 024).
- ECO 2: the core reset now starts from its synchronizer's second stage, a slower flop than the stretched reset's, and spends base B's setup reserve on its paths: sign-off's worst end is +23.8 ps (the flow's extraction +12.2 ps, at lane 4's reset copies), where base B had +81.3 ps. A later change in the metal layers has little room on the core reset's tree (record 025). Base B's spare map in its views still lists the ten spares that ECO 2 uses as free, and ECO 2's views have no spare map; the integration notes name the ten. The windows of PSLVERR around a core reset in the interface notes rest on about 18,000 simulated trials of the RTL at 714 ps, with two APB cycles of margin, not on a proof. Commands in flight when `rst_n` falls now run again after the reset instead of being abandoned, as the interface notes give. The same three mutants survive as in 1.1.
- ECO 3: the new test runs at 714 ps and with seed 1 only, and the mend was not simulated at 625 ps. The simulator prints a failed RTL assertion as an error line and still ends a run with BENCH PASS, so a bench run in the simulator alone (as in `make eco3_bench_released`) does not fail on one; sign-off's bench check does. eqcheck proves ECO 3's routed netlist equal to its RTL, but on ECO 2's netlist against ECO 3's RTL it ended inconclusive at its time budget instead of finding the difference (record 027).
- Leakage at SS (0.63 V, 100 C) is measured from the Liberty's mean over each cell's states for release 1.1 (1.20 mW), PRX-1600 (1.49 mW) and base B (1.68 mW); OpenSTA's state-weighted figure reads 25 to 30% lower, and the SRAMs' leakage at SS is not known, since their one view is typical (record 024, integration notes).
- A reset pulse with no rising edge of its clock in it is not seen by the synchronizers, which have no asynchronous element; the interface notes give the least widths (two cycles of the reset's own clock).

## Testbench

The bench (`tb/prx_tb.sv`) takes the core clock's period from `+period_ns`, rounds it to whole picoseconds and splits it into two whole phases (312 ps low and 313 ps high at 625 ps), so every falling edge lies at an exact multiple of the period.
Line traffic carries, in every nine cycles, the whole number of words nearest the line's 39.81 Gb/s at that period: 8 at 714 ps and 7 at 625 ps.
Window times are printed as cycle counts times the period, to the picosecond.
At 714 ps every run gives the released cycle counts and windows, except that the full and partial power windows now open on a falling edge, one cycle later than before, which makes the full run 28 cycles longer (record 018).
`make bench_period` runs the twelve runs on the 1.1 RTL at 625 ps through sign-off's bench check, where all pass, and holds the power windows to whole cycles (CI step `bench-625`).
The bench is locked. ECO 2's tests are `eco/eco2_tb.patch`, which make applies to a copy of it: the `resets` run also pulses `rst_n` and `apb_presetn` against commands and writes, and the `bist` run polls `STATUS` while BIST ends, so the copy keeps twelve runs. Its `resets` run is about 62,700 cycles (38,300 before) and the twelve runs took 17 to 19 s in Verilator against 40 s.
ECO 3's test is `eco/eco3_tb.patch`, applied after ECO 2's: the `bist` run ends with short pulses of `test_bist_en` after words, configuration writes and context reads, which grows it from 21,929 to 36,904 cycles. `+max_errors` raises the scoreboard's limit of 25 errors, so that a run on a faulty design reaches every case.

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
| `make prx_1600` | builds what it lacks (1.0 and the ECO's sources) | PRX-1600: synthesizes the patched RTL at 625 ps and runs the released stages with `constraints/prx_1600/` and `flow/prx_1600/` (SLVT swap by class, the command result's fan-in in the shared region, 1.0's pins), to fill, extraction, GDS and picture; `reports/slvt_final.txt` counts SLVT cells by class | `build/prx_1600/` | 6.5 minutes at 8 threads once 1.0 is built (record 022) |
| `make prx_1600_place` | the same | PRX-1600 to placement, where the plan judges its levers | `build/prx_1600/` | |
| `make prx_1600_baseline` | `make eco1` | the 1.1 database timed with PRX-1600's constraints: failing setup ends by class | `build/prx_1600_baseline/` | about a minute |
| `make prx_1600_views`, `make prx_1600_checks`, `make prx_1600_power`, `make prx_1600_bumps_check` | `make prx_1600` | the views and their check, the project's checks (with the bank-counting scan bench), the power ratios at 625 ps with 4.571 mW a bank, and the bump feed points, of PRX-1600's layout | `build/prx_1600/views/`, `build/checks/prx_1600/`, `build/power/prx_1600/` | about 3, 3 and 10 minutes, seconds (record 022) |
| `make prx_1600_floorplan`, `make prx_1600_equivalence` | `make prx_1600` | the floorplan check of the placed design with the speed grade's settings; the routed netlist proved equal to the patched RTL, scan held off | nothing, `build/prx_1600/equivalence/` | about a minute each |
| `make signoff_1600` | nothing | 1.0, the ECO's sources and PRX-1600 with its views, checks and power, then the whole sign-off run of `signoff/prx_1600.toml` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS` as for `make signoff`) | `build/prx_1600/signoff/` | 59 minutes with 8 jobs (release run, record 022) |
| `make prx_b` | builds what it lacks (1.0 and ECO 1's synthesis) | base B: ECO 1's netlist through the released stages with `flow/prx_b/` (PRX-1600's recipe, 200 spare groups after the second global placement, repair aimed at +65 ps and the SLVT swap at +70 ps, 1.0's pins), to fill, extraction, GDS and picture; `reports/spare_flops.txt` lists the unused spare flops | `build/prx_b/` | 3.5 minutes at 8 threads once 1.0 is built (record 023) |
| `make prx_b_trial`, `make prx_b_place` | the same | base B placed with the released recipe and the spare groups (ends under +60 ps by class), and base B to placement | `build/prx_b_trial/`, `build/prx_b/` | about a minute each |
| `make prx_b_views`, `make prx_b_checks`, `make prx_b_power`, `make prx_b_bumps_check` | `make prx_b` | the views and their check with the spare map `views/prx_spares.txt`, the project's checks (the scan check with the list of unused spare flops), the power ratios and the bump feed points of base B | `build/prx_b/views/`, `build/checks/prx_b/`, `build/power/prx_b/` | about 2, 3 and 9 minutes, seconds |
| `make prx_b_spares`, `make prx_b_spares_bad_cases`, `make prx_b_scan_bad_case` | `make prx_b` | the spare check on the placed and final databases (make-up, reach, ties, open outputs), its three cases that must fail (no spares, an input on a signal net, a group removed), and the scan check with one spare flop left off the list, which must fail | `build/checks/cases/spares/` | about 10 s each, 1 minute for the cases |
| `make prx_b_spare_tracks`, `make prx_b_reserve` | `make prx_b` | M2 to M5 track use within 5 um of each group from the global route; ends under +100 ps of setup slack by class at SS in func and bist | `build/prx_b/reports/spare_tracks.txt`, `build/checks/prx_b/` | seconds, a minute |
| `make prx_b_floorplan`, `make prx_b_equivalence` | `make prx_b` | the floorplan check with base B's settings and spare list; the routed netlist proved equal to the patched RTL, scan held off | nothing, `build/prx_b/equivalence/` | about a minute each |
| `make signoff_b` | nothing | 1.0, ECO 1's synthesis and base B with its views, checks, spare check and power, then the whole sign-off run of `signoff/prx_b.toml` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS` as for `make signoff`) | `build/prx_b/signoff/` | 48 minutes with 8 jobs (recorded run, record 024) |
| `make eco2` | builds what it lacks (1.0, ECO 1's synthesis and base B) | ECO 2: patches copies of the RTL and both benches, synthesizes the patched RTL, changes a copy of base B's database with `flow/eco2.tcl` (spare cells and wires only), then fill, extraction, GDS, picture and clock report; `reports/eco2.txt` gives the spares used, the pins and reset taps moved, the nets routed anew and the slack before and after | `build/prx_eco2/` | about 6 minutes at 8 threads once base B is built |
| `make eco2_views`, `make eco2_checks`, `make eco2_power`, `make eco2_equivalence` | `make eco2` | the views and their check, the project's checks (the scan check with the list of unused spare flops), the power ratios, and the routed netlist proved equal to ECO 2's RTL, scan held off | `build/prx_eco2/views/`, `build/checks/prx_eco2/`, `build/power/prx_eco2/`, `build/prx_eco2/equivalence/` | about 2, 3 and 10 minutes, 1 minute |
| `make eco2_bench_released` | `make eco1_src eco2_src` (made by it) | the patched bench's `resets` and `bist` runs on release 1.3's RTL, where each of the three new tests must fail with its own message | `build/checks/cases/eco2_released/` | seconds |
| `make signoff_eco2` | nothing | 1.0, ECO 1's synthesis, base B and ECO 2 with its views, checks and power, then the whole sign-off run of `signoff/prx_eco2.toml` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS` as for `make signoff`) | `build/prx_eco2/signoff/` | 64 minutes with 8 jobs for the recorded sign-off run, beside a CI run (record 026) |
| `make eco3` | builds what it lacks (1.0, ECO 1's synthesis, base B and ECO 2) | ECO 3: patches copies of the RTL and both benches with ECO 2's patches and its own, synthesizes the patched RTL, changes a copy of ECO 2's database with `flow/eco3.tcl` (one pin a lane, no spare), then fill, extraction, GDS, picture and clock report; `reports/eco3.txt` gives the pins moved, the nets routed anew and the slack before and after | `build/prx_eco3/` | about 4 minutes at 8 threads once ECO 2 is built |
| `make eco3_views`, `make eco3_checks`, `make eco3_power`, `make eco3_equivalence` | `make eco3` | the views and their check, the project's checks (the scan check with the list of unused spare flops), the power ratios, and the routed netlist proved equal to ECO 3's RTL, scan held off | `build/prx_eco3/views/`, `build/checks/prx_eco3/`, `build/power/prx_eco3/`, `build/prx_eco3/equivalence/` | about 2, 3 and 15 minutes, 1 minute |
| `make eco3_bench_released` | `make eco2_src eco3_src` (made by it) | the patched bench's `bist` run on release 1.4's RTL, where the new test must fail in each kind of case with its own message | `build/checks/cases/eco3_released/` | seconds |
| `make signoff_eco3` | nothing | 1.0, ECO 1's synthesis, base B, ECO 2 and ECO 3 with its views, checks and power, then the whole sign-off run of `signoff/prx_eco3.toml` (`SIGNOFF_ARGS`, `SIGNOFF_JOBS` as for `make signoff`) | `build/prx_eco3/signoff/` | 46 minutes with 8 jobs for the recorded sign-off run, beside a CI run (record 028) |
| `make leakage`, `make eco1_leakage`, `make prx_1600_leakage`, `make prx_b_leakage` | the build's routed layout | standard-cell leakage at SS (0.63 V, 100 C) and TT by threshold flavour, the SRAMs apart | `build/power/NAME/leakage/` | about 3 minutes |
| `make drain`, `make drain_bad_case` | `make eco1_src` (made by it) | the lane gate's drain probe on the 1.1 RTL at `DRAIN_PERIOD` (0.714 by default) against `DRAIN_LIMIT` (12 cycles), and a copy whose gates never close, which must fail | `build/checks/drain_*`, `build/checks/cases/` | seconds |
| `make ci` | nothing | the test command of CI: sign-off of the sources (lock, design, bench, mutants, coverage), the flow at full size through detailed routing and GDS, the bump map, the hand-off views and their check, the ECO round on a damaged copy, early sign-off of the placed design, crossings and equivalence of the routed netlist, the floorplan, scan, clock, gating, SLVT and reset checks, the bad cases that each project check must fail, ECO 1 on the layout of the same run (its sources, frozen items, routed figures, scan bench on both netlists and equivalence), the bench at 625 ps on the 1.1 RTL, the drain probe, PRX-1600 through its routed database (its sources, floorplan, frozen items, routed figures, scan bench and equivalence), base B through its routed database (its sources, floorplan, frozen items, routed figures, spare check and its cases, scan bench with the spare list and its case, equivalence), ECO 2 on that base B (its sources with the patched bench, the new tests on release 1.3's RTL, its routed figures, frozen items, scan bench and equivalence), and ECO 3 on that ECO 2 (the same items, with the new test on release 1.4's RTL) | `build/` | 87 minutes for 65 steps beside the recorded sign-off and the release run (record 028); 60 minutes before ECO 2 on a quiet machine |

`make` alone builds the GDS. `build/` is created by the first run and takes about 2.5 GB. A stage is rebuilt when the content of its inputs changes, and a run repeats exactly at a fixed `THREADS`.
`THREADS` defaults to 8 and is one of every stage's inputs, so a command run with another value rebuilds the flow from synthesis: give every command the same value (for example `make gds final THREADS=4`). The figures in this file come from builds at 8 threads.
The bench runs within sign-off (`signoff run signoff/prx_eco1.toml --only bench` on the patched RTL, `signoff/prx.toml` on the released one, `signoff/prx_eco2.toml` with ECO 2's tests on ECO 2's RTL, and `signoff/prx_eco3.toml` with ECO 2's and ECO 3's tests on ECO 3's RTL).

Tools needed on the machine: the `signoff` command, which is the project's sign-off (for `make signoff` and `make ci`); OpenROAD; Verilator (for `make power`); KLayout, whose Python module the `python3` on the path must import (for `make check_views`); ImageMagick; the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, which defaults to `/opt/orfs/flow`; and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), which also gives their versions and which tool runs each step. No other environment variable is needed.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan, power grid and clocking
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and what happens where requests meet
- [doc/integration.rst](doc/integration.rst): the hand-off views and what chip integration needs to know
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests or runs that cover them
- [runs/runs.rst](runs/runs.rst): the table of layout runs, with a record of each run that decided something
