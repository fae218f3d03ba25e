include = ["signoff/utiel_tsu_1100mhz.limits.toml", "signoff/utiel_tsu_block.toml", "signoff/utiel_tsu_build.toml"]
design = "designs/utiel_tsu_1100mhz.json"

# the 1.1 GHz grade, on the build of the 1.2 GHz grade
[[mode]]
name = "func"
sdc = ["constraints/utiel_tsu_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/utiel_tsu_shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[goal]]
figure = "cell_area_um2"
max = 8825

# the standard cells 1% under their budget, 0.2 mW under the 77.8 mW that stands for it here (release 1.3's 78.59 mW
# less the same reductions as at 1.2 GHz)
[[goal]]
figure = "power_mw"
max = 77.6
