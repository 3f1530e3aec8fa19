Integration notes
=================

``mallet_pie`` is handed to chip integration as one hardened block in
sky130hd, with clk_core at 80 MHz in the product and at 90 MHz in a faster
speed grade of the same layout. These notes describe release 1.6, commit
f9e799e, as its release run built it (Release 1.6 run record). Every figure
below comes from that run's build, either from its reports or from the
OpenSTA sessions on its sign-off database that are given in Measurement
sessions, and the source is named with each.

Hand-off views
--------------

``make signoff`` builds the layout from a clean checkout and signs it off at
both grades, and ``make handoff`` then builds the views into
``build/handoff``. The release was built with ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` followed by ``make handoff``. Runs repeat exactly at
a fixed thread count, and 8 is the Makefile's default. ``make handoff`` takes
the final database, netlist, abstract and GDS from ``build/final`` and the
parasitics of the 90 MHz sign-off run, the grade that the layout is built to.
It stops with a list of what is missing if either sign-off run or the GDS is
absent, and it stops unless both sign-off reports judged this DEF with their
own constraints and both extractions are the same. None of the views is
committed. ``build/handoff/MANIFEST.rst`` lists each file with its size and
SHA-256.

=================================  ===========================================
File                               Contents
=================================  ===========================================
``mallet_pie.gds``                 layout, with the cells' and the SRAMs' own
                                   GDS merged
``mallet_pie.lef``                 abstract: outline, pins, obstructions
``mallet_pie_<corner>.lib``        timing view at ss_100C_1v60, tt_025C_1v80
                                   and ff_n40C_1v95, functional mode, written
                                   from the 90 MHz constraints
``mallet_pie.v``                   routed netlist without fill, decap or taps
``mallet_pie_lvs.v``               power-aware netlist of every placed
                                   instance, for LVS
``mallet_pie_<corner>.spef``       parasitics of the sign-off extraction at
                                   each corner
``mallet_pie_func_80.sdc``,        functional constraints at 80 MHz and at
``mallet_pie_func_90.sdc``         90 MHz as written from the final database
``mallet_pie_shift.sdc``           shift constraints, the same at both grades
``rules_report.py``,               the product rules script and its report on
``rules_report.txt``               the routed block
``readback_80.txt``,               the read-back of the views at each grade
``readback_90.txt``
=================================  ===========================================

Before the folder is complete the open tools read every view back, and each
grade is judged against its own sign-off run. The routed netlist with its
SPEF is timed at ss and ff under the grade's functional constraints and under
the shift constraints. The LEF and each Liberty view are linked in a parent
netlist that instantiates the block, and each port arc of a view (setup and
hold at inputs, clock to output at outputs) is compared with flat timing of
the netlist and SPEF at that corner. The table gives the read-back of the
release run at each grade.

=========================================  ==================  ==============  ==============
Read-back check                            Tolerance           80 MHz          90 MHz
=========================================  ==================  ==============  ==============
worst setup and hold, func and shift at    10 ps               1.7 ps          1.7 ps
ss and ff, against the sign-off's
port arcs of the views against flat        15 ps or 0.25% of   9.4 ps          9.4 ps
timing, 608 arcs a corner                  the arc
signal ports of the abstract, the views    all agree           310 of 310      310 of 310
and the netlist
open supply pins of the power-aware        none                0               0
netlist
GDS top cell and macros                    as the abstract     8 SRAMs, 312    the same
                                                               port labels
rules report                               clean               PASSED          PASSED
=========================================  ==================  ==============  ==============

The largest slack difference is a setup figure in shift mode at ff, on
``ahb_hrdata[21]``. The largest arc difference, at ss on ``ahb_hrdata[1]``,
comes from the views' tables, which hold three input slews
(``readback_80.txt`` and ``readback_90.txt`` of the release run).

The port budgets are the same in nanoseconds at both grades, so one set of
timing views serves both. Only the minimum period of clk_core in a view
depends on the grade. It is the period less the worst internal slack, which
includes the setup uncertainty of 3% of the period, so the handed-off views,
written at 90 MHz, give a minimum period 42 ps shorter than views written at
80 MHz would.

The timing views cover functional mode only. Their setup and hold arcs
include the block's 5% on-chip-variation derate, and their clock-to-output
arcs carry none, so the parent puts its own derate on the block's delay arcs
but not on its checks. The read-back times the views with that derate set
in the parent.

Outline and supplies
--------------------

The origin is the lower left corner of the die. The die is 3,181.36 x
1,988.32 um (6,325,562 um2, 1.6000:1), and the core 3,172.16 x 1,977.44 um,
starting at (4.60, 5.44). The floorplan holds this die from release 1.3 on,
so the pins stand where release 1.3 put them.

The supplies are VDD (1.8 V) and VSS. Their pins, as the release build's
abstract and DEF give them, are the block's met5 straps,
which run east to west across the core (x = 4.60 to 3,176.76 um), 40 of VDD
and 38 of VSS. Most are 1.6 um wide on a 54.4 um pitch for each net, VDD from
y = 19.04 um and VSS from y = 46.24 um (centres). Straps 1.74 um wide lie
over the SRAM supply stripes, VDD at y = 103.03, 774.87, 1,186.33 and
1,858.17 um and VSS at 99.63, 778.27, 1,182.93 and 1,861.57 um. A parent
grid joins them on met5, with straps at the same y that lie over them or
reach their ends, 4.6 um inside the west and east edges. The block uses
met1 to met4 for signals and met4 and met5 for its grid, so a parent routes
over it only on met5 and on the reserved met4 tracks.

Pins
----

Pin centres are given, from the release build's abstract. Pins on the west
and east edges are met3 rectangles 1.0 um deep and 0.3 um wide, on a pitch
of 1.36 um. Pins on the north and south edges are met4 rectangles 0.3 um
wide and 1.0 um deep, on a pitch of 0.92 um that skips the reserved tracks.
The bits of every bus ascend from index 0 at the lowest y or x.

====================  =====  =====  ========================================
Ports                 Edge   Layer  Position (um)
====================  =====  =====  ========================================
fe_det_gate[3:0]      west   met3   y = 903.38 to 907.46
fe_laser_trig[3:0]    west   met3   y = 908.82 to 912.90
fe_photon_time[95:0]  west   met3   y = 914.26 to 1,043.46
fe_photon_valid[3:0]  west   met3   y = 1,044.82 to 1,048.90
fe_sync_time[23:0]    west   met3   y = 1,050.26 to 1,081.54
fe_sync_valid         west   met3   y = 1,082.90
img_data[63:0]        east   met3   y = 948.26 to 1,033.94
img_last              east   met3   y = 1,035.30
img_ready             east   met3   y = 1,036.66
img_valid             east   met3   y = 1,038.02
beam_line             north  met4   x = 299.46
beam_pixel            north  met4   x = 300.38
ahb_haddr[11:0]       north  met4   x = 1,534.10 to 1,547.90
ahb_hrdata[31:0]      north  met4   x = 1,548.82 to 1,592.06
hclk                  north  met4   x = 1,587.46
hresetn               north  met4   x = 1,588.38
clk_core              north  met4   x = 1,589.30
core_rst_n            north  met4   x = 1,591.14
ahb_hready            north  met4   x = 1,592.98
ahb_hreadyout         north  met4   x = 1,594.82
ahb_hresp             north  met4   x = 1,595.74
ahb_hsel              north  met4   x = 1,596.66
ahb_hsize[2:0]        north  met4   x = 1,598.50 to 1,600.34
ahb_htrans[1:0]       north  met4   x = 1,602.18 to 1,603.10
ahb_hwdata[31:0]      north  met4   x = 1,604.02 to 1,642.66
ahb_hwrite            north  met4   x = 1,643.58
scan_en               south  met4   x = 1,578.26
scan_in[7:0]          south  met4   x = 1,580.10 to 1,588.38
scan_out[7:0]         south  met4   x = 1,589.30 to 1,598.50
test_mode             south  met4   x = 1,599.42
====================  =====  =====  ========================================

The AHB pins share the stretch above the corridor with the clock and reset
pins, which stand between ``ahb_hrdata[30]`` (1,585.62 um) and
``ahb_hrdata[31]`` (1,592.06 um). No met4 pin lies on a
reserved track. Every port but ``ahb_htrans[0]`` meets exactly one buffer
inside the block, which on ``clk_core`` and ``hclk`` is the root of the
clock trunk. ``ahb_htrans[0]`` has no load, because the slave takes SEQ and
NONSEQ transfers alike.

Reserved met4 tracks
--------------------

Every fourth met4 track, at x = 0.46 + 3.68k um, is kept free of block wire
for the chip's feedthroughs, 865 tracks in all. The eight SRAMs stand in four
columns that span y = 97.40 to 780.50 and 1,180.70 to 1,863.80 um and carry
their own met4, so 452 tracks (113 under each column) cannot carry a
feedthrough from edge to edge. The other 413 are free from the south edge to
the north edge, as the macro placement of the release build gives them.

=====================  ======
x range (um)           Tracks
=====================  ======
0.46 to 596.62         163
1,016.14 to 1,111.82   27
1,531.34 to 1,649.10   33
2,068.62 to 2,164.30   27
2,583.82 to 3,179.98   163
=====================  ======

The macro columns start at x = 598.11, 1,113.31, 1,650.59 and 2,165.79 um
and are 416.54 um wide. Between the two macro rows (y = 780.50 to
1,180.70 um) and above and below them, all 865 tracks are free of block
wire. The rules report on the routed block lists any block wire on a
reserved track, and found none in the release run.

Clocks
------

clk_core and hclk are asynchronous in functional mode, and every crossing
goes through a synchronizer or is held by a handshake (Specification, Clocks,
resets and modes). Each clock has its own tree from its pin, and the two
trees share no cell.

The tables give each clock's arrival at the clock pins of its tree from the
clock pin at 0 ns, on the sign-off's parasitics with the constraints' 5%
on-chip-variation derate. The sinks are every register and latch clock pin,
and on clk_core also the 16 SRAM clock pins. The insertion delay is the
latest late arrival, and the skew is the spread of the late or of the early
arrivals. The port budgets count from the mean arrival, which is the mean
over the clock's registers of the midpoint between early and late arrival,
with SRAMs and clock gates left out, as the sign-off's clocks check takes
it. The port registers are those on paths from or to the ports, 226 of
clk_core and 2,071 of hclk (the sign-off's clocks check). The sign-off holds
the largest distance of a port register from the mean to 0.5 ns on clk_core
and to 0.6 ns on hclk. In both tables the mean over every register and that
distance are the sign-off's clocks check of the 80 MHz run
(``clock_arrival`` figures and ``port_skew`` items of its report), which the
session of Measurement sessions repeats to the digits shown. The mean at the
port registers is the session's, over the same port registers.

clk_core has 9,033 register and latch clock pins and 16 SRAM clock pins
(the project's clock report in the release run). The insertion and skew rows are those of the project's clock report in the
release run (``make checks``), and the session of Measurement sessions gives
the same figures at every corner.

=============================================  ========  ========  ========
clk_core (ns)                                  ss        tt        ff
=============================================  ========  ========  ========
earliest late arrival                          3.014     1.687     1.092
latest late arrival (insertion delay)          3.371     1.881     1.232
skew of late arrivals                          0.357     0.195     0.140
skew of early arrivals                         0.323     0.176     0.127
earliest and latest early arrival              2.727,    1.526,    0.988,
                                               3.050     1.702     1.115
mean arrival, every register                   3.043     1.704     1.121
mean arrival, port registers                   3.025     1.710     1.126
largest distance of a port register from       0.073     0.032     0.025
the mean
=============================================  ========  ========  ========

The specification holds clk_core to 3.5 ns of insertion delay and 0.6 ns of
skew at every corner. At ss the latest sink is
``u_drain.word_gen[3].word_q[16]`` and the earliest
``u_xtalk.lane_gen[5].lane_unit.product[12]``. At tt and ff the earliest
sink is an SRAM clock pin, ``g_bank[5].u_bank.u_sram.u_macro/clk0``. The
latest SRAM clock pin is ``g_bank[3].u_bank.u_sram.u_macro/clk1`` at
3.235 ns (the clock report).

hclk has 2,082 register clock pins and 2 lockup latches (session of
Measurement sessions). No project check
measures its whole tree, so the arrival and skew rows come from the session
of Measurement sessions.

=============================================  ==============  ==============  ==============
hclk (ns)                                      ss              tt              ff
=============================================  ==============  ==============  ==============
earliest late arrival                          3.328           1.825           1.194
latest late arrival (insertion delay)          4.011           2.212           1.437
skew of late arrivals                          0.683           0.387           0.243
skew of early arrivals                         0.618           0.350           0.220
earliest and latest early arrival              3.011, 3.629    1.651, 2.001    1.080, 1.300
late arrivals of the 256 count copies          3.328 to 3.351  1.825 to 1.840  1.194 to 1.206
late arrivals of the other 1,828 sinks         3.740 to 4.011  2.029 to 2.212  1.325 to 1.437
mean arrival, every register                   3.617           1.984           1.296
mean arrival, port registers                   3.617           1.983           1.296
largest distance of a port register from       0.447           0.246           0.159
the mean
=============================================  ==============  ==============  ==============

The count copies of ``u_ahb`` (``u_ahb.count_copy``), which capture the
status snapshot from clk_core in shift mode, keep their own branch arrival
and are clocked earlier than the rest of hclk on purpose (Specification,
Clock trees). They are the earliest hclk sinks and the port registers
farthest from the mean. The latest sink is ``u_ahb.coef_gen[9].word_q[24]``
at ss and ``u_ahb.coef_gen[9].word_q[11]`` at tt and ff. The specification
sets no insertion or skew limit of its own for hclk. Note that its latest
arrival at ss, 4.011 ns, lies 0.511 ns beyond the 3.5 ns that clk_core is
held to, and that its skew of late arrivals at ss, 0.683 ns, exceeds
clk_core's 0.6 ns by 83 ps. The port skew, which the sign-off does hold, is
0.447 ns against 0.6 ns.

The mean arrival over every register is the origin of the port budgets. The
hand-off constraints name it as one register's clock pin
(``-reference_pin``), the register whose largest distance from the mean over
the three corners is the least. This is
``u_xtalk.lane_gen[1].lane_unit.low_high_q[11]`` for clk_core, at 3.041,
1.704 and 1.121 ns at ss, tt and ff (midway between early and late), so the
budgets count from within 2 ps of the mean, and
``u_ahb.coef_gen[0].word_q[6]`` for hclk, at 3.618, 1.989 and 1.294 ns,
within 5 ps (hand-off constraints, and sessions of Measurement sessions). A
parent that balances its own registers to the block's takes the mean
arrivals above.

The clock trunks, from each clock pin to the last buffer level, run on met3
and met4 only, and met1 and met2 of a trunk net lie only inside the cell whose
pin they reach (product rule 1). A trunk net is every clock net with a clock
buffer below it, through buffers, inverters and clock gates. The trunk wires
have the layers' default width and spacing (0.30 um on met3 and met4), as
every clock net has, and are driven by ``sky130_fd_sc_hd__clkbuf_16``
buffers. The routed block has 893 trunk nets with 105.4 mm of wire on met3
and 68.5 mm on met4 (rules report of the release run).

Timing at the boundary
----------------------

A budget is the time that the parent and the chip take outside the block, the
constraints' maximum input or output delay, counted from the mean arrival of
the port's clock. The minimum delay is 0 at every port. Inputs are driven by
``sky130_fd_sc_hd__buf_4`` and outputs load 10 fF. The budgets stay in
nanoseconds at both grades, so the faster grade leaves the block less of
each period.

=========================  ========  =================  =================  ==============
Ports                      Clock     func, 80 MHz       func, 90 MHz       shift
=========================  ========  =================  =================  ==============
``fe_`` (west)             clk_core  8.1 of 12.5 ns     8.1 of 11.111 ns   20 of 40 ns
``img_`` (east)            clk_core  5.6 of 12.5 ns     5.6 of 11.111 ns   20 of 40 ns
``beam_`` (north, inputs)  clk_core  5.0 of 12.5 ns     5.0 of 11.111 ns   20 of 40 ns
``ahb_`` (north)           hclk      11.0 of 20 ns      11.0 of 20 ns      20 of 40 ns
``scan_in``, ``scan_out``  clk_core  6.25 of 12.5 ns    6.25 of 11.111 ns  20 of 40 ns
(south)
``core_rst_n``             none      at most 6.25 ns    at most 5.556 ns   at most 20 ns
``hresetn``                none      at most 10 ns      at most 10 ns      at most 20 ns
``test_mode``,             none      held at 0          held at 0          held at 1
``scan_en``
=========================  ========  =================  =================  ==============

Both resets are asynchronous at the pins. Each is bounded from its pin to
the registers by a maximum delay that ignores the clock arrivals, and has no
hold check. ``test_mode`` and ``scan_en`` are held by case analysis, so
they are not timed.

The slave needs no interconnect of its own after ``hresetn``. Its
``ahb_hreadyout`` is low from two hclk edges after ``hresetn`` falls to four
edges after it rises. A transfer whose address phase completes at one of the
first four edges after the rise, with ``ahb_hready`` high from a default or
other slave, is held and answered in its data phase after three or four wait
states, OKAY or ERROR as any other (Interface, Resets). An address phase from
the fifth edge on is taken as usual. A transfer presented while ``hresetn`` is
low, after the first edge of the fall, is not carried out and ends OKAY with
read data 0 once the slave wakes, which no AHB-Lite master, reset with the
bus, asks for.

The worst port slacks of release 1.6 come from the OpenSTA sessions of
Measurement sessions, with setup at ss and hold at ff. Hold is the same at
both grades and in both modes. Each figure is the least slack over every path
from an input or to an output of the row, and each equals the worst of that
row's ports in the sign-off's own path lists of the release run.

=====================  ==========  ==========  ==========  ==========
Ports                  Setup,      Setup,      Setup,      Hold, ff
                       80 MHz      90 MHz      shift       (ns)
                       (ns)        (ns)        (ns)
=====================  ==========  ==========  ==========  ==========
``fe_`` inputs         2.338       0.991       17.113      0.152
``fe_`` outputs        2.047       0.700       16.822      0.252
``beam_`` inputs       4.981       3.634       16.656      0.271
``img_ready``          2.516       1.168       14.791      0.200
``img_`` outputs       4.383       3.035       16.658      0.380
``ahb_`` inputs        2.018       2.018       12.418      0.005
``ahb_`` outputs       1.884       1.884       12.284      0.372
``scan_in``            4.374       3.027       17.299      0.043
``scan_out``           4.400       3.053       17.325      0.329
=====================  ==========  ==========  ==========  ==========

The west outputs at 90 MHz are the tightest ports for setup, with 0.700 ns
at ``fe_det_gate[0]``, and at 80 MHz the AHB outputs, with 1.884 ns at
``ahb_hrdata[31]``. The AHB inputs are the tightest for hold, with 0.005 ns
from ``ahb_hwrite`` into ``u_ahb.early_write``, which is the block's worst
hold in both modes (the sign-off's ``hold`` items at ff).

Measurement sessions
--------------------

No check of ``make signoff`` makes the hclk arrivals or the port slacks, so
they were measured outside it, in OpenSTA sessions on the release build's
80 MHz sign-off database and parasitics, one for each corner and set of
constraints, which ``scripts/integration_figures.tcl`` runs. Each session
reads, in this order (paths in the release build's folder)::

  openroad -no_init -no_splash -threads 2
  read_liberty sky130_fd_sc_hd__CORNER.lib       (the kit's, at the corner)
  read_liberty sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
  read_db   build/signoff/mallet_pie/layout/final.odb
  read_spef build/signoff/mallet_pie/parasitics/CORNER.spef
  set ::clock_tree_built 1
  read_sdc  constraints/mallet_pie_grade_80.sdc  (or _90.sdc)
  read_sdc  constraints/mallet_pie_func.sdc      (or mallet_pie_shift.sdc alone)
  set_propagated_clock [all_clocks]
  read_spef build/signoff/mallet_pie/parasitics/CORNER.spef

The SPEF is read again after the constraints, as the sign-off does, because
a load that the constraints set after the first read is timed wrongly until
then. The clock sinks are found by following each clock pin's net through
buffers, inverters and clock gates, as the project's clock report does, and
each sink's late and early arrival is the pin's ``arrival_max`` and
``arrival_min`` of its active edge. The mean is ``mean_clock_arrival`` from
the sign-off's ``/opt/signoff/sdc.tcl``, which the constraints source.
The port registers are found as the sign-off's clocks check takes them,
from the paths from the inputs and to the outputs.
The port slacks are the least slack of ``find_timing_paths`` from each input
group or to each output group, for setup at ss and for hold at ff.

Seven sessions were run: ss, tt and ff under the 80 MHz constraints, ss and
ff under the 90 MHz constraints, and ss and ff under the shift constraints.
The ff session under the shift constraints also gave the worst hold between
the clocks, from ``find_timing_paths -from`` one clock ``-to`` the other.
Their clk_core figures equal the project's clock report at every corner
(3.371 and 0.357 ns at ss), their hclk means and port-register distances
equal the sign-off's clocks check, and each session's worst setup and hold
equal the sign-off's at that corner and mode (setup +1.616, +0.268 and
+11.322 ns at ss, hold +0.005 ns at ff). A second pair of sessions, at ss
and ff under the shift constraints, lifted the case on ``scan_en``
(``unset_case_analysis``), gave the pin an input delay of 0 from clk_core
and took the worst setup and hold from it with ``find_timing_paths -from``.
The hold slack at ss was -1.94 ns into clk_core flops and +0.99 ns into hclk
flops, and the setup slack +28.17 ns (clk_core), which give the window
above. A last session at ss under the 80 MHz functional constraints listed
every endpoint from one clock into the other with ``find_timing_paths`` and
found no clock gate's enable among them. The reference pins of Clocks are
those that the hand-off constraints name, the same in both grades'
functional constraints and in the shift constraints, and the three sessions
under the 80 MHz constraints timed them (``FIGURES_REFERENCE_SDC``). The
same ten sessions on trial n6 (Release 1.6 run record, Trials), whose final
DEF is the release build's byte for byte, gave the same figures to the
digits printed. ``make integration-figures`` runs them on a build's own 80
MHz sign-off. A later release must repeat these sessions on its own build.

Shift mode
----------

The block is tested by full scan on eight chains. Every flop is on one of
them, and chain *k* runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 3
holds 1,390 flops and the other seven 1,389 each (the scan shift check of
the release run, which shifted a 200-bit pattern through the whole length
of every chain intact). Every chain starts
and ends at a clk_core flop beside its scan pins. Chains 1 and 3 hold the
hclk flops and pass from clk_core to hclk and back through a lockup latch
each way, and no chain ends on a synchronizer's first stage.

=========================  ===========  =========  ==========================================
Step                       test_mode    scan_en    Clocks and other inputs
=========================  ===========  =========  ==========================================
shift (load and unload)    1            1          both clock ports from the tester's one
                                                   25 MHz clock, 1,390 cycles for the longest
                                                   chain, both resets held released
capture                    1            0          one pulse of the same clock on both
                                                   ports, both resets held released,
                                                   functional inputs within their 20 ns
                                                   shift budgets
functional operation       0            0          clk_core and hclk from their own sources
=========================  ===========  =========  ==========================================

``test_mode`` bypasses both reset synchronizers, so each reset reaches its
registers straight from its pin, and it deselects both ports of every SRAM
and opens their clock gates. ``scan_en`` opens every register clock gate and
selects the chains. In functional mode the parent holds ``test_mode`` and
``scan_en`` at 0. In the netlist each ``scan_out[k]`` is driven by the last
flop of its chain in every mode, so it toggles in functional operation too.

The capture cycles have no constraints of their own. The shift constraints
hold ``scan_en`` at 1, but every flop's functional D input is still timed
under them, as its scan input is, so they time every path that a capture
cycle uses, within and between the two trees, at 40 ns with both clocks from
one source. The case also holds every clock gate open, so the gates' enables
are timed only by the functional constraints, at the functional periods
within each clock. No gate enable is reached from the other clock (a session
under the 80 MHz functional constraints found none among the 1,757 endpoints
from hclk into clk_core and the 266 the other way). The shift constraints
take 50 ps of hold uncertainty, and the two trees share no cell, so the
constraints' on-chip variation counts in full on both. The tester must
therefore drive ``clk_core`` and ``hclk`` from its one clock with at most 50
ps of skew between the two pins at the block, in shift and in capture. The
50 ps is the whole hold uncertainty of the shift constraints, so any jitter
between the two pins counts in it. With the 50 ps already taken, the worst
hold between the domains under the shift constraints is +0.044 ns at ff,
from the snapshot bit ``u_status.snap_data[92]`` (clk_core) into the D input
of the count copy ``u_ahb.count_copy[92]``, and +0.237 ns from hclk into
clk_core, from ``u_ahb.window_gen[5].word_q[21]`` into the D input of
``u_config.channel_gen[1].window_q[53]`` (ff session under the shift
constraints). The worst hold of the mode, +0.005 ns at ff, lies at an input,
from ``ahb_hwrite`` into ``u_ahb.early_write``. Between registers it is
+0.057 ns within clk_core, from ``u_status.counter_gen[1].count_q[12]`` to
``u_status.snap_data[44]``, and +0.060 ns within hclk, on the scan hop from
``u_ahb.coef_gen[29].word_q[23]`` to ``u_ahb.coef_gen[26].word_q[23]``.

Because ``scan_en`` and ``test_mode`` are held by case analysis, their own
delay to the flops is not timed by the block's constraints. Timed apart
under the shift constraints, with the case on ``scan_en`` lifted and the pin
given an input delay of 0 from the tester's clock, ``scan_en`` reaches the
scan flops from 0.94 to 13.11 ns after its pin at ss (0.34 to 4.55 ns at ff).
A change of ``scan_en`` must therefore reach the pin between 2.0 ns and
28.1 ns after a rising edge of the tester's clock at the block, which holds
at ss and ff in both trees (second pair of sessions in Measurement
sessions). ``test_mode`` stays at 1 through shift and capture. No capture
cycle has been simulated with both domains (Release 1.5 run record, What
failed or went unchecked).

Power and IR drop
-----------------

The figures are the sign-off's power and IR checks of the release run, one
for each grade's configuration.

===========================================  ==================  ==================
Figure                                       80 MHz              90 MHz
===========================================  ==================  ==================
power at the workload                        96.73 mW            102.52 mW
eight SRAMs                                  60.42 mW            61.89 mW
clock networks                               13.343 mW           14.843 mW
registers                                    18.00 mW            20.21 mW
other logic                                  4.97 mW             5.57 mW
static IR drop, VDD                          0.041% (0.74 mV)    0.046% (0.83 mV)
static IR drop, VSS                          0.030% (0.53 mV)    0.033% (0.60 mV)
===========================================  ==================  ==================

The power is that of the bench's workload run (one photon a channel a cycle
on all four channels) in functional mode at tt_025C_1v80 with the extracted
parasitics, with clk_core at 12.5 ns or 11.111 ns by configuration and hclk
at 20 ns. Its activity comes from a run without cell delays, so glitch power
is left out. Both power goals of the 80 MHz product (125 mW in all, 13.5 mW
in the clock networks) are met, the clock networks' by 0.157 mW (the goals
check of the 80 MHz run). Each SRAM is counted at its typical view's
power at the workload plus 6.0 mW that the limits add to each SRAM (7.55 mW
a macro at 80 MHz). The partition's targets take 6 mW as an SRAM's power at
full activity, so adding it to the view's own power makes the SRAM share of
the power and of the IR drop bounds. The figures as a whole are not bounds,
since glitch power is left out and the feeds are ideal.

The IR drop is static, at that power, with every met5 supply pin taken as an
ideal feed (40 VDD and 38 VSS straps). The chip's own feed points and grid
add to this drop, and the specification's 2% for each rail is shared between
the block and the chip.

Estimates from the typical-only SRAM view
-----------------------------------------

The SRAM has a timing view at tt_025C_1v80 only. The sign-off times it at
every corner from that view with twice the cells' derate (10%), so every path
to or from an SRAM pin at ss and ff is an estimate. The power is taken at
tt, the view's own corner, and the 6 mW added to each SRAM makes the SRAM
share of the power and the SRAM currents in the IR-drop analysis bounds
rather than estimates. The IR drop also rests on ideal feeds at the met5
pins, as stated above.

Sign-off
--------

Release 1.6 is signed off at both grades. On the release run the sign-off
command passed for the 80 MHz product with its power goals (SIGNOFF PASS, 29
checks) and for the 90 MHz grade (SIGNOFF PASS, 28 checks), and the release
bars passed for each (``signoff run --release``, 31 and 30 checks, the
comparison with the locked limits included). In the first two runs that
comparison did not apply, because the build found no lock file beside it.
The project's rules
report, clock report, scan shift and four-state checks passed, and the
views were read back at both grades (Release 1.6 run record). The figures
of Measurement sessions are not part of any sign-off check.

Changes by release
------------------

Each release renews every view. The table gives what a parent must change
from the release before.

=======  =========  ==================================================================
Release  Commit     What changed for a parent
=======  =========  ==================================================================
1.6      f9e799e    Release 1.5's ports, pins, outline, supplies, grades and
                    constraints, with new RTL in three units: a four-entry output FIFO
                    (Interface, Image stream), address phases held while the slave
                    wakes (Interface, Resets) and sync tracker fixes (Interface, Sync
                    tracker), laid out anew from synthesis with 27 hold buffers in
                    place of 7. hclk reaches its registers later (mean 3.617 ns in
                    place of 3.356 ns at ss, latest sink 4.011 ns in place of 3.745
                    ns), its port skew is 0.447 ns in place of 0.337 ns, and
                    clk_core's mean at ss is 3.043 ns in place of 3.053 ns. The
                    reference pins are new. The tightest port at 90 MHz is
                    ``fe_det_gate[0]`` (0.700 ns), and AHB input hold is 0.005 ns. The
                    chains hold up to 1,390 flops in place of 1,322, and ``scan_en``
                    must change 2.0 to 28.1 ns after the tester's edge in place of 2.3
                    to 28.0 ns.
1.5      c5e5684    Release 1.4's netlist, function, ports, pins, outline, supplies
                    and grades, laid out anew with 7 hold buffers in place of 3,178.
                    The hclk count-copy branch arrives earlier than the rest of hclk
                    (3.17 to 3.19 ns against 3.45 to 3.75 ns late at ss), so hclk's
                    mean at ss is 3.356 ns in place of 3.388 ns and its port skew
                    0.337 ns in place of 0.169 ns. clk_core's mean at ss is 3.053 ns
                    in place of 3.068 ns. The tester must keep the two clock pins
                    within 50 ps in shift and capture.
1.4      52c826a    Release 1.3's function, ports, pins, pin order, outline and
                    supplies, laid out anew to the 90 MHz grade. The hand-off carries
                    the functional constraints of both grades. hclk's tree is new and
                    reaches its registers about 1 ns earlier at ss (mean 3.388 ns in
                    place of 4.416 ns), so a parent that balances its hclk registers
                    to the block's takes the new means.
1.3      37b81b1    Release 1.2's function and ports on a new layout and a die of
                    3,181.36 x 1,988.32 um in place of 3,185.50 x 1,991.04 um, so
                    every pin moved, in the same order. Each SRAM port's clock passes
                    a clock gate, and 34 more gates clock register groups that load
                    rarely, all opened by ``scan_en`` or ``test_mode`` in shift mode.
                    The west port registers stand beside their pins, and the chains
                    start and end beside the scan pins. Clock arrivals, port arcs and
                    power are new.
1.2      cb47021    ``fe_laser_trig`` and ``fe_det_gate`` take a new line's pattern
                    entry two cycles after the line marker's capture and keep it for
                    the line (Interface, Triggers and gates). Ports, pins, outline,
                    supplies and clock tree are release 1.1's. Port arcs moved with
                    the new logic behind those registers and the changed wiring.
=======  =========  ==================================================================
