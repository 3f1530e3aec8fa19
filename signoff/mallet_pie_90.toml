# the 90 MHz speed grade of clk_core, on the one layout that is built to it
include = ["signoff/mallet_pie_90.limits.toml", "signoff/mallet_pie.common.toml"]
design = "design_90.json"

[[mode]]
name = "func"
sdc = ["constraints/mallet_pie_grade_90.sdc", "constraints/mallet_pie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mallet_pie_shift.sdc"]

[vars]
build = "build"

# clock slew at tt kept 10 ps inside the sign-off's 150 ps (Specification,
# Release 1.3)
[[goal]]
figure = "clock_slew_ps"
max = 140

[files]
synth = "$build/synth/mallet_pie.v"
def = "$build/final/mallet_pie.def"
gds = "$build/final/mallet_pie.gds"
