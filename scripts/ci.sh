#!/usr/bin/env bash
# Run from the project root, as the ci target of the Makefile does.
set -u -o pipefail

# The machine is shared, so every step takes four threads unless CI_THREADS says otherwise.
export THREADS=${CI_THREADS:-4}
logs=build/ci
mkdir -p "$logs"
placed_def=build/prx/4_place.def
routed=build/prx
routed_netlist=$routed/final.v
passed=0
failed=0
unlisted=0

# A project row in signoff/pending is a key without a colon and its reason.
pending() {
    [ -f signoff/pending ] && grep -Eq "^$1([[:space:]]|$)" signoff/pending
}

step() {
    local key=$1
    shift
    local start=$SECONDS
    if "$@" >"$logs/$key.log" 2>&1; then
        passed=$((passed + 1))
        echo "pass $key ($((SECONDS - start)) s)"
    elif pending "$key"; then
        failed=$((failed + 1))
        echo "FAIL $key ($((SECONDS - start)) s), pending: $(grep -E "^$key([[:space:]]|$)" signoff/pending | head -1)"
    else
        failed=$((failed + 1))
        unlisted=$((unlisted + 1))
        echo "FAIL $key ($((SECONDS - start)) s), see $logs/$key.log"
        tail -n 15 "$logs/$key.log" | sed 's/^/    /'
    fi
}

# SOURCES
step signoff-sources signoff run signoff/prx.toml -j "$THREADS" --only lock,design,bench,mutants,coverage

# LAYOUT AT FULL SIZE
# Synthesis to GDS through detailed routing, then the routed stage held to no marker and no negative slack.
step flow make gds final
step routed python3 scripts/check_routed.py "$routed/reports"

routed_bad_case() {
    python3 scripts/check_routed.py tests/cases/routed_bad
    [ $? -eq 1 ]
}
step routed-bad-case routed_bad_case

# BUMP MAP
step bumps-check make bumps_check
step bumps-bad-case make bumps_bad_case

# ECO ROUND ON A DAMAGED COPY
step eco-bad-case make eco_bad_case

# HAND-OFF VIEWS
step views make views
step views-check make check_views BUILD="$routed"
step views-bad-case make check_views_bad_case

# CONSTRAINTS ON THE PLACED DESIGN
step signoff-early signoff run signoff/prx.toml -j "$THREADS" --early "$placed_def"

# CROSSINGS OF THE ROUTED NETLIST
step signoff-crossings signoff run signoff/prx.toml -j "$THREADS" --only crossings

# EQUIVALENCE OF THE ROUTED NETLIST
step equivalence bash tools/equivalence.sh "$routed_netlist"

# FLOORPLAN AND SCAN
floorplan_check="openroad -python -exit scripts/check_floorplan.py"
step floorplan $floorplan_check "$placed_def"
step floorplan-good-case $floorplan_check tests/cases/pins_good.def --only pins

# The pin case with a lane input on the east edge must fail on exactly that pin.
bad_case() {
    $floorplan_check tests/cases/pins_lane_east.def --only pins >"$logs/bad_case.out" 2>&1
    local status=$?
    cat "$logs/bad_case.out"
    [ "$status" -eq 1 ] && grep -q "FAIL pins: lane_valid\[0\] on \['east'\], not west" "$logs/bad_case.out"
}
step floorplan-bad-case bad_case

# CHECKS OF THE ROUTED DESIGN
routed_build=$routed
step slvt make check_slvt BUILD="$routed_build"
step gating make check_gating BUILD="$routed_build"
step clock-tree make check_clock BUILD="$routed_build"
step scan-shift make check_scan BUILD="$routed_build"
step x-reset make check_x BUILD="$routed_build"
step checks-bad-cases make checks_bad_cases BUILD="$routed_build"
step power-bad-cases make power_bad_cases

# ECO 1 ON THIS RUN'S RELEASED LAYOUT
# The ECO changes the layout that this run built, at this run's thread count.
eco1=build/prx_eco1
step eco1-flow make eco1
step eco1-sources signoff run signoff/prx_eco1.toml -j "$THREADS" --only design,bench --out "$eco1/signoff_sources"
step eco1-frozen signoff run signoff/prx_eco1.toml -j "$THREADS" --only frozen --out "$eco1/signoff_frozen"
step eco1-routed python3 scripts/check_routed.py "$eco1/reports"
step eco1-scan-shift make check_scan BUILD="$eco1" SCAN_BENCH="$eco1/src/tb/prx_scan_tb.sv"
step eco1-scan-released make eco1_scan_released
step eco1-equivalence make eco1_equivalence

# BENCH AT THE 1.6 GHZ PERIOD
# The twelve runs on the 1.1 RTL at 625 ps, and the power windows in whole cycles there.
step bench-625 make bench_period BENCH_PERIOD=0.625

# DRAIN TIME OF THE LANE GATES
# The probe's bound on the 1.1 RTL at both core periods, and a copy whose gates never close.
step drain make drain
step drain-625 make drain DRAIN_PERIOD=0.625
step drain-bad-case make drain_bad_case

# SPEED GRADE PRX-1600
# The 1.1 block at 625 ps, laid out anew on this run's 1.0 pins and grid, through its routed
# database, then its floorplan, its frozen footprint, the patched scan bench and equivalence with
# the 1.1 RTL.
speed=build/prx_1600
step prx1600-sources signoff run signoff/prx_1600.toml -j "$THREADS" --only lock,design,bench --out "$speed/signoff_sources"
step prx1600-flow make prx_1600
step prx1600-routed python3 scripts/check_routed.py "$speed/reports"
step prx1600-floorplan $floorplan_check "$speed/4_place.def" --settings flow/settings.tcl --settings flow/prx_1600/settings.tcl
step prx1600-frozen signoff run signoff/prx_1600.toml -j "$THREADS" --only frozen --out "$speed/signoff_frozen"
step prx1600-scan-shift make check_scan BUILD="$speed" SCAN_BENCH="$eco1/src/tb/prx_scan_tb.sv"
step prx1600-equivalence make prx_1600_equivalence

# BASE B
# Release 1.1's synthesis laid out anew with spare groups and the setup reserve, on this run's 1.0
# pins and grid, through its routed database; then its floorplan, its frozen footprint, the spare
# check and its three cases, the patched scan bench with the list of unused spare flops and the
# list's case, and equivalence with the 1.1 RTL.
base_b=build/prx_b
step prx-b-sources signoff run signoff/prx_b.toml -j "$THREADS" --only lock,design,bench --out "$base_b/signoff_sources"
step prx-b-flow make prx_b
step prx-b-routed python3 scripts/check_routed.py "$base_b/reports"
step prx-b-floorplan make prx_b_floorplan
step prx-b-frozen signoff run signoff/prx_b.toml -j "$THREADS" --only frozen --out "$base_b/signoff_frozen"
step prx-b-spares make prx_b_spares
step prx-b-spares-bad-cases make prx_b_spares_bad_cases
step prx-b-scan-shift make check_scan BUILD="$base_b" SCAN_BENCH="$eco1/src/tb/prx_scan_tb.sv" \
    SCAN_SPARES="$base_b/reports/spare_flops.txt"
step prx-b-scan-bad-case make prx_b_scan_bad_case
step prx-b-equivalence make prx_b_equivalence

# ECO 2 ON THIS RUN'S BASE B
# Three mends of the control side in base B's metal layers: the patched bench on ECO 2's RTL, its
# three new tests failing on release 1.3's RTL, the ECO on this run's base B through its routed
# database, its frozen base layers, the patched scan bench with the unused spare flops, and
# equivalence with ECO 2's RTL.
eco2=build/prx_eco2
step eco2-bench-released make eco2_bench_released
step eco2-sources signoff run signoff/prx_eco2.toml -j "$THREADS" --only lock,design,bench --out "$eco2/signoff_sources"
step eco2-flow make eco2
step eco2-routed python3 scripts/check_routed.py "$eco2/reports"
step eco2-frozen signoff run signoff/prx_eco2.toml -j "$THREADS" --only frozen --out "$eco2/signoff_frozen"
step eco2-scan-shift make check_scan BUILD="$eco2" SCAN_BENCH="$eco2/src/tb/prx_scan_tb.sv" \
    SCAN_SPARES="$eco2/reports/spare_flops.txt"
step eco2-equivalence make eco2_equivalence

# ECO 3 ON THIS RUN'S ECO 2
# The TAG mend in ECO 2's metal layers: the patched bench on ECO 3's RTL, its new test failing on
# release 1.4's RTL, the ECO on this run's ECO 2 through its routed database, its frozen base
# layers, the patched scan bench with the unused spare flops, and equivalence with ECO 3's RTL.
eco3=build/prx_eco3
step eco3-bench-released make eco3_bench_released
step eco3-sources signoff run signoff/prx_eco3.toml -j "$THREADS" --only lock,design,bench --out "$eco3/signoff_sources"
step eco3-flow make eco3
step eco3-routed python3 scripts/check_routed.py "$eco3/reports"
step eco3-frozen signoff run signoff/prx_eco3.toml -j "$THREADS" --only frozen --out "$eco3/signoff_frozen"
step eco3-scan-shift make check_scan BUILD="$eco3" SCAN_BENCH="$eco3/src/tb/prx_scan_tb.sv" \
    SCAN_SPARES="$eco3/reports/spare_flops.txt"
step eco3-equivalence make eco3_equivalence

echo "$passed passed, $failed failed"
[ "$unlisted" -eq 0 ]
