# the 80 MHz product, judged on the layout built to the 90 MHz grade
include = ["signoff/mallet_pie.limits.toml", "signoff/mallet_pie.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/mallet_pie_grade_80.sdc", "constraints/mallet_pie_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mallet_pie_shift.sdc"]

# the build folder, so that a second build can be judged beside the first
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

# own checks on a planted fault
# Each fault damages a built file in sign-off's copy of the project, and the
# plain check must fail on it. The copies hold built files of over 1 MB only
# where a fault needs them.
[[fault]]
name = "rules_report_reserved_track"
build = "make -f Makefile -f tests/faults/faults.mk plant-reserved-track LAYOUT=final"
command = "make rules-report LAYOUT=final"
says = "FAILED: 1 violations"
needs = ["build/final/mallet_pie.def"]

[[fault]]
name = "clock_report_detached_sram_clock"
build = "make -f Makefile -f tests/faults/faults.mk plant-detached-sram-clock LAYOUT=final"
command = "make clock-report LAYOUT=final SIGNOFF_NAME=mallet_pie CLOCK_CORNERS=tt_025C_1v80 CLOCK_MODES=func"
says = "FAILED: 1 violations"
needs = ["build/final/mallet_pie.def", "build/final/mallet_pie_tt_025C_1v80.spef"]

[[fault]]
name = "scan_shift_cut_chain"
build = "make -f Makefile -f tests/faults/faults.mk plant-cut-scan-chain LAYOUT=final"
command = "make scan-shift LAYOUT=final SCAN_OPTIMIZATION=-O0"
says = "chain 3: FAIL"
needs = ["build/final/mallet_pie.v"]

[[fault]]
name = "xcheck_unreset_image_valid"
build = "make -f Makefile -f tests/faults/faults.mk plant-unreset-image-valid LAYOUT=final"
command = "make xcheck LAYOUT=final"
says = "samples with an unknown control output"
needs = ["build/final/mallet_pie.v"]
