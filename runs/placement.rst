Placement at LANES = 12
=======================

The first placement of the LANES = 12 netlist (commit e29add6) ran global
and detailed placement without repair and read -0.06 ns of setup slack on
clk_core (TNS -0.08 ns) with ideal clocks at the slow corner. The worst paths
were long unbuffered nets: the synchronized resets and the wide enables that
synthesis leaves to layout (its log counts 32 such nets).

The place stage was rewritten as global placement, repair_design (slew,
capacitance, fanout and a 1,000 um wire limit), scan stitching, a scan_en
buffer tree, legalization, repair_timing for setup and legalization again.
The run at commit bfbaf7f gave:

======================  ===========  ==========
Figure                  Before       After
======================  ===========  ==========
clk_core WNS            -0.06 ns     +1.438 ns
clk_core TNS            -0.08 ns     0
hclk WNS                not split    +2.776 ns
crossing bounds WNS     not split    +3.897 ns
hold WNS (ideal)        not read     +0.160 ns
cells after placement   38,417       44,547
utilization             45.8%        45.8%
======================  ===========  ==========

The worst clk_core path after repair runs in ``g_bank[6].u_bank`` from the
forwarding choice to the write register (the one-cycle increment loop), then
the correction lanes' partial products, then ``u_config`` skew to the
windowing phase. The worst hclk path is the AHB read data to
``ahb_hrdata``. Both targets of the trial (clk_core no worse than -0.625 ns,
hclk no worse than -1.0 ns, 5% of each period) are met, so no RTL change
followed.

The placed netlist, with its eight stitched chains, was proved equal to the
RTL in functional mode. Not yet run on this placement: the clock tree,
routing and any check with extracted parasitics.
