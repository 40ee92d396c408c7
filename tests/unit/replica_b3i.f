tests/unit/replica_b3i_tb.sv
tests/unit/sg13g2_slgcp_1.sv
rtl/acq_clkgate.sv
rtl/acq_replica.sv
