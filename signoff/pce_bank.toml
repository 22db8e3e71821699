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
