tests/models/AO22x2_ASAP7_75t_R.v
tests/models/BUFx4_ASAP7_75t_R.v
tests/models/ICGx1_ASAP7_75t_R.v
tests/models/INVx1_ASAP7_75t_R.v
tests/models/fakeram_256x128.v
tests/models/fakeram_256x64.v
rtl/axil_regs.sv
rtl/bank_crossbar.sv
rtl/clock_divider.sv
rtl/clock_gate.sv
rtl/clock_reset.sv
rtl/force_finish.sv
rtl/gather_lane.sv
rtl/grid_store.sv
rtl/particle_queue.sv
rtl/reset_sync.sv
rtl/result_queue.sv
rtl/sge.sv
rtl/spline_weights.sv
rtl/sram_256x128.sv
rtl/sram_256x64.sv
rtl/stencil_sequencer.sv
rtl/x_reduce.sv
rtl/yz_apply.sv
tb/sge_tb.sv
