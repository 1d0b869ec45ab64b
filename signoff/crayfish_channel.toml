include = "signoff/crayfish_channel.limits.toml"
design = "designs/crayfish_channel.json"

# port budgets of the partition, derived from the floorplan in the specification
# mesh ports keep the block's 350 ps outside
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# link inputs come from hub registers across the band and change 36 ps after the
# partition's register mean at the earliest, at the fast corner; 30 ps is their hold budget
[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
input_ns = [0.03, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# link-side ports and the reset cross up to 480 um to the hub: 60 ps of hub
# clock-to-output and 400 ps of repeated wire, or the mirror on outputs
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift, 30% of the 10 ns period outside, as at the top
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[files]
synth = "build/partition/synth.v"
odb = "build/partition/final.odb"
gds = "build/partition/final.gds"

[[mode]]
name = "func"
sdc = ["flow/crayfish_channel.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["flow/crayfish_channel.sdc"]
vars = { MODE = "shift" }

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# scan flops and chains come after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"
