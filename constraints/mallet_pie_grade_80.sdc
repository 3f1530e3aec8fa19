# clk_core period of the 80 MHz product
set core_period 12.5
