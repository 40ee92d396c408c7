../../rtl/acq_ring.sv
ring_tb.sv
