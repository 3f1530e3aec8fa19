# Release 1.2: functional ECO on release 1.1's routed database.
# The RTL and bench changes are patches in eco/, applied to a copy; rtl/,
# tb/ and the layout stages above stay as release 1.1 built them.
FUNC_ECO := $(BUILD)/func_eco
FUNC_ECO_SRC := $(FUNC_ECO)/src
FUNC_ECO_PATCHES := $(sort $(wildcard eco/*.patch))
FUNC_ECO_RTL := $(addprefix $(FUNC_ECO_SRC)/,$(RTL_FILES))
FUNC_ECO_SYNTH := $(FUNC_ECO)/synth/$(TOP).v
FUNC_ECO_POINTS := $(FUNC_ECO)/points.txt
FUNC_ECO_CHANGES := $(FUNC_ECO)/changes.txt
FUNC_ECO_DB := $(FUNC_ECO)/route/$(TOP).odb
FUNC_ECO_FINAL := $(FUNC_ECO)/final/$(TOP)
export ECO_PLACE_ROUNDS := 20
# setup margin for the new cones, below release 1.1's worst path (0.366 ns at sign-off)
export ECO_SETUP_MARGIN := 0.3

.PHONY: func-eco-src func-eco-changes func-eco func-eco-final func-eco-gds func-eco-picture func-eco-routed-picture

func-eco-src: $(FUNC_ECO_SRC)/applied
func-eco-changes: $(FUNC_ECO_CHANGES)
func-eco: $(FUNC_ECO_DB)
func-eco-final: $(FUNC_ECO_FINAL).odb
func-eco-gds: $(FUNC_ECO_FINAL).gds
func-eco-picture: $(FUNC_ECO_FINAL).png

# patched copy of the RTL and bench
$(FUNC_ECO_SRC)/applied: $(FUNC_ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*.sv)
	rm -rf $(FUNC_ECO_SRC)
	mkdir -p $(FUNC_ECO_SRC)
	cp -r rtl tb $(FUNC_ECO_SRC)/
	for patch in $(FUNC_ECO_PATCHES); do patch -p1 -s -d $(FUNC_ECO_SRC) --no-backup-if-mismatch < $$patch; done
	touch $@

# cone change list: the changed registers' data cones of the resynthesized
# netlist against release 1.1's routed netlist
$(FUNC_ECO_CHANGES): $(FUNC_ECO_SYNTH) $(FUNC_ECO_POINTS) $(BUILD)/final/$(TOP).odb flow/eco_cones.py
	python3 flow/eco_cones.py --new $(FUNC_ECO_SYNTH) --layout $(BUILD)/final/$(TOP).v --registers $(FUNC_ECO_POINTS) \
	  --liberty $(word 1,$(SLOW_LIB_FILES)) $(SRAM_LIB) --out $@ --summary $(FUNC_ECO)/cones.txt

# the change on release 1.1's routed database, before fill
$(FUNC_ECO_DB): $(BUILD)/eco/$(TOP).odb $(FUNC_ECO_CHANGES) flow/func_eco.tcl flow/constants.tcl flow/macro_pins.tcl \
  flow/report.tcl flow/rules.tcl $(SHIFT_SDC_FILE) $(PRE_GLOBAL_ROUTE_TCL) $(FUNC_ECO_HOOKS_TCL)
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< ECO_CHANGES=$(FUNC_ECO_CHANGES) $(PNR) -no_init -threads $(THREADS) \
	  -log $(@D)/func_eco.log -exit flow/func_eco.tcl

# fill, final database, netlist, parasitics and abstract, as for release 1.1
$(FUNC_ECO_FINAL).odb: $(FUNC_ECO_DB) flow/finish.tcl flow/report.tcl flow/rules.tcl
	mkdir -p $(@D)
	RESULTS_DIR=$(@D) INPUT_DB=$< $(PNR) -no_init -threads $(THREADS) -log $(@D)/finish.log -exit flow/finish.tcl
	python3 flow/scan_chain_list.py --netlist $(FUNC_ECO_FINAL).v --out $(@D)/scan_chains.txt

$(FUNC_ECO_FINAL).gds: $(FUNC_ECO_FINAL).odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FUNC_ECO_FINAL).def -rd out=$@ -rd top=$(TOP) \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" -rd gds="$(KIT_GDS)" -rd layer_map=$(GDS_LAYER_MAP) \
	  > $(@D)/gds.log 2>&1 || { tail -20 $(@D)/gds.log; exit 1; }

$(FUNC_ECO_FINAL).png: $(FUNC_ECO_FINAL).odb flow/eco_picture.tcl
	INPUT_DEF=$(FUNC_ECO_FINAL).def ECO_CHANGES_REPORT=$(dir $(FUNC_ECO_DB))changes.txt PICTURE=$(abspath $@) \
	  PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -log $(@D)/picture.log -exit flow/eco_picture.tcl

# the routed ECO'd block, small enough to commit
func-eco-routed-picture: $(FUNC_ECO_FINAL)_routed.png

$(FUNC_ECO_FINAL)_routed.png: $(FUNC_ECO_FINAL).odb flow/picture.tcl
	INPUT_DEF=$(FUNC_ECO_FINAL).def PICTURE=$(abspath $@) PICTURE_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -log $(@D)/routed_picture.log -exit flow/picture.tcl
