#!/usr/bin/env bash
# Stand-in for the points that sign-off's equiv check leaves undecided.
# That check gives up on a point after 50,000 conflicts of ABC's SAT solver,
# whatever the configuration's patience. This script reads the miter of the
# undecided points that the check writes (abc.rest.aig in its folder, with
# points.txt beside it) and runs ABC's SAT solver on it again with a limit of
# 1,000,000 conflicts. It passes only if points.txt lists undecided points
# alone and every output of the miter is proved unsatisfiable, that is, the
# two netlists agree there.
# usage: flow/equiv_point.sh EQUIV_FOLDER LOG
set -euo pipefail
folder=$1
log=$2
miter=$folder/abc.rest.aig
points=$folder/points.txt
[ -s "$miter" ] || { echo "FAIL  no miter $miter"; exit 1; }
[ -f "$points" ] || { echo "FAIL  no $points"; exit 1; }
if grep -v '^undecided ' "$points" | grep -q .; then
    echo "FAIL  $points lists more than undecided points:"
    grep -v '^undecided ' "$points" | head -n 5
    exit 1
fi
if ! yosys-abc -c "&r $miter; &ps; &sat -v -C 1000000" > "$log" 2>&1; then
    tail -n 5 "$log"
    echo "FAIL  ABC stopped on $miter"
    exit 1
fi
unsat=$(awk '/^Unsat calls/ {print $3}' "$log")
sat=$(awk '/^Sat +calls/ {print $3}' "$log")
undecided=$(awk '/^Undef calls/ {print $3}' "$log")
outputs=$(awk '/^CO =/ {print $3}' "$log")
if [ -z "$unsat" ] || [ -z "$sat" ] || [ -z "$undecided" ] || [ -z "$outputs" ]; then
    echo "FAIL  the solver's statistics in $log could not be read"
    exit 1
fi
summary="$outputs miter outputs, of which the solver proved $unsat equal (the others are constant), found $sat differing and left $undecided undecided at 1,000,000 conflicts"
if [ "$sat" -ne 0 ] || [ "$undecided" -ne 0 ]; then
    echo "FAIL  $summary"
    exit 1
fi
echo "PASS  $summary; undecided in $points: $(grep -c '^undecided ' "$points" || true) $(sed 's/^undecided //' "$points" | tr '\n' ' ')"
