{"top": "tamworth_rms",
 "files": ["build/eco1/source/rtl/rms_clock_gate.sv", "build/eco1/source/rtl/rms_sync.sv", "build/eco1/source/rtl/rms_reset_sync.sv",
           "build/eco1/source/rtl/rms_sram.sv", "build/eco1/source/rtl/rms_config.sv", "build/eco1/source/rtl/rms_ring.sv",
           "build/eco1/source/rtl/rms_input.sv", "build/eco1/source/rtl/rms_halo.sv", "build/eco1/source/rtl/rms_sequencer.sv",
           "build/eco1/source/rtl/rms_line_store.sv", "build/eco1/source/rtl/rms_window.sv", "build/eco1/source/rtl/rms_recon.sv",
           "build/eco1/source/rtl/rms_homog.sv", "build/eco1/source/rtl/rms_select.sv", "build/eco1/source/rtl/tamworth_rms.sv"],
 "inc": [],
 "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}, {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
 "bench": {"top": "tamworth_rms_tb", "files": ["build/eco1/source/model/rms_model.sv", "build/eco1/source/tb/tamworth_rms_tb.sv"], "inc": [], "data": [], "seconds": 40,
           "plusargs": ["+test=workload", "+test=phases +half=1", "+test=phases +half=2", "+test=ring", "+test=reset_pixel", "+test=reset_ring",
                        "+test=threshold_switch"]},
 "spec": "doc/plan.rst", "model": "build/eco1/source/model/rms_model.sv", "macros": ["fakeram7_256x256"], "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
 "goal": {"figure": "area", "claimed": null}, "lineage": {"kind": "own", "documents": []}}
