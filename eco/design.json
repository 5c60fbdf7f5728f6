{
 "top": "iqt",
 "files": [
  "build/chroma_eco/tree/rtl/iqt_clock_gate.v",
  "build/chroma_eco/tree/rtl/iqt_reset.v",
  "build/chroma_eco/tree/rtl/iqt_sram_256x64.v",
  "build/chroma_eco/tree/rtl/iqt_sram_64x28.v",
  "build/chroma_eco/tree/rtl/iqt_sram_2p_128x64.v",
  "build/chroma_eco/tree/rtl/iqt_intake.v",
  "build/chroma_eco/tree/rtl/iqt_dequant.v",
  "build/chroma_eco/tree/rtl/iqt_coefbuf.v",
  "build/chroma_eco/tree/rtl/iqt_pass_clip.v",
  "build/chroma_eco/tree/rtl/iqt_pass_matrix.v",
  "build/chroma_eco/tree/rtl/iqt_pass_lane.v",
  "build/chroma_eco/tree/rtl/iqt_pass_window.v",
  "build/chroma_eco/tree/rtl/iqt_pass_loader.v",
  "build/chroma_eco/tree/rtl/iqt_pass_output.v",
  "build/chroma_eco/tree/rtl/iqt_pass.v",
  "build/chroma_eco/tree/rtl/iqt_resbank.v",
  "build/chroma_eco/tree/rtl/iqt_retire.v",
  "build/chroma_eco/tree/rtl/iqt.v"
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
   "build/chroma_eco/tree/tests/cases"
  ],
  "seconds": 8,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+cases=build/chroma_eco/tree/tests/cases +test=workload",
   "+cases=build/chroma_eco/tree/tests/cases +test=mixed +seed=1",
   "+cases=build/chroma_eco/tree/tests/cases +test=mixed +seed=2",
   "+cases=build/chroma_eco/tree/tests/cases +test=scaling +seed=3",
   "+cases=build/chroma_eco/tree/tests/cases +test=slowrecon +seed=4",
   "+cases=build/chroma_eco/tree/tests/cases +test=edgeunits +seed=5",
   "+cases=build/chroma_eco/tree/tests/cases +test=codedgroups +seed=6",
   "+cases=build/chroma_eco/tree/tests/cases +test=joint +seed=7",
   "+cases=build/chroma_eco/tree/tests/cases +test=config +seed=8",
   "+cases=build/chroma_eco/tree/tests/cases +test=reset +seed=9",
   "+cases=build/chroma_eco/tree/tests/cases +test=pushes +seed=10",
   "+cases=build/chroma_eco/tree/tests/cases +test=isp +seed=11"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/chroma_eco/tree/model/unit.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_64x28",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/chroma_eco.mk",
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