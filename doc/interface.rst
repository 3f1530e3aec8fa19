Interface
=========

This chapter gives what is seen at the ports and registers of ``mallet_pie``.
It is the reference for the testbench and its reference model. Times are in
cycles of the clock named. A cycle number *n* of an event means the clock edge
at the end of cycle *n* captures it, so a value registered in cycle *n* is
visible to logic in cycle *n* + 1.

Ports
-----

Inputs are driven by ``sky130_fd_sc_hd__buf_4`` and outputs load 10 fF. The
budget is the functional mode's, at both grades, and counts from the mean
clock arrival at the registers. Every port's budget in shift mode is 20 ns
of 40 ns. The modes, grades and reset bounds are in Integration notes,
Timing at the boundary.

============================  ===  ========  =====  ========  =========================================
Port                          Dir  Clock     Edge   Budget    Use
============================  ===  ========  =====  ========  =========================================
``clk_core``                  in             north            core clock, 80 or 90 MHz by grade, locked to the laser
``core_rst_n``                in             north  bounded   core reset, active low, asynchronous
``hclk``                      in             north            AHB clock, 50 MHz, asynchronous
``hresetn``                   in             north  bounded   AHB reset, active low, asynchronous
``fe_sync_time[23:0]``        in   clk_core  west   8.1 ns    laser sync timestamp
``fe_sync_valid``             in   clk_core  west   8.1 ns    a sync in this cycle
``fe_photon_time[95:0]``      in   clk_core  west   8.1 ns    channel *c* in bits 24c+23:24c
``fe_photon_valid[3:0]``      in   clk_core  west   8.1 ns    a photon on channel *c* in this cycle
``fe_laser_trig[3:0]``        out  clk_core  west   8.1 ns    laser *k* fires in this cycle
``fe_det_gate[3:0]``          out  clk_core  west   8.1 ns    detector gate of channel *c*
``beam_pixel``                in   clk_core  north  5.0 ns    pixel marker, one cycle a marker
``beam_line``                 in   clk_core  north  5.0 ns    line marker, one cycle a marker
``img_data[63:0]``            out  clk_core  east   5.6 ns    image stream data
``img_valid``                 out  clk_core  east   5.6 ns    image stream valid
``img_last``                  out  clk_core  east   5.6 ns    last beat of a line
``img_ready``                 in   clk_core  east   5.6 ns    image stream ready
``ahb_hsel``                  in   hclk      north  11 ns     AHB-Lite slave select
``ahb_haddr[11:0]``           in   hclk      north  11 ns
``ahb_htrans[1:0]``           in   hclk      north  11 ns
``ahb_hwrite``                in   hclk      north  11 ns
``ahb_hsize[2:0]``            in   hclk      north  11 ns
``ahb_hwdata[31:0]``          in   hclk      north  11 ns
``ahb_hready``                in   hclk      north  11 ns
``ahb_hreadyout``             out  hclk      north  11 ns
``ahb_hresp``                 out  hclk      north  11 ns
``ahb_hrdata[31:0]``          out  hclk      north  11 ns
``scan_en``                   in             south  held      scan shift enable, 0 in functional mode
``test_mode``                 in             south  held      scan test mode, 0 in functional mode
``scan_in[7:0]``              in   clk_core  south  6.25 ns   chain inputs
``scan_out[7:0]``             out  clk_core  south  6.25 ns   chain outputs
============================  ===  ========  =====  ========  =========================================

In functional mode ``test_mode`` and ``scan_en`` are 0. The RTL drives
``scan_out`` low; the chains are stitched into the netlist after synthesis.

Timestamps
----------

Timestamps count picoseconds of the front end's time base (one unit is 1 ps)
and wrap at 2^24. The period *P* of the laser sync is at most 16,383 units, so
that a phase in [0, 4P) fits 16 bits, and the longest four-pulse sequence
(65.532 ns) lasts at most six clk_core cycles at either grade. ``fe_sync_valid`` and each ``fe_photon_valid[c]`` can be
high in every cycle. A sync or photon is *captured* in the cycle in which its
valid is high.

Sync tracker
------------

Every sync that is captured advances the sync slot by *n*, the number of
average periods in its interval from the previous sync, rounded: *n* = 1 below
1.5P, 2 below 2.5P, 3 below 3.5P. Each *n* above 1 counts *n* - 1 missed syncs
(``SYNCS_MISSED``). An interval below 0.5P or at 3.5P or above loses lock
(``LOCK_LOSSES`` counts a locked tracker that loses lock). The slot counts
modulo 4.

The average period is measured over blocks of 2^k consecutive intervals with
*n* = 1, where k is ``TRACK.AVG_LOG2`` as it stands at the sync that starts the
block, so that a change of AVG_LOG2 applies from the next block. *P* is the
block's sum shifted right by its k, at most 16,383, and is replaced when each
block ends. A locked tracker ignores an interval with *n* above 1 for the
average (the block goes on). The sync that loses lock takes no slot and starts
no block. An unlocked tracker starts a block at its next sync, as slot 0,
accepts every interval below 16,384 units as *n* = 1 into the block, restarts
the block at a sync whose interval is 16,384 units or more, again as slot 0,
and locks when the block ends, with *P* from it.

Triggers and gates
------------------

``fe_laser_trig[k]`` pulses for one cycle in the cycle in which a sync of slot
*k* is predicted to be captured, if in the cycle before it acquisition ran, the
tracker was locked and the line entry enabled laser *k*. The prediction is the
capture cycle of the last sync of slot *k* plus the number of cycles between
the last two captures of slot 0 syncs as they stand when that sync is captured,
so that a slot 0 sync counts its own capture. Only captures since the tracker
last started a block while unlocked count, so after a lock the first trigger of
each slot comes from its first capture at or after the block's second slot 0
capture. A sequence (the cycles between those two slot 0 captures, taken in the
order of the syncs, a stand-in of the table's first row included) under three
cycles or of 253 cycles or more predicts nothing, as does a slot 0 capture that
comes before the cycle of a stand-in formed ahead of it. A missed sync counts
as captured in the cycle in which it was predicted, and its prediction of the
next sync of its slot uses the stand-in's sequence. A capture of slot *k* in
cycle *t* replaces the slot's prediction from cycle *t* + 3 on, because the
tracker sees it two cycles late: a trigger that the earlier prediction places
in cycle *t* + 1 or *t* + 2 still pulses. This happens only when the sync
interval shortens abruptly.

The tracker sees a missed sync in the cycle after the capture of the sync that
shows it (the revealing sync). For a missed sync predicted for cycle *p* and a
revealing sync captured in cycle *r*, the triggers of the missed sync's slot
follow these cases until the slot is captured again. The tracker forms a
stand-in only in the table's first row, in cycle *p* - 1 or in *r* + 1 if that
is later, with the sequence from slot 0 captures up to three cycles before,
since it sees a capture two cycles late. A slot 0 capture that it sees by the
cycle in which it would form a missed slot 0 sync's stand-in takes that
stand-in's place. The missed sync's prediction lapses in the first cycle *t*
from *p* on in which *t* = *p* + *S* - 1, for the sequence *S* from slot 0
captures up to *t* - 3.

=======================================  =====================================================
Case                                     Triggers of the missed sync's slot
=======================================  =====================================================
*r* + 1 at most *t*                      pulse in *p*, and in *p* plus the stand-in's sequence
*r* + 1 after *t*                        pulse in *p*, then none; the prediction has lapsed
*p* before the tracker locked            none
=======================================  =====================================================

``fe_det_gate[c]`` is gate bit *c* of the line
entry in each cycle that follows a cycle in which acquisition ran, and 0
otherwise. Acquisition runs in a cycle when the core's run state is 1 in it,
which is also what decides whether a line marker captured in that cycle is
taken. Both outputs are registered at the pins.

The line entry is the ``PATTERN`` entry of the open or last line, taken when
the line opens (see Lines and pixels for its index). It is 0 after
``core_rst_n``, so no trigger or gate shows before the first line.

For a line marker captured in cycle *m* that opens a line, both outputs follow
the new line's entry from cycle *m* + 2 on, and the previous line's entry up to
cycle *m* + 1. No registered design can be earlier: the marker sits in its pin
register in cycle *m* + 1, and the output registers must capture the new entry
at the end of that cycle. The new line's index and entry are therefore formed
in cycle *m* + 1 from state that is settled before the marker, namely the last
line's index, ``PATTERN_LAST``, whether acquisition has opened a line since it
started, and the pattern table. While a commit is waiting for a line marker,
that table and ``PATTERN_LAST`` are the committed ones held in the config
registers, because they take effect at the marker. Seen from the ports, a
COMMIT written while acquisition runs is accepted by the core within six
clk_core cycles of the write's data phase plus three hclk cycles, as a run
command is (see Registers), so a line marker captured within that
time may apply the commit or leave it to the next marker.

==========================================  =========================================================
Case (marker captured in cycle *m*)         Triggers and gates
==========================================  =========================================================
line marker                                 new line's entry from cycle *m* + 2
commit applied at the marker                new line's index and entry from the committed
                                            ``PATTERN_LAST`` and ``PATTERN``, from cycle *m* + 2;
                                            the old table's entry up to *m* + 1
commit accepted in cycle *m* + 1            applies at the next line marker; this one uses the old
                                            table (one accepted in cycle *m* or before applies here)
index wraps after ``PATTERN_LAST``          index 0 of the new line's table, from cycle *m* + 2
first line after acquisition starts         entry 0 of the table in use at the marker, from *m* + 2
sync predicted for cycle *m* + 1 or before  trigger with the previous line's entry
sync predicted for cycle *m* + 2 or later   trigger with the new line's entry
acquisition starts (runs from cycle *r*)    outputs from cycle *r* + 1, with the last line's entry
acquisition stops (stopped from cycle *s*)  outputs 0 from cycle *s* + 1
commit applied while stopped                the last line's entry is kept; the next line takes its
                                            entry from the new table
==========================================  =========================================================

Windowing
---------

For a photon of channel *c* captured in cycle *t*, the *last sync* is the sync
captured in cycle *t* if there is one, else the latest sync captured before *t*.
Its delay *d* is photon time minus sync time, taken as a signed 24-bit number,
so a photon captured with a later sync in the same cycle has a small negative
delay. Its phase is

  phase = slot x P + d - SKEW[c]

where *slot* is the last sync's slot and *P* the period in effect after it, so
that the sync that ends a block gives its photons the new *P*. If the phase is negative, 4P is added; if
it is 4P or more, 4P is subtracted; this is done once. A phase that is still
outside [0, 4P) matches no window. ``SKEW[c]`` is signed and must lie within
[-2P, 2P]; a delay within [-P, 2P) then always reduces into range.

Window *s* of channel *c* matches when START < END and START <= phase < END,
or when START > END and (phase >= START or phase < END). A window with
START = END is off. When two windows match, the lowest *s* wins. The photon is
then counted for source *s*; a photon that matches no window is discarded and
counted in ``NO_WINDOW``.

Photons are discarded in this order of checks, each counted once: acquisition
not running (not counted at all), tracker not locked (``UNLOCKED``), outside a
line (``OUTSIDE_LINE``), no window (``NO_WINDOW``). Every other photon is
counted in ``ACCEPTED`` and in its pixel.

Lines and pixels
----------------

A photon belongs to the pixel and line that are current in its capture cycle.
Markers are one-cycle pulses. While acquisition runs:

* ``beam_line`` closes the open line, if any, and opens a new line at pixel 0.
  A ``beam_pixel`` in the same cycle has no further effect.
* ``beam_pixel`` ends the current pixel. Pixels 0 to 255 are counted; the
  marker that ends pixel 255 ends accumulation, closes the line, and later
  photons are counted in ``OUTSIDE_LINE`` until the next ``beam_line``.
* A photon captured in the same cycle as a marker belongs to the new pixel or
  line.
* Markers while acquisition is stopped, and pixel markers while no line is open,
  are ignored.

Each new line takes the other SRAM half from the line before it. Starting
acquisition (``CTRL.RUN`` to 1) opens no line: photons before the next
``beam_line`` are ``OUTSIDE_LINE``. Stopping acquisition closes the open line.
The first line after acquisition starts is line 0; each line marker adds 1
(16 bits, wrapping). The pattern index is 0 for line 0 and advances by 1 at
each later line marker. A line marker that finds the index at or above the new
line's ``TRACK.PATTERN_LAST`` sets it to 0 instead, also where a commit has
lowered PATTERN_LAST below the index. Triggers and gates
use the entry of the open or last line (see Triggers and gates).

Each line records how many pixels it initialized (1 to 256). The line is drained
and sent as 256 pixels; pixels beyond the count are sent as zeros and the
header's SHORT flag is set. A line closes within 12 cycles of its closing
marker being captured, in the sense that the last photon's count reaches the
SRAM by then.

Counts and correction
---------------------

Each pixel holds a 16-bit count for each channel and source, saturating at
65,535. On output each pixel's counts are corrected per channel *c*:

  R[c][s] = sat( ( sum over s' of M_c[s][s'] x N[c][s'] ) >>> 14 )

where M_c is the signed Q2.14 matrix of channel *c* (``COEF``), N is the count
taken as an unsigned 17-bit value, products are 33 bits, the sum 35 bits, the
shift arithmetic, and sat() clamps to [0, 65535].

Image stream
------------

A line is sent as one header beat and 256 pixels of four beats, 1,025 beats in
all. ``img_last`` marks the line's last beat. The stream follows valid/ready:
a beat moves in a cycle with ``img_valid`` and ``img_ready`` both high, and
``img_valid`` and ``img_data`` hold until it does. Lines are sent in the order
in which they closed. When no line is ahead of it, a line's header beat is on
the stream, with ``img_valid`` high, from cycle *m* + 22, where *m* is the
capture cycle of its closing marker, or the first stopped cycle for a line
closed by stopping acquisition.

Header beat:

=========  ==========  ====================================================
Bits       Field       Meaning
=========  ==========  ====================================================
15:0       LINE        line number since acquisition started
19:16      PATTERN     pattern index of the line
23:20                  0
24         SHORT       fewer than 256 pixels were initialized
25         OVERRUN     a line lost pixels since the header before
26         STOPPED     the line was closed by stopping acquisition
31:27                  0
40:32      PIXELS      pixels initialized, 1 to 256
63:41                  0
=========  ==========  ====================================================

Pixel beat *c* (0 to 3) holds channel *c*: R[c][s] in bits 16s+15:16s.

The drain sends one pixel every ``ceil(64/LANES)`` cycles or faster while
``img_ready`` is high. Each header takes one more cycle of the correction, so a
line needs 256 x ceil(64/LANES) + 1 cycles there. At the minimum dwell, line
markers must therefore be at least one cycle further apart than 256 dwells
(any beam turnaround gives this). An output FIFO of four pixels absorbs short
stalls. Even at that spacing no cycle of the correction is lost while each
stall of ``img_ready`` (cycles low in a row) lasts at most 12 cycles and is
followed by at least three times as many cycles with ``img_ready`` high, so
that ``img_ready`` is high in at least three of every four cycles. Lines that
follow closer, or stalls beyond that bound at the minimum spacing, fall behind
and end in an overrun.

Overrun. One closed line can wait while another drains. If a line opens in a
half whose line has not been read to its end, every pixel of that old line not
yet read is sent as zeros at the full output rate (one beat a cycle while
``img_ready`` is high), ``LINE_OVERRUNS`` counts the line once, and OVERRUN is
set in the first header that the correction takes after the overrun. A header
that the correction has already taken keeps its value. A line has been read to
its end once its last initialized pixel is read. Reusing the half of a short
line after that is no overrun, even while its zero pixels are still being sent.
The drain makes no read of a half from the cycle after a line opens in it. A
waiting line whose half is reused before its drain starts is sent as its header
and 256 zero pixels; if a further line then closes into that half before it is
sent, the waiting line is dropped without being sent, having been counted once.
Only lines shorter than the output's own line time, or a stall of ``img_ready``
longer than a line, lead to a dropped line.

Registers
---------

The slave takes single 32-bit accesses. A transfer with ``ahb_hsize`` other than
2, an unaligned address or an unmapped address gets an ERROR response (two
cycles, the first with ``ahb_hreadyout`` low). Other transfers complete with no
wait states, but for those held after ``hresetn`` (see Resets). Reads of write-only registers return 0, and writes to read-only
registers complete with OKAY and change nothing. Registers marked *config*
have no reset and keep their contents through both resets.

=======================  =======  ======  ==============================================
Offset                   Name     Access  Fields
=======================  =======  ======  ==============================================
0x000                    ID       RO      0x4D50_0001
0x004                    PARAM    RO      [3:0] LANES, [11:8] ceil(64/LANES)
0x008                    CTRL     RW      [0] RUN
0x00C                    STATUS   RO      see below
0x010                    COMMIT   WO      any write requests a commit
0x014                    SNAPSH   WO      any write requests a status snapshot
0x018                    TRACK    config  [2:0] AVG_LOG2, [11:8] PATTERN_LAST
0x040 + 4i, i 0..15      PATTERN  config  [3:0] LASER enables, [7:4] detector GATE
0x080 + 4c               SKEW     config  [15:0] signed skew offset of channel c
0x100 + 4(4c + s)        WINDOW   config  [15:0] START, [31:16] END
0x200 + 4(8c + 2s + j)   COEF     config  [15:0] M_c[s][2j], [31:16] M_c[s][2j+1]
0x300 + 4n, n 0..7       COUNT    RO      snapshot of counter n
=======================  =======  ======  ==============================================

Unused bits read 0. Counters: 0 ACCEPTED, 1 NO_WINDOW, 2 UNLOCKED,
3 OUTSIDE_LINE, 4 LINE_OVERRUNS, 5 SYNCS_MISSED, 6 LINES_SENT, 7 LOCK_LOSSES.
Each is 32 bits, wraps, and is cleared by ``core_rst_n``. Photon counters add
every photon of the cycle. LINES_SENT counts a line when its header beat moves.
``COUNT`` registers keep the last snapshot and have no reset.

STATUS:

====  ==============  =======================================================
Bit   Name            Meaning
====  ==============  =======================================================
0     COMMIT_BUSY     a commit is requested or being carried out
1     COMMIT_NEEDED   the core has run on its defaults since its last reset,
                      until the first commit after it loads its coefficients,
                      which is before COMMIT_BUSY falls
2     RUN_BUSY        a run command is on its way to the core
3     SNAPSHOT_BUSY   a snapshot is on its way
4     CORE_RESET      the core is in reset, as seen in hclk
5     LOCKED          the tracker is locked, as seen in hclk
====  ==============  =======================================================

A STATUS read right behind a COMMIT, CTRL or SNAPSH write that gets OKAY shows
that command's busy bit as 1.

CTRL.RUN reads the core's run state as seen in hclk. A write to CTRL sends a
run command with the written RUN bit; acquisition starts or stops within six
clk_core cycles of the write's data phase plus three hclk cycles. A run command
whose RUN bit equals the core's run state changes nothing. RUN = 1 while running
is therefore no new start and keeps the line number and pattern index. The run
state lives in clk_core and is cleared only by ``core_rst_n``.

Commit
------

Software writes the config registers and then COMMIT. The settings take effect
together at a line boundary: a commit accepted while acquisition runs applies at
the next ``beam_line`` that is captured, so that every photon captured in that
cycle or later uses the new pattern, skews and windows, and every photon before
it the old ones. A commit that the core accepts in cycle *a* while acquisition
is stopped applies in cycle *a* + 1, but no earlier than eight cycles after the
stop (cycle *s* + 8 for acquisition stopped from cycle *s*), when the photon
pipeline is empty.
The coefficients change when every line closed before the commit applied has
been corrected, whether or not a new line has closed; every pixel of one line is
corrected with one matrix. COMMIT_BUSY then falls.

Collisions
----------

==========================================  =========================================================
Case                                        Outcome
==========================================  =========================================================
accumulation and drain on one bank port     accumulation reads first; the drain reads in a free cycle
init and a hit on one pixel                 the word is written with 0 plus the hits of that cycle
two updates of one word in flight           each sees the previous one's result (forwarding)
config write while COMMIT_BUSY              ERROR, register unchanged
COMMIT while COMMIT_BUSY                    ERROR
COMMIT, CTRL or SNAPSH while CORE_RESET     ERROR
CTRL write while RUN_BUSY                   ERROR, run state unchanged
write right behind COMMIT, CTRL or SNAPSH   counted as busy: ERROR if it is one of the cases above
SNAPSH write while SNAPSHOT_BUSY            ERROR
CTRL.RUN while a commit is pending          accepted; a stop closes the line; the commit then applies
                                            at once, or at the next line marker after a restart
snapshot and a counter update               all eight counters are copied in one clk_core cycle
                                            *u*, with what they counted up to cycle *u* - 1.
                                            A photon, or a line marker that causes an overrun,
                                            captured in cycle *t* is counted in *t* + 6, a sync
                                            that shows a miss or loses lock in *t* + 2, and a
                                            line in the cycle after its header beat moves
two windows match one photon                the lowest-numbered window wins
pixel and line marker in one cycle          the line marker acts; the pixel marker is ignored
photon and marker in one cycle              the photon belongs to the new pixel or line
sync and photon in one cycle                the photon's last sync is that sync (signed delay)
AHB access during core_rst_n                config and read accesses complete; see reset table
==========================================  =========================================================

Resets
------

Both resets are active low and asynchronous at the pins. ``core_rst_n`` asserts
at once and is released through a two-flop synchronizer in clk_core.
``hresetn`` is synchronized in both directions, assertion included, so that no
register select or write enable changes outside its timing window; the slave
enters reset two hclk cycles after ``hresetn`` falls and leaves it two cycles
after it rises.

==============  ==========================================================================
Reset alone     Effect
==============  ==========================================================================
core_rst_n      Clears the sync tracker, the photon, bank and drain pipelines, the half
                records, counters, the output stream and the core side of the commit,
                run and snapshot handshakes. The tracker is left unlocked, with no
                block begun. Acquisition stops, every core setting returns to its default
                (windows off, skews 0, identity matrices, patterns 0, AVG_LOG2 4,
                PATTERN_LAST 0) and COMMIT_NEEDED is set. SRAM contents are kept but
                never sent. The AHB registers, config and COUNT registers keep their
                contents. A commit that was being carried out is abandoned; the hclk side
                keeps COMMIT_BUSY until the core, out of reset, has taken the request
                again and finished it. A pending snapshot is finished the same way. A
                pending run command is dropped once the reset is seen in hclk, so a core
                reset never restarts acquisition. A commit that the core accepted before
                an ``hresetn`` and then lost to ``core_rst_n`` is not carried out;
                COMMIT_NEEDED shows it.
hresetn         Clears the AHB state and the hclk side of the handshakes. Config and COUNT
                registers keep their contents. A commit that the core has accepted is
                finished by the core from the unchanged config registers, and config
                writes get ERROR until the core's busy level is seen low in hclk. A commit
                or run command that the core had not taken is dropped; the core keeps its
                run state. A snapshot in progress is dropped.
==============  ==========================================================================

Both SRAM ports are deselected during ``core_rst_n`` and whenever the banks
have neither an accumulation update nor a drain read to make.

During ``core_rst_n`` ``img_valid`` is 0 and front-end and marker inputs are
ignored. During the slave's reset ``ahb_hreadyout`` is low, and it stays low
for two more hclk cycles, four in all after ``hresetn`` rises, while the
synchronized core levels settle. An address phase that completes at one of
the first four hclk edges after the rise, with ``ahb_hready`` high from
another slave, is held, and its data phase gets three or four wait states and
then completes normally (OKAY, or ERROR by the rules of Registers), unless
``hresetn`` falls again first. The slave enters reset two hclk edges after
``hresetn`` falls, so an address phase at the first edge after the fall is
still carried out. A transfer whose address phase completes at a later edge
while ``hresetn`` is low, or that a reset cuts, is not carried out, and its
data phase ends OKAY, with read data 0, after the slave wakes. AHB-Lite
resets its masters with ``hresetn``, so they present no transfer then.

Minimum lengths: ``core_rst_n`` low for at least 4 clk_core cycles and 4 hclk
cycles; ``hresetn`` low for at least 4 hclk cycles and 4 clk_core cycles. These
cover the two synchronizer stages of each reset and one handshake step of the
other side, so that every handshake sees the reset. Counted together from the
fall, the two counts for ``hresetn`` hold at the specified clocks, where one
hclk period holds at most two clk_core edges at either grade. At any other
ratio the clk_core cycles must follow the hclk cycles (Protocol models,
Decisions).

Lane schedule
-------------

The 64 products of a pixel are numbered j = 16c + 4s + s'. In cycle *t* of a
pixel, lane *i* forms product tL + i (L = ``LANES``). Result r = 4c + s sums
products 4r to 4r + 3; where these fall in two cycles, the partial sums are
merged before the shift.

=====  ==============  ==========================
LANES  cycles a pixel  results split over cycles
=====  ==============  ==========================
6      11              1, 4, 7, 10, 13
7      10              1, 3, 5, 8, 10, 12, 15
8      8               none
9      8               2, 4, 6, 11, 13, 15
10     7               2, 7, 12
11     6               2, 5, 8, 13
12     6               none
=====  ==============  ==========================
