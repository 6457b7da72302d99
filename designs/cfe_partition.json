{
 "top": "cfe_partition",
 "files": [
  "rtl/common/reset_sync.sv",
  "rtl/common/sync_bit.sv",
  "rtl/common/clock_gate.sv",
  "rtl/common/sram_256x64.sv",
  "rtl/partition/rx_fifo.sv",
  "rtl/partition/decode_8b10b.sv",
  "rtl/partition/lane_aligner.sv",
  "rtl/partition/descrambler.sv",
  "rtl/partition/lane_merge.sv",
  "rtl/partition/delineator.sv",
  "rtl/partition/header_window.sv",
  "rtl/partition/matcher.sv",
  "rtl/partition/event_counter.sv",
  "rtl/partition/sequencer.sv",
  "rtl/partition/cfg_decoder.sv",
  "rtl/partition/capture_filter.sv",
  "rtl/partition/capture_packer.sv",
  "rtl/partition/trace_banks.sv",
  "rtl/partition/drain_port.sv",
  "rtl/partition/readback_stage.sv",
  "rtl/partition/cfe_partition.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "rx_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rx_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cfe_partition_tb",
  "files": [
   "model/cfe_model_pkg.sv",
   "tb/cfe_stim_pkg.sv",
   "tb/cfe_trace_pkg.sv",
   "tb/cfe_partition_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=gen1",
   "+test=errors,invalid_header_com",
   "+test=config,config_address_end",
   "+test=resets",
   "+test=flood",
   "+test=overflow,merge_pairing,overflow_order",
   "+test=skew,merge_start,merge_first_pair",
   "+test=stress,lost_trigger_times",
   "+test=gen1_trigger_rate,stop_of_beats,gen1_queue_drop",
   "+test=gen2_trigger_limit,merge_restart,queue_drop,queue_drop_triggers",
   "+test=gen2_com,merge_relock"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/cfe_model_pkg.sv",
 "macros": [
  "fakeram_256x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/partition/config.mk",
  "sdc": [
   "constraints/cfe_partition.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rx_accept_pct",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
