include = "signoff/gmp_mapper.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/gmp_mapper.v"
def = "build/backend/final/gmp_mapper.def"
gds = "build/backend/final/gmp_mapper.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Scan ports in functional mode, held still by the tester and timed on the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2836]
output_ns = [0.0, 0.2836]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan ports and the flop swap come from the layout stages
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after global placement"
