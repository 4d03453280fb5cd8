#!/usr/bin/env bash
# ============================================================================
# depths.sh  The bench's runs at other write-data FIFO depths
# ============================================================================
# The write-data FIFO depth of every partition is msc_pkg::WDATA_BEATS (4 to 7
# beats accepted). The bench and the sign-off build the committed depth only;
# this script copies the sources to build/tb_depth<N>/tree, sets WDATA_BEATS to
# N there, and runs the bench's plusarg sets with tb/run.sh in that copy.
#   bash tb/depths.sh [N ...]      (default: 5 6 7)
# It fails if any run fails, or if the constant is not found exactly once.
set -uo pipefail
cd "$(dirname "$0")/.."

depths=("$@")
[ ${#depths[@]} -gt 0 ] || depths=(5 6 7)

status=0
for depth in "${depths[@]}"; do
  if ! [[ "$depth" =~ ^[4-7]$ ]]; then
    echo "depth $depth: outside 4 to 7"
    status=1
    continue
  fi
  tree=build/tb_depth$depth/tree
  rm -rf "$tree"
  mkdir -p "$tree"
  cp -r rtl tb model models design.json "$tree/"
  pattern='^(  localparam int WDATA_BEATS  = )[0-9]+;'
  found=$(grep -cE "$pattern" "$tree/rtl/msc_pkg.sv")
  if [ "$found" != 1 ]; then
    echo "depth $depth: WDATA_BEATS found $found times in msc_pkg.sv, not once"
    status=1
    continue
  fi
  sed -i -E "s/$pattern/\1$depth;/" "$tree/rtl/msc_pkg.sv"
  grep -qE "WDATA_BEATS  = $depth;" "$tree/rtl/msc_pkg.sv" || { echo "depth $depth: not set"; status=1; continue; }
  echo "== WDATA_BEATS $depth"
  bash "$tree/tb/run.sh" || status=1
done
exit $status
