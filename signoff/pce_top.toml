include = ["signoff/pce_top.limits.toml", "signoff/pce_top.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/pce_top/1_synth.v"
odb = "build/pce_top/6_final.odb"
gds = "build/pce_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["sdc/pce_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/pce_top.shift.sdc"]

[[macro]]
name = "pce_bank"
lef = "build/pce_bank/pce_bank.lef"
gds = "build/pce_bank/6_final.gds"
lib = { slow = "build/pce_bank/pce_bank_SS.lib", typical = "build/pce_bank/pce_bank_TT.lib", fast = "build/pce_bank/pce_bank_FF.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# PORT BUDGETS
# The link budgets are the specification's (locked). Scan ports carry a nominal 100 ps outside in the functional mode,
# where the flow times them only because scan_en is left free, and every port takes 3.0 ns in the shift mode. A BUFx2 drives
# every input and every output sees 10 fF.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
