# tool commands
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQCHECK := eqcheck
SYNTH_THREADS ?= 4

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
PLACED_NETLIST := $(BUILD)/place/$(TOP).v

.PHONY: equiv equiv-bad equiv-place early early-synth unit-cells

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(SDC_FILE) design.json $(RTL_FILES)
	mkdir -p $(@D)
	$(SYNTH) tools/synth.tcl $(@D) $(SYNTH_THREADS) $(RTL_FILES) > $(@D)/synth.log 2>&1 || { tail -40 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[07]|ERROR' $(@D)/synth.log || true
	python3 tools/unit_cells.py $(@D)/cells.txt $(TOP) | tee $(@D)/unit_cells.txt

unit-cells: $(SYNTH_NETLIST)
	python3 tools/unit_cells.py $(SYNTH_DIR)/cells.txt $(TOP)

# equivalence with the RTL, functional mode
equiv: $(SYNTH_NETLIST)
	tools/eqcheck.sh $< $(SYNTH_DIR)/stages $(BUILD)/eqcheck/synth $(SYNTH_THREADS) $(RTL_FILES)

# the check must fail, with a difference found, on a netlist whose two read data bits are swapped
equiv-bad: $(SYNTH_NETLIST)
	mkdir -p $(BUILD)/eqcheck/bad
	sed -e 's/(ahb_hrdata\[0\])/(SWAPPED)/g; s/(ahb_hrdata\[1\])/(ahb_hrdata[0])/g; s/(SWAPPED)/(ahb_hrdata[1])/g' $< > $(BUILD)/eqcheck/bad/$(TOP).v
	status=0; tools/eqcheck.sh $(BUILD)/eqcheck/bad/$(TOP).v $(SYNTH_DIR)/stages $(BUILD)/eqcheck/bad/run $(SYNTH_THREADS) $(RTL_FILES) || status=$$?; \
	  test $$status -eq 1

equiv-place: $(BUILD)/place/$(TOP).odb
	tools/eqcheck.sh $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/eqcheck/place $(SYNTH_THREADS) $(RTL_FILES)

# constraints and taps before routing
early: $(BUILD)/place/$(TOP).odb
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --early $(BUILD)/place/$(TOP).def --out $(BUILD)/signoff/early_$$config || status=1; \
	done; \
	exit $$status

early-synth: $(SYNTH_NETLIST)
	status=0; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml -j $(THREADS) --early $< --out $(BUILD)/signoff/early-synth_$$config || status=1; \
	done; \
	exit $$status

# router setting for the hand-off timing views
export HANDOFF_VIEW_TCL := tools/handoff_view.tcl

# router hook: holds the clock trunks to met3 and met4
export PRE_GLOBAL_ROUTE_TCL := tools/route_hooks.tcl

# router hook: hold repair of the ends under the margin only
export HOLD_REPAIR_TCL := tools/repair_hooks.tcl

# four-state simulation of a file list: $(call SIM_FOUR_STATE,FILE_LIST,TOP,SEED)
SIM_FOUR_STATE = $(SIM) sim -nospecify -f $(1) --top $(2) --seed $(3)
