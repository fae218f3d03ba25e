include = ["signoff/utiel_tsu_1100mhz_eco2.limits.toml", "signoff/utiel_tsu_block.toml", "signoff/utiel_tsu_eco2_build.toml"]
design = "designs/utiel_tsu_1100mhz_eco2.json"

# the 1.1 GHz grade of release 1.6, on the build of the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/utiel_tsu_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/utiel_tsu_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# release 1.5's goals hold for the ECO
[[goal]]
figure = "cell_area_um2"
max = 8825

[[goal]]
figure = "power_mw"
max = 77.6
