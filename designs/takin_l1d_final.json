{
 "top": "takin_l1d",
 "files": [
  "rtl/bch_pkg.sv",
  "rtl/ldpc_cn_pkg.sv",
  "rtl/ldpc_rom_pkg.sv",
  "rtl/ldpc_pkg.sv",
  "rtl/bch_chien.sv",
  "rtl/bch_gf_multiplier.sv",
  "rtl/bch_solver.sv",
  "rtl/bch_syndrome.sv",
  "rtl/bch_top.sv",
  "rtl/bsd_metric.sv",
  "rtl/bsd_multiplier.sv",
  "rtl/bsd_top.sv",
  "rtl/clock_gate.sv",
  "rtl/l1c_top.sv",
  "rtl/ldpc_ap_capture.sv",
  "rtl/ldpc_ap_source.sv",
  "rtl/ldpc_ap_store.sv",
  "rtl/ldpc_cn_store.sv",
  "rtl/ldpc_config.sv",
  "rtl/ldpc_core.sv",
  "rtl/ldpc_lane.sv",
  "rtl/ldpc_load.sv",
  "rtl/ldpc_output.sv",
  "rtl/ldpc_regfile.sv",
  "rtl/ldpc_rotator.sv",
  "rtl/ldpc_schedule.sv",
  "rtl/ldpc_top.sv",
  "rtl/peq_top.sv",
  "rtl/reg_top.sv",
  "rtl/reset_sync.sv",
  "rtl/sig_cosine.sv",
  "rtl/sig_multiplier.sv",
  "rtl/sig_top.sv",
  "rtl/sram_512x32.sv",
  "rtl/takin_l1d.sv"
 ],
 "defines": [
  "TAKIN_FINAL"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 13.333,
   "target_ns": 13.333
  },
  {
   "port": "axil_clk",
   "period_ns": 26.666,
   "target_ns": 26.666
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axil_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "takin_l1d_tb",
  "files": [
   "tb/takin_l1d_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases/frame"
  ],
  "seconds": 55,
  "plusargs": [
   "+test=parity",
   "+test=decode",
   "+test=backpressure",
   "+test=corner",
   "+test=workload",
   "+test=registers",
   "+test=reset_core",
   "+test=reset_axil",
   "+test=reset_both +lag_ns=0.7 +seed=2",
   "+test=reset_sweep",
   "+test=reset_sweep +lag_ns=0.2 +seed=3"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/ldpc.py",
 "macros": [
  "sky130_sram_2kbyte_1rw1r_32x512_8"
 ],
 "platform": "sky130hd",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "iteration_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}