#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# ci.sh : the checks run on every landing
# -----------------------------------------------------------------------------
set -u
cd "$(dirname "$0")/.."

OUT=build/ci
rm -rf "$OUT"
mkdir -p "$OUT"

passed=0
failed=0

# Each step runs one command, logs it, and counts as passed only on exit 0
step() {
  local name=$1
  shift
  local log=$OUT/$name.log
  local begin=$SECONDS
  if "$@" > "$log" 2>&1; then
    printf "PASS  %-22s %5d s\n" "$name" $((SECONDS - begin))
    passed=$((passed + 1))
  else
    printf "FAIL  %-22s %5d s  (%s)\n" "$name" $((SECONDS - begin)) "$log"
    tail -n 15 "$log" | sed 's/^/      /'
    failed=$((failed + 1))
  fi
}

# A sign-off run passes here only with its closing verdict line
signoff_step() {
  local name=$1
  shift
  step "$name" signoff run "$@" --out "$OUT/$name"
}

# Reference model and committed cases
step model            python3 model/test_model.py

# Function at both levels: lock, design, bench, coverage, mutants
signoff_step lane-function    signoff/smem_lane.toml    --only lock,design,bench,coverage,mutants -j 4
signoff_step cluster-function signoff/smem_cluster.toml --only lock,design,bench,coverage,mutants -j 4

# Mutants that the sign-off's proof leaves undecided, proved at their module
# or at the lane's search stages
step mutant-proofs    make --no-print-directory own-mutant-proofs

# Record generators, each refusing its bad input
step records-selftest make --no-print-directory records-selftest

# Lane flow through global placement, its checks and equivalence
step lane-flow        make --no-print-directory lane-ci
signoff_step lane-early       signoff/smem_lane.toml    --early build/smem_lane/3_place.def -j 4

# Cluster synthesis against the placed lane's views, and its early check
step lane-views       make --no-print-directory lane-views
step cluster-synth    make --no-print-directory cluster-synth
signoff_step cluster-early    signoff/smem_cluster.toml --early build/smem_cluster/synth/smem_cluster.v -j 4

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
