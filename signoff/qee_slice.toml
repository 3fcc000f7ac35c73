include = "signoff/qee_slice.limits.toml"
design = "designs/qee_slice.json"

# the build folder, which a run can point elsewhere with -D build=PATH
[vars]
build = "build"

[files]
synth = "$build/qee_slice/synth.v"
odb = "$build/qee_slice/6_final.odb"
gds = "$build/qee_slice/6_final.gds"

[[macro]]
name = "fakeram_256x128"

# the wheel's memories, in the top's RTL that the slice's bench runs in
[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sdc/qee_slice.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/qee_slice.sdc"]
vars = { sdc_mode = "shift" }

# scan ports in every mode, and every port in scan shift
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# the top registers both ends of every slice path
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones before placement, and the chains are stitched after it"

# The event word's bank field is three bits wide, and with three banks its top bit is always zero.
[[allow]]
what = "constant_output"
names = ["event_data[72]"]
reason = "top bit of the event word's three-bit bank field, zero with BANKS = 3"
