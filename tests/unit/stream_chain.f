../../rtl/acq_stream.sv
stream_chain_tb.sv
