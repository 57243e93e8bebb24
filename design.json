{"top": "tamworth_rms",
 "files": ["rtl/rms_clock_gate.sv", "rtl/rms_sync.sv", "rtl/rms_reset_sync.sv", "rtl/rms_sram.sv", "rtl/rms_config.sv", "rtl/rms_ring.sv",
           "rtl/rms_input.sv", "rtl/rms_halo.sv", "rtl/rms_sequencer.sv", "rtl/rms_line_store.sv", "rtl/rms_window.sv", "rtl/rms_recon.sv",
           "rtl/rms_homog.sv", "rtl/rms_select.sv", "rtl/tamworth_rms.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "tamworth_rms_tb", "files": ["model/rms_model.sv", "tb/tamworth_rms_tb.sv"], "inc": [], "data": [], "seconds": 40,
           "plusargs": ["+test=workload", "+test=phases +half=1", "+test=phases +half=2", "+test=ring", "+test=reset_pixel", "+test=reset_ring"]},
 "spec": "doc/plan.rst", "model": "model/rms_model.sv", "macros": ["fakeram7_256x256"], "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
 "goal": {"figure": "area", "claimed": null}, "lineage": {"kind": "own", "documents": []}}
