include = "signoff/utiel_tsu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/utiel_tsu.v"
def = "build/flow/final/utiel_tsu.def"
gds = "build/flow/final/utiel_tsu.gds"

[[mode]]
name = "func"
sdc = ["constraints/utiel_tsu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/utiel_tsu_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[power]
workload = "test=workload"
