include = "signoff/pce_bank.limits.toml"
design = "designs/pce_bank.json"

[files]
synth = "build/pce_bank/1_synth.v"
odb = "build/pce_bank/6_final.odb"
gds = "build/pce_bank/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/pce_bank.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pce_bank.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# PORT BUDGETS
# Scan ports carry a nominal 100 ps outside in the functional mode, where the flow times them only because scan_en
# is left free. The functional ports take 650 ps outside, and every port 3.0 ns in the shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# SCAN AND SPARE PINS
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[allow]]
what = "unread_input"
names = ["visit_arg[14]", "visit_arg[15]", "visit_arg[16]", "visit_arg[17]"]
reason = "visit_arg bits 17:14 are spare in every visit code, and the bank registers only bits 13:0"
