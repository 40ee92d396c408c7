../../rtl/acq_stream.sv
stream_tb.sv
