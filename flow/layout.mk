THREADS ?= 8

export DESIGN_NAME := $(TOP)
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
# the SRAM's run-time views from make views, in place of the kit's
export ADDITIONAL_LEFS := $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
export LIB_FILES := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export SYNTH_NETLIST_FILES ?= $(BUILD)/synth/$(TOP).v
export SHIFT_SDC_FILE ?= constraints/$(TOP)_shift.sdc
# corners of timing repair after the tree; the SRAM has a typical view only
export LIBERTY_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export SRAM_LIB := $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
export SLOW_LIB_FILES := $(LIBERTY_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)
export FAST_LIB_FILES := $(LIBERTY_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)

# floorplan
export CORE_UTILIZATION := 45
export DIE_ASPECT_RATIO := 0.625
# release 1.3's die, which integration holds
export DIE_SIZE_UM := 3181.36 1988.32
export PLACE_SITE := unithd
export TAP_CELL_NAME := sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE := 14
export MACRO_PLACE_HALO := 5 5
# core area of the cells for a stand-in netlist; empty for the real one
export CELL_AREA_UM2 ?=

# placement and routing
export MIN_ROUTING_LAYER := met1
export MAX_ROUTING_LAYER := met4
export PLACE_DENSITY := 0.5
export MAX_FANOUT := 20
export MAX_WIRE_LENGTH := 1000
export TIE_SEPARATION := 1
export MACRO_INPUT_REACH := 20
export MACRO_INPUT_BUFFER := sky130_fd_sc_hd__buf_2
export DONT_USE_CELLS := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

# clock tree
export CLOCK_TRUNK_CELL := sky130_fd_sc_hd__clkbuf_16
export CLOCK_TRUNK_LAYERS := met3-met4
export CLOCK_GATE_CELL := sky130_fd_sc_hd__sdlclkp_4
export CLOCK_TAP_SINKS := 160
export CLOCK_TAP_SPAN := 800
export CLOCK_TAP_GATE_LEAVES := 2
export CLOCK_GATE_LEAF_SINKS := 20
export CLOCK_GATE_LEAF_SPAN := 150
export CLOCK_GATE_LEAF_CELL := sky130_fd_sc_hd__clkbuf_16
export CLOCK_HUB_LOADS := 4
export CLOCK_BRANCH_HUBS := 3
# A gate that finds no branch with room gets a branch of its own from the
# corridor's foot; with six loads the four-entry output FIFO's placement left
# such branches of one and two loads (0.23 mW of clk_core power at 80 MHz)
export CLOCK_BRANCH_LOADS := 8
export CLOCK_LEAF_CELLS := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CLOCK_LEAF_SLEW := 0.20
export CLOCK_GATED_LEAF_SLEW := 0.15
export CLOCK_LEAF_SPLIT_MARGIN := 0.2
export CLOCK_LATE_AIM := 3.25
export CTS_BUF_LIST := sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE := 40
export CTS_CLUSTER_DIAMETER := 200
export CLOCK_BALANCE_CELLS := sky130_fd_sc_hd__clkdlybuf4s50_1 0.95 sky130_fd_sc_hd__clkdlybuf4s25_1 0.63 \
  sky130_fd_sc_hd__clkdlybuf4s18_1 0.50 sky130_fd_sc_hd__clkbuf_2 0.26
export CLOCK_BALANCE_TOLERANCE := 0.10
# hclk branches that capture from clk_core in shift mode: no delay cells
# (flow/clock_balance.tcl, crossing_head)
export CLOCK_CROSSING_HEADS := u_ahb.u_count_gate.u_cell
export CLOCK_BALANCE_ROUNDS := 4
# clk_core limits less the margin kept, and what sign-off's extraction adds
# to the router's at the slow corner
export CLOCK_INSERTION_AIM := 3.35
export CLOCK_SKEW_AIM := 0.50
export CLOCK_INSERTION_OFFSET := 0.10
export CLOCK_SKEW_OFFSET := 0.03
export SETUP_SLACK_MARGIN := 0.0
# hold margin: the constraints' hold uncertainty (50 ps) is already in the
# slack, so the margin covers only how much less hold slack sign-off's
# extraction reads than the layout's own at the fast corner. On release
# 1.4's routed layout that was at most 0.0424 ns over the 2,426 hold-buffer
# chains' paths in both modes (median 0.009 ns); see the Release 1.5 record.
export HOLD_MARGIN := 0.043

# routing
export GRT_LAYER_ADJUSTMENTS := met1 0 met2 0 met3 0 met4 0
export GRT_CONGESTION_ITERATIONS := 100
# fences on the edges of clock-trunk cells while the router works
export TRUNK_FENCES := 1
export DIODE_CELL := sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN := 30
RCX_DIR := $(PDK_ROOT)/sky130A/libs.tech/openlane
export RCX_RULES_MAX := $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_NOM := $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
export RCX_RULES_MIN := $(RCX_DIR)/rules.openrcx.sky130A.min.calibre
# a script of the router's own commands, run before global routing
export PRE_GLOBAL_ROUTE_TCL ?=

# ECO and finish
# setup aim on the routed wires: sign-off read the worst endpoints' setup at
# 90 MHz at least 0.166 ns above this extraction (trial h3, the five worst
# endpoints), and release 1.4 signed off at +0.205 ns, so the routed design
# is repaired to 0.205 - 0.166 = 0.039 ns, rounded up
export ECO_SETUP_MARGIN := 0.04
export ECO_ROUNDS := 5
export ECO_ANTENNA_ROUNDS := 3
export PADDING_FILL_CELL := sky130_fd_sc_hd__fill_1
export DECAP_CELLS := sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
  sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
export FILL_CELLS := sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
KIT_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
GDS_LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map

LAYOUT_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl flow/rules.tcl flow/scan_swap.tcl
PICTURE ?= $(BUILD)/place/$(TOP).png
ROUTED_PICTURE ?= $(BUILD)/final/$(TOP).png

.PHONY: floorplan place grt cts route eco trim final gds picture routed-picture check-floorplan check-floorplan-bad check-design-bad

floorplan: $(BUILD)/floorplan/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
grt: $(BUILD)/grt/$(TOP).odb
cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco: $(BUILD)/eco/$(TOP).odb
trim: $(BUILD)/trim/$(TOP).odb
final: $(BUILD)/final/$(TOP).odb
gds: $(BUILD)/final/$(TOP).gds
picture: $(PICTURE)
routed-picture: $(ROUTED_PICTURE)

$(BUILD)/floorplan/$(TOP).odb: $(SYNTH_NETLIST_FILES) $(SDC_FILE) $(LAYOUT_SCRIPTS) $(ADDITIONAL_LEFS) $(LIB_FILES)
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) $(PNR) -no_init -threads $(THREADS) -log $(@D)/floorplan.log -exit flow/floorplan.tcl

$(BUILD)/place/$(TOP).odb: $(BUILD)/floorplan/$(TOP).odb flow/place.tcl flow/scan_stitch.tcl flow/rules.tcl flow/check_design.tcl flow/constants.tcl flow/macro_pins.tcl \
  flow/report.tcl $(LIB_FILES)
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< $(PNR) -no_init -threads $(THREADS) -log $(@D)/place.log -exit flow/place.tcl

$(BUILD)/grt/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/grt.tcl flow/rules.tcl
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< $(PNR) -no_init -threads $(THREADS) -log $(@D)/grt.log -exit flow/grt.tcl

$(BUILD)/cts/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/cts.tcl flow/clock_balance.tcl flow/report.tcl flow/rules.tcl \
  flow/hold_chains.tcl $(SHIFT_SDC_FILE) $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(HOLD_REPAIR_TCL)
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< $(PNR) -no_init -threads $(THREADS) -log $(@D)/cts.log -exit flow/cts.tcl

$(BUILD)/route/$(TOP).odb: $(BUILD)/cts/$(TOP).odb flow/route.tcl flow/report.tcl flow/rules.tcl flow/hold_chains.tcl $(SHIFT_SDC_FILE) \
  $(PRE_GLOBAL_ROUTE_TCL) $(HOLD_REPAIR_TCL)
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< TRUNK_GUIDES=$(BUILD)/cts/trunk.guide $(PNR) -no_init -threads $(THREADS) -log $(@D)/route.log -exit flow/route.tcl

$(BUILD)/eco/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/eco.tcl flow/clock_balance.tcl flow/constants.tcl flow/macro_pins.tcl flow/report.tcl flow/rules.tcl \
  flow/hold_chains.tcl $(SHIFT_SDC_FILE) $(PRE_GLOBAL_ROUTE_TCL) $(HOLD_REPAIR_TCL)
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< TRUNK_GUIDES=$(BUILD)/cts/trunk.guide CLOCK_HEADS=$(BUILD)/cts/clock_heads.txt $(PNR) -no_init -threads $(THREADS) -log $(@D)/eco.log -exit flow/eco.tcl

# hold buffers judged on sign-off's parasitics
# The router's extraction reads hold apart from the open extractor that
# sign-off runs, so the ECO keeps some chains that sign-off's parasitics do
# not need, and can leave a reader that they show under 0. Every chain is
# timed again on the open extractor's parasitics of the ECO's layout, those
# that keep the margin without their buffer are taken out, each reader under
# 0 gets a delay cell, and the result is timed again.
KIT_CUTS := $(PDK_ROOT)/sky130A/libs.tech/combined/rescap/res_typical__cap_typical.spice
# $(call OPEN_EXTRACT_CORNER,DEF,OUT,CORNER,RULES,ODB)
OPEN_EXTRACT_CORNER = EXTRACT_LEFS="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" EXTRACT_DEF=$(1) EXTRACT_CUTS=$(KIT_CUTS) \
  EXTRACT_CORNER="$(3) $(4)" EXTRACT_SPEF=$(2)/$(3).spef EXTRACT_ODB=$(5) \
  openroad -no_init -no_splash -threads 2 -exit flow/open_extract.tcl > $(2)/extract_$(3).log 2>&1 \
  || { tail -5 $(2)/extract_$(3).log; exit 1; }
# $(call OPEN_EXTRACT,DEF,OUT): OUT/TOP.odb, OUT/ff_n40C_1v95.spef and OUT/ss_100C_1v60.spef
OPEN_EXTRACT = $(call OPEN_EXTRACT_CORNER,$(1),$(2),ff_n40C_1v95,$(RCX_RULES_MIN),$(2)/$(TOP).odb) & \
  $(call OPEN_EXTRACT_CORNER,$(1),$(2),ss_100C_1v60,$(RCX_RULES_MAX),) & \
  status=0; for job in 1 2; do wait -n || status=1; done; test $$status -eq 0
TRIM_TABLES := ff_func80 ff_func90 ff_shift ss_func80 ss_shift ss_func90_setup
TRIM_HOLD_TABLES := ff_func80 ff_func90 ff_shift ss_func80 ss_shift
# delay cell for a reader that misses hold on sign-off's parasitics
export TRIM_HOLD_CELL := sky130_fd_sc_hd__dlygate4sd1_1

$(BUILD)/trim/$(TOP).odb: $(BUILD)/eco/$(TOP).odb flow/trim.tcl flow/open_extract.tcl flow/report.tcl flow/rules.tcl \
  flow/constants.tcl flow/macro_pins.tcl flow/hold_chains.tcl scripts/hold_buffers.tcl scripts/units.tcl scripts/hold_summary.py \
  $(call GRADE_SDC,80) $(call GRADE_SDC,90) $(SHIFT_SDC_FILE) $(PRE_GLOBAL_ROUTE_TCL)
	rm -rf $(@D)
	mkdir -p $(@D)/eco $(@D)/trimmed
	$(call OPEN_EXTRACT,$(BUILD)/eco/$(TOP).def,$(@D)/eco)
	$(call HOLD_TABLES,$(@D)/eco/$(TOP).odb,$(@D)/eco,$(@D)/eco,)
	$(call HOLD_SUMMARY,$(@D)/eco) --not-needed $(@D)/eco/not_needed.txt > $(@D)/eco/summary.txt
	head -3 $(@D)/eco/summary.txt
	cut -f1 $(foreach table,$(TRIM_HOLD_TABLES),$(@D)/eco/$(table).misses.tsv) | sort -u > $(@D)/eco/misses.txt
	echo "hold misses on sign-off's parasitics: $$(wc -l < $(@D)/eco/misses.txt) endpoints"
	RESULTS_DIR=$(@D) INPUT_DB=$< TRIM_HEADS=$(@D)/eco/not_needed.txt TRIM_ENDS=$(@D)/removed_ends.txt \
	  TRIM_MISSES=$(@D)/eco/misses.txt \
	  $(PNR) -no_init -threads $(THREADS) -log $(@D)/trim.log -exit flow/trim.tcl
	$(call OPEN_EXTRACT,$(@D)/$(TOP).def,$(@D)/trimmed)
	$(call HOLD_TABLES,$(@D)/trimmed/$(TOP).odb,$(@D)/trimmed,$(@D)/trimmed,$(@D)/removed_ends.txt)
	$(call HOLD_SUMMARY,$(@D)/trimmed) --all-needed $(foreach table,$(TRIM_TABLES),--ends $(table)=$(@D)/trimmed/$(table).ends.tsv) \
	  > $(@D)/trimmed/summary.txt || { cat $(@D)/trimmed/summary.txt; exit 1; }
	head -3 $(@D)/trimmed/summary.txt
	sed -n '/^ends of chains taken out/,$$p' $(@D)/trimmed/summary.txt

# final database, DEF, netlist, constraints, parasitics and abstract; make handoff writes the timing views
$(BUILD)/final/$(TOP).odb: $(BUILD)/trim/$(TOP).odb flow/finish.tcl flow/report.tcl flow/rules.tcl
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< $(PNR) -no_init -threads $(THREADS) -log $(@D)/finish.log -exit flow/finish.tcl

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(BUILD)/final/$(TOP).def -rd out=$@ -rd top=$(TOP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(KIT_GDS)" -rd layer_map=$(GDS_LAYER_MAP) \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

# the router draws no picture, so the open tool draws one from the DEF
$(PICTURE): $(BUILD)/place/$(TOP).odb flow/picture.tcl
	mkdir -p $(@D)
	INPUT_DEF=$(BUILD)/place/$(TOP).def PICTURE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  PICTURE_WIDTH=2000 openroad -no_init -no_splash -threads $(THREADS) -log $(BUILD)/place/picture.log -exit flow/picture.tcl

# the routed block, small enough to commit
$(ROUTED_PICTURE): $(BUILD)/final/$(TOP).odb flow/picture.tcl
	INPUT_DEF=$(BUILD)/final/$(TOP).def PICTURE=$(abspath $@) PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -log $(BUILD)/final/picture.log -exit flow/picture.tcl

# floorplan and scan targets on the placed design
FLOORPLAN_CHECK := python3 scripts/check_floorplan.py --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
  --utilization $(CORE_UTILIZATION) --aspect-ratio $(DIE_ASPECT_RATIO) --max-layer $(MAX_ROUTING_LAYER) \
  $(if $(DIE_SIZE_UM),--die-size $(DIE_SIZE_UM))

check-floorplan: $(BUILD)/place/$(TOP).odb
	$(FLOORPLAN_CHECK) --def $(BUILD)/place/$(TOP).def $(if $(CELL_AREA_UM2),--cell-area $(CELL_AREA_UM2)) \
	  $(if $(wildcard $(BUILD)/grt/$(TOP).guide),--guides $(BUILD)/grt/$(TOP).guide)

# the check must find the faults of a bad floorplan, and not crash on it
check-floorplan-bad:
	mkdir -p $(BUILD)/floorplan
	if $(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad.def > $(BUILD)/floorplan/bad_case.txt; then \
	  cat $(BUILD)/floorplan/bad_case.txt; echo "the floorplan check passed a bad floorplan"; exit 1; fi
	cat $(BUILD)/floorplan/bad_case.txt
	grep -q '^FAILED: ' $(BUILD)/floorplan/bad_case.txt
	grep -q '^FAIL die .* more than one site' $(BUILD)/floorplan/bad_case.txt
	grep -q '^FAIL die .* that integration holds' $(BUILD)/floorplan/bad_case.txt
	grep -q '^FAIL west register u_scan .* from fe_photon_valid\[0\], over' $(BUILD)/floorplan/bad_case.txt
	grep -q '^FAIL chain 0: u_scan .* from scan_out\[0\], over' $(BUILD)/floorplan/bad_case.txt

# the design check must stop on an overlapping macro and an open supply pin
check-design-bad: $(BUILD)/place/$(TOP).odb
	INPUT_DB=$< $(PNR) -no_init -threads $(THREADS) -log $(BUILD)/place/design_bad.log -exit tests/cases/plant_design_faults.tcl
