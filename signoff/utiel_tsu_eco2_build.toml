# release 1.6's build, the metal-only ECO made on release 1.5's finished block, which both speed grades sign off
[files]
synth = "build/eco2/flow/synth.v"
def = "build/eco2/flow/final.def"
gds = "build/eco2/flow/final.gds"

# the bench run of the workload, by the name that sign-off gives it from its plusargs (the last part of a path)
[power]
workload = "test=workload,cases=cases"

# a metal-only change: every cell and fill cell stays as release 1.5 placed it
[frozen]
start = "build/flow/k4/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 100

# the abstract views are release 1.5's, and the Liberty models the ECO's own
[[rebuilt]]
committed = "views/utiel_tsu.lef"
built = "build/eco2/flow/views/utiel_tsu.lef"

[[rebuilt]]
committed = "views/scan_chains.tsv"
built = "build/eco2/flow/scan_chains.tsv"

[[rebuilt]]
committed = "views/eco2/utiel_tsu_SS.lib"
built = "build/eco2/flow/views/utiel_tsu_SS.lib"

[[rebuilt]]
committed = "views/eco2/utiel_tsu_FF.lib"
built = "build/eco2/flow/views/utiel_tsu_FF.lib"
