{
 "top": "bsr_partition",
 "files": [
  "rtl/bsr_pkg.sv",
  "rtl/common/bsr_clock_gate.sv",
  "rtl/common/bsr_clock_mux.sv",
  "rtl/common/bsr_reset_sync.sv",
  "rtl/common/bsr_sync.sv",
  "rtl/common/bsr_toggle_sync.sv",
  "rtl/mem/bsr_ram_128x64.sv",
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
  "rtl/partition/weight_buffer.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk"
  },
  {
   "port": "port_clk",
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
   "port": "rst_port_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bsr_tb",
  "files": [
   "rtl/mem/bsr_ram_256x128.sv",
   "rtl/mem/bsr_ram_256x64.sv",
   "rtl/mem/bsr_ram_32x46.sv",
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
   "rtl/top/section_queue.sv",
   "model/bsr_model_pkg.sv",
   "tb/bsr_tb_pkg.sv",
   "tb/bsr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "instance": "dut.u_part0",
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
   "+test=test_mode_high"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/bsr_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bsr_partition.cfg.tcl",
  "sdc": [
   "constraints/bsr_partition_func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}