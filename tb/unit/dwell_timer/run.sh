#!/usr/bin/env bash
# Run the dwell timer testbench and judge its log
# usage: run.sh BINARY LOG
set -uo pipefail

binary=$1
log=$2

# Run with a high error limit, so that every RTL assertion is printed and
# counted instead of stopping the run at the first.
start=$(date +%s)
timeout 900 "$binary" +verilator+error+limit+100000 2>&1 | tee "$log" \
    | grep --line-buffered -E "^dwell_timer: ([0-9]+ clocks|sweep|random|FAIL)|%Error|%Fatal" | awk "n++ < 60 { print; fflush() }"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# judge by exit status, summary line and assertion count
summary=$(grep -E "^dwell_timer: [0-9]+ checks passed, [0-9]+ failed$" "$log")
assertions=$(grep -c "%Error: .*Assertion failed in tb_dwell_timer\.dut" "$log")
echo "dwell_timer: ${summary#dwell_timer: }, $assertions RTL assertions, exit status $status, $seconds s"
if (( status == 0 )) && (( assertions == 0 )) && ! grep -qE "^dwell_timer: FAIL|%Error|%Fatal" "$log" && grep -q "^dwell_timer: PASS$" "$log" \
    && echo "$summary" | grep -Eq ": [1-9][0-9]* checks passed, 0 failed$"; then
    echo "dwell_timer: PASS"
    exit 0
fi
echo "dwell_timer: FAIL, see $log"
exit 1
