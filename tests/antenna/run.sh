#!/bin/bash
# The strict antenna check (scripts/antenna_strict.sh) on the small layouts of make_cases.py:
# it must report the 300 um Metal2 wire on the gate without a diode and with a diode that joins
# only through Metal3, and report nothing with a diode beside the gate. A case that KLayout could
# not run fails here too, since each outcome is read from the check's report.
set -uo pipefail
out=$1
mkdir -p "$out"
$PYTHON_EXE "$(dirname "$0")/make_cases.py" "$out" || exit 1
status=0
for case in bad late_diode good; do
  NUM_CORES=2 "$(dirname "$0")/../../scripts/antenna_strict.sh" "$out/$case.gds" bpt "$out/$case" >"$out/$case.log" 2>&1
  code=$?
  report=$out/$case/report.txt
  if [ "$case" = good ]; then
    if [ $code -eq 0 ] && grep -q "^ANTENNA PASS$" "$report" 2>/dev/null; then
      echo "antenna test $case: passes, as it must"
    else
      echo "antenna test $case: FAIL, the check did not pass a diode beside the gate"; status=1
    fi
  else
    if [ $code -ne 0 ] && grep -q "^  925 on Metal2 against 200" "$report" 2>/dev/null && grep -q "^ANTENNA FAIL$" "$report"; then
      echo "antenna test $case: fails on Metal2 at 925, as it must"
    else
      echo "antenna test $case: FAIL, the check did not report the wire"; status=1
    fi
  fi
done
exit $status
