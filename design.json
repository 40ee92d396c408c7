{
  "top": "acq_quad",
  "files": [
    "rtl/acq_clkgate.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_sine_table.sv",
    "rtl/acq_rotator.sv",
    "rtl/acq_group_sums.sv",
    "rtl/acq_cmul.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_bufport.sv",
    "rtl/acq_tableport.sv",
    "rtl/acq_stream.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_seq.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_accum.sv",
    "rtl/acq_peak.sv",
    "rtl/acq.sv",
    "rtl/acq_quad.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 8.51, "target_ns": 8.51}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "acq_quad_tb",
    "files": ["tb/acq_quad_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=only_copy1",
      "+test=all_search_stalls +seed=1",
      "+test=restart",
      "+test=ring +seed=2",
      "+test=averages",
      "+test=codes",
      "+test=saturate",
      "+test=registers",
      "+test=stop_each",
      "+test=reset_search",
      "+test=stop_transform",
      "+test=framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": ["acq", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/acq_quad.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
