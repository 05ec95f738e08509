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

# specification's limits
step lock signoff lock

# function at both levels
step bank_function signoff run signoff/bloom_bank.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_bloom_bank -j "${THREADS:-8}"
step top_function signoff run signoff/classifier.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff/ci_classifier -j "${THREADS:-8}"

# partition flow through global placement, equivalence, floorplan targets
step bank_flow make bloom_bank_ci

# constraints and taps before routing
step bank_early signoff run signoff/bloom_bank.toml --early build/bloom_bank/6_scan_stitch.def \
  --out build/signoff/early_bloom_bank
step bank_views make bloom_bank_views
step top_synth make classifier_synth
step top_early signoff run signoff/classifier.toml --early build/classifier/synth.v \
  --out build/signoff/early_classifier

# the hand-off check seen to fail on bad views
step handoff_check make handoff_check_bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
