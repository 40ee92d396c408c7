{
  "top": "acq",
  "files": [
    "rtl/acq_clkgate.sv",
    "rtl/acq_sram_256x64.sv",
    "rtl/acq_sram_512x64.sv",
    "rtl/acq_bufport.sv",
    "rtl/acq_tableport.sv",
    "rtl/acq_cmul.sv",
    "rtl/acq_butterfly.sv",
    "rtl/acq_fft.sv",
    "rtl/acq_sine_table.sv",
    "rtl/acq_rotator.sv",
    "rtl/acq_group_sums.sv",
    "rtl/acq_wipeoff.sv",
    "rtl/acq_replica.sv",
    "rtl/acq_accum.sv",
    "rtl/acq_peak.sv",
    "rtl/acq_stream.sv",
    "rtl/acq_ring.sv",
    "rtl/acq_regs.sv",
    "rtl/acq_seq.sv",
    "rtl/acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "acq_tb",
    "files": [
      "tb/acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=b1c",
      "+test=b3i",
      "+test=avg1",
      "+test=stalls +seed=1",
      "+test=midblock +gap_pct=15",
      "+test=back_to_back",
      "+test=reset",
      "+test=ring +copy_id=2 +seed=3",
      "+test=saturate",
      "+test=stalls +seed=2 +copy_id=1 +case=b3i_delay",
      "+test=reset +copy_id=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/acq.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
