# Mallet-PIE build: RTL to placed database, hand-off views and sign-off.
# Tool command lines live in tools/tools.mk; layout stages in flow/layout.mk.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

TOP := mallet_pie
BUILD := build
THREADS ?= 8

# the layout that checks, sign-off and hand-off judge
LAYOUT ?= final
SIGNOFF_NAME ?= $(TOP)

RTL_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))")

# speed grades of clk_core, each signed off by its own configuration; one
# layout is built, to the faster grade
GRADES := 80 90
LAYOUT_GRADE := 90
SIGNOFF_CONFIGS := $(TOP) $(TOP)_90
GRADE_SDC = $(BUILD)/constraints/$(TOP)_func_$(1).sdc
export SDC_FILE := $(call GRADE_SDC,$(LAYOUT_GRADE))

$(BUILD)/constraints/$(TOP)_func_%.sdc: constraints/$(TOP)_grade_%.sdc constraints/$(TOP)_func.sdc
	mkdir -p $(@D)
	cat $^ > $@

include tools/tools.mk
include flow/layout.mk
include flow/handoff.mk
include model/model.mk
include tests/unit.mk
include tests/checks.mk

.PHONY: all lint bench synth place views ci signoff power-analysis timing-classes hold-buffers hold-summary-test clean

all: place

# run-time SRAM views for the layout and sign-off, never committed
SRAM_VIEWS := $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

views: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: scripts/sram_views.tcl
	tclsh scripts/sram_views.tcl $(BUILD)/views

# The clock gate cell's model is read from the kit as a library. The kit sets
# a timescale and the RTL sets none, so the RTL gets the same one.
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --timescale 1ns/1ps +define+FUNCTIONAL +define+UNIT_DELAY= \
	  --top-module $(TOP) tests/lint.vlt -v $(KIT_VERILOG)/primitives.v -v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	  $(RTL_FILES) tb/sram_events_pkg.sv tb/sram_model.sv

bench:
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml --only lock,design,bench --out $(BUILD)/signoff/bench_$$config || status=1; \
	done; \
	exit $$status

ci:
	bash .ci/run

# sign-off of both grades in both modes at every corner, then the project's
# own checks on the layout; SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: views gds
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# clock and macro power by part, from the last sign-off's power report
power-analysis:
	python3 scripts/power_analysis.py --run $(BUILD)/signoff/$(SIGNOFF_NAME) \
	  --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --macro-lib $(BUILD)/signoff/$(SIGNOFF_NAME)/power/macro0.lib --macro-mw 6.0 \
	  > $(BUILD)/signoff/$(SIGNOFF_NAME)/power_analysis.txt
	head -30 $(BUILD)/signoff/$(SIGNOFF_NAME)/power_analysis.txt

# failing or near setup endpoints of a sign-off run by start and end register
# (CLASS_SLACK_NS, default 0), and hold buffers by the units they join
CLASS_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
CLASS_GRADE ?= $(LAYOUT_GRADE)
CLASS_CORNER ?= ss_100C_1v60
CLASS_OUT ?= $(BUILD)/checks/timing_classes

timing-classes: $(call GRADE_SDC,$(CLASS_GRADE))
	mkdir -p $(CLASS_OUT)
	CLASS_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$(CLASS_CORNER).lib $(SRAM_LIB)" CLASS_ODB=$(CLASS_RUN)/layout/final.odb \
	  CLASS_SPEF=$(CLASS_RUN)/parasitics/$(CLASS_CORNER).spef CLASS_SDC=$(call GRADE_SDC,$(CLASS_GRADE)) \
	  CLASS_REPORT=$(CLASS_OUT)/endpoints_$(CLASS_GRADE)_$(CLASS_CORNER).tsv CLASS_SLACK_NS=$${CLASS_SLACK_NS:-0} \
	  openroad -no_init -no_splash -threads 1 -exit scripts/timing_classes.tcl > $(CLASS_OUT)/endpoints.log 2>&1 || \
	  { tail -20 $(CLASS_OUT)/endpoints.log; exit 1; }
	python3 scripts/timing_summary.py $(CLASS_OUT)/endpoints_$(CLASS_GRADE)_$(CLASS_CORNER).tsv \
	  > $(CLASS_OUT)/classes_$(CLASS_GRADE)_$(CLASS_CORNER).txt
	head -25 $(CLASS_OUT)/classes_$(CLASS_GRADE)_$(CLASS_CORNER).txt
	HOLD_ODB=$(CLASS_RUN)/layout/final.odb HOLD_REPORT=$(CLASS_OUT)/hold_buffers.txt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl > $(CLASS_OUT)/hold_chains.txt 2>&1
	head -12 $(CLASS_OUT)/hold_buffers.txt

# hold buffers of a sign-off run chain by chain: each chain's path slack
# with and without it on sign-off's parasitics, at ff and ss in both modes
# at both grades (hold), and at ss at 90 MHz (setup through the chains);
# the summary counts the chains needed at the layout's hold margin
HOLD_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
HOLD_OUT ?= $(BUILD)/checks/hold_buffers
# one chain table: $(call HOLD_TIMING,CORNER,SDC,DELAY,NAME,ODB,SPEF_DIR,OUT,ENDS)
HOLD_TIMING = HOLD_ODB=$(5) HOLD_REPORT=$(7)/classes.txt \
  HOLD_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)" HOLD_SPEF=$(6)/$(1).spef \
  HOLD_SDC="$(2)" HOLD_DELAY=$(3) HOLD_CHAINS=$(7)/$(4).tsv HOLD_ENDS=$(8) HOLD_ENDS_TABLE=$(7)/$(4).ends.tsv \
  HOLD_MISSES=$(7)/$(4).misses.tsv \
  openroad -no_init -no_splash -threads 1 -exit scripts/hold_buffers.tcl > $(7)/$(4).log 2>&1 \
  || { tail -5 $(7)/$(4).log; exit 1; }
# the six tables of a layout, side by side: $(call HOLD_TABLES,ODB,SPEF_DIR,OUT,ENDS)
HOLD_TABLES = $(call HOLD_TIMING,ff_n40C_1v95,$(call GRADE_SDC,80),min,ff_func80,$(1),$(2),$(3),$(4)) & \
  $(call HOLD_TIMING,ff_n40C_1v95,$(call GRADE_SDC,90),min,ff_func90,$(1),$(2),$(3),$(4)) & \
  $(call HOLD_TIMING,ff_n40C_1v95,$(SHIFT_SDC_FILE),min,ff_shift,$(1),$(2),$(3),$(4)) & \
  $(call HOLD_TIMING,ss_100C_1v60,$(call GRADE_SDC,80),min,ss_func80,$(1),$(2),$(3),$(4)) & \
  $(call HOLD_TIMING,ss_100C_1v60,$(SHIFT_SDC_FILE),min,ss_shift,$(1),$(2),$(3),$(4)) & \
  $(call HOLD_TIMING,ss_100C_1v60,$(call GRADE_SDC,90),max,ss_func90_setup,$(1),$(2),$(3),$(4)) & \
  status=0; for job in 1 2 3 4 5 6; do wait -n || status=1; done; test $$status -eq 0
# the summary of those tables: $(call HOLD_SUMMARY,OUT) [options]
HOLD_SUMMARY = python3 scripts/hold_summary.py ff_func80=$(1)/ff_func80.tsv ff_func90=$(1)/ff_func90.tsv \
  ff_shift=$(1)/ff_shift.tsv ss_func80=$(1)/ss_func80.tsv ss_shift=$(1)/ss_shift.tsv \
  --setup $(1)/ss_func90_setup.tsv --margin $(HOLD_MARGIN)

hold-buffers: $(call GRADE_SDC,80) $(call GRADE_SDC,90)
	mkdir -p $(HOLD_OUT)
	$(call HOLD_TABLES,$(HOLD_RUN)/layout/final.odb,$(HOLD_RUN)/parasitics,$(HOLD_OUT),)
	$(call HOLD_SUMMARY,$(HOLD_OUT)) > $(HOLD_OUT)/summary.txt
	head -12 $(HOLD_OUT)/summary.txt

# the summary on two small tables: one chain needed and one not at the
# layout's margin, and a failure where a table lacks a chain; the list of
# chains not needed, and failures on a removed chain's end or the design
# under 0 or untimed, a pin table without its design row or missing, and a
# chain not needed under --all-needed; a port's chain counts as needed
hold-summary-test:
	python3 scripts/hold_summary.py ff_func=tests/cases/hold/ff_func.tsv --margin $(HOLD_MARGIN) \
	  | tee $(BUILD)/hold_summary_case.txt
	grep -q 'needed at $(HOLD_MARGIN) ns: 1 buffers in 1 chains; not needed: 1 buffers in 1 chains' $(BUILD)/hold_summary_case.txt
	if python3 scripts/hold_summary.py ff_func=tests/cases/hold/ff_func.tsv \
	  ff_shift=tests/cases/hold/ff_shift_short.tsv --margin $(HOLD_MARGIN) > $(BUILD)/hold_summary_bad.txt 2>&1; then \
	  echo "the hold summary passed a table that lacks a chain"; exit 1; fi
	cat $(BUILD)/hold_summary_bad.txt
	grep -q '^FAIL table ff_shift does not list the same chains' $(BUILD)/hold_summary_bad.txt
	python3 scripts/hold_summary.py ff_func=tests/cases/hold/ff_func.tsv --margin $(HOLD_MARGIN) \
	  --not-needed $(BUILD)/hold_summary_not_needed.txt --ends ff_func=tests/cases/hold/ends_good.tsv \
	  --ends ff_shift=tests/cases/hold/ends_good_shift.tsv | tee $(BUILD)/hold_summary_ends.txt
	test "$$(cat $(BUILD)/hold_summary_not_needed.txt)" = hold2/A
	grep -q '^ff_func: least 0.0426 ns at u_b.e_reg/D ; design worst 0.0375 ns' $(BUILD)/hold_summary_ends.txt
	for case in "--ends ff_func=tests/cases/hold/ends_negative.tsv:^FAIL ff_func: u_b.e_reg/D slack -0.0021 ns" \
	  "--ends ff_func=tests/cases/hold/ends_design_negative.tsv:^FAIL ff_func: design worst slack -0.0100 ns" \
	  "--ends ff_func=tests/cases/hold/ends_no_design.tsv:^FAIL .* lacks the design row" \
	  "--ends ff_func=tests/cases/hold/ends_untimed.tsv:^FAIL u_b.e_reg/D is on no timed path in any table" \
	  "--ends ff_func=tests/cases/hold/ends_design_untimed.tsv:^FAIL ff_func: the design has no timed path" \
	  "--ends ff_func=tests/cases/hold/missing.tsv:^FAIL cannot read" \
	  "--all-needed:^FAIL 1 chains not needed at $(HOLD_MARGIN) ns: hold2/A"; do \
	  if python3 scripts/hold_summary.py ff_func=tests/cases/hold/ff_func.tsv --margin $(HOLD_MARGIN) $${case%%:*} \
	    > $(BUILD)/hold_summary_bad.txt 2>&1; then echo "the hold summary passed with $${case%%:*}"; exit 1; fi; \
	  cat $(BUILD)/hold_summary_bad.txt; grep -q "$${case#*:}" $(BUILD)/hold_summary_bad.txt; \
	done
	python3 scripts/hold_summary.py ff_func=tests/cases/hold/ff_func_port.tsv --margin $(HOLD_MARGIN) --all-needed \
	  | tee $(BUILD)/hold_summary_port.txt
	grep -q '^chains that a port drives or reads, counted as needed: 1, 1 of them' $(BUILD)/hold_summary_port.txt

clean:
	rm -rf $(BUILD)/*
