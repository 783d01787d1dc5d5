{
 "top": "butterwort_tr",
 "files": [
  "rtl/bt_pkg.sv",
  "rtl/afe_capture.sv",
  "rtl/asc_regs.sv",
  "rtl/asym_comp.sv",
  "rtl/bit_fifo.sv",
  "rtl/butterwort_tr.sv",
  "rtl/clock_gate.sv",
  "rtl/clock_mux.sv",
  "rtl/defect_detector.sv",
  "rtl/defect_queue.sv",
  "rtl/eq_regs.sv",
  "rtl/equalizer.sv",
  "rtl/farrow_coeff.sv",
  "rtl/fifo_bank.sv",
  "rtl/fifo_read.sv",
  "rtl/fifo_regs.sv",
  "rtl/fifo_write.sv",
  "rtl/interp_lane.sv",
  "rtl/interpolator.sv",
  "rtl/lock_detect.sv",
  "rtl/loop_filter.sv",
  "rtl/loop_regs.sv",
  "rtl/mm_ted.sv",
  "rtl/nco.sv",
  "rtl/packer.sv",
  "rtl/phase_estimator.sv",
  "rtl/reg_port.sv",
  "rtl/register_ring.sv",
  "rtl/replay_control.sv",
  "rtl/reset_flag_sync.sv",
  "rtl/reset_sync.sv",
  "rtl/ring_bank.sv",
  "rtl/ring_read.sv",
  "rtl/ring_regs.sv",
  "rtl/ring_station.sv",
  "rtl/run_corrector.sv",
  "rtl/run_length_fd.sv",
  "rtl/sample_ring.sv",
  "rtl/servo_out.sv",
  "rtl/slicer.sv",
  "rtl/slicer_regs.sv",
  "rtl/sync_bit.sv",
  "rtl/timing_loop.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "adc_clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "dec_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "ring_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  },
  {
   "port": "scan_clk",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "adc_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "dec_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "butterwort_tr_tb",
  "files": [
   "tb/ring_master.sv",
   "tb/butterwort_tr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=slow",
   "+test=replay_a",
   "+test=replay_b",
   "+test=replay_c +ring_rules",
   "+test=replay_d +reset=ring",
   "+test=drops +saturate",
   "+test=queue",
   "+test=blank +reset=dec",
   "+test=dropout",
   "+test=asymmetry +stall",
   "+test=workload +reset=adc +second=reset_a_b"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/butterwort_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_2P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc",
   "constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_channel_mbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}