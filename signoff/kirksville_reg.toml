# kirksville_reg release 1.2 sign-off
# This commit builds the patched design (signoff/kirksville_reg_eco.toml), so
# only the function checks of this level run here. Release 1.2's layout is
# built and signed off at its own commit.

include = "signoff/kirksville_reg.limits.toml"
design = "design.json"

[vars]
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[files]
synth = "build/flow/1_synth.v"
odb = "$odb"
gds = "$gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# Scan flops, chains and their output gates are added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan, and the chains are stitched by location after global placement"

# Raw resets, each released through its own two-stage synchronizer
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_presetn"]
modes = ["func"]
reason = "outside pins, synchronized in their own domain"

# Four-phase handshakes and the other domain's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_send.request", "u_cfg_receive.acknowledge", "u_cfg_receive.cfg_valid", "u_event_send.request", "u_event_receive.acknowledge", "u_rst_core.stage2_q", "u_rst_apb.stage2_q"]
modes = ["func"]
reason = "request, acknowledge and reset levels, each through a two-stage synchronizer"

# Held data of the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_cfg_send.payload", "u_event_send.flags"]
modes = ["func"]
reason = "held stable while its request is up, and captured only under the synchronized request"

# Ports that the logic does not read
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave decodes an access in its setup phase, so the access phase is never waited for"
