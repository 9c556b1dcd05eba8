{
 "top": "numfor_demod",
 "files": [
  "build/fix3/src/rtl/common/clock_gate.sv",
  "build/fix3/src/rtl/common/reset_sync.sv",
  "build/fix3/src/rtl/common/sync_bit.sv",
  "build/fix3/src/rtl/common/sram_256x32.sv",
  "build/fix3/src/rtl/common/sram_256x48.sv",
  "build/fix3/src/rtl/common/sram_256x64.sv",
  "build/fix3/src/rtl/carrier/carrier_demod.sv",
  "build/fix3/src/rtl/carrier/carrier_regs.sv",
  "build/fix3/src/rtl/carrier/context_bank.sv",
  "build/fix3/src/rtl/carrier/context_ctrl.sv",
  "build/fix3/src/rtl/carrier/demapper.sv",
  "build/fix3/src/rtl/carrier/derotator.sv",
  "build/fix3/src/rtl/carrier/dfe.sv",
  "build/fix3/src/rtl/carrier/ffe.sv",
  "build/fix3/src/rtl/carrier/llr_pack.sv",
  "build/fix3/src/rtl/carrier/lms.sv",
  "build/fix3/src/rtl/carrier/loop_filter.sv",
  "build/fix3/src/rtl/carrier/nco.sv",
  "build/fix3/src/rtl/carrier/phase_detector.sv",
  "build/fix3/src/rtl/carrier/ref_client.sv",
  "build/fix3/src/rtl/carrier/slicer.sv",
  "build/fix3/src/rtl/carrier/smp_buffer.sv",
  "build/fix3/src/rtl/carrier/symbol_sequencer.sv",
  "build/fix3/src/rtl/top/bus_stage.sv",
  "build/fix3/src/rtl/top/cfg_decoder.sv",
  "build/fix3/src/rtl/top/hop_scheduler.sv",
  "build/fix3/src/rtl/top/hop_sync.sv",
  "build/fix3/src/rtl/top/llr_merge.sv",
  "build/fix3/src/rtl/top/merge_fifo.sv",
  "build/fix3/src/rtl/top/numfor_demod.sv",
  "build/fix3/src/rtl/top/ref_server.sv",
  "build/fix3/src/rtl/top/relay_stage.sv",
  "build/fix3/src/rtl/top/smp_distribute.sv",
  "build/fix3/src/rtl/top/smp_ingress.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 7.518,
   "target_ns": 7.518
  },
  {
   "port": "clk_ref",
   "period_ns": 100.0,
   "target_ns": 100.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ref_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "numfor_demod_tb",
  "files": [
   "build/fix3/src/tb/numfor_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/fix3/src/tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=workload",
   "+test=dwell_length",
   "+test=hop_phase",
   "+test=contexts",
   "+test=packets,loss",
   "+test=backpressure +seed=6",
   "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
   "+test=plan_hold,plan_hold_reset",
   "+test=late_announce",
   "+test=gap",
   "+test=hop_phase:min_dwell,odd_payload",
   "+test=reset_ref,collisions"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/fix3/src/model/numfor/device.py",
 "macros": [
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "carrier_demod"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/numfor_demod/setup.tcl",
  "sdc": [
   "constraints/numfor_demod/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_carrier_msps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
