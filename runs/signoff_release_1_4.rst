Release 1.4 run record
======================

Release 1.4 is release 1.3's function at a second speed grade of clk_core,
90 MHz (11.111 ns), on one layout built to that grade and judged at both
grades (Specification, Changes by release). The locked limits of the grade
are those of the block with clk_core at 11.111 ns, setup uncertainty
0.333 ns and without the two power goals, which stay with the 80 MHz
configuration.

Release 1.4 is commit 52c826a. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a fresh clone of it with an empty build
folder, then ``make handoff`` and ``signoff run --release`` for each
configuration on the same build::

  signoff/mallet_pie.toml (80 MHz, with the power goals)
  SIGNOFF PASS mallet_pie: 30 passed; not applicable: frozen, rebuilt,
        levels, record
  figures: power_mw=96.343 period_ns=12.5 setup_slack_ns=1.552
        hold_slack_ns=0.075654 (clock_power_mw=13.123)

  signoff/mallet_pie_90.toml (90 MHz)
  SIGNOFF PASS mallet_pie_90: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record
  figures: power_mw=102.11 period_ns=11.111 setup_slack_ns=0.20464
        hold_slack_ns=0.075654 (clock_power_mw=14.618)

  checks passed: rules-report clock-report scan-shift xcheck
  READBACK PASS (80 MHz): worst slack difference 3.5 ps, worst port arc
        difference 9.2 ps
  READBACK PASS (90 MHz): the same
  signoff run --release, 80 MHz: SIGNOFF PASS mallet_pie: 31 passed
        (record 20 of 20, faults 4 of 4)
  signoff run --release, 90 MHz: SIGNOFF PASS mallet_pie_90: 30 passed
        (record 20 of 20)

The whole ``make signoff`` took 108 minutes with both sign-offs (the flow
from synthesis to GDS 7.5 of them) and the project's checks, ``make
handoff`` 2.9 minutes, and ``signoff run --release`` 43.5 minutes at 80 MHz
and 36.5 at 90 MHz. The release build's final DEF is that of trial w4, byte
for byte, and its placement that of the first release run.

First release run
~~~~~~~~~~~~~~~~~

The first release run, of commit 9526fd3 with free clk_core leaves sized to
0.18 ns, signed off the 90 MHz grade and missed one goal of the 80 MHz
product::

  signoff/mallet_pie_90.toml (90 MHz)
  SIGNOFF PASS mallet_pie_90: 29 passed
  figures: period_ns=11.111 setup_slack_ns=0.27855 hold_slack_ns=0.066605
        power_mw=102.93 clock_slew_ps=128.98

  signoff/mallet_pie.toml (80 MHz)
  FAIL  goals        7 of 8 items passed
        fail clock_power_mw: 13.747 (at most 13.5)
  SIGNOFF FAIL mallet_pie (not signed off): 29 passed; failed: goals
  figures: power_mw=97.069 period_ns=12.5 setup_slack_ns=1.6259
        hold_slack_ns=0.066605

  READBACK PASS at both grades (3.9 ps, 9.7 ps); signoff run --release,
        90 MHz: SIGNOFF PASS, 30 passed (record 20 of 20, 46.9 minutes)

That run took 104 minutes for ``make signoff`` (the flow 7, DRC 39 and 44 of
them). Its final DEF was that of trial w2, byte for byte. The cause of the
miss, from ``make power-analysis`` on it against trial u8: the column taps'
leaves, which the tree builder makes, numbered 426 against 330 (7.33 against
6.78 mW) on the held die, and hclk's trunk by hand drew 0.57 mW where the
tree builder's small buffers drew less (u7 to u8: +0.23 mW). Trial w4 sized
the free leaves to 0.20 ns in place of 0.18 ns (flow/layout.mk,
``CLOCK_LEAF_SLEW``), which took clock power at 80 MHz to 13.12 mW; the
release commit is the first run's with that change alone.

Analysis
--------

Release 1.3's routed block (commit 37b81b1, the release build) was timed
against the grade with ``signoff run signoff/mallet_pie_90.toml --only
sdc,slack,clocks`` on that build. The constraints and the tree passed, and
setup failed at ss::

  FAIL  slack   44 of 45 items passed
        fail setup/func/ss_100C_1v60: -0.59182 ns (at least 0),
        g_window[2].u_window.phase[0]$_DFF_P_/Q to
        g_window[2].u_window.in_range$_DFF_P_/D; 59 of 21691 endpoints miss,
        by 5.674 ns in all
  figures: period_ns=11.111 setup_slack_ns=-0.59182 hold_slack_ns=0.073815

``make timing-classes`` (scripts/timing_classes.tcl and timing_summary.py)
lists every endpoint below a slack with its worst path's start, the clock
arrivals at both registers from the full report, the cells on the path, the
hold buffers among them and the distance between the two registers. The 59
failing endpoints fall into five classes.

====================================  =====  =======  =======  ======  ========  =========================================
Class (start to end)                  Ends   WNS ns   TNS ns   Cells   Distance  Cause read from the paths
====================================  =====  =======  =======  ======  ========  =========================================
windows: ``phase`` to ``in_range``,   14     -0.592   -2.246   18-24   43-540    ripple chains of ``fa_1`` (0.93 ns each
``reduced``, ``phase_far``,                                                       at ss) in the add, subtract and compare
``no_window``                                                                     of the phase reduction
tracker: ``sync_valid_pin``,          17     -0.205   -1.500   16-35   70-396    the pin registers fan out to four 24-bit
``sync_time_pin``, ``slot_seen`` to                                               subtractions and their compares
``delay``, ``slot_offset``,
``block_base``, ``armed``,
``period_x7``, ``fire_at``
correction lanes: ``coef_q``,         22     -0.181   -1.572   15-21   67-313    8 x 8 byte products and their sums built
``count_q`` and byte products to                                                 as carry chains
the byte products and ``high_sum_q``
slot sums: ``tag_step`` to            4      -0.098   -0.185   20      164       a carry chain
``slot_top_q``
``u_lines.pattern_index`` to          2      -0.134   -0.171   25      976       the west output registers stand by their
``fe_laser_trig``                                                                 pins, 976 um from the pattern index
====================================  =====  =======  =======  ======  ========  =========================================

The launching registers' clocks arrive at 3.01 to 3.25 ns and the capturing
ones at 2.74 to 2.93 ns: the 5% derates on a 3 ns tree take 0.3 to 0.4 ns,
of which the common path gives 0.2 ns back. That is the same in every class,
so no class has a clock cause, and none needs a skewed clock. No failing path
holds a hold buffer, and none touches an SRAM. The synthesis log of release
1.3 shows why the logic is slow: the synthesis builds sums and compares only
as wide as the clock needs, and its clock was 12.5 ns.

The hold repair of release 1.3 left 1,261 buffers in 856 chains
(scripts/hold_buffers.tcl on the same build, by the units at each end):

=================================  ========  ==================================================
Units                              Buffers   Cause
=================================  ========  ==================================================
``u_status`` to ``u_ahb``          524       254 snapshot bits, two ``dlygate4sd3`` each on the
                                             path from ``snap_data`` to ``count_copy``. The
                                             shift mode times both clocks as one source, as
                                             the tester's capture does, and at ff hclk reaches
                                             ``count_copy`` at 1.66 ns against 1.05 ns for the
                                             snapshot gate's branch of clk_core.
``u_ahb`` to ``u_ahb``             329       scan hops between the settings words, whose gates'
                                             trees differ by up to 0.22 ns at ff
banks, configuration, drain,       about     short paths between gated groups, each with the
correction, status, stream         400       tree's derate (0.10 to 0.17 ns at ff) and the
                                             0.08 ns margin of the repair
=================================  ========  ==================================================

Measures, with the gain expected before the first trial:

* Synthesis at the grade's period, for the first four classes: all of their
  paths are arithmetic that the synthesis builds to the clock, and release
  1.3 kept 0.756 ns at 12.5 ns with logic built for that period. Expected:
  the classes close with a margin of the same order.
* The pattern index path is wire, 976 um from ``u_lines`` to the west
  registers, which the synthesis cannot see. Expected: only what shorter logic
  gives, about 0.3 ns.
* hclk's gates drive their own leaves, as clk_core's do, for the snapshot
  class. The tree builder gives each hclk gate three levels of ``clkbuf_16``,
  which set hclk 1 ns behind clk_core at ss. Expected: hclk 0.3 to 0.6 ns
  earlier and one buffer less on each snapshot bit.

Trials
------

Each trial ran the flow at eight threads and the sign-off checks named, each
in its own output folder. From u2 on the trials started from u1's synthesis
and placement, which the release rebuilds.

======  ========================================  =====================================================================
Trial   Change                                    Result
======  ========================================  =====================================================================
u1      synthesis at 11.111 ns (38,073 cells,     the ECO stopped: repair at the clock tree stage had removed the
        against 37,179)                           input buffer of ``ahb_haddr[6]`` and left an inverter on the pin.
                                                  Sign-off slack on the ECO's DEF: setup +0.188 ns, hold +0.065 ns
u2      no buffer removal in repair after         setup +0.458 ns at 90 MHz and +1.806 ns at 80 MHz, hold +0.049 ns;
        placement; a clk_core branch drives at    80 MHz power 96.15 mW, clock 12.96 mW; clk_core insertion 3.430 ns
        most six hubs and gates                   at ss (latest ``u_drain.word_gen[3]``); clock slew at tt 141.6 ps
                                                  at a coefficient gate's leaf; 1,676 hold buffers
u3      u2 with hclk's gates driving their own    hclk's latest branch came later at placement, 3.889 to 4.399 ns,
        leaves                                    since the gates moved away from the tree that feeds them. Stopped
u4      u2 with gated leaves sized to 0.14 ns     setup +0.520 ns at 90 MHz, +1.867 ns at 80 MHz, hold +0.074 ns; 80 MHz
                                                  power 96.16 mW, clock 12.96 mW; insertion 3.441 ns at ss (latest
                                                  ``u_config.channel_gen[3].coef_q[87]``); clock slew 141.7 ps: the
                                                  leaf is a ``clkbuf_16`` whose 16 pins lie on 476 um of wire
u5      u4 with leaves behind a gate at most      clock slew 135.2 ps, but clk_core insertion 3.741 ns at ss: more
        100 um across                             leaves load each gate's taps, and fewer gates stand as taps
u6      the same at 120 um                        insertion 3.529 ns, and 152.5 ps at an hclk pattern gate that
                                                  drove its eight registers over 193 um without a buffer
u7      u4's leaves at 0.15 ns; a ``clkbuf_16``   one leaf cut in two (0.205 ns against 0.15), 15 gates given a leaf;
        leaf 20% over its aim cut in two; a gate  clock slew 124.2 ps; setup +0.544 ns, hold +0.041 ns; insertion
        without a tree given a leaf               3.488 ns at ss (latest ``u_drain.word_gen[3]``, whose tap drives
                                                  eight leaves over 2 mm of wire); 523 hold buffers
u8      u7 with hclk's trunk built by hand and    hclk at its port registers 3.374 ns at ss (u4 3.804, release 1.3
        balanced to clk_core's target at least    4.416); setup +0.658 ns at 90 MHz, +2.005 ns at 80 MHz, hold
                                                  +0.080 ns; insertion 3.469 ns; clock slew 121.4 ps; 80 MHz power
                                                  96.38 mW, clock 13.19 mW; rules report and floorplan checks
                                                  passed; 1,630 hold buffers
u9      u8 with a gate's taps at most 500 um      the gate drove the wire that its tap had: latest branch 4.154 ns
        across                                    at placement. Stopped
u10     u8 with a ``clkbuf_16`` beside each       insertion 3.403 ns and skew 0.293 ns at ss (latest
        gate of several taps, driving them        ``u_config.channel_gen[3].coef_q[151]``), setup +0.442 ns, hold
                                                  +0.080 ns, 80 MHz power 96.38 mW, clock 13.20 mW; but the rules
                                                  report failed on one net from a delay cell to an hclk gate, which
                                                  the flow's list of trunk nets leaves out. Not taken into the
                                                  release
w1      u8 with release 1.3's die held by the     die and all 312 pins equal to release 1.3's; the ECO stopped on an
        floorplan (the u trials had floorplanned  antenna violation on a coefficient gate's output, which its antenna
        the new netlist at 45% and came out       repair left alone because gate outputs are held under dont_touch.
        4.6 x 2.7 um smaller, every pin moved)    With the ECO freeing gate outputs too: insertion 3.572 ns at ss, over
                                                  the limit (latest ``u_config.channel_gen[0].coef_q[74]``)
w2      w1 with u10's buffer beside a gate of     insertion 3.408 ns and skew 0.343 ns at ss, clock slew 129.0 ps,
        several taps, and the flow's trunk list   setup +0.279 ns at 90 MHz, hold +0.067 ns; rules report and
        taking a net into a gate that drives      floorplan checks passed. The first release run's final DEF is
        buffers                                   this trial's, byte for byte
w4      w2 (the first release run) with free      80 MHz power 96.34 mW, clock 13.12 mW (w2 13.75); clock slew
        clk_core leaves sized to 0.20 ns in       137.3 ps; insertion 3.361 ns and skew 0.322 ns at ss; setup
        place of 0.18 ns                          +0.205 ns at 90 MHz and +1.552 ns at 80 MHz, hold +0.076 ns;
                                                  rules report clean. The release build's final DEF is this
                                                  trial's, byte for byte
======  ========================================  =====================================================================

The branch limit took the latest branch at placement from 3.368 ns (u1) to
3.299 ns, but the latest sink after routing is set by the gates' output and
tap nets, which the balance does not see, and it moved between 3.403 and
3.572 ns over trials whose changes did not touch it. The buffer beside a gate
of several taps took 0.07 to 0.16 ns off the coefficient gates' branches
(u10, w2), which now set the latest sink. The trials before w1 are not
comparable with the release in their clock figures, since their die differed.
Larger free leaves (w4) gave back 0.63 mW of clock power for 8.3 ps of clock
slew and 0.074 ns of setup slack at 90 MHz; the latest sink came 0.047 ns
earlier.

The branch limit and the buffer beside a gate answer two findings, read in
trials that the table does not name. Taking the nearest branch alone, the
gates had loaded one branch with 11 pins and 0.46 pF, whose slew of 0.7 ns
set the latest branch. A coefficient gate that drove its two taps itself took
0.93 ns at 0.66 ns of slew and gave the latest sink.

Before and after
----------------

Release 1.3's figures are from its release run at 37b81b1 and from the
analysis run of its build against the 90 MHz limits; the first release run's
are from the run at 9526fd3 and release 1.4's from the run at 52c826a. Power
is at the workload, at the typical corner, with the SRAMs' ``macro_mw``
included. Clock figures of clk_core are the project's clock report; hclk's
are the sign-off's mean arrival at its port registers.

=====================================  =======================  =======================  =======================
Figure                                 Release 1.3              First run (9526fd3)      Release 1.4 (52c826a)
=====================================  =======================  =======================  =======================
setup WNS, TNS at 11.111 ns (ss)       -0.592 ns, -5.674 ns     +0.279 ns, 0             +0.205 ns, 0
setup WNS at 12.5 ns (ss)              +0.756 ns                +1.626 ns                +1.552 ns
failing endpoints at 11.111 ns         59 (windows 14,          0                        0
                                       tracker 17, lanes 22,
                                       slot sums 4, pattern
                                       index to west outputs
                                       2)
endpoints within 0.6 ns at 11.111 ns   not counted              12                       93
hold, worst (ff)                       +0.074 ns                +0.067 ns                +0.076 ns
hold buffers                           1,261                    3,260                    3,178
clk_core insertion / skew, ss          3.301 / 0.307 ns         3.408 / 0.343 ns         3.361 / 0.322 ns
clk_core insertion / skew, tt          1.847 / 0.189 ns         1.911 / 0.202 ns         1.913 / 0.220 ns
clk_core insertion / skew, ff          1.229 / 0.157 ns         1.253 / 0.131 ns         1.270 / 0.162 ns
hclk mean arrival at port registers,   4.416 / 2.412 /          3.428 / 1.882 /          3.388 / 1.858 /
ss / tt / ff                           1.566 ns                 1.229 ns                 1.215 ns
clock slew at tt, worst pin            139.3 ps                 129.0 ps                 137.3 ps
cells (sign-off count), synthesis      37,137, 37,179           38,031, 38,065           38,031, 38,065
utilization, final                     46.4%                    46.4%                    46.4%
die                                    3,181.36 x 1,988.32 um   the same, every pin      the same, every pin
                                                                in place                 in place
power at 80 MHz, all and clock         96.32 mW, 13.18 mW       97.07 mW, 13.75 mW       96.34 mW, 13.12 mW
power at 90 MHz, all and clock         not run                  102.93 mW, 15.32 mW      102.11 mW, 14.62 mW
static IR drop, 80 and 90 MHz          0.034%, not run          0.043%, 0.048%           0.043%, 0.048%
router and sign-off DRC                0 and 0                  0 and 0                  0 and 0
=====================================  =======================  =======================  =======================

Release 1.4
-----------

At 90 MHz the worst path is a slot sum: ``u_xtalk.tag_step[11]`` to
``u_xtalk.slot_top_q[42]``, 18 cells over 59 um of wire, at +0.205 ns. Read
from the sign-off's database and parasitics at ss beside the first run's,
the path and its clocks are the same within 0.03 ns (launch 3.267 against
3.295 ns at the leaf, capture 3.987 against 4.034 ns a period later), but the
first run's repair had upsized three of its five ripple-carry cells to
``fa_2`` (0.78 against 0.93 ns each) and its inverters, which this run's
repair, on its own estimates, left at ``fa_1``: 0.65 ns more data delay. 93
endpoints lie within 0.6 ns of the period (``make timing-classes``), against
12 in the first run; none fails:

==============================================  ========  ========  =====  ========
Class at 90 MHz, ss                             Ends      Worst ns  Cells  Distance
==============================================  ========  ========  =====  ========
``tag_step`` to ``slot_top_q``                  10        +0.205    18     59 um
``coef_q`` to ``low_high_q``                    11        +0.283    23     230 um
``u_xtalk.step`` to a lane's ``coef_q``         2         +0.294    17     388 um
``coef_q`` to ``low_low_q``                     9         +0.346    27     115 um
a lane's ``product`` to ``slot_top_q``          1         +0.346    15     774 um
``coef_q`` to ``high_low_q``                    18        +0.351    22     163 um
``coef_q`` to ``high_high_q``                   10        +0.378    22     324 um
``count_q`` to the lanes' byte products         9         +0.397    21     50 um
``pattern_index`` to ``fe_laser_trig``          2         +0.411    23     920 um
the windows' ``delay`` to ``phase_far``         2         +0.414    23     113 um
``fe_photon_valid``, ``fe_sync_*`` and          15        +0.435    1
``fe_photon_time`` to their port registers
``window_q`` to ``no_window``                   3         +0.441    20     393 um
``pattern_index`` to ``fe_det_gate``            1         +0.591    24     916 um
==============================================  ========  ========  =====  ========

At 80 MHz the same layout keeps +1.552 ns at ss. The windows' phase
reduction, 10.7 ns at ss in release 1.3, stays 0.414 ns inside the 90 MHz
period.

No register group is clocked apart on purpose, so on the release run the mean
clk_core arrival from which the port budgets count moved only with the tree,
0.068 ns later at ss than in release 1.3 (Integration notes, Timing at the
boundary). Every clk_core input budget loses that and every output budget
gains it. No RTL changed, and no port's cycle behaviour.

The hold repair left 3,178 buffers in 2,426 chains (the first run 3,260 in
2,478), 2,049 of the chains a single cell and 2,152 of the cells
``clkbuf_1``:

=================================  ========  ====================================================
Units                              Buffers   Cause
=================================  ========  ====================================================
``u_ahb`` to ``u_config``          843       the settings words into the active settings, which
                                             the shift mode times between the trees as test
                                             capture does. hclk arrives with clk_core's
                                             coefficient gates (in the first run 1.144 against
                                             1.188 ns at ff on one bit), so the repair at the
                                             clock tree stage, on placement parasitics, gave
                                             most bits one buffer; routed, such a bit kept
                                             0.236 ns of hold slack in the first run
``u_xtalk`` to ``u_stream``        527       results into the stream entries, two gated groups
``u_status`` to ``u_status``,      640       counters into the snapshot and the snapshot words
``u_ahb``                                    into the hclk copies
other units                        about     short paths between gated groups, and 116 on
                                   1,170     words that reach both ``u_ahb`` and ``u_config``
=================================  ========  ====================================================

The hand-built hclk trunk moved the tree that the hclk side of each
crossing sees, so the snapshot class fell from 524 buffers in release 1.3
to 259 here while the settings class, which had none, took 843. The count
rose by about 1,900 in all against release 1.3; the cells are small, and
their share of the power is in the table above. A hold repair that follows
the trees, not the placement estimates, is left to the next layout change.

What failed or went unchecked
-----------------------------

* Trials u1 to u10 floorplanned the new netlist at 45% and came out
  4.6 x 2.7 um smaller than release 1.3, with every pin moved. Their timing
  and clock figures guided the measures, but the release's clock figures are
  from the held die (w1, w2, w4).
* The latest clk_core sink still moves with changes that do not touch it
  (3.361 to 3.572 ns over the trials), since it lies on the gates' output
  and tap nets, which the balance does not see: in the first run it was a
  coefficient register (3.408 ns), in release 1.4 it is
  ``u_drain.out_words[252]`` (3.361 ns) after a change to the free leaves
  alone. The release keeps 0.139 ns under 3.5 ns; the requirement that it
  no longer move is not met.
* The hold buffers rose from 1,261 to 3,178 (above); the shift mode times
  every functional path between the two trees, with no capture mode of its
  own.
* The hold repair follows the placement estimates at the clock tree stage,
  and most of the 3,178 buffers lie on paths that the routed trees no longer
  need them on.
* The larger free leaves cost 8.3 ps of clock slew at tt (137.3 ps against
  the 140 ps goal: 2.7 ps of margin) and left the repair with less to do on
  the slot sums, whose worst path fell from +0.453 to +0.205 ns at 90 MHz;
  93 endpoints lie within 0.6 ns of the 90 MHz period.
* ``make timing-classes`` reads the worst path of each endpoint only, so a
  class whose second path is near critical shows once.
* The port slacks in the integration notes come from an OpenSTA session of
  the project on the sign-off's database and parasitics, not from the
  sign-off's report.
* As before: IR drop with ideal met5 feeds, the typical-only SRAM view,
  ``macro_mw`` added to each SRAM's own power.
