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

include tools/tools.mk
include flow/layout.mk
include flow/handoff.mk
include model/model.mk
include tests/unit.mk
include tests/checks.mk

.PHONY: all lint bench synth place views ci signoff power-analysis clean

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
	signoff run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench

ci:
	bash .ci/run

# sign-off in both modes at every corner, then the project's own checks on
# the layout; SIGNOFF_ARGS=--record renews runs/signoff.csv
signoff: views gds
	status=0; \
	signoff run signoff/$(TOP).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=$$?; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# clock and macro power by part, from the last sign-off's power report
power-analysis:
	python3 scripts/power_analysis.py --run $(BUILD)/signoff/$(SIGNOFF_NAME) \
	  --lib $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
	  --macro-lib $(BUILD)/signoff/$(SIGNOFF_NAME)/power/macro0.lib --macro-mw 6.0 \
	  > $(BUILD)/signoff/$(SIGNOFF_NAME)/power_analysis.txt
	head -30 $(BUILD)/signoff/$(SIGNOFF_NAME)/power_analysis.txt

clean:
	rm -rf $(BUILD)/*
