{
 "top": "bsr_top",
 "files": [
  "rtl/bsr_pkg.sv",
  "rtl/common/bsr_clock_gate.sv",
  "rtl/common/bsr_clock_mux.sv",
  "rtl/common/bsr_reset_sync.sv",
  "rtl/common/bsr_sync.sv",
  "rtl/common/bsr_toggle_sync.sv",
  "rtl/mem/bsr_ram_128x64.sv",
  "rtl/mem/bsr_ram_256x128.sv",
  "rtl/mem/bsr_ram_256x64.sv",
  "rtl/mem/bsr_ram_32x46.sv",
  "rtl/mem/bsr_regfile_128x64.sv",
  "rtl/partition/bank_control_core.sv",
  "rtl/partition/bank_control_port.sv",
  "rtl/partition/bsr_partition.sv",
  "rtl/partition/decompress.sv",
  "rtl/partition/grid_banks.sv",
  "rtl/partition/ingress.sv",
  "rtl/partition/mac_array.sv",
  "rtl/partition/mac_column.sv",
  "rtl/partition/mac_sequencer.sv",
  "rtl/partition/psum_out.sv",
  "rtl/partition/weight_buffer.sv",
  "rtl/top/aligner.sv",
  "rtl/top/beam_path.sv",
  "rtl/top/beam_select.sv",
  "rtl/top/beam_sum.sv",
  "rtl/top/bsr_registers.sv",
  "rtl/top/bsr_top.sv",
  "rtl/top/egress.sv",
  "rtl/top/event_counter.sv",
  "rtl/top/power_avg.sv",
  "rtl/top/recompress.sv",
  "rtl/top/reg_port.sv",
  "rtl/top/section_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk"
  },
  {
   "port": "cfg_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "port_clk0",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "port_clk1",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "port_clk2",
   "period_ns": 2.56,
   "target_ns": 2.56
  },
  {
   "port": "port_clk3",
   "period_ns": 2.56,
   "target_ns": 2.56
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_port0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_port1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_port2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_port3_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bsr_tb",
  "files": [
   "model/bsr_model_pkg.sv",
   "tb/bsr_tb_pkg.sv",
   "tb/bsr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset_core",
   "+test=reset_port",
   "+test=review_data",
   "+test=review_timing",
   "+test=review_align",
   "+test=review_queue",
   "+test=mixed",
   "+test=ahead_drops",
   "+test=test_mode_low",
   "+test=test_mode_high",
   "+test=codebook_and_register_reset"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/bsr_model_pkg.sv",
 "macros": [
  "fakeram_256x64",
  "fakeram_256x128",
  "fakeram_32x46",
  "fakeregfile_128x64",
  "fakeram7_128x64",
  "bsr_partition"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bsr_top.cfg.tcl",
  "sdc": [
   "constraints/bsr_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_rb_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}