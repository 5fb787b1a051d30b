# ============================================================================
# lane_negate.ys  Changed factor digit against the lane as written
# ============================================================================

# The clock gate cell passes the clock, in both lanes alike, because the
# induction needs a model of every cell
read_verilog <<EOT
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK;
endmodule
EOT
read_slang -G SLICE=1 --top gse_lane golden/gse_pkg.sv golden/gse_clock_gate.sv golden/gse_exp_table.sv golden/gse_lane.sv
hierarchy -top gse_lane
proc
memory
flatten
opt_clean
rename gse_lane gold
design -stash gold

read_verilog <<EOT
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
  assign GCLK = CLK;
endmodule
EOT
read_slang -G SLICE=1 --top gse_lane changed/gse_pkg.sv changed/gse_clock_gate.sv changed/gse_exp_table.sv changed/gse_lane.sv
hierarchy -top gse_lane
proc
memory
flatten
opt_clean
rename gse_lane gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# The changed digit flag, its register and the rows that it selects differ
# by design, so they stay unmatched. Every other net must match, each
# output among them.
equiv_make -blacklist unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
