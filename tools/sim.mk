# Four-state simulator commands, see README.rst
# $(call SIMULATE_FOUR_STATE,top,files and plusargs): RTL and benches, every net starting unknown
# $(call SIMULATE_FOUR_STATE_NETLIST,top,files and plusargs): a netlist with the kit's cell models, whose
# timing checks are turned off because the netlist carries no delays

SIM_THREADS ?= 4
SIMULATE_FOUR_STATE = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps --top $(1) $(2)
SIMULATE_FOUR_STATE_NETLIST = poppy sim --threads $(SIM_THREADS) --timescale 1ns/1ps -nospecify --top $(1) $(2)
