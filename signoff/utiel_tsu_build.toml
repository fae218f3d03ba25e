# the build that both speed grades sign off
[files]
synth = "build/flow/k4/synth.v"
def = "build/flow/k4/final.def"
gds = "build/flow/k4/final.gds"

[power]
workload = "test=workload"

[[rebuilt]]
committed = "views/utiel_tsu.lef"
built = "build/flow/k4/views/utiel_tsu.lef"

[[rebuilt]]
committed = "views/utiel_tsu_SS.lib"
built = "build/flow/k4/views/utiel_tsu_SS.lib"

[[rebuilt]]
committed = "views/utiel_tsu_FF.lib"
built = "build/flow/k4/views/utiel_tsu_FF.lib"

[[rebuilt]]
committed = "views/scan_chains.tsv"
built = "build/flow/k4/final_chains.tsv"
