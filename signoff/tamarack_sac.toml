# Tamarack-SAC, one flat level
include = "signoff/tamarack_sac.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/tamarack_sac/base/1_2_yosys.v"
odb = "build/flow/results/asap7/tamarack_sac/base/6_final.odb"
gds = "build/flow/results/asap7/tamarack_sac/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros with our own behavioural models, since the kit ships stubs or models with other ports
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after floorplan and global placement"

[power]
workload = "test=workload"
