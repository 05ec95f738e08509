#!/usr/bin/env bash
# ============================================================================
# ci.sh -- the landing checks, one step after another
# ============================================================================
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "== $name"
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/   | /'
  fi
  grep -E "^(SIGNOFF|FAIL|FIGURES)" "$log" | sed 's/^/   /' || true
}

# reference model
step model make model

# release 1.1 sources, patched from the frozen ones, and the patched model
step stats_model bash -c "make classifier_stats_src && cd build/classifier_stats/src && /usr/bin/python3 -m pytest -q -p no:cacheprovider model/tests"

# counters proved at unit level, and the proof seen to fail on bad variants
step stats_counters make check_stats_counters check_stats_counters_bad

# specification's limits
step lock signoff lock

# function at both levels of release 2.0; the release 1.0 and 1.1 levels
# hold the same RTL, and their function is recorded in their release runs
step bank_function signoff run signoff/bloom_bank_compact.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_bloom_bank_compact -j "${THREADS:-8}"
step top_function signoff run signoff/classifier_compact.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_classifier_compact -j "${THREADS:-8}"

# request bus and answer held across the APB handshake, checked inside the
# design on the release 2.0 RTL
step crossing make check_crossing

# the same with synchronizers and reset catchers that resolve one edge late
step crossing_skew make check_crossing_skew

# the reset spacing run seen to fail with its second reset under the limit
step reset_spacing_bad make check_reset_spacing_bad

# compact partition flow through global placement, equivalence, floorplan targets
step bank_flow make compact_bloom_bank_ci

# constraints and taps before routing
step bank_early signoff run signoff/bloom_bank_compact.toml --early build/compact/bloom_bank/6_scan_stitch.def \
  --out build/signoff/early_bloom_bank_compact
step bank_views make compact_bloom_bank_views
step top_synth make compact_classifier_synth
step top_early signoff run signoff/classifier_compact.toml --early build/compact/classifier/synth.v \
  --out build/signoff/early_classifier_compact

# the power grid's check on the M6 pairs seen to fail on a bad pitch
step grid_check_bad make compact_file FILE=classifier/power_grid_bad.pass

# the hand-off check seen to fail on bad views
step handoff_check make handoff_check_bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
