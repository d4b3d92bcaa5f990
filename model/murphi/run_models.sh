#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MURPHI_OUT:-$root/build/murphi}
limit=300
status=0

for tool in rumur cc timeout; do
  if ! command -v $tool >/dev/null; then
    echo "FAIL: $tool not found (rumur is the Debian package rumur)"
    exit 1
  fi
done
mkdir -p "$out"

# check NAME SOURCE EXPECT THREADS
# EXPECT is "pass" or the error text that the run must report
check() {
  local name=$1 source=$2 expect=$3 threads=$4
  local log=$out/$name.log

  if ! rumur --threads $threads --output "$out/$name.c" "$source" >"$out/$name.rumur" 2>&1; then
    echo "FAIL: $name does not translate, see $out/$name.rumur"
    status=1
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread 2>"$out/$name.cc"; then
    echo "FAIL: $name does not compile, see $out/$name.cc"
    status=1
    return
  fi

  local start=$(date +%s)
  timeout $limit "$out/$name" >"$log" 2>&1
  local rc=$?
  local seconds=$(( $(date +%s) - start ))
  local states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

  if [ $rc -eq 124 ]; then
    echo "FAIL: $name did not finish in $limit s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name, $states, $seconds s"
    else
      echo "FAIL: $name (exit $rc), see $log"
      grep -A2 'error trace for the error' "$log" | tail -1
      status=1
    fi
  else
    if [ $rc -ne 0 ] && grep -q "$expect" "$log"; then
      echo "PASS: $name fails as it must with \"$expect\", $states, $seconds s"
    else
      echo "FAIL: $name must fail with \"$expect\" (exit $rc), see $log"
      status=1
    fi
  fi
}

# variant NAME SOURCE SWITCH VALUE [SWITCH VALUE]
# writes a copy of SOURCE with each switch set to its value
variant() {
  local name=$1 source=$2
  shift 2
  cp "$here/$source" "$out/$name.m"
  while [ $# -ge 2 ]; do
    variant_switch "$out/$name.m" $1 $2 || return 1
    shift 2
  done
}

variant_switch() {
  local file=$1 switch=$2 value=$3
  sed -i "s/^  $switch: [a-z]*;/  $switch: $value;/" "$file"
  if ! grep -q "^  $switch: $value;" "$file"; then
    echo "FAIL: switch $switch not found in $(basename "$file")"
    status=1
    return 1
  fi
}

check lane_messages "$here/lane_messages.m" pass 4
check lane_pipeline "$here/lane_pipeline.m" pass 4

# each rule removed must be caught, on one thread so that the search is breadth first
# and the trace is the shortest
variant pipeline_no_replay_hold lane_pipeline.m REPLAY_HOLD false &&
  check pipeline_no_replay_hold "$out/pipeline_no_replay_hold.m" "ring slot of an unchecked row overwritten" 1
variant pipeline_no_x_hold lane_pipeline.m X_HOLD false &&
  check pipeline_no_x_hold "$out/pipeline_no_x_hold.m" "x load squashed" 1
variant messages_no_x_hold lane_messages.m X_HOLD false &&
  check messages_no_x_hold "$out/messages_no_x_hold.m" "row result used x entries of another block" 1
variant messages_no_accumulator_hold lane_messages.m ACC_HOLD false &&
  check messages_no_accumulator_hold "$out/messages_no_accumulator_hold.m" "later-block result for a row with no first-block write" 1
variant messages_no_lane_binding lane_messages.m LANE_BY_ROW false &&
  check messages_no_lane_binding "$out/messages_no_lane_binding.m" "later-block result for a row with no first-block write" 1

# the ECO release: the uncorrectable-row change on, and its flag rule removed
variant lane_pipeline_uncorrectable lane_pipeline.m UNCORRECTABLE_ROWS true &&
  check lane_pipeline_uncorrectable "$out/lane_pipeline_uncorrectable.m" pass 4
variant pipeline_uncorrectable_no_failed_clear lane_pipeline.m UNCORRECTABLE_ROWS true FAILED_CLEAR false &&
  check pipeline_uncorrectable_no_failed_clear "$out/pipeline_uncorrectable_no_failed_clear.m" "row sent as uncorrectable before its second check" 1

if [ $status -ne 0 ]; then
  echo "model: FAIL"
else
  echo "model: PASS"
fi
exit $status
