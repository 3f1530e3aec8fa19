Verification
============

The top-level testbench ``mallet_pie_tb`` (``tb/mallet_pie_tb.sv``) drives
``mallet_pie`` only at its ports and checks it against a reference model,
``tb/mallet_pie_model_pkg.sv``. Both are written from the interface chapter,
not from the RTL. tb/ holds release 1.2's bench, which every release from 1.2
to 1.5 shares, and this chapter describes it, noting where release 1.1's
differs. The model is a SystemVerilog package: it takes the pins that
the design captures in each clk_core cycle and keeps the sync tracker (slot,
average period, lock and trigger prediction), the windowing (signed delay,
phase, one correction, four windows), the line and pixel state, the per-pixel
counts with saturation, the status counters and the list of closed lines. From
a closed line it forms the expected header and the corrected pixels (Q2.14
coefficients, counts taken as unsigned 17-bit values, a 35-bit sum, an
arithmetic shift by 14 and saturation to 0 to 65,535).

Bench
-----

clk_core runs at ``+period_ns`` (12.5 ns by default) and hclk at 20.006 ns
with an offset of 3.7 ns, so that the two clocks slide through every phase
relation. Free-running generators in clk_core drive the laser syncs, the
photons of the four channels, the beam markers from a queue of scan items and
``img_ready``. Each run is a sequence of software steps on the AHB-Lite bus
(single 32-bit transfers) and of scan and photon settings.

The bench checks:

* every line on the image stream against the model, beat by beat, including
  the header fields, the line order, the 1,025-beat length and ``img_last``;
* that ``img_valid``, ``img_data`` and ``img_last`` hold while ``img_ready`` is
  low, and that ``img_valid`` is low during core reset;
* ``fe_det_gate`` and ``fe_laser_trig`` in every cycle, and both 0 during core
  reset; each line keeps the pattern entry that it opened with, and the
  outputs follow it from two cycles after its marker (release 1.1's bench
  left both outputs unchecked for 16 cycles after each marker, commit and run
  change); a missed sync does not pause this check, because the model counts
  it as captured in its predicted cycle;
* every AHB response: OKAY with no wait state, ERROR as two cycles with
  ``ahb_hreadyout`` low in the first, and ``ahb_hreadyout`` low from the third
  hclk edge after ``hresetn`` falls to the fourth edge after it rises;
* status snapshots against the model's counters;
* for placed photons, that the model's outcome is the one worked out by hand,
  so that a case cannot pass by missing its target.

The model needs to know when the core applies a run command or a commit. The
specification gives these moments as bounds, so the bench keeps the photon and
marker inputs quiet from the CTRL or COMMIT write until the bound has passed
and then tells the model. The two runs of release 1.2 do not wait: the model
reads the run change from the gates of the next cycle and fails if it is not
seen within the bound, and for a marker that meets a commit inside its
window it reads from the gates two cycles later whether the commit applied,
then checks that a single threshold divides the markers that took it from
those that did not. The model runs up to two cycles behind the pins while
such a change is unsettled. For the same reason the sync generator pauses from
a core reset until six cycles after its release, since a sync caught by the
reset synchronizer would shift the slot numbering.

SRAM accesses are observed through ``tb/sram_model.sv``, which reports each
write with its instance path and address, and each read (port 1, or port 0
with ``web0`` high) with its instance path, address and the rising edge that
selected it. A line marker's latency is the number of clk_core cycles from its
capture to the last write into the half of the line that it closed. From the
same reports the bench checks in every run:

* that no SRAM port is selected at a rising edge while ``core_rst_n`` is low,
  from the first edge after it falls, because the reset clears the bank and
  drain pipelines;
* that no port is selected once the block has been idle for 8 cycles, idle
  meaning no line open, none waiting to drain and none on the stream, because
  the banks read only to accumulate or to drain and write only to accumulate;
* that every write lands on a pixel that an open line has reached in the last
  16 cycles, so that no update survives a core reset or targets a pixel ahead
  of the scan.

The first three edges of a run are not judged by these checks, nor by the
check that ``img_valid`` is low during core reset, because the initial reset
has not yet reached every flop.

Random coefficient matrices fill all 64 positions with 16-bit values of any
pattern. The generator then uses the lane schedule of the interface chapter
(lane *i* forms products *i*, *i* + LANES, ...) and sets or clears one bit
where needed, so that among the coefficients that each lane takes every bit
is both set and clear. Photons of the mixed mode draw their source from
weights of 0 to 3 that are drawn again at every pixel, so that the four counts
of a channel differ from pixel to pixel and some are 0.

Lines are paced in every run but the workload and the stall run: a line lasts
at least as long as the line before it takes to drain (256 pixels, zeros at four
cycles each), so no half is reused before it is read.

Runs
----

The bench has twelve runs, each selected by ``+test=NAME``; release 1.1's
has the first ten. Every run ends with
``BENCH PASS`` only when no check failed. The last column names the findings
that the run covers (Design review).

==================  ==================================================================  ==========
Run                 Contents                                                            Review
==================  ==================================================================  ==========
``workload``        One photon per channel per cycle, six lines of 256 pixels at the    R4, R14
                    minimum dwell of ceil(64/LANES) cycles with line markers one cycle
                    further apart than 256 dwells, identity matrices, img_ready high.
                    Every line is compared and the figures are printed.
``core_reset``      core_rst_n alone in mid-traffic with a line on the stream, then a   R3, S1
                    config write and photons and markers in the first cycle after it.
                    Acquisition stays off, COMMIT_NEEDED is set, counters are cleared,
                    and a restart without a commit runs on the defaults (no window).
                    Then four resets in mid-line, each with every photon on one
                    source so that two banks update in every cycle, and a checked
                    line after the last.
``ahb_reset``       hresetn alone while lines are sent. A transfer in the first cycle   S1, S3, S6
                    after it waits and completes. With a commit taken by the core,
                    config writes get ERROR until COMMIT_BUSY falls, and the commit
                    still applies at the next line marker. A snapshot in flight is
                    dropped.
``reset_min``       Both resets at their minimum length, alone and together, asserted   R9, S3, S6
                    in each hclk cycle of a commit handshake and of a snapshot
                    handshake, from random traffic (``+seed``). After each: a commit,
                    a snapshot and a checked line.
``phase``           Placed photons: skew above the delay, a window that ends at 4P, a   R1, S5
                    wrapping window, START = END, phases left outside [0, 4P) after
                    one correction, skews of +2P and -2P, two windows matching, a
                    missed sync, and a sync and photon in one cycle with a negative
                    delay. Then, with every laser enabled, syncs missed singly and
                    two in a row, slot 0 among them, with every trigger compared
                    across each gap.
``counts``          Two pixels of 66,000 and 33,000 cycles, giving counts from 32,768   R2
                    up to saturation under identity, off-diagonal and negative
                    matrices, including -2.0 and 1.99994. Then four random matrices,
                    one a line, on mixed photons at dwells of ceil(64/LANES), 40,
                    1,100 and 20,000 cycles (256, 128, 40 and 2 pixels), giving
                    counts from 0 to several thousand, with short img_ready stalls
                    as in the stall run.
``lines``           Acquisition started in mid-line; lines of 256, 200 and 260 pixels;  R3, S2
                    pixel and line markers in one cycle; the first line after a core
                    reset, after hresetn and after a restart.
``stall``           Full rate on source 0 at a dwell of ceil(64/LANES) + 2, an          R4
                    img_ready stall of 400 cycles and 30% random stalls: the lag to
                    the last beat must be back within one line and pixels must come
                    every ceil(64/LANES) cycles while img_ready is high. Then a dwell
                    of ceil(64/LANES) - 1: every line keeps 1,025 beats, the lost
                    pixels are zeros, LINE_OVERRUNS counts the lines and OVERRUN is
                    set in the next header. Last, with four windows and a random
                    matrix, img_ready low at random for 1 to 3 cycles and one stall
                    in eight for 4 to 24, often enough that the output backs up
                    into the correction: three lines at the minimum dwell, then
                    three lines of 24 pixels at 700 cycles on mixed photons, so
                    that counts above 255 pass through a correction that holds.
                    No pixel may be lost.
``commit``          A commit at a line marker under full-rate photons with different    R6, R7, S4
                    skews, windows, patterns and coefficients; a stop with a commit
                    pending, which sends the last line with STOPPED and applies the
                    commit; a commit while stopped with two lines still draining; a
                    commit and a RUN write back to back.
``status``          Every counter moved and compared; a snapshot swept over each cycle  R9
                    of a counter update and of a core reset; ERROR for hsize,
                    unaligned and unmapped addresses, for busy COMMIT, CTRL and SNAPSH
                    writes, for config writes while COMMIT_BUSY and for writes during
                    core reset; writes to read-only registers; unused bits; a lock
                    loss.
``pattern_switch``  Syncs three cycles apart with every laser enabled, a line marker    T1
                    in each cycle of the twelve-cycle sequence, so that a trigger is
                    predicted in the marker's cycle and one to three cycles after
                    it; markers one, two and three cycles apart; six stops and
                    starts among markers two or three cycles apart; a change to
                    syncs four cycles apart and six syncs that show a miss one cycle
                    after the previous sync, before the missed prediction fires.
                    Lines this short overrun the drain: a header may skip only lines
                    whose half was reused and closed again, must skip those reused
                    long before, must carry OVERRUN after a skip, and LINE_OVERRUNS
                    is bounded by the skipped and the closed lines.
``commit_switch``   Eighteen commits over three tables (PATTERN_LAST 3, 1 and 5, no     T1, T2
                    gate shared between tables), each with a line marker 0 to 17
                    cycles after COMMIT, across index wraps; the markers that apply
                    the commit must follow those that do not; a commit while stopped,
                    then a restart that keeps the last line's entry until a line
                    opens.
==================  ==================================================================  ==========

The runs are listed in ``design.json`` as plusargs, with ``+seed=7`` for
``reset_min``.

Figures
-------

The workload run prints these lines, which the limits bind.

=========================  ==============================================================
Figure                     Meaning
=========================  ==============================================================
``photons_lost``           counts that differ between the stream and the model, plus the
                           counts of lines that were never sent
``pixel_cycles``           longest interval between the first beats of two pixels of one
                           line, in clk_core cycles, with img_ready high throughout
``lanes``                  ``mallet_pie_pkg::LANES``
``line_latency_cycles``    longest time from a line marker's capture to the last SRAM
                           write into the half of the line that it closed
=========================  ==============================================================

Speed grades
------------

The 90 MHz configuration reads its own design file, whose clk_core period is
11.111 ns, so the sign-off runs all twelve bench runs at that period, on the
RTL, on the synthesized and final netlists and for the mutants, and the
workload that gives its power runs there too. The bench counts its waits in
clock cycles and takes its period from ``+period_ns``, so it needs no change.
In the release 1.5 run both configurations' bench checks passed with the same
figures (6 cycles a pixel, a line latency of 9 cycles, no photon lost), and
their coverage and mutant checks gave the same results (Mutants).

Correction unit
---------------

``tests/xtalk_unit_tb.sv`` tests ``xtalk_control`` with its lanes alone, built
once for each of LANES = 6, 7, 8, 10 and 12 (``make unit``, from
``tests/unit.mk``). Its result and header registers stand behind clock gates,
so the build takes the clock gate cell from the kit's functional models, with
``scan_en`` held at 0. It sends lines of headers, pixels and zero pixels with
counts of 0, 32,767, 32,768, 65,535 and random values, checks every result
against the model's correction and the longest interval between results at
full flow against ceil(64/LANES), and checks that new coefficients are taken
at a header of their generation and through the idle path, and that no pixel
mixes two matrices. Each build prints its check count and ``make unit`` ends
with the number of builds passed and failed.

After these, six pairs of short lines are sent in which the second line's
header waits for new coefficients right behind the first line's last pixel,
and then one line with gaps between items in 30% of the cycles, all with
``res_ready`` low in half the cycles. While ``item_valid`` is low the item
flags and counts take random values, because they carry no meaning then. In
every cycle in which stage 4 holds no valid item (a tag that the bench reads
inside ``xtalk_control``), no result gate may open and ``res_data``,
``res_header`` and ``res_last`` must hold (Specification, RTL freeze). They
must also hold while ``res_valid`` is high and ``res_ready`` low. ``make
xtalk-unit-test`` runs the five builds alone, and ``make xtalk-unit-test-bad``
runs the bench at the package's LANES on a copy of ``xtalk_control`` whose
result gate 5 ignores the valid tag (survivor 91), where it fails.

Clock gate units
----------------

``tests/sram_gate_tb.sv`` tests ``accum_sram`` with its two clock gates and
the SRAM model (``make sram-gate-test``). It writes every word, then runs
4,000 cycles of random writes and reads, half of them on eight words so that
reads meet recent writes, 500 cycles in test mode and a read-back of every
word. In each cycle it counts the rising edges of both macro clocks against
the selects (port 0 on a write or a read, port 1 on a read, both in every
test mode cycle), compares the read data with a reference memory, and checks
that no read or write reaches the SRAM in test mode.

``tests/status_unit_tb.sv`` tests ``status`` with its counter gates
(``make status-unit-test``). Every counter input takes random values over
its whole width, with the share of non-zero cycles drawn again every 300
cycles, for 40,070 cycles with a core reset at the start (with no falling
edge) and one in mid-run. Snapshots are taken through the module's own
handshake with random gaps, and every counter is compared with a reference
at each snapshot and at the end.

Both run in four states with the kit's cell models and are part of ``make
unit``. ``make sram-gate-test-bad`` keeps port 1 selected in test mode and
``make status-unit-test-bad`` adds a stuck bit to the OUTSIDE_LINE increment;
each fails its test.

Block and tracker units
-----------------------

``tests/core_unit_tb.sv`` runs the whole block with the SRAM model and the
kit's cell models in four states (``make core-unit-test``). At LANES = 12 and
the minimum line spacing (a pixel marker every 6 cycles, a line marker every
1,537), with a photon on every channel in every cycle and every photon in
window 0, it sends ten lines for each ``img_ready`` pattern: always high, low
3 of every 12 cycles, low 4 of every 16, one stall of 8 cycles a line at 24
phases around mid-line and the line end (26 lines), and low 12 then high 36.
Every header and every pixel count is checked exactly (6 counts a pixel, 7 in
pixel 255), as are 1,025 beats a line, ``img_last``, LINE_OVERRUNS and
LINES_SENT. The AHB cases drive ``ahb_hready`` as an interconnect does, high
from a default slave outside this slave's data phases: a write of PATTERN[0]
and a read of ID whose address phase completes in the first to fifth hclk
cycle after ``hresetn`` rises, the same held through the reset, and a write
of PATTERN[0] held through the reset and dropped at the rise ahead of a read
of ID in the second and third cycle. On release 1.5's RTL 14 of the first
18 cases failed, and the last two failed on the first version of the held
address phase (Release 1.6 run record, Tests).

``tests/tracker_unit_tb.sv`` drives ``sync_tracker`` alone (``make
tracker-unit-test``) with its own model of Interface, Sync tracker and
Triggers and gates, and checks ``fe_laser_trig`` in every cycle against the
model's set of predicted cycles, with lock, P in every copy, the lock losses,
the missed syncs and ``fe_det_gate``. Its 26 cases are steady sequences of 4
to 6 cycles, sequences of 2 and 3 cycles, jittered sync spacing, AVG_LOG2
lowered and raised within a block (running and stopped, and before the first
block after reset), re-locks after a lock loss with AVG_LOG2 0 and 1 and
after a long unlocked stretch, and sequences of 252, 253, 250 to 260, 266,
3,200 and 6,400 cycles. On release 1.5's RTL 19 cases fail.

Mutants
-------

In the release 1.6 run the mutant check caught 28 of 30 drawn mutants and 18
of 20 in control logic, the same survivors as on release 1.5's RTL, and the
bench covered 98.8% of the RTL's lines (925 of 936) and 97.4% of its branches
(370 of 380). Most lines and branches left out are those of the held address
phase in ``ahb_regs``, which the locked bench never drives, since its master
takes this slave's ``ahb_hreadyout`` as ``ahb_hready``; the block unit test
covers them (Block and tracker units). Survivors 14 (bit 2 of
the OUTSIDE_LINE increment stuck at 1) and 16 (port 1 of an SRAM selected in
test mode) are not seen by the block bench, whose runs never have one to
three photons outside a line and never drive test mode with the SRAMs in
view; the status and SRAM gate unit tests fail on both. Survivor 91 opens
result gate 5 of the correction without a valid item in stage 4, whenever the
stage's header or zero flag is set or its step is 5. The drain keeps the
flags of its last item while ``item_valid`` is low, so the load mostly writes
a value that the registers already hold or that the next item overwrites.
It shows at the correction's outputs when a header waits for new coefficients
behind a line's last pixel while that pixel's result waits on a stalled
stream. At LANES = 12 the gate holds result 15 (channel 3, source 3), which
is then cleared before it is taken. The block bench passes with it, and the
mutant check did not prove the mutant equivalent. The correction unit test
fails on it. Survivor 94 is the lost reset of ``update8_valid`` below.


On release 1.2's RTL, the patched copy that its ECO stage builds, the
sign-off mutant check with the twelve runs caught
30 of the 30 drawn mutants and 19 of the 20 drawn in control logic, besides
three proved equivalent, as the ten runs did on release 1.1's. No mutant of
that draw falls in the new pattern entry logic of ``line_control``, so the
draw does not measure the new runs. The survivor is the lost reset of
``update8_valid`` in bank 3. With it, the SRAM accesses of all ten runs of
release 1.1 were the same as without it, as were the outputs of
core_reset under 40 seeds and of reset_min under 18, which together assert
core_rst_n in mid-line with bank 3 updating in every cycle. No port or SRAM
pin was seen to depend on it. Reading the RTL explains why: the register
loads the bank's request valid at every clock edge, and that valid is itself
cleared by the reset, so the first clock edge inside a reset of the specified
minimum length (four cycles) clears the register as the reset would. Only a
reset with the clock stopped could show the mutant, which the specification
does not allow, so no bench run can catch it.

Lint
----

``make lint`` runs Verilator's lint with all warnings on the RTL, the bench's
SRAM model and the clock gate cell's functional model, which it reads from the
PDK as a library. The RTL sets no timescale, so the lint gives it the kit's
1 ns / 1 ps. ``tests/lint.vlt`` waives six warnings, each with its reason. Two
are the open ``busy`` and ``idle`` outputs of the banks and the correction,
which the top does not use, and four are width extensions in the bench's SRAM
model, which is not part of the design. Any other warning stops the lint.

Not covered
-----------

The SRAM read addresses and the half of each write are not checked.
``scan_out`` is not judged in functional mode: the RTL ties it low, but in
the netlist it shows the last flop of each chain, and the bench runs on both.
The block bench does not change TRACK.AVG_LOG2 or TRACK.PATTERN_LAST while
the tracker or a scan is running, does not depend on the slot numbering after
a lock loss, and does not close lines faster than the stream can send 1,025
beats each; the tracker unit test covers the first two for the tracker alone.
That test models no missed sync of a slot that still has a prediction, so the
stand-in and expiry cases of Interface, Triggers and gates rest on the block
bench's early misses; it holds every laser enabled and does not check
``slot_offset`` or ``last_time``. The block unit test runs one seed, and its
stall patterns stay within the stated bound. Probe runs of the same bench
with 14 low and 42 high, and 15 and 45, lost nothing, and one with 20 and 60
counted 9 overruns. Scan shift is outside this bench, and its netlist runs are those
that the sign-off makes.

The run changes and a commit's acceptance have no pin, so the two runs of
release 1.2 take them from the gates: a shift of one cycle of both inside the
specified bound would pass, and while the line entry has no gate set (before
the first line after a reset) a run change is assumed at the bound. The commit
window is the bench's own 4 hclk plus 8 clk_core cycles, and a commit applied
while stopped is not timed. In those two runs photons are off, so a line whose
pixels were zeroed while it was read looks like any other, LINE_OVERRUNS is
only bounded, OVERRUN is required after a skipped line but never checked
absent, and the drain's 64-cycle margin in the skip rule is the bench's own
figure.

The bench sets its own time unit (1 ns) and precision (1 ps), so that its
clocks are the same in any simulator; without it, one simulator's default of
1 ns precision rounded clk_core to 12 ns and let ``core_rst_n`` fall on a
clk_core edge. At such an edge the SRAM still takes the write that was
selected before the reset, and the bench accepts it, as it already did for
the port checks. No bench run places a reset edge exactly on a clock edge
since then. The bench ends with ``$finish`` also when checks failed, so only
the "BENCH FAIL" lines in its log, which the sign-off reads, show a failure.
Calls of ``$urandom`` in the clocked generators follow the simulator's own
seed, not ``+seed``, so a run is repeated only in the same simulator with the
same seed.
