Release 1.3 run record
======================

Release 1.3 is a new implementation of release 1.2's function that draws
less power at the bench's workload run (Specification, Changes by release).
The locked limits add two goals at the workload: ``clock_power_mw`` at most
13.5 and ``power_mw`` at most 125.0. ``make signoff THREADS=8 SIGNOFF_ARGS=--record``
ran in a fresh clone of commit 37b81b1 with an empty build folder, then ``make
handoff`` and ``signoff run --release`` on the same build.

::

  PASS  lock, design, size, structure, equiv, bench, crossings, antenna,
        grid, placement, parasitics, electrical, slack, corners, coverage,
        clocks, constrained, exceptions, sdc, routing, macros, gatesim,
        power, rtl, ir, mutants, lvs, drc, goals, faults
  N/A   frozen, rebuilt, levels; record (18 figures written)
  SIGNOFF PASS mallet_pie: 30 passed
  goals: clock_power_mw 13.183 (at most 13.5), power_mw 96.32 (at most
        125), clock_slew_ps 139.31 (at most 140)

  checks passed: rules-report clock-report scan-shift xcheck
  READBACK PASS: worst slack difference 5.1 ps, worst port arc difference
        11.2 ps
  signoff run --release: SIGNOFF PASS mallet_pie: 31 passed (record 20 of 20)

The flow took 7.2 minutes from synthesis to GDS, and the whole ``make
signoff`` 50.4 minutes with the sign-off (DRC 34 of them) and the project's
checks. ``make handoff`` took 1.2 minutes and ``signoff run --release``
37.8 minutes. The release build's final DEF is byte for byte that of trial
t18.

Before and after
----------------

Release 1.2 figures are from its release run at cb47021, release 1.3's from
this run; power is at the workload, at the typical corner, with the SRAMs'
``macro_mw`` included.

=====================================  ================================  ================================
Figure                                 Release 1.2                       Release 1.3
=====================================  ================================  ================================
power, all                             128.90 mW                         96.32 mW
clock networks                         17.29 mW                          13.18 mW
sequential                             22.67 mW                          17.91 mW
combinational                          5.45 mW                           4.81 mW
macros (SRAMs with macro_mw)           83.49 mW                          60.42 mW
clock cells by size                    clkbuf_16 1,014, clkbuf_8 308,    clkbuf_16 516, clkbuf_8 557,
                                       clkbuf_4 63, clkbuf_2 204,        clkbuf_4 173, clkbuf_2 282,
                                       clkdlybuf4s 109, sdlclkp_4 84     clkdlybuf4s 127, sdlclkp_4 134
clock wire: trunk met1 to met4         827, 604, 74,762, 57,995 um       684, 525, 74,857, 59,175 um
clock wire capacitance, all nets       45.1 pF                           47.4 pF
clk_core insertion / skew, ss          3.275 / 0.363 ns                  3.301 / 0.307 ns
clk_core insertion / skew, tt          1.825 / 0.189 ns                  1.847 / 0.189 ns
clk_core insertion / skew, ff          1.201 / 0.123 ns                  1.229 / 0.157 ns
hclk mean arrival at port registers,   3.793 ns                          4.416 ns
ss
clock slew at tt, worst pin            148.8 ps                          139.3 ps
setup, worst (ss)                      +0.366 ns                         +0.756 ns
hold, worst (ff)                       +0.076 ns                         +0.074 ns
cells (sign-off count)                 38,752                            37,137
utilization, final                     46.5%                             46.4%
router and sign-off DRC                0 and 0                           0 and 0
=====================================  ================================  ================================

The clock tree's insertion at ss rose by 26 ps and the hclk branches by
0.62 ns, since smaller leaves are slower and the SRAM and register gates add a
level where they stand; that margin (0.199 ns left under 3.5 ns for clk_core)
is given up for power. The clock wire grew by 2.3 pF, as the new gates' taps
and leaves reach their own registers, but most of it switches only while its
gate is open.

Analysis of release 1.2
-----------------------

``make power-analysis`` (scripts/power_analysis.py) reads a sign-off run's
power report (power/instances.tsv and the clock group of power/clocks.log),
its activity (activity/activity.tcl), its final DEF and typical parasitics,
and splits the clock power by part of the network. A part is found from the
netlist: a clock cell whose net reaches a register or an SRAM clock pin is a
leaf, one that drives only clock cells is trunk, and either is gated when a
clock gate stands above it. The figures below come from release 1.2's
sign-off run at cb47021.

At the workload the block drew 128.90 mW: 83.49 mW in the SRAMs, 22.67 mW in
the registers, 17.29 mW in the clock networks and 5.45 mW in other logic.

=======================  =====  ========  =========  ======  ========  ========  ============================
Part                     Cells  Internal  Switching  Total   Pin load  Wire      Cells by size
                                mW        mW         mW      pF        load pF
=======================  =====  ========  =========  ======  ========  ========  ============================
clk_core leaves under    449    5.772     5.670      11.442  12.065    9.263     clkbuf_16 380, clkbuf_8 50,
column taps                                                                      clkbuf_4 19
clk_core trunk           90     1.307     2.936      4.243   3.447     7.654     clkbuf_16 90
clk_core delay cells     137    0.374     0.206      0.580   0.665     0.170     clkbuf_2 80, clkdlybuf4s 57
hclk delay cells         176    0.299     0.133      0.432   0.522     0.276     clkbuf_2 124, clkdlybuf4s 52
hclk trunk and free      38     0.177     0.278      0.455   0.453     1.239     clkbuf_4, 8 and 16
leaves
clock gates              84     0.127     0.000      0.127   0.702     3.279     sdlclkp_4 84
trees behind clock       808    0.002     0.007      0.007   12.443    23.250    clkbuf_16 535, clkbuf_8 244,
gates (both clocks)                                                              clkbuf_4 29
all clock cells          1,782                       17.286
=======================  =====  ========  =========  ======  ========  ========  ============================

Every clock gate of release 1.2 is open in at most 0.12% of the workload's
cycles. They gate the configuration and table registers, which load only at a
commit or a bus write:

==============================  =====  =====  ====  ============  ===============
Gates                           Clock  Count  Open  Registers     Spread (um)
                                              (%)   each
==============================  =====  =====  ====  ============  ===============
u_config coefficient gates      core   4      0.12  256           429-462 x 291-351
u_config window gates           core   4      0.12  128           239-306 x 117-144
u_config skew gates             core   4      0.12  16            55-123 x 35-63
u_config track gate             core   1      0.12  135           493 x 180
u_status snapshot gate          core   1      0.01  256           490 x 220
u_ahb coefficient gates         hclk   32     0.01  32 or 33      368-444 x 188-343
u_ahb window gates              hclk   16     0.01  32            192-317 x 76-150
u_ahb pattern gates             hclk   16     0.01  8             16-69 x 14-84
u_ahb skew gates                hclk   4      0.01  16            92-107 x 33-44
u_ahb count and track gates     hclk   2      0.01  256 and 7     481 x 193, 34 x 35
==============================  =====  =====  ====  ============  ===============

Each SRAM drew 4.437 mW by its Liberty view and 6.0 mW more from the
sign-off's ``macro_mw``, 10.44 mW in all. The view charges 13.8 pJ at every
edge of each port's clock, selected or not, and both clocks ran in every
cycle. Port 0 (writes) was selected in 31.4 to 34.8% of the cycles, port 1
(accumulation and drain reads) in 19.1 to 20.5%.

The 10,578 registers drew about 3.2 uW each, nearly all at the clock pin, and
the clk_core registers outside the gates (6,531) change their outputs in a
few percent of cycles at most: u_xtalk (2,372 registers, 1.6% of cycles),
u_drain (652, 1.8%), u_stream (590, 0.7%), the bank pipelines (180 a bank,
5.4%) and the tracker (460, 15%).

Causes and measures
~~~~~~~~~~~~~~~~~~~

1. Both clocks of every SRAM run in every cycle, and the view charges each
   edge. A clock gate for each port, open in the cycles that select it
   (port 0 also in read cycles, so that the read port's collision check sees
   port 0's state of that cycle), cuts the SRAM power to the ports' shares of
   cycles. Estimate: 35.5 mW of Liberty power falls to between 9 and 12 mW,
   a saving of 24 to 27 mW of ``power_mw``; the clock group gains 16 gates
   and loses 16 SRAM taps, about even.
2. The leaves below the column taps are clkbuf_16 (380 of 449), 14.0 uW each,
   where a clkbuf_8 (6.6 uW) drives the same 50 fF within the slew aim. A
   clkbuf_16 also loads the tap above it with 7.4 fF against 3.9 fF. Sizing
   each leaf to its load is estimated to save 2.7 mW of internal power and
   0.4 mW of trunk switching.
3. 149 of hclk's delay cells stand ahead of clock gates that are open in
   0.01% of cycles, so they switch at full rate. Behind the gate they switch
   only while it is open: about 0.35 mW.
4. Register groups that load rarely and have no gate draw most of the
   sequential power and the leaves' switching power (12.1 pF of clock pins and
   9.3 pF of leaf wire at 80 MHz). Gating them saves in proportion to the
   cycles in which their enables are off; the enables are measured on the
   workload's RTL run before any gate is added.
5. The registers behind each existing gate are spread over up to 493 um, but
   the gates are open in at most 0.12% of cycles, so the trees behind them
   draw 0.007 mW. Placing those registers together would save nothing at the
   workload, so it is not done.

Measure 4 takes the register groups of at least 16 bits whose load enable is
off in more than 70% of the workload's cycles. 34 of them have a gate in the
release, since the drain item word went back to the free clock in t8. The
correction lanes and their slot sums load on ``advance``, which is on in every
cycle of the workload, and the bank write and forward registers load in every
cycle, so they keep the free clock. Measure 2 changes the leaves alone, and
the trunk, the taps and the gates' own sizes stay as in release 1.2.

Trials
------

Each trial ran the flow from a copy of the working tree into its own build
folder, from synthesis or from an earlier trial's placement, and was judged
at the clock tree stage and on the sign-off's power, clocks, slack and
electrical checks of its routed block. Clock power and total power are at the
workload; insertion is clk_core's at ss as the flow reads it with the stated
offset, unless the clock report on the sign-off's parasitics is named.

=====  =================================================  ==================================================
Trial  Change                                             Result
=====  =================================================  ==================================================
t1     SRAM port clock gates (RTL); every leaf sized to   Stopped in the ECO: a hub net that ended at a
       0.20 ns at ss                                      small delay cell ahead of an SRAM gate broke the
                                                          antenna ratio
t4     SRAM gates sized as the other gates, their delay   Complete. 103.05 mW, clock 14.38 mW (17.29 in
       cells behind them                                  release 1.2), slew 136.4 ps, insertion 3.409 ns
t5     35 register clock gates (RTL), synthesized anew    Latest branch 3.97 ns at ss on placement
                                                          parasitics: the drain item word's gate drove
                                                          distant taps at 0.7 ns of slew; ECO stopped on a
                                                          dont_touch gate output net that broke the antenna
                                                          ratio
t7     Gate taps at most 400 um across, a buffer beside   Latest branch 3.99 ns: the item word's gate then
       a gate with several taps                           had 15 taps across the die
t8     Item word back on the free clock; gates of at      Latest branch 3.389 ns; ECO stopped on a gate tap
       most 64 registers within 300 um below a hub        net that ended at a leaf sized down to clkbuf_4
t9     Buffers of branches over 3.25 ns one size up       3.353 ns: the latest tap had three levels below it
t10    Taps at most 800 um across, leaf clusters 200 um   3.322 ns
t11    Gates of at most 40 registers below a hub; trunk   Complete. 95.73 mW, clock 12.58 mW, insertion
       nets free for antenna repair, rerouted in the ECO  3.470 ns, clock slew 144.8 ps at a gated leaf
       when they break the ratio                          (goal 140)
t13    Gated leaves sized to 0.15 ns, free leaves to      Complete. 96.04 mW, clock 12.86 mW, insertion
       0.18 ns; a gate's leaves up to 300 um across       3.275 ns by the clock report, clock slew 162.6 ps
                                                          at a 300 um gated leaf
t14    Gates as taps only within 200 um                   Insertion 3.515 ns: more gates on the branches
t15    Gates as taps when their registers fit two         ECO stopped: 27 SRAM inputs driven from over 40 um
       leaves of 150 um                                   after hold repair
t16    West registers beside their pins, chains ending    Complete. 96.42 mW, clock 13.29 mW, slew 131.7 ps;
       at the scan pins, drivers beside SRAM inputs       rules report: one gate output net with met1 outside
       held, SRAM gates' delay cells ahead of them        its cells; clock report stopped on an antenna load
                                                          gate with an open output on a clock net
t17    Gate outputs among the trunk nets, diodes alone    Insertion 3.764 ns, 31 rules violations: the diodes'
       on every clock net                                 pins on trunk nets were reached on met1 and met2
t18    t16, with a closing pass that routes again any     Complete. 96.32 mW, clock 13.18 mW, slew 139.3 ps,
       trunk with met1 or met2 outside its cells, and     setup +0.756 ns, hold +0.074 ns, rules report
       the clock report passing over open-output gates    clean; the release build repeats it byte for byte
=====  =================================================  ==================================================

Trials t2, t3, t6 and t12 were stopped or judged at the clock tree alone and
left nothing that the table does not show: t2 and t3 put the hclk gates'
delay cells behind the gates, where the balance did not settle (hclk branch
means 3.56 to 4.07 ns against a target of 3.69 ns), t6 repeated t5's ECO with
the dont_touch trunks freed for repair but held, and t12 gave a latest branch
of 3.208 ns before the leaf aims changed.
The balance did not settle behind a gate because the delay cells' delay
there follows the load of the tree that they drive, so they stay ahead of the
gates.

From t16 on the west port registers are moved beside their pins after global
placement. Fixed there before global placement, they had moved the placement
enough to raise the clk_core insertion to 3.55 ns, in a trial that the table
does not list.

What each measure gained
------------------------

Measured on the release run (``make power-analysis``), against the estimates
made from release 1.2's report:

========================================  ======================  ==========================================
Measure                                   Estimate                Release 1.3
========================================  ======================  ==========================================
SRAM port clock gates                     24 to 27 mW             SRAM Liberty power 35.5 to 12.4 mW,
                                                                  23.1 mW (port 0 open 48 to 51%,
                                                                  port 1 19 to 21%)
clock leaves sized to their load          3.1 mW of clock power   clk_core free leaves 11.44 to 7.17 mW,
                                                                  on 4,882 registers against 6,531
register clock gates (34)                 7.5 mW in all           sequential 22.67 to 17.91 mW; the gated
                                                                  leaves and taps draw 0.45 mW
delay cells behind gates                  0.35 mW                 not kept: the balance did not settle
                                                                  behind tree-driving gates, and behind the
                                                                  SRAM gates the nets broke product rule 1
registers placed by their gates           0 at the workload       not done
========================================  ======================  ==========================================

Checks
------

The faults check planted the four project faults and each project check
failed on its own. On the release layout the rules report passed (reserved
tracks 0, trunk layers 0 on 758 trunk nets, padding 0), the clock report
passed at ss, tt and ff in both modes (insertion 3.301, 1.847 and 1.229 ns,
skew 0.307, 0.189 and 0.157 ns), scan shift passed through eight chains of
1,321 or 1,322 flops, and so did the four-state run. On the placed layout
the floorplan check puts the 133 west port registers at most 41.2 um from
their pins and the 16 chain ends 83 to 131 um from theirs. ``make unit`` runs
the SRAM clock gate and status counter unit tests, which fail on their
planted mutants. Hold repair added 607 buffers after the tree and 654 after
global routing, against 504 and 603 in release 1.2; which paths took the
difference was not analysed (Design review, U5).

What failed or went unchecked
-----------------------------

* The clock slew at tt is 139.3 ps against the 140 ps goal, at
  ``u_ahb.pattern_gen[13].entry_q[5]``, a register behind an hclk table
  gate; the margin is small.
* The hclk delay cells ahead of its gates switch in every cycle (0.51 mW), and
  the clk_core ones ahead of taps and gates 0.59 mW.
* Port 0's clock also runs in read cycles because of the SRAM model's
  collision check (Design review, U6).
* Mutant 91 survives and is explained from the RTL only.
* The trial layouts were judged by sign-off's power, clocks, slack,
  electrical, antenna and routing groups only; the whole sign-off ran on the
  release build alone.
* Run-to-run spread: the latest clock branch moved between 3.21 and 3.39 ns
  at ss on placement parasitics with changes that did not touch it, through
  the hubs that the gates share with the taps.
