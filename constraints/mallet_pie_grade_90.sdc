# clk_core period of the 90 MHz speed grade
set core_period 11.111
