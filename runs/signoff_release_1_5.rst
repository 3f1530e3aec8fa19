Release 1.5 run record
======================

Release 1.5 is a new layout of release 1.4's netlist, with its RTL, bench,
constraints of both grades, floorplan and die, in which hold is repaired on
the wires that sign-off judges (Specification, Hold repair). Release 1.4
left 3,178 hold buffers, 8% of the block's cells.

Release 1.5 is commit c5e5684. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a fresh clone of it with an empty build
folder, then ``make handoff``, ``signoff run --release`` for each
configuration and ``make hold-buffers`` on the same build::

  signoff/mallet_pie.toml (80 MHz, with the power goals)
  SIGNOFF PASS mallet_pie: 30 passed; not applicable: frozen, rebuilt,
        levels, record
  figures: power_mw=96.296 period_ns=12.5 setup_slack_ns=1.5763
        hold_slack_ns=0.037477 (clock_power_mw=13.095)

  signoff/mallet_pie_90.toml (90 MHz)
  SIGNOFF PASS mallet_pie_90: 29 passed; not applicable: frozen, rebuilt,
        levels, faults, record
  figures: power_mw=102.06 period_ns=11.111 setup_slack_ns=0.22896
        hold_slack_ns=0.037477 (clock_power_mw=14.586)

  checks passed: rules-report clock-report scan-shift xcheck
  READBACK PASS (80 MHz): worst slack difference 2.5 ps, worst port arc
        difference 9.7 ps
  READBACK PASS (90 MHz): the same
  signoff run --release, 80 MHz: SIGNOFF PASS mallet_pie: 31 passed
        (record 20 of 20, faults 4 of 4)
  signoff run --release, 90 MHz: SIGNOFF PASS mallet_pie_90: 30 passed
        (record 20 of 20)
  hold buffers 7 in 7 chains; needed at 0.043 ns: 7 buffers in 7 chains;
        not needed: 0 buffers in 0 chains
  chains whose paths would fail hold without them (slack under 0 on these
        parasitics): 0

The whole ``make signoff`` took 96.5 minutes with both sign-offs and the
project's checks (the flow from synthesis to GDS 9.2 of them, the trim
stage about 2 of those), ``make handoff`` 2.0 minutes, and ``signoff run
--release`` 31.2 minutes at 80 MHz and 31.1 at 90 MHz. The release build's final DEF is that of trial t1,
byte for byte, and its placement that of release 1.4. The routed picture of
the release build is runs/routed_1_5.png (``make routed-picture``).

The first build of release 1.5, commit 44e4b65, had no trim stage. Its own
run from a clean checkout passed every bar above with the same sign-off
figures to the digits shown (30 and 29 checks, release runs of 31 and 30
checks with record 20 of 20, hand-off read back to 2.5 ps and 9.7 ps), but
left 9 hold buffers in 9 chains, of which 7 were needed at the 0.043 ns
margin on sign-off's parasitics and 2 were not (0.046 ns without them). Its
``make signoff`` took 95.9 minutes (the flow from synthesis to GDS 7.0 of
them), ``make handoff`` 2.6 and the release runs 45.4 and 41.4 minutes.

Analysis
--------

Release 1.4's release build was timed chain by chain on sign-off's database
and parasitics (``make hold-buffers``, scripts/hold_buffers.tcl): each chain
through its ends at ff and ss in both modes and at both grades, and at ss
at 90 MHz for setup. A path keeps its slack less the chain's own delay on
that path without the chain. Every chain's hold slack was the same at both
grades, since hold uncertainty and the false paths do not follow the
period.

::

  hold buffers 3178 in 2426 chains; needed at 0.043 ns: 312 buffers in
        278 chains; not needed: 2866 buffers in 2148 chains
  chains whose paths would fail hold without them (slack under 0 on these
        parasitics): 252
  hold buffers on paths within 0.60 ns of setup: 0

==============================  =======  ======  ======  =========  ===============  ===============  ==============================
Class (launch to capture)       Buffers  Chains  Needed  Least      ff launch /      ss launch /      Where the two trees part
                                                         without    capture ns       capture ns
==============================  =======  ======  ======  =========  ===============  ===============  ==============================
``u_ahb`` to ``u_config``,      723      701     0       +0.113     1.150 / 1.177    3.213 / 3.225    at the pins (shift mode, one
hclk to clk_core (settings)                                                                           source)
``u_xtalk`` to ``u_stream``     597      280     14      +0.022     1.060 / 1.180    2.920 / 3.215    ``clock_root``: east branches;
                                                                                                      result gates into entry gates
``u_status`` to ``u_status``    429      249     0       +0.050     1.036 / 1.173    2.851 / 3.202    ``clock_root``: west branches;
                                                                                                      counter gates into the
                                                                                                      snapshot gate
``u_ahb`` to ``u_ahb`` and      388      229     3       +0.027     1.146 / 1.288    3.205 / 3.604    ``clock_hclk_root``: hclk
``u_config``, hclk                                                                                    branches
``u_stream`` to ``u_stream``    298      287     0       +0.056     1.056 / 1.167    2.876 / 3.177    ``clock_root``: east branches
``u_status`` to ``u_ahb``,      259      258     256     -0.036     1.062 / 1.276    2.899 / 3.524    at the pins; snapshot gate
clk_core to hclk (counts)                                                                             against ``u_ahb.u_count_gate``
                                                                                                      behind two delay cells
``u_ahb`` to ``u_ahb``, hclk    137      132     0       +0.081     1.152 / 1.294    3.223 / 3.617    ``clock_hclk_root``
others                          347      290     5  
==============================  =======  ======  ======  =========  ===============  ===============  ==============================

Launch arrivals are the early ones and capture arrivals the late ones, of
the path with the least slack without the chain, averaged over the class.
With 5% OCV on every cell and net the two differ by about 0.1 ns at ff and
0.3 ns at ss on the same clock pin, and only the part of the trees that the
two clocks share is credited back. Most classes of one clock part at
``clock_root``, 0.49 ns into the tree at ss, so nearly the whole tree counts
twice. The two clocks share nothing, and the count copies' branch of hclk
had two delay cells ahead of its gate (``clock_delay12751``,
``clock_delay12899``), which the balance had added to bring it to hclk's
latest branch, 3.562 ns at ss against clk_core's 3.134 ns.

The buffers came from the repairs, not from the classes' needs. The clock
tree stage added 722 on placement estimates at a 0.08 ns margin, and the
route stage 2,456 on global routes at 0.02 ns::

  [INFO RSZ-0046] Found 68 endpoints with hold violations.
          0 |       0 |       0 |  ... |  -0.009 |  -0.042 | u_status.snap_data\[227\]$_DFF_P_/D
      final |     505 |    2456 |  ... |   0.099 |   0.000 | u_stream.entry_gen\[1\].data_q\[85\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 2456 hold buffers.

The router's repair pads ends that meet its margin narrowly, so 68 ends
under the margin took 2,456 buffers and left the worst at 0.099 ns. The
worst of the 68 lay 0.029 ns under the margin.
On the 456 chains of the clock tree stage that kept their end, the routed
wires on sign-off's parasitics gave 0.068 ns more hold slack than the
placement estimate (median; mean 0.088 ns, up to 0.370 ns, at worst
0.017 ns less).

Margin. On the same 2,426 chains' paths, sign-off read at most 0.0424 ns
less hold slack at ff than the layout's own extraction of the routed design
(1% of the paths 0.037 ns less or more, median 0.009 ns less, at most
0.029 ns more), in both modes. The hold uncertainty (50 ps) is already in
both, so the margin is 0.043 ns at every stage (``HOLD_MARGIN``).

Causes and measures
-------------------

Three causes were read from the tables, and each got a measure.

* The repairs padded ends that met their margin, on wires that were not
  yet the routed ones. Hold is now repaired only at the ends under
  0.043 ns, at the clock tree stage and on global routes, through the
  router hook (Tools), and every ECO round times each chain on its own
  routed wires and takes out those whose paths keep the margin without
  them. The first version judged the chains once, before the first round's
  clock balance, and kept 142 chains of which 140 were taken out when they
  were judged again in the next round (trial h6).
* The snapshot crossing into the count copies took 256 buffers, because
  the count copies' hclk branch was padded to hclk's latest branch while
  the two trees share nothing that OCV could credit. That branch now keeps
  its own arrival (``CLOCK_CROSSING_HEADS``). In the review's runs on trial
  h5, whose clock trees the release has, the count copies capture at 1.05
  to 1.16 ns at ff and the snapshot bits launch at 1.07 to 1.19 ns, and
  hold into the count copies is +0.098 ns without any buffer.
* The classes between gated groups of one clock part at ``clock_root`` and
  carry OCV on nearly the whole tree. Their chains were not needed on the
  routed wires once the ECO's balance had settled; the branches themselves
  were not rebalanced (What failed or went unchecked).

In functional mode the paths from clk_core into the count copies are false
for hold and bounded by one clk_core period for setup, which ignores the
clock arrivals. The count copies' own hclk paths (scan hops and the read
multiplexer) lose the hold slack that the branch gives up, in both modes
(Design review, W5). Three hold buffers stay on their scan hops in the
release, and hclk's port skew at ss grows from 0.169 to 0.337 ns against its
0.6 ns limit.

The ECO also repairs setup on the routed wires to 0.04 ns. Trial h3 lost
0.014 ns of setup at 90 MHz against release 1.4 on the same slot sum
(``u_xtalk.tag_step[11]`` to ``u_xtalk.slot_top_q[42]``, five ``fa_1``
carry cells), and sign-off read its five worst endpoints at least 0.166 ns
above the layout's extraction, so 0.205 - 0.166 = 0.039 ns keeps release
1.4's figure.

Trials
------

Each trial started from release 1.4's synthesis, floorplan and placement
(the same netlist and placement, byte for byte; trial t1 from the ECO
database of the first build), and was judged by the
sign-off's slack, electrical, antenna, clocks and power checks with their
own output folders. Hold buffers are those of the final database; setup is
the sign-off's worst at ss, hold its worst at ff.

======  ==========================================  ========  ========  ========  ========  ==========================================
Trial   Change                                      Hold      Setup     Setup     Hold      Result
                                                    buffers   90 MHz    80 MHz    ff
======  ==========================================  ========  ========  ========  ========  ==========================================
h1      no hold repair at the clock tree stage;     \--       \--       \--       \--       stopped in the ECO: a clock trunk into a
        route stage repairs the ends under                                                  delay cell kept a met3 side-area ratio of
        0.043 ns only (router hook); the ECO                                                632 against 400 that repair could not mend;
        takes out chains not needed                                                         the new clock tree stage had moved the
                                                                                            trunks' routes (340 buffers at the route
                                                                                            stage, 98 taken out, 243 added back)
h2      h1 with release 1.4's clock tree stage      477       +0.187    \--       +0.035    722 + 138 buffers before the ECO, 468
        (its 722 padded buffers)                                                            taken out, 85 added; setup under 1.4's
h3      h1 with the clock tree stage repairing      407       +0.191    +1.539    +0.042    412 + 141 before the ECO, 219 taken out, 73
        the ends under 0.043 ns only                                                        added; 256 left on the snapshot crossing;
                                                                                            setup under 1.4's at both grades
h4      h3, the count copies' hclk branch with      149       +0.228    +1.575    +0.037    157 + 143 before the ECO; the crossing keeps
        no delay cells (crossing head)                                                      one buffer; clock slew 137.6 ps, insertion
                                                                                            3.343 ns, skew 0.316 ns at ss; 96.30 mW
h5      h4, the ECO's setup repair to 0.04 ns       149       +0.229    +1.576    +0.037    the review's layout; 9 of 149 needed at the
                                                                                            margin on sign-off's parasitics, since the
                                                                                            trim ran before the first round's balance
h6      h5, chains judged again in every ECO        9         +0.229    +1.576    +0.037    140 of the 142 kept chains taken out in the
        round                                                                               second round; rules report and floorplan
                                                                                            check passed
h7      h6, the review's fixes to the trim and      9         \--       \--       \--       the same ECO and final DEF as h6, byte for
        the ECO's final hold check                                                          byte
t1      h7 (the first build's ECO), then the trim   7         +0.229    +1.576    +0.037    2 of 9 chains taken out on sign-off's
        stage on sign-off's parasitics                                                      parasitics, 7 of 7 left needed; removed
                                                                                            ends +0.0426 ns at ff; 96.30 mW
======  ==========================================  ========  ========  ========  ========  ==========================================

The latest clk_core sink at ss was ``u_drain.word_gen[3].word_q[23]``,
below the drain word gate of bank 3, in trials h3 (3.401 ns) and h4
(3.343 ns), where release 1.4 had ``u_drain.out_words[252]`` (3.361 ns).

Trim stage
----------

The first build's two chains that are not needed lie between
``u_xtalk.result_gen[15]`` and ``u_stream.entry_gen[1]``. The ECO judged
them on the router's extraction, which leaves their paths 0.041 ns without
the buffer in its four-scene session, against 0.0457 and 0.0461 ns on
sign-off's parasitics. On sign-off's database in a one-corner session the
router's parasitics of the same layout gave 0.0430 ns, so the two
extractions differ by about 3 ps on these paths, in the direction opposite
to the one that the margin bounds. The open extractor, reading the first
build's final DEF with the kit's min rules and the kit's cut resistances
(its typical parameters: mcon 9.3, via 4.5, via2 and via3 3.41 and via4
0.38 ohms a cut), wrote a SPEF equal to sign-off's but for its date. The
router cannot see those figures, so a stage after the ECO times every chain
on the open extractor's parasitics of the ECO's DEF at ff and ss in both
modes at both grades, takes out the chains that keep the margin without
them, reroutes their drivers' nets with every trunk held, and extracts and
times the result again (``make trim``, Specification, Hold repair)::

  hold buffers 9 in 9 chains; needed at 0.043 ns: 7 buffers in 7 chains;
        not needed: 2 buffers in 2 chains
  trim: 2 chains named, 2 taken out (2 buffers), 0 kept for a port; 2 nets
        routed again, 6 reader pins on them
  hold buffers 7 in 7 chains; needed at 0.043 ns: 7 buffers in 7 chains;
        not needed: 0 buffers in 0 chains
  ff_func80: least 0.0426 ns at u_stream.entry_gen[1].data_q[245]$_DFF_P_/D
        ; design worst 0.0375 ns
  ss_func90_setup: least 9.3263 ns at
        u_stream.entry_gen[0].data_q[185]$_DFF_P_/SCD ; design worst 0.2290 ns

The estimate without a chain takes the driver's load and the reader's slew
as they were, so ``data_q[245]`` kept 0.0426 ns where 0.0457 ns was
estimated (its driver's lighter load launches 5.7 ps earlier, and the
slower edge at D lowers the hold requirement by 2.8 ps), and ``data_q[249]``
kept 0.0473 ns against 0.0461 ns. The stage holds the result to 0 on
sign-off's parasitics, where the gap that the margin covers is 0. The stage
took under 3 minutes in the trial, with the final stage and the GDS.

Review of the change
--------------------

A review given the requirements, the specification and the change worked
the cases of the release through trial h5's sign-off database with timing
runs of its own (Design review, W1 to W10). No path failed. Its two serious
findings were that the ECO checked hold at 0 after its last round rather
than at the margin (now a stop), and that the shift constraints' timing of
both clocks as one source holds only while the tester's two clock pins stay
within the hold uncertainty of each other (now required in the integration
notes, Shift mode). The trim's single judgement before the first balance,
its choice of path group and its unchecked removals were fixed before the
first build's release run (trials h6 and h7).

A second review, given the same documents and the trim stage, worked its
cases through trial t1 with timing runs of its own (Design review, X1 to
X9). It found the removed path at 0.0426 ns, under the margin that the
specification gave for every stage (the specification now says where the
margin applies), readers that are no path endpoint timed with no path and
passed, the driver's other loads left untimed, and incomplete parasitics
not noticed. These were fixed before the release run, and trial t1 gave the
same final DEF after the fixes. On trial t1 it found its own tables and
summary equal to those of ``make hold-buffers`` on the sign-off run, and
every one of the 50,027 nets' parasitics equal to sign-off's at ff and ss.

Before and after
----------------

Both releases were judged by the same locked limits; release 1.4's figures
are from its release run (Release 1.4 run record), its hold-buffer
classes from the analysis above. The functional-mode hold row was
corrected later from the two release builds' sign-off reports: it had
given release 1.4's shift-mode figures, and +0.344 ns at ss for release
1.5, which no report of its release build gives.

=====================================  ==========================  ==========================
Figure                                 Release 1.4 (52c826a)       Release 1.5 (c5e5684)
=====================================  ==========================  ==========================
hold buffers                           3,178 in 2,426 chains       7 in 7 chains
  hclk to clk_core (settings words)    733                         0
  ``u_xtalk`` to ``u_stream``          597                         0 (2 before the trim)
  between ``u_status`` groups          429                         0
  within hclk, ``u_ahb``               525                         3 (count copies' scan
                                                                   hops)
  ``u_stream`` groups                  298                         0
  clk_core to hclk (snapshot,          264                         4 (synchronizers' first
  synchronizers)                                                   stages)
  other clk_core classes               332                         0
needed at 0.043 ns, sign-off RC        312 in 278 chains           7 in 7 chains
not needed at 0.043 ns                 2,866 in 2,148 chains       0
needed at 0, sign-off RC               252 chains                  0
on paths within 0.6 ns of 90 MHz       0                           0
hold WNS func, ss / tt / ff            +0.310 / +0.144 / +0.076    +0.308 / +0.116 / +0.037
hold WNS shift, ss / tt / ff           +0.425 / +0.158 / +0.076    +0.296 / +0.116 / +0.037
  (the same at both grades)
setup WNS / TNS at ss, 90 MHz          +0.205 / 0 ns               +0.229 / 0 ns
setup WNS / TNS at ss, 80 MHz          +1.552 / 0 ns               +1.576 / 0 ns
endpoints within 0.6 ns at 90 MHz      93                          82
placed cells, utilization              51,041, 46.36%              47,870, 46.12%
power at 80 MHz, clock networks        96.34 mW, 13.12 mW          96.30 mW, 13.10 mW
power at 90 MHz, clock networks        102.11 mW, 14.62 mW         102.06 mW, 14.59 mW
clk_core insertion / skew, ss          3.361 / 0.322 ns            3.343 / 0.316 ns
  tt                                   1.913 / 0.220 ns            1.890 / 0.216 ns
  ff                                   1.270 / 0.162 ns            1.259 / 0.163 ns
clock slew at tt                       137.3 ps                    137.6 ps
latest clk_core sink at ss             ``u_drain.out_words[252]``  ``u_drain.word_gen[3].``
                                                                   ``word_q[23]``
hclk port skew at ss (limit 0.6 ns)    0.169 ns                    0.337 ns
router and sign-off DRC                0 and 0                     0 and 0
=====================================  ==========================  ==========================

Release 1.5's worst hold at ff is an hclk scan hop,
``u_ahb.coef_gen[1].word_q[6]`` to ``u_ahb.coef_gen[6].word_q[6]/SCD``,
whose hold buffer the first ECO round took out: the layout's extraction gave
the path the margin without it, and sign-off reads it 0.037 ns lower. On
363 of the 562 reader pins of the 298 chains that the ECO took out, timed
on trial h6's sign-off database (the release's DEF), sign-off read at most
0.0366 ns less hold slack than the layout's extraction (median 0.0128 ns
less, at most 0.0096 ns more), within the 0.0424 ns of the margin; two pins
lie under 0.043 ns and none under 0. The other 199 pins were not timed,
because the script that listed them read some routing points of the DEF as
pins.

The first build's figures equal these but for its two chains from
``u_xtalk`` to ``u_stream`` and two more placed cells (47,872), and its
power, setup, hold and clock figures are the same to the digits shown.

What failed or went unchecked
-----------------------------

* Trial h1 stopped in the ECO on a clock trunk's antenna ratio that repair
  could not mend, after its new clock tree stage moved the trunks' routes;
  the cause was not pursued, since keeping the repair at the clock tree
  stage (trial h3 on) left the trunks as release 1.4 had them.
* The trim's estimate without a chain keeps the driver's load and the
  reader's slew, so a removed path can keep a little less than the
  estimate (0.0426 ns against 0.0457 ns), and under the margin. The result
  is held to 0 on sign-off's parasitics. An ECO run again on the trimmed
  layout would judge such ends at the margin on the router's extraction.
* The trim stage runs one pass. A chain that only becomes not needed after
  another's reroute would fail the stage rather than be taken out; none
  did in the trial or the release.
* The launch and capture branches of the gated groups are still not
  balanced against each other, and the latest clk_core sink can still move
  (Design review, V2). The crossing heads are a list of one gate.
* The balance still does not see the clock gates' output and tap nets. The
  hclk synchronizers' first stages, which also capture from clk_core in shift
  mode, are not among the crossing heads and keep four hold buffers.
* The shift and capture timing between the clocks rests on the tester
  keeping its two clock pins within 50 ps (Design review, W6); no capture
  simulation of the two domains together was run.
* The first review timed trial h5, not the release; its cases a to e were
  not repeated on the release build, whose ECO differs from h5's by the
  rounds' trims. The second review timed trial t1, whose final DEF the
  release build has byte for byte.
* The before-and-after figures of release 1.4 come from its record and its
  build folder; the analysis scripts were run on that build again with this
  release's scripts.
