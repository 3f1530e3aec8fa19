Mallet-PIE specification
========================

Mallet-PIE sorts the photons of a confocal microscope's four detector channels
by the laser pulse that excited them. It tracks the laser sync, assigns each
photon to one of four interleaved excitation sources, counts photons per pixel
in eight SRAM banks, corrects each pixel's counts for crosstalk when its line
ends, and streams the corrected lines to the host link. The block is one level,
``mallet_pie``, implemented flat in sky130hd with eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros at 80 MHz.

The ports, registers and the behaviour seen at them are in Interface. The unit
boundaries are in Units. The targets are those of the Mallet-PIE partition
hand-off sheet, held in the sign-off limits.

Clocks, resets and modes
------------------------

==========  =======  =============================================================
Clock       Period   Contents
==========  =======  =============================================================
clk_core    12.5 ns  pin registers, tracker, windowing, banks, drain, correction,
                     output, active settings, run state, counters
hclk        20 ns    AHB-Lite slave, config registers, COUNT copies
==========  =======  =============================================================

The clocks are asynchronous. Three four-phase handshakes cross them through
two-flop synchronizers: the commit (hclk to clk_core; the config registers are
held by refusing writes until the core's busy level is seen low), the run
command (hclk to clk_core; its data bit is held from request to acknowledge)
and the status snapshot (clk_core to hclk; the data is held from acknowledge
until the request falls, in a register without reset). Levels that only
inform STATUS (run state, lock, core in reset, commit needed) are
synchronized on their own.

``core_rst_n`` asserts asynchronously and is released through a two-flop
synchronizer. ``hresetn`` passes through two flops in both directions, so that
its assertion never changes an AHB address or write register outside its
timing window. In test_mode both synchronizers are bypassed.

==========  ============================  ==========================================
Mode        Clocks                        Static inputs
==========  ============================  ==========================================
func        clk_core 12.5 ns, hclk 20 ns  test_mode = 0, scan_en = 0
shift       both clock ports at 40 ns     test_mode = 1, scan_en = 1
==========  ============================  ==========================================

Every flop is on one of eight scan chains. In test_mode both SRAM ports are
deselected and their clock gates are open, and scan_en opens every register
clock gate. A chain that passes from one
clock tree to the other does so through a lockup latch, and no chain ends on a
synchronizer's first stage. Setup uncertainty is 3% of each period (0.375,
0.6 and 1.2 ns) and hold uncertainty 50 ps. The 90 MHz grade runs clk_core at
11.111 ns in func, with 0.333 ns of setup uncertainty (Release 1.4).

Pipeline
--------

A photon is tagged with the pixel and line that are current when it is
captured. The path from pin to SRAM write:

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
7      accum_bank      the cycle-6 request register drives port 1; the SRAM's
                       own input flops capture the address
8      accum_bank      read data after the falling edge, registered
9      accum_bank      increment and forward, a loop of one cycle
10     accum_bank      write register drives port 0
=====  ==============  ==========================================================

The last photon of a line is captured one cycle before the closing marker at
the latest, and the SRAM captures its write 10 cycles after the photon, 9 after
the marker, against the limit of 12.

Accumulator
-----------

Bank b = 4k + s holds source s of detector pair k, so banks 0 to 3 (pair 0)
stand in the west pair of macro columns and banks 4 to 7 in the east pair. A
word holds the counts of channels 2k (bits 15:0) and 2k + 1 (bits 31:16). The
address is {half, pixel}. Each new line takes the other half, and the drain
reads a closed line from its half while the next line accumulates in the
other. Port 1 reads for accumulation and for the drain; port 0 only writes.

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
----------

The 64 products of a pixel are scheduled singly over ``LANES`` lanes (6 to 12,
one package parameter), ceil(64/LANES) cycles a pixel; results that fall in
two cycles are merged before the shift. The schedule for each value is in
Interface. ``LANES`` is set at the first synthesis to come nearest 38,000
cells with scan, clock gates and every unit at full size.

Commit
------

A commit sequencer in clk_core takes the request, waits for the next line
marker while acquisition runs (or goes ahead once the photon pipeline is empty
while stopped), loads the pattern table and skews at the marker's cycle 1 and
the windows at its cycle 3, and toggles the settings generation that each line
records. The correction takes the new coefficients between the last line of the
old generation and the first of the new, with its lanes empty, or at once when
no old line remains. The acknowledge follows.

Floorplan
---------

The die, which is the outline that integration sees, is 1.6:1 to within one
site in width, and the core is sized so that macros, standard cells with scan,
and taps fill 45% of it. The core keeps margins of ten sites at the west and
east edges and two rows at the south and north edges, so the core alone is
slightly wider than 1.6:1. The eight macros are turned a quarter and stand in two
rows of four. Turned, every met4 signal pin of the macro lies in one of two
bands 1.06 um wide, 416.54 um apart, and each macro is placed at an x where
both bands and their access wires clear every reserved met4 track. Their met4
supply stripes then run east to west, and the grid lays a met5 strap over each.

==========  ============================================================
Region      Contents
==========  ============================================================
west        ``fe_`` pin registers at mid height, tracker, windowing, bank
            requests, write side of the first macro column
pair 0      banks 0 and 1 in the south row, 2 and 3 in the north row, with
            their read channel between the two columns
corridor    write sides of the second and third macro columns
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
read from the LEF. If the turned pins or stripes cannot be reached, the
fallback is two stacks of unturned macros, with each pin on a reserved track
reached by its shortest access wire and listed in the rules report.

Pins: ``fe_`` on the west edge and ``img_`` on the east edge, on met3 at mid
height; ``ahb_``, clocks and resets on the north edge above the corridor and
``beam_`` above the west region, on met4 between reserved tracks; scan ports
on the south edge.

Power and clock
---------------

Power is on met4 and met5, with met1 followpins. Met4 straps run north to south
at a pitch that is a multiple of 3.68 um (four met4 tracks), each centred
between two reserved tracks. Met5 straps run east to west and are the block's
supply pins. Static drop is at most 2% of the supply on each rail at the
workload's power, with 6 mW for each SRAM.

The clk_core pin is at the middle of the north edge. The trunk runs down the
corridor on met4 to the middle channel, east and west along it on met3, and up
and down the read channels and the west and east regions on met4; leaves serve
flops and clock gates, and the sixteen SRAM clock pins hang behind gates of
their own. The farthest sink is about
3.1 mm from the pin, so the trunk uses large clock buffers
(``sky130_fd_sc_hd__clkbuf_16`` about every 600 um) to keep insertion delay
under 3.5 ns at the slow corner. Skew is at most 0.6 ns.

Product rules
-------------

1. Clock trunks, from the root to the last buffer level, are routed on met3
   and met4; met1 and met2 on a trunk net appear only as pin access inside the
   footprint of the cell whose pin they reach.
2. Every scan flop, ``sky130_fd_sc_hd__mux4`` and clock gate is padded by one
   site on each side at every legalization.
3. Every fourth met4 track, counted from the first track at the west edge, is
   reserved: outside the macro outlines it is a routing blockage, and no block
   wire or pin lies on it.

Layout measures
---------------

These measures of the layout flow follow from sign-off findings and trials:

* Every constant pin has a tie cell of its own beside it, and no buffer or
  inverter carries a constant. A constant that repair had buffered across the
  die left an inverter input at 1.08 ns of slew, which repair never sees. The
  place and ECO stages stop if a repeater has a constant input.
* Every SRAM input driven from more than 20 um gets a
  ``sky130_fd_sc_hd__buf_2`` beside the pin, so that only a short stub of
  met4 reaches the pin. The SRAM pins are on met4, and the sign-off's antenna
  check gives a met4 run that ends on one no credit for the driver's
  diffusion, so about 14 um of met4 already breaks the side-area ratio at
  the pin's 0.06 um2 of gate.
* Before detailed routing each clock-trunk pin gets a via stack from li1 to
  met3 over the pin, on tracks inside the cell (product rule 1). While the
  router works, thin met1 and met2 obstructions stand on the edges of every
  cell on a trunk net, so that a trunk rises to met3 inside the cell whose
  pin it reaches. Clock nets keep the default width and spacing, because a
  wider rule on met3 and met4 made the router turn trunks on met2. The ECO
  holds the trunk nets that keep their wires while it routes the rest.
* The registers behind each clk_core clock gate lie sparse, so the flow
  places one level of leaves below the gate's taps itself, at most 20
  registers and 150 um across each. The tree builder had given those taps
  two levels, which set the delay that every other branch was padded to.
* Every clock leaf, whether the tree builder or the flow placed it, is the
  smallest of ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` whose slowest pin
  stays within 0.20 ns at the slow corner on placement parasitics, or within
  0.15 ns behind a gate, which keeps the clock slew at tt under 140 ps. Free
  leaves were sized to 0.18 ns up to release 1.4's first run, whose held die
  had 426 of them and missed the 80 MHz clock power goal; 0.20 ns gave
  13.12 mW and 137.3 ps in trial w4. A ``clkbuf_16`` leaf that still misses its aim by more than
  20% is cut in two at the median of its registers, each half with a leaf of
  its own: 16 coefficient registers on 476 um of one leaf's wire gave
  141.7 ps at tt (release 1.4, trial u4).
* A clock gate that the tree builder left without buffers, because it has few
  registers, gets a leaf at its registers' centroid. An hclk pattern gate
  that drove its eight registers over 193 um gave 152 ps at tt (trial u6).
* A clk_core branch drives at most six hubs and gates. A gate takes the
  nearest branch with room, else a branch of its own. Taking the nearest
  branch alone, gates loaded one branch with 11 pins and 0.46 pF, whose slew
  of 0.7 ns set the latest branch.
* Timing repair after placement removes no buffers, since a removal at the
  clock tree stage left an inverter as the only cell on ``ahb_haddr[6]``.
* A clk_core gate whose registers need several taps drives them through a
  ``clkbuf_16`` beside it. A coefficient gate that drove its two taps itself
  took 0.93 ns at 0.66 ns of slew and gave the latest sink.
* hclk's trunk is built by hand from its pin to its gates and its tap, as
  clk_core's is, and hclk is balanced to clk_core's target at least, except
  the count copies' branch, which captures from clk_core in shift mode and
  keeps its own arrival (Release 1.5).
* Hold is repaired only at the ends under 0.043 ns, at the clock tree stage
  and on global routes, every ECO round takes out the hold buffers that
  its routed wires show are not needed, and the trim stage after the ECO
  takes out those that sign-off's parasitics show are not needed
  (Release 1.5).
* The floorplan holds the die at 3,181.36 x 1,988.32 um, release 1.3's, so
  that a new netlist changes only the utilization and every pin stays where
  integration has it.
* The flow's list of clock trunks, which decides the nets held to product
  rule 1 while routing and repaired for antennas with the trunks, counts a
  net into a gate that drives buffers, as the rules report does, and the
  ECO's antenna repair frees the gates' output nets as it frees the trunks.
* The ``scan_en`` and ``test_mode`` trees are held by case analysis in both
  modes, so the ECO lifts the case and repairs them on routed wires with a
  20% margin on slew and capacitance.
* Every register that a west port reaches through buffers alone, or that
  drives a west port, is moved beside its pin after global placement, into
  the nearest free padded slot, and legalization settles the rest. Fixed
  before global placement, these registers had moved the placement enough to
  raise the clk_core insertion to 3.55 ns.
* Each scan chain starts and ends at the clk_core flops nearest the south
  scan pins. The other flops are cut by angle around the pins into balanced
  sectors and ordered in bands, outward and back. The hclk flops fill two
  chains, each of which passes from clk_core to hclk and back through a
  lockup latch each way.
* A gate that drives an SRAM input from within reach, and its net, are held
  under dont_touch, since repair after the clock tree had left 30 SRAM inputs
  driven from over 40 um.
* Antenna repair treats the clock trunks apart, since they are under
  dont_touch from the tree on. A trunk net whose end is a small delay cell or
  leaf is routed again in the ECO, with a diode before its pins get via
  stacks, and a trunk that ends with met1 or met2 outside its cells is routed
  again alone between fences.

RTL freeze
----------

The RTL is frozen as it stands at commit e29add6, with LANES = 12. The floorplan then
gives a die of 3,185.50 x 1,991.04 um (6,342,458 um2, 1.5999:1; core 3,176.30 x
1,980.16 um) at 45% starting utilization with macros, cells and taps, so that
the outline joins the limits as a goal on die_area_um2 (6,280,000 to
6,405,000 um2). A later RTL change needs a reason from a report, a review or
a failing test.

One change followed the freeze, in ``sync_tracker``. Once the bench compared
``fe_laser_trig`` across missed syncs, the ``phase`` run failed: with syncs
every two cycles, the slot 2 sync predicted in cycle 1869 was left out, and
the trigger due at 1877 (1869 plus the eight cycles between the last two
slot 0 captures) did not come, because a prediction that fired was disarmed
until a real capture of its slot. A missed slot 0 sync also doubled the next
sequence length. The tracker now takes the miss from the interval as soon as
the next sync is at the pins and moves each missed slot's prediction, and the
slot 0 stamp, on by one sequence, as if the sync had been captured when
predicted (commit 3733479). The design is otherwise unchanged, and LANES
stays 12.

Release 1.2 changed the line control's pattern entry (Release 1.2). Release
1.3 adds clock gates, each for a reason from release 1.2's power report at
the workload, where the SRAMs and the ungated clk_core registers drew most of
the power (Release 1.3). The share of cycles in which each gate opens was
measured on the RTL run of the workload.

=================================  ==========  ================================  ========
Gate                               Registers   Opens when                        Open
=================================  ==========  ================================  ========
``g_bank[b].u_bank.u_sram``        port 0      a write or a read; a read (16     48-51%,
                                   and port 1  gates, two a bank)                19-21%
                                   clocks
``u_stream.entry_gen[i]``          258 an      a result is pushed into entry i   6.9%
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
cycles. A status counter's gate also opens while core reset is asserted, so
that a two-state simulator, which starts the synchronized reset low without
an edge, loads the reset value. The drain's 256-bit item word loads in only
13.8% of the cycles too, but its registers span the die between the banks and
the correction lanes, and its gate made the latest clock branch (Design
review, U1), so it keeps its load enable on the free clock.

Release 1.4 changes no RTL. The 90 MHz grade closed with synthesis and
layout measures alone (Release 1.4), and the locked bench passes unchanged
at both periods.

Release 1.0
-----------

Release 1.0 is commit 421019d: the RTL of the freeze with the tracker change
above, and the layout flow of commit 7df6ba5, whose closing run it repeats.
The release run rebuilt it from a clean checkout to GDS and the hand-off
views. It passed the sign-off command (SIGNOFF PASS, 30 checks), the clock,
scan-shift and four-state checks and the hand-off read-back. The rules report
failed product rule 1 on 503 pin-access shapes of clock-trunk nets, so the
block is released without being signed off (Integration notes, Not signed
off).

Release 1.1
-----------

Release 1.1 is commit f629a56: the RTL of release 1.0 with the clock tree
and trunk routing of the layout measures above. Its run from a clean
checkout rebuilt the block to GDS and the hand-off views. It passed the
sign-off command (SIGNOFF PASS, 30 checks, and 31 with the release bars),
every project check and the hand-off read-back, so the block is signed off.
The clk_core tree's insertion delay at ss is 3.249 ns and its skew
0.338 ns, 0.251 ns and 0.262 ns under their limits, and the rules report
finds no clock-trunk shape outside its cell (runs/signoff_release_1_1.rst).
Release 1.0 stays buildable from its commit.

Release 1.2
-----------

Release 1.2 changes when the triggers and gates take a new line's pattern
entry (Interface, Triggers and gates). Release 1.1 formed the entry in the
cycle after the marker's pin register and registered it once more before the
output registers, so both outputs followed the new line from cycle *m* + 4
and the first cycles of every line were excited and gated with the previous
line's laser set. A commit applied while stopped also changed the last line's
entry at once. Release 1.2 forms the new entry in cycle *m* + 1, from the last
line's index, ``PATTERN_LAST`` and the table that applies at the marker, and
holds it in ``entry`` from the line's opening on.

The change is a functional ECO on release 1.1's routed database. In release
1.2's commit, rtl/, tb/ and the layout stages of release 1.1 are unchanged, so
make rebuilds release 1.1 byte for byte, and the RTL and bench changes are
patches applied to a copy in the build folder. From release 1.3 on, both
changes are part of rtl/ and tb/, and the ECO stage described here stands in
release 1.2's commit only. The ECO stage works as follows:

1. The patched copy is synthesized with the block's synthesis script.
2. An equivalence run of release 1.1's synthesized netlist against the
   patched RTL lists the registers whose next state changed:
   ``u_lines.entry[7:0]``, ``u_tracker.fe_laser_trig[3:0]`` and
   ``u_tracker.fe_det_gate[3:0]``. The patch adds and removes no register.
3. Those registers' data cones are copied from the resynthesized netlist
   (flow/eco_cones.py). Synthesis of the whole design restructures logic far
   from the change, so a cone signal whose values on 2,048 random patterns
   equal those of a net that release 1.1 already has is taken from the
   database rather than copied. The equivalence check of the result against
   the resynthesized netlist proves each such reuse. The gates left dead are
   removed.
4. The new cells start at the mean of the pins that they connect to and are
   legalized with every other cell locked and with the padding of product
   rule 2. Registers, macros and the clock tree's cells and nets are held
   through repair, which first works on estimated wires. Only nets whose pins
   changed lose their wires and are routed again, with the trunk nets of
   product rule 1 held. Repair and routing then repeat on extracted wires,
   aiming at 0.3 ns of setup slack, below release 1.1's worst path.
5. Fill, the final database, GDS and views are made as for release 1.1.

The size of the change follows from the patch. The goals in the ECO's
sign-off configuration bound it:

=====================  =========  =====  ===================================================
Figure                 Expected   Goal   Reason
=====================  =========  =====  ===================================================
changed registers      16         --     8 entry bits, 4 triggers, 4 gates
cone cells copied      299        --     the new index and the 16-to-1 mux of both tables
cells added            about 360  450    the cones, with repair's buffers
cells removed          138        180    the old entry mux and its buffers
cells resized          about 13   40     drivers of the cones' inputs
cells moved            about 6    15     resized cells that no longer fit their site
nets routed again      about      1,500  nets whose pins changed, and neighbours that the
                       1,100             router moved to make room
=====================  =========  =====  ===================================================

The clock tree, the ports, the pin shapes and order and the outline are
frozen, and the sign-off compares them with release 1.1's final database. The
stage stops if a patch needs a register that release 1.1 does not have, since
such a register would need a scan cell stitched into a chain and a clock from
a leaf buffer; this change needs none, so the scan chains keep their lengths.

Release 1.2 is commit cb47021. Its run from a clean checkout rebuilt release
1.1 byte for byte, made the ECO on it and signed off the ECO'd block
(SIGNOFF PASS, 31 checks, with the frozen check and the goals), and every
project check and the hand-off read-back passed. The change measured 357
cells added, 138 removed, 13 resized, 6 moved and 1,122 nets routed again;
setup and hold kept release 1.1's worst paths (+0.366 ns and +0.076 ns), and
the clk_core tree's insertion and skew at ss are 3.275 ns and 0.363 ns
(runs/signoff_release_1_2.rst).

Release 1.3
-----------

Release 1.3 is a new implementation of release 1.2's function, with the same
bench and limits, that draws less power at the workload. Release 1.2 drew
128.9 mW there, 83.5 mW of it in the SRAMs and 17.3 mW in the clock
networks, against the goals of 125.0 mW and 13.5 mW (runs/signoff_release_1_3.rst,
Analysis of release 1.2). Four measures follow from that analysis.

SRAM clocks
~~~~~~~~~~~

The SRAM view charges its clock power at every edge of each port's clock,
whether the port is selected or not. Each port's clock therefore passes a
clock gate in ``accum_sram``. Port 1's gate opens in the cycles that read.
Port 0's gate opens in the cycles that write or read, because the read port
compares its address with port 0's registered state of the same cycle to
flag a read of the word being written. Both gates take ``test_mode`` as their
test enable, so the SRAM clocks run in every scan mode cycle while both ports
stay deselected. At the workload port 0's clock runs in 48 to 51% of the
cycles and port 1's in 19 to 21%.

In the tree, an SRAM port's gate takes the place of the tap that each SRAM
clock pin had in release 1.2. It stands beside the pin, below a hub, and the
delay cells that balance it stand ahead of it, as a tap's do. Behind the
gate they would switch only in the cycles that it opens, but the short nets
between them and the gate came out on met1 and met2 outside the cells'
footprints, against product rule 1, in one trial.

Register clock gates
~~~~~~~~~~~~~~~~~~~~

Register groups of at least 16 bits whose load enable is off in more than
70% of the workload's cycles, measured on the RTL run of the workload before
any gate was added, are clocked through a gate of their own (RTL freeze).
The gates take ``scan_en`` as their test enable. The correction lanes and
their slot sums load on ``advance``, which is on in every cycle of the
workload, and the bank write and forward registers load in every cycle, so
they keep the free clock.

Clock leaves
~~~~~~~~~~~~

Release 1.2's leaves were ``clkbuf_16`` where a ``clkbuf_8`` drives the same
load of about 50 fF within the slew aim, at half the internal power and half
the input capacitance. Every leaf is now sized to its load (Layout
measures). The trunk, the taps and the gates' own sizes are as in release
1.2.

Not done
~~~~~~~~

The registers behind release 1.2's gates are spread over up to 490 um, but
those gates open in at most 0.12% of the workload's cycles, and the trees
behind them drew 0.007 mW. Placing those registers together would save
nothing at the workload. The delay cells that balance the gated branches
stay ahead of the gates: behind a gate their delay follows the load of the
tree that they drive, and balancing did not settle in trial.

Release 1.3 is commit 37b81b1. Its run from a clean checkout signed off the
block with the power goals (SIGNOFF PASS, 30 checks) and every project check
passed: 96.32 mW at the workload, 13.18 mW of it in the clock networks,
setup +0.756 ns and hold +0.074 ns, clk_core insertion and skew at ss
3.301 ns and 0.307 ns, and a clock slew at tt of 139.3 ps
(runs/signoff_release_1_3.rst).

Release 1.4
-----------

Release 1.4 adds a speed grade of clk_core at 90 MHz (11.111 ns) to the
80 MHz product. Function, ports, pins, outline, product rules and bench are
release 1.3's. One layout is built, to the 90 MHz constraints, and each grade
signs it off with its own configuration: ``signoff/mallet_pie.toml`` at
80 MHz with the power goals, and ``signoff/mallet_pie_90.toml`` at 90 MHz,
whose design file runs the bench and the power workload at 11.111 ns.

==========  =========  ========  ==========  ===============  ============
Grade       clk_core   Setup     Crossing    core_rst_n       Port budgets
            period     margin    bound       bound
==========  =========  ========  ==========  ===============  ============
80 MHz      12.5 ns    0.375 ns  12.5 ns     6.25 ns          as release
                                                              1.3, in ns
90 MHz      11.111 ns  0.333 ns  11.111 ns   5.556 ns         the same
==========  =========  ========  ==========  ===============  ============

The functional constraints are one set, ``constraints/mallet_pie_func.sdc``,
read after a grade file that sets ``core_period``. Setup uncertainty is 3% of
the period, the bound on paths between clk_core and hclk is one clk_core
period and the bound on ``core_rst_n`` half of one. Port budgets stay in
nanoseconds, since the front end, host link and fabric keep their timing, so
the west ports keep about 2.7 ns of the 90 MHz period. hclk, the shift mode
and every other limit are those of release 1.3.

Release 1.3's routed block misses the 90 MHz period by 0.592 ns at ss in 59
of 21,691 endpoints (runs/signoff_release_1_4.rst, Analysis). Every failing
path is logic that synthesis had built for 12.5 ns: the windows' phase
reduction as chains of ``fa_1`` cells, the tracker's subtractions from the
sync pin registers and the correction lanes' byte products. No path has a
hold buffer, and no failing class lies between registers whose clocks differ
by more than the tree's on-chip variation.

Measures
~~~~~~~~

* Synthesis reads the constraints of the grade that the layout is built to,
  so that it builds the adders, compares and products for 11.111 ns. It
  builds none of them wider than the period needs, so the netlist grows by
  about 900 cells at synthesis, and the 80 MHz grade gets the same faster
  logic.
* The die is release 1.3's, fixed in the floorplan. Sized from the new
  netlist at 45%, it had come out 4.6 um narrower and 2.7 um lower, with
  every pin moved.
* hclk has a trunk built by hand, as clk_core has, and is balanced to
  clk_core's target at least. The tree builder had given it five levels of
  small buffers, and its port registers came 1.4 ns after clk_core's at ss
  in release 1.3.
* A clk_core branch drives at most six hubs and gates, and a gate of several
  taps drives them through a ``clkbuf_16`` beside it. A leaf that still
  misses its slew aim at ``clkbuf_16`` is cut in two, and a clock gate that
  the tree builder left without buffers gets a leaf (Layout measures).
* Timing repair after placement keeps every buffer, since one removal left an
  inverter on ``ahb_haddr[6]``.
* The free clk_core leaves are sized to 0.20 ns in place of 0.18 ns. On the
  held die the tree builder made 426 of them below the column taps, where a
  trial on the smaller die had 330, and the first release run missed the
  80 MHz clock power goal by 0.25 mW.

No register group is clocked apart on purpose, so the mean clk_core arrival
from which the port budgets count moves only as the tree does: 0.068 ns
later at ss than in release 1.3, which every clk_core input budget loses and
every output budget gains (Integration notes, Timing at the boundary). No
RTL changed, and no port's cycle behaviour.

Release 1.4 is commit 52c826a. Its run from a clean checkout signed off
both grades: the 80 MHz product with its power goals (SIGNOFF PASS, 30
checks; 96.34 mW at the workload, 13.12 mW of it in the clock networks,
setup +1.552 ns) and the 90 MHz grade (SIGNOFF PASS, 29 checks; setup
+0.205 ns, 102.11 mW). Hold is +0.076 ns at ff, clk_core insertion and skew
at ss are 3.361 ns and 0.322 ns, and the clock slew at tt 137.3 ps
(runs/signoff_release_1_4.rst). A first release run of commit 9526fd3, with
the free leaves at 0.18 ns, had signed off the 90 MHz grade and missed the
80 MHz clock power goal at 13.75 mW.

Not done
~~~~~~~~

The latest clk_core sink lies on a gate's output or tap net, which the
balance does not see, so it can still move with changes that do not touch
it (Design review, V2): the change to the free leaves moved it from a
coefficient register to a drain word. The hold repair follows the placement
estimates at the clock tree stage and left 3,178 buffers, most of them on
paths that the routed trees no longer need them on. The larger free leaves
leave 2.7 ps of the clock slew goal.

Release 1.5
-----------

Release 1.5 is a new layout of release 1.4's netlist, with the same RTL,
constraints of both grades, floorplan and die, in which the hold repair is
done on the wires that sign-off judges and a hold buffer stays only where
the routed wires show it is needed. Release 1.4 left 3,178 hold buffers, 8%
of the block's cells.

Analysis
~~~~~~~~

On release 1.4's release build each hold-buffer chain was timed through its
ends on sign-off's parasitics, at ff and ss, in both modes and at both
grades (``make hold-buffers``, runs/signoff_release_1_5.rst). Hold does not
depend on the grade: the hold uncertainty and the false paths are the same
at both, and every chain's slack was the same at 80 and at 90 MHz. Without
its chain, a path keeps its slack less the chain's delay on that path.

* 2,456 of the buffers came from the repair on global routes, which found
  68 ends under its 0.02 ns margin, by at most 0.029 ns. The router's repair
  also pads ends that meet the margin narrowly, so it buffered about 2,400
  ends and left the worst at 0.099 ns. The clock tree stage had added 722
  more on placement estimates at 0.08 ns.
* Only 278 chains (312 buffers) were needed at the margin below. 256 of
  them carry the snapshot bits of ``u_status`` (clk_core) into the count
  copies of ``u_ahb`` (hclk) in shift mode, where the tester drives both
  clocks from one source. The two trees share no cell, so the constraints'
  5% OCV counts in full on both, and the count copies' branch had two delay
  cells ahead of its gate, which the balance had added to bring it to
  hclk's latest branch. At ff the snapshot registers launch at 1.06 ns
  (early) and the count copies capture at 1.27 ns (late).
* The other chains lie between gated groups of clk_core, whose launch
  branches come earlier than their capture branches by 0.1 to 0.15 ns at ff.
  None of the 3,178 buffers lies on a path within 0.6 ns of the 90 MHz
  period.

Hold margin
~~~~~~~~~~~

The hold uncertainty of the constraints (50 ps) is already in every slack,
so the margin covers only the difference between the layout's extraction
and sign-off's at ff. On the 2,426 chains' paths of release 1.4, sign-off
read at most 0.0424 ns less hold slack than the layout's own extraction
(median 0.009 ns less, at most 0.029 ns more), so ``HOLD_MARGIN`` is
0.043 ns at every stage that judges hold on the router's extraction. The
trim stage judges on sign-off's own parasitics, where that gap is 0. It
counts a chain needed at the same margin, as the release goal does, and
holds the result to 0 there, the sign-off's bar. A removed chain's path can
then keep a little less than the margin, because the estimate without the
chain takes the driver's load and the reader's slew as they were with it
(0.0457 ns estimated and 0.0426 ns after the reroute on one path of trial
t1). An ECO run on a trimmed layout would judge such ends at the margin on
its own extraction again.

Measures
~~~~~~~~

* Hold is repaired only at the ends under the margin, at the clock tree
  stage and on global routes; the router's repair is told not to pad ends
  that meet it (Tools, hold repair hook).
* At the start of every ECO round, on that round's routed wires, every
  hold-buffer chain is timed through each of its ends in both modes at both
  corners. A chain whose paths all keep the margin without its delay is
  taken out, and its driver's net is routed again. The next round times the
  result on new wires and repairs the ends that fall under the margin, and
  the ECO stops if hold is under the margin after its last round. Each
  round's clock balance moves branches, so a chain judged before it can be
  needed no longer (Design review, W2). A chain that a port drives or reads
  stays.
* After the ECO, the trim stage judges the chains again on the parasitics
  that sign-off reads. The router's extraction and sign-off's differ in both
  directions on the same wires, and the margin bounds only the side on which
  sign-off reads less, so the ECO kept two chains whose paths leave 0.041 ns
  on its own extraction and 0.046 ns on sign-off's. The open extractor reads
  the ECO's layout with the kit's RC rules and cut resistances, which gives
  sign-off's parasitics, every chain is timed on it at ff and ss in both
  modes at both grades, and the chains whose paths keep the margin without
  them are taken out and their drivers' nets routed again. The result is
  extracted and timed the same way, and the stage stops unless every chain
  left is needed at the margin and the removed chains' readers and the
  whole design keep hold and setup.
* A branch of hclk whose registers capture from clk_core in shift mode keeps
  its own arrival: the balance gives it no delay cells and takes out those
  ahead of it (``CLOCK_CROSSING_HEADS``, the count copies' gate). In
  functional mode the paths from clk_core are false for hold and bounded by
  one clk_core period for setup, which ignores the clock arrivals. The
  count copies' own hclk paths (scan hops and the read multiplexer) lose
  the hold slack that the branch gives up, in both modes (Design review,
  W5), and hclk's port skew at ss grows from 0.169 to 0.337 ns against its
  0.6 ns limit.
* The ECO repairs setup on the routed wires to 0.04 ns. Sign-off read the
  five worst setup endpoints of the 90 MHz grade at least 0.166 ns above
  the layout's extraction in trial h3, and release 1.4 signed off at
  +0.205 ns, so the routed design aims at 0.205 - 0.166 = 0.039 ns.

The shift mode keeps timing both clocks as one source, as the tester
captures, so the test protocol is unchanged; the integration notes now state
the 50 ps that the tester may leave between the two clock pins (Design
review, W6). No RTL changed.

Release 1.5 is commit c5e5684. Its run from a clean checkout signed off both
grades (SIGNOFF PASS, 30 checks at 80 MHz with the power goals and 29 at
90 MHz) with 7 hold buffers, each needed at the margin on sign-off's
parasitics: setup +1.576 ns at 80 MHz and +0.229 ns at 90 MHz, hold
+0.037 ns at ff, 96.30 mW at the 80 MHz workload (13.10 mW in the clock
networks) and clk_core insertion and skew at ss of 3.343 ns and 0.316 ns
(runs/signoff_release_1_5.rst). Its first build, commit 44e4b65, had no
trim stage and kept 9, of which 2 leave their paths 0.046 ns on sign-off's
parasitics and 0.041 ns on the router's extraction.

Not done
~~~~~~~~

The launch and capture branches of the gated groups of one clock are not
balanced against each other, and the balance still does not see the clock
gates' output and tap nets. On the routed wires their short paths need no
hold buffer once the ECO's balance has settled, but the latest clk_core
sink can still move with changes that do not touch it (Design review, V2).
The crossing heads are a list, and the hclk synchronizers' first stages,
which also capture from clk_core in shift mode, are not on it.
