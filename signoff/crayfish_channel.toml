include = "signoff/crayfish_channel.limits.toml"
design = "designs/crayfish_channel.json"

# port budgets of the partition, from what the routed top uses outside it in flat timing
# (specification, "Partition port budgets")
[[timing.port]]
name = "mesh_*"
modes = ["func"]
input_ns = [0.06, 0.78]
output_ns = [0.0, 0.44]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# link inputs and the reset come from hub registers across the band, with an 80 ps hold budget
[[timing.port]]
name = "link_*"
modes = ["func", "shift"]
input_ns = [0.08, 0.82]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.08, 0.82]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the channel number is tied at the top
[[timing.port]]
name = "channel_id"
modes = ["func", "shift"]
input_ns = [0.08, 0.82]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# the other link-side ports face the hub too
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.82]
output_ns = [0.0, 0.68]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# scan shift, 30% of the 10 ns period outside, as at the top
[[timing.port]]
name = "mesh_*"
modes = ["shift"]
input_ns = [0.06, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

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
