{
 "top": "lmh_top",
 "files": [
  "rtl/lmh_pkg.sv",
  "rtl/lmh_lane.sv",
  "rtl/lmh_lane_ctrl.sv",
  "rtl/lmh_hs_chain.sv",
  "rtl/lmh_candidate_unit.sv",
  "rtl/lmh_rank_table.sv",
  "rtl/lmh_rank_compare.sv",
  "rtl/lmh_merge.sv",
  "rtl/lmh_sram_256x128.sv",
  "rtl/lmh_sram_32x46.sv",
  "rtl/lmh_dot_array.sv",
  "rtl/lmh_e4m3_product.sv",
  "rtl/lmh_block_sum.sv",
  "rtl/lmh_block_close.sv",
  "rtl/lmh_accumulator.sv",
  "rtl/lmh_fp_csa.sv",
  "rtl/lmh_fp32_add.sv",
  "rtl/lmh_lse.sv",
  "rtl/lmh_exp.sv",
  "rtl/lmh_fp_exp_table.sv",
  "rtl/lmh_fma.sv",
  "rtl/lmh_ahb_regs.sv",
  "rtl/lmh_clamp.sv",
  "rtl/lmh_clock_gate.sv",
  "rtl/lmh_cmd_crossing.sv",
  "rtl/lmh_fp_ln_table.sv",
  "rtl/lmh_hs_loader.sv",
  "rtl/lmh_ln.sv",
  "rtl/lmh_power_seq.sv",
  "rtl/lmh_reset_sync.sv",
  "rtl/lmh_result_unit.sv",
  "rtl/lmh_status_crossing.sv",
  "rtl/lmh_step_seq.sv",
  "rtl/lmh_sync.sv",
  "rtl/lmh_top.sv",
  "rtl/lmh_weight_spine.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  },
  {
   "port": "fabric_clk",
   "period_ns": 2.0,
   "target_ns": 2.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "fabric_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lmh_top_tb",
  "files": [
   "tb/lmh_top_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=power_states",
   "+test=power_loss",
   "+test=power_good_pulse",
   "+test=tlast",
   "+test=backpressure",
   "+test=one_row",
   "+test=rising",
   "+test=two_steps",
   "+test=registers",
   "+test=ties_nonfinite"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lmh/engine.py",
 "macros": [
  "lmh_lane",
  "fakeram_256x128",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/lmh_top_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
