`verilator_config

// a bank's busy and the correction's idle are unit outputs that the top does not use
lint_off -rule PINCONNECTEMPTY -file "*rtl/mallet_pie.sv" -match "*: 'busy'"
lint_off -rule PINCONNECTEMPTY -file "*rtl/mallet_pie.sv" -match "*: 'idle'"

// the bench's SRAM model stands in for the macro and is not part of the design
lint_off -rule WIDTHEXPAND -file "*tb/sram_model.sv"
lint_off -rule WIDTHEXPAND -file "*tb/sram_events_pkg.sv"
