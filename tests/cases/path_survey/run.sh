#!/bin/bash
# Path survey self-test
set -u
build=${1:?usage: run.sh BUILD_FOLDER}
here=$(cd "$(dirname "$0")" && pwd)
survey="python3 $here/../../../tools/path_survey.py"
mkdir -p "$build"
failures=0
clock='$glbnet$clk$TRELLIS_IO_IN'

# route the test block at a clock it cannot meet
echo "path_survey selftest: synthesizing survey_block"
yosys -q -l "$build/synth.log" -p "read_slang $here/survey_block.sv --top survey_block; \
    synth_ecp5 -top survey_block -json $build/block.json" || { echo "FAIL synthesis"; exit 1; }
printf 'FREQUENCY PORT "clk" 400 MHZ;\n' > "$build/block.lpf"
echo "path_survey selftest: placing and routing"
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$build/block.lpf" --lpf-allow-unconstrained \
    --json "$build/block.json" --seed 1 --timing-allow-fail --write "$build/routed.json" \
    --report "$build/report.json" --detailed-timing-report --log "$build/pnr.log" > /dev/null 2>&1 \
    || { tail -20 "$build/pnr.log"; echo "FAIL place and route"; exit 1; }

# expect one outcome from one run
expect() {
    local label=$1 status=$2 fault=$3; shift 3
    "$@" > "$build/$label.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || { [ -n "$fault" ] && ! grep -q "\[$fault\]" "$build/$label.log"; }; then
        echo "FAIL $label: exit $got, expected $status ${fault:+with [$fault]}"
        tail -5 "$build/$label.log"
        failures=$((failures + 1))
    else
        echo "ok   $label: exit $got ($(grep -m1 -E '^(PASS|FAIL)' "$build/$label.log"))"
    fi
}

# survey the routed block against its own log
expect good 0 "" $survey --routed "$build/routed.json" --report "$build/report.json" --clock "$clock" \
    --log "$build/pnr.log"

# break the inputs one at a time
python3 - "$build" <<'PYTHON'
import json, sys
build = sys.argv[1]
report = json.load(open(f"{build}/report.json"))
del report["detailed_net_timings"]
json.dump(report, open(f"{build}/report_no_nets.json", "w"))
routed = json.load(open(f"{build}/routed.json"))
cells = next(iter(routed["modules"].values()))["cells"]
name = next(n for n, c in cells.items() if c["type"] == "TRELLIS_COMB")
cells[name]["type"] = "TRELLIS_SLICE"
json.dump(routed, open(f"{build}/routed_bad_type.json", "w"))
PYTHON
expect no_nets 2 missing_section $survey --routed "$build/routed.json" --report "$build/report_no_nets.json" \
    --clock "$clock"
expect bad_type 2 unparsed $survey --routed "$build/routed_bad_type.json" --report "$build/report.json" --clock "$clock"
expect no_file 2 missing_file $survey --routed "$build/absent.json" --report "$build/report.json" --clock "$clock"
expect wrong_log 1 "" $survey --routed "$build/routed.json" --report "$build/report.json" --clock "$clock" \
    --log "$build/pnr.log" --period 2.5 --tolerance -1

if [ "$failures" -ne 0 ]; then
    echo "path_survey selftest: $failures cases failed"
    exit 1
fi
echo "path_survey selftest: all cases behaved as expected"
