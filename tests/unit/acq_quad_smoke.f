+define+FUNCTIONAL
tests/unit/acq_quad_smoke_tb.sv
rtl/acq.sv
rtl/acq_quad.sv
rtl/acq_accum.sv
rtl/acq_bufport.sv
rtl/acq_butterfly.sv
rtl/acq_clkgate.sv
rtl/acq_cmul.sv
rtl/acq_fft.sv
rtl/acq_peak.sv
rtl/acq_regs.sv
rtl/acq_replica.sv
rtl/acq_ring.sv
rtl/acq_rotator.sv
rtl/acq_seq.sv
rtl/acq_sine_table.sv
rtl/acq_sram_256x64.sv
rtl/acq_sram_512x64.sv
rtl/acq_stream.sv
rtl/acq_tableport.sv
rtl/acq_wipeoff.sv
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
