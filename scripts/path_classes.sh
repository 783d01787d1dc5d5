#!/usr/bin/env bash
# Worst paths by class, with the parasitics of the last sign-off run
# usage: path_classes.sh DEF SPEF_FOLDER OUT_FOLDER [CLOSING_MODE]
set -uo pipefail
def=$1 spefs=$2 out=$3 closing=${4:-func_140}
mkdir -p "$out"
rm -rf "$out"/*

# The setup paths of the mode that the layout is closed in twice: the ten worst of each clock, and every
# endpoint below +0.3 ns (in a folder of their own). That mode is the 140 MHz grade's on the six-macro
# layouts and the functional mode on the two-macro layout, which has no other grade.
runs="func:slow_1p08V_125C:max func:fast_1p32V_m40C:min shift:slow_1p08V_125C:max shift:fast_1p32V_m40C:min
grade:slow_1p08V_125C:max
capture:slow_1p08V_125C:min capture:typ_1p20V_25C:min capture:fast_1p32V_m40C:min"
[ "$closing" = func ] || runs="$runs $closing:slow_1p08V_125C:max"
# the clock-gate enables at both grades, setup and hold, where the netlist has clock gates
gate_runs="gates:func:slow_1p08V_125C:max gates:func:fast_1p32V_m40C:min"
[ "$closing" = func ] || gate_runs="$gate_runs gates:$closing:slow_1p08V_125C:max"
for run in $gate_runs; do
    IFS=: read -r folder mode corner delay <<< "$run"
    mkdir -p "$out/gates"
    PATHS_DEF=$def PATHS_SPEF=$spefs/$corner.spef PATHS_CORNER=$corner PATHS_MODE=$mode PATHS_DELAY=$delay \
        PATHS_COUNT=20 PATHS_TO_GATES=1 PATHS_OUT=$out/gates \
        openroad -exit -no_splash -no_init scripts/path_report.tcl > "$out/gates_${mode}_${corner}_$delay.log" 2>&1 &
done
for run in $runs; do
    IFS=: read -r mode corner delay <<< "$run"
    count=10 sdc=$mode slack_max=
    [ "$mode" = capture ] && count=2000
    [ "$mode" = grade ] && count=20000 sdc=$closing slack_max=0.3
    mkdir -p "$out/$mode"
    PATHS_DEF=$def PATHS_SPEF=$spefs/$corner.spef PATHS_CORNER=$corner PATHS_MODE=$sdc PATHS_DELAY=$delay \
        PATHS_COUNT=$count PATHS_SLACK_MAX=$slack_max PATHS_OUT=$out/$mode \
        openroad -exit -no_splash -no_init scripts/path_report.tcl > "$out/${mode}_${corner}_$delay.log" 2>&1 &
done
wait

failed=0
for run in $runs; do
    IFS=: read -r mode corner delay <<< "$run"
    if ! grep -q '^path report: done' "$out/${mode}_${corner}_$delay.log"; then
        echo "FAIL  path report $mode $corner $delay:"
        tail -5 "$out/${mode}_${corner}_$delay.log"
        failed=1
    fi
done
[ $failed -eq 0 ] || exit 1

mkdir -p "$out/modes"
mv "$out"/func/*.json "$out"/shift/*.json "$out/modes/"
[ "$closing" = func ] || mv "$out/$closing"/*.json "$out/modes/"
{
    python3 scripts/path_classes.py "$out/modes" --count 10 || exit 1
    if [ "$closing" = func ]; then
        echo "== 115 MHz: every functional setup endpoint below +0.3 ns"
    else
        echo "== 140 MHz grade: every functional setup endpoint below +0.3 ns"
    fi
    python3 scripts/path_classes.py "$out/grade" --count 20000 || exit 1
    python3 scripts/path_classes.py "$out/capture" --count 2000 --crossings || exit 1
    for run in $gate_runs; do
        IFS=: read -r folder mode corner delay <<< "$run"
        log=$out/gates_${mode}_${corner}_$delay.log
        if grep -q '^path report: done' "$log"; then
            python3 scripts/path_classes.py "$out/gates" --count 20 --only "${mode}_${corner}_${delay}_gates.json" || exit 1
        elif grep -q '^path report: no clock gate' "$log"; then
            :
        else
            echo "FAIL  path report of the clock-gate enables, $mode $corner $delay"
            tail -5 "$log"
            exit 1
        fi
    done
} > "$out/path_classes.txt"
grep -q '^path classes: done' "$out/path_classes.txt" || { tail -3 "$out/path_classes.txt"; exit 1; }
grep -E '^(==|   \*)' "$out/path_classes.txt" | head -80
echo "path classes: written to $out/path_classes.txt"
