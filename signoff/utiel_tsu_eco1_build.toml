# release 1.3's build, the functional ECO made on release 1.2's finished block, which both speed grades sign off
[files]
synth = "build/eco1/flow/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

# the bench run of the workload, by the name that its plusargs give it
[power]
workload = "test=workload,cases=cases"

[frozen]
start = "build/flow/k4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core_link.cull_mode[2]$_DFF_P_",
  "u_ring.u_regs.cfg_data[150]$_DFF_P_",
  "u_ring.u_regs.committed[150]$_DFF_P_",
  "u_ring.u_regs.g_staging[2].g_front_face.front_face$_DFF_P_",
  "u_setup.u_result_hold.g_stage[0].value[234]$_DFF_P__3051",
]
reason = "the ECO adds the front-face select's four registers as sinks of the trees of their own clock gates, and removes the tie cell that held the D pin of the result hold flop of beat 0 bit 234 low; the fill under new cells, which the ECO also removes, is not counted as a cell here"

# the ECO's own bounds, on logic cells
[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[rebuilt]]
committed = "views/eco1/utiel_tsu.lef"
built = "build/eco1/flow/views/utiel_tsu.lef"

[[rebuilt]]
committed = "views/eco1/utiel_tsu_SS.lib"
built = "build/eco1/flow/views/utiel_tsu_SS.lib"

[[rebuilt]]
committed = "views/eco1/utiel_tsu_FF.lib"
built = "build/eco1/flow/views/utiel_tsu_FF.lib"

[[rebuilt]]
committed = "views/eco1/scan_chains.tsv"
built = "build/eco1/flow/scan_chains.tsv"
