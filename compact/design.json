{
 "top": "ame_top",
 "files": [
  "build/ame_compact/src/rtl/ame_clock_gate.sv",
  "build/ame_compact/src/rtl/ame_cu_loader.sv",
  "build/ame_compact/src/rtl/ame_datapath.sv",
  "build/ame_compact/src/rtl/ame_decimator.sv",
  "build/ame_compact/src/rtl/ame_interp_h.sv",
  "build/ame_compact/src/rtl/ame_interp_v.sv",
  "build/ame_compact/src/rtl/ame_level_seq.sv",
  "build/ame_compact/src/rtl/ame_rate_table.sv",
  "build/ame_compact/src/rtl/ame_ref_loader.sv",
  "build/ame_compact/src/rtl/ame_regs.sv",
  "build/ame_compact/src/rtl/ame_reset_sync.sv",
  "build/ame_compact/src/rtl/ame_result_out.sv",
  "build/ame_compact/src/rtl/ame_rf_64x64.sv",
  "build/ame_compact/src/rtl/ame_row_align.sv",
  "build/ame_compact/src/rtl/ame_rz_rotator.sv",
  "build/ame_compact/src/rtl/ame_rz_table.sv",
  "build/ame_compact/src/rtl/ame_sad_cost.sv",
  "build/ame_compact/src/rtl/ame_sbv_gen.sv",
  "build/ame_compact/src/rtl/ame_sram_256x128.sv",
  "build/ame_compact/src/rtl/ame_sram_256x64.sv",
  "build/ame_compact/src/rtl/ame_sync.sv",
  "build/ame_compact/src/rtl/ame_top.sv",
  "build/ame_compact/src/rtl/ame_window_fetch.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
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
   "build/ame_compact/src/tb/ame_tb_pkg.sv",
   "build/ame_compact/src/tb/ame_tb_monitor.sv",
   "build/ame_compact/src/tb/ame_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/ame_compact/src/tests/cases"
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
  ],
  "defines": [
   "AME_CASES=\"build/ame_compact/src/tests/cases/\""
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/ame_compact/src/model/ame_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "compact/settings.mk",
  "sdc": [
   "constraints/ame_1200/ame_flow.sdc"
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