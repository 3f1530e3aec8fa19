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
   * - closing run and release 1.0, clean checkout (signoff_closing.rst)
     - 7df6ba5
     - GDS, sign-off, hand-off
     - +0.978
     - 0
     -
     - +0.114 (ff)
     - 0
     - 0
     - 46.5%
   * - release 1.0, clean checkout (signoff_closing.rst)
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
       (signoff_release_1_1.rst)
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
       looked for a line it does not print (signoff_release_1_1.rst)
     - ddcdb94
     - GDS, sign-off
     - +0.366
     - 0
     -
     - +0.075 (ff)
     - 0
     - 0
     - 46.4%
   * - release 1.1, clean checkout (signoff_release_1_1.rst)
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
       (signoff_release_1_2.rst)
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
       slew at tt 184.7 ps failed (signoff_release_1_2.rst)
     - 43887d3 (copy)
     - GDS, sign-off
     - +0.360
     - 0
     -
     - +0.075 (ff)
     - 0
     - 0
     - 355 cells added
   * - functional ECO trial 4: every clock net held (signoff_release_1_2.rst)
     - 02825a0 (copy)
     - GDS, partial sign-off
     - +0.311 (flow)
     - 0
     -
     - +0.064 (ff, flow)
     - 0
     - 0
     - 358 cells added
   * - release 1.2, clean checkout (signoff_release_1_2.rst)
     - cb47021
     - GDS, sign-off, hand-off
     - +0.366
     - 0
     -
     - +0.076 (ff)
     - 0
     - 0
     - 46.5%
   * - release 1.3 trial t4: SRAM gates, leaves sized; 103.05 mW, clock 14.38 mW (signoff_release_1_3.rst)
     - 2bf7815 (copy)
     - GDS, partial sign-off
     - +0.790
     - 0
     -
     - +0.064 (ff)
     - 0
     - 0
     -
   * - release 1.3 trial t11: register gates, gates as taps; 95.73 mW, clock 12.58 mW (signoff_release_1_3.rst)
     - working tree before 0640b47
     - GDS, partial sign-off
     - +0.420
     - 0
     -
     - +0.065 (ff)
     - 0
     - 0
     -
   * - release 1.3 trial t18: west registers, scan ends; 96.32 mW, clock 13.18 mW (signoff_release_1_3.rst)
     - 5ce85dc (copy)
     - GDS, partial sign-off
     - +0.756
     - 0
     -
     - +0.074 (ff)
     - 0
     - 0
     -
   * - release 1.3, clean checkout (signoff_release_1_3.rst)
     - 37b81b1
     - GDS, sign-off, hand-off
     - +0.756
     - 0
     -
     - +0.074 (ff)
     - 0
     - 0
     - 46.4%
