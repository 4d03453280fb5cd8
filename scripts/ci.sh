#!/usr/bin/env bash
# ============================================================================
# ci.sh  Landing checks, run in parallel groups with one summary line
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
log_dir=build/ci
passed=0
failed=0
failed_names=""

# One step: name, then the command
run_step() {
  local name=$1
  shift
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "ci: $name passed"
    tail -n 3 "$log_dir/$name.log" | sed 's/^/    /'
    return 0
  fi
  echo "ci: $name FAILED (last lines of $log_dir/$name.log)"
  tail -n 25 "$log_dir/$name.log" | sed 's/^/    /'
  return 1
}

# Step list
steps=(
  "lock|signoff lock"
  "bench_top|signoff run signoff/msc_top.toml --only lock,design,bench --out build/ci/signoff_top"
  "bench_port|signoff run signoff/msc_port.toml --only lock,design,bench --out build/ci/signoff_port"
  "flow|make ci-port check-floorplan-bad && make early-top"
  "mutants_top|signoff run signoff/msc_top.toml --only mutants --out build/ci/mutants_top"
  "mutants_port|signoff run signoff/msc_port.toml --only mutants --out build/ci/mutants_port"
  "coverage_top|signoff run signoff/msc_top.toml --only coverage --out build/ci/coverage_top"
  "coverage_port|signoff run signoff/msc_port.toml --only coverage --out build/ci/coverage_port"
)

# Run every step in the background, at most four at once
declare -A pids
for entry in "${steps[@]}"; do
  name=${entry%%|*}
  command=${entry#*|}
  while [ "$(jobs -rp | wc -l)" -ge 4 ]; do
    wait -n || true
  done
  ( run_step "$name" bash -c "$command" >"$log_dir/$name.summary" 2>&1 ) &
  pids[$name]=$!
done

for entry in "${steps[@]}"; do
  name=${entry%%|*}
  if wait "${pids[$name]}"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
  cat "$log_dir/$name.summary"
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] || { echo "ci: failed steps:$failed_names"; exit 1; }
