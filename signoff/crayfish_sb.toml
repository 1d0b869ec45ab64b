# IR sources at the bumps: signoff/crayfish_sb.bumps.toml, written by scripts/bump_plan.py
include = ["signoff/crayfish_sb.limits.toml", "signoff/crayfish_sb.bumps.toml"]
design = "designs/crayfish_sb.json"
patience = 4

# the top's build folder; another run of the stages can be judged with -D top_dir=FOLDER
[vars]
top_dir = "build/top"

[files]
synth = "build/top/synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

[[mode]]
name = "func"
sdc = ["flow/top/crayfish_sb.sdc", "flow/top/scan_ports_func.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/top/crayfish_sb.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "d2d_phy"
lef = "views/d2d_phy.lef"
lib = { slow = "views/d2d_phy_ss.lib", typical = "views/d2d_phy_tt.lib", fast = "views/d2d_phy_ff.lib" }
model = ["tb/d2d_phy_model.sv"]

[[macro]]
name = "crayfish_channel"
lef = "build/partition/abstract/crayfish_channel.lef"
gds = "build/partition/final.gds"
lib = { slow = "build/partition/abstract/crayfish_channel_ss.lib", typical = "build/partition/abstract/crayfish_channel_tt.lib", fast = "build/partition/abstract/crayfish_channel_ff.lib" }

# the port reset is synchronised in reset_sync before any register uses it
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset input, synchronised by two flops in reset_sync"

# The top's scan inputs pass straight to the partitions' scan_in pins, which feed only the SI
# pins of scan flops. The functional mode holds scan_en at 0, so those pins select nothing.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_channel_*.scan_in"]
modes = ["func"]
reason = "scan data, held by the tester outside shift; with scan_en at 0 the partitions' scan flops take D, not SI"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
