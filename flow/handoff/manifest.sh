#!/usr/bin/env bash
# Hand-off manifest of one level
set -u
folder=$1
design=$2
stage=$3
run=$4
parasitics=$5
manifest=$folder/MANIFEST.txt
views="$design.gds $design.lef ${design}_SS.lib ${design}_TT.lib ${design}_FF.lib $design.v
       ${design}_SS.spef ${design}_TT.spef ${design}_FF.spef ${design}_func.sdc ${design}_shift.sdc ${design}_scan_chains.txt"

# List each view, and fail on one that is missing or empty
status=0
commit=$(git rev-parse HEAD)
if [ -z "$(git status --porcelain)" ]; then tree=clean; else tree=modified; fi
verdict=none
if [ -f "$run/report.json" ]; then
  verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("verdict", "unread"))' "$run/report.json")
fi
{
  echo "design      $design"
  echo "stage       $stage"
  echo "commit      $commit ($tree)"
  echo "run         $run (sign-off verdict: $verdict)"
  echo "parasitics  $parasitics"
  echo "written     $(date -u +%Y-%m-%dT%H:%MZ)"
  echo
  printf '%-28s %12s  %s\n' file bytes sha256
} > "$manifest"
for view in $views; do
  if [ ! -s "$folder/$view" ]; then
    echo "FAIL $folder/$view is missing or empty"
    printf '%-28s %12s  %s\n' "$view" missing - >> "$manifest"
    status=1
    continue
  fi
  printf '%-28s %12s  %s\n' "$view" "$(stat -c %s "$folder/$view")" "$(sha256sum "$folder/$view" | cut -d' ' -f1)" >> "$manifest"
done
cat "$manifest"
[ $status = 0 ] && echo "PASS manifest of $design"
exit $status
