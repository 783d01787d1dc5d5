#!/usr/bin/env bash
# DVD 1x at the 140 MHz grade (case slow_140, W = 10.70) through the top-level testbench
set -uo pipefail
cd "$(dirname "$0")/.."

OUT=${GRADE140_DIR:-build/grade140}
CASE_DIR=${CASE_DIR:-tests/cases}
PENDING=${PENDING:-signoff/pending}
RUN_LIMIT=${RUN_LIMIT:-120}
TEST=slow_140
PERIOD_NS=7.142
KEY=dvd1x_140

fail() {
    echo "FAIL  $*"
    echo "grade140-slow: FAIL"
    exit 1
}

# pending row
row=""
if [ -f "$PENDING" ]; then
    row=$(awk -v key="$KEY" '$1 == key' "$PENDING" | head -n 1)
fi
reason=$(echo "$row" | awk '{ $1 = ""; sub(/^ +/, ""); print }')
if [ -n "$row" ] && [ -z "$reason" ]; then
    fail "$PENDING: the row $KEY has no reason"
fi

# testbench, as sign-off builds it, and a copy with servo_lock and the lock flag printed
bench_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
    || fail "design.json names no bench files"
mkdir -p "$OUT"
make -s --no-print-directory -f tb/bench.mk bench-build BENCH_DIR="$OUT/bench" \
    || fail "testbench build, see $OUT/bench/build.log"
make -s --no-print-directory -f tb/bench.mk bench-build BENCH_DIR="$OUT/lock" BENCH_TOP=grade140_lock \
    BENCH_FILES="$bench_files tests/grade140_lock.sv" \
    || fail "lock watcher build, see $OUT/lock/build.log"

# both runs at once
plusargs="+test=$TEST"
[ "$CASE_DIR" = tests/cases ] || plusargs="$plusargs +casedir=$CASE_DIR"
rm -f "$OUT"/bench.log "$OUT"/lock.log "$OUT"/*.status
for kind in bench lock; do
    exe=$OUT/$kind/obj/Vbutterwort_tr_tb
    [ $kind = lock ] && exe=$OUT/lock/obj/Vgrade140_lock
    (
        start=$(date +%s.%N)
        timeout "$RUN_LIMIT" "$exe" $plusargs +period_ns=$PERIOD_NS > "$OUT/$kind.log" 2>&1 < /dev/null
        status=$?
        echo "$status $(echo "$(date +%s.%N) - $start" | bc)" > "$OUT/$kind.status"
    ) &
done
wait

# Every line must be one the testbench or the simulator is known to print, so that a message nobody
# reads can never pass. The simulator's own closing lines start with "- ".
known='^(case [a-z0-9_]+: [0-9]+ cycles, [0-9]+ words, [0-9]+ register writes|[0-9]+ words received, [0-9]+ ring transactions, [0-9]+ errors|BENCH (PASS|FAIL)|- .*| *[0-9.]+ ns error: .*| *[0-9.]+ ns peak fill [0-9]+ at the end|(LOCK|FLAG) [01] at [0-9.]+ ns, stimulus line [0-9]+)$'
declare -A verdict seconds
for kind in bench lock; do
    log=$OUT/$kind.log
    [ -s "$OUT/$kind.status" ] || fail "$kind run left no exit status"
    read -r status seconds[$kind] < "$OUT/$kind.status"
    [ "$status" != 124 ] || fail "$kind run timed out after $RUN_LIMIT s"
    [ -s "$log" ] || fail "$kind run left no log"
    ! grep -q ' ns error: watchdog' "$log" || fail "$kind run stopped by the testbench watchdog, see $log"
    [ "$status" = 0 ] || fail "$kind run crashed with exit status $status, see $log"
    unknown=$(grep -v -E "$known" "$log" | head -n 1)
    [ -z "$unknown" ] || fail "$kind run, line not understood: $unknown"
    grep -q -E "^case $TEST: " "$log" || fail "$kind run did not load case $TEST"
    grep -q -E '^[0-9]+ words received' "$log" || fail "$kind run ended without its summary, see $log"
    verdict[$kind]=$(grep -v '^- ' "$log" | tail -n 1)
    case ${verdict[$kind]} in
        "BENCH PASS" | "BENCH FAIL") ;;
        *) fail "$kind run ended without a verdict, see $log" ;;
    esac
done

# The watcher must not change what the testbench sees.
if ! diff <(grep -v -E '^(- |LOCK |FLAG )' "$OUT/bench.log") <(grep -v -E '^(- |LOCK |FLAG )' "$OUT/lock.log") > /dev/null; then
    fail "the run with the lock watcher differs from the plain run"
fi

# Lock is judged from the lock flag, register 0x0A of station 2, which the testbench also reads at the
# end of the run against the model's final flag. servo_lock is masked from each defect until the lock
# detector restarts with the queue empty, and so through the stream's closing blank: its last change
# at or before the first line of the closing blank must leave it at 1.
first_lock=$(grep -m 1 '^FLAG 1 ' "$OUT/lock.log")
losses=$(grep -c '^FLAG 0 ' "$OUT/lock.log")
locked_at_end=$(grep '^FLAG ' "$OUT/lock.log" | tail -n 1 | awk '{ print $2 }')
blank_line=$(python3 -c 'import sys; lines = [l for l in open(sys.argv[1]).read().split("\n")[1:] if l]; \
    print(max(i for i, l in enumerate(lines) if int(l, 16) >> 16 & 1) + 1)' "$CASE_DIR/$TEST/stim.hex") \
    || fail "stimulus of $TEST not readable in $CASE_DIR"
servo_before_blank=$(awk -v blank="$blank_line" '$1 == "LOCK" && $NF <= blank { value = $2 } END { print value }' "$OUT/lock.log")
servo_rises=$(grep -c '^LOCK 1 ' "$OUT/lock.log")

# Bit errors after lock, from the model's first word after lock (meta.hex line 2) to its last. The
# testbench prints at most ten differing words, so beyond that the counts are lower bounds.
counts=$(python3 - "$CASE_DIR/$TEST" "$OUT/bench.log" <<'EOF'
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
model = sum(bin(received[i] ^ expected[i]).count("1") for i in window)
channel = sum(bin(received[i] ^ reference[i]).count("1") for i in window)
print(first, last, differing_after, model, channel, int(differing >= 10))
EOF
) || fail "case files of $TEST not readable in $CASE_DIR"
[[ "$counts" =~ ^[0-9]+\ [0-9]+\ [0-9]+\ [0-9]+\ [0-9]+\ [01]$ ]] || fail "bit error count not understood: $counts"
read -r first last differing model_errors channel_errors capped <<< "$counts"
bound=""
[ "$capped" = 0 ] || bound="at least "

# report
echo "case       $TEST, DVD 1x at W = 10.70, adc_clk $PERIOD_NS ns"
if [ -n "$first_lock" ]; then
    lock_line=$(echo "$first_lock" | awk '{ print $NF }')
    into=$(echo "$lock_line $PERIOD_NS" | awk '{ printf "%.2f", $1 * $2 / 1000 }')
    echo "lock       flag set $(echo "$first_lock" | cut -d' ' -f3-), $into us into the stream"
    echo "           $losses losses, flag at the end: $locked_at_end"
    echo "FIGURE lock_line $lock_line"
else
    echo "lock       never acquired"
fi
echo "servo_lock $servo_rises rises, ${servo_before_blank:-never set} at the closing blank (stimulus line $blank_line)"
echo "received   $(grep -E '^[0-9]+ words received' "$OUT/bench.log")"
echo "after lock words $first to $last (the model's), ${bound}$differing differ from the model's words"
echo "FIGURE model_bit_errors ${bound}$model_errors"
echo "FIGURE bit_errors ${bound}$channel_errors"
printf 'verdict    %s, run time %.2f s (watched run %.2f s)\n' "${verdict[bench]}" "${seconds[bench]}" "${seconds[lock]}"
grep -E ' ns error: ' "$OUT/bench.log" | head -n 5

outcome=pass
if [ "${verdict[bench]}" != "BENCH PASS" ] || [ "${verdict[lock]}" != "BENCH PASS" ] || [ -z "$first_lock" ] \
   || [ "$locked_at_end" != 1 ] || [ "$servo_before_blank" != 1 ] \
   || [ "$model_errors" != 0 ] || [ "$channel_errors" != 0 ]; then
    outcome=fail
fi

if [ $outcome = pass ] && [ -n "$row" ]; then
    fail "the run passes while $PENDING holds the row $KEY: the row must be removed"
fi
if [ $outcome = fail ] && [ -z "$row" ]; then
    fail "DVD 1x at 7.142 ns does not lock with zero bit errors"
fi
if [ $outcome = fail ]; then
    echo "OPEN  the run fails under the row $KEY in $PENDING: $reason"
fi
echo "grade140-slow: pass"
