include = "signoff/doppler_engine.limits.toml"
design = "design.json"
patience = 4

[vars]
flow = "build/flow"
# route: the detailed-routed database before the ECO stage
layout = "final"

[files]
synth = "$flow/synth.v"
odb = "$flow/$layout.odb"
gds = "$flow/$layout.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, between scan_in and the scan_out gates of the RTL"

[[crossing]]
scheme = "reset"
from = ["core_reset_n", "ring_reset_n"]
to = ["u_core_reset_sync.stage1", "u_ring_reset_sync.stage1"]
reason = "outside pins, each released through its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage2", "u_ring_reset_sync.stage2"]
reason = "each domain's synchronized reset is synchronized again into the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_engine_control.u_config_commit.request", "u_engine_control.u_config_commit.acknowledge", "u_engine_control.u_flow_publish.request", "u_engine_control.u_flow_publish.seen", "u_engine_control.u_irq_control.irq", "u_engine_control.u_irq_control.clear_request"]
reason = "toggle handshakes of the commit and of the flow table, and the interrupt level and its clear"

[[crossing]]
scheme = "qualified"
from = ["u_engine_control.u_config_commit.committed_set"]
to = ["u_engine_control.u_config_core.pending_set"]
reason = "the committed copy holds from the request toggle until the acknowledge returns, and the pending copy loads on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_engine_control.u_vessel_integrator.flow_table", "u_engine_control.u_flow_publish.held_*"]
to = ["u_engine_control.u_flow_publish.published_*"]
reason = "the flow table and its counters hold from the request toggle until the ring domain has seen it, and the published copy loads on the synchronized request"

# outline fixed at RTL freeze (commit c5a4050): 56% start, 1 : 1.5
[[goal]]
figure = "die_width_um"
min = 181.11
max = 181.12

[[goal]]
figure = "die_height_um"
min = 270.53
max = 270.55

[[goal]]
figure = "core_area_um2"
max = 48029

# hand-off views, committed copies of what make views builds
[[rebuilt]]
committed = "views/doppler_engine.lef"
built = "$flow/views/doppler_engine.lef"

[[rebuilt]]
committed = "views/doppler_engine_slow.lib"
built = "$flow/views/doppler_engine_slow.lib"

[[rebuilt]]
committed = "views/doppler_engine_fast.lib"
built = "$flow/views/doppler_engine_fast.lib"
