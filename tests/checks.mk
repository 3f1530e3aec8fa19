CHECKS_DIR ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
KIT_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_LIB = $(BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

ROUTED_DEF ?= $(BUILD)/$(LAYOUT)/$(TOP).def
SIGNOFF_PARASITICS ?= $(BUILD)/signoff/$(SIGNOFF_NAME)/parasitics

# the placed netlist and its chain list stand in until the routed ones exist
ifeq ($(LAYOUT),final)
GATE_NETLIST ?= $(firstword $(wildcard $(BUILD)/final/$(TOP).v) $(BUILD)/place/$(TOP).v)
SCAN_CHAINS ?= $(firstword $(wildcard $(BUILD)/final/scan_chains.txt) $(BUILD)/place/scan_chains.txt)
else
GATE_NETLIST ?= $(BUILD)/$(LAYOUT)/$(TOP).v
SCAN_CHAINS ?= $(BUILD)/$(LAYOUT)/scan_chains.txt
endif

.PHONY: checks checks-bad rules-report rules-report-bad clock-report clock-report-bad \
        scan-shift scan-shift-bad xcheck xcheck-bad

# every check runs, and those that failed are listed at the end
checks:
	@failed=""; \
	for check in rules-report clock-report scan-shift xcheck; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks passed: rules-report clock-report scan-shift xcheck"

checks-bad:
	@failed=""; \
	for check in rules-report-bad clock-report-bad scan-shift-bad xcheck-bad; do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "bad inputs not caught by:$$failed"; exit 1; fi; \
	echo "every check failed on its bad input"

# product rules
RULES_REPORT ?= $(BUILD)/$(LAYOUT)/rules_report.txt
RULES_CHECK = python3 scripts/rules_report.py --lef $(CHECK_LEFS)

rules-report:
	mkdir -p $(dir $(RULES_REPORT))
	$(RULES_CHECK) --def $(ROUTED_DEF) --report $(RULES_REPORT)

# each planted fault must fail the report and raise its own count
rules-report-bad:
	mkdir -p $(CHECKS_DIR)/rules_bad
	status=0; $(RULES_CHECK) --def $(ROUTED_DEF) --report $(CHECKS_DIR)/rules_bad/base.txt > /dev/null || status=$$?; \
	  if [ $$status -gt 1 ]; then cat $(CHECKS_DIR)/rules_bad/base.txt; exit 1; fi
	for kind in reserved trunk padding; do \
	  python3 tests/def_faults.py --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --kind $$kind \
	    --out $(CHECKS_DIR)/rules_bad/$$kind.def; \
	  status=0; $(RULES_CHECK) --def $(CHECKS_DIR)/rules_bad/$$kind.def --report $(CHECKS_DIR)/rules_bad/$$kind.txt \
	    > /dev/null || status=$$?; \
	  base=$$(awk -v kind=$$kind '/^counts /{for (i = 2; i < NF; i += 2) if ($$i == kind) print $$(i + 1)}' $(CHECKS_DIR)/rules_bad/base.txt); \
	  found=$$(awk -v kind=$$kind '/^counts /{for (i = 2; i < NF; i += 2) if ($$i == kind) print $$(i + 1)}' $(CHECKS_DIR)/rules_bad/$$kind.txt); \
	  echo "$$kind: exit $$status, $$kind violations $$base on the layout, $$found with the fault"; \
	  test $$status -eq 1 && test -n "$$found" && test "$$found" -gt "$$base"; \
	  rm -f $(CHECKS_DIR)/rules_bad/$$kind.def; \
	done

# clock tree, one corner and mode a session
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_MODES := func shift
CLOCK_RUN = CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$(2).lib $(SRAM_LIB)" \
  CLOCK_DEF=$(3) CLOCK_SPEF=$$spef CLOCK_SDC=$$(if [ $(1) = func ]; then echo $(SDC_FILE); else echo $(SHIFT_SDC_FILE); fi) CLOCK_CORNER=$(2) CLOCK_MODE=$(1) \
  CLOCK_REPORT=$(CHECKS_DIR)/clock/$(4)$(1)_$(2).txt \
  openroad -no_init -no_splash -threads 1 -exit scripts/clock_report.tcl > $(CHECKS_DIR)/clock/$(4)$(1)_$(2).log 2>&1

# parasitics: sign-off's of the corner if newer than the layout, else the
# router's of the corner, else its maximum or minimum RC extraction, the
# maximum also standing in for the typical corner
ROUTED_SPEF_SLOW ?= $(dir $(ROUTED_DEF))$(TOP)_slow.spef
ROUTED_SPEF_FAST ?= $(dir $(ROUTED_DEF))$(TOP)_fast.spef
CLOCK_SPEF = spef=$(SIGNOFF_PARASITICS)/$(1).spef; \
  if [ ! -f $$spef ] || [ ! $$spef -nt $(ROUTED_DEF) ]; then spef=$(dir $(ROUTED_DEF))$(TOP)_$(1).spef; fi; \
  if [ ! -f $$spef ]; then \
    case $(1) in ff_*) spef=$(ROUTED_SPEF_FAST);; *) spef=$(ROUTED_SPEF_SLOW);; esac; \
  fi

clock-report: $(SDC_FILE)
	mkdir -p $(CHECKS_DIR)/clock
	@pids=""; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    ( $(call CLOCK_SPEF,$${corner}); $(call CLOCK_RUN,$${mode},$${corner},$(ROUTED_DEF),) ) & pids="$$pids $$!"; \
	    while [ $$(jobs -r | wc -l) -ge $(CHECK_THREADS) ]; do sleep 1; done; \
	  done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	printf "%-6s %-14s %10s %10s  %s\n" mode corner insertion skew result; \
	for corner in $(CLOCK_CORNERS); do \
	  for mode in $(CLOCK_MODES); do \
	    report=$(CHECKS_DIR)/clock/$${mode}_$$corner.txt; \
	    if [ ! -f $$report ]; then echo "$$mode $$corner: no report"; failed=1; continue; fi; \
	    insertion=$$(awk '/^insertion delay/{print $$5}' $$report); \
	    skew=$$(awk '/^skew, /{if ($$5 > worst) worst = $$5} END{print worst}' $$report); \
	    printf "%-6s %-14s %10s %10s  %s\n" $$mode $$corner "$$insertion" "$$skew" "$$(tail -1 $$report)"; \
	  done; \
	done; \
	test $$failed -eq 0

# a skew and a clock slew limit below the measured ones, and a layout with
# one SRAM clock pin off the tree
clock-report-bad: $(SDC_FILE)
	mkdir -p $(CHECKS_DIR)/clock
	python3 tests/def_faults.py --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --kind detach --out $(CHECKS_DIR)/clock/detached.def
	@$(call CLOCK_SPEF,tt_025C_1v80); \
	( SKEW_LIMIT_NS=0.01 $(call CLOCK_RUN,func,tt_025C_1v80,$(ROUTED_DEF),tight_) ) & tight=$$!; \
	( $(call CLOCK_RUN,func,tt_025C_1v80,$(CHECKS_DIR)/clock/detached.def,detached_) ) & detached=$$!; \
	( CLOCK_SLEW_LIMIT_NS=0.05 $(call CLOCK_RUN,func,tt_025C_1v80,$(ROUTED_DEF),slew_) ) & slew=$$!; \
	status=0; wait $$tight || status=$$?; \
	echo "skew limit of 0.01 ns: exit $$status"; grep -m1 "skew .* over" $(CHECKS_DIR)/clock/tight_func_tt_025C_1v80.txt; \
	test $$status -eq 1; \
	status=0; wait $$slew || status=$$?; \
	echo "clock slew limit of 0.05 ns: exit $$status"; grep "^clock slew of" $(CHECKS_DIR)/clock/slew_func_tt_025C_1v80.txt; \
	test $$status -eq 1; \
	status=0; wait $$detached || status=$$?; \
	echo "SRAM clock pin off the tree: exit $$status"; \
	grep -m1 "SRAM clock pins on" $(CHECKS_DIR)/clock/detached_func_tt_025C_1v80.txt; \
	test $$status -eq 1
	rm -f $(CHECKS_DIR)/clock/detached.def

# gate-level simulation with the kit's cell models
# Flops get a unit clock-to-output delay while buffers stay at zero, so that
# no flop sees its neighbour's new value behind a deeper clock branch.
GATE_MODELS = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v tb/sram_events_pkg.sv tb/sram_model.sv
GATE_DEFINES = +define+FUNCTIONAL +define+UNIT_DELAY=\#1

# C++ optimization of the scan simulation, the compiler's default unless set.
# -O0 builds it in a third of the time, and the shift then runs in about a second.
SCAN_OPTIMIZATION ?=
SCAN_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style $(GATE_DEFINES) -j $(CHECK_THREADS) \
  $(if $(SCAN_OPTIMIZATION),--MAKEFLAGS "OPT_FAST=$(SCAN_OPTIMIZATION) OPT_SLOW=$(SCAN_OPTIMIZATION) OPT_GLOBAL=$(SCAN_OPTIMIZATION)") \
  --top-module scan_shift_tb --Mdir $(1) $(GATE_MODELS) $(2) tests/scan_shift_tb.sv > $(1).log 2>&1
SCAN_LENGTHS = $$(awk 'NR > 1 {count[$$1]++} END {for (chain in count) printf "+length%d=%d ", chain, count[chain]}' $(SCAN_CHAINS))

# the copy is remade every time, and replaces the last one only when it differs
$(CHECKS_DIR)/scan/netlist.v: FORCE
	mkdir -p $(@D)
	@echo "netlist $(GATE_NETLIST), chains $(SCAN_CHAINS)"
	python3 tests/netlist_copy.py $(GATE_NETLIST) $@.new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

FORCE:

$(CHECKS_DIR)/scan/good/Vscan_shift_tb: $(CHECKS_DIR)/scan/netlist.v tests/scan_shift_tb.sv
	$(call SCAN_BUILD,$(@D),$<) || { tail -20 $(@D).log; exit 1; }

scan-shift: $(CHECKS_DIR)/scan/good/Vscan_shift_tb
	test $$(awk 'NR > 1 {print $$1}' $(SCAN_CHAINS) | sort -u | wc -l) -eq 8
	$< $(SCAN_LENGTHS) +seed=1 > $(CHECKS_DIR)/scan/good_run.log 2>&1 || { cat $(CHECKS_DIR)/scan/good_run.log; exit 1; }
	grep -v "^- " $(CHECKS_DIR)/scan/good_run.log
	grep -q "^SCAN SHIFT PASS" $(CHECKS_DIR)/scan/good_run.log

# chain 3 cut in the middle: its flop there shifts in 0 whatever comes before it
SCAN_CUT = $$(awk '$$1 == 3 {count++; name[count] = $$3} END {print name[int(count / 2)]}' $(SCAN_CHAINS))

scan-shift-bad:
	mkdir -p $(CHECKS_DIR)/scan
	python3 tests/netlist_copy.py $(GATE_NETLIST) $(CHECKS_DIR)/scan/bad.v --tie "$(SCAN_CUT)" SCD "1'b0"
	$(call SCAN_BUILD,$(CHECKS_DIR)/scan/bad,$(CHECKS_DIR)/scan/bad.v) || { tail -20 $(CHECKS_DIR)/scan/bad.log; exit 1; }
	status=0; $(CHECKS_DIR)/scan/bad/Vscan_shift_tb $(SCAN_LENGTHS) +seed=1 > $(CHECKS_DIR)/scan/bad_run.log 2>&1 || status=$$?; \
	  grep '^chain 3\|^SCAN SHIFT' $(CHECKS_DIR)/scan/bad_run.log; \
	  test $$status -ne 0 && grep -q '^chain 3: FAIL' $(CHECKS_DIR)/scan/bad_run.log && \
	  grep -q '^SCAN SHIFT FAIL: 1 of 8 chains' $(CHECKS_DIR)/scan/bad_run.log

# four-state simulation from X after both resets
XCHECK_FILES = printf '%s\n' $(GATE_DEFINES) $(GATE_MODELS) $(1) tests/xcheck_tb.sv > $(2)

xcheck: $(CHECKS_DIR)/scan/netlist.v
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	mkdir -p $(CHECKS_DIR)/xcheck
	$(call XCHECK_FILES,$<,$(CHECKS_DIR)/xcheck/files.f)
	$(call SIM_FOUR_STATE,$(CHECKS_DIR)/xcheck/files.f,xcheck_tb,1) > $(CHECKS_DIR)/xcheck/run.log 2>&1 || \
	  { grep -v warning $(CHECKS_DIR)/xcheck/run.log | tail -20; exit 1; }
	grep '^XCHECK\|^ahb_hreadyout\|^resets' $(CHECKS_DIR)/xcheck/run.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck/run.log

# the image valid flop with its reset pin tied off, so that it holds X while img_ready is low
xcheck-bad:
	@test -n '$(value SIM_FOUR_STATE)' || { echo "SIM_FOUR_STATE is not defined in tools/tools.mk"; exit 1; }
	mkdir -p $(CHECKS_DIR)/xcheck
	python3 tests/netlist_copy.py $(GATE_NETLIST) $(CHECKS_DIR)/xcheck/bad.v --tie 'u_stream.img_valid$$*' RESET_B "1'b1"
	$(call XCHECK_FILES,$(CHECKS_DIR)/xcheck/bad.v,$(CHECKS_DIR)/xcheck/bad.f)
	status=0; $(call SIM_FOUR_STATE,$(CHECKS_DIR)/xcheck/bad.f,xcheck_tb,1) > $(CHECKS_DIR)/xcheck/bad.log 2>&1 || status=$$?; \
	  grep '^XCHECK' $(CHECKS_DIR)/xcheck/bad.log | tail -3; \
	  test $$status -ne 0 && grep -q '^XCHECK FAIL: [0-9]* samples' $(CHECKS_DIR)/xcheck/bad.log

# the integration notes' figures of the last sign-off: clock arrivals of both
# trees, reference pins, port slacks, the scan_en window and the crossings'
# endpoints, one OpenSTA session for each line below, two at a time
FIGURES_RUN ?= $(BUILD)/signoff/$(SIGNOFF_NAME)
# reference pins of another constraint file are measured too, such as the hand-off's
FIGURES_REFERENCE_SDC ?=
FIGURES_DIR := $(CHECKS_DIR)/figures
FIGURES_SESSIONS := func80:ss_100C_1v60:80 func80:tt_025C_1v80:80 func80:ff_n40C_1v95:80 \
  func90:ss_100C_1v60:90 func90:ff_n40C_1v95:90 shift:ss_100C_1v60:shift shift:ff_n40C_1v95:shift \
  scan:ss_100C_1v60:shift scan:ff_n40C_1v95:shift gates80:ss_100C_1v60:80
FIGURES_SESSION = name=$${session%%:*}; rest=$${session\#*:}; corner=$${rest%%:*}; grade=$${rest\#*:}; \
  if [ $$grade = shift ]; then sdcs="$(SHIFT_SDC_FILE)"; mode=shift; \
  else sdcs="constraints/$(TOP)_grade_$$grade.sdc constraints/$(TOP)_func.sdc"; mode=func; fi; \
  extra=""; case $$name in scan) extra=FIGURES_SCAN_EN=1;; gates80) extra=FIGURES_GATE_ENABLES=1;; esac; \
  env FIGURES_LIBS="$(KIT_LIB)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIB)" FIGURES_DB=$(FIGURES_RUN)/layout/final.odb \
    FIGURES_SPEF=$(FIGURES_RUN)/parasitics/$$corner.spef FIGURES_SDC="$$sdcs" FIGURES_MODE=$$mode FIGURES_CORNER=$$corner \
    FIGURES_OUT=$(FIGURES_DIR)/$${name}_$$corner.txt FIGURES_REFERENCE_SDC="$(FIGURES_REFERENCE_SDC)" $$extra \
    openroad -no_init -no_splash -threads 2 -exit scripts/integration_figures.tcl > $(FIGURES_DIR)/$${name}_$$corner.log 2>&1

.PHONY: integration-figures

integration-figures:
	mkdir -p $(FIGURES_DIR)
	@pids=""; \
	for session in $(FIGURES_SESSIONS); do \
	  ( $(FIGURES_SESSION) ) & pids="$$pids $$!"; \
	  while [ $$(jobs -r | wc -l) -ge 2 ]; do sleep 1; done; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -l '^ERROR' $(FIGURES_DIR)/*.txt 2>/dev/null && failed=1; \
	test $$failed -eq 0 || { echo "integration figures: FAILED, see $(FIGURES_DIR)"; exit 1; }; \
	echo "integration figures: $(words $(FIGURES_SESSIONS)) sessions in $(FIGURES_DIR)"
