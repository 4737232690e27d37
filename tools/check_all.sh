#!/usr/bin/env bash
# Run every CI check and count the results
set -uo pipefail
cd "$(dirname "$0")/.."

# Each chain runs its steps in order, and the chains run side by side. Steps
# of one chain share a build folder, so they must not run at once.
chains=(
    "lint"
    "model-test gen-check"
    "pins pins-selftest"
    "crossings-selftest io-budget-selftest hold-selftest hold-detour-test"
    "unit-tests front-unit"
    "eth-rx-tests eth-smoke eth-verify"
    "command-test"
    "dwell-control-test sequencer-smoke"
    "timebase-test-ci"
    "spi-smoke devices-test"
    "snapshot-smoke snapshot-test"
    "deskew-smoke stream-smoke"
    "tb-scenarios tb-selftest tb-resets"
    "tb-power-up"
    "coverage-selftest release-selftest netlist-cell-test"
    "synth memory-init pack floorplan-selftest"
    "mutants"
)
if [[ -n ${CHECKS:-} ]]; then
    chains=()
    for step in $CHECKS; do chains+=("$step"); done
fi
jobs=${CHECK_JOBS:-6}
log_dir=${BUILD:-build}/checks
mkdir -p "$log_dir"
rm -f "$log_dir"/*.verdict

# run one chain, writing a verdict file per step
run_chain() {
    local step start verdict
    for step in $1; do
        echo "check: $step ..."
        start=$(date +%s)
        if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
            verdict=pass
        else
            verdict=FAIL
        fi
        echo "$verdict $(( $(date +%s) - start ))" > "$log_dir/$step.verdict"
        tail -n 8 "$log_dir/$step.log" | sed "s/^/  $step| /"
        echo "check: $step $verdict in $(( $(date +%s) - start )) s"
    done
}

# keep at most $jobs chains running
for chain in "${chains[@]}"; do
    while (( $(jobs -rp | wc -l) >= jobs )); do wait -n; done
    run_chain "$chain" &
done
wait

# count every step of every chain, a missing verdict as a failure
passed=0
failed=0
failures=()
for chain in "${chains[@]}"; do
    for step in $chain; do
        if [[ -f $log_dir/$step.verdict ]] && [[ $(cut -d' ' -f1 "$log_dir/$step.verdict") == pass ]]; then
            passed=$((passed + 1))
        else
            failed=$((failed + 1))
            failures+=("$step")
        fi
    done
done

if (( failed )); then
    echo "check: failed steps: ${failures[*]} (logs in $log_dir)"
fi
echo "checks: $passed passed, $failed failed"
(( failed == 0 ))
