#!/usr/bin/env bash
# Scan shift simulation of a netlist, every chain against the stitch report
# usage: scan_shift.sh NETLIST STITCH_REPORT WORK_DIR
# SRAM_MASTERS names the netlist's macros (the six-macro masters if unset), PLAIN_FLOPS the registers
# that the layout keeps out of scan.
set -uo pipefail

netlist=$1
report=$2
work=$3
chains=8
threads=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
masters=${SRAM_MASTERS-RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
sram_models=
for master in $masters; do
    sram_models+=" $kit/sg13g2_sram/verilog/$master.v"
done
sram_models+=" $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
              $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
# The clock gate's Liberty is a state table, so it has a model written by hand.
hand_models=sim/cells/sg13g2_slgcp_1.v

fail() {
    echo "FAIL $*"
    exit 1
}

for file in "$netlist" "$report" "$liberty" $sram_models $hand_models; do
    [ -s "$file" ] || fail "missing input $file"
done
mkdir -p "$work"

# chain lengths from the stitch report
read -r header < "$report"
[ "$header" = "chain flops domains head tail" ] || fail "$report: unknown header '$header'"
plusargs=()
total=0
count=0
while read -r chain flops domains head tail extra; do
    if ! [[ $chain =~ ^[0-9]+$ && $flops =~ ^[0-9]+$ && -n $tail && -z $extra ]] || [ "$chain" -ne "$count" ]; then
        fail "$report: cannot read line '$chain $flops $domains $head $tail $extra'"
    fi
    plusargs+=("+chain$chain=$flops")
    total=$((total + flops))
    count=$((count + 1))
done < <(tail -n +2 "$report")
[ "$count" -eq "$chains" ] || fail "$report lists $count chains, the plan has $chains"

# Every scan flop of the netlist must be on a chain.
scan_flops=$(grep -c -E '^\s*sg13g2_sdf\w+\s' "$netlist")
if [ "$scan_flops" -ne "$total" ]; then
    fail "$netlist holds $scan_flops scan flops, the chains $total"
fi
echo "PASS $scan_flops scan flops in $netlist, all $count chains of the stitch report hold them"

# Any other flop or latch must be a register that the layout keeps out of scan, and each such register
# must be there.
plain=$(grep -o -E '^\s*sg13g2_(dfrbp|dfrbpq|dlhq|dlhr|dlhrq|dllr|dllrq)_[0-9]+\s+\S+' "$netlist" | awk '{print $2}')
found=()
for flop in $plain; do
    flop=${flop#\\}
    listed=
    for register in ${PLAIN_FLOPS:-}; do
        case $flop in "$register" | "$register\$"* | "$register["*) listed=$register ;; esac
    done
    [ -n "$listed" ] || fail "$flop is on no chain and kept out of scan by no setting"
    found+=("$listed")
done
for register in ${PLAIN_FLOPS:-}; do
    [[ " ${found[*]} " == *" $register "* ]] || fail "$netlist has no plain flop $register, which the layout keeps out of scan"
done
echo "PASS ${#found[@]} plain flops, the registers kept out of scan: ${PLAIN_FLOPS:-none}"

# cell models from Liberty functions
cells=$(grep -o -E '^\s*sg13g2_\w+' "$netlist" | sort -u | tr -d ' ')
models=$work/cells.v
python3 scripts/liberty_models.py "$liberty" --output "$models" --skip sg13g2_slgcp_1 --require $cells \
    > "$work/models.log" 2>&1 || { cat "$work/models.log"; fail "cell models"; }

start=$SECONDS
verilator --binary --timing -j "$threads" --top-module scan_shift_tb --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique -Mdir "$work/obj" \
    $sram_models "$models" $hand_models "$netlist" tests/gates/scan_shift_tb.sv \
    > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "the simulator could not build the netlist"; }
echo "built in $((SECONDS - start)) s"

# Flops start from random values, which the shift must push out.
start=$SECONDS
"$work/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+5 +seed=5 "${plusargs[@]}" \
    > "$work/run.log" 2>&1
status=$?
grep -E '^(PASS|FAIL|SCAN)' "$work/run.log"
echo "simulated in $((SECONDS - start)) s"
passed=$(grep -c '^PASS chain' "$work/run.log")
if [ "$status" -ne 0 ] || [ "$passed" -ne "$chains" ] || ! grep -q '^SCAN SHIFT PASS' "$work/run.log" \
        || grep -q '^FAIL' "$work/run.log"; then
    tail -5 "$work/run.log"
    fail "scan shift of $netlist"
fi
