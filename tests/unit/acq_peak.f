tests/unit/acq_peak_tb.sv
rtl/acq_peak.sv
