{"top": "resync", "files": ["rtl/resync.sv"], "inc": [],
 "clocks": [{"port": "clk", "period_ns": 10, "target_ns": 10}],
 "reset": {"port": "rst_n", "active": "low", "sync": false},
 "bench": {"top": "resync_tb", "files": ["tb/resync_tb.sv"], "inc": [], "data": [], "seconds": 1,
           "plusargs": ["+test=pulse"]},
 "spec": null, "model": null, "macros": [], "platform": "ihp-sg13g2",
 "flow": null, "goal": null, "lineage": null}
