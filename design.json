{"top": "doppler_engine",
 "files": ["rtl/doppler_engine.v"],
 "inc": [],
 "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941},
            {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}],
 "reset": {"port": "core_reset_n", "active": "low", "sync": false},
 "more_resets": [{"port": "ring_reset_n", "active": "low", "sync": false}],
 "bench": {"top": "doppler_engine_tb", "files": ["tb/doppler_engine_tb.v"], "inc": [], "data": ["tests/cases"],
           "seconds": 40, "plusargs": ["+test=workload +case=workload"]},
 "spec": "doc/specification.rst", "model": "model/doppler_model.py",
 "macros": ["fakeram_256x128", "fakeram7_2048x39"], "platform": "asap7",
 "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/doppler_engine.sdc"]},
 "goal": {"figure": null, "claimed": null}, "lineage": {"kind": "own", "documents": []}}
