{
  "top": "abelia_fim",
  "files": [
    "rtl/fim_pkg.sv",
    "rtl/fim_clock_gate.sv",
    "rtl/fim_sram_256x64.sv",
    "rtl/fim_reset_tree.sv",
    "rtl/fim_request_port.sv",
    "rtl/fim_config.sv",
    "rtl/fim_run_former.sv",
    "rtl/fim_bank_control.sv",
    "rtl/fim_bank_probe.sv",
    "rtl/fim_summary_probe.sv",
    "rtl/fim_merge_key_lane.sv",
    "rtl/fim_merge_payload_lane.sv",
    "rtl/fim_lookup_sequencer.sv",
    "rtl/fim_flush_engine.sv",
    "rtl/fim_result_port.sv",
    "rtl/fim_flush_port.sv",
    "rtl/abelia_fim.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "abelia_fim_tb",
    "files": ["model/fim_model_pkg.sv", "tb/abelia_fim_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=probe_ends", "+test=fence_search", "+test=flush_stall",
                 "+test=lookup_spacing", "+test=reset_points", "+test=lookup_burst", "+test=sort_corners",
                 "+test=config", "+test=reset_edges", "+test=random +seed=1", "+test=random +seed=2"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fim_model_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
