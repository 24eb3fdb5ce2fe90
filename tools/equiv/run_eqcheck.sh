#!/usr/bin/env bash
# Equivalence run
#
# tools/equiv/run_eqcheck.sh WORK_DIR JOB EXPECT LOG
# Runs eqcheck on JOB inside WORK_DIR, whose real path is taken as eqcheck
# refuses links, and passes only on the verdict EXPECT: equivalent (exit 0)
# or different (exit 1). No answer, a refusal, a crash or a time-out fails.
set -uo pipefail

work_dir=$(realpath "$1")
job=$2
expect=$3
log=$(realpath -m "$4")
# Leave eqcheck its own budget, then stop it
limit=${EQUIV_TIME_LIMIT:-900}

case $expect in
  equivalent) wanted=0 ;;
  different) wanted=1 ;;
  *) echo "equiv: EXPECT is equivalent or different, not $expect"; exit 2 ;;
esac

# Run in the real folder
cd "$work_dir" || exit 2
echo "equiv: eqcheck --config $job in $work_dir, expecting $expect"
start=$(date +%s)
timeout --kill-after=30 "$limit" eqcheck --config "$job" 2>&1 | tee "$log"
code=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))

# Name the verdict
case $code in
  0) verdict="equivalent" ;;
  1) verdict="not equivalent" ;;
  2) verdict="no answer" ;;
  3) verdict="candidate refused" ;;
  4) verdict="job, library or golden refused" ;;
  5) verdict="tool could not run" ;;
  124|137) verdict="timed out after $limit s" ;;
  *) verdict="unknown exit $code" ;;
esac
echo "equiv: $verdict (exit $code) in $seconds s" | tee -a "$log"

# Pass only on the wanted verdict
if [ "$code" -ne "$wanted" ]; then
  echo "equiv: FAIL, expected $expect" | tee -a "$log"
  exit 1
fi
echo "equiv: PASS, $verdict as expected" | tee -a "$log"
