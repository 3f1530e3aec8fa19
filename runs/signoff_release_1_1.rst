Release 1.1 run record
======================

Release 1.1 keeps the RTL of the freeze and changes the clock tree and the
routing of the clock trunks. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran in a fresh clone of commit f629a56 with an empty build folder, and ``make
handoff`` followed on the same build. A whole run of the same layout at
ddcdb94 had ended SIGNOFF FAIL only on the rules report's planted fault,
whose entry looked for a line that the report writes to its file and not to
the console; f629a56 corrects the entry.

::

  PASS  lock, design, size, structure, equiv, crossings, antenna, bench,
        placement, power, grid, coverage, parasitics, macros, electrical,
        slack, routing, corners, gatesim, ir, rtl, exceptions, constrained,
        clocks, sdc, mutants, lvs, drc, goals, faults
  N/A   rebuilt, frozen, levels; record (18 figures written)
  SIGNOFF PASS mallet_pie: 30 passed

  checks passed: rules-report clock-report scan-shift xcheck
        (rules report PASSED: reserved 0, trunk 0, padding 0)
  READBACK PASS: worst slack difference 5.8 ps, worst port arc difference
        10.6 ps

The flow took 5.7 minutes to GDS, the whole ``make signoff`` 56.6 minutes
(DRC 40 of them) and ``make handoff`` 1.5 minutes. The faults check planted
all four faults in copies of the project, and each check failed on its own
(184 s). The layout is the same, byte for byte in its DEF, as that of the
run at ddcdb94.

Before and after
----------------

Release 1.0 is the run at commit 421019d (Closing run and release 1.0,
Release run).

====================================  ==============  ==============
Class                                 Release 1.0     Release 1.1
====================================  ==============  ==============
verdict                               PASS (30)       PASS (30)
rules report: trunk shapes            503 (115 nets)  0 (567 trunk nets)
clk_core insertion at ss (ns)         3.499           3.249
clk_core skew at ss (ns)              0.468           0.338
clk_core insertion, skew at tt (ns)   1.947, 0.253    1.806, 0.170
clk_core insertion, skew at ff (ns)   1.308, 0.184    1.201, 0.124
setup slack, worst (ns)               +0.978          +0.366
hold slack, worst (ns)                +0.114          +0.075
router DRC, sign-off DRC              0, clean        0, clean
antenna                               clean           clean
clock power (mW)                      17.0            17.3
placed cells                          50,827          50,383
flow to GDS, whole run (minutes)      13, 53          5.7, 56.6
====================================  ==============  ==============

Product rule 1
--------------

The rules report reads a clock trunk as every clock net driven by a clock
port, or by a clock buffer that drives other clock buffers, and allows its
met1 and met2 only inside the footprint of a cell on the net. On the release
1.0 layout 503 shapes on 115 nets broke it. The trials below found three
causes, all in choices that the router's layer range for the trunks leaves
free:

* Trunk cells on one net often abut (a delay chain ahead of a tap, a tap
  beside its first leaf buffer, the tree builder's buffers under an hclk
  gate). The router joins their pins by a met1 wire across the shared edge,
  which lies in neither cell alone, and drops the via stacks drawn over the
  pins.
* Where the met3 tracks over a pin are taken, the router leaves the cell on
  met2 across the row edge, or on met1 to the met2 track beside it, and
  rises to met3 there. The trunks routed alone, before any other net, still
  left 583 shapes, so this is not crowding by other nets.
* Away from the cells, a trunk that moves from one met3 track to another
  turned on met2 rather than met4 (a via2, under 3 um of met2 and a via2).
  The trunks' non-default rule doubled their spacing on met3 and met4, and
  the tree builder gave its upper nets a rule of its own, so such a turn
  cost less on met2, where neither rule applied.

Fixes. While the router works, thin obstructions (10 nm wide) stand on the
edges of every cell on a trunk net, on met2 along the top and bottom edges
and on met1 and met2 along the left and right edges clear of the supply
rails (``add_trunk_fences``), so that a trunk net rises to met3 inside the
cell whose pin it reaches. The fences also keep neighbouring pins' wires
0.14 um from those edges, and the router reports about 40 spacing violations
against the fences alone, which stops it short of its antenna repair; a
plain route after the fences are removed clears both. The clock nets keep the
default width and spacing, so a turn costs the same on met4 as on met2. In
the ECO the trunk nets that keep their wires are held as fixed special wires
while the rest is routed (``hold_nets``), and routed trunks get via stacks and
the same fenced and plain routes.

Trials of this fourth attempt, counted by the rules report (own count where
marked). The first six start from the release 1.0 clock tree, the rest from
the new tree:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk shapes (nets)
     - Outcome
   * - release 1.0 run
     - 690 after routing, 503 (115) final
     - the reference
   * - a met1 and met2 ring one width wide outside each of 1,665 trunk cells
     - route failed
     - 5,175 router violations, 17 trunk pins walled in by the ring and the
       rails; stopped
   * - the ring, with the router's via-in-pin layers li1 to met2
     - route failed
     - 5,358 router violations; stopped
   * - trunks routed first and kept to their guides' layers (router hook)
     - 531 (76) after routing
     - kept
   * - the same, with three rounds that strip and route again the trunks
       that still break the rule, the others held
     - 619 (30) after routing
     - the nets fall, the shapes do not; not kept
   * - trunks routed alone before every other net
     - 583 (81) after the trunk pass
     - the shapes are the router's own; the second pass put 12,326 wires on
       reserved tracks; stopped
   * - trunks first, and held in the ECO (whole run at 786a794)
     - 605 (109) final
     - SIGNOFF OPEN, clock 3.439 ns and 0.469 ns at ss
   * - without and with trunks first and held in the ECO
     - 420 (103) and 242 (73) after the ECO
     - both kept
   * - fences, then a plain route
     - 14 (4) after routing and after the ECO
     - kept; the rest are turns on met2
   * - the same, with up to three rounds that strip the remaining nets and
       obstruct met1 and met2 where their shapes lay
     - 13, 52, 27, 60 (3), own count
     - the router moves the turns elsewhere; not kept
   * - fences, on the tree with clkbuf_16 leaves under the gates (whole run
       at 2de099a, stopped after the ECO)
     - 173 (37) after routing, 167 (38) after the ECO, own count
     - turns on met2 in the middle channel
   * - the same with met1 and met2 three times as wide for the trunks
     - 15 (5) after the ECO, own count
     - not kept
   * - the same with no non-default rule on any clock net
     - 0 after routing and after the ECO
     - kept
   * - release 1.1 run
     - 0 after routing, after the ECO and on the final layout (567 trunk
       nets)
     - the rules report passes

Clock tree margin
-----------------

On the release 1.0 layout the tree's delay at ss went to its stages as
follows (sign-off's parasitics): the port and root 0.53 ns (the root drives
0.27 pF), a branch 0.65 to 0.73 ns (0.26 to 0.29 pF of wire to its hubs), a
hub 0.34 to 0.58 ns, a tap 0.36 to 0.41 ns and a leaf 0.31 to 0.35 ns; wire
delay is under 0.07 ns in each stage. The balance pads every branch to the
latest one that has no delay cells, and at the ECO only one head had none:
a tap of a coef gate at 3.147 ns. The coef gates each clock 256 registers
spread over about 450 x 350 um, and the tree builder, held to clusters of
120 um and a fanout of 20, gave their taps two levels of leaves (1.22 ns
below the tap, against 0.8 ns below a column's tap). A second coef tap had
kept a clkbuf_2 delay cell that the balance could not take out, since its
rule allowed removal only within half the tolerance; that tap set the
insertion of 3.499 ns.

Changes, each judged on a trial to the ECO and then together:

* The flow places the leaves below each gate's taps itself, one level of
  clkbuf_16 at most 20 registers and 150 um across each (clkbuf_8 there
  broke sign-off's 150 ps clock slew limit at tt on 469 pins).
* The balance takes as its target the latest branch as it would be without
  its delay cells, adds the chain of up to three delay cells whose measured
  delays (0.95, 0.63, 0.50 and 0.26 ns at ss) come nearest to the lack,
  trims a late branch by removing a cell or swapping it for a shorter one as
  far as that brings it nearer, and removes cells by hand where the
  repairer refuses one between a gate and a tap (RSZ-0097).
* The ECO reads the tree's insertion and skew at the slow corner and adds
  the stated difference to the sign-off's extraction (below); it reports a
  miss of the aims of 3.35 ns and 0.50 ns.

With the same settings and the trunks' double spacing kept, a trial read
3.202 ns and 0.295 ns at the ECO, and 3.209 ns and 0.271 ns in the clock
report; without any non-default rule on the clock nets the ECO read 3.275
ns and 0.332 ns. The default spacing thus costs about 0.07 ns of insertion,
which the margin covers.

Trials that were not kept, all as the ECO reads them with the offset:

.. list-table::
   :header-rows: 1

   * - Trial
     - Insertion, skew at ss (ns)
   * - gate taps of at most 64 registers and 250 um, branches counting gates
       among their loads
     - 3.557, 0.464
   * - gates driving their registers' trees without taps
     - 3.534, 0.671
   * - tree builder fanout of 40
     - 3.516, 0.695
   * - gate taps of at most 64 registers and 250 um alone
     - 3.673, 0.311
   * - the five largest gates hung on the root
     - target up 0.39 ns at the tree stage; stopped
   * - the five largest gates on branches of their own
     - 3.465, 0.638
   * - balance tolerance of 0.06 ns instead of 0.10 ns
     - 3.236, 0.357

Wider trunk wires were not tried in a run: the wire delay of the longest
branch is 0.06 ns of its 0.67 ns, so the delay lies in the buffers driving
the wires' capacitance, which a wider wire raises.

Extraction. On the release 1.0 layout the router's extraction with the same
maximum rules read the insertion at 3.404 ns against sign-off's 3.499 ns,
and skew 0.441 against 0.468 ns. Setting the via resistances that sign-off
sets (mcon 9.3, via 4.5, via2 3.41, via3 3.41, via4 0.38 ohms) moved it by
3 ps, so the difference is in the capacitance: sign-off's extractor reads 5
to 15% more on the clock nets. The flow states it as offsets of 0.10 ns on
insertion and 0.03 ns on skew (``CLOCK_INSERTION_OFFSET``,
``CLOCK_SKEW_OFFSET``). On this run the ECO read 3.274 ns and 0.331 ns with
the offsets, against 3.249 ns and 0.338 ns in the clock report.

Other changes
-------------

Each project check now has a fault in sign-off's configuration, planted as
``make checks-bad`` plants it: a wire on a reserved track, an SRAM clock pin
off the tree, a cut scan chain and an unreset flop. All four are caught on
the release layout, the rules report's too, since that layout passes rule 1,
and signoff/pending is removed. The equivalence targets are ``make equiv``,
``make equiv-place`` and ``make equiv-bad``. The ECO's check that every port
keeps its own buffer now passes over cells whose outputs drive nothing,
which the router's antenna repair places in place of diodes (``antload``).

Worst paths
-----------

From the sign-off's timing of this run. The setup paths below touch no SRAM
pin.

.. list-table::
   :header-rows: 1

   * - Path
     - Slack (ns)
     - What limits it
   * - func, ss, setup: g_bank[1].u_bank.take_read to
       g_bank[1].u_bank.write_data[23] (and bits 29 and 30)
     - +0.366
     - 11.2 ns through the bank's read and write selection to its write data
       registers, with the capture clock 0.38 ns ahead of the launch clock
   * - func, ss, setup: u_requests.req_addr[56] to u_drain.read_pending[5]
     - +0.549
     - request address compare ahead of the drain's read bookkeeping
   * - func, ss, recovery: u_core_reset.stage[1] to g_bank[5] valid flops
     - +0.558
     - the core reset's fan-out across the die
   * - func, ss, setup: scan_in[1] to u_ahb.window_gen[4].word_q[14] SCD
     - +0.741
     - crossing bound of 12.5 ns from a south pin to a chain head at the
       north, as in release 1.0
   * - func and shift, ff, hold: u_config.channel_gen[2].coef_q[26] to
       u_drain.words[40] SCD
     - +0.075
     - neighbouring flops on a scan chain, padded to the hold margin
   * - func, ff, removal: u_ahb_reset.stage[1] to u_ahb.wake[1]
     - +0.114
     - removal behind the AHB reset synchronizer, as in release 1.0

The worst setup slack fell from +0.978 to +0.366 ns, on a path that release
1.0 did not list. Its launch flop hangs below a read_west tap with three
delay cells ahead of it, and its capture flop below a corridor tap whose tree
has two levels and no delay cells, so the capture clock comes 0.38 ns early. Power is 128.85 mW at the
workload (83.5 mW in the SRAMs, 17.3 mW in the clock network) and the
static IR drop 0.034% (0.614 mV), both read as in release 1.0.

.. image:: routed.png
   :width: 600
   :alt: routed block of release 1.1

Release bars
------------

``signoff run signoff/mallet_pie.toml -j 8 --release --out
build/signoff/release`` then ran on the same build (35.5 minutes):

::

  PASS  lock         2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2016 s
  PASS  faults       4 of 4 items passed, 109 s
  PASS  record       20 of 20 items passed
  SIGNOFF PASS mallet_pie: 31 passed; not applicable: frozen, rebuilt, levels

The block is signed off at release 1.1, with clk_core's insertion and skew at
ss 0.251 ns and 0.262 ns under their limits.

Not checked
-----------

The fences and the held trunks were judged on the trials above and on this
run only. The clock trees' slew was judged by the sign-off at tt (136 ps
against 150 ps at the worst register pin); the project's clock report sets no
slew limit of its own. IR drop was read with ideal feeds on every met5 pin,
as in release 1.0.
