{
 "top": "numfor_demod",
 "files": [
  "rtl/common/clock_gate.sv",
  "rtl/common/reset_sync.sv",
  "rtl/common/sync_bit.sv",
  "rtl/common/sram_256x32_2p.sv",
  "rtl/common/sram_256x48.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/carrier/carrier_demod.sv",
  "rtl/carrier/carrier_regs.sv",
  "rtl/carrier/context_bank.sv",
  "rtl/carrier/context_ctrl.sv",
  "rtl/carrier/demapper.sv",
  "rtl/carrier/derotator.sv",
  "rtl/carrier/dfe.sv",
  "rtl/carrier/ffe.sv",
  "rtl/carrier/llr_pack.sv",
  "rtl/carrier/lms.sv",
  "rtl/carrier/loop_filter.sv",
  "rtl/carrier/nco.sv",
  "rtl/carrier/phase_detector.sv",
  "rtl/carrier/ref_client.sv",
  "rtl/carrier/slicer.sv",
  "rtl/carrier/smp_buffer.sv",
  "rtl/carrier/symbol_sequencer.sv",
  "rtl/top/bus_stage.sv",
  "rtl/top/cfg_decoder.sv",
  "rtl/top/hop_scheduler.sv",
  "rtl/top/hop_sync.sv",
  "rtl/top/llr_merge.sv",
  "rtl/top/merge_fifo.sv",
  "rtl/top/numfor_demod.sv",
  "rtl/top/ref_server.sv",
  "rtl/top/relay_stage.sv",
  "rtl/top/smp_distribute.sv",
  "rtl/top/smp_ingress.sv"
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
   "tests/top/numfor_demod_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=workload",
   "+test=dwell_length",
   "+test=hop_phase",
   "+test=contexts",
   "+test=packets,loss,long_loss",
   "+test=backpressure +seed=6",
   "+test=reset_core +verilator+rand+reset+2 +verilator+seed+7",
   "+test=plan_hold,plan_hold_reset,plan_packet",
   "+test=late_announce,ref_packet,context_packet",
   "+test=gap",
   "+test=hop_phase:min_dwell,odd_payload,lms_track",
   "+test=reset_ref,collisions,done_hop"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/numfor/device.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist",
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
