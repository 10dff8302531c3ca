#!/usr/bin/env bash
# CI checks in order, with a pass and fail count
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one named step and record its verdict
step() {
    local name=$1
    shift
    echo "ci: --- $name: $*"
    local start=$SECONDS
    if "$@" >"$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 30 "$out/$name.log"
    fi
}

step model-test python3 model/test_model.py
step lock signoff lock
step top-bench signoff run signoff/blm_top.toml --only lock,design,bench,coverage,mutants --out "$out/top-bench"
step channel-bench signoff run signoff/blm_channel.toml --only lock,design,bench,coverage --out "$out/channel-bench"
step xcheck scripts/xcheck.sh
step channel-place make channel-place
step channel-floorplan-check make channel-floorplan-check
step channel-early signoff run signoff/blm_channel.toml --early "$(make -s channel-placed-odb)" --out "$out/channel-early"
step top-netlist make top-netlist
step top-early signoff run signoff/blm_top.toml --early "$(make -s top-synth-netlist)" --out "$out/top-early"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
