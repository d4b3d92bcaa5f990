#!/usr/bin/env bash
# The partition's timing views against its netlist and parasitics in place: the
# tile is timed once on the views and once on the netlists, at SS and FF, and
# the worst setup and hold slack through every partition pin must agree.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  echo "usage: $0 [--break view]" >&2
  exit 2
}

broken=
case ${1:-} in
  "") ;;
  --break) [ "${2:-}" = view ] || usage; broken=view ;;
  *) usage ;;
esac

tolerance_ps=2.0
out=${VIEW_OUT:-build/own_checks/views}${broken:+_broken}
mkdir -p "$out"
command -v sta > /dev/null || { echo "VIEW_CHECK FAIL: sta not found"; exit 1; }
lane_results=${LANE_RESULTS:-build/spmv_lane/results/asap7/spmv_lane/base}

# --break view times a copy of the views in which every clock-to-output arc of
# one result pin is 5 ps late (tests/cases/view_check), so the check must fail
if [ -n "$broken" ]; then
  copy=$out/broken_lane
  rm -rf "$copy"
  mkdir -p "$copy"
  for file in 6_final.v 6_final_slow.spef 6_final_fast.spef; do
    ln -s "$(realpath -e "$lane_results/$file")" "$copy/$file" || exit 1
  done
  for corner in slow fast; do
    python3 tests/cases/view_check/late_arc.py "$lane_results/spmv_lane_$corner.lib" "$copy/spmv_lane_$corner.lib" || exit 1
  done
  lane_results=$copy
fi
export LANE_RESULTS=$lane_results

failed=0
for corner in slow fast; do
  for source in view netlist; do
    log=$out/${source}_$corner.log
    slacks=$out/${source}_$corner.txt
    rm -f "$slacks"
    FLAT_SCOPE=tile FLAT_CORNER=$corner FLAT_VIEWS=$([ $source = view ] && echo 1 || echo 0) FLAT_BOUNDARY=$slacks \
      sta -no_splash -threads "${THREADS:-4}" -exit scripts/flat_timing.tcl > "$log" 2>&1
    if ! grep -q '^flat: boundary slacks written' "$log" || [ ! -s "$slacks" ]; then
      echo "VIEW_CHECK FAIL: no boundary slacks on the $source at $corner, see $log"
      failed=1
    fi
  done
done
[ $failed -eq 0 ] || exit 1

python3 - "$out" "$tolerance_ps" <<'PYTHON'
import sys

out, tolerance = sys.argv[1], float(sys.argv[2])


def read(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            sys.exit(f"VIEW_CHECK FAIL: {path}:{number} unreadable: {line.strip()}")
        slacks[fields[0]] = (fields[1], fields[2], fields[3])
    return slacks


failures = 0
for corner, name in (("slow", "SS"), ("fast", "FF")):
    view = read(f"{out}/view_{corner}.txt")
    netlist = read(f"{out}/netlist_{corner}.txt")
    if set(view) != set(netlist):
        sys.exit(f"VIEW_CHECK FAIL: the pins differ at {name}: {sorted(set(view) ^ set(netlist))[:5]}")
    worst = {}
    for pin in sorted(view):
        direction = view[pin][0]
        for index, check in ((1, "setup"), (2, "hold")):
            a, b = view[pin][index], netlist[pin][index]
            if a == "INF" and b == "INF":
                continue
            if (a == "INF") != (b == "INF"):
                print(f"view_check: {name} {check} {pin}: view {a}, netlist {b}")
                failures += 1
                continue
            difference = float(a) - float(b)
            key = (direction, check)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, pin, float(a), float(b))
            if abs(difference) > tolerance:
                failures += 1
    for (direction, check), (difference, pin, a, b) in sorted(worst.items()):
        print(f"view_check: {name} {direction} {check}: worst view minus netlist {difference:+.1f} ps at {pin} "
              f"(view {a:+.1f}, netlist {b:+.1f})")
print(f"view_check: {failures} pin checks differ by more than {tolerance} ps")
if failures:
    sys.exit("VIEW_CHECK FAIL")
print("VIEW_CHECK PASS")
PYTHON
