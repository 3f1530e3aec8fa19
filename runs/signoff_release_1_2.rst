Release 1.2 run record
======================

Release 1.2 is a functional ECO on release 1.1: the triggers and gates take a
new line's pattern entry two cycles after its marker (Specification, Changes
by release). ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` ran in a fresh
clone of commit cb47021 with an empty build folder. It rebuilt release 1.1 to its GDS,
the ECO from release 1.1's routed database, signed off the ECO'd block with
signoff/mallet_pie_eco.toml and ran every project check on it. ``make
handoff`` and ``signoff run --release`` followed on the same build.

::

  PASS  lock, design, size, structure, equiv, bench, crossings, antenna,
        frozen, parasitics, electrical, slack, corners, coverage, grid,
        macros, routing, power, placement, gatesim, constrained, clocks,
        exceptions, sdc, ir, rtl, mutants, lvs, drc, goals, faults
  N/A   rebuilt, levels; record (18 figures written)
  SIGNOFF PASS mallet_pie_eco: 31 passed

  checks passed: rules-report clock-report scan-shift xcheck
        (rules report PASSED: reserved 0, trunk 0 of 690 trunk nets,
        padding 0; scan shift through 8 chains of 1,321 and 1,322 flops)
  READBACK PASS: worst slack difference 2.7 ps, worst port arc difference
        10.7 ps
  signoff run --release: SIGNOFF PASS mallet_pie_eco: 32 passed
        (record 20 of 20)

Release 1.1's DEF, routed and ECO databases' DEFs and both netlists came out
byte for byte as in the release 1.1 run. The flow took 5.5 minutes to
release 1.1's GDS and 4.5 more for the ECO (synthesis of the patched copy,
the equivalence run that lists the changed registers, the ECO stage, fill and
GDS); the sign-off took 38.4 minutes (DRC 35 of them) and the whole ``make
signoff`` 56.2 minutes with the project's checks. ``make handoff`` took 1.4
minutes. The faults check planted the four faults in the ECO's layout and
netlist, and each check failed on its own (187 s). ``signoff run
--release`` on the same build then passed the release bars, the record check
comparing 20 figures with runs/signoff.csv (SIGNOFF PASS, 32 checks, 36.0
minutes).

Trigger and gate timing
-----------------------

Release 1.1 formed a new line's pattern entry in the cycle after the marker's
pin register and registered it once more before the output registers, so
``fe_laser_trig`` and ``fe_det_gate`` followed the new line from cycle *m* + 4,
and the first cycles of every line were excited and gated with the previous
line's laser set. A commit applied while acquisition was stopped also changed
the last line's entry at once. Release 1.2 forms the new entry in cycle
*m* + 1, from the last line's index, ``PATTERN_LAST`` and the table that
applies at the marker, and holds it in ``u_lines.entry`` from the line's
opening on.

ECO stage
---------

The stage works on release 1.1's routed database. In release 1.2's commit,
rtl/, tb/ and the layout stages of release 1.1 are unchanged, so make
rebuilds release 1.1 byte for byte, and the RTL and bench changes are patches
(eco/rtl.patch, eco/tb.patch) applied to a copy in the build folder. Its
steps are these:

1. The patched copy is synthesized with the block's synthesis script.
2. An equivalence run of release 1.1's synthesized netlist against the
   patched RTL lists the registers whose next state changed. The patch adds
   and removes no register.
3. Those registers' data cones are copied from the resynthesized netlist
   (flow/eco_cones.py). A cone signal whose values on 2,048 random patterns
   equal those of a net that release 1.1 already has is taken from the
   database rather than copied, and the equivalence check of the result
   against the resynthesized netlist proves each such reuse. The gates left
   dead are removed.
4. The new cells start at the mean of the pins that they connect to and are
   legalized with every other cell locked, with the padding of product rule
   2 and with placement blockages over the clock nets' met1. Registers,
   macros and the clock tree's cells and nets are held through repair, which
   first works on estimated wires. Only nets whose pins changed lose their
   wires and are routed again, with every clock net held (run 4 of the trials
   below). Repair and routing then repeat on extracted wires, aiming at
   0.3 ns of setup slack, below release 1.1's worst path.
5. Fill, the final database, GDS and views are made as for release 1.1.

The clock tree, the ports, the pin shapes and order and the outline are
frozen, and the sign-off's frozen check compares them with release 1.1's
final database.

The size of the change follows from the patch, and the goals in the ECO's
sign-off configuration bound it. The release run's figures are in the next
section.

=====================  =========  =====  ===================================================
Figure                 Expected   Goal   Reason
=====================  =========  =====  ===================================================
changed registers      16         none   8 entry bits, 4 triggers, 4 gates
cone cells copied      299        none   the new index and the 16-to-1 mux of both tables
cells added            about 360  450    the cones, with repair's buffers
cells removed          138        180    the old entry mux and its buffers
cells resized          about 13   40     drivers of the cones' inputs
cells moved            about 6    15     resized cells that no longer fit their site
nets routed again      about      1,500  nets whose pins changed, and neighbours that the
                       1,100             router moved to make room
=====================  =========  =====  ===================================================

From release 1.3 on, the RTL and bench changes are part of rtl/ and tb/, and
the ECO stage stands in release 1.2's commit only.

The change
----------

The equivalence run of release 1.1's synthesized netlist against the patched
RTL found 16 registers with a new next state: ``u_lines.entry[7:0]``,
``u_tracker.fe_laser_trig[3:0]`` and ``u_tracker.fe_det_gate[3:0]``. It left
three points undecided after its first difference (``ahb_hrdata[7]`` and two
AHB registers), which the equivalence of the result decides. Sign-off's
equiv check proved the final netlist equal to the resynthesized one; its rtl
check matched it to the patched RTL by proof except at 622 of 32,287 compare
points, which rest on 20,000 random cycles. ``make equiv-func-eco`` on the
same build proved the final netlist equal to the patched RTL in functional
mode (EQUIVALENT, 14 seconds).

====================  =======  ==========================================================
Figure                Value    Notes
====================  =======  ==========================================================
cone cells copied     299      of 713 in the whole cones; 59 cone nets taken from the layout
cells added           357      sign-off's count; the stage counts 358: the cones, 58
                               buffers of repair and one antenna diode
cells removed         138      the old entry mux and 17 buffers of its nets
cells resized         13       drivers of cone inputs, 10 of them in ``u_lines``
cells moved           6        resized cells that no longer fitted their site:
                               ``u_lines._265_``, ``_267_``, ``_269_``, ``_272_``,
                               ``_273_`` and ``_288_``
nets routed again     1,122    sign-off's count; the stage cleared 790, the router moved
                               the rest to make room
clock nets changed    0        all 1,579 clock nets keep release 1.1's wires
====================  =======  ==========================================================

No register was added, so the eight scan chains keep their 1,321 and 1,322
flops; the chain list traced from the final netlist equals release 1.1's.
The picture marks every added and resized cell: they lie between the line
control near the west end of the corridor and the trigger registers at the
west pins.

.. image:: eco_changes.png
   :width: 600
   :alt: release 1.2 layout with the cells that the ECO added or resized marked

Before and after
----------------

====================================  ==============  ==============
Figure                                Release 1.1     Release 1.2
====================================  ==============  ==============
verdict                               PASS (30)       PASS (31)
setup slack, worst (ns)               +0.366          +0.366
hold slack, worst (ns)                +0.075 (ff)     +0.076 (ff)
clk_core insertion, skew at ss (ns)   3.249, 0.338    3.275, 0.363
clk_core insertion, skew at tt (ns)   1.806, 0.170    1.825, 0.189
clk_core insertion, skew at ff (ns)   1.201, 0.124    1.201, 0.123
clock slew at tt, worst (ps)          136.1           148.8
rules report: trunk nets, faults      567, 0          690, 0
router DRC, sign-off DRC              0, clean        0, clean
antenna                               clean           clean
power (mW), clock power (mW)          128.85, 17.3    128.90, 17.3
static IR drop                        0.034%          0.034%
placed cells                          50,383          50,603
coverage: lines, branches             99.3%, 97.8%    99.6%, 98.7%
mutants: all, control                 30/30, 19/20    30/30, 19/20
====================================  ==============  ==============

Release 1.1's trunk count is the rules report's old definition; with the
wider one its layout has 690 trunk nets and no fault, as release 1.2's.

The worst setup path is release 1.1's (``g_bank[1].u_bank.take_read`` to
``write_data[23]``); the new cones' paths to the trigger and gate registers
are above it at sign-off, and the flow's own extraction of the final database
reads them at +0.266 ns (``fe_laser_trig[2]``). Their logic runs from
``u_lines.pattern_index`` through the index of the line being opened, the
16-to-1 mux of the table and the trigger's AND. The worst hold path, +0.076 ns
at ff, is a scan path from ``u_config.channel_gen[2].coef_q[26]`` to
``u_drain.words[40]``.

The worst clock slew at tt rose from 136.1 to 148.8 ps against a limit of
150, at ``u_ahb.pattern_gen[12].entry_q[6]/CLK``. That gate tap net keeps its
wires, but the new mux reads the pattern table's registers and its wires run
beside the tap nets: in sign-off's extraction at tt the net's coupling
capacitance rose from 9.4 to 16.9 fF and its total from 26.7 to 32.0 fF. The
check passes with 1.2 ps to spare, and the frozen tree leaves no room to
drive it harder. The same coupling moved the clk_core tree in the clock
report: its latest sink is now ``u_config.pattern[119]``, a register of the
shadow table that the new mux also reads, at 3.275 ns against release 1.1's
3.249 ns.

The bench as the reason for the change
--------------------------------------

The release 1.2 bench (eco/tb.patch) passes all twelve runs on the patched
RTL. On release 1.1's RTL every run fails at its first run start, because
release 1.1 shows the gates of the current table's entry before any line has
opened, where Interface now gives 0 until the first line: for example
``BENCH FAIL workload cycle 286: fe_det_gate 0010 in cycle 280, expected
0000``. The two new runs fail there first as well (``BENCH FAIL
pattern_switch cycle 282: fe_det_gate 0001 in cycle 277, expected 0000``,
and the same at commit_switch); pattern_switch counts 428 failed checks, but
the bench prints only its first 40, so release 1.1's later switch at cycle
*m* + 4 is not among the lines shown. This run of the final bench on release
1.1's RTL was made with sign-off's bench check in a copy of the project. A first draft of pattern_switch on an earlier patch found that
two markers in consecutive cycles gave the second line the first line's
entry (design review T1), and the patch was fixed before the release.

Trials of the ECO stage
-----------------------

Each trial ran the ECO stage on release 1.1's routed database at four
threads, in a copy of the project. The release run repeats the last one at
eight threads with the same figures.

====  =====================================  =======================================  ========================
Run   Change                                 Result                                   Kept
====  =====================================  =======================================  ========================
1a    whole data cones copied (713 cells);   13 pins of new cells with no way in      \--
      every clock net held                   (DRT-0073), under held clock met1
1b    trunk nets held only; no repair        setup -4.98 ns on ``fe_laser_trig``      \--
      before routing                         after the first route; repair then
                                             changed a cell on a leaf clock net,
                                             and the stage stopped
1c    repair on estimated wires before       770 cells added, 139 removed, setup      repair before routing
      routing                                +0.024 ns; sign-off's frozen, equiv,
                                             structure, crossings passed
2     repair aiming at 0.3 ns; registers     -0.644 ns after routing, +0.302 ns       the 0.3 ns aim
      and clock cells held by dont-touch     after repair, which still moved a
                                             register of the held pattern table
                                             (``u_ahb.pattern_gen[13].entry_q[4]``)
                                             one site, so its clock net changed
                                             and the stage stopped
3     cone signals that the layout has       299 cone cells; 355 added, 138           reuse; repair without
      taken from it; repair without cell     removed, setup +0.339 ns; whole          cell moves
      moves or last steps                    sign-off: DRC, LVS, slack, frozen,
                                             equiv, rtl and the four faults
                                             passed, clocks failed (slew at tt
                                             184.7 ps, limit 150, at a register
                                             of the pattern table, 56 pins over)
4     every clock net held while the router  1,579 clock nets' wires equal release    all; the release flow
      works, with placement blockages over   1.1's; 358 added, 138 removed, setup
      clock met1 while new cells are         +0.311 ns; clocks, slack, electrical,
      legalized                              routing, antenna and frozen passed
====  =====================================  =======================================  ========================

Run 3's clock slew (worst at ``u_ahb.pattern_gen[6].entry_q[5]/CLK``) came
from leaf clock nets that the router had moved around the new cells: the gate tap net ``u_ahb._0011_`` grew from 179 to
219 um of wire and from 52 to 101 segments. Release 1.1's closing ECO held
only the trunk nets, since its cells stood nowhere near the pattern table.
Run 1a shows why holding every clock net needs the blockages.

Without reuse the cone of ``fe_laser_trig`` repeats the tracker's prediction
logic: the resynthesis restructured logic far from the change, so that
16,231 of the resynthesized netlist's 28,152 combinational cells have no
structural twin in release 1.1's netlist. Random simulation on 2,048
patterns found 59 cone nets that release 1.1 already has, which cut the
copied cells from 713 to 299.

Not checked or left open
------------------------

* The clock slew margin at the pattern table's gates is 1.2 ps (above). A
  later ECO near the table would need room kept between its wires and the
  gates' tap nets.
* The ECO stage stops if a patch needs a register that release 1.1 lacks;
  adding, stitching and clocking new scan flops is not built, since this
  patch needs none.
* The changed registers come from the checker's diagnosis, which left three
  points undecided; the sign-off's equivalence of the result stands in.
* The mutant draw has no mutant in the new pattern entry logic.
* Design review T3 (the held table read through the armed select) stands as
  stated there.
