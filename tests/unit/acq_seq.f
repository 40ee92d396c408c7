tests/unit/acq_seq_tb.sv
rtl/acq_seq.sv
