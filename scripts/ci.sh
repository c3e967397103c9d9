#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : the checks run on every landing
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT/results"

# Each step runs one command, logs it, and counts as passed only on exit 0.
# Its verdict line goes to a file of its own, since the three groups below
# run side by side.
step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local begin=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf "PASS  %-22s %5d s\n" "$name" $((SECONDS - begin)) > "$OUT/results/$name"
  else
    {
      printf "FAIL  %-22s %5d s  (%s)\n" "$name" $((SECONDS - begin)) "$log"
      tail -n 15 "$log" | sed 's/^/      /'
    } > "$OUT/results/$name"
  fi
}

# A sign-off run passes here only with its closing verdict line
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$OUT/$name"
}

# Function at both levels: lock, design, bench, coverage, mutants
lane_function() {
  signoff_step lane-function    signoff/smem_lane.toml    --only lock,design,bench,coverage,mutants -j 4
}

cluster_function() {
  signoff_step cluster-function signoff/smem_cluster.toml --only lock,design,bench,coverage,mutants -j 4
}

# Model, own proofs and record generators, then the lane's flow through
# placement with its checks and equivalence, and the top's synthesis against
# the placed lane's views, each with its early constraint check
flow_and_rest() {
  step model            python3 model/test_model.py
  step mutant-proofs    make --no-print-directory own-mutant-proofs
  step records-selftest make --no-print-directory records-selftest
  step lane-flow        make --no-print-directory lane-ci
  signoff_step lane-early       signoff/smem_lane.toml    --early build/smem_lane/3_place.def -j 4
  step lane-views       make --no-print-directory lane-views
  step cluster-synth    make --no-print-directory cluster-synth
  signoff_step cluster-early    signoff/smem_cluster.toml --early build/smem_cluster/synth/smem_cluster.v -j 4
}

begin=$SECONDS
lane_function &
cluster_function &
flow_and_rest &
wait

passed=0
failed=0
for name in model lane-function cluster-function mutant-proofs records-selftest lane-flow lane-early \
            lane-views cluster-synth cluster-early; do
  if [ ! -s "$OUT/results/$name" ]; then
    printf "FAIL  %-22s no result\n" "$name"
    failed=$((failed + 1))
  elif grep -q '^PASS' "$OUT/results/$name"; then
    cat "$OUT/results/$name"
    passed=$((passed + 1))
  else
    cat "$OUT/results/$name"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" -eq 0 ]
