# Sign-off configuration of the block; the limits come from the specification
include = "signoff/butterwort_tr.limits.toml"
design = "design.json"

# the standard layout's own netlist and layout folders; a trial gives others with -D
[vars]
synth_dir = "build/synth_standard"
flow_dir = "build/flow"

[files]
synth = "$synth_dir/butterwort_tr.v"
def = "$flow_dir/12_finish.def"
gds = "$flow_dir/butterwort_tr.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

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
