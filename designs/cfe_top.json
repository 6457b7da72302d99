{
 "top": "cfe_top",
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
  "rtl/partition/cfe_partition.sv",
  "rtl/top/cfg_router.sv",
  "rtl/top/xtrig_combiner.sv",
  "rtl/top/timestamp_counter.sv",
  "rtl/top/drain_node.sv",
  "rtl/top/drain_arbiter.sv",
  "rtl/top/cfe_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  },
  {
   "port": "rx0_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx1_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx2_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx3_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx4_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx5_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx6_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "rx7_clk",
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
   "port": "rx0_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx1_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx2_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx3_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx4_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx5_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx6_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx7_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cfe_top_tb",
  "files": [
   "model/cfe_model_pkg.sv",
   "tb/cfe_stim_pkg.sv",
   "tb/cfe_trace_pkg.sv",
   "tb/cfe_top_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=triggers",
   "+test=config,cfg_wide",
   "+test=resets,gen2_com,relock,lone_marker",
   "+test=drain,ready_drop,ready_toggle,ready_stall",
   "+test=gen1,scan_func",
   "+test=errors",
   "+test=overflow,empty_payload",
   "+test=program",
   "+test=errors +swap",
   "+test=long",
   "+test=burst,burst_own,burst_again"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/cfe_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "cfe_partition"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "constraints/cfe_top.func.sdc"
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
