#!/usr/bin/env bash
# Faulty copies of the hand-off views that the view checks must reject: an abstract without adc_clk,
# a slow model whose dec_clk arcs hang on dec_ready, slow parasitics without their first loaded net,
# and constraints of one mode with the other grade's adc_clk period (the 140 MHz mode's with 8.695 ns
# where the layout has that mode, else the functional mode's with 7.142 ns).
# usage: views_faults.sh VIEWS_DIR FAULT_DIR TOP [PERIOD_MODE]
set -euo pipefail
views=$1 fault=$2 top=$3 period_mode=${4:-func_140}
mkdir -p "$fault"

awk '/^  PIN adc_clk$/ {skip = 1} !skip {print} /^  END adc_clk$/ {skip = 0}' \
    "$views/$top.lef" > "$fault/$top.lef"

sed 's/related_pin : "dec_clk"/related_pin : "dec_ready"/' \
    "$views/${top}_slow_1p08V_125C.lib" > "$fault/${top}_slow_1p08V_125C.lib"

awk '/^\*D_NET/ && !dropped && $3 + 0 > 0.001 {skip = 1; dropped = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
    "$views/${top}_slow_1p08V_125C.spef" > "$fault/${top}_slow_1p08V_125C.spef"

case $period_mode in
    func_140) change='s/^create_clock -name adc_clk -period 7.1420/create_clock -name adc_clk -period 8.6950/' ;;
    func) change='s/^create_clock -name adc_clk -period 8.6950/create_clock -name adc_clk -period 7.1420/' ;;
    *) echo "no period fault for mode $period_mode"; exit 1 ;;
esac
sed "$change" "$views/${top}_$period_mode.sdc" > "$fault/${top}_$period_mode.sdc"
cmp -s "$views/${top}_$period_mode.sdc" "$fault/${top}_$period_mode.sdc" && { echo "no adc_clk clock line to change"; exit 1; }
exit 0
