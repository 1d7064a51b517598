{
 "top": "lmh_lane",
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
  "rtl/lmh_fma.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.833,
   "target_ns": 0.833
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "lmh_lane_tb",
  "files": [
   "tb/lmh_lane_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=latency",
   "+test=merge",
   "+test=workload"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/lmh/engine.py",
 "macros": [
  "fakeram_256x128",
  "fakeram_32x46"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lane/config.mk",
  "sdc": [
   "constraints/lmh_lane_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
