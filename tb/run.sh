#!/usr/bin/env bash
# ============================================================================
# run.sh  Build the testbench with Verilator and run its plusarg sets
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/tb
mkdir -p "$out/logs"

# Sources from design.json: design files, then the bench
mapfile -t files < <(python3 - <<'PY'
import glob, json
design = json.load(open("design.json"))
paths = []
for pattern in design["files"] + design["bench"]["files"]:
    paths += sorted(glob.glob(pattern)) if "*" in pattern else [pattern]
print("\n".join(paths))
PY
)
mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

if [ "${1:-}" != "--no-build" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module msc_tb \
    -Mdir "$out/obj" -j 4 "${files[@]}" >"$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }
else
  shift
fi

# Runs, optionally only those whose name matches the first argument
total=0
status=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
  if [ -n "${1:-}" ] && [[ "$name" != *"$1"* ]]; then
    continue
  fi
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/Vmsc_tb" $args +period_ns=1.25 >"$out/logs/$name.log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$out/logs/$name.log" | tail -n 1)
  last=$(grep -v "^- \|^\s*$" "$out/logs/$name.log" | tail -n 1)
  [ "$last" = "BENCH PASS" ] || status=1
  printf "%-28s %6.1f s  %s\n" "$name" "$seconds" "${verdict:-no verdict}"
  grep "FIGURE" "$out/logs/$name.log" | sed 's/^/    /'
done
printf "%-28s %6.1f s\n" "total" "$total"
exit $status
