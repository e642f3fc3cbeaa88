{
  "top": "ningaui_sfe",
  "files": [
    "rtl/sfe_clock_gate.sv",
    "rtl/sfe_sram_256x128.sv",
    "rtl/sfe_sram_64x64_2p.sv",
    "rtl/sfe_pixel_in.sv",
    "rtl/sfe_cost.sv",
    "rtl/sfe_pyramid.sv",
    "rtl/sfe_bank_store.sv",
    "rtl/sfe_start_gen.sv",
    "rtl/sfe_lane.sv",
    "rtl/sfe_lane_array.sv",
    "rtl/sfe_stream_out.sv",
    "rtl/sfe_backtrack.sv",
    "rtl/sfe_chain.sv",
    "rtl/sfe_frame_ctrl.sv",
    "rtl/ningaui_sfe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "ningaui_sfe_tb",
    "files": [
      "tb/sfe_source.sv",
      "tb/sfe_blender.sv",
      "tb/sfe_chain_host.sv",
      "tb/sfe_chain_check.sv",
      "tb/sfe_stream_check.sv",
      "tb/sfe_bench.sv",
      "tb/ningaui_sfe_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=moving",
      "+test=early",
      "+test=handshake +seed=1",
      "+test=restart",
      "+test=framing",
      "+test=config",
      "+test=resets",
      "+test=chain +seed=2",
      "+test=edges",
      "+test=jumps",
      "+test=ingest_resets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/sfe_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_seam_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
