#!/usr/bin/env bash
# Usage: [DESIGN=design.json] [SETTINGS=FILE] bash tools/equivalence.sh NETLIST [STAGES [WORK]]
# Proves a netlist of the flow equal to the RTL of DESIGN with eqcheck, scan held off.
set -eu -o pipefail

netlist=$(realpath "$1")
stages=$(realpath -m "${2:-build/prx/synth/stages}")
root=$(pwd)

# The data registers have no reset, so only the stages of synthesis let the
# search pair them with the RTL. Without them it ends undecided.
if [ ! -f "$stages/ladder.txt" ]; then
    echo "no synthesis stages in $stages: synthesize again (make synth)" >&2
    exit 5
fi

# eqcheck refuses paths through links, and build/ may be one.
mkdir -p "${3:-build/prx/equivalence}"
work=$(realpath "${3:-build/prx/equivalence}")
rm -rf "$work/design" "$work/lib" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/design" "$work/lib"

# LIBRARIES
# SETTINGS names a build's own settings, read after the released ones (the speed grade's read every SLVT group)
liberty=$(tclsh <<TCL
source flow/settings.tcl
foreach extra {${SETTINGS:-}} {
    source \$extra
}
puts [concat \$liberty_files [tree_libraries \$corner]]
TCL
)
libraries=()
for file in $liberty; do
    name=$(basename "$file" .gz)
    case $file in
        *.gz) zcat "$file" >"$work/lib/$name" ;;
        *) cp "$file" "$work/lib/$name" ;;
    esac
    libraries+=("lib/$name")
done

# REFERENCE
# The RTL ties the scan outputs low, and the stitched netlist drives them from its chains.
sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN:-design.json}")
lib_flags=()
for library in "${libraries[@]}"; do
    lib_flags+=(--lib "$work/$library")
done
gatesyn ref --top prx "${lib_flags[@]}" --remove-port test_scan_out -o "$work/design/ref.v" $sources

# CANDIDATE
python3 - "$netlist" "$work/design/net.v" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
head_end = text.index(");")
head = re.sub(r",\s*test_scan_out\b", "", text[:head_end])
body = re.sub(r"\boutput\s+(\[\d+:\d+\]\s*)?test_scan_out\s*;", r"wire \1test_scan_out;", text[head_end:])
# Fill, decap and tap cells have no logic and no Liberty view
body = re.sub(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\n", "", body, flags=re.M)
open(sys.argv[2], "w").write(head + body)
PY
cp -r "$stages" "$work/design/stages"

# JOB
cd "$work"
{
    echo "input_paths:"
    echo "  - ['design/ref.v', 'design/ref.v.boxes']"
    echo "  - ['design/net.v', 'design/ref.v.boxes']"
    echo "verilog_design1_top: 'prx'"
    echo "verilog_design2_top: 'prx'"
    printf "liberty_files: [%s]\n" "$(printf "'%s', " "${libraries[@]}" | sed 's/, $//')"
    echo "hints: ['design/stages']"
    cat "$root/tools/equivalence.yaml"
} >job.yaml
eqcheck --config job.yaml
