# Deliberate test faults for sign-off, which plants each one in its own copy
# of the project. Each target overwrites a built file of that copy with a
# damaged one, so that the plain check reading the file must fail. Never run
# them in a working checkout, since they damage its layout or netlist.
#   make -f Makefile -f tests/faults/faults.mk plant-reserved-track

FAULT_DIR := $(BUILD)/faults

.PHONY: plant-reserved-track plant-detached-sram-clock plant-cut-scan-chain plant-unreset-image-valid

# met4 signal wire on a reserved track
plant-reserved-track:
	mkdir -p $(FAULT_DIR)
	python3 tests/def_faults.py --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --kind reserved --out $(FAULT_DIR)/reserved.def
	mv $(FAULT_DIR)/reserved.def $(ROUTED_DEF)

# bank 0 clk0 off the clock tree
plant-detached-sram-clock:
	mkdir -p $(FAULT_DIR)
	python3 tests/def_faults.py --def $(ROUTED_DEF) --lef $(CHECK_LEFS) --kind detach --out $(FAULT_DIR)/detached.def
	mv $(FAULT_DIR)/detached.def $(ROUTED_DEF)

# chain 3 cut in the middle
plant-cut-scan-chain:
	mkdir -p $(FAULT_DIR)
	python3 tests/netlist_copy.py $(GATE_NETLIST) $(FAULT_DIR)/cut_chain.v --tie "$(SCAN_CUT)" SCD "1'b0"
	mv $(FAULT_DIR)/cut_chain.v $(GATE_NETLIST)

# image valid flop without its reset
plant-unreset-image-valid:
	mkdir -p $(FAULT_DIR)
	python3 tests/netlist_copy.py $(GATE_NETLIST) $(FAULT_DIR)/unreset.v --tie 'u_stream.img_valid$$*' RESET_B "1'b1"
	mv $(FAULT_DIR)/unreset.v $(GATE_NETLIST)
