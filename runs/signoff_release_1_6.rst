Release 1.6 run record
======================

Release 1.6 changes the RTL in three units, adds a step to the trim stage
and lets the clock branches take eight loads, and is laid out anew from
synthesis, with release 1.5's constraints of both grades, floorplan, held
die and pins, and the locked bench unchanged (Specification, RTL freeze).

Release 1.6 is commit f9e799e. ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` ran in a fresh clone of it with an empty build
folder, then ``make handoff`` and ``signoff run --release`` for each
configuration on the same build::

  signoff/mallet_pie.toml (80 MHz, with the power goals)
  SIGNOFF PASS mallet_pie: 29 passed; not applicable: lock, frozen,
        rebuilt, levels, record
  figures: power_mw=96.729 period_ns=12.5 setup_slack_ns=1.6158
        hold_slack_ns=0.005271 (clock_power_mw=13.343)

  signoff/mallet_pie_90.toml (90 MHz)
  SIGNOFF PASS mallet_pie_90: 28 passed; not applicable: lock, frozen,
        rebuilt, levels, faults, record
  figures: power_mw=102.52 period_ns=11.111 setup_slack_ns=0.2684
        hold_slack_ns=0.005271 (clock_power_mw=14.843)

  checks passed: rules-report clock-report scan-shift xcheck
  READBACK PASS (80 MHz): worst slack difference 1.7 ps, worst port arc
        difference 9.4 ps
  READBACK PASS (90 MHz): the same
  signoff run --release, 80 MHz: SIGNOFF PASS mallet_pie: 31 passed
        (record 20 of 20, faults 4 of 4)
  signoff run --release, 90 MHz: SIGNOFF PASS mallet_pie_90: 30 passed
        (record 20 of 20)
  hold buffers 27 in 27 chains; needed at 0.043 ns: 27 buffers in 27 chains;
        not needed: 0 buffers in 0 chains
  chains whose paths would fail hold without them (slack under 0 on these
        parasitics): 24


The whole ``make signoff`` took 103 minutes with both sign-offs and the
project's checks, ``make handoff`` 3, and the release bars 52 and 41 minutes
for the two configurations. The lock check was not applicable in ``make
signoff`` because the clone had no lock folder beside it; the release bars,
run with one, passed it. ``make hold-buffers`` on the same build gives the
last lines above. The
release build's final DEF equals trial n6's byte for byte, and its trim
stage took out no chain and added no delay cell.

Defects and tests
-----------------

Each defect has a case in a unit bench of ``make unit``. Every case was run
on release 1.5's RTL, where it fails, and on release 1.6's, where it passes.

Image stream. ``stream_out`` held two pixel entries, and ``xtalk_control``
stops its whole pipeline while its result register holds a result that a
full FIFO cannot take. At LANES = 12 and line markers 1,537 cycles apart the
correction has no spare cycle, so the cycles that a stall at a line end took
were never recovered, and the drain fell behind until a half was reused
before its last pixels were read. A cycle model of the result register and
the FIFO at full production showed the bound: two entries stop the
correction at a single stall of 3 cycles at some phases, four at 15 cycles,
and eight at 39, where each stall is followed by three times as many ready
cycles. Four entries were taken, and Interface, Image stream states stalls of
up to 12 cycles. ``make core-unit-test`` on release 1.5's RTL::

  FAIL A1 img_ready low 3 of every 12 cycles: cycle 28701: line 5 pixel 255
       channel 0 sent as zeros
  FAIL A1 ...: cycle 28705: line 6: header 0000010002000006 carries OVERRUN
  case A2 img_ready low 4 of every 16 cycles: FAIL, 16 errors
  case A3 one stall of 8 cycles a line at 24 phases: FAIL, 124 errors
  case A4 img_ready low 12 then high 36: FAIL, 2710 errors

AHB slave. ``address_phase`` required ``awake``, which rises four hclk edges
after ``hresetn`` rises, so a transfer whose address phase completed in
those cycles, with ``ahb_hready`` high from another slave, was never
registered, and its data phase ended OKAY when ``awake`` rose. The phase is
now sampled at its edge and held as pending two edges later, once the
synchronized reset shows that ``hresetn`` was high at that edge. A probe of
the first version, a write presented through the reset and dropped at the
rise ahead of a read of ID, showed the stale write replayed (PATTERN[0]
read 0xc3, ID read 0); the held fields now load on each early phase until
one is pending, and the case is in the bench. On release 1.5's RTL::

  FAIL B1 write in cycle 1 after hresetn, IDLE during reset: cycle 238:
       OKAY, but PATTERN[0] reads 0000005a, expected 000000c3
  FAIL B1 read in cycle 1 after hresetn, IDLE during reset: cycle 278:
       OKAY, but ID reads 00000000, expected 4d500001
  4 passed, 16 failed

Sync tracker. ``block_full`` and the average used the live AVG_LOG2; the
prediction armed only sequences of four cycles or more and compared from the
cycle after ``slot_seen``; the lock-losing sync took slot 0 and loaded the
slot 0 stamp, and ``zero_seen`` and ``sequence_known`` survived a lock loss;
the 8-bit stamps predicted modulo 256. At 1 ps a unit (Interface,
Timestamps) the longest four-pulse sequence, 65.532 ns, is six cycles at
either grade, so the stamps stay 8 bits, and a sequence that they cannot
measure predicts nothing. ``make tracker-unit-test`` on release 1.5's RTL::

  FAIL case average_change_20: first in cycle 897: four_p copy 0 gives
       P = 15787, expected 6000
  FAIL case sequence_3_cycles_k0: first in cycle 6: fe_laser_trig 0000,
       expected 0001
  FAIL case relock_k0: first in cycle 720: fe_laser_trig 1000, expected 0000
  FAIL case sequence_3200_cycles: first in cycle 3328: fe_laser_trig 0001,
       expected 0000
  8 passed, 20 failed

The top-level bench passed unchanged at both grades on every version of the
change (16 of 16 runs each), and the mutant check caught 28 of 30 mutants and
18 of 20 in control logic (CI on commit 45d3ccd).

Review of the change
--------------------

A review given the requirements, the new Interface and the change worked
cases through the three units with simulations of its own (Design review,
Y1 to Y9). Two were faults of the new tracker logic: a real slot 0 capture
ahead of its stand-in's cycle armed a 255-cycle prediction, and a slot 0
stand-in after 252 cycles kept ``zero_old`` set. Both were fixed, and each has
a case in the tracker bench, which fails on the version before the fix. The
others were statements of Interface made exact, and three outcomes that the
change left as release 1.5 had them and that are stated: a transfer presented
while ``hresetn`` is low after its first edge, or cut by a reset, ends OKAY
with no effect; in ``test_mode`` the slave's reset is the pin; and an IDLE
transfer in the first cycle after the rise gets wait states.

Trim stage
----------

The first layout of the new RTL (trial n1) stopped in the trim stage::

  ff_func80: no pin on a timed path ; design worst -0.0284 ns
  FAIL ff_func80: design worst slack -0.0284 ns

The ECO had left hold at +0.043 ns on the router's extraction. On sign-off's
parasitics nine paths from the AHB ports into the held phase's registers
read -0.028 ns at ff: ``ahb_haddr[1]`` reaches ``u_ahb.early_addr[1]``
through a buffer and an ``a22o`` in 0.16 ns, and the capture clock comes
0.179 ns after the port's reference pin on sign-off's parasitics and 0.114 ns
after it on the router's. The gap of 0.071 ns lies beyond the 0.0424 ns from
which the hold margin was derived. The trim stage now puts a
``sky130_fd_sc_hd__dlygate4sd1_1`` before every reader that misses hold on
sign-off's parasitics (Specification, Trim stage). On trial n1 that gave 9
delay cells and +0.0108 ns of hold at ff.

Clock power
-----------

With the new RTL the 80 MHz clock power came out at 13.70 mW (trial n2)
against the goal of 13.5 mW and release 1.5's 13.10. Against release 1.5's
layout, part by part (``make power-analysis`` at 90 MHz, scaled to 80 MHz),
the clk_core free trunk drew 0.28 mW more, the free leaves 0.08, the delay
cells 0.08 and hclk's free trunk, leaves and delay cells 0.13. The output
FIFO's own gates and registers drew no more: each of its four gates opens in
3.44% of the workload's cycles, half of the two gates' 6.88%. The trunk had
13 branches where release 1.5 had 10, because gates that found no branch with
fewer than six loads got a branch of their own from the corridor's foot:
``branch_east_4`` held only the first FIFO entry's gate and ``branch_west_5``
one read data gate, after the configuration's coefficient gates had moved
from the middle columns to the west ones. With eight loads a branch the same
netlist gave 10 branches and 13.47 mW (trial n3), and the final RTL 13.343 mW
(trial n6) against 13.497 mW with six (trial n5).

Trials
------

Each trial ran ``make gds`` at 8 threads from synthesis in a copy of the
tree, except n3, which started from n2's placement, and was judged by
sign-off's parasitics, slack, electrical, clocks and power checks in output
folders of their own. Hold is the sign-off's worst at ff, setup its worst at
ss.

======  ========================================  ========  ========  ========  ========  ==============  ==========================================
Trial   Change                                    Hold      Setup     Setup     Hold      Power, clock    Result
                                                  buffers   90 MHz    80 MHz    ff        80 MHz (mW)
======  ========================================  ========  ========  ========  ========  ==============  ==========================================
n1      first version of the RTL change           40        +0.235    \--       +0.011    \--             stopped in the trim stage at -0.028 ns;
                                                                                                          passed with the delay cells (9); 90 MHz
                                                                                                          power 102.86 mW, clock 15.17 mW
n2      held fields load until one is pending     26        +0.330    +1.677    +0.008    97.04, 13.70    clock power over the goal; 13 branches
n3      n2's placement, eight loads a branch      30        \--       +1.612    +0.004    96.76, 13.47    10 branches
n5      final RTL, six loads a branch             33        +0.495    +1.843    +0.001    96.90, 13.497   12 branches, 3 delay cells
n6      final RTL, eight loads a branch           27        +0.268    +1.616    +0.005    96.73, 13.34    10 branches; clk_core at ss 3.371 ns
                                                                                                          insertion, 0.357 ns skew
======  ========================================  ========  ========  ========  ========  ==============  ==========================================

The baseline, release 1.5 rebuilt from c5e5684 on this machine (make gds at
8 threads), gave release 1.5's figures again at 90 MHz (102.06 mW, clock
14.586 mW).

Before and after
----------------

Both releases were judged by the same locked limits. Release 1.5's figures
are from its release run (Release 1.5 run record).

=====================================  ==========================  ==========================
Figure                                 Release 1.5 (c5e5684)       Release 1.6 (f9e799e)
=====================================  ==========================  ==========================
synthesized cells, registers           38,065                      39,226, 11,113
placed cells, utilization              47,870, 46.12%              49,424, 46.51%
hold buffers, all needed at 0.043 ns   7 in 7 chains               27 in 27 chains
hold WNS func, ss / tt / ff            +0.308 / +0.116 / +0.037    +0.275 / +0.075 / +0.005
setup WNS / TNS at ss, 90 MHz          +0.229 / 0 ns               +0.268 / 0 ns
setup WNS / TNS at ss, 80 MHz          +1.576 / 0 ns               +1.616 / 0 ns
power at 80 MHz, clock networks        96.30 mW, 13.10 mW          96.73 mW, 13.34 mW
power at 90 MHz, clock networks        102.06 mW, 14.59 mW         102.52 mW, 14.84 mW
clk_core insertion, skew at ss         3.343, 0.316 ns             3.371, 0.357 ns
hclk latest arrival, late skew at ss   3.745, 0.574 ns             4.011, 0.683 ns
hclk port skew at ss                   0.337 ns                    0.447 ns
clock slew at tt                       137.6 ps                    126.5 ps
clk_core trunk branches, trunk nets    10, 771                     10, 893
coverage, lines and branches           99.6%, 98.6%                98.8%, 97.4%
=====================================  ==========================  ==========================

The worst hold at ff is the port path from ``ahb_hwrite`` into
``u_ahb.early_write``, which the trim leaves at +0.005 ns because it
gives a delay cell only below 0. Twelve of the 27 hold buffers sit on
``ahb_haddr`` into the held address registers; the rest are the count
copies' scan hops, the hclk synchronizers' first stages, two after
``scan_in`` pins and one scan hop in the correction.

What failed or went unchecked
-----------------------------

* Trial n1's trim stage failed on hold (above), and trial n2's clock power
  missed the goal; both were mended before the release run.
* The ECO's clock offsets assume sign-off reads the tree 0.10 ns later and
  0.03 ns wider than the router; on this layout the gaps are 0.122 and
  0.088 ns (Specification, Clock trees). Both limits still hold.
* hclk's whole tree exceeds the figures that clk_core is held to; the
  requirements set hclk no limit.
* No capture cycle was simulated with both domains, and the held address
  phase is covered by the block unit test only, not by the locked bench.
* The interface's stall bound (12 cycles) was run at LANES = 12 only, with
  one seed.
