{
 "top": "rdr",
 "files": [
  "build/stop_tree/rtl/clock_gate.sv",
  "build/stop_tree/rtl/sync_2ff.sv",
  "build/stop_tree/rtl/reset_sync.sv",
  "build/stop_tree/rtl/sram_256x64.sv",
  "build/stop_tree/rtl/rdr_twiddle_table.sv",
  "build/stop_tree/rtl/rdr_twiddle.sv",
  "build/stop_tree/rtl/rdr_lane.sv",
  "build/stop_tree/rtl/rdr_zoom.sv",
  "build/stop_tree/rtl/rdr_clean.sv",
  "build/stop_tree/rtl/rdr_cfar.sv",
  "build/stop_tree/rtl/rdr_seq.sv",
  "build/stop_tree/rtl/rdr_core.sv",
  "build/stop_tree/rtl/rdr_intake.sv",
  "build/stop_tree/rtl/rdr_outq.sv",
  "build/stop_tree/rtl/rdr_regs.sv",
  "build/stop_tree/rtl/rdr_cfg_port.sv",
  "build/stop_tree/rtl/rdr_passthru.sv",
  "build/stop_tree/rtl/rdr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.889,
   "target_ns": 0.889
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "rdr_tb",
  "files": [
   "build/stop_tree/tb/rdr_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/stop_tree/tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +cases_dir=build/stop_tree/tests/cases",
   "+test=stalls +seed=1 +cases_dir=build/stop_tree/tests/cases",
   "+test=stalls +seed=2 +cases_dir=build/stop_tree/tests/cases",
   "+test=held +seed=3 +cases_dir=build/stop_tree/tests/cases",
   "+test=reset_compute +seed=4 +cases_dir=build/stop_tree/tests/cases",
   "+test=reset_config +seed=5 +cases_dir=build/stop_tree/tests/cases",
   "+test=reset_sweep +seed=6 +verilator+rand+reset+2 +verilator+seed+6 +cases_dir=build/stop_tree/tests/cases",
   "+test=registers +seed=7 +verilator+rand+reset+2 +verilator+seed+7 +cases_dir=build/stop_tree/tests/cases",
   "+test=cases +cases=fractional,edge,nyquist,floor,saturation +seed=8 +cases_dir=build/stop_tree/tests/cases",
   "+test=cases +cases=tie,overflow,none,threshold,formed +seed=9 +desc_late +cases_dir=build/stop_tree/tests/cases",
   "+test=saturation +seed=10 +cases_dir=build/stop_tree/tests/cases",
   "+test=stop +seed=11 +cases_dir=build/stop_tree/tests/cases"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/stop_tree/model/rdr_model.py",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/rdr.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_detection",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
