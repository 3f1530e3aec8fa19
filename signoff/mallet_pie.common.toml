# macros and crossings of the block, shared by both speed grades

# the layout reads a copy of the LEF with a gate area on each input, so that antenna repair sees the macro
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/sram_events_pkg.sv", "tb/sram_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from the hclk flops to the clk_core flops; transparent while the launching clock is low, used only in shift"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes SEQ and NONSEQ transfers alike, so only htrans[1] tells an active transfer"

[[timing.macro_pin]]
name = [
  "g_bank*.u_bank.u_sram.u_macro/addr0*",
  "g_bank*.u_bank.u_sram.u_macro/wmask0*",
  "g_bank*.u_bank.u_sram.u_macro/addr1*",
]
reason = "the SRAM's 0.04 ns limit on its address and mask pins is met by no cell, so they are held to the constraints' max transition"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through two flops in clk_core"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "AHB reset, both edges through two flops in hclk"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "hresetn"]
modes = ["shift"]
reason = "test mode takes both resets straight from the pins, and the tester holds them released while it shifts"

# hclk to clk_core
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.commit_req*", "u_ahb.run_req*", "u_ahb.snap_req*"]
reason = "request levels of the commit, run and snapshot handshakes"

[[crossing]]
scheme = "qualified"
from = [
  "u_ahb.run_value*",
  "u_ahb.cfg_avg_log2*",
  "u_ahb.cfg_pattern_last*",
  "u_ahb.pattern_gen*",
  "u_ahb.skew_gen*",
  "u_ahb.window_gen*",
  "u_ahb.coef_gen*",
]
reason = "run value and settings, held from the request until the acknowledge is seen"

# clk_core to hclk
[[crossing]]
scheme = "synchroniser"
from = [
  "u_config.commit_busy*",
  "u_config.commit_ack*",
  "u_config.commit_needed*",
  "u_config.run_ack*",
  "u_config.run$*",
  "u_status.snap_ack*",
  "u_status.core_active*",
  "u_tracker.tracking*",
]
reason = "acknowledge and status levels of the core"

[[crossing]]
scheme = "qualified"
from = ["u_status.snap_data*"]
reason = "snapshot words, held from the acknowledge until the request falls"
