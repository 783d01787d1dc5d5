#!/usr/bin/env bash
# Faulty copies of the hand-off views that the view checks must reject: an abstract without adc_clk,
# a slow model whose dec_clk arcs hang on dec_ready, slow parasitics without their first loaded net,
# and 140 MHz functional constraints that kept the 115 MHz period.
# usage: views_faults.sh VIEWS_DIR FAULT_DIR TOP
set -euo pipefail
views=$1 fault=$2 top=$3
mkdir -p "$fault"

awk '/^  PIN adc_clk$/ {skip = 1} !skip {print} /^  END adc_clk$/ {skip = 0}' \
    "$views/$top.lef" > "$fault/$top.lef"

sed 's/related_pin : "dec_clk"/related_pin : "dec_ready"/' \
    "$views/${top}_slow_1p08V_125C.lib" > "$fault/${top}_slow_1p08V_125C.lib"

awk '/^\*D_NET/ && !dropped && $3 + 0 > 0.001 {skip = 1; dropped = 1} !skip {print} skip && /^\*END/ {skip = 0}' \
    "$views/${top}_slow_1p08V_125C.spef" > "$fault/${top}_slow_1p08V_125C.spef"

sed 's/^create_clock -name adc_clk -period 7.1420/create_clock -name adc_clk -period 8.6950/' \
    "$views/${top}_func_140.sdc" > "$fault/${top}_func_140.sdc"
cmp -s "$views/${top}_func_140.sdc" "$fault/${top}_func_140.sdc" && { echo "no adc_clk clock line to change"; exit 1; }
exit 0
