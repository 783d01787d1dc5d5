#!/usr/bin/env bash
# Faulty copies of the hand-off views that the view checks must reject: an abstract without adc_clk,
# a slow model whose dec_clk arcs hang on dec_ready, and slow parasitics without their first loaded net.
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
