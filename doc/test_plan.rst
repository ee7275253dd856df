Test plan
=========

The image is checked at four levels. The bit-exact Python model in
``model/`` is the reference for every expected value. Unit testbenches check
one unit against vectors from the model, the top-level testbench runs the
whole image with models of the cameras, SDRAM, PHY and host, flash and press
trigger, and the flow runs check synthesis, placement, routing and packing.
``make test`` is the CI entry and should finish in about twenty minutes. The
full-length runs, the accuracy run and the Murphi models are separate make
targets run outside CI and needed for a release from a clean checkout.

Every test below has a state. "Exists" means that its testbench or script is
in the repository, and "not built yet" that it is only named here. A test
is called passing only in the results column, which names the run. A failing
test stays in the list as a known miss with its reason.

Model
-----

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``model_engine_widths``
     - The model's engine and score arithmetic stay inside the widths of the
       specification's tables at their extremes (gain 1,023, offset -256 and
       255, tiles of 255, 256-point lists, region jobs at the field limits).
     - not built yet
     -
   * - ``model_accuracy``
     - On synthetic sheets with known sub-pixel distortions, at least 98% of
       tie-points land within a quarter pixel, and the misses are listed.
       Release run outside CI.
     - not built yet
     -
   * - ``model_host_messages``
     - Murphi message model of the host protocol (``make model``): at-most-once
       execution, stored responses, result resend and acknowledgement, domain
       resets with the epoch, two host instances with session open. Checks
       ownership, data, order and deadlock.
     - being written
     - not run yet
   * - ``lpf_check``
     - ``tests/test_check_lpf.py``: every port has its ball, bank and I/O
       standard, the 13 faulty LPF cases each fail, and a nextpnr placement
       of a probe top matches the LPF.
     - exists
     - pass, see results

Unit tests
----------

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``tiles_async_fifo``
     - ``tests/tiles/tb_async_fifo.sv``: order and completeness through the
       asynchronous FIFO at unrelated clocks, and the flush handshake after a
       reset of either side alone and of both.
     - exists
     - pass, see results
   * - ``tiles_generation_drop``
     - Returns tagged with an old generation are dropped, and a flushed load
       is issued again (R7).
     - not built yet
     -
   * - ``sched_score_compare``
     - ``tests/sched/tb_score_compare.sv`` with vectors from
       ``tests/sched/compare_vectors.py``: the exact compare of
       ``cov_s |cov_s| var_b`` against ``cov_b |cov_b| var_s`` at the corners
       of the widths and at random, with eligibility and the first-best rule.
     - exists
     - pass, see results
   * - ``sched_tie_rule``
     - Equal scores keep the earlier position in scan order.
     - not built yet
     -
   * - ``sched_blanked_candidate``
     - A candidate with any blanked point never wins, even with a perfect
       score (case d).
     - not built yet
     -
   * - ``sched_no_candidate``
     - A step where every candidate has var = 0 or a blanked point ends the
       search with NO_CANDIDATE.
     - not built yet
     -
   * - ``sched_tile_clip``
     - Tiles clipped at the frame edge, TILE_TOO_LARGE above 128 x 64 and
       NO_CANDIDATE for an empty tile.
     - not built yet
     -
   * - ``seq_half_deadline``
     - Half deadlines from the trigger, frame binding by trigger, states 0 to
       3, a trigger overrun, and the compute and gate deadlines (case a).
     - not built yet
     -
   * - ``seq_slot_reuse_abort``
     - Jobs of sheet N still live at trigger N + 2 end ABORTED (S2).
     - not built yet
     -
   * - ``camera_sync_search``
     - Lock at every bit offset with lane skew of 0 to 3 bit times, and no
       false lock on idle.
     - not built yet
     -
   * - ``camera_crc_width``
     - CRC and width errors give a header-only line with the right verdict,
       and counters step.
     - not built yet
     -
   * - ``camera_clock_monitor``
     - No loss at 0, 50 and 100 ppm offsets or with drift, and a real loss
       declared within 2 us plus one sample (R5).
     - not built yet
     -
   * - ``camera_pixel_fifo_commit``
     - Whole-line commit, rewind of a cut line, header before pixels, and the
       stepping committed pointer (case c, S1).
     - not built yet
     -
   * - ``camera_training``
     - The tap sweep sets each lane within one tap of the eye centre of the
       link model.
     - not built yet
     -
   * - ``pyramid_rounding``
     - G1 and G2 bit-exact against the model.
     - not built yet
     -
   * - ``pyramid_line_placement``
     - Lines placed by number, missing and bad lines in the bad-line map,
       unpaired lines making G1 and G2 lines bad (R3).
     - not built yet
     -
   * - ``sdram_controller``
     - Against an SDR SDRAM model at CL 3: initialization, refresh interval,
       bank rotation, read data taken 4 cycles after READ.
     - not built yet
     -
   * - ``sdram_host_share``
     - The host port gets at least one burst in sixteen under full engine
       and pyramid load (R2).
     - not built yet
     -
   * - ``engine_bit_exact``
     - Random operations against the model, including extreme coefficients,
       gain, offset and saturation.
     - not built yet
     -
   * - ``engine_blanking``
     - Points whose neighbourhood leaves the tile take the blanking value and
       count as blanked.
     - not built yet
     -
   * - ``engine_accum_limits``
     - A region at the field limits (256 points, 255 x 255 translations, all
       pixels 255) gives the model's 48-bit sums (R10).
     - not built yet
     -
   * - ``engine_contexts``
     - Operations of both contexts back to back without a bubble.
     - not built yet
     -
   * - ``eth_rgmii_loopback``
     - Frames through the RGMII model in both directions, FCS and counters.
     - not built yet
     -
   * - ``eth_arp_icmp``
     - ARP replies and ICMP echo at the configured addresses, and an address
       change taking effect after its response.
     - not built yet
     -
   * - ``eth_replay``
     - Repeated requests answered from the stored response, older ones
       dropped, epoch in every response (R8).
     - not built yet
     -
   * - ``eth_session_open``
     - A new session is accepted without a board reset (case e).
     - not built yet
     -
   * - ``flash_updater_refusal``
     - Erase and program refused in the golden range and on the verified
       word, commands refused while busy, verify programs the verified word
       only on a CRC match.
     - not built yet
     -

Top-level tests
---------------

These run the whole image in Verilator on short frames in CI, with stalls,
errors, resets and drifting clocks, and check every result record against
the model. The full-length ones are marked.

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Test
     - What it checks
     - State
     - Result
   * - ``top_smoke``
     - A few sheets with searches and regions, results against the model.
       Also run on the synthesized netlist at a release.
     - not built yet
     -
   * - ``top_xprop_reset``
     - Short four-state run in Icarus: no unknown value on any control output
       after reset.
     - not built yet
     -
   * - ``top_register_map``
     - Reset value and access type of every register, unmapped addresses.
     - not built yet
     -
   * - ``top_concurrent``
     - The outcomes listed under concurrent requests in the ports and
       registers note.
     - not built yet
     -
   * - ``top_reset_cam_a``, ``top_reset_cam_b``, ``top_reset_sys``,
       ``top_reset_engine``
     - Each domain reset alone in mid-traffic, then an access in the first
       cycle its port shows ready. Later sheets bit-exact. ``top_reset_sys``
       also checks that lost result records show in the end-of-sheet counts
       (S3).
     - not built yet
     -
   * - ``top_full_rate``
     - Full length: full frames at full rates, 900 searches and the region
       statistics finish within 16 ms of the last line.
     - not built yet
     -
   * - ``top_r1_one_sided``
     - Full length: every search and region on camera A's half, all jobs
       end within 16 ms (R1).
     - not built yet
     -
   * - ``top_r2_host_latency``
     - Full length: per-port window words and worst host latency reported
       from the registers (R2).
     - not built yet
     -
   * - ``top_r3_sync_crc``
     - A corrupted sync word and a CRC error mid-frame. Lines placed by
       number, DAMAGED where the model says so (R3).
     - not built yet
     -
   * - ``top_r4_lost_last_line``
     - The last line is lost, the half closes at the deadline with state 3
       (R4).
     - not built yet
     -
   * - ``top_r4_gap_clock_loss``
     - A clock loss between frames is charged to no sheet (R4).
     - not built yet
     -
   * - ``top_r4_midframe_relock``
     - A clock loss mid-frame gives state 1, and the link relocks by the next
       sheet (R4).
     - not built yet
     -
   * - ``top_r5_clock_drift``
     - Camera clocks at 0, 50 and 100 ppm and drifting, no loss event (R5).
     - not built yet
     -
   * - ``top_r6_camera_reset_midframe``
     - Camera reset alone mid-frame with the FIFO part full, next frame
       bit-exact (R6).
     - not built yet
     -
   * - ``top_r7_engine_reset_load``
     - engine_clk reset alone during a tile load, later jobs bit-exact (R7).
     - not built yet
     -
   * - ``top_r7_sys_reset_pending``
     - sys_clk reset alone with loads pending, later jobs bit-exact (R7).
     - not built yet
     -
   * - ``top_r8_lost_reset_response``
     - The response to a domain reset request is lost and the host retries,
       executed once (R8).
     - not built yet
     -
   * - ``top_r9_late_ack``
     - Late acknowledgements and dropped result packets, every result
       recovered from the ring and no engine stall (R9).
     - not built yet
     -
   * - ``top_r10_region_max``
     - The largest region with every pixel at 255 (R10).
     - not built yet
     -
   * - ``top_r11_boot_interrupted``
     - Boot model: power fails during programming, ends in golden (R11).
     - not built yet
     -
   * - ``top_r11_boot_bad_crc``
     - Boot model: a slot with a bad CRC is never verified, ends in golden
       (R11).
     - not built yet
     -
   * - ``top_r11_boot_no_confirm``
     - Boot model: an upgrade that never confirms, and one whose PLL never
       locks, end in golden (R11).
     - not built yet
     -
   * - ``top_r12_slow_host``
     - Boot model: confirmed upgrade, power cycle, host silent for 60 s. The
       board ends in golden with the slot intact and verified, and re-arming
       brings the upgrade back (R12).
     - not built yet
     -
   * - ``top_a_half_without_sof``
     - One camera sends no frame. Its half closes at the half deadline with
       state 2 and the sheet's results still arrive before the gate (case a).
     - not built yet
     -
   * - ``top_b_trial_mark_boots``
     - Confirmed boots across power cycles keep the upgrade, and a later boot
       that hangs falls back and stays in golden (case b).
     - not built yet
     -
   * - ``top_c_clock_loss_midline``
     - The camera clock stops mid-line. The cut line never reaches the
       builder, and the half closes with state 1 (case c).
     - not built yet
     -
   * - ``top_d_blanked_candidate``
     - A template placed so that the false perfect score exists. The search
       does not pick it (case d).
     - not built yet
     -
   * - ``top_e_host_restart``
     - The host restarts, opens a session and resumes without a board reset
       (case e).
     - not built yet
     -

Flow runs
---------

.. list-table::
   :header-rows: 1
   :widths: 24 46 14 16

   * - Run
     - What it checks
     - State
     - Result
   * - ``lint``
     - Verilator ``-Wall``, Yosys ``read_slang`` and ``iverilog -g2012``
       accept every RTL file.
     - exists (Verilator part)
     - not run for this note
   * - ``synth``, ``pack``
     - The whole design synthesizes with ``synth_ecp5`` and packs for the
       LFE5U-85F.
     - exists
     - not run for this note
   * - ``pnr_seeds``
     - Release: nextpnr meets every clock, hold too, on the committed seed
       and at least one of three others, all four reported.
     - not built yet
     -
   * - ``cdc_bounds``
     - Routed delays of every crossing within the bounds of the clock and
       reset note.
     - not built yet
     -
   * - ``upgrade_pnr``
     - Release: the image with the curvature term places and routes on the
       same LPF and meets every clock, and the golden range of the flash is
       untouched by its install.
     - not built yet
     -
   * - ``coverage``
     - Release: the top-level tests cover at least 90% of the RTL's lines.
     - not built yet
     -
   * - ``planted_bugs``
     - CI plants at least three bugs, one in constraints or flow settings,
       and fails unless each is caught.
     - not built yet
     -

Results
-------

Three of the existing tests were run while this plan was written, on the
working tree of that time. The other states above were not run for this note.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Test
     - Command
     - Result
   * - ``tiles_async_fifo``
     - ``iverilog -g2012 -s tb_async_fifo`` on ``rtl/common/sync_bits.sv``,
       ``rtl/common/async_fifo.sv`` and the testbench, then ``vvp -n``
     - pass, 0 errors in 3,674, 2,938 and 5,039 words read
   * - ``sched_score_compare``
     - ``python3 tests/sched/compare_vectors.py vec.txt``, then
       ``iverilog -g2012 -s tb_score_compare`` on ``rtl/sched/score_compare.sv``
       and the testbench, ``vvp -n +vectors=vec.txt``
     - pass, 4,323 vectors, 0 errors
   * - ``lpf_check``
     - ``python3 -m pytest -q tests/test_check_lpf.py``
     - pass, 24 tests in 22.6 s
