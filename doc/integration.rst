Integration notes
=================

``mallet_pie`` is handed to chip integration as one hardened block in
sky130hd. ``make handoff`` builds its views into ``build/handoff`` from the
final database and the last sign-off runs of the same layout, one for each
speed grade of clk_core (80 MHz and 90 MHz), and lists them in
``build/handoff/MANIFEST.rst``. None of them is committed. The block is
release 1.4, release 1.3's function on a layout built to a 90 MHz grade of
clk_core, and the figures below are from the release 1.4 run at commit
52c826a (runs/signoff_release_1_4.rst).

Views
-----

=================================  ===========================================
File                               Contents
=================================  ===========================================
``mallet_pie.gds``                 layout, with the SRAMs' own GDS merged
``mallet_pie.lef``                 abstract: outline, pins, obstructions
``mallet_pie_<corner>.lib``        timing view at ss_100C_1v60, tt_025C_1v80
                                   and ff_n40C_1v95, functional mode, written
                                   from the 90 MHz constraints
``mallet_pie.v``                   routed netlist without fill, decap or taps
``mallet_pie_lvs.v``               power-aware netlist used for LVS
``mallet_pie_<corner>.spef``       parasitics of the sign-off extraction at
                                   each corner
``mallet_pie_func_80.sdc``,        functional constraints at 80 MHz and at
``mallet_pie_func_90.sdc``         90 MHz as written from the final database
``mallet_pie_shift.sdc``           shift constraints, the same at both grades
``rules_report.py``,               the product rules script and its report on
``rules_report.txt``               the routed block
=================================  ===========================================

Each view is read back by the open tools before the folder is complete, and
the timing is judged at each grade against that grade's sign-off run. The
LEF and each Liberty view are linked in a parent netlist that instantiates
the block, and their pins must agree with the netlist's ports. The routed
netlist with its SPEF is timed in OpenSTA at ss and ff under each grade's
functional SDC and under the shift SDC, and its worst setup and hold must
agree with the sign-off's within 10 ps. Each port arc of a Liberty view
(setup and hold at inputs, clock-to-output at outputs) must agree with the
flat timing of the netlist and SPEF at that corner, with each grade's clock
periods, within 15 ps or 0.25% of the arc, whichever is larger. The views'
tables hold three input slews, and at ss an arc read from them lay up to
10.7 ps from flat timing. Both sign-off runs must have judged this DEF, each
with its own constraints, and their extractions must agree apart from the
date, because one set of SPEF serves both grades.

The port budgets are the same at both grades, so one set of timing views
serves both. Only the minimum period of clk_core in a view depends on the
grade. It is the period less the worst internal slack, which includes the
setup uncertainty of 3% of the period, so a view written at 90 MHz gives a
minimum period 42 ps shorter than one written at 80 MHz.

The timing views cover functional mode only. Their setup and hold arcs
include the block's 5% on-chip-variation derate, and their clock-to-output
arcs carry none, so the parent puts its own derate on the block's delay arcs
but not on its checks.

Outline and supplies
--------------------

The origin is the lower left corner of the die. The die is 3,181.36 x
1,988.32 um (6,325,562 um2, 1.6000:1), and the core 3,172.16 x 1,977.44 um,
starting at (4.60, 5.44). The floorplan holds this die from release 1.3 on,
so the pins stand where release 1.3 put them.

The supplies are VDD (1.8 V) and VSS. Their pins are the block's met5 straps,
which run east to west across the core (x = 4.60 to 3,180.90 um): 40 VDD and
38 VSS straps. Most are 1.6 um wide on a 54.4 um pitch for each net, VDD from
y = 19.04 um and VSS from y = 46.24 um (centres). Straps 1.74 um wide lie
over the SRAM supply stripes, VDD at y = 103.03, 774.87, 1,186.33 and
1,858.17 um and VSS at 99.63, 778.27, 1,182.93 and 1,861.57 um. A parent
grid joins them on met5, with straps at the same y that lie over them or
reach their ends, 4.6 um inside the west and east edges. The block uses
met1 to met4 for signals and met4 and met5 for its grid, so a parent routes
over it only on met5 and on the reserved met4 tracks.

Pins
----

Pin centres are given. Pins on the west and east edges are met3 rectangles
1.0 um deep; pins on the north and south edges are met4 rectangles 0.3 um
wide and 1.0 um deep.

====================  =====  =====  ========================================
Ports                 Edge   Layer  Position (um)
====================  =====  =====  ========================================
fe_det_gate[3:0]      west   met3   y = 904.74 to 908.82
fe_laser_trig[3:0]    west   met3   y = 910.18 to 914.26
fe_photon_time[95:0]  west   met3   y = 915.62 to 1,044.82
fe_photon_valid[3:0]  west   met3   y = 1,046.18 to 1,050.26
fe_sync_time[23:0]    west   met3   y = 1,051.62 to 1,082.90
fe_sync_valid         west   met3   y = 1,084.26
img_data[63:0]        east   met3   y = 949.62 to 1,035.30
img_last              east   met3   y = 1,036.66
img_ready             east   met3   y = 1,038.02
img_valid             east   met3   y = 1,039.38
beam_line             north  met4   x = 300.38
beam_pixel            north  met4   x = 301.30
ahb_haddr[11:0]       north  met4   x = 1,537.78 to 1,551.58
ahb_hrdata[31:0]      north  met4   x = 1,552.50 to 1,595.74
hclk                  north  met4   x = 1,591.14
hresetn               north  met4   x = 1,592.06
clk_core              north  met4   x = 1,592.98
core_rst_n            north  met4   x = 1,594.82
ahb_hready            north  met4   x = 1,596.66
ahb_hreadyout         north  met4   x = 1,598.50
ahb_hresp             north  met4   x = 1,599.42
ahb_hsel              north  met4   x = 1,600.34
ahb_hsize[2:0]        north  met4   x = 1,602.18 to 1,604.02
ahb_htrans[1:0]       north  met4   x = 1,605.86 to 1,606.78
ahb_hwdata[31:0]      north  met4   x = 1,607.70 to 1,646.34
ahb_hwrite            north  met4   x = 1,647.26
scan_en               south  met4   x = 1,581.02
scan_in[7:0]          south  met4   x = 1,581.94 to 1,591.14
scan_out[7:0]         south  met4   x = 1,592.06 to 1,600.34
test_mode             south  met4   x = 1,602.18
====================  =====  =====  ========================================

The north pins share the stretch above the corridor with the clock and reset
pins, so the ranges of ``ahb_hrdata`` and the clock pins interleave. No met4
pin lies on a reserved track. Every port other than the two clock ports meets
exactly one buffer inside the block.

Reserved met4 tracks
--------------------

Every fourth met4 track, at x = 0.46 + 3.68k um, is kept free of block wire
for the chip's feedthroughs: 865 tracks. The eight SRAMs stand in four columns
that span y = 97.40 to 780.48 and 1,180.70 to 1,863.78 um and carry their own
met4, so 452 tracks (113 under each column) cannot carry a feedthrough from
edge to edge. The other 413 are free from the south edge to the north edge:

=====================  ======
x range (um)           Tracks
=====================  ======
0.46 to 596.62         163
1,016.14 to 1,115.50   28
1,535.02 to 1,652.78   33
2,072.30 to 2,167.98   27
2,587.50 to 3,179.98   162
=====================  ======

The macro columns start at x = 598.11, 1,116.99, 1,654.27 and 2,169.47 um and
are 416.54 um wide. Between the two macro rows (y = 780.48 to 1,180.70 um)
and above and below them, all 865 tracks are free of block wire. The rules
report on the routed block lists any block wire on a reserved track (none in
the release run).

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival of the port's clock, and stay
in nanoseconds at both grades of clk_core, so a faster grade leaves the block
less of each period:

=========================  ==========  ===============  ===============
Ports                      Clock       80 MHz           90 MHz
=========================  ==========  ===============  ===============
``fe_`` (west)             clk_core    8.1 of 12.5 ns   8.1 of 11.111 ns
``img_`` (east)            clk_core    5.6 of 12.5 ns   5.6 of 11.111 ns
``beam_`` (north, inputs)  clk_core    5.0 of 12.5 ns   5.0 of 11.111 ns
``ahb_`` (north)           hclk        11.0 of 20 ns    11.0 of 20 ns
scan ports, shift mode     both        20 of 40 ns      20 of 40 ns
=========================  ==========  ===============  ===============

The mean arrivals below are those that the sign-off measured on the release
1.5 layout, which both grades share. The count copies of ``u_ahb`` are
clocked earlier than the rest of hclk on purpose (Specification, Release
1.5), so hclk's mean came 0.032 ns earlier at ss than in release 1.4, and
clk_core's moved 0.015 ns earlier with its tree.

============================  ========  ========  ========
Clock arrival (ns)            ss        tt        ff
============================  ========  ========  ========
clk_core, mean                3.053     1.711     1.126
hclk, mean                    3.356     1.843     1.205
============================  ========  ========  ========

The worst port slacks, from an OpenSTA session on the release layout with the
sign-off's parasitics and each grade's functional constraints:

=====================  ===============  ===============  ===============
Ports                  80 MHz setup,    90 MHz setup,    hold, ff
                       ss (ns)          ss (ns)          (ns)
=====================  ===============  ===============  ===============
``fe_`` inputs         1.797            0.450            0.160
``fe_`` outputs        1.775            0.428            0.197
``beam_`` inputs       4.565            3.218            0.373
``img_ready``          2.690            1.343            0.156
``img_`` outputs       4.103            2.756            0.348
``ahb_`` inputs        2.018            2.018            0.122
``ahb_`` outputs       2.192            2.192            0.349
=====================  ===============  ===============  ===============

Corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Insertion and skew
of clk_core are given in the README from the project's clock report.

The clock trunks, from each clock pin to the last buffer level, run on met3
and met4 only; met1 and met2 of a trunk net lie only inside the cell whose
pin they reach (product rule 1). A trunk net is every clock net with a clock
buffer below it, through buffers, inverters and clock gates. The trunk wires
have the layers' default width and spacing (0.30 um on met3 and met4), as
every clock net has, and are driven by ``sky130_fd_sc_hd__clkbuf_16``
buffers. The routed block has 771 trunk nets with 82.5 mm of wire on met3 and
59.9 mm on met4.

The two clocks are asynchronous in functional mode; every crossing goes
through a synchronizer or is held by a handshake (Specification, Clocks,
resets and modes).

Shift mode
----------

In shift mode both clock ports are driven from the tester's one 25 MHz clock
(40 ns), ``test_mode`` is 1, which bypasses both reset synchronizers and
deselects the SRAMs, and ``scan_en`` is 1. Eight chains run from
``scan_in[k]`` to ``scan_out[k]``, seven of 1,321 flops and one of 1,322,
and every chain starts and ends at a clk_core flop beside its scan pins. The
two chains that hold the hclk flops pass from clk_core to hclk and back
through a lockup latch each way.
In functional mode ``test_mode`` and ``scan_en`` are held at 0 by the parent.

The capture cycles are clocked the same way, with both clock ports driven
from the tester's one clock, and the shift constraints time every path
between the two clock domains as within one clock. The skew between the
``clk_core`` and ``hclk`` pins of the block must therefore stay within
50 ps in shift and capture, the hold uncertainty of the shift constraints.
The two trees share no cell, so the constraints' OCV counts in full on
both, and the block's own hold figures between the domains are given with
that 50 ps already taken.

Power and IR drop
-----------------

At the bench's sustained workload (one photon a channel a cycle, all four
channels) the block takes 96.30 mW at 80 MHz and 102.06 mW at 90 MHz, at the
typical corner with extracted parasitics: 60.42 and 61.89 mW in the eight
SRAMs, 13.10 and 14.59 mW in the clock networks, 17.89 and 20.10 mW in the
registers and the rest in the logic. Both power goals of the 80 MHz product
(125 mW in all, 13.5 mW in the clock networks) are met. Each SRAM is counted at its
typical view's power at the workload plus 6.0 mW that the limits add to each
SRAM, which is above the specification's 6 mW at full activity. The static
IR drop at that power is 0.042% of 1.8 V at 80 MHz and 0.048% at 90 MHz on
the worst rail, with every met5 supply pin taken as a feed. The chip's own
feed points and grid add to this drop, and the 2% limit is shared between
the block and the chip.

Estimates from the typical-only SRAM view
-----------------------------------------

The SRAM has a timing view at tt_025C_1v80 only. The sign-off times it at
every corner from that view with twice the cells' derate (10%), so every path
to or from an SRAM pin, the SRAM share of the power and the SRAM currents in
the IR-drop analysis are estimates.

Release 1.5
-----------

Release 1.5 has release 1.4's netlist, function, ports, pins, pin order,
outline, supplies and grades. It is laid out anew with 9 hold buffers in
place of 3,178, so every view is renewed. The count copies of ``u_ahb``,
which the status registers read in hclk, are clocked about 0.3 ns earlier at
ss than the rest of hclk, so hclk's skew at its port registers is 0.337 ns
at ss against 0.169 ns, within its 0.6 ns limit. In shift and capture the
tester must keep the two clock pins within 50 ps of each other (Shift
mode).

Release 1.4
-----------

Release 1.4 has release 1.3's function, ports, pins, pin order, outline and
supplies; the floorplan holds release 1.3's die, so every pin is where it
was. It is laid out anew to the 90 MHz grade, so every view is renewed, and
the hand-off carries the functional constraints of both grades. hclk's tree
is new and reaches the registers about 1 ns earlier at ss; a parent that
balances its own hclk registers to the block's takes the new mean arrivals
above.

Release 1.3
-----------

Release 1.3 has release 1.2's function, ports, pins, pin order, outline and
supplies; it is laid out anew, so every view is renewed. Each SRAM port's
clock now passes a clock gate, and 34 more gates clock register groups that
load rarely, all opened by ``scan_en`` or ``test_mode`` in shift mode.
The registers at the west ports stand beside their pins, and the scan chains
start and end beside the south scan pins. A parent that relies on release
1.2's figures takes the new clock arrivals, port arcs and power below.

Release 1.2
-----------

Release 1.2 changes when ``fe_laser_trig`` and ``fe_det_gate`` take a new
line's pattern entry: two cycles after the line marker's capture, and the
entry is kept for the line (Interface, Triggers and gates). A parent that
relies on release 1.1's timing of those outputs must follow the new one. The
port list, pins, pin order, outline, supplies and clock tree are those of
release 1.1, and the sign-off's frozen check compares them with release
1.1's database. The timing views, netlists, SPEF and GDS are renewed; port
arcs moved by the new logic behind the trigger and gate registers and by the
changed wiring, not by any change at the pins.

Sign-off
--------

At release 1.5 the block is signed off at both grades: the sign-off command
passed on the release run for the 80 MHz product with its power goals
(SIGNOFF PASS, 30 checks) and for the 90 MHz grade (SIGNOFF PASS, 29
checks), and again with the release bars for each (``signoff run
--release``). The project's rules report, clock, scan-shift and
four-state checks passed on release 1.5, and no block wire lies on a
reserved track. Releases 1.0 to 1.4 are rebuilt from their own commits
(README, Releases).
The estimates above (IR drop with ideal feeds, the SRAM's typical-only view)
stand as stated.
