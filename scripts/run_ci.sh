#!/bin/bash
# steps of the landing check; each step's log is kept under build/ci
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    tail -n 3 "build/ci/$name.log"
    echo "--- $name passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    tail -n 40 "build/ci/$name.log"
    echo "--- $name FAILED"
  fi
}

verdict_ok() {
  # signoff exits 0 on PASS, OPEN and PARTIAL; FAIL and ERROR exit non-zero
  signoff run "$@"
}

step sign_bench verdict_ok signoff/wigton_pre.toml -j 8 --only lock,design,bench,coverage,mutants --out build/ci/signoff_bench
step flow_place make -s ci-place
step sign_early verdict_ok signoff/wigton_pre.toml -j 8 --early build/wigton_pre/ci_place.odb --out build/ci/signoff_early
step floorplan make -s check-floorplan

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
