{
 "top": "rdr",
 "files": [
  "rtl/clock_gate.sv",
  "rtl/sync_2ff.sv",
  "rtl/reset_sync.sv",
  "rtl/sram_256x64.sv",
  "rtl/rdr_twiddle_table.sv",
  "rtl/rdr_twiddle.sv",
  "rtl/rdr_lane.sv",
  "rtl/rdr_zoom.sv",
  "rtl/rdr_clean.sv",
  "rtl/rdr_cfar.sv",
  "rtl/rdr_seq.sv",
  "rtl/rdr_core.sv",
  "rtl/rdr_intake.sv",
  "rtl/rdr_outq.sv",
  "rtl/rdr_regs.sv",
  "rtl/rdr_cfg_port.sv",
  "rtl/rdr_passthru.sv",
  "rtl/rdr.sv"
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
   "tb/rdr_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=stalls +seed=1",
   "+test=stalls +seed=2",
   "+test=held +seed=3",
   "+test=reset_compute +seed=4",
   "+test=reset_config +seed=5",
   "+test=reset_sweep +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
   "+test=registers +seed=7 +verilator+rand+reset+2 +verilator+seed+7",
   "+test=cases +cases=fractional,edge,nyquist,floor +seed=8",
   "+test=cases +cases=tie,overflow,none,threshold +seed=9 +desc_late"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/rdr_model.py",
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
