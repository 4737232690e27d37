#!/usr/bin/env bash
# Snapshot controller checks and their planted faults
# usage: run_checks.sh OUT MODEL_VVP BENCH BENCH_VVP
set -uo pipefail

out=$1
model=$2
bench=$3
bench_icarus=$4
mkdir -p "$out"
passed=0
failed=0

record() {
    echo "snapshot-test: $2 $1${3:+ ($3)}"
    if [[ $1 == PASS ]]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

# run one simulation, a missing binary counting as a failed build
simulate() {
    local log=$1 binary=$2
    shift 2
    if [[ ! -s $binary ]]; then
        echo "not built" > "$log"
        return 99
    fi
    if [[ $binary == *.vvp ]]; then
        timeout 600 vvp -n "$binary" "$@" > "$log" 2>&1
    else
        timeout 600 "$binary" "$@" > "$log" 2>&1
    fi
}

# A clean run passes with exit code 0 and its own PASS line.
clean_run() {
    local item=$1 name=$2 log=$3
    shift 3
    echo "snapshot-test: $item"
    simulate "$log" "$@"
    local status=$?
    if (( status == 99 )); then
        record FAIL "$item" "not built, see the build log"
    elif (( status == 0 )) && grep -q "^$name: PASS$" "$log"; then
        record PASS "$item" "$(grep -m1 "checks passed" "$log")"
    else
        grep -E "FAIL at|zbt_sram:|%Error|ERROR" "$log" | head -n 12 | sed "s/^/  /"
        record FAIL "$item" "exit $status, see $log"
    fi
}

# A planted fault must fail the run with its own message.
planted_run() {
    local item=$1 pattern=$2 log=$3
    shift 3
    simulate "$log" "$@"
    local status=$?
    if (( status == 99 )); then
        record FAIL "$item" "not built"
    elif (( status == 0 )); then
        record FAIL "$item" "the planted fault passed, so the check is blind"
    elif grep -Eq "$pattern" "$log"; then
        record PASS "$item" "$(grep -Em1 "$pattern" "$log" | sed 's/^.*\(zbt_sram\|tb_snapshot\): //' | cut -c1-90)"
    else
        record FAIL "$item" "failed for another reason, see $log"
    fi
}

# model self-test and its protocol faults
clean_run model tb_zbt_sram "$out/model.log" "$model"
model_faults=(
    "unknown_address|selected with we_n 1, address x"
    "unknown_control|ce_n is x"
    "unknown_write_enable|selected with we_n z"
    "burst|bursts are not used"
    "byte_write|byte writes are not used"
    "unknown_data|unknown at its data edge"
    "contention|two drivers on dq"
    "clock_suspend|clock suspend is not used"
    "sleep|sleep is not used"
    "unwritten_read|which was never written"
)
for entry in "${model_faults[@]}"; do
    planted_run "model-plant-${entry%%|*}" "zbt_sram: .*${entry#*|}" "$out/model_${entry%%|*}.log" \
        "$model" "+plant=${entry%%|*}"
done

# testbench of the controller, then one wrong expectation or fault at a time
clean_run bench tb_snapshot "$out/bench.log" "$bench" +long
bench_faults=(
    "word|in clock loss trigger: word at 0x[0-9a-f]+ reads back [0-9a-f]+, expected sample [0-9]+ = [0-9a-f]+, 1 of"
    "contention|zbt_sram: two drivers on dq"
    "post_count|FAIL at .*: [0-9]+ post-trigger words, expected"
    "stop_address|FAIL at .*SNAP_STOP_ADDRESS after the clock loss reads"
    "cause|FAIL at .*in clock loss trigger: SNAP_STATUS 0x[0-9a-f]+, expected state 0 cause 2"
    "busy|FAIL at .*write of 0x1 to 0x0060 answered OP_BUSY, expected OP_OK"
    "held|FAIL at .*read of 0x0063 answered OP_DOMAIN_IN_RESET, expected OP_OK"
    "pps_flag|FAIL at .*has 1PPS flag 1"
    "dropout_flag|FAIL at .*has dropout flag 1"
    "rate|FAIL at .*: [0-9]+ words written for [0-9]+ samples"
    "retune_flag|FAIL at .*words carry the retune flag, expected 2"
    "unwritten|zbt_sram: read of 0x100000, which was never written"
    "header|FAIL at .*: header 53530105"
    "packet_address|FAIL at .*: packet at 0x[0-9a-f]+, expected 0x[0-9a-f]+"
    "trigger_window|FAIL at .*: trigger flag on sample [0-9]+, expected [0-9]+ to [0-9]+"
    "stopped_write|FAIL at .*: write to 0x[0-9a-f]+ while the ring is stopped"
    "first_access|FAIL at .*: status read in the first cycle after the hold"
    "tail_busy|FAIL at .*: packet builder not busy while a readback byte waits for the transmitter"
)
for entry in "${bench_faults[@]}"; do
    planted_run "bench-plant-${entry%%|*}" "${entry#*|}" "$out/bench_${entry%%|*}.log" \
        "$bench" "+plant=${entry%%|*}" +max_errors=100
done

# the same testbench in four states, where unknown pins are seen
clean_run bench-four-state tb_snapshot "$out/bench_icarus.log" "$bench_icarus"

echo "snapshot-test: $passed passed, $failed failed"
if (( failed == 0 && passed > 0 )); then
    echo "snapshot-test: PASS"
    exit 0
fi
echo "snapshot-test: FAIL"
exit 1
