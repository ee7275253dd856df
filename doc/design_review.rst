Design review
=============

Before design work, concrete cases were worked through the plan: rates,
buffer depths, clock crossings, resources and pins. Each finding below came
with a failing case, and the plan was changed for every one. A second reading
of the fixed plan found five more cases, listed in the second table, and
deriving the specification found a few more, in the third, which also holds
S7, found later by reading the result packer's RTL. Test names are
those of the test plan, and a test that does not exist yet is marked "not
built yet". A test is called passing only where the test plan's results or a
run record say so, and a failing one is marked as a known miss.

Findings of the review
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - With 900 searches and the region statistics all on camera A's half,
       channel A must read 4.67 MB in the 16 ms after the last line but can
       read only 4.01 MB while the next frame is written, so about 130
       searches are aborted.
     - high
     - G1 and G2 are mirrored into the other channel, and coarse tiles and
       point lists are read from the channel with less work queued. The
       one-sided case then reads 3.41 of 3.65 MB (93%) and the even case
       2.68 MB (73%).
     - ``top_rate_one_sided`` (full length, outside CI) passes on 53150df:
       three sheets 20 ms apart, the last job at most 12.59 ms after the
       last line, channel A at 71.9% of the bus in its window.
       ``top_rate_even`` passes too, at most 13.56 ms.
   * - R2
     - The SDRAM budget was averaged over 20 ms. In its compute window the
       even case reads at 295 Mbyte/s while the next frame writes at 130,
       425 against 350, and the host port gets nothing for about 7 ms of
       every sheet.
     - medium
     - The budget covers the 16 ms window, and the host port is guaranteed
       one burst in sixteen.
     - ``tb_sdram`` host share in sdram-test passes. ``top_r2_host_latency``
       (full length, reads WINDOW_WORDS and HOST_LATENCY) passes on
       53150df: worst host latency 1,414 cycles in the window against a
       bound of 7,000, and the host port's counts exact.
   * - R3
     - One bit error in line 500's sync word drops that packet. Lines 501 to
       999 are written one line high, G1 and G2 are wrong from there, and
       those tie-points are off by a pixel with a good status. A line with a
       bad CRC is used silently.
     - high
     - Every line carries a header word with frame number, line number and
       CRC verdict through the pixel FIFO. The builder places lines by
       number, and bad or missing lines mark the jobs that cover them
       DAMAGED.
     - ``short``, ``short_fast`` and ``short_slow`` in pyramid-test pass,
       and ``top_r3_sync_crc`` passes.
   * - R4
     - A lost last line leaves its half open forever, so the scheduler never
       starts and the reject gate gets no verdict. A clock drop between
       frames was charged to the finished sheet, and the release 100 us later
       missed the next frame's first line.
     - high
     - Each half closes as uninspected at its half deadline if it is still
       incomplete, and a clock loss is charged only to the frame in flight.
       The deadline now runs from the trigger (second reading, case a).
     - ``top_r4_gap_clock_loss``, ``top_r4_midframe_relock`` and
       ``top_r4_lost_last_line`` pass.
   * - R5
     - A level that toggles at every 100 MHz word clock is a 50 MHz square
       wave. Sampled by the 50 MHz ctrl_clk with a 50 ppm offset, it holds
       one level for 200 us, far past the 2 us threshold, so a healthy camera
       is declared lost.
     - high
     - The monitor samples a Gray counter that advances every eight word
       clocks.
     - ``loss_0ppm``, ``loss_50ppm_drift``, ``loss_100ppm_drift`` and
       ``relock`` in camera-test pass. ``top_r5_zero_offset`` passes, and
       ``top_short``, ``top_r3_sync_crc`` and ``top_r9_late_ack`` pass with
       drifting camera clocks.
   * - R6
     - With both pixel FIFO pointers at 1,234, a reset of the camera domain
       sets the write pointer to 0, and the read side sees the difference as
       stale entries with old flags.
     - medium
     - The receiver and the read side of its FIFO are reset together through
       a handshake and resume at the next start of frame.
     - ``fifo_reset_link``, ``fifo_reset_sys`` and ``fifo_reset_ctrl`` in
       camera-test pass, and so do ``top_r6_camera_a_reset`` and
       ``top_r6_camera_b_reset`` at the top level.
   * - R7
     - Engine 3 context 0 holds 700 of 2,048 words of a tile when engine_clk
       is reset alone. The other 1,348 words arrive after the reset and are
       taken as the next job's tile, and every later tile is shifted. A
       sys_clk reset alone drops accepted requests and the contexts wait
       forever.
     - high
     - Requests and returns carry a generation number per context and
       mismatches are dropped. Either reset flushes the pending requests
       through a handshake before the ports reopen, and dropped loads are
       issued again.
     - ``tb_tile_dist`` in tiles-test (engine and sys resets, cancelled
       loads) passes, and so do ``top_r7_engine_reset`` and
       ``top_r7_sys_reset_loads`` at the top level.
   * - R8
     - The host asks for a sys_clk reset and the response is lost with the
       reset. The retry is executed a second time or dropped as old, which can
       lock the host out.
     - high
     - The replay state and a reset epoch are cleared only by the global
       reset, every response carries the epoch, and a host-requested domain
       reset takes effect after its response has left.
     - ``make model`` (requests configuration with domain resets) passes,
       and ``test_host_protocol.py`` and the eth-test replay and reset tests
       pass, and so does ``top_r8_lost_reset_response``.
   * - R9
     - 900 results of 12 to 16 bytes are 11 to 14 kbyte per sheet, and
       keeping them for replay needs up to 43 kbyte against about 10 kbyte
       left in the bridge's block RAMs. A late acknowledgement backs results
       into the scheduler and stalls the engines.
     - high
     - Results are sent at once and kept in a three-sheet result ring in
       SDRAM.
     - ``top_r9_late_ack`` passes. Engine stalls are not observed in it.
   * - R10
     - cov and var alone cannot give back SumT, and n SumTT of a 128 x 64
       tile (n = 8,192) needs 42 bits against 34.
     - medium
     - A region result carries the point count and the three sums at 48
       bits, the width of the accumulators and the sums buffer.
     - ``test_engine.py`` and ``test_search.py`` pass, and
       ``top_r10_short_region`` (CI) and ``top_r10_region`` pass.
       ``top_r10_field_limit`` passes on
       94d40e6.
       ``engine_accum_limits`` is not built yet.
   * - R11
     - Power fails while the upgrade is programmed. The golden image jumps
       to the bad slot at every boot, and no user logic runs to recover. An
       upgrade whose PLL never locks never starts its watchdog.
     - high
     - The golden image's own logic decides the jump from a boot record with
       a verified word, written last, and a trial mark. The upgrade's
       watchdog runs from the oscillator.
     - ``top_r11_boot_interrupted``, ``top_r11_boot_bad_crc`` and
       ``top_r11_boot_no_confirm`` pass in the boot model (flash-test).
       ``top_r11_boot_golden`` passes in the whole image.
   * - R12
     - The press and the host power up together, the host takes 60 s to
       boot, and a confirmed upgrade was erased after 30 s.
     - medium
     - Nothing is erased automatically. A missed confirmation only returns
       to the golden image, and the host can re-arm the upgrade. With case b
       below the confirmation is needed on every boot, so a 60 s host now
       runs that boot in the golden image.
     - ``top_r12_slow_host`` passes in the boot model (flash-test).
       ``top_r12_failed_upgrade`` passes in the whole image.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - a
     - Half without start of frame. A camera that sends no frame, or whose
       clock is lost in the gap and stays lost, never starts the half
       deadline when it runs from the start of frame. The half never closes,
       the scheduler never starts and the reject gate gets no verdict.
     - high
     - Each half deadline runs from the press trigger (HALF_DEADLINE, 16.63 ms
       by default). The first frame that begins after the trigger and before
       the deadline belongs to the sheet, later frames are discarded for it,
       and a half with no frame closes with state 2.
     - ``top_a_half_without_sof`` and ``top_a_unplugged_camera`` (three
       sheets without camera B) pass. ``seq_half_deadline``, a unit test of
       the sequencer, is not built.
   * - b
     - Trial mark across boots. If the first confirmation clears the trial
       mark for good, golden starts the upgrade at every later power-up. An
       upgrade that hangs at a later boot is sent back by its watchdog, finds
       the mark clear, and is started again, in a loop.
     - high
     - Golden writes a fresh mark before every start of the upgrade. The
       upgrade needs a confirmation on every boot, which clears the mark,
       and without one it reconfigures to golden with the mark still set, so
       golden stays.
     - ``top_b_trial_mark_boots`` passes in the boot model (flash-test)
       and in the whole image.
   * - c
     - Clock loss mid-line. The camera clock stops in the middle of a line.
       With a trailer after the pixels, the builder has already taken part of
       the line before it can learn that the line is bad, and the trailer
       never comes.
     - high
     - The pixel FIFO commits whole lines. A cut line is rewound and never
       seen, and the header word, written last into a slot at the start of
       the line, gives the builder each line's number and verdict before its
       pixels.
     - The clock-loss runs of camera-test stop the clock mid-line and pass,
       and ``top_c_clock_loss_midline`` passes at the top level.
   * - d
     - Blanked points giving a false perfect score. At the tile edge the
       blanked points of a template are its dark points and the blanking
       value equals their P0, while the other points see a bright area equal
       to theirs. Every t then equals P0, and a wrong position scores 1.0.
     - high
     - A candidate with any blanked point never wins, and a step without an
       eligible candidate ends the search with NO_CANDIDATE.
     - ``verilator_main`` and ``icarus_main`` in sched-test pass, and
       ``top_d_blanked_candidate`` (model scenario edge) passes at the top
       level.
   * - e
     - Restarted host locked out. A host that restarts begins again from its
       first sequence number. The board still holds the old host's last
       number, so the new requests are dropped as old or answered with the
       old stored response until a global reset.
     - high
     - The session-open request of the host protocol starts a new session,
       and the board then takes the new host's sequence numbers without a
       board reset.
     - ``make model`` (two host instances) passes, and
       ``top_e_host_restart`` passes.

For case e the restarted host now has a passing top-level test,
``top_e_host_restart``. The host protocol model tests in
``test_host_protocol.py`` exercise it as well (a restart while the board
holds sequence number 20,000, and the directed cases of a restart without
the quiet time and of a stale session open), and all of them pass.

Findings made while deriving the specification
----------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - S1
     - The pixel FIFO's committed pointer advances by a whole line (401
       words) at once. A Gray pointer that changes many bits in one step can
       be sampled half changed in sys_clk, which shows a wrong fill level.
     - high
     - The pointer that crosses steps one count per word clock toward the
       committed value, so it stays a Gray count. A line of 1,620 word clocks
       leaves time for it to catch up.
     - The camera-test runs pass. ``make cdc-check`` proves both pixel FIFO
       pointers Gray on the netlist (each a Gray counter computed from itself
       alone) and bounds them in the routed report of 0188947, seed 1.
   * - S2
     - With HALF_DEADLINE + COMPUTE_DEADLINE set above twice the trigger
       period, jobs of sheet N are still live when sheet N + 2 writes the same
       slot, and they read the new sheet's lines.
     - medium
     - Planned: the sequencer aborts every job of sheet N still live at
       trigger N + 2. With the defaults the slot is free 7.37 ms before it is
       reused, and the specification bounds the deadline registers.
     - Built in the upgrade image from release 2.0: the sequencer aborts
       sheet N at trigger N + 2 through the compute-deadline path.
       ``seq_slot_reuse_abort`` (sched-test) passes on 8a938fe and fails on
       the sequencer of 4081f2c. The top-level test is listed in the test
       plan. The golden image (release 1.0) does not have the abort.
   * - S3
     - A sys_clk reset alone flushes the result FIFO, and the records in it
       are neither sent nor written to the ring.
     - low
     - None. The loss is bounded by the FIFO depth, and the host sees it
       from the job numbers and the end-of-sheet counts. Keeping the records
       would need a FIFO that survives the reset of its read side.
     - Superseded by S6, which reports the loss in the end-of-sheet record.
       ``top_r7_sys_reset_results`` passes.
   * - S4
     - With the assumed SDRAM and device figures the read capture window at
       the FPGA pins is only 2.0 ns wide, and the chosen phase of 2.5 ns
       leaves 0.3 to 0.4 ns on each side.
     - medium
     - None yet, because the figures are assumed. If the data sheet figures
       close the window, the read capture moves to PLL A's free CLKOS3 at its
       own phase.
     - I/O timing budget, to be redone with data sheet figures
   * - S5
     - ``ecppll`` cannot produce PLL A with all three outputs exact. It fixes
       a 625 MHz VCO from the first output and gives 52.08 MHz for ctrl_clk.
     - low
     - PLL A is set by hand at a 750 MHz VCO, and nextpnr's derived
       constraints confirm the four frequencies.
     - PLL check run in the clock and reset note
   * - S6
     - A sys_clk reset while sheet N's end-of-sheet record is in the result
       FIFO loses it. The bridge keeps sheet N open and packs the records of
       sheet N + 1 into N's ring entry, and if no sheet follows, N's entry
       answers NOT_ENDED until it is reused. A reset while N's sealed end
       packet waits for its ring write has the same effect.
     - high
     - Sealed packets are kept through the reset. Every record word crosses
       with a two-bit sheet tag, and the bridge closes an open sheet with an
       end-of-sheet record of its own (REBUILT) when the tag changes or the
       scheduler has been idle for 1 ms. Word 4 of every end-of-sheet record
       counts the sheet's lost records, which also reports the loss of S3,
       and RESULTS_LOST sums them.
     - ``top_r7_sys_reset_results`` (lost count and RESULTS_LOST) passes on
       4a05b15. The rebuilt end-of-sheet record has the model tests of lost
       records in ``test_host_protocol.py`` and two top-level tests,
       ``top_r7_rebuilt_end_record`` (the record lost after its last write)
       and ``top_r7_cut_end_record`` (a reset in the middle of its writes,
       passing since e23836e drops the rest of a cut record), both in CI.
   * - S7
     - Sheet 3's first record claims ring entry 0 while the 2 ms repeat of
       sheet 0's end packet from that entry is chosen or waits for the
       transmitter. The repeat's header follows the entry's table, which
       the claim resets, and its records come from the bridge's copy of the
       entry's latest packet, which sheet 3 overwrites. The host gets a
       REPEAT end packet of sheet 3, which has not ended, naming 32 records
       at packet 255 (sheet 0's records and stale ones), or one whose record
       count does not match its length. A repeat already due when the claim
       comes goes out later for the new sheet in the same way.
     - high
     - Every claim waits from the cycle after a repeat is chosen until its
       frame has left. A claim that gets in before that wait drops the
       chosen repeat, and a claim clears its entry's due repeat.
     - ``top_s7_claim_during_repeat`` (in CI) aims the claim 2.5 us after
       the choice, behind a MEM_READ response, and the eth-test case ``new
       sheet claims an entry while its old end packet is repeated`` offers
       it at 16 offsets around the choice. Both fail on the bridge of
       aca65eb and pass on 7543b8e.

Review of the curvature upgrade
-------------------------------

The plan for release 2.0 was read against the requirements and the shipped
1.0 design in the same way, with the five cases below. Each changed the plan
before the formats were fixed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - The 1.0 golden image writes a fresh trial mark before every start of
       the upgrade, but the plan asked for one confirmation per new upgrade.
       After the next power cycle an unconfirmed boot falls back at 30 s, and
       the board stays in the golden image and returns uncurved records for
       curved templates.
     - high
     - The upgrade needs a host confirmation within 30 s on every boot, as
       the boot sequence of the specification says, and the upgrade keeps the
       1.0 boot record format, flash map and updater.
     - ``top_c1_confirm_every_boot`` (flash-test, in CI) runs the flash
       logic of f7bffcd, taken from git at build time, with the tree's
       upgrade unit: three power-ups confirmed and the upgrade kept past
       30 s, then an unconfirmed boot that falls back and stays in the
       golden image. It passes on 83532c5 and fails when the upgrade
       confirms only entry 0. The four 1.0 boot tests run on a bench built
       from the RTL of f7bffcd.
   * - C2
     - With the level shift applied to K, a K that bends a 40-pixel G0 list by
       8 pixels (54,627) becomes 218,508 at G2, which wraps in 18 bits to
       -43,636, so the G2 step applies -0.59 instead of +2.93 pixels with
       status OK. At the field's own bound (-131,072) the G1 and G2 values
       wrap to 0.
     - high
     - The shift by the level is applied to the 34-bit product K tx^2, never
       to K, and the limit is stated on the bow over a list.
     - ``test_curvature.py`` (K at both ends of its field at every level,
       the C2 case itself), the engine's ``curve_bounds`` vectors and the
       curvature proof ``curve.sby`` (engine-test, which fails on the shift
       applied to K), and ``top_curved_max_bow`` (the largest allowed bow
       at G2, K at both ends), all in CI and passing on the 2.0 tree.
   * - C3
     - An 8-pixel span adds 8 rows, so a typical 48 x 60 G0 tile becomes 68
       rows and ends with TILE_TOO_LARGE on 2.0 though it ran on 1.0. Eight
       more rows on every G0 tile of the one-sided case bring channel A to
       77.5% of the bus against the 70% budget.
     - medium
     - The host removes the term's shift and shear into C10 and A10, and the
       bow is bounded at 2 G0 pixels, at most 3 added rows (about 74%
       one-sided). A template of fewer than 61 rows fits curved.
     - ``top_curved_tile_too_large`` (G0 tiles of 63, 65 and 63 rows, in
       CI) passes. The full sheet and the rate runs with the largest
       allowed bow on every template (``make top-full-curved``, ``make
       top-rates-curved``) pass in the release run of 9a5c35e: every record
       bit-exact, every sheet's last record at most 13.971 ms after its
       last line, channel A at most 72.5% of its bus one-sided (72.0%
       flat), record *Release 2.0*. The bow adds one or two G0 rows, not
       three, so the plan's 74% is not reached.
   * - C4
     - The 1.0 scheduler writes a slot's descriptor words only when it
       fetches a descriptor. A region job after a curved search, or a search
       in a closed half, keeps the previous job's word 11, so region sums
       carry the term and CURVED follows the wrong template.
     - medium
     - K is zero for region operations and for every job whose descriptor
       was not fetched, and CURVED is set only on a search that evaluated at
       least one position.
     - ``top_curved_search`` (a region job right after a curved search) and
       ``top_curved_closed_half`` (a curved search followed by a search in
       a closed half), in CI and passing; the scheduler's curved cases in
       sched-test.
   * - C5
     - The 1.0 release record gives no bitstream hash and bitstreams are not
       committed, so a rebuild of the golden image cannot be compared, and a
       check that cannot run fails.
     - low
     - Every image from 2.0 on is recorded with its sha256 and tool versions
       (``scripts/image_record.py``), and ``make golden`` rebuilds f7bffcd,
       seed 3, and compares its hash with an earlier build of the same commit
       and tools.
     - ``make golden`` on this machine gave sha256
       d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45
       for f7bffcd, seed 3, with Yosys 0.69 and nextpnr-ecp5 0.11.1, the
       hash of the earlier build of 3d9d561. The release run of 9a5c35e
       rebuilt it with the same hash and records it beside the upgrade
       image's (seed 3, sha256
       4505638f2c8290ec87439322b0241623422b319e6e0f1719bd1a5bce24650e22)
       and the tool versions, record *Release 2.0*.

Review of the first maintenance release
---------------------------------------

The plan for release 2.1 was read against the requirements and the shipped
2.0 design in the same way. The reading found no high-severity fault and
the three cases below, each of which changed the plan before the RTL. The
tests named fail on the RTL of 9a5c35e and pass on the 2.1 tree, as the
test plan records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The host writes FRAME_HEIGHT = 600 at 10 ms into sheet N (1,000
       lines), which goes into use at trigger N + 1. An engine_clk reset at
       25 ms restarts sheet N, and the scheduler takes the size from a copy
       that follows the registers while a sheet is acquired, so sheet N is
       clipped at 600 lines and its lower jobs fail. The opposite change
       reads lines of an older sheet and reports OK.
     - medium
     - The size in use is copied into the sheet at its opening trigger and
       travels with it. The sequencer passes it to the scheduler with every
       start and restart (a held start field), and the receivers and
       builders keep each frame's size from its first line.
     - ``top_size_restart_smaller`` and ``top_size_restart_larger`` (a size
       write, then an engine_clk reset that restarts the sheet after the
       next trigger, records against the model), ``top_size_shadow``,
       ``top_size_in_flight`` and ``seq_size_with_sheet``, in CI. On
       9a5c35e the restart tests fail with 21 and 18 wrong record words.
   * - M2
     - With COMPUTE_DEADLINE = 1,200,000 (24 ms), sheet N can start jobs
       until the slot-reuse abort at trigger N + 2 (40 ms). A host that
       writes sheet N + 2's table into buffer N mod 2 at 37 ms has jobs of
       N run on N + 2's records and end OK under sheet N.
     - low
     - The host writes sheet N + 2's table after sheet N's end-of-sheet
       record. The bridge refuses a MEM_WRITE into the buffer of a sheet
       handed off and not ended with TABLE_LIVE, writes nothing and counts
       it in TABLE_REFUSALS. The two-buffer layout stays.
     - ``top_table_live`` (a large compute deadline, a write into the live
       buffer refused, counted and read back unchanged, the sheet's records
       against the model, a write after the end record accepted) and the
       eth unit test of the refusal, in CI. On 9a5c35e the write is
       answered OK and changes the running sheet's records.
   * - M3
     - The issuer's context turn bit flips on every pick and is shared by
       all engines. With engines 0 and 1 each running two searches, picks
       go 0, 1, 0, 1 and each engine meets the same turn value every time,
       so engine 0's context 1 gets no operation until context 0 has issued
       its whole step (81 operations, about 3,900 cycles).
     - low
     - The issuer picks round-robin from the engine after the last one
       picked, and each engine keeps its own turn bit, flipped when that
       engine is picked. The specification bounds an engine's wait at 40
       engine_clk cycles and a context's at 84.
     - ``sched_fair_two``, ``sched_fair_eight``, ``top_fair_two`` and
       ``top_fair_eight`` record each engine's and context's longest wait
       against the bound (longest seen 39 and 82 cycles), in CI. On 9a5c35e
       engine 7 waited 5,842 cycles through 1,167 other picks in
       ``sched_fair_eight``. ``top_s7_claim_during_repeat`` lands its aim
       again.
