#!/usr/bin/env bash
# Content key of one level's build inputs: the committed files that its flow
# stages read, by content and path. make signoff keeps a stage whose stamp
# holds the same key, whatever the files' dates.
set -euo pipefail

cd "$(dirname "$0")/.."
# The tile's own procedures in flow/lib (tile_*) do not reach the partition.
case ${1:-} in
  lane) paths="rtl/spmv_pkg.sv rtl/common rtl/lane sim constraints/spmv_lane designs/spmv_lane.json
    flow/flow.mk flow/lib flow/spmv_lane" ;;
  tile) paths="rtl sim constraints/spmv_tile designs/spmv_tile.json flow/flow.mk flow/tile.mk flow/lib
    flow/spmv_lane flow/spmv_tile" ;;
  eco) paths="eco tb flow/eco.mk designs/spmv_lane_eco.json designs/spmv_tile_eco.json" ;;
  *) echo "usage: $0 lane | tile | eco" >&2; exit 2 ;;
esac

files=$(git ls-files -- $paths)
if [ "$1" = lane ]; then
  files=$(printf '%s\n' $files | grep -v '^flow/lib/tile_' || true)
fi
[ -n "$files" ] || { echo "stage_key: no files under $paths" >&2; exit 1; }
{
  for file in $files; do
    [ -f "$file" ] || { echo "stage_key: $file is listed but missing" >&2; exit 1; }
    printf '%s %s\n' "$(sha256sum < "$file" | cut -d' ' -f1)" "$file"
  done
  if [ "$1" = tile ]; then
    # the tile is built on the partition's views
    printf 'lane %s\n' "$("$0" lane)"
  fi
  if [ "$1" = eco ]; then
    # the ECO starts from both levels' databases
    printf 'tile %s\n' "$("$0" tile)"
  fi
} | sha256sum | cut -d' ' -f1
