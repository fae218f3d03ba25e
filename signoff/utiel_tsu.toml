include = ["signoff/utiel_tsu.limits.toml", "signoff/utiel_tsu_block.toml", "signoff/utiel_tsu_build.toml"]
design = "design.json"

# the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/utiel_tsu_func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/utiel_tsu_shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[goal]]
figure = "period_ns"
max = 0.8334

[[goal]]
figure = "triangles_per_second_millions"
value = "1000 / (period_ns * bench_cycles_per_triangle)"
min = 300

# the cells may grow by a tenth over release 1.1's 8,022.4 um2
[[goal]]
figure = "cell_area_um2"
max = 8825

# the standard cells 1% under their budget of 19.7 pJ per cycle, 0.2 mW under the 83.7 mW that stands for the budget
# here (release 1.3's 84.57 mW less 0.87 mW)
[[goal]]
figure = "power_mw"
max = 83.5
