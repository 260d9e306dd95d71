rtl/bsr_pkg.sv
rtl/common/bsr_clock_gate.sv
rtl/common/bsr_clock_mux.sv
rtl/common/bsr_reset_sync.sv
rtl/common/bsr_sync.sv
rtl/common/bsr_toggle_sync.sv
rtl/mem/bsr_ram_128x64.sv
rtl/mem/bsr_ram_256x128.sv
rtl/mem/bsr_ram_256x64.sv
rtl/mem/bsr_ram_32x46.sv
rtl/mem/bsr_regfile_128x64.sv
rtl/models/fakeram7_128x64.sv
rtl/models/fakeram_256x128.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeram_32x46.sv
rtl/models/fakeregfile_128x64.sv
rtl/partition/bank_control_core.sv
rtl/partition/bank_control_port.sv
rtl/partition/bsr_partition.sv
rtl/partition/decompress.sv
rtl/partition/grid_banks.sv
rtl/partition/ingress.sv
rtl/partition/mac_array.sv
rtl/partition/mac_column.sv
rtl/partition/mac_sequencer.sv
rtl/partition/psum_out.sv
rtl/partition/weight_buffer.sv
rtl/top/aligner.sv
rtl/top/beam_path.sv
rtl/top/beam_select.sv
rtl/top/beam_sum.sv
rtl/top/bsr_registers.sv
rtl/top/bsr_top.sv
rtl/top/egress.sv
rtl/top/event_counter.sv
rtl/top/power_avg.sv
rtl/top/recompress.sv
rtl/top/reg_port.sv
rtl/top/section_queue.sv
tb/cells/AO22x2_ASAP7_75t_R.sv
tb/cells/ICGx1_ASAP7_75t_R.sv
tb/cells/INVx2_ASAP7_75t_R.sv
tests/reset/reset_known_tb.sv
