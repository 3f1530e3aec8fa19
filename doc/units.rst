Units
=====

``mallet_pie`` is one level. Its units and the signals between them are given
here; the top module only instantiates and connects them. Signals are in
clk_core unless marked hclk. Pipeline cycles are those of the specification
(Specification, Pipeline): a photon or marker present at the pins in cycle 0
is captured at the end of cycle 0 and sits in the pin registers during
cycle 1.

Flat settings buses use these layouts:

==================  ======  ===============================================
Bus                 Width   Layout
==================  ======  ===============================================
pattern             128     entry i in [8i+7:8i]: [3:0] laser, [7:4] gate
skew                64      channel c in [16c+15:16c], signed
window              512     index i = 4c + s: [32i+15:32i] START, [32i+31:32i+16] END
coef                1024    index i = 16c + 4s + s': M_c[s][s'] in [16i+15:16i]
pixel counts        256     bank b in [32b+31:32b]: [15:0] channel 2k, [31:16] channel 2k+1,
                            source s, where b = 4k + s
results             256     result r = 4c + s in [16r+15:16r]
snapshot            256     counter n in [32n+31:32n]
==================  ======  ===============================================

Wrappers
--------

=============  ==================================================================
Module         Ports
=============  ==================================================================
clock_gate     ``clk``, ``enable``, ``scan_en``, ``gclk``; one
               ``sky130_fd_sc_hd__sdlclkp_1`` (GATE = enable, SCE = scan_en)
sync_2ff       parameter ``RESET_VALUE``; ``clk``, ``rst_n``, ``d``, ``q``; two
               flops with asynchronous reset to RESET_VALUE
reset_sync     parameter ``ASYNC_ASSERT`` (1: assert at once, release after two
               flops; 0: both edges after two flops); ``clk``, ``rst_n_in``,
               ``test_mode``, ``rst_n_out``; in test_mode ``rst_n_out`` is
               ``rst_n_in``
accum_sram     ``clk``, ``test_mode``, ``wr_en``, ``wr_addr[8:0]``,
               ``wr_data[31:0]``, ``rd_en``, ``rd_addr[8:0]``, ``rd_data[31:0]``;
               one ``sky130_sram_2kbyte_1rw1r_32x512_8``, port 0 write only with
               all mask bits set, port 1 read; both ports deselected in test_mode.
               Address and enables are captured at the rising edge; read data is
               valid after the falling edge of the next cycle, and a write lands
               at that falling edge. Each port's clock passes a ``clock_gate`` of
               its own, with ``test_mode`` as its test enable: port 1's opens on
               a read, port 0's on a write or a read.
=============  ==================================================================

Sync tracker and windowing
--------------------------

``sync_tracker`` holds the sync pin registers, the average, slot and lock, the
trigger and gate outputs, and four copies of its per-photon outputs, one for
each channel.

=============================  =======  =====================================================
sync_tracker port              Dir      Meaning
=============================  =======  =====================================================
``fe_sync_time``, ``_valid``   in       pins
``run``                        in       acquisition runs (config_shadow)
``avg_log2``                   in       active setting, taken at the sync that starts a block
``pattern_laser[3:0]``         in       current pattern entry (line_control)
``pattern_gate[3:0]``          in       current pattern entry (line_control)
``fe_laser_trig``, ``_gate``   out      pins, registered
``sync_time_pin[23:0]``        out      sync pin register, valid in cycle 1
``sync_valid_pin``             out
``last_time[95:0]``            out      per channel copy: time of the latest sync captured
                                        before the one in the pin register
``slot_offset[63:0]``          out      per channel copy, [16c+15:16c]: slot x P of the latest
                                        sync, pin register's included; valid in cycle 2
``four_p[63:0]``               out      per channel copy: 4P, valid in cycle 2
``locked[3:0]``                out      per channel copy: lock state after the syncs up to and
                                        including the photon's cycle; valid in cycle 2
``locked_level``               out      lock state, to STATUS
``sync_missed[1:0]``           out      syncs missed in this cycle (0 to 2)
``lock_lost``                  out      one-cycle pulse
=============================  =======  =====================================================

``photon_window`` (four, parameter ``CHANNEL``) holds its channel's photon pin
registers and cycles 1 to 4. Its pin register's valid is
``fe_photon_valid & run``.

=============================  =======  =====================================================
photon_window port             Dir      Meaning
=============================  =======  =====================================================
``photon_time``, ``_valid``    in       pins of this channel
``run``                        in
``sync_time_pin`` and others   in       this channel's copies from sync_tracker:
                                        ``sync_time_pin``, ``sync_valid_pin``,
                                        ``last_time``, ``slot_offset``, ``four_p``,
                                        ``locked``
``skew[15:0]``                 in       active skew, used in cycle 2
``window[127:0]``              in       active windows of this channel (source s in
                                        [32s+31:32s]), used in cycle 4
``hit``                        out      registered at the end of cycle 4: photon matched
``source[1:0]``                out      its source
``no_window``                  out      valid, locked, no match
``unlocked``                   out      valid, not locked
=============================  =======  =====================================================

Lines, requests and banks
-------------------------

``line_control`` holds the marker pin registers and the line state, and delays
it so that it lines up with the photons at cycle 5.

=============================  =======  =====================================================
line_control port              Dir      Meaning
=============================  =======  =====================================================
``beam_pixel``, ``beam_line``  in       pins
``run``                        in
``pattern[127:0]``             in       active table
``pattern_last[3:0]``          in
``cfg_pattern[127:0]``         in       held hclk table (ahb_regs), from which the new line's
                                        entry is taken while ``commit_armed`` is high
``cfg_pattern_last[3:0]``      in       held hclk setting, used in the same way
``commit_armed``               in       a commit waits for the next line marker (config_shadow)
``cfg_epoch``                  in       settings generation (config_shadow), sampled when a new
                                        line reaches cycle 5
``marker_c1``                  out      a line marker that opens a line, in cycle 1
``pattern_laser``, ``_gate``   out      current pattern entry
``tag_open``                   out      cycle 5: a line is open for the photons of this cycle
``tag_pixel[7:0]``             out      cycle 5: their pixel
``tag_half``                   out      cycle 5: their half
``tag_init``                   out      cycle 5: first cycle of this pixel (init every bank)
``open_pulse``, ``open_half``  out      cycle 5: a line opened in this half
``close_pulse``                out      cycle 5: a line closed, with:
``close_half``                 out
``close_pixels[8:0]``          out      pixels initialized, 1 to 256
``close_line[15:0]``           out      line number
``close_pattern[3:0]``         out      pattern index
``close_stopped``              out      closed by a stop
``close_epoch``                out      settings generation of the line
=============================  =======  =====================================================

``bank_request`` forms one request a bank in cycle 5 and registers it again in
cycle 6, and counts photons.

=============================  =======  =====================================================
bank_request port              Dir      Meaning
=============================  =======  =====================================================
``hit[3:0]``, ``source[7:0]``  in       from photon_window, cycle 5
``no_window[3:0]``,            in
``unlocked[3:0]``
``tag_*``                      in       from line_control
``req_valid[7:0]``             out      registered at the end of cycle 6
``req_init[7:0]``              out      write 0 plus the increments, without a read
``req_addr[71:0]``             out      bank b in [9b+8:9b]: {half, pixel}
``req_inc[15:0]``              out      bank b in [2b+1:2b]: [0] channel 2k, [1] channel 2k+1
``count_accepted[2:0]``        out      photons this cycle, by outcome, registered
``count_no_window[2:0]``       out
``count_unlocked[2:0]``        out
``count_outside[2:0]``         out
=============================  =======  =====================================================

``accum_bank`` (eight, parameter ``BANK``) does the read-modify-write of cycles
7 to 10 and serves the drain's reads. Forwarding covers the three writes not
captured by the SRAM before a read, so any address sequence is summed right.

=============================  =======  =====================================================
accum_bank port                Dir      Meaning
=============================  =======  =====================================================
``test_mode``                  in
``req_valid``, ``req_init``,   in       this bank's request, cycle 6 register
``req_addr[8:0]``,
``req_inc[1:0]``
``drain_req``                  in       the drain asks to read ``drain_addr[8:0]``
``drain_grant``                out      same cycle: the read is issued
``drain_data_valid``           out      read data of a granted read, a fixed number of cycles
``drain_data[31:0]``           out      after the grant, in grant order
``busy``                       out      an update is in cycles 7 to 10
=============================  =======  =====================================================

``drain`` keeps the record of each half (holds a closed line, its pixel count,
header fields, epoch), reads closed lines pixel by pixel from all eight banks,
starting no earlier than 8 cycles after ``close_pulse``, and sends items to the
correction. It detects overruns with ``open_pulse``.

=============================  =======  =====================================================
drain port                     Dir      Meaning
=============================  =======  =====================================================
``open_*``, ``close_*``        in       from line_control
``drain_req[7:0]``             out      to the banks, with ``drain_addr[71:0]``
``drain_grant[7:0]``           in       from the banks, with ``drain_data_valid[7:0]``
                                        and ``drain_data[255:0]``
``item_valid``                 out      item stream to xtalk_control
``item_ready``                 in       from xtalk_control
``item_header``                out      1: a header, whose beat is in ``item_data[63:0]``
``item_zero``                  out      a pixel of zero counts, sent at the full output rate
``item_last``                  out      the line's last pixel
``item_epoch``                 out      settings generation of the line
``item_data[255:0]``           out      pixel counts, or the header
``drain_idle``                 out      no line waiting or being read, and no item held
``overrun``                    out      one-cycle pulse, a line overrun
=============================  =======  =====================================================

Correction and output
---------------------

``xtalk_control`` schedules the products of each pixel over ``xtalk_lane``
instances (``LANES`` of them), merges split results, shifts and saturates,
passes headers and zero pixels through in order, and owns the moment at which
new coefficients are taken.

=============================  =======  =====================================================
xtalk_control port             Dir      Meaning
=============================  =======  =====================================================
``item_*``                     in       from drain
``coef[1023:0]``               in       active coefficients (config_shadow)
``coef_pending``               in       new coefficients wait to be taken
``coef_new_epoch``             in       their settings generation
``coef_idle_ok``               in       the commit applied at least 8 cycles ago
``drain_idle``                 in
``coef_switch``                out      one-cycle pulse: config_shadow loads the coefficients
                                        at the end of this cycle. Issued with no pixel in the
                                        lanes and either a header of generation
                                        ``coef_new_epoch`` waiting at the input, or
                                        ``coef_idle_ok`` and ``drain_idle``
``res_valid``, ``res_ready``   out, in  result stream to stream_out
``res_header``, ``res_last``   out
``res_data[255:0]``            out      results, or the header in [63:0]
``idle``                       out      nothing in the lanes or the output register
=============================  =======  =====================================================

``xtalk_lane`` multiplies a 17-bit unsigned-extended count by a 16-bit signed
coefficient in a pipeline and returns the 33-bit product.

``stream_out`` turns each result into one header beat or four pixel beats,
through a FIFO of four entries, onto the ``img_`` ports, and pulses
``header_sent`` for each header beat that moves.

Configuration and status
------------------------

``ahb_regs`` (hclk) holds the AHB-Lite slave, the config registers, CTRL,
STATUS, COUNT copies and the hclk side of the three handshakes, with their
synchronizers. An address phase that completes while the slave wakes is held
in ``early_*`` registers until the slave takes it.

=============================  =======  =====================================================
ahb_regs port                  Dir      Meaning
=============================  =======  =====================================================
``hclk``, ``hrst_n``           in       reset from reset_sync with ASYNC_ASSERT = 0
``ahb_*``                      in/out   pins
``cfg_*``                      out      config registers, hclk, held while a commit is busy:
                                        ``cfg_avg_log2``, ``cfg_pattern_last``,
                                        ``cfg_pattern``, ``cfg_skew``, ``cfg_window``,
                                        ``cfg_coef``
``commit_req``                 out      hclk level, four-phase
``run_req``, ``run_value``     out      hclk level and its data, four-phase
``snap_req``                   out      hclk level, four-phase
``commit_busy``                in       clk_core level: accepted and not finished, or acknowledge
                                        not yet dropped; synchronized with reset value 1
``commit_ack``                 in       clk_core level: the commit has finished; falls when the
                                        request is seen low
``run_ack``, ``snap_ack``      in       clk_core levels, synchronized
``run_state``, ``locked``,     in       clk_core levels, synchronized
``commit_needed``,
``core_active``
``snap_data[255:0]``           in       clk_core register, stable from ``snap_ack`` rising until
                                        ``snap_req`` falls
=============================  =======  =====================================================

``config_shadow`` (clk_core) holds the active settings, the commit sequencer,
the run state and the core side of the commit and run handshakes.

=============================  =======  =====================================================
config_shadow port             Dir      Meaning
=============================  =======  =====================================================
``cfg_*``                      in       hclk config registers
``commit_req``, ``run_req``    in       hclk levels, synchronized here, with ``run_value``
``marker_c1``                  in       from line_control
``coef_switch``                in       from xtalk_control
active settings                out      ``avg_log2``, ``pattern``, ``pattern_last``, ``skew``,
                                        ``window``, ``coef``; pattern, pattern_last,
                                        avg_log2 and skew load at the end of cycle 1 of
                                        the marker, windows at the end of cycle 3, coef at
                                        ``coef_switch``
``cfg_epoch``                  out      toggles when pattern and skews load
``coef_pending``               out      with ``coef_new_epoch`` and ``coef_idle_ok``
``commit_armed``               out      a commit has been accepted and waits for its line marker,
                                        or for the empty pipeline while stopped
``run``                        out      run state
``commit_busy``                out      to ahb_regs, with ``commit_ack``, ``run_ack`` and
                                        ``commit_needed``
=============================  =======  =====================================================

Modules with clock gates (``ahb_regs``, ``config_shadow``, ``status``,
``accum_bank``, ``drain``, ``xtalk_control``, ``stream_out``) also take
``scan_en``. ``xtalk_lane`` has ``enable``, ``count[15:0]``, ``coef[15:0]`` and
``product[32:0]``; its instances stand inside ``xtalk_control``.

``status`` (clk_core) holds the eight counters, the snapshot register (no reset,
loaded when ``snap_req`` is seen high and held until it is seen low), the core
side of the snapshot handshake and ``core_active``.
