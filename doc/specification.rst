Mallet-PIE specification
========================

Mallet-PIE sorts the photons of a confocal microscope's four detector channels
by the laser pulse that excited them. It tracks the laser sync, assigns each
photon to one of four interleaved excitation sources, counts photons per pixel
in eight SRAM banks, corrects each pixel's counts for crosstalk when its line
ends, and streams the corrected lines to the host link. The block is one level,
``mallet_pie``, implemented flat in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, with clk_core at 80 MHz in the
product and at 90 MHz in a faster speed grade of the same layout.

This specification describes the design as built at release 1.6. The ports,
registers and the behaviour seen at them are in Interface, the unit boundaries
in Units, and the hand-off views and figures that chip integration uses in
the Integration notes. The targets are those of the Mallet-PIE partition
hand-off sheet, held in the sign-off limits. Each release's analysis, trials
and open points are in its run record, and Changes by release lists them.
Figures of the layout are from the release 1.6 run unless another run is
named.

Function
--------

A photon is tagged with the pixel and line that are current when it is
captured, windowed into one of four sources by its delay from the last sync,
and counted in the bank of its detector pair and source. When a line closes,
the drain reads its words, the correction multiplies each pixel's 64 counts by
the crosstalk matrices, and the stream sends the corrected pixels.

Accumulator
~~~~~~~~~~~

Bank b = 4k + s holds source s of detector pair k, so banks 0 to 3 (pair 0)
stand in the west pair of macro columns and banks 4 to 7 in the east pair. A
word holds the counts of channels 2k (bits 15:0) and 2k + 1 (bits 31:16). The
address is {half, pixel}. Each new line takes the other half, and the drain
reads a closed line from its half while the next line accumulates in the
other. Port 1 reads for accumulation and for the drain, and port 0 only
writes.

An update reads its word, registers the read data at once, and in the next
cycle takes the newest of the three writes that the SRAM had not captured
before the read, if one matches, adds the increments with saturation and
registers the result. In the first cycle of each pixel every bank gets an init
update, merged with that cycle's hits, which writes 0 plus the hits without a
read. An update that forwarding serves issues no read. Every word of a line
that the beam reached is therefore written, and the drain never clears a word.
The drain reads in every cycle without an accumulation read, which leaves it
spare reads to recover after an ``img_ready`` stall.

Correction
~~~~~~~~~~

The 64 products of a pixel are scheduled singly over ``LANES`` lanes (6 to 12,
one package parameter), ceil(64/LANES) cycles a pixel, and results that fall
in two cycles are merged before the shift. The schedule for each value is in
Interface. ``LANES`` was set at the first synthesis to come nearest 38,000
cells with scan, clock gates and every unit at full size, which gave 12
(the runs folder's Cells by unit, LANES).

Commit
~~~~~~

A commit sequencer in clk_core takes the request, waits for the next line
marker while acquisition runs (or goes ahead once the photon pipeline is empty
while stopped), loads the pattern table and skews at the marker's cycle 1 and
the windows at its cycle 3, and toggles the settings generation that each line
records. The correction takes the new coefficients between the last line of the
old generation and the first of the new, with its lanes empty, or at once when
no old line remains. The acknowledge follows.

Clocks, resets and modes
------------------------

==========  ===========================  ============================================
Clock       Period                       Contents
==========  ===========================  ============================================
clk_core    12.5 ns, 11.111 ns in the    pin registers, tracker, windowing, banks,
            90 MHz grade                 drain, correction, output, active settings,
                                         run state, counters
hclk        20 ns                        AHB-Lite slave, config registers, COUNT
                                         copies
==========  ===========================  ============================================

The clocks are asynchronous. Three four-phase handshakes cross them through
two-flop synchronizers: the commit (hclk to clk_core, where the config
registers are held by refusing writes until the core's busy level is seen
low), the run command (hclk to clk_core, whose data bit is held from request
to acknowledge) and the status snapshot (clk_core to hclk, whose data is held
from acknowledge until the request falls, in a register without reset).
Levels that only inform STATUS (run state, lock, core in reset, commit
needed) are synchronized on their own.

``core_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer. ``hresetn`` passes through two flops in both directions, so that
its assertion never changes an AHB address or write register outside its
timing window. In test_mode both synchronizers are bypassed.

==========  ===============================  ==========================================
Mode        Clocks                           Static inputs
==========  ===============================  ==========================================
func        clk_core 12.5 or 11.111 ns,      test_mode = 0, scan_en = 0
            hclk 20 ns
shift       both clock ports at 40 ns, from  test_mode = 1, scan_en = 1
            one tester clock
==========  ===============================  ==========================================

Speed grades
~~~~~~~~~~~~

One layout serves two grades of clk_core, each signed off by its own
configuration: ``signoff/mallet_pie.toml`` at 80 MHz with the product's
power goals, and ``signoff/mallet_pie_90.toml`` at 90 MHz, whose bench and
power workload run at 11.111 ns. The functional constraints are one set,
read after a grade file that sets ``core_period``.

==========  =========  ===========  ==========  ===========  ==============
Grade       clk_core   Setup        Crossing    core_rst_n   Port budgets
            period     uncertainty  bound       bound
==========  =========  ===========  ==========  ===========  ==============
80 MHz      12.5 ns    0.375 ns     12.5 ns     6.25 ns      in ns, the same
90 MHz      11.111 ns  0.333 ns     11.111 ns   5.556 ns     at both grades
==========  =========  ===========  ==========  ===========  ==============

Setup uncertainty is 3% of each period (0.6 ns for hclk and 1.2 ns in shift
mode), and hold uncertainty is 50 ps. Every path between clk_core and hclk
is bounded to one clk_core period and false for hold, because each level
that crosses enters a synchronizer and the settings and snapshot words are
held by their handshakes. Each reset is bounded to half a period of its own
clock (``hresetn`` 10 ns), since it reaches the logic only through its
synchronizer. Port budgets stay in nanoseconds, since the front end, host
link and fabric keep their timing, so the west ports keep about 2.7 ns of
the 90 MHz period after its 0.333 ns setup uncertainty (Integration notes,
Timing at the boundary).

The layout is built to the 90 MHz grade, and synthesis reads that grade's
constraints, so it builds the adders, compares and products for 11.111 ns and
the 80 MHz grade gets the same logic. Synthesis at 12.5 ns had left 59 of
21,691 endpoints up to 0.592 ns short of the 90 MHz period, all in logic
built for the slower clock (Release 1.4 run record, Analysis). Hold does not
depend on the grade, since the hold uncertainty and the false paths are the
same at both.

Pipeline
--------

The path from pin to SRAM write:

=====  ==============  ==========================================================
Cycle  Unit            Work
=====  ==============  ==========================================================
0      pin registers   timestamps, valids and markers captured beside the pins
1      photon_window   signed 24-bit delay from the last sync
2      photon_window   phase = slot x P + delay - skew
3      photon_window   one add or subtract of 4P, range check
4      photon_window   four window compares, source select
5      bank_request    pixel and line tag, one request a bank
6      bank_request    transfer register towards the far banks
7      accum_bank      the cycle-6 request register drives port 1, and the
                       SRAM's own input flops capture the address
8      accum_bank      read data after the falling edge, registered
9      accum_bank      increment and forward, a loop of one cycle
10     accum_bank      write register drives port 0
=====  ==============  ==========================================================

The last photon of a line is captured one cycle before the closing marker at
the latest, and the SRAM captures its write 10 cycles after the photon, 9 after
the marker, against the limit of 12.

Units
-----

The top module only instantiates and connects the units. Their ports and
the buses between them are in Units, and their cell counts in the runs
folder's Cells by unit.

=======================  =================  ========  ==========================================
Instance                 Module             Clock     Work
=======================  =================  ========  ==========================================
``u_core_reset``,        reset_sync         both      reset synchronizers
``u_ahb_reset``
``u_ahb``                ahb_regs           hclk      AHB-Lite slave, config registers, COUNT
                                                      copies, commit and run handshakes
``u_config``             config_shadow      clk_core  active settings, commit sequencer
``u_tracker``            sync_tracker       clk_core  sync pin registers, sequence tracking,
                                                      trigger and gate outputs
``g_window[c]``          photon_window      clk_core  photon pin registers, phase and windows,
                                                      one a channel
``u_lines``              line_control       clk_core  beam markers, pixel and line counters,
                                                      pattern entry
``u_requests``           bank_request       clk_core  tags and one request a bank
``g_bank[b]``            accum_bank         clk_core  read, forward, increment and write of one
                                                      SRAM, with its port clock gates
``u_drain``              drain              clk_core  reads closed lines, builds pixel items
``u_xtalk``              xtalk_control and  clk_core  the correction lanes and their schedule
                         xtalk_lane
``u_stream``             stream_out         clk_core  output entries and the image stream
``u_status``             status             clk_core  counters and the status snapshot
=======================  =================  ========  ==========================================

Floorplan and pins
------------------

The die is the outline that integration sees, and the floorplan holds it at
3,181.36 x 1,988.32 um (6,325,562 um2, 1.6000:1), release 1.3's, so that a new
netlist changes only the utilization and every pin stays where integration
has it. The die was sized so that macros, standard cells with scan, and taps
fill 45% of the core, and it is 1.6:1 to within one site in width. The core
keeps margins of ten sites at the west and east edges and two rows at the
south and north edges, so the core alone is slightly wider than 1.6:1.
Release 1.6 fills 45.2% of the core at the floorplan and 46.5% at the end.

The eight macros are turned a quarter and stand in two rows of four. Turned,
every met4 signal pin of the macro lies in one of two bands 1.06 um wide,
416.54 um apart, and each macro is placed at an x where both bands and their
access wires clear every reserved met4 track (product rule 3). Their met4
supply stripes then run east to west, and the grid lays a met5 strap over
each.

==========  ============================================================
Region      Contents
==========  ============================================================
west        ``fe_`` pin registers at mid height, tracker, windowing, bank
            requests, write side of the first macro column
pair 0      banks 0 and 1 in the south row, 2 and 3 in the north row, with
            their read channel between the two columns
corridor    write sides of the second and third macro columns, the clk_core
            trunk
pair 1      banks 4 to 7, with their read channel
east        write side of the last column, stream_out, ``img_`` pins at mid
            height
middle      between the rows: increment and forward stages, drain, lanes,
            AHB slave and config registers
==========  ============================================================

Within each pair the macros face their read pins across the read channel,
where the read registers stand under the pins (dout1 drives at most 27.56 fF).
The rows are mirrored so that port 1's address pins face the middle channel.
The floorplan script places each macro by these rules from its pin geometry,
read from the LEF. A soft blockage keeps global placement out of the
corridor, since logic packed there made global routing overflow at its
mouths, and the read channels stay open for the read registers.

========================  =====  =====  =====================================
Pins                      Edge   Layer  Position
========================  =====  =====  =====================================
``fe_``                   west   met3   mid height
``img_``                  east   met3   mid height
``ahb_``, clocks, resets  north  met4   above the corridor, between reserved
                                        tracks
``beam_``                 north  met4   above the west region
scan ports                south  met4   near the middle of the edge
========================  =====  =====  =====================================

The pin coordinates are in Integration notes, Pins. Every port but
``ahb_htrans[0]`` meets exactly one buffer inside the block, which on the two
clock ports is the trunk's root. ``ahb_htrans[0]`` has no load, because the
slave takes SEQ and NONSEQ transfers alike. Every register
that a west port reaches through buffers alone, or that drives a west port,
is moved beside its pin after global placement, into the nearest free padded
slot, and legalization settles the rest, so that the front end's 8.1 ns
budgets are spent outside the block. Fixed before global placement, these
registers had moved the placement enough to raise the clk_core insertion by
0.25 ns, to 3.55 ns, before trial t16 placed them after global placement
(Release 1.3 run record, Trials). In release 1.6 they stand at most 35.7 um
from their pins after placement (the floorplan check).

Power grid
----------

Power is on met4 and met5, with met1 followpins 0.48 um wide. Met4 straps
1.6 um wide run north to south, each centred between two reserved tracks. A
VDD and a VSS strap lie eight reserved periods (29.44 um) apart, and the pair
repeats every sixteen (58.88 um). Met5 straps 1.6 um wide run east to west on
a 54.4 um pitch for each net, VDD and VSS alternating every 27.2 um, and are
the block's supply pins. Over each turned macro's pair of supply stripes a
pair of met5 straps of the same nets and widths (1.74 um) is laid by one
command, and the regular straps keep clear of them by the met5 spacing. Every
macro supply stripe takes vias from its met5 strap.

Static drop is at most 2% of the supply on each rail at the workload's power,
with 6 mW for each SRAM, the partition's figure for an SRAM at full activity.
The sign-off adds the 6 mW to each SRAM's own typical power, so the SRAMs'
share of the drop that it reads is a bound. The drop as a whole is not,
since the activity leaves out glitch power and the feeds are ideal. The
release 1.6 run read 0.041% at 80 MHz and 0.046% at 90 MHz on the worst
rail, with every met5 supply pin taken as a feed, so the grid's pitch is
set by the reserved tracks and the macro stripes rather than by the drop.
The chip's own feeds add to this figure (Integration notes, Power and IR
drop).

Clock trees
-----------

clk_core reaches 9,033 register and latch clock pins and the 16 SRAM clock
pins (the clock report of the release 1.6 run). Its farthest sink is about
3.1 mm from the pin by the floorplan's geometry, so its trunk is placed
by the flow's own script, not by the tree builder, from
``sky130_fd_sc_hd__clkbuf_16`` buffers about one every 600 um, to keep
insertion delay under 3.5 ns and skew within 0.6 ns at every corner, which
bind at the slow corner.
hclk's trunk is placed the same way. The tree builder works only below the
taps and behind hclk's gates.

Structure
~~~~~~~~~

The clk_core pin is at the middle of the north edge, and the root stands
under it at the top of the corridor. The trunk runs down the corridor on met4
to the middle channel, where the branch buffers stand side by side, east and
west along the channel on met3, and up and down the read channels and the
west and east regions on met4.

===========  ==============================================================
Level        Rule
===========  ==============================================================
root         one ``clkbuf_16`` under the pin
branch       at most three hubs, and at most eight hubs and gates in all
hub          at most four taps, at its taps' centroid
tap          at most 160 sinks and 800 um across, at its sinks' centroid,
             one for each SRAM clock pin's gate
leaf         below a tap, by the tree builder (clusters of 40 sinks and
             200 um), sized as below
===========  ==============================================================

Every sink belongs to the column whose centre is nearest, and every register
is four trunk buffers below the pin. Taps of 800 um and leaf clusters of
200 um gave an insertion of 3.322 ns in trial t10, against trial t9's
3.353 ns with smaller ones (Release 1.3 run record, Trials). On release
1.0's layout the port and root took about 0.53 ns at ss, a branch 0.65 to
0.73 ns, a hub 0.34 to 0.58 ns, a tap 0.36 to 0.41 ns and a leaf 0.31 to
0.35 ns, and wire delay was under 0.07 ns in each stage (Release 1.1 run
record, Clock tree margin). No run record since gives the stages one by
one. The delay lies in the buffers driving the wires' capacitance, so the
trunk wires keep the layers' default width.

Trunks
~~~~~~

A trunk net is every clock net from a clock pin to a tap's input, with a
clock buffer below it through buffers, inverters and clock gates, so a net
into a gate that drives buffers counts, as the rules report counts it. The
flow's list of trunks decides the nets held to product rule 1 while routing
and repaired for antennas as trunks. Trunk nets keep to met3 and met4
(product rule 1). Like every clock net they keep the default width and
spacing (0.30 um on met3 and met4), because with double spacing a turn on
met4 cost the router more than one on met2 (Release 1.1 run record, Product
rule 1). Before detailed routing each
trunk pin gets a via stack from li1 to met3 over the pin, on tracks inside
the cell, and while the router works thin met1 and met2 fences stand on the
edges of every cell on a trunk net, so that a trunk rises to met3 inside the
cell whose pin it reaches. The ECO holds the trunk nets that keep their wires
while it routes the rest. Release 1.6 has 893 trunk nets with 105.4 mm of
wire on met3 and 68.5 mm on met4 (the rules report of the release 1.6 run,
Integration notes, Clocks).

Antenna repair treats the trunks apart, since they are under dont_touch from
the tree on. A trunk net whose end is a small delay cell or leaf is routed
again in the ECO, with a diode before its pins get via stacks, a trunk that
ends with met1 or met2 outside its cells is routed again alone between
fences, and the ECO's antenna repair frees the gates' output nets as it frees
the trunks.

Clock gates
~~~~~~~~~~~

Each SRAM port's clock passes a clock gate in ``accum_sram``, because the
SRAM view charges its clock power at every edge of each port's clock,
whether the port is selected or not. Port 1's gate opens in the cycles that
read. Port 0's gate opens in the cycles that write or read, because the read
port compares its address with port 0's registered state of the same cycle
to flag a read of the word being written. Both take ``test_mode`` as their
test enable, so the SRAM clocks run in every shift cycle while both ports
stay deselected. An SRAM port's gate stands beside its pin in the place of
a tap, below a hub.

Register groups of at least 16 bits whose load enable is off in more than
70% of the workload's cycles are clocked through a gate of their own (RTL
freeze lists them). These gates take ``scan_en`` as their test enable. The
flow places them as follows.

* Each clk_core gate moves to the centroid of the clock pins behind it, so
  that its tree is as shallow as a tap's. hclk's many small gates stay,
  since their trees are shallow already.
* A gate whose registers fit in two leaves of the size below stands in the
  place of a tap, since more leaves on a gate, which drives them more
  slowly than a tap buffer, made it the latest branch. Larger gates hang on
  the nearest branch that drives fewer than eight hubs and gates, level with
  the hubs, or on a branch of their own. Taking the nearest branch alone had
  loaded one with 11 pins and 0.46 pF, whose slew of 0.7 ns set the latest
  branch, and the limit came with trial u2 (Release 1.4 run record,
  Trials). It was six until release 1.6, whose placement then left gates
  on branches of their own with one or two loads, each a trunk run from the
  corridor's foot (Release 1.6 run record, Clock power). With eight the
  release draws 13.34 mW of clock power at 80 MHz against the goal of
  13.5 mW, where six gave 13.497 mW on the same RTL (trial n5, Release 1.6
  run record, Trials).
* Below a gate its registers are cut into taps as a column's are, and a
  gate of several taps drives them through a ``clkbuf_16`` beside it. A
  coefficient gate that drove its two taps itself took 0.93 ns at 0.66 ns of
  slew and gave the latest sink, 3.47 ns (trial u8, Release 1.4 run record,
  Trials).
* The leaves below a gate's taps are placed by the flow, one level of at
  most 20 registers and 150 um across each. The tree builder had given those
  sparse taps two levels, which set the delay that every other branch was
  padded to (Release 1.1 run record, Clock tree margin).
* A gate that the tree builder left without buffers, because it has few
  registers, gets a leaf at its registers' centroid. An hclk pattern gate
  that drove its eight registers over 193 um gave 152 ps at tt (trial u6,
  Release 1.4 run record, Trials).

The delay cells that balance a gated branch stand ahead of its gate, as a
tap's do, and switch in every cycle. Behind the gate their delay would
follow the load of the tree that they drive, and the balance did not settle
in trial. The short nets between them and an SRAM gate also came out on met1
and met2 outside the cells in one trial (Release 1.3 run record, Trials).

Leaves
~~~~~~

Every clock leaf, whether the tree builder or the flow placed it, is the
smallest of ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` whose slowest pin
stays within its aim at the slow corner on placement parasitics.

===============  ========  ===================================================
Leaf             Aim       Reason
===============  ========  ===================================================
free             0.20 ns   the 80 MHz clock power goal: 0.18 ns gave 13.75 mW
                           on the held die's 426 free leaves in release 1.4's
                           first run, and 0.20 ns gave 13.12 mW at a clock
                           slew of 137.3 ps at tt (trial w4, Release 1.4 run
                           record, Trials)
behind a gate    0.15 ns   a gated leaf draws power only while its gate is
                           open, and its routed wires came out longer than
                           placement estimated (144.8 ps at tt in trial t11,
                           Release 1.3 run record, Trials)
===============  ========  ===================================================

A ``clkbuf_16`` leaf whose slowest pin still misses its aim by more than 20%
is cut in two at the median of the wider side of its registers, each half
with a leaf of its own on the same input net, since 16 coefficient registers
on 476 um of one leaf's wire gave 141.7 ps at tt (trial u4, Release 1.4 run
record, Trials). Below a branch whose mean arrival at ss is over 3.25 ns the
tree's buffers go one size up, round by round, because the latest branch
sets the delay that every other branch is padded to. The clock slew at tt
is 126.5 ps in release 1.6, against the project's goal of 140 ps and the
limit of 150 ps.

hclk
~~~~

hclk's trunk is placed by the flow's script as clk_core's is. Its gates and taps are
cut into hubs of at most four and the hubs into branches of at most three,
below a root under the pin, and the registers that hclk reaches without a
gate hang on taps of their own. The tree builder had given hclk five levels
of small buffers from its pin to its gates, which set its mean arrival at
the port registers at 4.416 ns at ss in release 1.3, about 1.4 ns after
clk_core's, and took two hold buffers on each snapshot bit (Release 1.4 run record, Analysis). The
scripted trunk gave 3.374 ns in trial u8 (Release 1.4 run record,
Trials). hclk's gates are sized up as clk_core's are, and hclk
is balanced to clk_core's target at least.

One branch is left out of that balance. The count copies of ``u_ahb``
capture the 256 snapshot bits from clk_core in shift mode, where the tester
drives both clocks from one source and the two trees share no cell, so the
constraints' 5% OCV counts in full on both. Padded to hclk's latest branch,
the count copies' branch took 256 hold buffers in release 1.4 (Release 1.5
run record, Analysis). Its gate (``u_ahb.u_count_gate``) is therefore a
crossing head: the balance gives it no delay cells and takes out those ahead
of it, so it keeps its own arrival. In functional mode the paths from
clk_core are false for hold and bounded for setup without the clock
arrivals, so only the count copies' own hclk paths (scan hops and the read
multiplexer) pay for it, in both modes. hclk's port skew at ss, the largest
distance of a port register from the mean, which the sign-off holds to
0.6 ns, is 0.447 ns in release 1.6, against 0.337 ns in release 1.5 and
0.169 ns in release 1.4. Over the whole tree hclk's late arrivals at ss run
from 3.328 ns (the count copies) to 4.011 ns, a skew of 0.683 ns
(Integration notes, Clocks). The specification sets hclk no limit of its own
on insertion or on the whole tree's skew. Its latest sink lies beyond the
3.5 ns that clk_core is held to, and its skew beyond clk_core's 0.6 ns.
The crossing heads are a list of one gate, and the hclk synchronizers'
first stages, which also capture from clk_core in shift mode, are not on it
and keep six hold buffers.

Balance
~~~~~~~

The tree builder balances each tap's tree on its own, so their depths
differ. Round by round, up to four rounds at the clock tree stage and again
in each ECO round, the branches that come early get delay cells ahead of
their heads and close on the target. The target is the latest branch as it
would be without its delay cells. The balance adds the chain of up to three
delay cells whose delays at ss, measured on release 1.0's layout
(``clkdlybuf4s50_1`` 0.95 ns, ``clkdlybuf4s25_1`` 0.63 ns,
``clkdlybuf4s18_1`` 0.50 ns and ``clkbuf_2`` 0.26 ns, Release 1.1 run
record, Clock tree margin), come nearest to the lack, within a tolerance of 0.10 ns, and trims a
late branch by removing a cell or swapping it for a shorter one as far as
that brings it nearer. A tolerance of 0.06 ns gave 0.357 ns of skew
against 0.331 ns (Release 1.1 run record, Clock tree margin).

After its last round the ECO reads clk_core's insertion and skew at ss on
the router's extraction and adds the offsets by which sign-off's extraction
reads the tree later: 0.10 ns on insertion and 0.03 ns on skew. On release
1.0's layout the router read 3.404 ns and 0.441 ns where sign-off read
3.499 ns and 0.468 ns, and setting sign-off's cut resistances moved the
router's figure by 3 ps, so the difference is in the capacitance (Release
1.1 run record, Clock tree margin). The ECO prints a miss of the aims,
3.35 ns and 0.50 ns, which keep 0.15 ns and 0.10 ns under the limits, and
the clock report judges the limits themselves. These two margins were set
with the offsets in release 1.1 and are not derived from a measurement.
Release 1.6 shows the offsets short. After its last round the ECO read
3.249 ns and 0.269 ns on the router's extraction and printed 3.349 ns of
insertion, within its aim, where the clock report reads 3.371 ns and
0.357 ns. Sign-off's extraction therefore reads this tree 0.122 ns later
and its skew 0.088 ns wider. The insertion lies 21 ps over its aim, and
both stay under the limits.

The balance sees the heads of the branches, not the gates' output and tap
nets below them, so the latest clk_core sink can move with changes that do
not touch it (Design review, V2). It moved between 3.34 and 3.57 ns over the
trials of releases 1.4 and 1.5, and in release 1.6 it is
``u_drain.word_gen[3].word_q[16]``, below a drain word gate. The launch and
capture branches of the gated groups of one clock are not balanced against
each other. Their short paths part at the clock root, 0.49 ns into the tree
at ss on release 1.4's build (Release 1.5 run record, Analysis), and needed no hold buffer on the routed wires once the ECO's balance
had settled.

=================  ===============  ===============  ===============
clk_core (ns)      ss               tt               ff
=================  ===============  ===============  ===============
insertion          3.371            1.881            1.232
skew               0.357            0.195            0.140
=================  ===============  ===============  ===============

These are the project's clock report on sign-off's parasitics in the release
1.6 run, latest arrival and spread of the late arrivals over all 9,049
sinks. hclk's arrivals and both clocks' means at the port registers are in
Integration notes, Clocks.

Scan
----

Every flop is on one of eight scan chains, seven of 1,389 flops and one of
1,390 (the scan shift check of the release 1.6 run), from ``scan_in[k]`` to
``scan_out[k]`` on the south edge. Each chain starts and ends at the
clk_core flops nearest the scan pins, 84 to 125 um from them after
placement in release 1.6 (the floorplan check). The other flops are cut by
angle around the pins into balanced sectors and ordered in bands of 20 um
radius, outward and back.
The hclk units are cut by angle into as few groups as fit in a chain, and
each group goes whole to the chain whose sector holds its middle, so the
hclk flops fill two chains, each of which passes from clk_core to hclk and
back through a lockup latch (``sky130_fd_sc_hd__dlxtn_1``) each way. No
chain ends on a synchronizer's first stage.

In test_mode both SRAM ports are deselected and their clock gates are open,
both reset synchronizers are bypassed, and scan_en opens every register
clock gate. The shift constraints time both clocks at 40 ns from one source,
as the tester drives them, so every path between the domains is timed as
within one clock, and the tester must keep the two clock pins within 50 ps,
the shift constraints' hold uncertainty (Integration notes, Shift mode).
The ``scan_en`` and ``test_mode`` trees are held by case analysis in both
modes, so the flow lifts the case while it buffers them after placement and
the ECO lifts it again to repair them on routed wires with a 20% margin on
slew and capacitance.

Hold repair
-----------

Hold is repaired only where a path misses a margin that covers the
difference between the extraction on which a stage judges hold and
sign-off's, and every hold buffer that the routed wires show is not needed
is taken out. Release 1.6 has 27 hold buffers in 27 chains, each needed at
the margin on sign-off's parasitics, and 24 of them needed at 0 (the trim
stage's summary of the release build). Of these, 12 stand between
``ahb_haddr`` and the held address phase's registers, 6 on the count
copies' scan hops in hclk, 6 on the hclk synchronizers' first stages, 2
between ``scan_in`` pins and their chains' first flops, and 1 on a scan hop
in the correction. Release 1.5 had 7, all on the count copies' scan hops and
the synchronizers' first stages (Release 1.5 run record, Before and after).
Hold at ff is +0.005 ns, on a path from ``ahb_hwrite`` into the held
address phase.

Hold margin
~~~~~~~~~~~

The hold uncertainty of the constraints (50 ps) is already in every slack,
so the margin covers only the difference between the layout's extraction
and sign-off's at ff. On the 2,426 hold-buffer chains' paths of release 1.4,
sign-off read at most 0.0424 ns less hold slack than the layout's own
extraction (median 0.009 ns less, at most 0.029 ns more), in both modes, so
``HOLD_MARGIN`` is 0.043 ns at every stage that judges hold on the router's
extraction (Release 1.5 run record, Analysis). A trial of release 1.6 shows
that the margin does not bound every path. On the first layout of the new
RTL sign-off read 0.071 ns less than the router's extraction on the paths
from the AHB ports into the held address phase (Release 1.6 run record, Trim
stage), and the trim stage covers such paths on sign-off's parasitics.

Repair
~~~~~~

* At the clock tree stage and on global routes hold is repaired only at the
  ends under 0.043 ns, and the router's repair is told not to pad ends that
  meet it (Tools, Hold repair hook). In release 1.4 the repair on global
  routes had put 2,456 buffers on the paths of 68 ends under its margin, and
  the routed wires gave the clock tree stage's chains 0.068 ns more hold
  slack than the placement estimate (median, Release 1.5 run record,
  Analysis).
* At the start of every ECO round, on that round's routed wires, every
  chain is timed through each of its ends in both modes at both corners. A
  chain whose paths all keep the margin without its delay is taken out, and
  its driver's net is routed again. A chain that a port drives or reads
  stays. The round then repairs the ends under the margin, and the next
  round times the result on new wires. Each round's clock balance moves
  branches, so a chain judged before it can be needed no longer (Design
  review, W2). The ECO stops if hold is under the margin after its last
  round.
* The ECO also repairs setup on the routed wires to 0.04 ns. Sign-off read
  the five worst setup endpoints of the 90 MHz grade at least 0.166 ns above
  the layout's extraction in trial h3, and release 1.4 signed off at
  +0.205 ns, so the routed design aims at 0.205 - 0.166 = 0.039 ns, rounded
  up (Release 1.5 run record, Causes and measures). The clock tree and route
  stages repair setup to 0.

Trim stage
~~~~~~~~~~

The router's extraction and sign-off's differ in both directions on the
same wires, and the margin bounds only the side on which sign-off reads
less, so the ECO can keep a chain that sign-off's parasitics show is not
needed. The first build of release 1.5 kept two whose paths leave 0.041 ns
on the router's extraction and 0.046 ns on sign-off's (Release 1.5 run
record, Trim stage). The trim stage after the ECO judges the chains again on
the parasitics that sign-off reads.

1. The open extractor reads the ECO's DEF with the kit's min (ff) and max (ss) RC rules
   and the kit's cut resistances (mcon 9.3, via 4.5, via2 and via3 3.41 and
   via4 0.38 ohms a cut, from the kit's typical parameters at run time),
   which gives sign-off's SPEF but for its date.
2. Every chain is timed in six tables: hold at ff in functional mode at both
   grades and in shift mode, hold at ss in functional mode at 80 MHz and in
   shift mode, and setup at ss at 90 MHz.
3. The chains whose paths keep the margin without them, and that no port
   drives or reads, are taken out by the router. Every endpoint under 0 ns of
   hold in the five hold tables gets a ``sky130_fd_sc_hd__dlygate4sd1_1``
   (named ``hold_trim*``) before it, and only the new cells are legalized.
   The drivers' and readers' nets are routed again with every trunk held.
4. The result is extracted and timed the same way. The stage stops unless
   every chain left is needed at the margin, every input pin on a rerouted
   net and the whole design keep hold and setup at or above 0 in every
   table, the router's DRC report is empty, antennas are 0 and the design
   rules (with the test ports' case lifted) are clean.

The delay cells cover readers on which the gap is larger than the margin.
The first layout of release 1.6 left nine paths from the AHB ports into the
held address phase's registers at -0.028 ns on sign-off's parasitics, where
the router's extraction read +0.043 ns, because the capture clock there comes
0.065 ns later on sign-off's parasitics than on the router's (Release 1.6 run
record, Trim stage). In the release build the trim stage added no delay
cell and took out no chain (trim log), and 12 hold buffers stand on those
registers' address inputs (Hold repair).

The trim counts a chain needed at the same margin, and holds the result to
0 on sign-off's parasitics, the sign-off's bar, since the gap that the
margin covers is 0 there. A removed chain's path can then keep a little less
than the margin, because the estimate without the chain takes the driver's
load and the reader's slew as they were with it (0.0457 ns estimated and
0.0426 ns after the reroute on one path of trial t1, whose final layout
release 1.5 has byte for byte, Design review, X1). An
ECO run on a trimmed layout would judge such ends at the margin on its own
extraction again. The stage runs one pass, so a chain that becomes not
needed only after another's reroute fails the stage rather than being taken
out.

Product rules
-------------

1. Clock trunks, from the root to the last buffer level, are routed on met3
   and met4. Met1 and met2 on a trunk net appear only as pin access inside
   the footprint of the cell whose pin they reach.
2. Every scan flop, ``sky130_fd_sc_hd__mux4`` and clock gate is padded by one
   site on each side at every legalization.
3. Every fourth met4 track, counted from the first track at the west edge, is
   reserved. Outside the macro outlines it is a routing blockage, and no block
   wire or pin lies on it.

The rules report on the routed block checks all three. In release 1.6 it is
clean on 893 trunk nets, with no block wire on a reserved track and every
padded cell padded.

Layout measures
---------------

These measures of the layout flow follow from sign-off findings and trials,
beside those of the clock trees, scan and hold repair above.

* Every constant pin has a tie cell of its own beside it, and no buffer or
  inverter carries a constant. A constant that repair had buffered across the
  die left an inverter input at 1.08 ns of slew, which repair never sees
  (Second whole sign-off run). The
  place and ECO stages stop if a repeater has a constant input.
* Every SRAM input driven from more than 20 um gets a
  ``sky130_fd_sc_hd__buf_2`` beside the pin, so that only a short stub of
  met4 reaches the pin. The SRAM pins are on met4, and the sign-off's antenna
  check gives a met4 run that ends on one no credit for the driver's
  diffusion, so about 15 um of met4 already breaks the side-area ratio at
  the pin's 0.06 um2 of gate. The kit's ratio without diffusion is 400, so
  24 um2 of side area is the most, and a met4 wire's two sides, 0.8 um high
  in the technology LEF, give 1.6 um2 a micron.
* A gate that drives an SRAM input from within reach, and its net, are held
  under dont_touch, since repair after the clock tree had left 27 SRAM inputs
  driven from over 40 um in trial t15 (Release 1.3 run record, Trials).
* Setup and design-rule repair after placement removes no buffers, since a
  removal at the clock tree stage left an inverter as the only cell on
  ``ahb_haddr[6]``. Hold buffers are taken out only by the chain checks of
  the ECO rounds and the trim stage (Hold repair)
  (trial u1, Release 1.4 run record, Trials).

RTL freeze
----------

The RTL was frozen at commit e29add6, with LANES = 12. The floorplan then
gave a die of 3,185.50 x 1,991.04 um (6,342,458 um2, 1.5999:1, core
3,176.30 x 1,980.16 um) at 45% starting utilization with macros, cells and
taps, so the outline joined the limits as a goal on die_area_um2 (6,280,000
to 6,405,000 um2). The die held from release 1.3 on lies in that goal. A
later RTL change needs a reason from a report, a review or a failing test.
These followed the freeze.

Sync tracker (release 1.0). Once the bench compared ``fe_laser_trig`` across
missed syncs, the ``phase`` run failed: with syncs every two cycles, the slot
2 sync predicted in cycle 1869 was left out, and the trigger due at 1877
(1869 plus the eight cycles between the last two slot 0 captures) did not
come, because a prediction that fired was disarmed until a real capture of
its slot. A missed slot 0 sync also doubled the next sequence length. The
tracker now takes the miss from the interval as soon as the next sync is at
the pins and moves each missed slot's prediction, and the slot 0 stamp, on
by one sequence, as if the sync had been captured when predicted (commit
3733479).

Pattern entry (release 1.2). Release 1.1 formed the line's pattern entry in
the cycle after the marker's pin register and registered it once more before
the output registers, so both outputs followed the new line from cycle
*m* + 4, and the first cycles of every line were excited and gated with the
previous line's laser set. A commit applied while stopped also changed the
last line's entry at once. The line control now forms the new entry in cycle
*m* + 1, from the last line's index, ``PATTERN_LAST`` and the table that
applies at the marker, and holds it in ``entry`` from the line's opening on
(Interface, Triggers and gates). Release 1.2 made the change as a functional
ECO on release 1.1's layout, and from release 1.3 on it is part of the RTL
(Release 1.2 run record).

Clock gates (release 1.3). Release 1.2's power report at the workload showed
the SRAMs and the ungated clk_core registers drawing most of the power
(Release 1.3 run record, Analysis of release 1.2), so the SRAM port clocks
and the register groups that load rarely got gates. The share of cycles in
which each gate opens was measured on the RTL run of the workload before any
gate was added, in the analysis of release 1.2, except the SRAM port gates'
shares, which the release 1.3 run measured.

=================================  ==========  ================================  ========
Gate                               Registers   Opens when                        Open
=================================  ==========  ================================  ========
``g_bank[b].u_bank.u_sram``        port 0      a write or a read, and a read     48-51%,
                                   and port 1  (16 gates, two a bank)            19-21%
                                   clocks
``u_stream.entry_gen[i]``          258 an      a result is pushed into entry i   6.9%
                                   entry       (two entries then)
                                   entry
``u_drain.word_gen[b]``            32 a bank   bank b returns drain data         13.8%
``u_xtalk.result_gate_gen[c]``     3 or 1      stage 4 advances with a header,   13.8%
                                   results     a zero pixel or a pixel in cycle
                                               c
``u_bank.u_read_data_gate``        32 a bank   the cycle after a read issue      19-21%
``u_status.counter_gen[n]``        32 each,    the counter adds, or core reset   at most
                                   7 counters                                    0.23%
``u_xtalk.u_header_gate``          64          a header item issues              0.05%
``u_drain.record_gen[h]``          31 a half   a line closes in half h           0.03%
=================================  ==========  ================================  ========

The ACCEPTED counter keeps the free clock, because it adds in 83% of the
workload's cycles on the same RTL run. A status counter's gate also opens while core reset is asserted, so
that a two-state simulator, which starts the synchronized reset low without
an edge, loads the reset value. The drain's 256-bit item word loads in only
13.8% of the cycles too, but its registers span the die between the banks and
the correction lanes, and its gate made the latest clock branch (Design
review, U1), so it keeps its load enable on the free clock. The correction
lanes and their slot sums load on ``advance``, which is on in every cycle of
the workload, and the bank write and forward registers load in every cycle,
so they keep the free clock too.

Releases 1.4 and 1.5 change no RTL. The locked bench passes unchanged at
both periods.

Output FIFO (release 1.6). ``stream_out`` has four entries, each behind its
own clock gate, which opens in 3.44% of the workload's cycles (Release 1.6 run
record, Clock power). At LANES = 12 and the minimum line spacing the
correction has no spare cycle and stops whole while its result register waits
on a full FIFO; four entries absorb the stalls that Interface, Image stream
states (at most 12 cycles, each followed by three times as many ready cycles)
without a cycle of the correction lost.

Held address phases (release 1.6). An address phase that completes before
the slave is awake, four hclk edges after ``hresetn`` rises, is sampled at its
edge and held as pending two edges later, once the synchronized reset shows
that ``hresetn`` was high at that edge. The held fields load on each such
phase until one is pending, and the awake slave takes the pending phase in
place of the bus (Interface, Resets). ``hresetn`` reaches only its two-flop
synchronizer.

Sync tracker (release 1.6). A block keeps the AVG_LOG2 of its first sync
(``block_log2``). A sequence of exactly three cycles fires in the cycle in
which its capture is seen. The sync that loses lock is no capture, and it and
every block begun while unlocked clear the slot 0 history and every armed
prediction, so no trigger counts cycles from before the block. The 8-bit
stamps cannot measure 253 cycles or more, so such a sequence predicts nothing
(``zero_old``, set at 253 because a stand-in can place the slot 0 capture up
to three cycles ahead), and a fired prediction expires when its next one
passes. At 1 ps a unit the longest sequence is six cycles (Interface,
Timestamps), so the stamps stay 8 bits.

The locked bench passes unchanged on release 1.6 at both periods (the bench
check of both sign-off runs). The defects that the three changes mend, and
their tests, are in the Release 1.6 run record, Defects and tests.

Changes by release
------------------

=======  =========  ======================================================  ===========================
Release  Commit     Change in the design                                    Run record
=======  =========  ======================================================  ===========================
1.0      421019d    the frozen RTL with the sync tracker change, and the    Closing run and release 1.0
                    first layout; not signed off, since the rules report
                    found 503 clock-trunk shapes outside their cells
1.1      f629a56    clock tree rebuilt (gate leaves placed by the flow,     Release 1.1 run record
                    balance target without delay cells, ECO offsets),
                    trunks kept to met3 and met4 by via stacks and fences
1.2      cb47021    pattern entry formed from the marker, as a functional   Release 1.2 run record
                    ECO on release 1.1's routed database
1.3      37b81b1    SRAM port and register clock gates, leaves sized to     Release 1.3 run record
                    their load, west registers beside their pins, scan
                    chains ending at the scan pins
1.4      52c826a    90 MHz grade, synthesis at 11.111 ns, hclk trunk,       Release 1.4 run record
                    die held at release 1.3's, branch and gate rules,
                    leaf split, free leaves at 0.20 ns
1.5      c5e5684    hold repaired at the 0.043 ns margin on routed wires,   Release 1.5 run record
                    the crossing head, the trim stage, ECO setup repair
                    to 0.04 ns; 7 hold buffers in place of 3,178
1.6      f9e799e    output FIFO of four pixels, held address phases after   Release 1.6 run record
                    hresetn, sync tracker fixes, delay cells in the trim
                    stage for hold misses on sign-off's parasitics,
                    branches of up to eight hubs and gates; 27 hold
                    buffers in place of 7
=======  =========  ======================================================  ===========================
