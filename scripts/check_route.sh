#!/bin/bash
# usage: scripts/check_route.sh DRC_REPORT STAGE_FIGURES
set -euo pipefail

drc_report=$1
figures=$2

for file in "$drc_report" "$figures"; do
  [ -f "$file" ] || { echo "FAIL route: $file is missing"; exit 1; }
done

# The router writes one "violation type" entry for each violation left, and
# nothing when none is left. Any other text is unreadable and fails.
violations=$(grep -c '^violation type' "$drc_report" || true)
if [ "$violations" = 0 ] && [ -n "$(tr -d '[:space:]' < "$drc_report")" ]; then
  echo "FAIL route: $drc_report holds no violation entries but is not empty"
  exit 1
fi
antennas=$(awk '$1 == "antenna_violations" { print $2 }' "$figures")

echo "router violations $violations, antenna violations ${antennas:-missing}"
if [ "$violations" != 0 ]; then
  grep -A 2 '^violation type' "$drc_report" | head -9
  echo "FAIL route: $violations router violations"
  exit 1
fi
if [ "$antennas" != 0 ]; then
  echo "FAIL route: antenna violations ${antennas:-not reported}"
  exit 1
fi
echo "PASS route"
