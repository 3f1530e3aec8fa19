HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_THREADS ?= 4
HANDOFF_CORNERS = $(VIEW_CORNERS)
HANDOFF_SLACK_CORNERS := ss_100C_1v60 ff_n40C_1v95
HANDOFF_RESETS := core_rst_n:clk_core hresetn:hclk
HANDOFF_SIGNOFF_DIR ?= $(BUILD)/signoff
# a script of the router's own timing settings for the timing views
HANDOFF_VIEW_TCL ?=

# read-back tolerances, stated in the integration notes
HANDOFF_SLACK_TOLERANCE_PS := 10
# The views' tables hold three input slews, so a setup or hold arc read from
# them lies up to 12 ps from flat timing at ss (ahb_hwrite, release layout).
HANDOFF_ARC_TOLERANCE_PS := 15
HANDOFF_ARC_TOLERANCE_PERCENT := 0.25

HANDOFF_FINAL = $(BUILD)/$(LAYOUT)/$(TOP)
HANDOFF_READBACK = $(HANDOFF_DIR)/readback
HANDOFF_FUNC_SDC = $(HANDOFF_DIR)/$(TOP)_func_$(1).sdc
HANDOFF_FUNC_SDCS = $(foreach grade,$(GRADES),$(call HANDOFF_FUNC_SDC,$(grade)))
HANDOFF_SHIFT_SDC = $(HANDOFF_DIR)/$(TOP)_shift.sdc
HANDOFF_LEFS = $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)
HANDOFF_CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_MACRO = sky130_sram_2kbyte_1rw1r_32x512_8
HANDOFF_MACRO_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(HANDOFF_MACRO)_TT_1p8V_25C.lib

# sign-off run of each grade, paired in order with its configuration
HANDOFF_SIGNOFF = $(HANDOFF_SIGNOFF_DIR)/$(patsubst $(1):%,%,$(filter $(1):%,$(join $(GRADES),$(addprefix :,$(SIGNOFF_CONFIGS)))))
HANDOFF_PARASITICS = $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SIGNOFF,$(1))/parasitics/$(corner).spef)

# The hand-off packages the layout that the last sign-off runs judged, and
# takes the layout grade's parasitics, so it remakes neither. Every grade's
# report must name this DEF and that grade's constraints, which sign-off lists
# as the grade file and the shared file, and every grade's extraction must
# match the one handed off.
HANDOFF_SOURCES = $(addprefix $(HANDOFF_FINAL).,odb def v lef gds) \
  $(foreach grade,$(GRADES),$(call HANDOFF_SIGNOFF,$(grade))/report.json $(call HANDOFF_PARASITICS,$(grade)))
HANDOFF_JUDGED = --inputs $(HANDOFF_FINAL).def constraints/$(TOP)_grade_$(1).sdc constraints/$(TOP)_func.sdc \
  $(SHIFT_SDC_FILE) --optional-inputs $(HANDOFF_FINAL).gds
HANDOFF_ORIGIN = python3 scripts/handoff_check.py sources --signoff $(call HANDOFF_SIGNOFF,$(1))/report.json \
  $(call HANDOFF_JUDGED,$(1)) --parasitics $(call HANDOFF_PARASITICS,$(1)) --same-as $(call HANDOFF_PARASITICS,$(LAYOUT_GRADE))

HANDOFF_VIEWS = $(HANDOFF_FUNC_SDCS) $(HANDOFF_SHIFT_SDC) $(HANDOFF_DIR)/$(TOP)_lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(TOP)_$(corner).lib) $(HANDOFF_DIR)/rules_report.txt

# facts of each grade's functional constraints in readback/GRADE, the rest once in readback
HANDOFF_GRADE_FACTS = $(foreach corner,$(HANDOFF_SLACK_CORNERS),$(HANDOFF_READBACK)/$(1)/slack_func_$(corner).txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_READBACK)/$(1)/flat_$(corner).txt $(HANDOFF_READBACK)/$(1)/view_$(corner).txt)
HANDOFF_SHARED_FACTS = $(foreach corner,$(HANDOFF_SLACK_CORNERS),$(HANDOFF_READBACK)/slack_shift_$(corner).txt) \
  $(HANDOFF_READBACK)/lvs.txt $(HANDOFF_READBACK)/gds.txt
HANDOFF_FACTS = $(foreach grade,$(GRADES),$(call HANDOFF_GRADE_FACTS,$(grade))) $(HANDOFF_SHARED_FACTS)

.PHONY: handoff handoff-views handoff-readback handoff-bad

handoff:
	@missing=""; for file in $(HANDOFF_SOURCES); do test -s $$file || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "hand-off sources missing (make gds, then make signoff):$$missing"; exit 1; fi
	status=0; $(foreach grade,$(GRADES),$(call HANDOFF_ORIGIN,$(grade)) || status=1;) test $$status -eq 0
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(foreach grade,$(GRADES),$(HANDOFF_READBACK)/$(grade))
	cp $(HANDOFF_FINAL).gds $(HANDOFF_FINAL).lef $(HANDOFF_FINAL).v scripts/rules_report.py $(HANDOFF_DIR)/
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(call HANDOFF_SIGNOFF,$(LAYOUT_GRADE))/parasitics/$$corner.spef $(HANDOFF_DIR)/$(TOP)_$$corner.spef; \
	done
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_THREADS) handoff-views
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j $(HANDOFF_THREADS) handoff-readback
	status=0; $(foreach grade,$(GRADES),$(call HANDOFF_COMPARE,$(grade),$(HANDOFF_READBACK),$(call HANDOFF_SIGNOFF,$(grade))/report.json,$(HANDOFF_DIR)/readback_$(grade).txt) \
	  || status=1;) test $$status -eq 0
	python3 scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --top $(TOP) --corners $(HANDOFF_CORNERS) \
	  --grades $(GRADES) --layout-grade $(LAYOUT_GRADE) --shared-modes shift --macro $(HANDOFF_MACRO) \
	  --out $(HANDOFF_DIR)/MANIFEST.rst

handoff-views: $(HANDOFF_VIEWS)

handoff-readback: $(HANDOFF_FACTS)

# views from the final database, one session each
HANDOFF_PNR = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_READBACK) HANDOFF_DB=$(HANDOFF_FINAL).odb \
  HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_VIEW_TCL=$(HANDOFF_VIEW_TCL) $(PNR) -no_init -threads 1 -exit flow/handoff.tcl

$(HANDOFF_FUNC_SDCS): $(call HANDOFF_FUNC_SDC,%): flow/handoff.tcl $(call GRADE_SDC,%)
	HANDOFF_SDC=$(call GRADE_SDC,$*) HANDOFF_WRITE_SDC=$@ $(HANDOFF_PNR) > $(HANDOFF_READBACK)/write_func_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_READBACK)/write_func_$*.log; exit 1; }

# the power-aware netlist comes with the shift constraints, which no grade changes
$(HANDOFF_SHIFT_SDC) $(HANDOFF_DIR)/$(TOP)_lvs.v &: flow/handoff.tcl $(SHIFT_SDC_FILE)
	HANDOFF_SDC=$(SHIFT_SDC_FILE) HANDOFF_WRITE_SDC=$(HANDOFF_SHIFT_SDC) HANDOFF_LVS=$(HANDOFF_DIR)/$(TOP)_lvs.v \
	  $(HANDOFF_PNR) > $(HANDOFF_READBACK)/write_shift.log 2>&1 || { tail -20 $(HANDOFF_READBACK)/write_shift.log; exit 1; }

# timing views, from the layout grade's constraints
$(HANDOFF_DIR)/$(TOP)_%.lib: $(call HANDOFF_FUNC_SDC,$(LAYOUT_GRADE)) flow/handoff.tcl
	VIEW_CORNER=$* HANDOFF_SDC=$(call HANDOFF_FUNC_SDC,$(LAYOUT_GRADE)) $(HANDOFF_PNR) > $(HANDOFF_READBACK)/write_$*.log 2>&1 || \
	  { tail -20 $(HANDOFF_READBACK)/write_$*.log; exit 1; }

# The rules report is handed over whatever it finds, and its verdict stands in
# the manifest. Only a report that could not be made stops the hand-off.
$(HANDOFF_DIR)/rules_report.txt: scripts/rules_report.py
	status=0; python3 scripts/rules_report.py --lef $(HANDOFF_LEFS) --def $(HANDOFF_FINAL).def --report $@ > /dev/null || \
	  status=$$?; tail -1 $@; test $$status -le 1

# parent netlist and zero-delay port constraints of each grade
$(HANDOFF_READBACK)/%/parent.v $(HANDOFF_READBACK)/%/ports_flat.sdc $(HANDOFF_READBACK)/%/ports_view.sdc \
  $(HANDOFF_READBACK)/%/port_clocks.txt &: $(call HANDOFF_FUNC_SDC,%) scripts/handoff_check.py
	python3 scripts/handoff_check.py prepare --netlist $(HANDOFF_DIR)/$(TOP).v --sdc $(call HANDOFF_FUNC_SDC,$*) \
	  --top $(TOP) --resets $(HANDOFF_RESETS) --out $(HANDOFF_READBACK)/$*

# flat timing of the netlist: $(call HANDOFF_FLAT,CHECK,SDC,CORNER,RESULT)
HANDOFF_FLAT = DESIGN_NAME=$(TOP) HANDOFF_DIR=$(HANDOFF_DIR) CHECK=$(1) SDC=$(2) CORNER=$(3) \
  CELL_LIB=$(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(3).lib MACRO_LIB=$(HANDOFF_MACRO_LIB) RESULT=$(4) \
  sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(basename $(4)).log 2>&1 || \
  { tail -20 $(basename $(4)).log; exit 1; }

# the abstract and a timing view in the parent: $(call HANDOFF_ABSTRACT,CORNER,VIEW,GRADE_FACTS,RESULT)
HANDOFF_ABSTRACT = DESIGN_NAME=$(TOP) KIT_LEFS="$(TECH_LEF) $(SC_LEF)" BLOCK_LEF=$(HANDOFF_DIR)/$(TOP).lef \
  CELL_LIB=$(HANDOFF_CELL_LIBS)/sky130_fd_sc_hd__$(1).lib BLOCK_LIB=$(2) PARENT=$(3)/parent.v \
  PORT_SDC=$(3)/ports_view.sdc RESULT=$(4) \
  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_abstract.tcl > $(basename $(4)).log 2>&1 || \
  { tail -20 $(basename $(4)).log; exit 1; }

$(HANDOFF_READBACK)/slack_shift_%.txt: $(HANDOFF_SHIFT_SDC) scripts/handoff_timing.tcl
	$(call HANDOFF_FLAT,slack,$(HANDOFF_SHIFT_SDC),$*,$@)

# slack, flat port arcs and view port arcs under one grade's constraints
define HANDOFF_GRADE_RULES
$(HANDOFF_READBACK)/$(1)/slack_func_%.txt: $(call HANDOFF_FUNC_SDC,$(1)) scripts/handoff_timing.tcl
	$$(call HANDOFF_FLAT,slack,$(call HANDOFF_FUNC_SDC,$(1)),$$*,$$@)

$(HANDOFF_READBACK)/$(1)/flat_%.txt: $(HANDOFF_READBACK)/$(1)/ports_flat.sdc scripts/handoff_timing.tcl scripts/handoff_ports.tcl
	$$(call HANDOFF_FLAT,ports,$(HANDOFF_READBACK)/$(1)/ports_flat.sdc,$$*,$$@)

$(HANDOFF_READBACK)/$(1)/view_%.txt: $(HANDOFF_DIR)/$(TOP)_%.lib $(HANDOFF_READBACK)/$(1)/ports_view.sdc \
  scripts/handoff_abstract.tcl scripts/handoff_ports.tcl
	$$(call HANDOFF_ABSTRACT,$$*,$$<,$(HANDOFF_READBACK)/$(1),$$@)
endef
$(foreach grade,$(GRADES),$(eval $(call HANDOFF_GRADE_RULES,$(grade))))

$(HANDOFF_READBACK)/lvs.txt: $(HANDOFF_DIR)/$(TOP)_lvs.v scripts/handoff_lvs.tcl
	DESIGN_NAME=$(TOP) KIT_LEFS="$(HANDOFF_LEFS)" NETLIST=$< RESULT=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_lvs.tcl > $(HANDOFF_READBACK)/lvs.log 2>&1 || \
	  { tail -20 $(HANDOFF_READBACK)/lvs.log; exit 1; }

$(HANDOFF_READBACK)/gds.txt: scripts/handoff_gds.py
	klayout -zz -r scripts/handoff_gds.py -rd gds=$(HANDOFF_DIR)/$(TOP).gds -rd lef=$(HANDOFF_DIR)/$(TOP).lef \
	  -rd top=$(TOP) -rd macro=$(HANDOFF_MACRO) -rd result=$@ > $(HANDOFF_READBACK)/gds.log 2>&1 || \
	  { tail -20 $(HANDOFF_READBACK)/gds.log; exit 1; }

# judgement of one grade's facts: $(call HANDOFF_COMPARE,GRADE,FACTS,SIGNOFF_REPORT,REPORT)
HANDOFF_COMPARE = python3 scripts/handoff_check.py compare --dir $(HANDOFF_DIR) --grade $(1) --readback $(2)/$(1) \
  --shared $(2) --top $(TOP) --modes func --shared-modes shift --corners $(HANDOFF_CORNERS) \
  --slack-corners $(HANDOFF_SLACK_CORNERS) --signoff $(3) $(call HANDOFF_JUDGED,$(1)) --def $(HANDOFF_FINAL).def \
  --rules-report $(HANDOFF_DIR)/rules_report.txt --slack-tolerance-ps $(HANDOFF_SLACK_TOLERANCE_PS) \
  --arc-tolerance-ps $(HANDOFF_ARC_TOLERANCE_PS) --arc-tolerance-percent $(HANDOFF_ARC_TOLERANCE_PERCENT) --report $(4)

# The read-back must fail on a timing view of the wrong corner, a missing
# result, a figure it cannot read and a slack that sign-off does not share.
# The slow view stands in for the fast one under the fast view's library name,
# so that only its arcs give it away. The cases are judged at the layout grade
# alone, since every grade runs the same judgement on its own facts.
HANDOFF_BAD = $(HANDOFF_READBACK)/bad
HANDOFF_BAD_SOURCE = $(firstword $(HANDOFF_CORNERS))
HANDOFF_BAD_CORNER = $(lastword $(HANDOFF_CORNERS))
HANDOFF_BAD_SIGNOFF = $(call HANDOFF_SIGNOFF,$(LAYOUT_GRADE))/report.json

handoff-bad:
	@test -s $(HANDOFF_DIR)/MANIFEST.rst || { echo "make handoff must pass before make handoff-bad"; exit 1; }
	rm -rf $(HANDOFF_BAD)
	for case in corner missing unreadable slack; do \
	  mkdir -p $(HANDOFF_BAD)/$$case/$(LAYOUT_GRADE); ln -s $(abspath $(HANDOFF_SHARED_FACTS)) $(HANDOFF_BAD)/$$case/; \
	  ln -s $(abspath $(call HANDOFF_GRADE_FACTS,$(LAYOUT_GRADE)) $(HANDOFF_READBACK)/$(LAYOUT_GRADE)/port_clocks.txt) \
	    $(HANDOFF_BAD)/$$case/$(LAYOUT_GRADE)/; \
	done
	sed 's/$(TOP)_$(HANDOFF_BAD_SOURCE)/$(TOP)_$(HANDOFF_BAD_CORNER)/' $(HANDOFF_DIR)/$(TOP)_$(HANDOFF_BAD_SOURCE).lib \
	  > $(HANDOFF_BAD)/$(TOP)_$(HANDOFF_BAD_CORNER).lib
	rm $(HANDOFF_BAD)/corner/$(LAYOUT_GRADE)/view_$(HANDOFF_BAD_CORNER).txt
	$(call HANDOFF_ABSTRACT,$(HANDOFF_BAD_CORNER),$(HANDOFF_BAD)/$(TOP)_$(HANDOFF_BAD_CORNER).lib,$(HANDOFF_READBACK)/$(LAYOUT_GRADE),$(HANDOFF_BAD)/corner/$(LAYOUT_GRADE)/view_$(HANDOFF_BAD_CORNER).txt)
	rm $(HANDOFF_BAD)/missing/$(LAYOUT_GRADE)/slack_func_$(HANDOFF_BAD_CORNER).txt
	rm $(HANDOFF_BAD)/unreadable/slack_shift_$(HANDOFF_BAD_SOURCE).txt
	sed 's/^worst max [^ ]*/worst max 0.8x/' $(HANDOFF_READBACK)/slack_shift_$(HANDOFF_BAD_SOURCE).txt \
	  > $(HANDOFF_BAD)/unreadable/slack_shift_$(HANDOFF_BAD_SOURCE).txt
	python3 -c "import json, sys; report = json.load(open(sys.argv[1])); \
	  report['figures']['setup_slack_func_$(HANDOFF_BAD_SOURCE)_ns'] += 0.02; json.dump(report, open(sys.argv[2], 'w'))" \
	  $(HANDOFF_BAD_SIGNOFF) $(HANDOFF_BAD)/slack/report.json
	@for case in corner missing unreadable slack; do \
	  signoff=$(HANDOFF_BAD_SIGNOFF); test $$case != slack || signoff=$(HANDOFF_BAD)/slack/report.json; \
	  status=0; $(call HANDOFF_COMPARE,$(LAYOUT_GRADE),$(HANDOFF_BAD)/$$case,$$signoff,$(HANDOFF_BAD)/$$case.txt) > /dev/null || \
	    status=$$?; \
	  echo "$$case: exit $$status"; grep '^FAIL' $(HANDOFF_BAD)/$$case.txt | cut -c1-160; \
	  test $$status -eq 1 || exit 1; \
	done
	grep -q '^FAIL: .* port arcs at $(HANDOFF_BAD_CORNER) over the tolerance' $(HANDOFF_BAD)/corner.txt
	grep -q '^FAIL: slack of func at $(HANDOFF_BAD_CORNER): missing ' $(HANDOFF_BAD)/missing.txt
	grep -q "^FAIL: slack of shift at $(HANDOFF_BAD_SOURCE): cannot read '0.8x'" $(HANDOFF_BAD)/unreadable.txt
	grep -q '^FAIL: setup slack of func at $(HANDOFF_BAD_SOURCE) differs from sign-off' $(HANDOFF_BAD)/slack.txt
