#!/usr/bin/env bash
# Landing checks: every step runs, and the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
open=0
failures=()

# A failing step that signoff/pending lists under its own name (a key without a colon) is an open item
listed() {
    [ -f signoff/pending ] && grep -q "^$1[[:space:]]" signoff/pending
}

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    elif listed "$name"; then
        open=$((open + 1))
        echo "OPEN  $name ($((SECONDS - start)) s), listed in signoff/pending; last lines of $log:"
        tail -n 10 "$log" | sed 's/^/    /'
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

# Sources: lock, design rules and the bench at both levels
step bench-part make bench-part
step bench-top make bench-top

# Engine-level latency, head loop and byte rate; unit benches and the model's self-test
step engine-check make engine-check
step unit-check make unit-check

# Partition at full size: synthesis to GDS, its floorplan and routing bars, early sign-off on the placed
# database and the sign-off command's macro, supply and routing checks on the routed one
step synth-part make synth-part
step place-part make place-part
step check-floorplan-part make check-floorplan-part
step early-part make early-part
step final-part make final-part
step check-route-part make check-route-part
step layout-part make layout-part
step views-part make views-part

# Top at full size on the partition's views, the same way
step synth-top make synth-top
step place-top make place-top
step check-floorplan-top make check-floorplan-top
step early-top make early-top
step final-top make final-top
step check-route-top make check-route-top
step layout-top make layout-top

# Hand-off views, then the project's own checks: reset from X, scan shift through every chain, scan capture, chain
# lengths, hold-buffer area, the floorplan on the routed levels, flat timing, swap time, and each of them
# on a bad input
step handoff-part make handoff-part
step handoff-top make handoff-top
step check-reset-part make check-reset-part
step check-reset-top make check-reset-top
step check-chain-lengths make check-chain-lengths
step check-scan-part make check-scan-part
step check-scan-top make check-scan-top
step check-capture-part make check-capture-part
step check-capture-top make check-capture-top
step check-hold-area make check-hold-area
step check-floorplan-final make check-floorplan-final
step check-flat-timing make check-flat-timing
step check-swap-time make check-swap-time
step checks-bad make checks-bad

# Last netlist of each level against the RTL
step equiv-part make equiv-part EQUIV_STAGE=final
step equiv-top make equiv-top EQUIV_STAGE=final

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "open items: $open (signoff/pending)"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
