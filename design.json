{
 "top": "ame_top",
 "files": [
  "rtl/ame_clock_gate.sv",
  "rtl/ame_cu_loader.sv",
  "rtl/ame_datapath.sv",
  "rtl/ame_decimator.sv",
  "rtl/ame_interp_h.sv",
  "rtl/ame_interp_v.sv",
  "rtl/ame_level_seq.sv",
  "rtl/ame_rate_table.sv",
  "rtl/ame_ref_loader.sv",
  "rtl/ame_regs.sv",
  "rtl/ame_reset_sync.sv",
  "rtl/ame_result_out.sv",
  "rtl/ame_rf_64x64.sv",
  "rtl/ame_row_align.sv",
  "rtl/ame_rz_rotator.sv",
  "rtl/ame_rz_table.sv",
  "rtl/ame_sad_cost.sv",
  "rtl/ame_sbv_gen.sv",
  "rtl/ame_sram_256x128.sv",
  "rtl/ame_sram_256x64.sv",
  "rtl/ame_sync.sv",
  "rtl/ame_top.sv",
  "rtl/ame_window_fetch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "reg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "ame_tb",
  "files": [
   "tb/ame_tb_pkg.sv",
   "tb/ame_tb_monitor.sv",
   "tb/ame_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 12,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=regs",
   "+test=core_reset",
   "+test=reg_reset",
   "+test=config",
   "+test=shapes",
   "+test=edges",
   "+test=limits",
   "+test=rotation",
   "+test=framing",
   "+test=stalls +seed=2 +case=shapes"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/ame_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/ame_flow.sdc"
  ]
 },
 "goal": {
  "figure": "bench_full_candidate_cycles",
  "claimed": 320
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "ITU-T H.266 Versatile video coding",
   "CORDIC Based Parallel/Pipelined Architecture for the Hough Transform"
  ]
 }
}