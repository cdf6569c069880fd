#!/bin/bash
# Passes only where a sign-off run's report gives the verdict PASS.
# signoff exits 0 on SIGNOFF OPEN and SIGNOFF PARTIAL too, and only SIGNOFF PASS is signed off.
# A missing or unreadable report fails.
# Usage: signoff_verdict.sh RUN_FOLDER
set -u
report=${1:?usage: signoff_verdict.sh RUN_FOLDER}/report.json
if [ ! -r "$report" ]; then
  echo "signoff_verdict: FAIL no readable report at $report"
  exit 1
fi
verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "$report") || {
  echo "signoff_verdict: FAIL report $report has no verdict"
  exit 1
}
if [ "$verdict" != PASS ]; then
  echo "signoff_verdict: FAIL verdict $verdict in $report"
  exit 1
fi
echo "signoff_verdict: PASS $report"
