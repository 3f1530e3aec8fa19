# release 1.2: the functional ECO on release 1.1's routed database, with the
# block's locked limits; the patched RTL and bench are copies in the build folder
include = ["signoff/mallet_pie.limits.toml", "signoff/mallet_pie.common.toml"]
design = "eco/design.json"

[vars]
build = "build"

[files]
synth = "$build/func_eco/synth/mallet_pie.v"
def = "$build/func_eco/final/mallet_pie.def"
gds = "$build/func_eco/final/mallet_pie.gds"

# the change keeps the block's outside and its clock tree
[frozen]
start = "$build/final/mallet_pie.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2 changes the line control's pattern entry and the trigger and gate registers' data cones only"

# size of the change, as the specification states it from the patch
# (Specification, Release 1.2)
[[goal]]
figure = "cells_added"
max = 450

[[goal]]
figure = "cells_removed"
max = 180

[[goal]]
figure = "cells_resized"
max = 40

[[goal]]
figure = "cells_moved"
max = 15

[[goal]]
figure = "nets_rerouted"
max = 1500

# own checks on a planted fault, on the ECO's layout and netlist
[[fault]]
name = "rules_report_reserved_track"
build = "make -f Makefile -f tests/faults/faults.mk plant-reserved-track LAYOUT=func_eco/final"
command = "make rules-report LAYOUT=func_eco/final"
says = "FAILED: 1 violations"
needs = ["build/func_eco/final/mallet_pie.def"]

[[fault]]
name = "clock_report_detached_sram_clock"
build = "make -f Makefile -f tests/faults/faults.mk plant-detached-sram-clock LAYOUT=func_eco/final"
command = "make clock-report LAYOUT=func_eco/final SIGNOFF_NAME=mallet_pie_eco CLOCK_CORNERS=tt_025C_1v80 CLOCK_MODES=func"
says = "FAILED: 1 violations"
needs = ["build/func_eco/final/mallet_pie.def", "build/func_eco/final/mallet_pie_tt_025C_1v80.spef"]

[[fault]]
name = "scan_shift_cut_chain"
build = "make -f Makefile -f tests/faults/faults.mk plant-cut-scan-chain LAYOUT=func_eco/final"
command = "make scan-shift LAYOUT=func_eco/final SCAN_OPTIMIZATION=-O0"
says = "chain 3: FAIL"
needs = ["build/func_eco/final/mallet_pie.v", "build/func_eco/final/scan_chains.txt"]

[[fault]]
name = "xcheck_unreset_image_valid"
build = "make -f Makefile -f tests/faults/faults.mk plant-unreset-image-valid LAYOUT=func_eco/final"
command = "make xcheck LAYOUT=func_eco/final"
says = "samples with an unknown control output"
needs = ["build/func_eco/final/mallet_pie.v"]
