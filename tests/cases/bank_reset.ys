# ============================================================================
# bank_reset.ys  Miter of the bank as written and as changed
# ============================================================================

# Bank as written: its submodules inlined, read_out made a port, and the
# macro cut out, its pins becoming ports of the view
read_verilog bank_reset_cells.v
read_verilog -sv -lib fakeregfile_128x64.sv
read_slang --top gse_bank golden/gse_pkg.sv golden/gse_clock_gate.sv golden/gse_sram.sv golden/gse_bank.sv
hierarchy -top gse_bank
expose gse_bank/w:read_out
read_slang --top bank_reset_view golden/gse_pkg.sv bank_reset_edges.sv bank_reset_view.sv
hierarchy -top bank_reset_view
proc
flatten
memory
opt_clean
delete t:$scopeinfo
expose -evert bank_reset_view/c:u_bank.u_sram.u_macro
cd bank_reset_view
rename u_bank.u_sram.u_macro.rdata_out macro_read_data
cd
rename bank_reset_view golden
design -stash golden

# Bank as changed, the same way
read_verilog bank_reset_cells.v
read_verilog -sv -lib fakeregfile_128x64.sv
read_slang --top gse_bank changed/gse_pkg.sv changed/gse_clock_gate.sv changed/gse_sram.sv changed/gse_bank.sv
hierarchy -top gse_bank
expose gse_bank/w:read_out
read_slang --top bank_reset_view changed/gse_pkg.sv bank_reset_edges.sv bank_reset_view.sv
hierarchy -top bank_reset_view
proc
flatten
memory
opt_clean
delete t:$scopeinfo
expose -evert bank_reset_view/c:u_bank.u_sram.u_macro
cd bank_reset_view
rename u_bank.u_sram.u_macro.rdata_out macro_read_data
cd
rename bank_reset_view changed
design -stash changed

# Every register but read_out becomes an output of both, so the miter
# compares the whole state, and the macro's read data is one input to both
design -copy-from golden -as golden golden
design -copy-from changed -as changed changed
expose -dff -shared golden changed %u w:u_bank.read_out %d
miter -equiv -flatten -make_outcmp golden changed bank_reset_miter

read_verilog -sv -formal bank_reset_top.sv
hierarchy -top bank_reset_top
proc
flatten
opt_clean
