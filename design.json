{
 "top": "iqt",
 "files": [
  "rtl/iqt_clock_gate.v",
  "rtl/iqt_reset.v",
  "rtl/iqt_sram_256x64.v",
  "rtl/iqt_sram_64x28.v",
  "rtl/iqt_sram_2p_128x64.v",
  "rtl/iqt_intake.v",
  "rtl/iqt_dequant.v",
  "rtl/iqt_coefbuf.v",
  "rtl/iqt_pass_clip.v",
  "rtl/iqt_pass_matrix.v",
  "rtl/iqt_pass_lane.v",
  "rtl/iqt_pass_window.v",
  "rtl/iqt_pass_loader.v",
  "rtl/iqt_pass_output.v",
  "rtl/iqt_pass.v",
  "rtl/iqt_resbank.v",
  "rtl/iqt_retire.v",
  "rtl/iqt.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "iqt_tb",
  "files": [
   "tb/iqt_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 8,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=mixed +seed=1",
   "+test=scaling +seed=3",
   "+test=slowrecon +seed=4",
   "+test=edgeunits +seed=5",
   "+test=codedgroups +seed=6",
   "+test=joint +seed=7",
   "+test=config +seed=8",
   "+test=reset +seed=9",
   "+test=pushes +seed=10",
   "+test=isp +seed=11",
   "+cases=tests/cases/mono +test=reset +seed=12"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/unit.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x28",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/iqt_func.sdc",
   "constraints/iqt_shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_worst_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "ITU-T H.266 (Versatile video coding), clause 8.7",
   "E. Kriščiūnas, study of open-source H.264 decoder implementations in hardware description languages, Kaunas University of Technology, 2012, section 3.6.6"
  ]
 }
}