include = ["signoff/utiel_tsu_eco2.limits.toml", "signoff/utiel_tsu_block.toml", "signoff/utiel_tsu_eco2_build.toml"]
design = "designs/utiel_tsu_eco2.json"

# the 1.2 GHz grade of release 1.6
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

# release 1.5's goals hold for the ECO
[[goal]]
figure = "cell_area_um2"
max = 8825

[[goal]]
figure = "power_mw"
max = 83.5
