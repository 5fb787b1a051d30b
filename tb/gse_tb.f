rtl/gse_pkg.sv
rtl/gse_sync.sv
rtl/gse_reset_sync.sv
rtl/gse_clock_gate.sv
rtl/gse_ahb_regs.sv
rtl/gse_config_sync.sv
rtl/gse_control.sv
rtl/gse_particle_in.sv
rtl/gse_exp_table.sv
rtl/gse_sequencer.sv
rtl/gse_lane.sv
rtl/gse_sram.sv
rtl/gse_bank.sv
rtl/gse_slice.sv
rtl/gse_reduce.sv
rtl/gse_result_fifo.sv
rtl/gse_grid_port.sv
rtl/gse.sv
tb/fakeregfile_128x64.sv
model/gse_model.sv
tb/gse_tb.sv
