../../rtl/acq_regs.sv
../../rtl/acq_clkgate.sv
sg13g2_slgcp_1.sv
regs_tb.sv
