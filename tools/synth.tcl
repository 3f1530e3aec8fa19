# words: output folder, thread count, then the RTL files in order
set out [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set kit $env(PDK_ROOT)/sky130A/libs.ref
file mkdir $out

# libraries, the SRAM last
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# cells
# flip-flops are held to dfxtp, dfrtp and dfstp, whose scan twins the layout swaps in after the floorplan.
set_dont_use {
  sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
  sky130_fd_sc_hd__dfbb* sky130_fd_sc_hd__dfrbp* sky130_fd_sc_hd__dfsbp* sky130_fd_sc_hd__dfxbp* sky130_fd_sc_hd__dfrtn*
  sky130_fd_sc_hd__dl* sky130_fd_sc_hd__dlclkp*
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}
set_thread_count $threads

# layout estimate
# paths are built 5% longer than the constraints' derate, as room for what placement and the tree lose.
set_layout_estimate -figures {derate 0.05}

# registers
# registers keep the names and polarity of the RTL, equal and constant ones too, so that the
# netlist pairs register by register with the RTL in the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {core_rst_n hresetn}

# design
set_keep_hierarchy -all -across
read_rtl -top mallet_pie $sources
read_sdc -read_dir /opt/signoff $env(SDC_FILE)

# clock gates
# an enable that synthesis proves constant would otherwise lose its gate
set_dont_touch [get_cells -hierarchical -filter "ref_name == sky130_fd_sc_hd__sdlclkp_1" *]

synthesize -effort high -stages $out/stages

# results
write_netlist -flat -paths $out/mallet_pie.v
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -path_count 20 > $out/paths.txt
