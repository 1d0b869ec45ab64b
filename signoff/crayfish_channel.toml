include = "signoff/crayfish_channel.limits.toml"
design = "designs/crayfish_channel.json"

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
