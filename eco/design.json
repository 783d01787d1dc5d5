{
 "top": "butterwort_tr",
 "files": [
  "build/eco/src/rtl/bt_pkg.sv",
  "build/eco/src/rtl/afe_capture.sv",
  "build/eco/src/rtl/asc_regs.sv",
  "build/eco/src/rtl/asym_comp.sv",
  "build/eco/src/rtl/bit_fifo.sv",
  "build/eco/src/rtl/butterwort_tr.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/clock_mux.sv",
  "build/eco/src/rtl/defect_detector.sv",
  "build/eco/src/rtl/defect_queue.sv",
  "build/eco/src/rtl/eq_regs.sv",
  "build/eco/src/rtl/equalizer.sv",
  "build/eco/src/rtl/farrow_coeff.sv",
  "build/eco/src/rtl/fifo_bank.sv",
  "build/eco/src/rtl/fifo_read.sv",
  "build/eco/src/rtl/fifo_regs.sv",
  "build/eco/src/rtl/fifo_write.sv",
  "build/eco/src/rtl/interp_lane.sv",
  "build/eco/src/rtl/interpolator.sv",
  "build/eco/src/rtl/lock_detect.sv",
  "build/eco/src/rtl/loop_filter.sv",
  "build/eco/src/rtl/loop_regs.sv",
  "build/eco/src/rtl/mm_ted.sv",
  "build/eco/src/rtl/nco.sv",
  "build/eco/src/rtl/packer.sv",
  "build/eco/src/rtl/phase_estimator.sv",
  "build/eco/src/rtl/reg_port.sv",
  "build/eco/src/rtl/register_ring.sv",
  "build/eco/src/rtl/replay_control.sv",
  "build/eco/src/rtl/reset_flag_sync.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/ring_bank.sv",
  "build/eco/src/rtl/ring_read.sv",
  "build/eco/src/rtl/ring_regs.sv",
  "build/eco/src/rtl/ring_station.sv",
  "build/eco/src/rtl/run_corrector.sv",
  "build/eco/src/rtl/run_length_fd.sv",
  "build/eco/src/rtl/sample_ring.sv",
  "build/eco/src/rtl/servo_out.sv",
  "build/eco/src/rtl/slicer.sv",
  "build/eco/src/rtl/slicer_regs.sv",
  "build/eco/src/rtl/sync_bit.sv",
  "build/eco/src/rtl/timing_loop.sv"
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
   "build/eco/src/tb/ring_master.sv",
   "build/eco/src/tb/butterwort_tr_tb.sv"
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