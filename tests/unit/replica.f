tests/unit/replica_tb.sv
tests/unit/sg13g2_slgcp_1.sv
rtl/acq_clkgate.sv
rtl/acq_replica.sv
