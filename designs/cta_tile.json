{
  "top": "cta_tile",
  "files": ["rtl/cta_pkg.sv", "rtl/clock_gate.sv", "rtl/sram_256x64.sv", "rtl/naf_recode.sv", "rtl/act_lane.sv",
            "rtl/step_length.sv", "rtl/pe.sv", "rtl/late_select.sv", "rtl/bank_store.sv", "rtl/tile_ctrl.sv",
            "rtl/tile_drain.sv", "rtl/cta_tile.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "cta_tile_tb", "files": ["tb/cta_tile_tb.sv"], "inc": [], "data": ["tests/cases"], "seconds": 40,
            "plusargs": ["+test=latency", "+test=dr01", "+test=b2b", "+test=worst", "+test=fill", "+test=drain",
                         "+test=reset", "+test=fillphase",
                         "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3"]},
  "spec": "doc/spec.rst",
  "model": "model/cta_model.py",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/cta_tile/config.mk", "sdc": ["constraints/cta_tile.sdc"]},
  "goal": {"figure": "bench_tile_latency_cycles", "claimed": 6},
  "lineage": {"kind": "own", "documents": []}
}
