#!/bin/sh
# -----------------------------------------------------------------------------
# targets_old_layout.sh : target check on the fabric channel layout
# -----------------------------------------------------------------------------
# Takes a build folder of commit 0246305, whose lanes 1/2 and 5/6 stood 56 um
# apart around the memory fabric channel. Passes only when the target check
# fails on both channels.

set -u
build=${1:?build folder of the layout to check}
project=$(cd "$(dirname "$0")/../../.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON:-python3}

cluster_def=$build/smem_cluster/final/smem_cluster.def
lane_lef=$build/smem_lane/views/smem_lane.lef
lane_def=
for candidate in "$build/smem_lane/final/smem_lane.def" "$build/smem_lane/6_final.def" "$build/smem_lane/3_place.def"; do
  if [ -f "$candidate" ]; then
    lane_def=$candidate
    break
  fi
done

for required in "$cluster_def" "$lane_lef" "$lane_def"; do
  if [ ! -f "$required" ]; then
    echo "FAIL  old layout                 missing ${required:-the lane DEF under $build/smem_lane}"
    exit 1
  fi
done

# Check
output=$("$python" "$project/scripts/own/check_targets.py" --lane-def "$lane_def" --cluster-def "$cluster_def" \
  --lef "$flow_home"/platforms/asap7/lef/asap7_tech_*.lef "$flow_home"/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef \
        "$flow_home"/platforms/asap7/lef/fakeram*.lef "$project/views/clk_pll/clk_pll.lef" "$lane_lef" \
  --ir-lane "$build/signoff/smem_lane/report.json" --ir-cluster "$build/signoff/smem_cluster/report.json")
status=$?
echo "$output"

# Verdict
if [ $status -eq 1 ] && echo "$output" | grep -q "^FAIL  channel 1/2 " && echo "$output" | grep -q "^FAIL  channel 5/6 "; then
  echo "PASS  old layout                 the target check fails on the channels 1/2 and 5/6"
  exit 0
fi
echo "FAIL  old layout                 the target check did not fail on the channels 1/2 and 5/6 (exit $status)"
exit 1
