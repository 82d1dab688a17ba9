#!/usr/bin/env bash
# The checks that run on every landing, in order; each is one line of the
# summary, and the run fails if any of them fails.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
}

jobs=${CI_JOBS:-8}

# Model and generated cases
step model python3 -m pytest -q model/test_model.py
step cases-current bash -c 'python3 model/generate_cases.py > /dev/null && git diff --quiet -- tests/cases'

# Record queue alone, with a short time marker interval, and the
# sequencer's window across the wrap of the event time
step record-queue make unit-record-queue
step sequencer make unit-sequencer

# Lane back end behind a decoder puppet, the decoder alone on generated
# streams, and the top with stand-in lanes and its 2^24-cycle marker run
step lane-unit make unit-lane
step decode-unit make unit-decode
step top-unit make unit-top

# Function of release 1.0 at both levels: lock, design description and
# bench. Its RTL is frozen, so its mutants and coverage are run with its
# sign-off and no longer at every landing; those of the newest release run
# below.
step function-lane signoff run signoff/sdt_lane.toml -j "$jobs" --only lock,design,bench --out build/signoff/ci/sdt_lane
step function-top signoff run signoff/sdt_top.toml -j "$jobs" --only lock,design,bench --out build/signoff/ci/sdt_top

# Synthesis, the lane through placement, and equivalence of that netlist
step synthesis make synth-lane synth-top
step lane-placement make ci-layout LAYOUT_THREADS=4
step lane-floorplan-check make ci-layout-check
step lane-equivalence make equivalence-lane-placed

# Constraints and taps before routing, at both levels
step early-lane signoff run signoff/sdt_lane.toml -j "$jobs" --early build/lane/3_place.def --out build/signoff/ci/sdt_lane.early
step early-top signoff run signoff/sdt_top.toml -j "$jobs" --early build/synth/sdt_top/synth.v --out build/signoff/ci/sdt_top.early

# Release 1.6, the newest: the five ECOs' patches on a copy of the
# sources, its model, cases and decoder bench, the USB cases and probes at
# the jitter limit, function at both levels with mutants and coverage, and
# the changed registers from release 1.5's lane synthesis
step eco5-source make eco5-source
step eco5-model bash -c 'cd build/eco5/src && python3 -m pytest -q model/test_model.py'
step eco5-cases-current bash -c 'cd build/eco5/src && python3 model/generate_cases.py > /dev/null && sha256sum --quiet -c applied'
step eco5-decode-unit make unit-decode-eco5
step eco5-usb-jitter-case make bench-case BENCH_SOURCES=build/eco5/src BENCH_CASE=usb_jitter_limit
step eco5-usb-short-sync-case make bench-case BENCH_SOURCES=build/eco5/src BENCH_CASE=usb_short_sync
step eco5-usb-jitter-probe make probe-usb-jitter-limit
step eco5-usb-short-sync-probe make probe-usb-short-sync
step eco5-function-lane signoff run signoff/sdt_lane_eco5.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci/sdt_lane_eco5
step eco5-function-top signoff run signoff/sdt_top_eco5.toml -j "$jobs" --only lock,design,bench,mutants,coverage --out build/signoff/ci/sdt_top_eco5
step eco5-changed-registers make eco5-changed-registers

# Mutant survivors of release 1.6 that no port shows, proved equal to the
# design
step lane-mutant-proofs make prove-lane-mutants
step top-mutant-proofs make prove-top-mutants

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
test "$failed" -eq 0
