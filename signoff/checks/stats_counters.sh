#!/usr/bin/env bash
# ============================================================================
# stats_counters.sh -- proof of the filter statistics counters
# ============================================================================
# Usage: stats_counters.sh PACKAGE FILTER_STATS OUT
set -u
name=check_stats_counters
here=$(cd "$(dirname "$0")" && pwd)
package=$1
unit=$2
out=$3

fail() {
  echo "$name: FAIL ($1)"
  exit 1
}

# inputs
for file in "$package" "$unit" "$here/stats_counters.sby" "$here/stats_counters_check.sv"; do
  [ -s "$file" ] || fail "cannot run: $file is missing"
done
command -v sby > /dev/null || fail "cannot run: sby is not on PATH"

rm -rf "$out" && mkdir -p "$out"
cp "$here/stats_counters.sby" "$here/stats_counters_check.sv" "$out"/
cp "$package" "$out"/hrs_pkg.sv
cp "$unit" "$out"/filter_stats.sv
cd "$out"

# unbounded proof
sby -f stats_counters.sby prove > prove.log 2>&1
prove_rc=$?
prove_done=$(grep -o "DONE ([A-Z]*, rc=[0-9]*)" prove.log | tail -1)

if [ $prove_rc -ne 0 ] || [ "$prove_done" != "DONE (PASS, rc=0)" ]; then
  failed=$(sed -n 's/.*failed assertion stats_counters_check\.\([a-z_]*\) .* step \([0-9]*\)$/\1 at step \2/p' prove.log \
           | tr 'a-z' 'A-Z' | sed 's/ AT STEP / at step /' | sort -u | paste -sd, - | sed 's/,/, /g')
  [ -n "$failed" ] && fail "$failed differs from the shadow count, trace in $out/stats_counters_prove/engine_0"
  tail -15 prove.log
  fail "proof ended ${prove_done:-without a verdict}"
fi

frame=$(sed -n 's/.*Proved output [0-9]* in frame \([0-9]*\).*/\1/p' prove.log | sort -n | tail -1)
seconds=$(sed -n 's/.*summary: Elapsed clock time .*(\([0-9]*\))$/\1/p' prove.log | tail -1)

# reachability of the meeting and the wrap
sby -f stats_counters.sby cover > cover.log 2>&1
cover_rc=$?
reached=$(grep -c "summary:   reached cover statement" cover.log)
if [ $cover_rc -ne 0 ] || [ "$reached" -ne 2 ]; then
  tail -15 cover.log
  fail "$reached of 2 covers reached"
fi

echo "$name: PASS (3 counters equal to the shadow count, PDR invariant at frame ${frame:-?}, ${seconds:-?} s, 2 of 2 covers)"
