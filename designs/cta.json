{
  "top": "cta",
  "files": ["rtl/cta_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/sram_256x64.sv", "rtl/naf_recode.sv",
            "rtl/act_lane.sv", "rtl/step_length.sv", "rtl/pe.sv", "rtl/late_select.sv", "rtl/bank_store.sv",
            "rtl/tile_ctrl.sv", "rtl/tile_drain.sv", "rtl/cta_tile.sv", "rtl/reset_sync.sv", "rtl/cdc_handshake.sv",
            "rtl/ahb_regs.sv", "rtl/layer_seq.sv", "rtl/fill_route.sv", "rtl/drain_collect.sv", "rtl/cta.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": true}],
  "bench": {"top": "cta_tb", "files": ["tb/cta_tb.sv"], "inc": [], "data": [], "seconds": 40,
            "plusargs": ["+test=workload", "+test=worstcase", "+test=short", "+test=long", "+test=slowtile",
                         "+test=fillcontend", "+test=fillphase", "+test=fillterms", "+test=backpressure",
                         "+test=rstcore", "+test=rstfabric", "+test=ahb"]},
  "spec": "doc/spec.rst",
  "model": "model/cta_model.py",
  "macros": ["fakeram_256x64", "cta_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/cta/config.mk", "sdc": ["constraints/cta.sdc"]},
  "goal": {"figure": "bench_products_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
