Test plan
=========

The image is checked at four levels. The bit-exact Python model in
``model/`` is the reference for every expected value. Unit testbenches check
one unit against vectors from the model or from a generator of their own, the
top-level testbench runs the whole image with models of the cameras, SDRAM,
PHY and host and the press trigger, and the flow runs check synthesis,
placement, routing and packing. The boot tests run the flash unit with a
QSPI flash model through power cycles. ``make test`` is the CI entry (lint
of the RTL and of the top-level testbench, pytest, unit tests, top-level
tests, the four-state run, synthesis, packing and the planted faults) and
should finish in about twenty minutes. The full-length runs, the accuracy
run, coverage, the netlist smoke test, the Murphi models and place and route
of both images are separate make targets run outside CI. ``make release``
runs them all, with CI, from a clean checkout. The bounded formal check of
the tile distribution (``make tiles-formal``) is outside CI and outside the
release.

Tests carry the names of their make fragments and runners. Every test has a
state. "Exists" means that its testbench or script is in the repository,
"exists, not run" that no recorded run gives its result, and "not built yet"
that it is only named here. A test is called passing only where a run listed
under Results, or a run record in ``runs/``, says so. A failing test stays in
its list as a known miss with its reason.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``tests/python/test_engine.py``
     - Interpolation with exact rounding, blanking at the tile edges, gain,
       offset and saturation, negative coefficients, hand-worked sums, and
       sums of the R10 region and of the specification's worst case within
       48 bits.
     - exists
     - pass
   * - ``tests/python/test_search.py``
     - The exact compare near the 34-bit limits, equal scores keeping the
       earlier position in scan order, the step table of 7,392 evaluations,
       var = 0 and blanked candidates never winning, NO_CANDIDATE,
       TILE_TOO_LARGE, and region sums at the job field limits.
     - exists
     - pass
   * - ``tests/python/test_link.py``, ``test_pyramid.py``
     - CRC, packet and lane layout, decoding of CRC, width, sync and cut
       packet faults, 2 x 2 rounding, lines placed by number, and bad or
       missing lines making their G1 and G2 lines bad (R3).
     - exists
     - pass
   * - ``tests/python/test_records.py``, ``test_sdram.py``,
       ``test_sheet.py``
     - Record and job table words, the SDRAM address map and bank rotation,
       and whole short sheets with DAMAGED and UNINSPECTED jobs.
     - exists
     - pass
   * - ``tests/python/test_host.py``, ``test_host_protocol.py``
     - Frame, IPv4 and UDP encoding, and the host protocol model against an
       encoder of its own: replay, drops, wrap, sessions and restarted hosts,
       the epoch, requested resets, result packets, the ring, and the nine
       directed cases from the Murphi counterexamples (R8, R9, case e).
     - exists
     - pass
   * - ``make accuracy``
     - On ten synthetic sheets with known sub-pixel distortions, at least 98%
       of tie-points land within a quarter pixel, and the misses are listed.
       Release run outside CI.
     - exists
     - pass, 99.13%
   * - ``make model``
     - Murphi models of the host protocol in three configurations
       (requests, results, pipeline): at-most-once execution, stored
       responses, domain resets, two host instances with session open, result
       resend and acknowledgement. Checks ownership, data, order and
       deadlock. Register requests together with results, and a requested
       reset together with results, are not checked.
     - exists
     - pass
   * - ``tests/test_check_lpf.py``
     - Every port has its ball, bank and I/O standard, the faulty LPF cases
       each fail, and a nextpnr placement of a probe top matches the LPF.
     - exists
     - pass
   * - ``tests/test_check_cdc.py``
     - The crossing checker and the timing summary on good and faulty
       netlists and reports.
     - exists
     - pass
   * - ``tests/test_release_summary.py``
     - The release summary table from the parts' status files. A failed
       part, a part with no status file and an unreadable status file each
       fail the summary.
     - exists
     - pass on 7e02c13

Unit tests
----------

Most unit targets also lint their RTL with Verilator ``-Wall`` and
elaborate it in Icarus and Yosys ``read_slang``, and count those steps and
the builds among their results. The rows below are the simulation runs.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``basic``, ``random_0`` to ``random_3`` (engine-test)
     - Operations with random coefficients, gain, offset and blanking value
       against vectors written from the formats note apart from the model,
       in Verilator and Icarus.
     - exists
     - pass
   * - ``corners`` (engine-test)
     - Blanking on every side and at the last column and row, fractions 0
       and 255, gain and offset extremes with saturation at both ends,
       negative coefficients, the 128 x 64 tile and the largest magnitudes of
       A t + C.
     - exists
     - pass
   * - ``long_lists``, ``overlap`` (engine-test)
     - 256-point operations of both contexts back to back with clear and emit
       varied, and one context computing while the other is reloaded.
     - exists
     - pass
   * - ``stall``, ``reset`` (engine-test)
     - A blocked sums port fills the sums buffer and then the operation
       queue. An operation is issued in the first cycle after a reset.
     - exists
     - pass
   * - ``engine_accum_limits``
     - A region at the field limits (256 points, 255 x 255 translations, all
       pixels 255) gives the model's 48-bit sums in the engine alone (R10).
     - not built yet
     -
   * - ``verilator_compare``, ``icarus_compare`` (sched-test)
     - ``tb_score_compare`` with 4,323 vectors from ``compare_vectors.py``:
       the exact compare of ``cov_s |cov_s| var_b`` against
       ``cov_b |cov_b| var_s`` at the corners of the widths and at random,
       eligibility, and equal scores keeping the earlier position.
     - exists
     - pass
   * - ``verilator_main``, ``icarus_main`` (sched-test)
     - Searches and regions through ``search_scheduler`` with engine and
       tile models. A template cut at the frame edge, whose perfect match is
       blanked, ends NO_CANDIDATE (case d). A search on a flat patch meets
       var = 0, bad jobs end BAD_JOB, a region over a bad line is DAMAGED,
       and slots are reused.
     - exists
     - pass
   * - ``verilator_uninspected``, ``verilator_abort``, ``icarus_abort``,
       ``verilator_reset`` (sched-test)
     - One half closed uninspected with slow operation and sums ports, an
       abort after five records with the aborted jobs counted in the end
       record, and a reset in mid-sheet with a start in the first cycle after
       it.
     - exists
     - pass
   * - ``verilator_wide`` (sched-test)
     - A 256-pixel frame: a G0 tile and a region wider than 128 end
       TILE_TOO_LARGE, and regions in the last column and past the edge.
     - exists
     - pass
   * - ``seq_half_deadline``
     - Half deadlines from the trigger, frame binding by trigger, states 0 to
       3, a trigger overrun, and the compute and gate deadlines (case a).
     - not built yet
     -
   * - ``seq_slot_reuse_abort`` (sched-test, tests/sched/tb_sheet_sequencer.sv,
       in Verilator and as ``icarus_*`` in Icarus, like the three below)
     - Jobs of sheet N still live at trigger N + 2 end ABORTED (S2), the
       sheet counts once in SHEET_ERRORS, a sheet still waiting at trigger
       N + 2 is started and aborted, and the sheet closed by the overrun at
       trigger 4 starts behind sheet 2 with half states 2 and 2. Fails on the
       sequencer of 4081f2c.
     - exists
     - pass on efe209f
   * - ``seq_trigger_overrun``
     - A trigger that finds a half of the previous sheet open closes it with
       state 3 (frame bound) or 2 (no frame) and hands that sheet off, also
       when the trigger comes in the cycle that first sees both halves
       closed. Fails on the sequencer of ccda538, which never handed such a
       sheet off.
     - exists
     - pass on efe209f
   * - ``seq_waiting_sheets``
     - With HALF_DEADLINE 100, sheets 1 and 2 wait together and start in
       trigger order, each aborted at its compute deadline counted from its
       own hand-off. Fails on the sequencer of ccda538, which overwrote the
       waiting sheet.
     - exists
     - pass on efe209f
   * - ``seq_third_waiting_sheet``
     - A third sheet handed off while two wait is dropped, the rule the
       ports and registers note states.
     - exists
     - pass on efe209f
   * - ``lead0`` to ``lead3``, ``skew_lane1_late3``, ``skew_lane0_late3``,
       ``skew_fraction``, ``skew_half`` (camera-test)
     - Lock at every bit offset of both lanes with lane skew of up to 3 bit
       times, every line good and in order, and each lane's delay tap at
       least 0.3 ns inside the eye of the transmitter model.
     - exists
     - pass
   * - ``errors`` (camera-test)
     - CRC, width, sync and cut packet faults give the headers and verdicts
       of the case generator, and the good-line counter steps.
     - exists
     - pass
   * - ``loss_0ppm``, ``loss_50ppm_drift``, ``loss_100ppm_drift``,
       ``relock`` (camera-test)
     - The clock stops mid-line at 0, 50 and 100 ppm with drift. The loss is
       declared within 2.2 us, the cut line never leaves the pixel FIFO
       (case c), the link is released after 100 us of running clock, and the
       next frame, or the rest of the same one, arrives whole (R5).
     - exists
     - pass
   * - ``fifo_reset_link``, ``fifo_reset_sys``, ``fifo_reset_ctrl``,
       ``overflow`` (camera-test)
     - A reset of each domain alone with the pixel FIFO part full, later
       lines whole and in order (R6), and overflow verdicts when the reader
       stalls.
     - exists
     - pass
   * - ``short``, ``short_fast``, ``short_slow``, ``full_width``
       (pyramid-test)
     - G1 and G2 bit-exact against hand-worked rounding and the case
       generator, lines placed by number with bad, missing, duplicated and
       reordered lines (R3), at several valid and ready rates and at the full
       1,600-pixel width.
     - exists
     - pass
   * - ``last_bad``, ``last_bad_slow`` (pyramid-test)
     - Frames whose last line arrives bad (CRC error, bad width, a number
       past the frame) end at that line, before the close, with the missing
       lines marked at every level they cover. A bad line numbered 31 after
       line 30 was lost is only the frame's 31st line, so that frame ends at
       the close.
     - exists
     - pass
   * - ``tb_sdram`` (sdram-test)
     - Against the SDR SDRAM model at CL 3: initialization, random traffic,
       data-bus efficiency on the specification's mix and with bank
       look-ahead, the host share of at least one burst in sixteen under
       full load (R2), refresh under load, resets in traffic and contents.
       Every SDRAM pad register sits in an I/O cell.
     - exists
     - pass
   * - ``tb_async_fifo``, ``tb_cdc`` (tiles-test)
     - Order and completeness through the asynchronous FIFO at unrelated
       clocks with flushes after resets of either side, and the pulse,
       reset and value (``value_snapshot``) synchronizers, in Verilator and
       Icarus.
     - exists
     - pass
   * - ``tb_tile_dist`` (tiles-test)
     - Traffic from eight engines, engine_clk and sys_clk resets alone with
       loads pending, 24 engine_clk resets at each phase of a burst's return
       with no word of an earlier epoch reaching delivery, 48 pairs of
       engine_clk resets close together, cancelled loads whose returns carry
       an old generation (R7), and the load order of the scheduler. It runs
       at 112.5 MHz against 125 MHz and again at equal rates
       (``+engine_half=4.0``).
     - exists
     - pass
   * - ``arp``, ``ping``, ``frame with a bad FCS dropped`` (eth-test)
     - Frames through the RGMII host model in both directions. ARP replies
       only for the board's address, ICMP echo up to 512 bytes, and a frame
       with a bad FCS is dropped. An address change is not tested.
     - exists
     - pass
   * - ``register read and write``, ``memory write to both channels and read
       back``, ``scripted requests`` (eth-test)
     - Register and memory requests through the bridge.
     - exists
     - pass
   * - ``duplicate request answered from the stored response``,
       ``sys_clk reset between request and response``, ``session opened by
       a restarted host`` (eth-test)
     - Replay from the stored response with the epoch in every response
       (R8), and a new session accepted without a board reset (case e).
     - exists
     - pass
   * - ``two sheets with a lost packet recovered by RESULT_RESEND``,
       ``RESULT_ACK stops the end-of-sheet repeats``, ``result port refuses
       in reset and takes the first cycle after it`` (eth-test)
     - Result packets, resend from the ring and acknowledgement (R9), and the
       result port in and right after its reset.
     - exists
     - pass
   * - ``records cut by a result FIFO flush are dropped and sent whole
       after it`` (eth-test)
     - A job record cut after four words and an end-of-sheet record cut
       after two, each followed by a flush of the result FIFO's read side
       and then sent whole: the host gets every record once, whole and in
       order.
     - exists
     - pass; fails with the packer's drop disabled (the fourth record
       carries the fifth record's words)
   * - ``directed case NAME`` (eth-test)
     - The nine directed cases of ``tests/cases/host_protocol`` replayed on
       the bridge with the 2 ms end packet repeats.
     - exists
     - pass
   * - ``new sheet claims an entry while its old end packet is repeated``
       (eth-test)
     - A new sheet's first record is offered at 16 offsets, from 3 cycles
       before to 100 cycles after the repeat tick of the only entry that is
       due, the entry it claims. A listening host model keeps every frame,
       and each repeated end packet must equal the first copy but for
       REPEAT and the epoch. At least 8 offsets must meet the repeat (S7).
     - exists
     - fails on aca65eb (end packets of unended sheets at index 255, a
       record count that does not match the length, repeats that differ),
       passes on 7543b8e (eth-test 29 of 29) and 8de28e7 (eth-test 32 of 32)
   * - ``tx_frame_after_reset``, ``tx_reset_mid_frame``,
       ``tx_reset_clock_stopped`` (eth-test, ``tb_rgmii_tx``)
     - The RGMII transmit pins of ``rgmii_tx`` with the ODDRX1F model: low
       after configuration and in reset, a frame after the release, a
       sys_clk reset in mid-frame taking the pins low at the first rising
       edge, and sys_clk stopped in the high half of a frame cycle with the
       reset coming meanwhile, the pins holding their levels until the
       first edge after the clock returns. Each byte sent is checked on the
       pins.
     - exists
     - fails on the rgmii_tx before fcb7618 (2 of 3), all three pass in
       eth-test 32 of 32 on 8de28e7
   * - ``flash_regs_after_reset``, ``flash_updater_refusal``,
       ``flash_confirm_queued``, ``flash_log_full``, ``flash_reconfig_pulse``
       (flash-test)
     - Registers read in the first cycle after reset and after a ctrl_clk
       reset during a quad read, erase and program refused in the golden
       range and while busy, verify, the confirmation queue, a full trial log
       and the PROGRAMN pulse, in Verilator and Icarus.
     - exists
     - pass
   * - ``tb_bad_line_map`` (glue-test)
     - The bad-line bitmap with bursts, repeats, clears and overflow. A
       frame's close in the cycle of its last mark, a cycle after it and
       behind a burst queued during a clear, whose closed pulse must carry
       every mark. A sys_clk reset after the closes (counts and words
       kept), in the sixth cycle of a clear (the clear completes) and with
       a mark and its close still queued (neither arrives).
     - exists
     - pass; the close and reset cases fail on the map of 886c985 with its
       completion passed straight on (closed count 0 for 1, bad_count 0
       after the reset for 2, stale words after the cut clear)

Boot tests
----------

The boot tests run ``flash_unit`` with the QSPI flash model in
``tests/flash/tb_flash.sv``, in Verilator and Icarus (flash-test). They keep
the top-level names of the design review but do not run the whole image. One
watchdog millisecond is two oscillator cycles in these runs. The golden
image's side of R11, R12 and case b also runs in the whole image, with the
flash model on its pins, under top-level tests below.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_r11_boot_interrupted``, ``top_r11_boot_interrupted_reinstall``
     - Power fails during programming. The board ends in golden, and a
       later installation succeeds (R11).
     - exists
     - pass
   * - ``top_r11_boot_bad_crc``
     - A slot with a bad CRC is never verified and the board ends in golden
       (R11).
     - exists
     - pass
   * - ``top_r11_boot_no_confirm``
     - An upgrade that never confirms, and one whose PLL never locks, end in
       golden (R11).
     - exists
     - pass
   * - ``top_r12_slow_host``
     - Confirmed upgrade, power cycle, host silent for 60 s. The board ends
       in golden with the slot intact and verified, and re-arming brings the
       upgrade back (R12).
     - exists
     - pass
   * - ``top_b_trial_mark_boots``
     - Confirmed boots keep the upgrade, and a later boot that hangs falls
       back and stays in golden (case b).
     - exists
     - pass
   * - ``top_c1_confirm_every_boot``
     - The golden unit of the release 1.0 build, which every board's flash
       holds, beside the tree's upgrade unit on one flash. ``run_tests.sh``
       exports the flash RTL of f7bffcd from git and renames its modules
       (``RELEASE_GOLDEN`` build), and fails when the clone lacks that
       commit. Three power-ups, each with a fresh mark written by golden,
       confirmed and still in the upgrade past the 30 s window, then a boot
       without confirmation that falls back and stays in golden at the next
       power-up (design review C1).
     - exists
     - pass in Verilator and Icarus on 2486f06 and 83532c5 (flash-test 35
       of 35); fails at the second boot with the upgrade's confirmation
       planted to program entry 0 only

Top-level tests
---------------

These run the whole image in Verilator and check every result record
against the model. The CI list is ``TOP_CI_TESTS`` in ``tests/top/top.mk``,
and the known misses in ``tests/top/known_misses.txt`` stay in it (the file
lists ``top_first_cycle_camera_a`` and ``top_first_cycle_camera_b``). A test runs in CI unless its row names
``make top-full``, ``make top-rates`` or ``make top-netlist``, which the
release runs too.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_short``
     - Two short sheets with drifting camera clocks and host reads during
       the compute window, results against the model.
     - exists
     - pass
   * - ``top_r3_sync_crc``
     - A corrupted sync word and a CRC error mid-frame. Lines placed by
       number, DAMAGED jobs and bad lines as in the model (R3).
     - exists
     - pass
   * - ``top_r4_gap_clock_loss``
     - Camera B's clock stops for 20 us between two sheets. Both sheets match
       the model and CLOCK_LOSSES reads 1 (R4).
     - exists
     - pass
   * - ``top_r4_midframe_relock``
     - Camera A's clock stops for 30 us mid-frame. Half A closes with state 1
       and sheet 1 matches the model (R4).
     - exists
     - pass, after the pixel FIFO fix (run named in the results)
   * - ``top_r5_zero_offset``
     - Both camera clocks at exactly 200 MHz. The other CI tests run the
       cameras off nominal, and ``top_short``, ``top_r3_sync_crc`` and
       ``top_r9_late_ack`` with drift (+50 ppm with 30 ppm and -80 ppm with
       40 ppm), with no loss event (R5).
     - exists
     - pass
   * - ``top_r8_lost_reset_response``
     - The response to a sys_clk reset request is lost and the host retries.
       Executed once, the next epoch in the retried response, and the next
       sheet matches the model (R8).
     - exists
     - pass, after the pixel FIFO release fix (run named in the results)
   * - ``top_r9_late_ack``
     - The first result packet of each sheet is lost and the end packet is
       acknowledged late. Every record is recovered from the ring (R9).
       After each acknowledgement no further copy may come for 2.5 ms,
       more than one 2 ms repeat period (5 ms before 02e4fb7). Engine
       stalls are not observed, because the image has no stall count.
     - exists
     - pass (358 s in the CI run of 02e4fb7); with the acknowledgement no
       longer clearing the due repeat (``& ~entry_acked`` removed in
       ``eth_results``, a copy of 02e4fb7) it fails with "end packet of
       sheet 0 repeated after its acknowledgement"
   * - ``top_r10_short_region``
     - CI: the field-limit region at 255 x 5 translations (256 points at
       255), whose SumTT needs 35 bits (R10).
     - exists
     - pass on 94f3320 (3 ms simulated) and in the CI run of 3a2ae5c; with
       the expected SumTT cut to 34 bits it fails (word 5 expected
       0000f10e, got 0004f10e)
   * - ``top_r10_region``
     - ``make top-full`` since 5e9c1a2, in CI before: the 128 x 64 region
       at 255 with 256 points and 112 x 48 translations (R10).
     - exists
     - pass in the CI list of bc3960c (1,200 s), record *In-reset checks
       on every port, and the last two first cycles*; pass through
       ``make top-full`` in the release run on f7bffcd (13 ms simulated,
       1,224 s), record *Release 1.0*
   * - ``top_e_host_restart``
     - The host restarts with its first sequence number, opens a session and
       goes on without a board reset (case e).
     - exists
     - pass
   * - ``top_xprop_reset``
     - CI, ``make top-xprop``: Icarus four-state from the end of
       configuration, through the SDRAM initialization, to an OPEN_SESSION
       and a four-word MEM_WRITE to both channels (112 us). No unknown or
       floating output, idle pins until the PLLs lock, DQ driven only under
       a WRITE command and released after each word, and the responses on
       the transmit pins.
     - exists
     - pass on d7c90cc (0 errors in 66,462 checks, 83 s), record
       *Four-state run after reset*; 16 errors with ``running`` of
       ``rgmii_tx`` lacking its initial value (0d8b7e1), 38,577 with a held
       ``dq_oe``
   * - ``top_short`` on the netlist
     - ``make top-netlist``: the netlist of ``make synth`` with the
       primitive models of ``sim/netlist`` in place of the RTL, the same
       testbench and pass rule. ``make netlist-prims`` checks each model
       beside the RTL it stands for, and ``make netlist-faults`` plants 12
       model faults. Outside CI.
     - exists
     - pass on 46144a3 (run 100 s, 17 min 36 s with synthesis and build),
       record *Netlist smoke test*; pass in the release run on f7bffcd
       (108 s), with 6 of 6 model checks and 12 of 12 planted model faults
       caught, record *Release 1.0*
   * - ``top_full``
     - ``make top-full``, full length: one 1,600 x 1,000 sheet with 900
       searches and 112 region jobs at the specification's deadlines.
     - exists
     - pass on its second run (end-of-sheet packet 12.54 ms after the last
       line), see the results; pass in the release run on f7bffcd (1,013
       records, end packet 12.746 ms after the last line, 3,994 s), record
       *Release 1.0*; pass on the upgrade image in the release run of
       9a5c35e (end packet 12.688 ms, 1,183 s), record *Release 2.0*
   * - ``top_r10_field_limit``
     - ``make top-full``, full length: the region at
       the field limits (256 points, 255 x 255 translations) (R10).
     - exists
     - pass on 94d40e6: 160 ms simulated, 3,436 s of CPU, both region
       records bit-exact; pass in the release run on f7bffcd, 160 ms
       simulated, 10,456 s of CPU, record *Release 1.0*; pass in the
       release run of 9a5c35e, 2,391 s of CPU, record *Release 2.0*
   * - ``top_regs_fields``
     - CI (``TOP_CI_REGS``): every register field that was changed to match
       the ports and registers note (section Differences between this note
       and the RTL), read after arranging its event. STATUS during and after
       an engine_clk reset held over two merged requests, RESET_COUNT after
       one reset of each domain (camera A's begun by its clock monitor,
       camera B's by RESET_CTRL), ETH_STATUS bit 2 after a receive overflow,
       LAST_SHEET, SCHED_STATUS, SCHED_SHEET and STATUS bit 11 around one
       short sheet, and SDRAM_STATUS bit 2 after a pixel FIFO overflow with
       builder A held off. Each write-1-to-clear bit is written with 0 and
       then 1.
     - exists
     - pass on 01c9831 (48 s); not seen to fail on a faulty field
   * - ``top_register_map``
     - Reset value and access type of every register, unmapped addresses.
       ``top_regs_fields`` reads only the changed fields.
     - not built yet
     -
   * - ``top_concurrent``
     - The outcomes listed under concurrent requests in the ports and
       registers note. Of these, a claim during a repeat is checked by
       ``top_s7_claim_during_repeat``.
     - not built yet
     -
   * - ``top_r6_camera_a_reset``, ``top_r6_camera_b_reset``
     - A camera reset from RESET_CTRL in sheet 0's frame. The bound half
       closes at its deadline with state 3, the other half and sheet 1
       bit-exact, RESET_COUNT steps once, CLOCK_LOSSES stays 0, no other
       domain resets, and the pixel FIFO ports take no transfer in reset,
       reopen, and give a line header first (R6).
     - exists
     - pass after the sequencer fix 638d5c0, record *Domain resets and
       review cases at the top level*
   * - ``top_r7_engine_reset``
     - engine_clk reset during a tile load, after a record of the running
       sheet. The sheet starts again, records repeat identical, both sheets
       bit-exact, JOBS_DONE counts from the reset, one load_done per request
       after it, and the 21 engine_clk boundary ports take no transfer in
       reset and reopen (R7).
     - exists
     - pass after the restart and counter fix (df152ac with 3e39f52), same
       record
   * - ``top_r7_sys_reset_loads``
     - sys_clk reset with loads pending and no record out yet. Loads
       replayed with one load_done each, both sheets bit-exact, epoch + 1,
       no LOST flag, RECORDS_SENT from the reset, JOBS_DONE kept, host
       memory port working after it, and the 31 sys_clk boundary ports take
       no transfer in reset and reopen (R7).
     - exists
     - pass, same record
   * - ``top_r7_sys_reset_results``
     - sys_clk reset with records of sheet 0 in the result path. Those
       records never arrive, the end-of-sheet record and RESULTS_LOST carry
       their count with RESULTS_LOST set, every copy of the end packet has
       LOST set, and the rest as for the loads test (S3).
     - exists
     - pass, same record
   * - ``top_global_reset``
     - clk25 stops for 4 us in the compute window. Idle control pins and no
       rising eth_txc edge during the global reset, no record of the cut
       sheet, then a new session with epoch 0, registers at reset values
       and two sheets from 0 bit-exact.
     - exists
     - pass since 1c6b751 and c17a5ef (the SDRAM pad registers and the
       ctrl_clk outputs take the global reset asynchronously)
   * - ``top_r7_rebuilt_end_record``
     - A sys_clk reset aimed just after sheet 1's end-of-sheet record has
       entered the result FIFO (sheets 0 and 1 without frames). Sheet 1
       reaches the host as the bridge's rebuilt record alone, with REBUILT
       and RESULTS_LOST, LOST on every copy of its end packet, before sheet
       2's first packet, and RESULTS_LOST counting one rebuilt record, all
       against the model's bridge rules (S6).
     - exists
     - pass on 3dc619f with de47511 (82 s), record *First cycle after
       each release, and the rebuilt end-of-sheet record*; failed on
       19d7e0a before de47511
   * - ``top_r7_cut_end_record``
     - As ``top_r7_rebuilt_end_record`` with the reset a third of the way
       through the writes of sheet 1's end-of-sheet record. The cut record
       must be lost whole and rebuilt (S6).
     - exists
     - pass on e23836e (81 s), record *Cut records and cut LOAD_SCHED
       loads*; failed before it, the rest of the cut record reaching the
       host as a record of zeros
   * - ``top_r7_cut_load_sched``
     - A sys_clk reset aimed so that the tile return flush falls inside the
       scheduler's intake of a 12-word LOAD_SCHED descriptor (sheet 2, aimed
       from sheet 0), checked by a probe of that intake. The walker must not
       read replayed words as new ones: every job ends as the model has it,
       one load_done per request, JOBS_DONE kept, RECORDS_SENT from the
       reset (R7).
     - exists
     - fails on 549896a (flush with 10 of 12 words taken, sheet 2's job 0
       ends BAD_JOB, jobs 1 to 3 never end and records of jobs 264 and 3051
       arrive), passes with the resumed replay of 816e2a5, record *A reset
       inside a LOAD_SCHED delivery*
   * - ``top_first_cycle_sys``, ``top_first_cycle_global``
     - A host request whose first byte is taken by the receive registers in
       the first eth_rxc edge after a sys_clk or global reset, answered, and
       its SCRATCH write read back (R7).
     - exists
     - pass on 3dc619f with de47511 (57 and 83 s), same record
   * - ``top_first_cycle_camera_a``, ``top_first_cycle_camera_b``
     - The lock pattern of a line begins in the first word the receiver
       takes after a camera reset, and that line reaches the builder good
       (R6).
     - exists
     - pass on 3dc619f with de47511 (59 and 53 s), same record
   * - ``top_first_cycle_results``
     - A sys_clk reset aimed 200 ns before sheet 1's first record. The
       result FIFO's write side takes the waiting word in the first edge it
       shows ready, and no record is lost (R7).
     - exists
     - pass on 3dc619f with de47511 (78 s), same record
   * - ``top_first_cycle_sys_camera``
     - CI: a sys_clk reset a third into sheet 0's frame takes both camera
       links through the pixel FIFO handshake, and the lock pattern of a
       line begins in the first word each receiver takes after its release.
       Both lines reach their builders good, both halves of sheet 0 close
       at the deadline with state 3, and sheet 1 is bit-exact (R7).
     - exists
     - pass on bc3960c (82 s, and 95 s in the whole CI list) and on
       7386b06, record *In-reset checks on every port, and the last two
       first cycles*; not seen to fail on a moved lock pattern
   * - ``top_first_cycle_tile_return``
     - CI: an engine_clk reset with a load pending. The fetch's
       ``ret_valid`` is forced in the first edge that each tile return
       FIFO's write side shows ready again (listed ports), since the fetch
       never has a word waiting there. The forced word, of a load from
       before the reset, must be read first on the engine side and dropped
       as stale, and both sheets are bit-exact (R7).
     - exists
     - pass on bc3960c (85 s, and 107 s in the whole CI list) and on
       7386b06, same record; not seen to fail on a moved valid
   * - In-reset port checks (every test of ``tb_top``)
     - 51 probes on the boundary ports of every domain check from time
       zero that a port in reset shows ready low, valid low or no transfer.
       Each test prints the edges sampled, in reset and in violation per
       port, and fails if a port was never sampled in reset.
       ``+plant_port=N`` makes port N show valid and ready on every edge in
       reset.
     - exists
     - no violation in the 37 CI tests of bc3960c; each of the 51 planted
       ports fails ``top_short`` on its own port alone, and four RTL faults
       in a copy of 4f60e58 fail on the ports behind them, same record
   * - ``top_r4_lost_last_line``
     - The last line of camera A's sheet 0 is lost. Half A closes at its
       deadline with state 3, every other line reaches the builder, and
       sheet 1 is bit-exact (R4).
     - exists
     - pass, same record
   * - ``top_a_half_without_sof``, ``top_a_unplugged_camera``
     - Camera B sends no frame for one sheet, and camera B unplugged (clock
       stopped) for three sheets. Each such half closes with state 2 before
       the gate, half A bit-exact, and the sheet after the clock returns
       bit-exact on both halves (case a).
     - exists
     - pass, same record
   * - ``top_c_clock_loss_midline``
     - The camera clock stops in line 12. The lines before it reach the
       builder good, the cut line never does, the half closes with state 1,
       and sheet 1 is bit-exact (case c).
     - exists
     - pass, same record
   * - ``top_d_blanked_candidate``
     - Scenario edge: a first-step candidate with blanked points scores
       above every eligible one (checked in the model), and a second search
       has no eligible candidate. Both sheets bit-exact (case d).
     - exists
     - pass, and fails with blanked candidates made eligible in the
       scheduler
   * - ``top_bad_line_levels``
     - Scenario bad_pairs: a CRC-bad repeat of line 14 between lines 14
       and 15. No G0 line is bad, G1 line 7 and G2 line 3 are, and their
       jobs are DAMAGED as in the model.
     - exists
     - pass with the per-level maps of 6895e39, and fails with the scheduler
       reading the G0 map for every level
   * - ``top_s7_claim_during_repeat``
     - CI, review group: sheet 3's press is moved so that its first record
       claims ring entry 0 2.5 us after the 2 ms repeat of sheet 0's end
       packet from that entry is chosen, while a 256-word MEM_READ response
       holds the transmitter. The test fails unless the claim falls between
       the choice and the repeat's frame. Every repeated end packet must
       equal the first copy but for REPEAT and the epoch, and sheet 3 must
       be intact (S7).
     - exists
     - fails on aca65eb (a REPEAT end packet of sheet 3 at index 255 with
       sheet 0's records), passes on 7543b8e with the CI review group 7 of
       7, design review row S7. Fails on ac2aa40 with every record
       bit-exact, because the aim misses: sheet 3's first record (region
       job 6) was offered 76.4 us after its press against 68.1 us for
       sheet 1, so 10.8 us after the repeat began. The issuer's fixed
       engine priority kept engine 3's region operations waiting about
       8.5 us behind the level-2 operations of engines 0 to 2 in sheet 3
       but not in sheet 1. On 9db3046, moving sheet 3's press from -2,000
       to +2,000 ns in 80 ns steps gave 36 of 51 passes, with the misses
       offered 7.7 to 8.4 us after the aimed time or before the choice.
       With the round-robin issuer of 2.1 (da4a230) the aim lands: sheet
       3's first record is offered 493 sys_clk cycles after the repeat of
       entry 0 began and before its frame, every record bit-exact, and the
       test left tests/top/known_misses.txt (0ca0e70).
   * - ``top_rate_short``
     - Two short sheets one press period apart through the body of the
       rate tests: host reads and ring resends in every window, the window
       registers of each sheet, the board's error counts. CI.
     - exists
     - pass, 61 s on 0fa4fe8
   * - ``top_rate_even``
     - ``make top-rates``, full length: three sheets with 900 searches and
       112 region jobs over both halves, presses 20 ms apart, the
       specification's deadlines, host memory reads and ring resends in
       every compute window. Per sheet the times to the last job record and
       the end packet, the evaluations, the window words of every port and
       the host latency (R1, even case).
     - exists
     - pass on 53150df: three sheets, last job record at most 13.56 ms
       and end packet 13.56 ms after the last line; pass on 4d605fb, at
       most 13.715 ms, record *Full-rate runs through the top-level
       testbench*; pass in the release run on f7bffcd, at most 13.715 ms,
       record *Release 1.0*; pass in the release run of 9a5c35e, at most
       13.732 ms, both claim aims landed, record *Release 2.0*
   * - ``top_rate_one_sided``
     - ``make top-rates``, as ``top_rate_even`` with every search and region
       on camera A's half (R1).
     - exists
     - pass on 53150df: last job record at most 12.59 ms after the last
       line, channel A bus share 71.9% in its window; pass on 4d605fb, same
       record; pass in the release run on f7bffcd, at most 12.588 ms and
       71.9%, record *Release 1.0*; pass in the release run of 9a5c35e, at
       most 12.596 ms and 72.0%, record *Release 2.0*
   * - ``top_r2_host_latency``
     - ``make top-rates``, full length: host writes, read-backs and reads on
       both channels from 0.1 to 8 ms after the last line, across the next
       frame's start. PORT_WORDS and WINDOW_WORDS of the host port equal the
       words moved, and HOST_LATENCY stays within 7,000 sys_clk cycles, the
       bound of one burst in sixteen (R2).
     - exists
     - pass on 53150df: 44,928 host words per channel counted exactly,
       worst latency 1,414 cycles; pass on 4d605fb and in the release run on
       f7bffcd, worst latency 1,717
       cycles, same record; pass in the release run of 9a5c35e, worst
       latency 1,324 cycles, record *Release 2.0*
   * - ``top_r11_boot_golden``
     - The whole image boots from the flash model with an erased record, an
       unverified slot, and a slot that failed its verify. Each stays in
       golden with BOOT_STATUS and the BOOT registers as specified and no
       pull of reconfig_n (R11). CI.
     - exists
     - pass, 44 s (0fa4fe8 with the flash times of 2936d39)
   * - ``top_b_trial_mark_boots`` (top level)
     - Three power-ups of the whole image: a start with a mark, a confirmed
       boot and a start with a fresh mark, then an unconfirmed boot after
       which golden stays with the fallback shown (case b). CI.
     - exists
     - pass, 195 s (0fa4fe8 with the flash times of 2936d39)
   * - ``top_r12_failed_upgrade``
     - An upgrade that never confirms returns to golden, nothing is erased,
       and a confirmation written to golden with a start command re-arms
       it (R12). CI.
     - exists
     - pass, 93 s (0fa4fe8 with the flash times of 2936d39)
   * - ``top_flash_update_host``
     - Installation through the host protocol: refused golden erases, erase,
       program and read-back of the slot and the record, and a matching
       verify that marks the slot verified. CI.
     - exists
     - pass, 150 s (0fa4fe8 with the flash times of 2936d39)
   * - ``top_phy_management``
     - PHY management against a clause 22 PHY model: identifier, link state
       across a link drop, registers written and read back, 0xFFFF from
       other PHY addresses and from a PHY in reset, a start while busy
       ignored, PHY_CTRL driving ``eth_rst_n``, one 64-bit frame per access,
       and no frame, turnaround, bus-ownership or MDC timing fault seen by
       the model. The 10 ms PHY reset is shortened to its last 2,000 cycles.
       CI.
     - exists
     - pass, 62 s (f4e30e8)
   * - ``top_phy_power_up``
     - As ``top_phy_management`` with the whole 10 ms PHY reset after the
       ctrl_clk reset. ``make top-phy-power-up``, outside CI, because it
       runs longer than the CI aims for one test. The release target runs
       it.
     - exists
     - pass, 773 s (f4e30e8); pass, 432 s, run by hand on 4081f2c; pass,
       211 s, in the release run of 9a5c35e, record *Release 2.0*
   * - ``top_guard_camera_reset_twice``
     - Camera A reset from RESET_CTRL a quarter into sheet 0's frame, and a
       second camera A request forced on the register bus's request for one
       ctrl_clk edge right after the first sequence drops its hold, while
       its flush acknowledge is still high and STATUS still shows the
       domain in reset. The second request merges, so RESET_COUNT steps
       once. No line that camera A had sent before the reset is read from
       its pixel FIFO after the release, the first word read after it is a
       line header, every line of sheet 1's frame reaches builder A good,
       half A of sheet 0 closes with state 3, sheet 1 bit-exact, and no
       other domain resets.
     - exists
     - pass on 19cae79 (39 s, ``make top-test``) and on e585147;
       fails on a copy whose pixel FIFO flush keeps the read pointer
       (stale lines of sheet 0 after the release)
   * - ``top_guard_camera_reset_loss``
     - As ``top_guard_camera_reset_twice``, with camera A's clock stopped
       for 20 us as the first sequence drops its hold, so that the clock
       monitor begins a second reset about 2 us after the first has ended.
       RESET_COUNT steps twice, CLOCK_LOSSES reads 1 and half A closes with
       state 1.
     - exists
     - pass on 19cae79 (39 s) and on e585147; fails on the same
       planted pixel FIFO fault
   * - ``top_guard_abort_trigger_n2``
     - Scenario r10_short (one region job of 2.9 ms), triggers 160 us apart
       and the bench's compute deadline of 5.9 ms. Sheet 0 is still running
       at trigger 2 and its job must end ABORTED (word 0 compared, the other
       words of an ABORTED record are not specified), with an end-of-sheet
       record counting one aborted job, within 100 us of trigger 2.
       SHEET_ERRORS 15:0 reads 1, JOBS_ABORTED 1, TRIGGER_OVERRUNS 0.
       Sheet 1 has no frame, and sheet 2 (sheet 0's frame renumbered) is
       bit-exact against the model (design review S2).
     - exists
     - fails on e585147 and on 19cae79, each time on the HELD
       BITMAP assertion of ``flufftail_top``: trigger 2 raises accept and
       clears slot 0 of the bad-line map while the scheduler still drains
       sheet 0. On 19cae79, with the assertion's stop lifted
       (``+verilator+error+limit+100000``), every check of the test passes
       and sheet 0's end packet comes 40.6 us after trigger 2 (203 s)
   * - ``top_guard_abort_at_start``
     - COMPUTE_DEADLINE 0 for sheet 0 of scenario short. Every job of
       sheet 0 ends ABORTED (word 0 compared), the end-of-sheet record
       counts all seven, no engine operation and no engine load word is
       seen while the scheduler runs sheet 0, SHEET_ERRORS 15:0 reads 1 and
       JOBS_ABORTED 7. The deadline is restored after sheet 0's end packet,
       and sheet 1 is bit-exact.
     - exists
     - pass on 19cae79 (40 s) and on e585147, where the abort
       already reached the scheduler after its start; fails on a copy whose
       scheduler ignores every abort (860 operations of sheet 0)
   * - ``top_guard_frame_size_write``
     - FRAME_WIDTH and FRAME_HEIGHT written halfway through camera A's frame
       of sheet 0, with STATUS bit 11 read set before and after. In 2.1 the
       shadows read the written halves at once, SIZE_REFUSALS reads 0 and
       sheet 0 is bit-exact with its own size. Once bit 11 reads clear, and
       before sheet 1's trigger, both are written back and read back,
       SIZE_REFUSALS stays 0 and sheet 1 is bit-exact. (In 2.0 the writes
       were refused and SIZE_REFUSALS read 2.)
     - exists
     - fails on e585147 and on 19cae79 on the builder's FRAME SIZE
       check, since neither refuses the write; with the 2.1 expectations
       fails on 9a5c35e (FRAME_WIDTH reads 128 after a write during the
       frame, expected 64) and passes on 5116737
   * - ``top_host_arp_icmp``
     - ARP requests for the board's address from the session's host and
       from a second station, and ICMP echo requests of 56, 33, 0 and 512
       data bytes from both, against answers built from RFC 826, RFC 792
       and RFC 791 byte for byte up to the padding, with identification 0,
       DF and TTL 64 from the host protocol note. The echo without data has
       an answer whose checksum must be 0x0000. No answer to an ARP request
       for another address, to an ARP reply, to an echo request for another
       address or with a bad IPv4 header checksum. The host protocol works
       after.
     - exists
     - pass on 19cae79 (14 s); fails on a copy whose echo reply
       checksum is one off. The ARP answers are 62 bytes before the FCS,
       20 bytes of padding after the 42-byte message
   * - ``top_host_repeat_order``
     - Two short sheets left unacknowledged. Each 2 ms round of end packet
       repeats sends them oldest first, and at least two rounds after both
       have ended hold both sheets.
     - exists
     - pass on 19cae79 (222 s) and on c4b9da5 (292 s, with a fixed
       4.5 ms wait); not seen to fail

Curvature term
~~~~~~~~~~~~~~

These run on the upgrade image. Their scenarios bend chosen templates in
``model.tbvec``: P0 sampled again where the engine samples with the term,
its shift and shear moved into Oy and A10 as the host writes them, and
boxes over the whole transform. Each scenario checks in the model that
CURVED is set exactly on the searches with K that evaluated a position,
that every curved record with status OK differs from the record with
K = 0, and that each region right after a curved search would differ with
that search's K. Besides the records, the bench counts the engines'
operations by K and level, and fails unless each bent template's K reaches
the engines at every level that its search runs, and no other K does.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_curved_search``
     - CI (``TOP_CI_CURVED``), scenario curved: seven jobs on short frames,
       four searches bent by half the largest allowed bow with K of both
       signs on both halves, one plain search, and a region job right after
       a bent search on each half (design review C4).
     - exists
     - fails on the 1.0 RTL of 357ce08 (CURVED missing, positions and
       scores differ, no operation with K); pass on f565cde with the
       term's RTL (29 s)
   * - ``top_curved_max_bow``
     - CI, scenario curved_bow: the largest bow that the specification
       allows, 2 G0 pixels over the G2 list, with K of both signs (checked
       in the model to lie within 0.001 pixel of the bound), K at both ends
       of its field (131,071 and -131,072, the term left whole), and a
       region right after a bent search (design review C2).
     - exists
     - fails on the 1.0 RTL of 357ce08 (bent searches end NO_CANDIDATE);
       pass on f565cde (25 s)
   * - ``top_curved_closed_half``
     - CI, the flow of ``top_a_half_without_sof`` on scenario
       curved_closed: searches on half B follow bent searches on half A in
       the table, and camera B sends no frame for sheet 0. Half B's jobs of
       sheet 0 report UNINSPECTED without CURVED, and sheet 1 is bit-exact
       with them bent (design review C4).
     - exists
     - fails on the 1.0 RTL of 357ce08; pass on f565cde (29 s)
   * - ``top_curved_tile_too_large``
     - CI, scenario curved_tall on 128 x 96 frames: a template whose G0
       tile is 63 rows runs without K, and with the largest bow (65 rows)
       ends TILE_TOO_LARGE with CURVED after its G1 step. A template of 61
       rows with the largest bow fits in 63 (design review C3).
     - exists
     - fails on the 1.0 RTL of 357ce08 (CURVED missing); pass on f565cde
       (19 s)
   * - ``top_curved_engine_reset``
     - CI, the flow of ``top_first_cycle_tile_return`` on scenario
       curved_repeat (the jobs of curved, sheet 1 with sheet 0's frames, so
       the aimed reset finds sheet 1's loads where sheet 0's were):
       an engine_clk reset with a load pending while at least one busy
       context is on a curved operation, a word taken at each tile return
       FIFO's write side in its first ready edge after the release and
       dropped as stale, and both sheets bit-exact.
     - exists
     - fails on the 1.0 RTL of 357ce08 (no curved operation at the reset);
       pass on f565cde, four busy contexts on a curved operation at the
       reset (28 s). With the aim of the reset group changed to time the
       request from sheet 0, it failed on curved (no tile load held at the
       reset, sheet 1 loading at other times) and passes on curved_repeat
       at d9604a2 (2.2 ns off the aim, one tile load pending, two busy
       contexts on a curved operation, 15 s)
   * - ``top_full_curved``
     - ``make top-full-curved``, full length: scenario full_curved, the
       table of ``top_full`` with the largest allowed bow on every
       template, signs alternating by job. The G2 list is the widest in G0
       pixels, so it sets the bound, and the G0 lists bow by under a pixel.
       Against the plain table the G0 boxes of full_curved grow by one row
       (825 templates), two rows (62) or none (13), not by the three rows
       of the specification's estimate.
     - exists
     - built on f565cde and stopped after 400 s in its memory
       preparation, no result; pass in the release runs of e1dbab8 and
       9a5c35e (1,013 records, 900 of 900 CURVED, end packet 12.894 ms
       after the last line, 1,154 s), record *Release 2.0*
   * - ``top_rate_even_curved``, ``top_rate_one_sided_curved``,
       ``top_r2_host_latency_curved``
     - ``make top-rates-curved``, full length: the rate runs and the R2
       run on scenarios rate_even_curved and rate_one_sided_curved, three
       at a time, with the largest allowed bow on every template (design
       review C3). Sheet 1 carries sheet 0's frames, so that its claim aim
       is predicted on the frames it was measured on (sheet 2 has its own).
     - exists
     - vectors written on f565cde; ``top_r2_host_latency_curved`` stopped
       after 400 s in its memory preparation, the other two after 100 s,
       no result; in the release run of e1dbab8 all three failed on the
       claim aim alone (every record bit-exact, every deadline met); pass
       in the release run of 9a5c35e: last record at most 13.971 ms after
       the last line, channel A at most 72.5% one-sided, worst
       HOST_LATENCY 1,306 cycles, 2,700 of 2,700 CURVED, every aim
       landed, record *Release 2.0*

The first cycle after each release is tested on these ports. The reasons
why the other boundary ports cannot have a transfer waiting there are in
the testbench note (``tests/top/README.rst``, First cycle after a release).

.. list-table::
   :header-rows: 1
   :widths: 34 26 40

   * - Port
     - Reset
     - Test
   * - host receive path
     - sys_clk, global
     - ``top_first_cycle_sys``, ``top_first_cycle_global``
   * - camera A and B link receivers
     - camera A, camera B
     - ``top_first_cycle_camera_a``, ``top_first_cycle_camera_b``
   * - result FIFO write side
     - sys_clk
     - ``top_first_cycle_results``
   * - camera A and B link receivers
     - sys_clk
     - ``top_first_cycle_sys_camera``
   * - tile return FIFO write side
     - engine_clk (far side)
     - ``top_first_cycle_tile_return``, with a forced valid

Release 2.1
-----------

These cover the rules of the 2.1 specification (sections *Sheet records*,
*Frame size*, *Job tables of a live sheet* and *Issue to the engines*) and
the upgrade image's own boot. Every one runs in CI except the full-size
abort bound. The commits named are those of the run that gave the result.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``seq_third_waiting_sheet``, ``seq_trigger_refusal``, ``seq_reused_waiting_sheet``, ``seq_reuse_at_start``, ``seq_restart_past_deadline``, ``seq_size_with_sheet``, ``seq_bad_lines_handoff`` (sched-test)
     - Sequencer unit cases of the 2.1 rules: a third hand-off held
       closed and started with its record, a trigger refused with both
       entries taken, a reused waiting sheet ended without running, the
       slot-reuse abort held behind a start in flight, a restart past the
       compute deadline aborted at once, the size carried with the sheet,
       the bad-line counts taken with each completion and 0 for a half
       closed at its deadline (``seq_bad_lines_handoff`` fails on the
       sequencer of 886c985, which took 99 from the offer at hand-off).
     - exists
     - pass on f20af1d under Verilator and Icarus; each fails on a
       planted fault of the sequencer (commit f20af1d)
   * - ``top_seq_three_handoffs_abort``
     - Three sheets handed off while sheet 0 drains its trigger N + 2
       abort: every sheet's record present, in trigger order, SHEET_COUNT
       and SHEET_ERRORS.
     - exists
     - fails on 9a5c35e (the third hand-off dropped, SHEET_COUNT 2);
       passes on 199ba02; the order check fails on a planted late end
       packet
   * - ``top_seq_waiting_reuse``
     - A waiting sheet whose slot is reused: ended without running, every
       job ABORTED with DAMAGED, counted once, its record in order with
       its own bad-line counts.
     - exists
     - fails on 9a5c35e (DAMAGED clear, the next frame's bad-line count);
       passes on 199ba02
   * - ``top_seq_engine_reset_trigger``
     - An engine_clk reset held past a trigger and one past the running
       sheet's compute deadline: every sheet ends with exactly one
       record, in order.
     - exists
     - fails on 9a5c35e (sheet 3 gets no end packet, SHEET_ERRORS
       0x00010001); passes on 199ba02
   * - ``top_seq_engine_reset_mid_record``
     - The resets of ``top_seq_engine_reset_trigger``, the first one asked
       for after word 2 of sheet 0's third record entered the result FIFO
       (``+seq_cut_word=N`` asks after word N - 1; the default is 3): every
       record at the host whole and equal to the model, and the result
       FIFO's read side empty while engine_clk is in reset. Until the
       commit after 9514ff2 the default asked after word 0, where the cut
       record is still wholly in the FIFO, so the CI run did not reach the
       packer's drop (line coverage of the 9514ff2 release run).
     - exists
     - fails on the RTL of 23c626a with each aim run: after word 0 the
       reset lands after word 2 and the read side still offers a word
       17 ns into the reset (port check); asked after words 2, 4 and 6 the
       packer's records shift as well (sheet 0 job 2 carries the next
       record's first word, scoreboard errors 3 to 5). The result FIFO
       flushes on the engine side's reset while the bridge's packer holds
       part of a record, and the packer does not drop it. Passes with the
       packer's partial record drop (PARTIAL RECORD in ``eth_results``)
       and the port checks' five-edge crossing allowance, with the resets
       cut after words 2 to 6 (asked after words 0 to 4), 0 scoreboard
       errors; asked after words 5 and 6 the reset lands after the record
       and the test fails on its own aim check, also with 0 scoreboard
       errors
   * - ``top_seq_bad_lines_handoff``
     - A sheet with bad lines that waits past the next trigger, whose
       frame has another count: its record carries its own frames'
       counts.
     - exists
     - fails on 9a5c35e (end-of-sheet word 3 0x00010001, expected
       0x00000002); passes on 199ba02
   * - ``top_seq_reuse_damaged``
     - A running sheet aborted at trigger N + 2: the jobs ending ABORTED
       after the abort have DAMAGED set, those ended before keep their
       own bit.
     - exists
     - fails on 9a5c35e (22 ABORTED records without DAMAGED); passes on
       199ba02
   * - ``top_seq_abort_bound``, ``top_seq_abort_bound_full`` (make top-full)
     - An abort with six tile loads pending on channel A (short frames, a
       128 x 64 tile on every job), and on one full one-sided sheet: the
       end packet within the specification's 1.5 ms of the abort.
     - exists
     - pass on 199ba02: 169.6 us (short) and 592.8 us (full, four and
       five loads pending); passes on 9a5c35e too, which meets the bound;
       fails with a planted bound of 100 us. The full run did not reach
       the twelve pending loads of the bound's worst case
   * - ``top_size_shadow``
     - FRAME_WIDTH and FRAME_HEIGHT written during acquisition and
       between sheets: shadow and FRAME_SIZE read back, the sheet in
       flight keeps its size, the next sheet takes the new one, records
       against the model.
     - exists
     - fails on 9a5c35e; passes on 5116737; fails with a planted wrong
       size (87 record words)
   * - ``top_size_in_flight``
     - A half closed at its deadline with lines still on the link, then a
       size write before the next trigger: no width errors, counters and
       records as the model.
     - exists
     - fails on 9a5c35e (19 width errors); passes on 5116737. The pixel
       FIFO was empty at the trigger, so a line inside the FIFO is not
       reached
   * - ``top_size_restart_smaller``, ``top_size_restart_larger``
     - Design review M1: a size write during sheet N, then an engine_clk
       reset restarting sheet N after trigger N + 1; sheet N's records
       with its own size, both directions.
     - exists
     - fail on 9a5c35e (21 and 18 wrong record words); pass on 5116737
   * - ``top_table_live``
     - Design review M2: a large compute deadline, a MEM_WRITE into the
       live job table buffer answered TABLE_LIVE, nothing written,
       TABLE_REFUSALS counts it, the sheet's records against the model; a
       write after the end record accepted.
     - exists
     - fails on 9a5c35e (answered OK, the running sheet's records
       changed); passes on 5116737
   * - ``sched_fair_two``, ``sched_fair_eight`` (sched-test)
     - Design review M3: two engines with two contexts each, and eight
       engines, wanting; each engine's and context's longest wait against
       40 and 84 engine_clk cycles.
     - exists
     - fail on 9a5c35e (engine 7 waited 5,842 cycles through 1,167
       picks); pass on d8cdfdd, longest 39 and 78 cycles
   * - ``top_fair_two``, ``top_fair_eight``
     - The same loads through the whole image, records against the model.
     - exists
     - fail on 9a5c35e; pass on e9413ba, longest 39 and 82 cycles
   * - ``top_fair_channel_order``
     - Engine reads on one SDRAM channel are commanded in the order the
       tile distribution accepted them, with at least eight requests
       queued behind another engine's.
     - exists
     - passes on 9a5c35e and on e9413ba (the order was already kept);
       fails with a planted order switch (34 commands out of order)
   * - ``top_result_stall``
     - The packer held so that the result FIFO fills and the engines
       stall, then released: the sheet completes with every record as the
       model.
     - exists
     - passes on 9a5c35e and on e9413ba; fails with the hold past the
       compute deadline. The stall is forced on the packer's stall flop,
       not made by the link
   * - ``top_upgrade_boot_confirmed``, ``top_upgrade_boot_timeout``
     - The upgrade image from configuration with the flash model
       (watchdog scaled to 2.4 ms for 30 s): a confirmed boot still runs
       after the window; an unconfirmed one pulls reconfig_n at the
       window's end.
     - exists
     - pass on 7c93492; every check fails with the testbench's inverted
       checks
   * - ``top_upgrade_install``
     - An install of a successor through the upgrade's updater: record
       erased first, slot erased and programmed, header, verify with a
       good CRC and with one flipped byte, golden region refused; the
       flash saved after each install and at a program and a header cut.
     - exists
     - passes on 7c93492 (95 checks)
   * - ``top_golden_after_install_good``, ``_bad_crc``, ``top_golden_after_cut_program``, ``_cut_header``
     - A power cycle: the golden bench of f7bffcd loads the saved flash.
       The good install is started; the bad CRC and both cuts leave the
       board in the golden image.
     - exists
     - pass on 7c93492; fail on swapped or missing saved files

Release 2.2
-----------

These cover the mends of release 2.2: the SDRAM read capture edge, the
camera relock and status fields, a bad last line, the half deadline's room
for the builder, ICMP echo sizes, the bad-line counts and the crossing
check's Gray bound. Each failed on the tree before its mend (commit 886c985,
with the SDRAM model of the I/O budget for the SDRAM cases) and passes on
the merged tree; the failing lines are in the commit messages.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_sdram_read_window``, sdram-test read capture
     - Host writes and reads of 64 words at 0x300200 on both channels
       against an SDRAM model whose read data lies in the I/O budget's
       window only.
     - exists
     - failed with READ_DELAY 6 (word k held word k - 1), passes with 7
   * - ``top_camera_relock_phase``, camera-test ``phase_stop`` and
       ``phase_unlocked``
     - A clock that returns half a bit later, and a phase move before any
       lock: a new sweep, taps in the new eye, lock on the next sync word.
     - exists
     - failed (CAM_STATUS 0xf000000a 320 us after the return), passes
   * - ``top_camera_status_no_clock``, glue-test ``tb_value_snapshot``
     - Lane offsets 0 while the monitor holds the domain in reset, and
       CAM_STATUS 0x00000004 with CAM_TAPS 0 after a global reset with the
       camera clock still stopped.
     - exists
     - failed (CAM_STATUS B 0xf001330c), passes
   * - ``top_bad_last_line``, pyramid-test ``last_bad`` and
       ``last_bad_slow``
     - A frame whose line H - 1 has a CRC error or a wrong width completes
       with one bad line and DAMAGED only over it and its G1 and G2 lines.
     - exists
     - failed (state 3 at the half deadline), passes
   * - ``top_half_deadline_margin``
     - Whole frames sent 3 us after their trigger pulse complete with a half
       deadline of the frame, the camera start, 100 ns and the builder's
       lag of the specification, and the register's default holds that lag.
     - exists
     - failed with the lag left out (1,499 cycles, every half state 3),
       passes with 30 us
   * - ``top_icmp_echo_sizes``, eth-test ping
     - Echo replies for 0 to 1,472 data bytes, none for a giant.
     - exists
     - failed (no reply to 513 bytes), passes
   * - ``top_bad_count_last_line``, ``top_bad_count_sys_reset``, glue-test
       bad-line map cases, sched-test ``seq_bad_lines_handoff``
     - The count handed off is that of the map with every line of the frame
       marked, and it survives a sys_clk reset before the hand-off.
     - exists
     - failed (BAD COUNT AT HAND-OFF, 0 against 1; 0 against 2 after the
       reset), pass
   * - ``tests/test_check_cdc.py`` Gray bound cases
     - A Gray row whose bound exceeds the shorter clock period of the table
       is refused.
     - exists
     - the old clock table was refused (10.0 ns against 8.000 ns), the
       corrected one passes

Release 2.3
-----------

These cover the mends of release 2.3: a bad line placed by count alone, a
good line at or above the frame height, the hunt after a dropped line, and
the HELD BITMAP assertion under the completion order of release 2.2. Each
failed on the tree before its mend (a7fc493, or the commit named) and
passes on the merged tree; the failing lines are in the commit messages.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_bad_line_number``, pyramid-test ``bad_number`` and
       ``bad_number_slow``, model tests in ``test_pyramid.py``
     - A mid-frame line whose line field reads H - 1 with a CRC error costs
       its own line only, and the frame ends at its H-th line counting bad
       ones.
     - exists
     - failed (17 bad lines, DAMAGED on jobs 1 to 7), passes
   * - ``top_line_above_height``, pyramid-test ``past_height`` and
       ``past_height_slow``
     - A good line at or above the frame height, first in its frame, after
       a bad first line, or of another frame number in mid-frame, opens no
       frame and changes nothing.
     - exists
     - failed (half B state 3 at its deadline), passes
   * - pyramid-test ``size_change``, ``size_grow`` and their slow runs
     - With the height changed between frames, a new frame's first line is
       judged against the height it takes, and a first line numbered the old
       height still begins the frame.
     - exists
     - ``size_change`` failed on 605d57d (frame opened at line 40),
       ``size_grow`` on da643f1 (line 32 lost), both pass
   * - ``top_idle_after_width_drop``, camera-test ``width_drop_idle``,
       ``room_drop_idle``, ``width_drop_noise`` and ``room_drop_noise``
     - Idle after a line dropped for its width or for room counts toward no
       sync loss, and 4,096 bytes other than idle still give one.
     - exists
     - failed (SYNC_LOSSES A 0 to 1), passes
   * - ``top_held_bitmap_late_half``
     - A bad or missing line 30 before a good last line on the half that
       completes last runs to its records with every DAMAGED bit right.
     - exists
     - failed (HELD BITMAP, written 64 cycles before the start), passes

Release 2.4
-----------

These cover the mend of release 2.4: a good line of a new frame that is
dropped for its number is read by the width in use, not by the width of the
frame still open. Each failed on the tree before the mend (b93256d) and
passes on the merged tree. The builder's simulation-only LINE LENGTH
assertion stops a run when a header is taken as a pixel word or a pixel
word is found between lines, so it also shows a line read short, which the
pyramid bench's comparison does not. The failing lines are in the commit
messages.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_drop_after_size_change``
     - Each builder holds a 1,600-wide frame open from a lock-up line when
       the size in use becomes 64 x 32. Camera B's good line numbered 43,
       after a bad line 0 and in the next sheet ahead of line 0, is dropped
       by its own 16 words and changes nothing.
     - exists
     - failed (24 bad lines on half B, DAMAGED on jobs 8 to 10 and 12 to
       15), passes
   * - pyramid-test ``width_shrink_open``, ``width_shrink_done`` and their
       slow runs
     - With the width made smaller between frames, the new frame's first
       good lines numbered at or above the height are read at the new width
       and dropped, whether the frame before is open or complete.
     - exists
     - failed on b93256d (``width_shrink_done`` own port entry 1400: got
       'C 080200 010', want 'C 080000 010'; with LINE LENGTH, a header
       taken as pixel word 16 of line 40), pass
   * - pyramid-test ``width_grow``, ``width_grow_slow``
     - The same with the width made larger, the frame before open and
       complete. A line read short leaves pixel words, which the builder
       skips, so only LINE LENGTH shows the fault.
     - exists
     - failed on b93256d with LINE LENGTH (a pixel word between lines
       after line 40), pass

Flow runs
---------

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Run
     - What it checks
     - State
     - Result
   * - ``lint``, ``top-lint``
     - Verilator ``-Wall`` on the whole RTL and on the top-level
       testbench's files, both in CI (``top-lint`` since 5155cce).
     - exists
     - pass: lint in CI, top-lint clean again on e04093a and 36 s on
       5155cce
   * - Icarus on the whole image
     - ``iverilog -g2012`` accepts ``flufftail_top`` and every file below
       it. The unit runners elaborate their own units.
     - exists
     - pass, as part of ``top-xprop`` in CI
   * - ``synth``, ``pack``
     - The whole design synthesizes with ``read_slang`` and ``synth_ecp5``
       and packs for the LFE5U-85F. CI builds the golden image
       (``IMAGE=golden``, the default).
     - exists
     - pass in CI
   * - ``synth IMAGE=upgrade``, ``pnr-upgrade``, ``timing-upgrade``
     - Release: the upgrade image (VERSION image bit 1, boot address 0 in
       ``ecppack``, its own synthesis and place-and-route folders) placed,
       routed and reported on the committed seed and the same LPF. The
       golden image's boot address is 0x800000.
     - exists
     - pass in the release run on f7bffcd: seed 3 meets every clock
       (sys_clk 130.74, engine_clk 118.40 MHz) with no hold violation and
       packs with boot address 0, record *Release 1.0*
   * - ``pnr``, ``timing-report``
     - Release: nextpnr meets every clock, hold too, on the committed seed
       and at least one of three others, all four reported.
     - exists
     - pass on 5af7325: seeds 3 (committed) and 4 meet every clock and
       hold, seeds 1 and 2 miss by 0.11 and 0.48 ns, record *Fifth place
       and route*, run D; pass on all four seeds of 8de28e7, record *Sixth
       place and route*, run F; pass on all four seeds in the release run
       on f7bffcd (sys_clk 131.84 MHz, engine_clk 120.92 MHz on the
       committed seed 3), record *Release 1.0*
   * - ``path-profile``
     - Every failing endpoint of a routed image, grouped by unit, from the
       routed delay of each arc; fails when an arc has no delay or the
       worst path differs from nextpnr's by more than 3%. With
       ``--margin`` (1 ns in ``make path-profile``) it also lists the
       endpoints within that margin of failing and gives each unit's worst
       slack.
     - exists
     - pass on every seed of runs C and D (figures equal to nextpnr's),
       before ``--margin`` was added in aca65eb; with the margin, on runs
       E and F, record *Sixth place and route*; fails in the release run
       on f7bffcd, where its engine_clk rebuild (114.77 MHz, the
       scheduler's 94-level compare carry chain) differs from nextpnr's
       120.92 MHz, record *Release 1.0*. ``tests/test_path_profile.py``, the margin case
       included, in CI and on 7e02c13
   * - ``floorplan-check``
     - On a routed seed, every engine's block RAMs and multipliers lie in
       its region, each region keeps at least 300 free LUTs and one free
       multiplier for the curvature term, and the scheduler and the tile
       distribution sit in the middle box (``flow/floorplan.py``).
     - exists
     - the check passes on the four seeds of 4d605fb (run C) and of 5af7325
       (run D), record *Fifth place and route*, and fails on 8869453,
       placed without the floorplan, record *engine_clk closure in the full
       image*; the make target passes on seed 3 in the release run on
       f7bffcd, and the check passes on all four of its seeds, record
       *Release 1.0*
   * - ``io-check``
     - The routed image uses the I/O cells, clocks and input delays that the
       I/O timing note assumes, and the SDRAM pad clock phase lies in its
       window.
     - exists
     - pass on seed 2 of 9b44c77, seed 1 of 4d605fb and seed 3 of 5af7325
       (59 taps on the RGMII receive pins), record *Fifth place and route*;
       pass on seed 3 in the release run on f7bffcd, record *Release 1.0*
   * - ``cdc-check``
     - Every crossing of the synthesized image is listed and synchronized,
       and with a routed report its delay is within the bounds of the clock
       and reset note.
     - exists
     - pass on the netlist and the routed report of 5af7325 (seed 3) and
       4d605fb (seed 1), record *Fifth place and route*; pass with the
       routed report of seed 3 in the release run on f7bffcd, record
       *Release 1.0*
   * - ``lpf-check``
     - The committed LPF against the database and the pinout note.
     - exists
     - pass
   * - ``upgrade_pnr``
     - After release: the image with the curvature term places and routes
       on the same LPF and meets every clock, and its install leaves the
       golden range of the flash untouched. The curvature term is not built.
     - not built yet
     -
   * - ``release``
     - Shared inputs first (CI vectors, the top-level testbench, both
       images' netlists), then every part side by side with its own log,
       status and wall time (CI, top-full, top-rates, coverage, four seeds,
       the upgrade image, out-of-context runs, the netlist runs, accuracy,
       Murphi models), then the checks on the routed committed seed. The
       summary of ``scripts/release_summary.py`` fails on a failed or
       unfinished part.
     - exists
     - run once on f7bffcd, record *Release 1.0*: fails on the CI part
       (one ``make top-lint`` warning, fixed in 742cbc8) and the
       out-of-context part (builder on its SDRAM channel, seed 3); the path
       profile fails as well but its rule passed a stale output in the
       check phase (fixed in b57d8e0); every other part and check passes
   * - ``top-coverage``
     - Release: the CI tests cover at least 90% of the RTL's lines.
     - exists
     - pass, 95.8% on a0c61bd; pass in the release run on f7bffcd, 96.1%
       over the 39 CI tests, every never-reached range named, record *Line
       coverage of the CI top-level tests*
   * - ``mutants``
     - CI plants the faults of ``tests/mutants.tsv``, at least one in
       every unit directory under ``rtl/`` and one in the LPF (rows 15 to
       26 drawn by script), and fails unless every active row is caught.
       One row is kept as missed and three are shown equivalent, with their
       reasons in the table.
     - exists
     - pass, 22 of 22 active rows caught in 305 s four at a time under a
       load average of 10 to 20 (0d56881), record *Planted faults in every
       unit*
   * - ``tiles-formal``
     - Bounded check (40 steps, one clock for both domains) that no word of
       an earlier epoch reaches the tile delivery stage.
     - exists
     - fails at step 37 on 0d56881: a second engine_clk reset close behind
       the first ends the request FIFO's flush early, record *Planted
       faults in every unit*. Outside CI and the release.
   * - ``engine-ooc``, ``sched-ooc``, ``sdram-ooc``, ``tiles-ooc``,
       ``eth-ooc``, ``flash-ooc``, ``glue-ooc``
     - Each unit alone, placed and routed a third above its clock, on two or
       three seeds.
     - exists
     - pass on three seeds: engine in its region 197.86 to 197.90 MHz
       (967e4ac), scheduler 150.42 to 158.35 MHz (9b66a6d), tile
       distribution 157.38 to 159.08 MHz engine_clk and 178.51 to
       182.85 MHz sys_clk, SDRAM channel 174.52 to 189.32 MHz, builder with
       its FIFO 182.32 to 184.40 MHz (a598323, d5d4bd1), bridge behind the
       result FIFO 168.12 to 175.59 MHz, bad-line map 176.71 to 180.05 MHz
       sys_clk; fail on one seed of three for the builder on its channel
       (166.56 MHz), records ``runs/ooc-*.md``

Planted-fault draw
------------------

Rows of ``tests/mutants.tsv`` are added by ``scripts/mutate.py draw``, from
a seed given on its command line:

.. code-block:: none

   python3 scripts/mutate.py draw --seed 20261221
   python3 scripts/mutate.py draw --unit tiles --seed 2026122107

For each unit directory under ``rtl/`` (or the one named by ``--unit``)
the draw collects the lines of that unit's files in ``rtl/files.f`` that at
least one RTL operator changes (``compare_flip``, ``constant_step``,
``logic_swap``, ``bit_flip``, ``literal_reverse``). Comments, lines that
occur twice in their file and bare declarations are left out, because a
wider declaration is zero-extended at every use and is nearly always
equivalent. It picks one line with ``random.Random(seed)``, then one of the
operators that apply to that line, so the same seed on the same tree gives
the same rows. Each row gets the check of its unit and the origin
``draw seed N``. Rows chosen by hand have the origin ``chosen``.

The rules of the table are these:

* The drawn rows are committed before any of them is run.
* A draw only appends rows. A row leaves the table only if it does not
  build or its logic is deleted. When its line is renamed, moved or
  rewritten, the anchor is updated and the same operator stays.
* A row whose check passes is either shown equivalent, with the reason in
  its note, or kept as missed. Both stay in the table. An equivalent row
  gets a replacement drawn from its own unit with a new seed, which is
  recorded with the other seeds in the record *Planted faults in every
  unit*. Only active rows are run, so a missed row is a known miss and no
  longer fails CI.
* A row counts as caught when its check fails, lint included. Rows caught
  only by lint are marked as such in the run record.
* The check of a row is a make target with its variables, or a command of
  the tree. It is the cheapest check that was seen to catch the row, for
  example one part of ``tiles-test`` (``TILES_PARTS``), the unit run of
  ``eth-test`` (``ETH_RUNS``) or ``lint``.

For the lines of one change, ``--file`` may be given more than once to
form one group, and ``--match`` keeps only the lines that contain a given
text. Rows 31 to 39 were drawn that way in the line groups of release 2.1
(record *Planted faults in every unit*). ``scripts/mutate.py plant ROW``
writes one row's fault into a copy of its file, which ``make
tiles-epoch-miter`` compares with the tile distribution for row 7.
``sched-test SCHED_ONLY=verilator`` leaves out the Icarus runs, for row 36,
on which those runs hang until their time limit.

``make mutants`` runs the active rows four at a time, starting with the
units whose checks take longest, and fails when a check passes or runs past
its time limit, or when an anchor no longer matches exactly one line.

Known misses
------------

* ``pnr`` meets every clock on seeds 3 (committed) and 4 of 5af7325 and
  misses on seeds 1 and 2 by 0.11 and 0.48 ns (record *Fifth place and
  route*, run D). The runs used ``--timing-allow-fail`` so that the failing
  seeds write their reports; the passing seeds were not rerun without it.
* ``mutants`` keeps row 15 (a ninth settle word in the camera link's
  training) as missed by camera-test, because no camera run measures the
  training time.
* ``tiles-formal`` fails. When one side of an ``async_fifo`` is reset again
  while the acknowledge of its last flush is still high, the new flush
  ends at once, and the other side's late hold clears its pointer after
  new words were written, so stale entries are read. In the tile
  distribution only the epoch step then keeps stale requests from the
  engines. The FIFO is not changed yet.
* ``top_r7_sys_reset_loads`` passes, but its reset does not fall inside a
  LOAD_SCHED delivery on the present timing. The replay of a cut LOAD_SCHED
  load, which gave the scheduler its first words twice, is checked in
  ``tiles-test`` (sys reset in a scheduler load) and at the top level by
  ``top_r7_cut_load_sched``, which aims its reset into that delivery.
* The first cycle after a release is checked with a transfer of the
  bench's own on the host receive path (sys_clk and global resets) and on
  the camera links (camera resets and a sys_clk reset in a frame), and
  with a waiting one at the result FIFO's write side (sys_clk reset). The
  tile return FIFO's write side after an engine_clk reset is reached only
  by forcing the fetch's valid, because the fetch never has a word waiting
  there. Every other boundary port has its source reset with it or is a
  FIFO side that the flush has emptied, so no transfer can wait there.
  That is argued in the testbench note (section First cycle after a
  release), not shown by a run.
* ``top_first_cycle_sys_camera``, ``top_first_cycle_tile_return`` and
  ``top_regs_fields`` each fail on a planted fault (2bdcfdd, record
  *Domain resets and review cases at the top level*), but the tile return
  test does not catch a write side that opens one edge late, the camera
  test's check that the pattern began in the first word was never reached
  before its lock limit fired, and only STATUS bits 4 and 5 of the
  register test were planted. The in-reset checks do not check each
  port's first edge at power-up, which the four-state run covers.
* ``top_first_cycle_camera_a`` and ``top_first_cycle_camera_b`` fail and
  are listed in ``tests/top/known_misses.txt``. They place a line's lock
  pattern in the first word after the release of a RESET_CTRL camera reset,
  but that reset now starts a training sweep first, so the receiver cannot
  lock there. The first cycle of the camera port after a camera domain
  reset is therefore not checked; after a sys_clk reset it is
  (``top_first_cycle_sys_camera``).
* ``make path-profile`` fails on the release seed because its carry-chain
  delays overstate the scheduler's 94-level compare chain (engine_clk
  rebuilt at 114.77 MHz against nextpnr's 120.92 MHz).
  ``top_phy_power_up`` runs only by ``make top-phy-power-up``, which the
  release leaves out.
* Found by reading while the boot tests were written: the LED counter ran
  on ctrl_clk powers of two, so LED 0 blinked at 1.49 Hz against 1 Hz and
  LED 3 at 5.96 Hz against 4 Hz, and VERSION bit 16 was the register bank's
  constant 0 in both images. Both are fixed (an eighth-second divider, and
  VERSION built from the image parameter); no test measures the blink
  rates.

Results
-------

Every figure below comes from the run it names. The unit figures are from
one run of ``make unit-tests`` and count lint, build and simulation steps.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run
     - Command or record
     - Result
   * - top-level tests on the upgrade image
     - ``make top-test TOP_TB_JOBS=3 TOP_CI_SLOTS=2 TOP_GOLDEN_SLOTS=1`` on
       f565cde, with the curvature RTL (17 min 31 s with both builds), and
       again on c9e1d43 (13 min 35 s)
     - each run: golden image bench (RTL of f7bffcd) 4 of 4; upgrade image
       37 of 40:
       ``top_r7_engine_reset`` and ``top_first_cycle_tile_return`` fail
       because no tile load is pending when their engine_clk reset lands,
       and ``top_s7_claim_during_repeat`` because sheet 3's first record
       misses the aimed repeat, all three with every record bit-exact;
       the same 35 tests of 1.0 passed on the upgrade image of 357ce08
       before the term's RTL, 3 at a time in 8 min 15 s
   * - release 1.0
     - ``make release`` on f7bffcd in a fresh clone, record *Release 1.0*
     - every clock and hold met on all four seeds and on the upgrade image;
       39 of 39 top-level CI tests, the full-size sheet, both rate runs, R2
       and the region runs pass; coverage 96.1%; the CI part fails on one
       top-lint warning, the out-of-context part on the builder on its
       SDRAM channel (166.56 MHz, seed 3) and the path profile on its
       engine_clk rebuild
   * - CI on a clean clone
     - ``.ci/run`` on 02e4fb7, empty HOME
     - green in 14 min 21 s, 39 of 39 top-level tests (top_r9_late_ack
       358 s), 22 of 22 planted faults caught; 21 min 29 s on 0442c55
       before the tests ran ten at a time
   * - unit tests
     - ``make unit-tests``
     - engine-test 24, sched-test 12, camera-test 17, pyramid-test 4,
       sdram-test 20, tiles-test 34 (tb_async_fifo 3 and tb_cdc 5 among
       them), eth-test 21, glue-test 1 and flash-test 30 passed, 0 failed
       in each
   * - Python tests
     - ``make pytest``, then ``python3 -m pytest -q tests/python`` after the
       host protocol model tests were added
     - 257 passed before those tests, 331 passed in ``tests/python`` after
   * - top-level tests
     - ``make top-test``, record *Top-level testbench, first runs on the
       integrated image*
     - 7 passed, 2 failed (the two known misses), 296 s with the build made
   * - top-level tests after the pixel FIFO fixes
     - ``make top-test TOP_CI_TESTS="top_r8_lost_reset_response
       top_r4_midframe_relock top_short"``, record *Top-level testbench,
       first runs on the integrated image*
     - all three pass
   * - CI on a clean clone
     - ``bash .ci/run`` (``make -j4 -O test``) on commits 67efada (10 min
       42 s) and 1b5e394 (9 min 10 s)
     - lint clean, 381 Python tests, every unit test and all nine top-level
       CI tests pass, synthesis and pack pass, four planted faults caught
   * - CI on a clean clone, later
     - ``.ci/run`` (``make -k -j8 -O test``) on 3a2ae5c, README section
       State
     - green in 25 min 27 s on a shared machine: 420 Python tests, every
       unit test, 35 top-level tests, the four-state run, synthesis, pack
       and 11 of 11 active planted faults
   * - four-state run
     - ``make top-xprop`` on a84da7d, record *Four-state run after reset*
     - pass: 0 errors in 10,496 samples and 62,255 checks, 76 s; 62,514
       errors with the same bench on 94d40e6
   * - four-state run with the host write
     - ``make top-xprop`` on d7c90cc, same record
     - pass: 0 errors in 11,198 samples and 66,462 checks, 83 s, DQ
       released 4 times on each channel; 16 errors on 0d8b7e1
   * - full-rate runs
     - ``tests/top/run_tests.sh`` on a build of 53150df (the ``top-rates``
       tests), record *Full-rate runs through the top-level testbench*
     - ``top_rate_even`` pass (95 ms simulated, 3,645 s),
       ``top_rate_one_sided`` pass (94 ms, 3,614 s), every one of 3,039
       records bit-exact in each; ``top_r2_host_latency`` pass (75 ms,
       2,171 s); ``top_r10_field_limit`` on 94d40e6 pass (160 ms, 3,436 s
       of CPU)
   * - full-rate runs, again
     - ``make top-rates`` in a clean clone of 4d605fb, same record
     - ``top_rate_even`` and ``top_rate_one_sided`` pass with every record
       bit-exact, the worst sheet ending 13.715 ms after its last line;
       ``top_r2_host_latency`` pass, worst HOST_LATENCY 1,717 cycles
   * - in-reset checks, last two first cycles, whole CI list
     - ``make top-test TOP_TB_JOBS=4`` on bc3960c, and ``top_short`` with
       ``+plant_port=N`` for each port, record *In-reset checks on every
       port, and the last two first cycles*
     - 37 of 37 pass in 22 min 51 s with no probe violation; each of the
       51 planted ports fails on its own port alone; four RTL faults in a
       copy of 4f60e58 fail at power-up on the ports behind them
   * - review case S7
     - eth-test and the CI review group on aca65eb and on 7543b8e, design
       review row S7
     - both the eth-test case and ``top_s7_claim_during_repeat`` fail on
       aca65eb; on 7543b8e eth-test passes 29 of 29, the review group 7 of
       7, ``top_short`` and ``top_e_host_restart``
   * - bridge with the transmit pin bench
     - ``make eth-test`` on 8de28e7
     - 32 of 32 pass (14 unit tests, 9 directed cases, 6 PHY management
       tests, 3 transmit pin tests)
   * - register fields
     - ``top_regs_fields`` on 01c9831
     - pass, 48 s
   * - release summary and path profile scripts
     - ``python3 -m pytest -q tests/test_release_summary.py
       tests/test_path_profile.py`` on 7e02c13
     - 9 passed
   * - full-size sheet, second run
     - ``make top-full``, record *Full-size sheet, first attempt*, section
       "Second run, with the fixed builder"
     - pass: 1,013 records bit-exact, end-of-sheet packet 12.54 ms after the
       last line
   * - full-size sheet
     - ``tb_top +test=top_full``, record *Full-size sheet, first attempt*
     - fail, no record after 62 ms of simulated time
   * - coverage
     - ``make top-coverage`` on six CI tests, record *Top-level testbench,
       first runs on the integrated image*
     - 89.8% (3,766 of 4,193 lines), all six tests failing at the time
   * - coverage, 27 CI tests
     - the commands of ``make top-coverage`` on a clean export of a0c61bd,
       record *Line coverage of the CI top-level tests*
     - 95.8% (4,387 of 4,579 lines), all 27 tests pass
   * - accuracy
     - ``python3 -m model.accuracy --sheets 10 --jobs 3``, record *Tie-point
       accuracy on synthetic sheets*
     - 99.13% within a quarter pixel (8,922 of 9,000)
   * - Murphi models
     - ``make model``, record *Murphi checks of the host protocol*
     - requests, results and pipeline pass, each of six planted faults
       caught
   * - domain reset and review tests
     - ``tests/top/run_tests.sh`` on a clean export of 767d04f with the
       sequencer fixes, record *Domain resets and review cases at the top
       level*
     - 11 of 12 pass, ``top_global_reset`` a known miss, four planted
       faults caught; the same on aab9300 with 5d2a10b
   * - first cycle after each release, rebuilt end-of-sheet record
     - ``tests/top/run_tests.sh`` on clean exports of 0616b12 and of
       3dc619f with de47511 and the test files of ff9ed19, record *First
       cycle after each release, and the rebuilt end-of-sheet record*
     - the new tests and the six domain reset tests pass on both,
       ``top_r7_cut_end_record`` a known miss; each new check fails when
       its stimulus is moved off the first cycle
   * - place and route
     - ``make pnr SEED=1 PNR_FLAGS=--timing-allow-fail``, seeds 1 to 3,
       record *First full place and route*
     - engine_clk 94.49, 94.22 and 90.60 MHz against 112.5, sys_clk 80.10,
       79.82 and 78.51 MHz against 125, the other clocks met
   * - engine alone
     - ``make engine-ooc``, record *Warp engine, out-of-context timing*
     - 195.20, 188.89 and 180.54 MHz against 150
   * - scheduler alone
     - ``make sched-ooc``, record *Search scheduler, out-of-context timing*
     - 150.08, 140.39 and 155.96 MHz against 150
   * - SDRAM channel and tile distribution alone
     - ``make sdram-ooc`` and ``make tiles-ooc``, record *SDRAM channel and
       tile distribution, out-of-context timing*
     - sdram_channel 173.55 and 189.32 MHz against 167, tile_dist
       engine_clk 164.02 and 157.63 against 150, sys_clk 180.64 and 180.38
       against 167
   * - bridge alone
     - ``make eth-ooc``, record *Out-of-context timing of the Ethernet
       bridge*
     - sys_clk 151.45 and 155.69 MHz against 167, eth_rx_clk 193.95 and
       210.26 against 167
   * - flash unit alone
     - ``make -f tests/flash/flash.mk flash-ooc``, record *Flash unit,
       out-of-context timing*
     - ctrl_clk 123.92 and 123.70 MHz against 67
   * - camera receiver and pyramid builder alone
     - ``flow/ooc.sh`` per unit, record *Out-of-context timing of the camera
       receiver and the pyramid builder*
     - cam_link_rx 158.40 and 144.59 MHz against 133, pyramid_builder 185.87
       and 182.18 against 167
