# Sign-off configuration of the peak-fill ECO at 140 MHz: the patched RTL, resynthesized, and release 1.1's
# routed block with the changed cones built in by eco/eco_layout.tcl
include = "signoff/butterwort_tr_eco_140.limits.toml"
design = "eco/design_140.json"

[files]
synth = "build/eco/synth/butterwort_tr.v"
def = "build/eco/flow/12_finish.def"
gds = "build/eco/flow/butterwort_tr.gds"

# release 1.1's routed block is the start; what the ECO may change is listed, each with its reason
[frozen]
start = "build/flow/12_finish.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["TopMetal1"]
except = [
    # new flops of the peak-fill register, new adc_clk sinks
    "u_fifo.u_regs.peak_fill[0]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[10]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[1]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[2]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[3]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[4]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[5]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[6]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[7]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[8]$_DFFE_PP0P_",
    "u_fifo.u_regs.peak_fill[9]$_DFFE_PP0P_",
    # new adc_clk leaf buffers beside them, where no leaf near them had room under the fanout limit
    "eco_clkbuf_leaf_0",
    "eco_clkbuf_leaf_1",
    # gates of the old cones of u_regring.u_port5.result_q[10:0], swept once nothing read them
    "_21736_",
    "_21761_",
    "_21937_",
    "_21940_",
    "_24644_",
    "_24648_",
    "_24649_",
    "_24650_",
    "_24651_",
    "_24652_",
    "_24653_",
    "_24654_",
    "_24655_",
    "_24656_",
    "_24658_",
    "_24659_",
    "_24660_",
    "_24661_",
    "_24663_",
    "_24664_",
    "_24665_",
    "_24667_",
    "_24668_",
    "_24669_",
    "_24670_",
    "_24671_",
    "_24673_",
    "_24674_",
    "_24675_",
    "_24676_",
    "_24677_",
    "_24679_",
    "_24680_",
    "_24681_",
    "_24682_",
    "_24683_",
    "_24685_",
    "_24686_",
    "_24687_",
    "_24688_",
    "_24690_",
    "_24691_",
    "_24692_",
    "_24695_",
    "_24696_",
    "_24697_",
    "_24698_",
    "_24702_",
    "_24703_",
    "_24704_",
    "_24705_",
    "_24707_",
    "_24708_",
    "_24709_",
]
reason = "the changed cones replace their old gates, which are swept; the new peak-fill flops are new sinks on adc_clk leaf nets with room under the fanout limit"

# the ECO's own targets, set before its first run (runs/eco_peak_fill.rst, Goals)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 245

[[goal]]
figure = "nets_rerouted"
max = 605

# modes
[[mode]]
name = "func"
sdc = ["constraints/func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# the sustained DVD 8x run gives the activity for power
[power]
workload = "test=workload"

# port drivers and loads; scan ports get budgets of their own
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "servo_*"
load_ff = 50

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read.rd_gray", "u_fifo.u_write.wr_gray", "u_regring.u_port*.ack_q", "u_regring.u_station*.req_q"]
reason = "Gray-coded FIFO pointers and the station request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
to = ["u_adc_rst_sync.stage1_q", "u_adc_rst_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous reset port, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["dec_rst_n"]
to = ["u_dec_rst_sync.stage1_q", "u_dec_rst_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous reset port, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.stage1_q", "u_ring_rst_sync.stage2_q"]
modes = ["func"]
reason = "asynchronous reset port, released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_adc_rst_sync.stage2_q", "u_fifo.u_read.flush_request_q", "u_fifo.u_write.flush_ack_q"]
reason = "reset-state flags and FIFO flush requests, set asynchronously and released through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regring.u_station*.buffer_data", "u_regring.u_station*.buffer_reg", "u_regring.u_station*.buffer_write"]
reason = "station buffer, held while the request is up and read only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regring.u_port*.result_q"]
to = ["u_regring.u_station*.result_q"]
reason = "port result, held until the station takes it after the synchronized acknowledge"
