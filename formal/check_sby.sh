#!/bin/sh
# check_sby.sh SBY TASK WANT WORKDIR
# Runs task TASK of the SymbiYosys file SBY in WORKDIR and checks its status:
# WANT 'pass' needs a proof (PASS), WANT 'fail' needs a counterexample (FAIL).
# Any other outcome (an error, an undecided engine, a time-out) fails.
# The paths in the .sby file are relative to its own folder, where sby runs.
set -u
sby_file=$1
task=$2
want=$3
work=$4
mkdir -p "$(dirname "$work")"
work=$(realpath "$work")
(cd "$(dirname "$sby_file")" && sby -f -d "$work" "$(basename "$sby_file")" "$task") > "$work.log" 2>&1
status=$(cut -d' ' -f1 "$work/status" 2>/dev/null || echo ERROR)
seconds=$(cut -d' ' -f3 "$work/status" 2>/dev/null || echo "?")
case "$want:$status" in
  pass:PASS) echo "formal $sby_file $task: PASS (proved, $seconds s)"; exit 0 ;;
  fail:FAIL)
    where=$(grep -m1 'failed assertion' "$work/logfile.txt" | sed 's/.*failed assertion //')
    echo "formal $sby_file $task: FAIL as it must ($where, $seconds s)"; exit 0 ;;
  *) echo "formal $sby_file $task: $status, expected $(echo "$want" | tr a-z A-Z); see $work.log" >&2; exit 1 ;;
esac
