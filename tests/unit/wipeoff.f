tests/unit/wipeoff_tb.sv
tests/unit/sg13g2_slgcp_1.sv
rtl/acq_clkgate.sv
rtl/acq_sine_table.sv
rtl/acq_rotator.sv
rtl/acq_group_sums.sv
rtl/acq_wipeoff.sv
