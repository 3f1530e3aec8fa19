Protocol models
===============

Two Murphi models check the parts of the design whose ordering rules are
easiest to get wrong: the read-modify-write pipeline of one accumulator bank
(``model/bank_pipeline.m``) and the commit, run and snapshot handshakes
between hclk and clk_core (``model/handshakes.m``). Both were written from the
interface and unit chapters before the RTL, at the smallest size at which
requests collide. Each is explored exhaustively by rumur. A failed assertion
or invariant, or a cover point that is never reached, ends the run with an
error.

``make model`` generates each verifier, compiles it with ``cc -O2 -mcx16`` and
runs it in ``build/model/``, where the full log of each run is kept. It
installs nothing and stops with a message if rumur is missing (Debian package
``rumur``). ``make model-faults`` sets each design constant listed in
``model/model.mk`` to its faulty value and requires the model to fail. Neither
target runs in CI. A run that takes more than 600 s fails, and a model that
runs past five minutes is to be cut down.

Results
-------

Figures are from the run of ``make model`` at commit f4c6ba6, which added
the models, on the development machine (AMD EPYC, four verifier threads,
rumur 2025.02.02). The models have not changed since, and the release 1.5 run
does not run them, since ``make model`` is not part of ``make signoff``. Time
is that of the verifier's run, without generation and compilation, which take
about a minute more.

=================  ===========  ============  ======  =========
Model              States       Rules fired   Time    Result
=================  ===========  ============  ======  =========
bank_pipeline      14,281,977   91,781,217    112 s   no error
handshakes         5,182,254    43,140,069    48 s    no error
=================  ===========  ============  ======  =========

Every cover point of both models was reached in that run. ``make
model-faults`` was run once at the same commit, and each of its seven
variants failed with the error given under Counterexamples, within 4 s each.

Bank pipeline
-------------

The model holds one bank with two halves of two pixels (four words) and one
channel, whose count saturates at 2. Each rule firing is one clk_core cycle.
The environment chooses, in every cycle, a pixel marker, a line marker, a stop
or no marker, and whether the open pixel has a hit. These choices stand for
the tags of cycle 5, registered into the request register at the end of
cycle 6. The stages are as follows.

=====  ==================================================================
Cycle  Work
=====  ==================================================================
6      request register loaded (valid, init, address, increment)
7      port 1 address captured by the SRAM at the end of the cycle, for an
       update that reads or else for the drain
8      read at the falling edge, read data registered at the end
9      increment, forwarding from the newest matching write among the
       write register and the two writes behind it
10     write register drives port 0, captured at the end of the cycle
11     write lands at the falling edge
=====  ==================================================================

An init update writes 0 plus the hits of its cycle and issues no read. An
update whose word matches an update in cycles 8, 9 or 10 issues no read, since
those are exactly the three writes it forwards from in cycle 9. The drain
reads on port 1 in any cycle in which no update reads, one word a cycle, and
its data comes back two cycles after the grant. A closed line is recorded in
its half and drained no earlier than 8 cycles after ``close_pulse``. Pixels
beyond the line's count are sent as zeros without a read. When a line opens in
the half of the line being drained, the pixels not yet requested are sent as
zeros. When a line opens in the half of a closed line that has not started,
that line is dropped.

The model checks these properties in every reachable state:

* every word written equals the sum of the increments since its init,
  saturated, and forwarding never uses unknown data;
* port 1 never reads the word that port 0 writes at the same falling edge
  (the SRAM returns unknown data then);
* a drain read never finds a write to its word in cycles 7 to 11, never reads
  the half of the open line, and returns the count of the line being drained;
* the drain gets its data in grant order, sends every line whole and pixel by
  pixel, and drains two waiting lines in closing order;
* the drain is never refused in two cycles running and never goes three
  cycles running without progress, so every line it starts ends within a
  bounded time (two cycles without progress do occur).

Cover points show that the run reaches forwarding from each of the three
writes, a saturating count, a read skipped for a write in flight, a refused
drain read, zeros beyond a short line's count, a line overrun while it is
read, a waiting line dropped, and two closed lines waiting at once.

Left out of the model: the other seven banks, the second channel of each word,
pair coalescing and everything before cycle 6, the header and the correction,
output stalls (the drain always has room), counts above 2 and lines longer
than two pixels. A stall only delays the drain's requests, and the markers can
come in any cycle, so every order of an overrun against the drain's reads is
still reached. Line numbers are kept modulo 4, and a word that no line will
read again is forgotten by the model so that stale contents do not multiply
the states.

Handshakes
----------

Each rule firing is one edge of hclk or of clk_core, or a change of a reset
pin, so the two clocks run at any ratio. Every synchronizer has two flops, and
a first stage whose input has just changed may take the new value one edge
late, as a metastable flop can. A reset is held for any length from its
minimum up: core_rst_n for 4 edges of each clock from its fall, hresetn for 4
hclk edges followed by 4 clk_core edges (see Decisions). hresetn passes
through two hclk flops in both directions.
core_rst_n clears the core at once and is released through two clk_core flops.
The bus does one of these per hclk cycle: a config write, a COMMIT, a CTRL
write of RUN 0 or 1, a SNAPSH write, or nothing. The commit sequencer loads
the front groups and then the coefficients, each after any number of core
cycles.

====================  =============  ======================================================
Signal                Synchronizer   Behaviour
====================  =============  ======================================================
``commit_req``        core, reset 0  raised by an accepted COMMIT, dropped when busy is seen
``commit_busy``       hclk, reset 1  core level: accepted and not finished, or finished
                                     while the request is still seen high; one more hclk
                                     flop follows the synchronizer
``core_active``       hclk, reset 0  0 while the core is in reset, shown as CORE_RESET
``run_req``           core, reset 0  held with ``run_value`` until the acknowledge is seen,
                                     dropped when CORE_RESET is seen
``run_ack``           hclk, reset 0  raised when the command is applied, dropped when the
                                     request is seen low
``snap_req``          core, reset 0  held until the acknowledge is seen, when COUNT is loaded
``snap_ack``          hclk, reset 0  raised when the snapshot register is loaded, dropped
                                     when the request is seen low
====================  =============  ======================================================

COMMIT_BUSY is high while the hclk side has a commit outstanding, or the busy
level or the flop after it is high. If CORE_RESET is seen while a commit is
outstanding, the hclk side raises the request again and waits for the core to
leave reset and take it. A config write is accepted while COMMIT_BUSY is low,
also while the core is in reset. COMMIT, CTRL and SNAPSH writes are accepted
only while CORE_RESET is low and their own busy bit is low.

The model checks these properties:

* no config write is accepted while the core applies a commit or while a
  commit request is in the core's synchronizer, and both loads of a commit
  see the same settings;
* no commit is applied twice, except that a commit a core reset wiped out is
  applied again;
* COMMIT_BUSY does not fall before its commit is applied, so a commit the core
  has accepted is finished through hresetn, and one a core reset abandoned is
  taken again;
* a run command is applied at most once, with the data written, never after a
  core reset that came after its write, and never acknowledged without being
  applied, and no run command is sent while the last one is still in the
  core's synchronizer;
* the snapshot register does not change between the acknowledge that the hclk
  side answers and the edge at which COUNT is loaded;
* once resets and bus writes stop, every handshake is at rest within 20
  rounds (a round holds at least one edge of each clock), with both domains
  out of reset. The least bound that passes is 19.

Cover points show that the run reaches a refused config write, a commit asked
again after a core reset, a run command dropped for a core reset, a sampled
snapshot, a commit finished after hresetn, a commit finished while its request
was still high, and rest after the resets stop.

Left out of the model: the settings themselves (a generation number stands for
them), COMMIT_NEEDED, LOCKED and the run state as seen in hclk, the AHB
protocol (error responses, wait states, the transfer in the first cycle after
reset), the line marker that a running commit waits for, the latency of a
run command, and the counters. Data held beside a request (``run_value``, the snapshot register) is sampled
whole, so only its stability is checked.

Decisions
---------

The specification did not state these points, and the models take the
following choices.

Bank pipeline:

* The request register is the one that drives port 1 in cycle 7, and the
  SRAM's own input flops are the read address register, so an update's read
  lands in cycle 8 and the three writes it can miss are those in cycles 9, 10
  and 11 of earlier updates.
* The drain registers ``open_pulse`` and ``close_pulse`` and acts on them in
  the next cycle. It makes no request to a half from the cycle after that
  half's ``open_pulse``.
* A closed line that has not started when its half is reused is dropped (not
  sent). The specification then asked for it to be sent as zeros, which needs
  room for an unbounded number of closed lines (see Counterexamples, B3).
  Interface (Image stream) now sends such a line as its header and
  256 zero pixels, and drops it only when a further line closes into its half
  before it is sent, so two half records suffice. The model does not check
  the zero line that the design sends in that case.
* With two closed lines waiting, the drain takes the one that closed first.
* ``drain_grant`` comes in the cycle of the request, and one bank's data
  returns two cycles later.

Handshakes:

* commit_req falls when busy is seen high. busy stays high after the commit
  finishes until the request is seen low, so the core never takes one request
  twice.
* To keep COMMIT_BUSY across a core reset as specified, the hclk side raises
  the request again when it sees CORE_RESET with a commit outstanding, and one
  more flop follows the busy synchronizer.
* A commit that the core accepted before hresetn and that a later core reset
  abandons is lost, since the hclk side no longer knows of it. COMMIT_NEEDED
  is then the only sign.
* A run command written before a core reset is dropped, so a core reset
  always leaves acquisition stopped.
* A snapshot request is kept across a core reset and taken again (the
  counters are then zero).
* CORE_RESET reads 1 after hresetn until core_active is seen, so COMMIT, CTRL
  and SNAPSH get ERROR for two hclk cycles after the slave leaves reset. With
  CORE_RESET reading 0 instead, a run of the model by hand fails: a CTRL write
  in that window is accepted while the core is still in reset, dropped when
  CORE_RESET is seen, and still caught by the core's synchronizer.
* hresetn's 4 clk_core cycles are counted after its 4 hclk cycles. With both
  counted from the pin's fall, the model fails when the clocks may run at any
  ratio (counterexample H5). At the specified clocks it passes, since one
  hclk period at 50 MHz holds at most two clk_core edges at 80 MHz and at
  90 MHz alike: a run of the model with the concurrent count and at most two
  clk_core edges in one hclk period explored 10,223,109 states in 87 s with
  no error (run by hand, not part of ``make model``).

Counterexamples
---------------

Each was found by a model. B3 came from a variant that keeps a waiting line
whose half is reused, as the specification then asked. Each of the others is
now a constant of its model, which ``make model-faults`` sets back to its
failing value. The trace is given in short, with the error that ends it.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Case
     - Trace
     - Meaning
     - Bench test
   * - B1
     - Drain start 4 cycles after ``close_pulse``: a line marker inits
       pixel 0, a stop closes the line in the next cycle, and the drain's read
       of pixel 0 meets the init's write at one falling edge (port 1 reads
       the word port 0 writes at the same edge).
     - The 8-cycle start leaves 3 cycles of margin. The least start that
       passes is 5.
     - a one-pixel line closed by a stop one cycle after its marker, drained
       with the output ready
   * - B2
     - Forwarding from two writes only: pixel 1 is initialized, and a hit on
       it 3 cycles later reads the word as the init's write lands (port 1
       reads the word port 0 writes at the same edge).
     - The third write (two behind the write register) must be compared both
       for the read skip and for forwarding.
     - hits on one pixel 1, 2, 3 and 4 cycles after its init and after
       another hit
   * - B3
     - Lines of one pixel, one line marker a cycle: line 0 drains (waiting
       its 8 cycles), line 1 closes and waits, line 2 overruns line 0, line 3
       opens in the half of line 1, and line 4 closes line 3 into a half
       that still holds line 1 (closing into a half that still waits).
     - With the rule then specified, a stall longer than one line needs room
       for a third closed line, and more with longer stalls. The model drops a
       waiting line whose half is reused.
     - ``test=pattern_switch`` and ``test=commit_switch``: lines shorter than
       the drain's line time, where a header may skip only lines whose half
       was reused and closed again (163 and 23 lines dropped in the release
       1.5 run); no run holds img_ready low for more than two lines
   * - H1
     - The core takes a commit, and core_rst_n falls before hclk has seen
       busy. hclk then sees busy high, drops the request and sees busy low,
       so COMMIT_BUSY falls although the reset abandoned the commit
       (COMMIT_BUSY fell before the commit was applied).
     - The specified "taken again" needs the hclk side to keep the commit
       outstanding and raise the request again when it sees CORE_RESET.
     - ``test=reset_min``: core_rst_n at its minimum in each hclk cycle of a
       commit handshake, after which COMMIT_BUSY must fall; the run does not
       check that the abandoned commit was applied before it fell, since the
       next commit loads the same registers again
   * - H2
     - As H1 with the request raised again: busy and core_active fall
       together at the core reset, the core_active synchronizer resolves one
       edge late, and hclk sees busy low before CORE_RESET (same error).
     - Two synchronized levels that change at once can arrive one edge apart.
       One more flop on busy makes CORE_RESET arrive no later.
     - as H1 (STATUS is polled until COMMIT_BUSY falls, not read in every
       hclk cycle)
   * - H3
     - The busy synchronizer resets to 0: hresetn while the core applies a
       commit, and COMMIT_BUSY is low as soon as the slave leaves reset
       (same error).
     - Confirms the specified reset value 1.
     - ``test=ahb_reset``: hresetn while a commit waits for a line marker,
       then a config write, which must get ERROR
   * - H4
     - The hclk side keeps a run command across a core reset: CTRL.RUN = 1
       is written, core_rst_n falls before the core has seen the request, and
       the core takes the command after it leaves reset (run command applied
       twice, or after a core reset).
     - Acquisition would restart on default settings after a core reset. The
       hclk side must drop a pending command when it sees CORE_RESET.
     - none: no run writes CTRL around a core reset, and ``test=core_reset``
       checks only that CTRL.RUN reads 0 after one
   * - H5
     - hresetn low 4 cycles of each clock counted together: a CTRL write in
       the cycle before the slave enters reset is applied, the slave resets,
       and only one clk_core edge falls in its reset. Right after reset a new
       CTRL write is accepted while the core still sees the old request, so
       the new command is merged into the old one and lost (run command
       written while the last one is still in the core's synchronizer).
     - At any clock ratio the 4 clk_core cycles must follow the slave's
       entry into reset. With hclk at 50 MHz and clk_core at 80 or 90 MHz the
       specified length suffices.
     - none: ``test=reset_min`` places hresetn at its minimum in each hclk
       cycle of a COMMIT or SNAPSH transfer, never of a CTRL write
