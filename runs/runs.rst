Runs
====

One row for each run that decided something. Timing is at the slow corner
(ss, 1.60 V, 100 C) with the constraints' derates and uncertainty. Before the
clock tree, clocks are ideal. Area is the core utilization of macros, cells
and taps. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - hclk WNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area
   * - lanes sizing (synthesis at 6, 8, 10, 12)
     - 31322c5 and copies
     - synthesis
     - estimate only
     -
     -
     -
     -
     -
     - 28,823 to 38,417 cells
   * - place without repair, LANES 12
     - e29add6
     - placement
     - -0.06
     - -0.08
     - not split
     -
     -
     -
     - 45.8%
   * - place with repair and scan chains
     - bfbaf7f
     - placement
     - +1.438
     - 0
     - +2.776
     - +0.160
     -
     -
     - 45.8%
   * - global-route trial, LANES 8
     - before 30f1533
     - global route
     - +0.60 (estimate)
     -
     -
     -
     - 2 edges by 2 tracks
     -
     - 45.7%
   * - clock tree (cts stage)
     - e0bfff4
     - clock tree
     - +1.206
     - 0
     - +2.497
     - +0.081 (ff)
     -
     -
     -
   * - first whole sign-off
     - e0bfff4 layout
     - GDS, sign-off
     - +0.924
     - 0
     -
     - -0.788 (shift)
     - 0
     - 5
     - 46.2%
   * - second whole sign-off
     - 1a328b6
     - GDS, sign-off
     - +0.837
     - 0
     -
     - +0.077 (ff)
     - 0
     - 0
     - 46.5%
   * - third whole sign-off, working build
     - 93344ff, layout of d9e1f3b
     - GDS, sign-off
     - +1.177
     - 0
     -
     - +0.067 (ff)
     - 0
     - 0
     - 46.5%
   * - closing run and release 1.0, clean checkout (Closing run and release 1.0)
     - 7df6ba5
     - GDS, sign-off, hand-off
     - +0.978
     - 0
     -
     - +0.114 (ff)
     - 0
     - 0
     - 46.5%
   * - release 1.0, clean checkout (Closing run and release 1.0, Release run)
     - 421019d
     - GDS, sign-off, hand-off
     - +0.978
     - 0
     -
     - +0.114 (ff)
     - 0
     - 0
     - 46.5%
   * - whole run, trunks first and held in the ECO, release 1.0 tree
       (Release 1.1 run record, Product rule 1)
     - 786a794
     - GDS, sign-off, hand-off
     - +0.735
     - 0
     -
     - +0.113 (ff)
     - 0
     - 0
     - 46.5%
   * - whole run, new tree and trunk fences; the rules report's fault
       looked for a line it does not print (Release 1.1 run record)
     - ddcdb94
     - GDS, sign-off
     - +0.366
     - 0
     -
     - +0.075 (ff)
     - 0
     - 0
     - 46.4%
   * - release 1.1, clean checkout (Release 1.1 run record)
     - f629a56
     - GDS, sign-off, hand-off
     - +0.366
     - 0
     -
     - +0.075 (ff)
     - 0
     - 0
     - 46.4%
   * - functional ECO trial 1c: whole cones copied, repair before routing
       (Release 1.2 run record, Trials of the ECO stage)
     - before 43887d3 (copy)
     - ECO stage, frozen and equivalence checks
     - +0.024 (flow)
     - 0
     -
     - +0.065 (ff, flow)
     - 0
     - 0
     - 770 cells added
   * - functional ECO trial 3: cone reuse, repair without cell moves; clock
       slew at tt 184.7 ps failed (Release 1.2 run record, Trials of the ECO stage)
     - 43887d3 (copy)
     - GDS, sign-off
     - +0.360
     - 0
     -
     - +0.075 (ff)
     - 0
     - 0
     - 355 cells added
   * - functional ECO trial 4: every clock net held (Release 1.2 run record, Trials of
       the ECO stage)
     - 02825a0 (copy)
     - GDS, partial sign-off
     - +0.311 (flow)
     - 0
     -
     - +0.064 (ff, flow)
     - 0
     - 0
     - 358 cells added
   * - release 1.2, clean checkout (Release 1.2 run record)
     - cb47021
     - GDS, sign-off, hand-off
     - +0.366
     - 0
     -
     - +0.076 (ff)
     - 0
     - 0
     - 46.5%
   * - release 1.3 trial t4: SRAM gates, leaves sized; 103.05 mW, clock 14.38 mW (Release 1.3 run record,
       Trials)
     - 2bf7815 (copy)
     - GDS, partial sign-off
     - +0.790
     - 0
     -
     - +0.064 (ff)
     - 0
     - 0
     -
   * - release 1.3 trial t11: register gates, gates as taps; 95.73 mW, clock 12.58 mW (Release 1.3 run
       record, Trials)
     - working tree before 0640b47
     - GDS, partial sign-off
     - +0.420
     - 0
     -
     - +0.065 (ff)
     - 0
     - 0
     -
   * - release 1.3 trial t18: west registers, scan ends; 96.32 mW, clock 13.18 mW (Release 1.3 run record,
       Trials)
     - 5ce85dc (copy)
     - GDS, partial sign-off
     - +0.756
     - 0
     -
     - +0.074 (ff)
     - 0
     - 0
     -
   * - release 1.3, clean checkout (Release 1.3 run record)
     - 37b81b1
     - GDS, sign-off, hand-off
     - +0.756
     - 0
     -
     - +0.074 (ff)
     - 0
     - 0
     - 46.4%
   * - release 1.3 build timed at 90 MHz (Release 1.4 run record, Analysis)
     - 37b81b1
     - sign-off timing
     - -0.592
     - -5.674
     -
     - +0.074 (ff)
     -
     -
     - 46.4%
   * - u1: synthesis at 11.111 ns
     - 6567e9e
     - ECO (stopped: inverter on ahb_haddr[6])
     - +0.188
     - 0
     -
     - +0.065 (ff)
     - 0
     -
     - 46%
   * - u2: no buffer removal, branch limit, 90 MHz
     - 0274762
     - GDS
     - +0.458
     - 0
     -
     - +0.049 (ff)
     - 0
     - 0
     - 46%
   * - u4: gated leaves at 0.14 ns, 90 MHz
     - 0274762
     - GDS
     - +0.520
     - 0
     -
     - +0.074 (ff)
     - 0
     - 0
     - 46%
   * - u7: leaf split, leaves for bare gates
     - 71eb0f7
     - GDS
     - +0.544
     - 0
     -
     - +0.041 (ff)
     - 0
     - 0
     - 46%
   * - u8: hclk trunk by hand, 90 MHz
     - 71eb0f7
     - GDS
     - +0.658
     - 0
     -
     - +0.080 (ff)
     - 0
     - 0
     - 46%
   * - u10: buffer beside a gate of several taps (rules report failed)
     - 9526fd3 (part)
     - GDS
     - +0.442
     - 0
     -
     - +0.080 (ff)
     - 0
     - 0
     - 46%
   * - w1: release 1.3's die held
     - 7427de0
     - GDS (insertion 3.572 ns)
     -
     -
     -
     -
     - 0
     - 0
     - 46%
   * - w2: w1 with the gate buffers and trunk list, 90 MHz
     - 9526fd3
     - GDS
     - +0.279
     - 0
     -
     - +0.067 (ff)
     - 0
     - 0
     - 46%
   * - release 1.4, first run, clean checkout, 90 MHz (Release 1.4 run record, First
       release run)
     - 9526fd3
     - GDS, sign-off, hand-off
     - +0.279
     - 0
     -
     - +0.067 (ff)
     - 0
     - 0
     - 46.4%
   * - release 1.4, first run, the same layout at 80 MHz (clock power goal missed)
     - 9526fd3
     - sign-off, hand-off
     - +1.626
     - 0
     -
     - +0.067 (ff)
     - 0
     - 0
     - 46.4%
   * - w4: release 1.4 with free leaves at 0.20 ns, 90 MHz (80 MHz clock power
       13.12 mW)
     - 9526fd3 and change
     - GDS
     - +0.205
     - 0
     -
     - +0.076 (ff)
     - 0
     - 0
     - 46%
   * - release 1.4, clean checkout, 80 MHz with the power goals (Release 1.4 run
       record)
     - 52c826a
     - GDS, sign-off, hand-off
     - +1.552
     - 0
     -
     - +0.076 (ff)
     - 0
     - 0
     - 46.4%
   * - release 1.4, the same layout at 90 MHz
     - 52c826a
     - sign-off, hand-off
     - +0.205
     - 0
     -
     - +0.076 (ff)
     - 0
     - 0
     - 46.4%
   * - h3: hold repaired only at ends under 0.043 ns, ECO takes out unneeded chains, 90 MHz
       (Release 1.5 run record, Trials)
     - afca2f0 and change
     - GDS, sign-off slack
     - +0.191
     - 0
     -
     - +0.042 (ff)
     - 0
     - 0
     - 46%
   * - h4: h3 with the count copies' hclk branch at its own arrival (149 hold
       buffers), 90 MHz
     - ded383e without the ECO setup aim
     - GDS, sign-off slack
     - +0.228
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46%
   * - h6: h4 with the ECO's setup aim and chains judged in every round (9 hold
       buffers), 90 MHz
     - 8df25ab
     - GDS, sign-off slack
     - +0.229
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46%
   * - release 1.5's first build, clean checkout, 80 MHz with the power goals
       (Release 1.5 run record)
     - 44e4b65
     - GDS, sign-off, hand-off
     - +1.576
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46.1%
   * - release 1.5's first build, the same layout at 90 MHz
     - 44e4b65
     - sign-off, hand-off
     - +0.229
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46.1%
   * - t1: the first build's ECO, then the trim stage on sign-off's parasitics
       (7 hold buffers), 90 MHz
     - 8ce5bac
     - GDS, sign-off slack
     - +0.229
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46.1%
   * - release 1.5, clean checkout, 80 MHz with the power goals (Release 1.5 run
       record)
     - c5e5684
     - GDS, sign-off, hand-off
     - +1.576
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46.1%
   * - release 1.5, the same layout at 90 MHz
     - c5e5684
     - sign-off, hand-off
     - +0.229
     - 0
     -
     - +0.037 (ff)
     - 0
     - 0
     - 46.1%
   * - trial n1: first version of release 1.6's RTL change (Release 1.6 run
       record, Trials)
     - before 777e838
     - trim stage stopped at -0.028 ns hold on sign-off's parasitics; GDS with
       the trim's delay cells
     - +0.235 (90 MHz)
     - 0
     -
     - +0.011 (ff)
     - 0
     - 0
     - 46.5%
   * - trial n2: held fields load until one is pending
     - e6f592b
     - GDS, partial sign-off
     - +1.677 (80 MHz), +0.330 (90 MHz)
     - 0
     -
     - +0.008 (ff)
     - 0
     - 0
     - 46.4%
   * - trial n3: n2's placement, clock branches of eight loads
     - e6f592b, CLOCK_BRANCH_LOADS=8
     - GDS, partial sign-off
     - +1.612 (80 MHz)
     - 0
     -
     - +0.004 (ff)
     - 0
     - 0
     - 46.4%
   * - trial n5: final RTL, branches of six loads
     - eea6d2b
     - GDS, partial sign-off
     - +1.843 (80 MHz), +0.495 (90 MHz)
     - 0
     -
     - +0.001 (ff)
     - 0
     - 0
     - 46.5%
   * - trial n6: final RTL, branches of eight loads
     - eea6d2b, CLOCK_BRANCH_LOADS=8
     - GDS, partial sign-off
     - +1.616 (80 MHz), +0.268 (90 MHz)
     - 0
     -
     - +0.005 (ff)
     - 0
     - 0
     - 46.5%
   * - release 1.6, clean checkout, 80 MHz with the power goals (Release 1.6 run
       record)
     - f9e799e
     - GDS, sign-off, hand-off
     - +1.616
     - 0
     -
     - +0.005 (ff)
     - 0
     - 0
     - 46.5%
   * - release 1.6, the same layout at 90 MHz
     - f9e799e
     - sign-off, hand-off
     - +0.268
     - 0
     -
     - +0.005 (ff)
     - 0
     - 0
     - 46.5%
