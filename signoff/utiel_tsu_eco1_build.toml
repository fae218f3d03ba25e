# release 1.3's build, the functional ECO made on release 1.2's finished block, which both speed grades sign off
[files]
synth = "build/eco1/flow/synth.v"
def = "build/eco1/flow/final.def"
gds = "build/eco1/flow/final.gds"

[frozen]
start = "build/flow/k4/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "the ECO adds the front-face select's four registers as sinks of their own clock gates' trees, removes the tie cell that held the result hold flop of beat 0 bit 234 low, and takes out only the fill that stood under its new cells"

[[rebuilt]]
committed = "views/eco1/utiel_tsu.lef"
built = "build/eco1/flow/views/utiel_tsu.lef"

[[rebuilt]]
committed = "views/eco1/utiel_tsu_SS.lib"
built = "build/eco1/flow/views/utiel_tsu_SS.lib"

[[rebuilt]]
committed = "views/eco1/utiel_tsu_FF.lib"
built = "build/eco1/flow/views/utiel_tsu_FF.lib"
