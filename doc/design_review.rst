Design review
=============

The plan was reviewed by reading it against the Mallet-PIE partition hand-off
sheet, working concrete cases through it. R1 to R14 come from the first review
of the plan, S1 to S6 from a second one, T1 to T4 from the review of
release 1.2's change to the line pattern at the triggers and gates, which
worked cases through the specification and the patch alone, U1 to U9
from the review of release 1.3's clock and gating plan, V1 to V4 from
the review of release 1.4's speed grade, W1 to W10 from the review of
release 1.5's hold repair, X1 to X9 from the review of its trim stage and
Y1 to Y9 from the review of release 1.6's RTL change, each of which worked
cases through the requirements, the specification and the change alone, the
last three with runs of their own (timing on trial h5's and trial t1's
sign-off databases, and simulations of the changed units for Y). G1 and G2 come
from a review of the speed grade's budgets against release 1.3's figures. Each row gives the failing case, its
severity, the fix in the design or the reason for none, and the test or run
that covers it. Bench runs are named by their plusargs (see Verification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Skew 50, last sync in slot 0, delay 20: phase -30, which one
       conditional subtraction cannot bring into [0, 4P), so the photon is lost.
     - serious
     - Signed phase in cycle 2, one add or subtract of 4P in cycle 3.
     - ``test=phase``
   * - R2
     - A count of 40,000 times a diagonal 1.0 read as negative by a 16 x 16
       signed multiplier; 65,535 gives 0.
     - serious
     - Counts zero-extended to 17 bits, 33-bit products, 35-bit sum.
     - ``test=counts``, correction unit test
   * - R3
     - Words that no pixel initialized are drained as data: short lines, long
       lines that wrap, the first line after reset or start.
     - serious
     - Pixel counter ends at 255; each half records its line and pixel count;
       pixels beyond the count are sent as zeros with the SHORT flag; a half
       that no line wrote is never sent.
     - ``test=lines``
   * - R4
     - At full load a stall longer than the FIFO leaves a lag that never
       recovers; a marker can come while the previous line drains.
     - serious
     - No read for an update that forwarding serves; one closed line waits;
       a reused half sends the rest of its line as zeros at full rate, counted
       and flagged.
     - ``test=stall``
   * - R5
     - A lane that accumulates whole results misses the pixel rate for most
       LANES values.
     - serious
     - Products scheduled singly, split results merged before the shift.
     - correction unit test at LANES 6, 7, 8, 10, 12
   * - R6
     - A commit at a line marker mixes two settings in the photons just
       before the marker and in the previous line's drain.
     - serious
     - Each group switches where it is used; coefficients change between lines
       in the drain's order; acknowledge after the last group.
     - ``test=commit``
   * - R7
     - Acquisition cannot stop without a further marker, and the last line is
       never drained.
     - serious
     - CTRL.RUN acts within a few cycles and closes the open line.
     - ``test=commit``
   * - R8
     - Reserved met4 tracks fall on unturned SRAM pins and supply stripes.
     - serious
     - Macros turned a quarter and placed where both pin bands clear the
       reserved tracks; met5 straps over the turned stripes; fallback named.
     - placement and global-route trial; rules report on the routed block
       (no block wire on a reserved track)
   * - R9
     - The status snapshot is sampled after the data may have been released
       or cleared by a core reset.
     - minor
     - Snapshot held until the request falls, in a register without reset.
     - ``test=status``, handshake model
   * - R10
     - The bank numbering contradicted the stacks.
     - minor
     - b = 4k + s.
     - Units, floorplan script
   * - R11
     - dout1 drives at most 27.56 fF, and port 1's pins are not all on the
       corridor side.
     - minor
     - Read registers under the dout1 pins in the read channels.
     - floorplan script, sign-off electrical check
   * - R12
     - Utilization left out the taps.
     - minor
     - Core sized with taps.
     - floorplan check script
   * - R13
     - The clock trunk needs large buffers to keep insertion delay under
       3.5 ns.
     - minor
     - A trunk built with large clock buffers.
     - skew and insertion script at every corner: 3.37 ns and 0.37 ns at
       ss in the second whole sign-off
   * - R14
     - The line latency was counted one cycle long.
     - minor
     - 9 cycles from the marker to the last write.
     - ``test=workload`` figure line_latency_cycles
   * - S1
     - CTRL.RUN held in hclk: a core reset alone restarts acquisition on
       default settings, and an hresetn alone stops it.
     - serious
     - Run state in clk_core, cleared only by core_rst_n; start and stop sent
       as a four-phase command that hresetn can drop but not undo.
     - ``test=core_reset``, ``test=ahb_reset``, handshake model
   * - S2
     - Photons after the last pixel were added to pixel 255 for the whole
       turnaround.
     - serious
     - The pixel marker that ends pixel 255 closes the line; later photons are
       counted as outside a line.
     - ``test=lines``
   * - S3
     - hresetn between a commit's front loads and its coefficient load leaves
       mixed settings, or lets software tear the matrix.
     - serious
     - The core finishes an accepted commit; its busy level is synchronized
       to hclk with reset value 1, so config writes get ERROR until it is seen
       low.
     - ``test=ahb_reset``, ``test=reset_min``, handshake model
   * - S4
     - A commit while stopped either corrects the last line with the new matrix
       or waits for a line that never comes.
     - serious
     - Coefficients load once every line closed before the commit has been
       corrected, whether or not a new line exists.
     - ``test=commit``
   * - S5
     - A photon captured with a later sync in the same cycle gets a delay near
       2^24 and is lost.
     - serious
     - Delay taken as signed 24 bits; skew limited to [-2P, 2P].
     - ``test=phase``
   * - S6
     - An asynchronous hresetn can change the address or write enable of a
       config register inside its setup window.
     - serious
     - hresetn is synchronized on assertion as well as release; the minimum
       length includes the two stages.
     - ``test=ahb_reset``, ``test=reset_min``; the crossing check reads the
       reset's structure
   * - T1
     - Line markers captured in two running cycles in a row: the second
       steps its index from ``pattern_index``, which the first marker has
       not stepped yet, so triggers and gates follow the wrong entry for the
       whole line while its header index is right.
     - medium
     - The new line's index steps from ``index_next``, the index that the
       marker of the cycle before is writing.
     - ``test=pattern_switch``
   * - T2
     - The specification tied a commit's outcome at a marker to the cycle in
       which the core accepts it, which no port shows.
     - low
     - Interface gives the acceptance bound of a run command for COMMIT, and
       a marker within it may apply the commit or leave it to the next one.
     - ``test=commit_switch``
   * - T3
     - While no commit is armed, the held hclk pattern table reaches the
       trigger and gate registers through logic that only the armed select
       masks, and those registers sample every cycle.
     - low
     - None in release 1.2, and none since: the select is a register held
       low whenever a config write can land, and the sign-off's crossing
       check takes the path as qualified by it. A clk_core copy of the table
       would cost 132 flops in the ECO.
     - crossing check of the ECO's sign-off in release 1.2, and of the
       block's own sign-off from release 1.3, which retired the ECO's
       configuration (passed in the release 1.5 run)
   * - T4
     - The trigger and gate registers stand 194 to 657 um from their west
       pins, so "registered at the pins" holds for the logic, not the
       layout.
     - low
     - None in release 1.2, which kept release 1.1's placement. From release
       1.3 on, every register that a west port reaches through buffers alone,
       or that drives one, is placed beside its pin after global placement.
     - floorplan check (at most 50 um), sign-off port budgets
   * - U1
     - Insertion at ss to the farthest sink: the drain's 256-bit item word
       spans the die, and its gate drove distant taps at 0.7 ns of slew, so
       its branch came 0.67 ns after the others (3.97 ns at ss on placement
       parasitics in trial t5, limit 3.5 ns). The other new gates, hung on
       the branches as the configuration gates are, loaded a branch net to
       0.40 pF, which made every branch below it later.
     - serious
     - The item word keeps its load enable and the free clock. A gate whose
       registers fit in two leaves stands below a hub in the place of a tap
       and drives its leaves itself, so the branches carry only the wider
       gates.
     - clock report and the sign-off's clocks check on the routed block
   * - U2
     - The leaves are sized to 0.20 ns at ss on placement parasitics, while
       the sign-off judges 150 ps at tt on the routed block, and the gate
       outputs and SRAM clock nets are not sized by that rule.
     - medium
     - The sign-off configuration holds ``clock_slew_ps`` to 140 ps at every
       clock pin of the routed block, the SRAM pins included.
     - sign-off goal ``clock_slew_ps``
   * - U3
     - Scan shift through the status counters, if ``status`` had no
       ``scan_en`` port.
     - none
     - ``status`` has had the port since release 1.0 (snapshot gate); every
       register gate takes ``scan_en`` and every SRAM gate ``test_mode``.
     - scan shift check through eight chains
   * - U4
     - An SRAM gate's output net and the nets of the delay cells behind it
       may escape the trunk treatment of product rule 1.
     - none
     - The trunk nets are found from the netlist after balancing, as every
       clock net with a clock buffer below it.
     - rules report
   * - U5
     - Hold at ff on the direct paths between registers behind different
       gates, where the load multiplexers used to be.
     - medium
     - Hold is repaired at both corners after routing; the Release 1.3 run
       record (Checks) gives the hold buffers that it took. Release 1.5
       replaced this repair: hold is repaired only at the ends under
       0.043 ns, and a buffer stays only where sign-off's parasitics need it
       (7 in the release 1.5 run).
     - sign-off hold at ff in both modes
   * - U6
     - Port 0's clock also runs in read cycles, which the SRAM itself does
       not need.
     - low
     - None: the read port's collision check compares with port 0's state
       registered at the same edge, and the bench's SRAM model follows it.
       Port 0's clock runs in 48 to 51% of the workload's cycles in the
       release 1.3 run, against 31 to 35% for writes alone in release 1.2's.
     - ``make sram-gate-test``, bench
   * - U7
     - A gate's enable is captured at the gate's clock pin, which comes a
       leaf and a gate earlier than its registers' clock.
     - low
     - None: the sign-off times the gating checks at every corner.
     - sign-off slack (gating checks)
   * - U8
     - A group whose gate stands at its centroid stays spread, and the tree
       behind a gate that opens often draws power.
     - low
     - The analysis prices each gate's tree at its open share (Release 1.3
       run record, Analysis of release 1.2 and Trials); only groups within
       300 um hang as taps.
     - power check at the workload
   * - U9
     - The cell that drives an SRAM clock pin is a weak gate or delay cell,
       and a long met4 run into the pin breaks the antenna ratio.
     - low
     - The gate stands beside the pin, and the delay cells behind it at the
       gate; the antenna and slew checks judge the pins.
     - sign-off antenna and electrical checks
   * - G1
     - The grade's power check fails when its workload runs at 80 MHz: the
       check holds the workload's clock to the signed-off period within 1%,
       and the bench took the 12.5 ns of the design file.
     - serious
     - The 90 MHz configuration has its own design file with clk_core at
       11.111 ns, so every run of its bench, the workload included, runs at
       that period, and its power and IR figures come from that run.
     - grade's power and ir checks in the release 1.4 and 1.5 runs
   * - G2
     - Port budgets count from the mean arrival of every clk_core register,
       so a large group clocked late on purpose moves every port's budget.
     - minor
     - Up to release 1.4 no group was clocked apart on purpose. The mean
       arrival of each grade and corner is stated in the integration notes
       (Clocks), once for both grades, since they share the layout.
       Release 1.5 clocks hclk's count copies at their own arrival (W5),
       which moved hclk's mean about 0.03 ns earlier at ss, and the
       integration notes state it.
     - grade's port timing in the release 1.4 and 1.5 runs
   * - V1
     - The clock slew at tt missed its 140 ps goal: 141.7 ps at
       ``u_config.channel_gen[0].coef_q[4]``, whose leaf is a ``clkbuf_16``
       driving 16 pins on 476 um of wire, so the leaf sizing could not help.
     - serious
     - A ``clkbuf_16`` leaf still 20% over its aim is cut in two; a gate that
       the tree builder left bare gets a leaf (an hclk gate gave 152 ps).
     - sign-off clocks check and ``clock_slew_ps`` goal, both grades
   * - V2
     - clk_core insertion at ss rose from 3.301 to 3.43 and 3.44 ns, within
       60 ps of 3.5 ns, and its latest sink moved between trials (a drain
       word gate, then a coefficient gate) through their gate and tap nets
       (0.66 and 0.58 ns of slew), which the branch limit does not reach.
     - minor
     - A gate of several taps drives them through a ``clkbuf_16`` beside it
       (3.408 ns and 0.343 ns in release 1.4's first run, 3.361 ns and
       0.322 ns in the release 1.4 run). The latest sink still lies on gate
       and tap nets that the balance does not see, so it can still move (the
       leaf change between the two runs moved it to a drain word); stated,
       with the margin given up, in the Release 1.4 run record (What failed
       or went unchecked). Open. The release 1.5 run reads 3.343 ns and
       0.316 ns, with the latest sink at
       ``u_drain.word_gen[3].word_q[23]``.
     - ``make clock-report`` in the release 1.4 and 1.5 runs
   * - V3
     - The clock report of func mode read the shift constraints, because
       make chose the file on the text of a shell variable.
     - minor
     - The shell chooses the file by mode.
     - ``make clock-report`` report headers
   * - V4
     - The specification gave clk_core at 12.5 ns alone, leaf aims of
       0.20 ns and no branch limit under Layout measures.
     - minor
     - Both grades, the leaf aims of the flow and the branch limit are stated.
     - review
   * - W1
     - After the ECO's last round hold was checked at 0 ns only, though each
       round tests hold before its own balance, setup repair and reroute.
       Trial h5 read 0.047 ns in the layout's extraction and 0.0375 ns at
       sign-off, under the 0.043 ns margin.
     - serious
     - The ECO stops if hold is under ``HOLD_MARGIN`` after its last round.
       The ECO of the release 1.5 run ended in a round that changed nothing.
     - ECO log of the release run, sign-off hold at ff in both modes
   * - W2
     - The trim ran once, before the first round's balance, which took out
       96 delay cells. It kept 121 of 123 ``u_status`` chains that sign-off
       shows are not needed, and took out three chains into hclk
       synchronizer first stages that the next round put back.
     - minor
     - Chains are judged again at the start of every round, on that round's
       wires (trial h6: 149 buffers to 9). The trim stage after the ECO
       (X1 to X9) then took the first build's 9 to 7 (Release 1.5 run
       record, Trim stage).
     - ``make hold-buffers`` on the release build
   * - W3
     - The specification said that every remaining hold buffer is needed;
       trial h5's own summary found 9 of 149 needed at the margin.
     - minor
     - Fixed by W2, and the count is measured on the release build. The
       first build of release 1.5 still kept 2 of its 9 buffers where they
       were not needed; with the trim stage the release 1.5 run has 7, each
       needed.
     - ``make hold-buffers`` on the release build
   * - W4
     - The summary judges a chain needed at ``HOLD_MARGIN`` on sign-off's own
       parasitics, where the margin's reason (the gap between two
       extractions) does not apply, and judges each chain alone.
     - minor
     - The summary also counts the chains whose paths would fail without
       them on the parasitics given. No chain of the release lies behind
       another on one path, so judging chains alone gave the same counts.
     - ``make hold-buffers`` summary
   * - W5
     - The count copies' branch came 0.3 ns earlier at ss, so their 288 hclk
       fanout paths lost 0.084 ns of hold in functional mode too, not in
       shift mode alone as the specification said. The crossing heads are a
       list that names one gate, so the hclk synchronizers' first stages
       keep their chains.
     - minor
     - The specification is corrected; the worst of those paths keeps
       0.054 ns in trial h5. The synchronizer chains are three buffers there,
       needed at the margin, and stay. The release 1.5 run keeps four, one on
       each of the commit acknowledge, busy, run acknowledge and snapshot
       acknowledge synchronizers' first stages.
     - sign-off hold at ff, both modes
   * - W6
     - The shift constraints time the paths between the two clocks as one
       source, which holds only if the tester's two clock pins have no
       skew beyond the hold uncertainty; the worst such path kept 0.06 ns
       at ff, so about 60 ps of further skew would break it.
     - serious
     - The integration notes now require the tester to drive both clock
       pins from its one clock with at most 50 ps of skew at the block in
       shift and capture, the hold uncertainty of the shift constraints.
     - Integration notes, Shift mode
   * - W7
     - A chain end's timing took the first path group's path, not the worst;
       chains on no constrained path were taken out without a count; the
       removal count was not checked.
     - minor
     - The least slack over the groups is taken, those chains are counted
       in the log, and the ECO stops if a buffer stays (trial h7 gave trial
       h6's DEF byte for byte).
     - ECO log
   * - W8
     - The 0.043 ns margin is the largest gap of one sample, release 1.4's
       2,426 chains, with no guard.
     - minor
     - The gap is measured again on the trimmed paths, on trial h6's
       sign-off database, whose DEF the first build of release 1.5 has: at
       most 0.0366 ns on 363 of the 562 reader pins, with 199 pins not timed
       (Release 1.5 run record, Before and after); trial h5's trimmed paths
       gave at most 0.037 ns.
     - Release 1.5 run record
   * - W9
     - The ECO's setup aim of 0.04 ns is derived from release 1.4's sign-off
       figure and the gap on five endpoints of one trial.
     - minor
     - The aim exists to keep release 1.4's setup at both grades, which the
       release asks for. The Release 1.5 run record gives the gap of trial
       h3 alone (0.166 ns on five endpoints). In the release 1.5 run the ECO
       ended at +0.042 ns of setup on the router's extraction, where sign-off
       read +0.229 ns at 90 MHz.
     - sign-off setup at ss, both grades
   * - W10
     - ``make hold-summary-test`` in CI tests a project script.
     - minor
     - It is the bad-input case that every check the project writes must
       fail once; it takes a second.
     - CI
   * - X1
     - The trim took out ``hold14466`` on an estimate of 0.0457 ns without
       it, and the path into ``u_stream.entry_gen[1].data_q[245]`` keeps
       0.0426 ns at ff on sign-off's parasitics after the reroute, under the
       0.043 ns margin, which the specification gave for every stage. The
       estimate keeps the driver's load and the reader's slew as they were
       (launch 5.7 ps earlier, hold requirement 2.8 ps lower).
     - serious
     - The specification now says that the margin applies where hold is
       judged on the router's extraction, and that the trim holds its
       result to 0 on sign-off's parasitics, where the extraction gap is 0.
       The release goal counts chains needed by the same estimate, so the
       trim decides by it. An ECO run on a trimmed layout would judge these
       ends at the margin again.
     - trim stage summary, sign-off hold at ff
   * - X2
     - A removed chain's reader that is no path endpoint was timed with
       ``-to`` only and gave no path, and a pin or a design with no timed
       path passed the summary.
     - serious
     - Such a reader is timed through, and the summary fails on a pin that
       is on no timed path in every table and on a design with no timed
       path.
     - ``make hold-summary-test`` cases ``ends_untimed`` and
       ``ends_design_untimed``
   * - X3
     - Only the chains' own readers were timed again, though the driver's
       other loads on the rerouted net lost 2.5 to 7.0 ps
       (``u_stream.entry_gen[1].data_q[245]/SCD`` 0.0710 to 0.0640 ns).
     - minor
     - Every input pin on a rerouted net is timed again (6 pins in trial t1,
       least +0.0426 ns at ff).
     - trim stage summary
   * - X4
     - A chain that a port drives or reads could be listed as not needed,
       which the trim keeps, and the stage would then fail its own check.
     - minor
     - The chain tables carry a port column, and such a chain counts as
       needed, with a count of its own in the summary.
     - ``make hold-summary-test`` case ``ff_func_port``
   * - X5
     - The router's DRC report after the trim's reroute was not read.
     - minor
     - The trim stops on a report that is not empty or missing.
     - trim log
   * - X6
     - The trim counted slew, capacitance and fanout violations with
       ``scan_en`` and ``test_mode`` held by case analysis, which the ECO
       lifts for the count.
     - minor
     - The trim lifts the case for the count, with the ECO's procedures.
     - trim log
   * - X7
     - A SPEF of 1,000 of the layout's 50,027 nets ran through the chain
       timing without an error and judged a needed chain (``hold14209``,
       0.0421 ns) at 0.0841 ns.
     - minor
     - The chain timing stops where the parasitics hold fewer nets than the
       layout has routed nets (that SPEF now fails).
     - manual run on trial t1's tables
   * - X8
     - The pending row ``hold_buffers`` was taken out on trial t1, whose
       sign-off runs were partial.
     - minor
     - The release 1.5 run judges it (7 of 7 buffers needed), and the record
       gives its figures.
     - release run
   * - X9
     - The change did not describe the trim stage in the specification.
     - minor
     - The specification describes it (Specification, Hold repair).
     - review
   * - Y1
     - Sequence of 8 cycles, slot 0 missed and predicted for cycle 100, the
       later syncs early (slot 1 at 96, slot 0 at 99), then none: the real
       slot 0 capture came before its stand-in's cycle, a span of 255 armed
       a prediction, and ``fe_laser_trig[0]`` pulsed in cycle 354.
     - major
     - A slot 0 span counts only up to 252 cycles.
     - make tracker-unit-test
   * - Y2
     - A sync every 60 cycles (a sequence of 240), slot 0 missed at 740 and
       shown at 800: ``zero_old`` was set 252 cycles after the last real
       slot 0 capture and kept, so the triggers at 1220 to 1400 did not come.
     - minor
     - A slot 0 stand-in clears ``zero_old``, as a capture does.
     - make tracker-unit-test
   * - Y3
     - The missed-sync table of Interface, Triggers and gates left out the
       missed sync's own trigger in cycle *p*, which fires before the miss is
       seen.
     - minor
     - The table gives the pulse in *p* in every row where the tracker is
       locked.
     - review
   * - Y4
     - After a re-lock the first prediction comes from the block's second
       slot 0 capture itself, where Interface said from the first capture
       after it.
     - minor
     - Interface says at or after.
     - make tracker-unit-test (relock cases)
   * - Y5
     - An address phase at the first hclk edge after ``hresetn`` falls is
       carried out, where Interface said that no phase is taken while
       ``hresetn`` is low.
     - minor
     - Interface, Resets states the edge at which the slave enters reset.
     - review
   * - Y6
     - An address phase at a later edge while ``hresetn`` is low, or a held
       phase that a second reset cuts, ends OKAY after wait states with no
       write and read data 0 (as in release 1.5).
     - minor
     - None in the RTL: AHB-Lite resets its masters with ``hresetn``, so no
       master presents such a transfer. Interface, Resets and Integration
       notes state the outcome.
     - review
   * - Y7
     - In ``test_mode`` the slave's reset is the pin, so phases while
       ``hresetn`` is low are held and carried out, and a phase at the first
       edge after the rise gets three wait states.
     - minor
     - None: the AHB-Lite slave is not used in test mode.
     - review
   * - Y8
     - ``ahb_hsel`` with an IDLE transfer in the first cycle after the rise
       gets wait states, where AHB-Lite asks a zero-wait OKAY for IDLE (as in
       release 1.5).
     - minor
     - None: the locked top-level bench requires ``ahb_hreadyout`` low until
       the slave is awake. Stated as open.
     - review
   * - Y9
     - The stream FIFO's comment gave a stall of up to 14 cycles from the cycle
       model, which no bench run measured.
     - minor
     - The bench runs stalls of 12 cycles (the interface's bound) and probes
       of 14 and 15; the comment keeps the model's figure and says so.
     - make core-unit-test
