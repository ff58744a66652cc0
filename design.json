{
 "top": "doppler_engine",
 "files": [
  "rtl/ascan_input.v",
  "rtl/band_cropper.v",
  "rtl/band_writer.v",
  "rtl/bulk_phase.v",
  "rtl/bulk_removal.v",
  "rtl/clock_gate.v",
  "rtl/complex_multiplier.v",
  "rtl/config_commit.v",
  "rtl/config_core.v",
  "rtl/cordic.v",
  "rtl/cordic_stage.v",
  "rtl/engine_control.v",
  "rtl/flow_publish.v",
  "rtl/irq_control.v",
  "rtl/kasai_front.v",
  "rtl/kasai_window.v",
  "rtl/line_buffer_control.v",
  "rtl/magnitude_code.v",
  "rtl/mode_search.v",
  "rtl/phase_histogram.v",
  "rtl/quality_queue.v",
  "rtl/ring_node.v",
  "rtl/ring_registers.v",
  "rtl/sram_2048x39.v",
  "rtl/sram_256x128.v",
  "rtl/synchronizer.v",
  "rtl/tile_bank_arbiter.v",
  "rtl/tile_readout.v",
  "rtl/tile_sequencer.v",
  "rtl/tile_store.v",
  "rtl/unwrap_cache.v",
  "rtl/unwrapper.v",
  "rtl/vessel_integrator.v",
  "rtl/doppler_engine.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_reset_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_reset_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "doppler_engine_tb",
  "files": [
   "tb/doppler_engine_tb.v"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload +case=workload",
   "+test=samebin +case=samebin",
   "+test=boundaries +case=boundaries",
   "+test=boundaries_b2b +case=boundaries_b2b",
   "+test=queue +case=queue",
   "+test=darklayer +case=darklayer",
   "+test=malformed +case=malformed",
   "+test=ring +case=ring",
   "+test=resets +case=resets +replay=boundaries_b2b",
   "+test=twice +case=twice",
   "+test=reset_commit +case=reset_commit",
   "+test=full_queue +case=full_queue +next=close_held"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/doppler_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_2048x39"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/constraints/func.sdc",
   "flow/constraints/shift.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
