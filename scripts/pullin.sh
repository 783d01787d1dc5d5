#!/usr/bin/env bash
# Pull-in from a W_init off the channel's period, through the top-level testbench
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${PULLIN_DIR:-build/pullin}
LOGS=${PULLIN_LOGS:-$OUT/logs}
CASE_DIR=${CASE_DIR:-tests/cases}
RUN_LIMIT=${RUN_LIMIT:-120}
JOBS=${PULLIN_JOBS:-4}
# 1: judge the logs already in $LOGS, with no build and no run
JUDGE_ONLY=${PULLIN_JUDGE_ONLY:-0}

# Each case with the design file that gives its adc_clk period, what the lock flag must do, and the bit
# errors allowed against the channel after lock. A replay may lose a few bits at its seams, which the
# case writer checks, so there the run may have as many bit errors as the model's own words.
#   lock    the flag rises and reads 1 at the end, and servo_lock reads 1 at the closing blank
#   steady  as lock, and the flag rises once and never falls (one FLAG 1 line, no FLAG 0 after it), and
#           servo_lock stays 1 from its first rise to the closing blank
#   never   the flag never rises
# Bit errors: none, or seams or held, where the run may have as many as the model's own words. Held
# levels cost their own bits, and the case writer holds the model's to those near them.
table="
pullin_8x_high33  design.json      lock   none
pullin_8x_low33   design.json      lock   none
pullin_8x_high26  design.json      lock   none
pullin_8x_low26   design.json      lock   none
pullin_1x_high    design.json      lock   none
pullin_1x_low     design.json      lock   none
pullin_140_high   design_140.json  lock   none
pullin_140_low    design_140.json  lock   none
pullin_140_long   design_140.json  lock   none
pullin_cd4x_high  design.json      lock   none
replay_pass8      design.json      lock   seams
pullin_8x_beyond  design.json      never  none
held_8x           design.json      steady held
held_1x           design.json      steady held
pullin_cd4x_pairs design.json      steady none
held_acq_1x       design.json      steady held
held_acq_8x       design.json      steady held
pullin_cd4x_sides design.json      steady none
held_acq_140      design_140.json  steady held
"
selected=${PULLIN_CASES:-$(echo "$table" | awk 'NF { print $1 }')}

fail() {
    echo "FAIL  $*"
    echo "pullin: FAIL"
    exit 1
}

for name in $selected; do
    echo "$table" | awk -v name="$name" '$1 == name { found = 1 } END { exit !found }' \
        || fail "$name is not a pull-in case"
done

if [ "$JUDGE_ONLY" = 1 ]; then
    echo "judging the logs in $LOGS, with no run"
else
    # testbench, as sign-off builds it, and a copy with servo_lock and the lock flag printed
    bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
        || fail "design.json names no bench files"
    mkdir -p "$OUT" "$LOGS"
    make -s --no-print-directory -f tb/bench.mk bench-build BENCH_DIR="$OUT/bench" \
        || fail "testbench build, see $OUT/bench/build.log"
    make -s --no-print-directory -f tb/bench.mk bench-build BENCH_DIR="$OUT/lock" BENCH_TOP=grade140_lock \
        BENCH_FILES="$bench_files tests/grade140_lock.sv" \
        || fail "lock watcher build, see $OUT/lock/build.log"

    # runs, four cases at a time, each with its plain and its watched run at once
    run_case() {
        local name=$1 period=$2 kind exe
        for kind in bench lock; do
            exe=$OUT/bench/obj/Vbutterwort_tr_tb
            [ $kind = lock ] && exe=$OUT/lock/obj/Vgrade140_lock
            (
                start=$(date +%s.%N)
                timeout "$RUN_LIMIT" "$exe" +test="$name" +casedir="$CASE_DIR" +period_ns="$period" \
                    > "$LOGS/$name.$kind.log" 2>&1 < /dev/null
                status=$?
                echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$LOGS/$name.$kind.status"
            ) &
        done
        wait
    }

    for name in $selected; do
        design=$(echo "$table" | awk -v name="$name" '$1 == name { print $2 }')
        period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design") \
            || fail "$design gives no adc_clk period"
        rm -f "$LOGS/$name".*
        while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
            wait -n
        done
        run_case "$name" "$period" &
    done
    wait
fi

# Every line must be one the testbench or the simulator is known to print, so that a message nobody
# reads can never pass. The simulator's own closing lines start with "- ".
known='^(case [a-z0-9_]+: [0-9]+ cycles, [0-9]+ words, [0-9]+ register writes|[0-9]+ words received, [0-9]+ ring transactions, [0-9]+ errors|BENCH (PASS|FAIL)|- .*| *[0-9.]+ ns error: .*| *[0-9.]+ ns peak fill [0-9]+ at the end|(LOCK|FLAG) [01] at [0-9.]+ ns, stimulus line [0-9]+)$'

# Bit errors after lock, from the model's first word after lock (meta.hex line 2) to its last. The
# testbench prints at most ten differing words, so beyond that the counts are lower bounds.
count_errors() {
    python3 - "$CASE_DIR/$1" "$2" <<'EOF'
import re
import sys

folder, log = sys.argv[1:]

def words(name):
    lines = open(folder + "/" + name).read().split("\n")[1:]
    return [int(line, 16) for line in lines if line]

expected = words("expect.hex")
reference = words("ref.hex")
meta = words("meta.hex")
first, last = meta[2], meta[3]
received = list(expected)
differing = 0
for index, word in re.findall(r"error: \w+: word (\d+) is ([0-9a-fx]+), expected", open(log).read()):
    differing += 1
    received[int(index)] = int(word.replace("x", "0"), 16)
window = range(first, last + 1)
differing_after = sum(received[i] != expected[i] for i in window)
model = sum(bin(expected[i] ^ reference[i]).count("1") for i in window)
channel = sum(bin(received[i] ^ reference[i]).count("1") for i in window)
print(first, last, differing_after, model, channel, int(differing >= 10))
EOF
}

# Prints the case's verdict line and fails on the first rule it breaks.
judge() {
    local name=$1 flag=$2 allowed=$3 kind log status seconds unknown first_lock
    declare -A verdicts times
    for kind in bench lock; do
        log=$LOGS/$name.$kind.log
        [ -s "$LOGS/$name.$kind.status" ] || { echo "FAIL  $name: $kind run left no exit status"; return 1; }
        read -r status seconds < "$LOGS/$name.$kind.status"
        times[$kind]=$seconds
        [ "$status" != 124 ] || { echo "FAIL  $name: $kind run timed out after $RUN_LIMIT s"; return 1; }
        [ -s "$log" ] || { echo "FAIL  $name: $kind run left no log"; return 1; }
        if grep -q ' ns error: watchdog' "$log"; then
            echo "FAIL  $name: $kind run stopped by the testbench watchdog, see $log"
            return 1
        fi
        [ "$status" = 0 ] || { echo "FAIL  $name: $kind run crashed with exit status $status, see $log"; return 1; }
        unknown=$(grep -v -E "$known" "$log" | head -n 1)
        [ -z "$unknown" ] || { echo "FAIL  $name: $kind run, line not understood: $unknown"; return 1; }
        grep -q -E "^case $name: " "$log" || { echo "FAIL  $name: $kind run did not load the case"; return 1; }
        if ! grep -q -E '^[0-9]+ words received' "$log"; then
            echo "FAIL  $name: $kind run ended without its summary, see $log"
            return 1
        fi
        verdicts[$kind]=$(grep -v '^- ' "$log" | tail -n 1)
        case ${verdicts[$kind]} in
            "BENCH PASS") ;;
            "BENCH FAIL")
                echo "FAIL  $name: $kind run ends BENCH FAIL, see $log"
                grep -E ' ns error: ' "$log" | head -n 3
                return 1 ;;
            *) echo "FAIL  $name: $kind run ended without a verdict, see $log"; return 1 ;;
        esac
    done

    # The watcher must not change what the testbench sees.
    if ! diff <(grep -v -E '^(- |LOCK |FLAG )' "$LOGS/$name.bench.log") \
              <(grep -v -E '^(- |LOCK |FLAG )' "$LOGS/$name.lock.log") > /dev/null; then
        echo "FAIL  $name: the run with the lock watcher differs from the plain run"
        return 1
    fi

    log=$LOGS/$name.lock.log
    first_lock=$(grep -m 1 '^FLAG 1 ' "$log")
    if [ "$flag" = never ]; then
        if [ -n "$first_lock" ]; then
            echo "FAIL  $name: the lock flag rose $(echo "$first_lock" | cut -d' ' -f3-), beyond the pull-in range"
            return 1
        fi
        printf 'PASS  %-17s flag never set, run time %.2f s\n' "$name" "${times[bench]}"
        return 0
    fi

    # lock flag, and servo_lock at the first line of the closing blank
    [ -n "$first_lock" ] || { echo "FAIL  $name: the lock flag never rose"; return 1; }
    # The watcher prints the flag at each change, so with no FLAG 0 after the first FLAG 1 there is no
    # second FLAG 1 either.
    if [ "$flag" = steady ]; then
        fall=$(awk '$1 == "FLAG" && $2 == 1 { rose = 1 } rose && $1 == "FLAG" && $2 == 0 { print; exit }' "$log")
        if [ -n "$fall" ]; then
            echo "FAIL  $name: the lock flag fell $(echo "$fall" | cut -d' ' -f3-)," \
                 "after it rose at stimulus line $(echo "$first_lock" | awk '{ print $NF }')"
            return 1
        fi
    fi
    locked_at_end=$(grep '^FLAG ' "$log" | tail -n 1 | awk '{ print $2 }')
    [ "$locked_at_end" = 1 ] || { echo "FAIL  $name: the lock flag reads 0 at the end"; return 1; }
    blank_line=$(python3 -c 'import sys; lines = [l for l in open(sys.argv[1]).read().split("\n")[1:] if l]; \
        print(max(i for i, l in enumerate(lines) if int(l, 16) >> 16 & 1) + 1)' "$CASE_DIR/$name/stim.hex") \
        || { echo "FAIL  $name: stimulus not readable in $CASE_DIR"; return 1; }
    servo=$(awk -v blank="$blank_line" '$1 == "LOCK" && $NF <= blank { value = $2 } END { print value }' "$log")
    if [ "$servo" != 1 ]; then
        echo "FAIL  $name: servo_lock ${servo:-never set} at the closing blank (stimulus line $blank_line)"
        return 1
    fi
    if [ "$flag" = steady ]; then
        fall=$(awk -v blank="$blank_line" '$1 == "LOCK" && $2 == 1 { rose = 1 }
            rose && $1 == "LOCK" && $2 == 0 && $NF <= blank { print; exit }' "$log")
        if [ -n "$fall" ]; then
            echo "FAIL  $name: servo_lock fell $(echo "$fall" | cut -d' ' -f3-)," \
                 "before the closing blank (stimulus line $blank_line)"
            return 1
        fi
    fi

    # bit errors after lock
    counts=$(count_errors "$name" "$LOGS/$name.bench.log") \
        || { echo "FAIL  $name: case files not readable in $CASE_DIR"; return 1; }
    if ! [[ "$counts" =~ ^[0-9]+\ [0-9]+\ [0-9]+\ [0-9]+\ [0-9]+\ [01]$ ]]; then
        echo "FAIL  $name: bit error count not understood: $counts"
        return 1
    fi
    read -r first last differing model_errors channel_errors capped <<< "$counts"
    bound=""
    [ "$capped" = 0 ] || bound="at least "
    limit=0
    case $allowed in seams | held) limit=$model_errors ;; esac
    if [ "$differing" != 0 ] || [ "$channel_errors" -gt "$limit" ]; then
        echo "FAIL  $name: channel bits wrong after lock: ${bound}$channel_errors" \
             "(words $first to $last, ${bound}$differing differ from the model's)"
        return 1
    fi
    lock_line=$(echo "$first_lock" | awk '{ print $NF }')
    once=""
    [ "$flag" = steady ] && once="once "
    printf 'PASS  %-17s flag set %sat stimulus line %s, %s bit errors in words %s to %s, run time %.2f s\n' \
        "$name" "$once" "$lock_line" "$channel_errors" "$first" "$last" "${times[bench]}"
}

passed=0
failed=0
for name in $selected; do
    read -r _ _ flag allowed <<< "$(echo "$table" | awk -v name="$name" '$1 == name')"
    if judge "$name" "$flag" "$allowed"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done
echo "pullin: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
