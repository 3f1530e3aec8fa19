# correction unit at several lane counts, each its own build
UNIT_LANES := 6 7 8 10 12
XTALK_LANES ?= $(UNIT_LANES)
UNIT_BUILD := build/unit
UNIT_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
UNIT_FILES = $(UNIT_KIT)/primitives.v $(UNIT_KIT)/sky130_fd_sc_hd.v \
             rtl/mallet_pie_pkg.sv rtl/clock_gate.sv rtl/xtalk_lane.sv $(1) \
             tb/mallet_pie_model_pkg.sv tests/xtalk_unit_tb.sv

# build and run of xtalk_unit_tb: $(call XTALK_UNIT_RUN,LANES,BUILD_DIR,XTALK_CONTROL_FILE)
XTALK_UNIT_RUN = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL +define+UNIT_DELAY= -j 4 \
  --top-module xtalk_unit_tb -GLANES=$(1) -Mdir $(2) $(call UNIT_FILES,$(3)) > $(2).build.log 2>&1 && \
  $(2)/Vxtalk_unit_tb > $(2).log 2>&1

.PHONY: unit xtalk-unit-test xtalk-unit-test-bad sram-gate-test sram-gate-test-bad status-unit-test status-unit-test-bad

unit:
	@passed=0; failed=0; \
	for lanes in $(UNIT_LANES); do \
	  if $(MAKE) --no-print-directory xtalk-unit-test XTALK_LANES=$$lanes; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	if $(MAKE) --no-print-directory sram-gate-test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory status-unit-test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory core-unit-test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	if $(MAKE) --no-print-directory tracker-unit-test; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

xtalk-unit-test:
	@mkdir -p $(UNIT_BUILD)
	@failed=0; \
	for lanes in $(XTALK_LANES); do \
	  dir=$(UNIT_BUILD)/lanes$$lanes; \
	  if $(call XTALK_UNIT_RUN,$$lanes,$$dir,rtl/xtalk_control.sv) && grep -q '^[0-9]* passed, 0 failed$$' $$dir.log; then \
	    echo "lanes $$lanes: $$(grep 'passed,' $$dir.log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "lanes $$lanes: FAIL, see $$dir.log"; \
	    grep '^FAIL' $$dir.log | head -5 || true; \
	  fi; \
	done; \
	test $$failed -eq 0

# a copy of the correction control whose result gate 5 takes tag_valid[4] as set
# (sign-off mutant 91), built at the package's lane count; the bench ends with
# $finish either way, so its failure count is the verdict
XTALK_BAD_BUILD := $(UNIT_BUILD)/xtalk_bad
PACKAGE_LANES = $(shell sed -n 's/^ *parameter int LANES = \([0-9]*\);.*/\1/p' rtl/mallet_pie_pkg.sv)

xtalk-unit-test-bad:
	@mkdir -p $(XTALK_BAD_BUILD)
	@sed 's/assign result_load = advance \&\& tag_valid\[4\] \&\&/assign result_load = advance \&\& (tag_valid[4] || cycle == 5) \&\&/' \
	  rtl/xtalk_control.sv > $(XTALK_BAD_BUILD)/xtalk_control.sv
	@! cmp -s rtl/xtalk_control.sv $(XTALK_BAD_BUILD)/xtalk_control.sv
	@dir=$(XTALK_BAD_BUILD)/lanes$(PACKAGE_LANES); \
	  rm -f $$dir.log; \
	  $(call XTALK_UNIT_RUN,$(PACKAGE_LANES),$$dir,$(XTALK_BAD_BUILD)/xtalk_control.sv) || \
	    test -s $$dir.log || { tail -5 $$dir.build.log; echo "xtalk unit bad: no run, see $$dir.build.log"; exit 1; }; \
	  { grep '^FAIL' $$dir.log | head -5; grep 'passed,' $$dir.log; } || true; \
	  grep -q '^FAIL.*result gate 5 opened with no item in stage 4' $$dir.log && \
	  ! grep -q '^[0-9]* passed, 0 failed$$' $$dir.log

# SRAM wrapper with its clock gates, in four states with the kit's cell models
SRAM_GATE_BUILD := $(UNIT_BUILD)/sram_gate
SRAM_GATE_FILES = printf '%s\n' $(GATE_DEFINES) $(GATE_MODELS) rtl/clock_gate.sv $(1) tests/sram_gate_tb.sv > $(2)

sram-gate-test:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(SRAM_GATE_BUILD)
	@$(call SRAM_GATE_FILES,rtl/accum_sram.sv,$(SRAM_GATE_BUILD)/files.f)
	@$(call SIM_FOUR_STATE,$(SRAM_GATE_BUILD)/files.f,sram_gate_tb,1) > $(SRAM_GATE_BUILD)/run.log 2>&1 || \
	  { grep '^FAIL\|^SRAM GATE\|error' $(SRAM_GATE_BUILD)/run.log | head -20 || true; echo "sram gate: FAIL, see $(SRAM_GATE_BUILD)/run.log"; exit 1; }
	@grep -q '^SRAM GATE PASS' $(SRAM_GATE_BUILD)/run.log
	@echo "sram gate: $$(grep '^SRAM GATE' $(SRAM_GATE_BUILD)/run.log)"

# a copy of the wrapper whose read port stays selected in test mode
sram-gate-test-bad:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(SRAM_GATE_BUILD)/bad
	@sed 's/~(rd_en & ~test_mode)/~rd_en/' rtl/accum_sram.sv > $(SRAM_GATE_BUILD)/bad/accum_sram.sv
	@! cmp -s rtl/accum_sram.sv $(SRAM_GATE_BUILD)/bad/accum_sram.sv
	@$(call SRAM_GATE_FILES,$(SRAM_GATE_BUILD)/bad/accum_sram.sv,$(SRAM_GATE_BUILD)/bad/files.f)
	@status=0; $(call SIM_FOUR_STATE,$(SRAM_GATE_BUILD)/bad/files.f,sram_gate_tb,1) > $(SRAM_GATE_BUILD)/bad/run.log 2>&1 || status=$$?; \
	  { grep '^FAIL' $(SRAM_GATE_BUILD)/bad/run.log | head -5; grep '^SRAM GATE' $(SRAM_GATE_BUILD)/bad/run.log; } || true; \
	  echo "exit $$status"; \
	  test $$status -ne 0 && grep -q '^SRAM GATE FAIL' $(SRAM_GATE_BUILD)/bad/run.log

# status counters behind their clock gates, in four states with the kit's cell models
STATUS_UNIT_BUILD := $(UNIT_BUILD)/status
STATUS_UNIT_FILES = printf '%s\n' $(GATE_DEFINES) $(GATE_MODELS) rtl/mallet_pie_pkg.sv rtl/sync_2ff.sv rtl/clock_gate.sv \
  $(1) tests/status_unit_tb.sv > $(2)

status-unit-test:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(STATUS_UNIT_BUILD)
	@$(call STATUS_UNIT_FILES,rtl/status.sv,$(STATUS_UNIT_BUILD)/files.f)
	@$(call SIM_FOUR_STATE,$(STATUS_UNIT_BUILD)/files.f,status_unit_tb,1) > $(STATUS_UNIT_BUILD)/run.log 2>&1 || \
	  { grep '^FAIL\|^STATUS UNIT\|error' $(STATUS_UNIT_BUILD)/run.log | head -20 || true; echo "status unit: FAIL, see $(STATUS_UNIT_BUILD)/run.log"; exit 1; }
	@grep -q '^STATUS UNIT PASS' $(STATUS_UNIT_BUILD)/run.log
	@echo "status unit: $$(grep '^STATUS UNIT' $(STATUS_UNIT_BUILD)/run.log)"
	@echo "status unit: $$(grep '^OUTSIDE_LINE' $(STATUS_UNIT_BUILD)/run.log)"

# a copy of the counters in which OUTSIDE_LINE adds its increment with bit 2 stuck at 1,
# while its clock gate still sees the true increment
status-unit-test-bad:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(STATUS_UNIT_BUILD)/bad
	@sed "s/count_q + 32'(increment\[number\])/count_q + 32'(number == COUNT_OUTSIDE_LINE ? increment[number] | 3'b100 : increment[number])/" \
	  rtl/status.sv > $(STATUS_UNIT_BUILD)/bad/status.sv
	@! cmp -s rtl/status.sv $(STATUS_UNIT_BUILD)/bad/status.sv
	@$(call STATUS_UNIT_FILES,$(STATUS_UNIT_BUILD)/bad/status.sv,$(STATUS_UNIT_BUILD)/bad/files.f)
	@status=0; $(call SIM_FOUR_STATE,$(STATUS_UNIT_BUILD)/bad/files.f,status_unit_tb,1) > $(STATUS_UNIT_BUILD)/bad/run.log 2>&1 || status=$$?; \
	  { grep '^FAIL' $(STATUS_UNIT_BUILD)/bad/run.log | head -5; grep '^STATUS UNIT' $(STATUS_UNIT_BUILD)/bad/run.log; } || true; \
	  echo "exit $$status"; \
	  test $$status -ne 0 && grep -q '^STATUS UNIT FAIL' $(STATUS_UNIT_BUILD)/bad/run.log

# the whole block at the minimum line spacing under img_ready stalls, and the
# first AHB transfer after hresetn; CORE_UNIT_RTL_DIR runs it on another copy of rtl/
CORE_UNIT_BUILD := $(UNIT_BUILD)/core
CORE_UNIT_RTL_DIR ?= rtl
CORE_UNIT_FILES = printf '%s\n' $(GATE_DEFINES) $(GATE_MODELS) $(patsubst rtl/%,$(CORE_UNIT_RTL_DIR)/%,$(RTL_FILES)) \
  tests/core_unit_tb.sv > $(1)

.PHONY: core-unit-test

core-unit-test:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(CORE_UNIT_BUILD)
	@$(call CORE_UNIT_FILES,$(CORE_UNIT_BUILD)/files.f)
	@status=0; $(call SIM_FOUR_STATE,$(CORE_UNIT_BUILD)/files.f,core_unit_tb,1) > $(CORE_UNIT_BUILD)/run.log 2>&1 || status=$$?; \
	  grep '^case \|^[0-9]* passed,' $(CORE_UNIT_BUILD)/run.log || true; \
	  if test $$status -ne 0 || ! grep -q '^[0-9]* passed, 0 failed$$' $(CORE_UNIT_BUILD)/run.log; then \
	    grep '^FAIL\|^ERROR\|^FATAL\|error:' $(CORE_UNIT_BUILD)/run.log | head -40 || true; \
	    echo "core unit: FAIL (exit $$status), see $(CORE_UNIT_BUILD)/run.log"; exit 1; \
	  fi

# sync tracker against the bench's own trigger model, in four states;
# TRACKER_UNIT_RTL_DIR runs it on another copy of rtl/
TRACKER_UNIT_BUILD := $(UNIT_BUILD)/tracker
TRACKER_UNIT_RTL_DIR ?= rtl

.PHONY: tracker-unit-test

tracker-unit-test:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(TRACKER_UNIT_BUILD)
	@printf '%s\n' $(TRACKER_UNIT_RTL_DIR)/mallet_pie_pkg.sv $(TRACKER_UNIT_RTL_DIR)/sync_tracker.sv \
	  tests/tracker_unit_tb.sv > $(TRACKER_UNIT_BUILD)/files.f
	@status=0; $(call SIM_FOUR_STATE,$(TRACKER_UNIT_BUILD)/files.f,tracker_unit_tb,1) > $(TRACKER_UNIT_BUILD)/run.log 2>&1 || status=$$?; \
	  if test $$status -ne 0 || ! grep -q '^[0-9]* passed, 0 failed$$' $(TRACKER_UNIT_BUILD)/run.log; then \
	    grep '^FAIL\|^  \|error\|FATAL\|^[0-9]* passed,' $(TRACKER_UNIT_BUILD)/run.log | head -60 || true; \
	    echo "tracker unit: FAIL (exit $$status), see $(TRACKER_UNIT_BUILD)/run.log"; exit 1; \
	  fi; \
	  echo "tracker unit: $$(grep '^[0-9]* passed,' $(TRACKER_UNIT_BUILD)/run.log)"
