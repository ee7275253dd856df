# Line coverage of the CI top-level tests

The release run on f7bffcd (record *Release 1.0*) gives 96.1% (4,690 of
4,882 lines) over the 39 top-level CI tests, every one of which passed in
the coverage build. Its never-reached lines are named in the section
*Release run on f7bffcd* at the end. The sections before it describe the
run on a0c61bd.

The RTL's line coverage over the 27 top-level CI tests was 95.8% (4,387 of
4,579 lines) on commit a0c61bd, above the 90% needed at release. The only
earlier run gave 89.8% over six tests. Since then the boot tests have been
added, which drive the flash unit from the whole image, and the reset,
review, rate and PHY management tests.

## Run

The run used a clean export of a0c61bd (`git archive`) and the commands of
`make top-coverage`: the Verilator build with `--coverage-line` (two
compile jobs, 370 s), every test of `TOP_CI_TESTS` with `+verilator+coverage+file`,
`verilator_coverage --write-info` over the 27 data files, and
`tests/top/coverage_share.py coverage.info rtl 90`. The target runs the
tests one after another. We ran them two or three at a time, with the same
command line each, because the sum of the test times was 3,108 s (about 52
minutes) under a load average of 17 to 20. That sum is the target's own run
time at that load, plus the build.

    RTL line coverage: 95.8% (4387 of 4579 lines)

All 27 tests passed in the coverage build, `top_global_reset` included.
`top_r10_region` took 882 s and `top_r9_late_ack` 762 s. Every other test
took 23 to 122 s.

Verilator counts lines of procedural code only. Files with instances and
continuous assignments alone (`eth_bridge.sv`, `sdram_channel.sv`,
`sdram_io_cells.sv`, `cam_phy.sv`, `engine_mult.sv`, `sched_mult.sv` and the
three packages) have no coverage points and are not in the share.

## By file

| File | Covered | Share |
|---|---|---|
| camera/cam_link_rx.sv | 279 of 325 | 85.8% |
| flash/boot_watchdog.sv | 43 of 53 | 81.1% |
| eth/eth_core.sv | 67 of 78 | 85.9% |
| top/regbank.sv | 65 of 74 | 87.8% |
| eth/mac_rx.sv | 64 of 70 | 91.4% |
| top/sheet_sequencer.sv | 129 of 140 | 92.1% |
| flash/flash_unit.sv | 331 of 356 | 93.0% |
| eth/host_protocol.sv | 291 of 312 | 93.3% |
| pyramid/pyramid_builder.sv | 315 of 326 | 96.6% |
| eth/eth_results.sv | 300 of 309 | 97.1% |
| eth/eth_tx.sv | 152 of 156 | 97.4% |
| sched/search_scheduler.sv | 820 of 838 | 97.9% |
| other 25 files | 1,531 of 1,542 | 99.3% |

`mdio_master.sv` (41 lines), `qspi_master.sv` (98 lines) and `sdram_ctrl.sv`
(206 lines) are covered in full.

## Uncovered blocks

Line numbers are those of a0c61bd.

- `cam_link_rx.sv` (46 lines): the retraining sweep after a retrain
  request (158 to 162, 221 to 240), the lane lock with the pattern at the
  other bit offset (290 to 299), a sync loss by count (434, 444 to 447), and
  a full line buffer with its overflow flag (459 to 470, 490, 525).
- `boot_watchdog.sv` (10 lines): the upgrade's watchdog stop (75 to 85). The
  testbench runs the golden image only.
- `flash_unit.sv` (25 lines): a flash that stays busy past the poll limit,
  a write enable that does not latch and the handling of both, a reload
  command, a verify of an invalid record, a confirmation with no log entry,
  and failed read-back checks of the confirmation and the mark.
- `host_protocol.sv` (21 lines): no request was dropped in any test, for
  a short payload, a bad magic or a sequence number that is neither the
  next nor the last (350 to 362 and the DROP state, 550 to 557), and none
  was refused for its opcode, length or address (372 to 380).
- `eth_core.sv` and `mac_rx.sv` (17 lines): ARP and ICMP echo through the
  whole image, and frames dropped when too long or when the receive FIFO is
  full.
- `regbank.sv` (9 lines): the upper MAC address word at 0x0500 and the frame
  counters at 0x0510 to 0x051C read by index.
- `sheet_sequencer.sv` (11 lines): a press while a half is still open (a
  trigger overrun), a sheet aborted at its compute deadline, an engine_clk
  reset that ends after that deadline, and a gate deadline passed before
  the end packet.
- `search_scheduler.sv` and `flufftail_top.sv` (22 lines): ABORTED and
  TILE_TOO_LARGE records and their counters, the abort paths, and the
  NO_CANDIDATE status of an empty tile (1402).
- `pyramid_builder.sv`, `eth_results.sv`, `eth_tx.sv`, `tile_dist.sv` and
  `bad_line_map.sv` (26 lines): a frame closed before its last line, a
  result word of another sheet, a cancel in the tile distribution, and a
  bad-line queue overflow.
- Seven of the lines above are `default` arms of state machines
  (`cam_link_rx.sv` 250 and 518, `search_scheduler.sv` 412, 578 and 1656,
  `eth_tx.sv` 244, `eth_results.sv` 453). We did not check whether each
  `case` names every state, so some may be reachable from an illegal state
  only.

## What would raise it

- Host protocol requests with a bad magic, a short payload, an unknown
  opcode, a bad length and an address outside the map, and one ARP request
  and one ping, through the host agent (about 40 lines in the bridge).
- A camera scenario with a retrain request through the registers, a sync
  loss by count and a line buffer held full (about 40 lines).
- A register test that writes and reads every register of the map, which is
  `top_register_map` in the test plan (not built yet).
- A scheduler job with a tile too large, a job on an empty tile, and a
  sheet aborted at its compute deadline with jobs queued, which also
  covers the sequencer's abort and late-gate paths.
- Flash model faults (a busy flag that never clears, a program that does
  not take) in the boot tests.

## Not checked

- The coverage build is not run in CI, and no later commit has been
  measured. The test list and the RTL changed after a0c61bd.
- Line coverage says that a line ran, not that a test checked its effect.
  The planted-fault table (runs/mutants.md) is the check of the latter, and
  only at unit level.

## Release run on f7bffcd

The line coverage of the release run on f7bffcd (`make top-coverage`) counts 4,690 of 4,882 RTL lines as reached, which is 96.1%. That target builds `tb_top` with Verilator line coverage and runs the 39 tests of `TOP_CI_TESTS`, so `top-full` and `top-rates` do not count toward it. We read every range in the "Lines never reached" list of the share file against `rtl/` (the tree has no difference from f7bffcd under `rtl/`). Where a reason was needed we also read the testbench (`tests/top/`), the pin models (`sim/`) and the vector generator (`model/tbvec.py`, `model/link.py`). No simulation was run for this note. The coverage build's log shows all 39 tests passing. We also did not check whether the unit testbenches under `tests/` reach these lines.

Verilator records a branch's count on the line of its `if`, `else if` or case item. A listed `if` line therefore means that its branch was never taken, even though its condition was evaluated.

| File | Lines | What they do | Why not reached |
|---|---|---|---|
| rtl/camera/cam_link_rx.sv | 158-162 | Training wait: after 512 words with no 64-word idle run, a lane that showed no idle is moved on by 40 taps | A lane fails to show idle only when it samples inside a transition band. No top test sets the camera model's `jitter_ns`, so its edges are clean at every tap |
| rtl/camera/cam_link_rx.sv | 221-225 | Training: an eye narrower than 16 taps on either lane sends the sweep back to wait for the next gap | Needs a frame or jitter inside the 128-tap sweep. The camera model runs without jitter, and a sweep starts only after 64 idle words on both lanes, that is, between frames. The testbench waits for training before its first press. Why the global reset tests never meet a frame during their new sweep is not evident |
| rtl/camera/cam_link_rx.sv | 234-240 | Training: retrain after a sync loss | Follows from 444-447 |
| rtl/camera/cam_link_rx.sv | 250-251 | Training state default | Unreachable. 6 of the 8 encodings are named |
| rtl/camera/cam_link_rx.sv | 290-292 | Word alignment: lock when lane 0's sync word ended one word before lane 1's | Needs lane skew across a word boundary. No top test sets the camera model's `skew_bits`, so both lanes match in the same word |
| rtl/camera/cam_link_rx.sv | 294-295 | Word alignment: the same with lane 1 one word ahead | As 290-292 |
| rtl/camera/cam_link_rx.sv | 299 | Word alignment: a lock is refused when the lanes are more than 3 bits apart | As 290-292 |
| rtl/camera/cam_link_rx.sv | 434 | Line packets: a sync word inside a header restarts the packet and counts a dropped line | Needs a sync word within the 8 header bytes. No test stream holds one (r3 corrupts a sync word, which only causes that line to be missed) |
| rtl/camera/cam_link_rx.sv | 444-447 | Line packets: 4,096 non-idle bytes without a sync word drop the lock and count a sync loss | No CI stream has that many bytes without a sync word. A short-frame line packet is 144 bytes |
| rtl/camera/cam_link_rx.sv | 463-470 | Line packets: a header whose width field differs from FRAME_WIDTH writes a header-only FIFO entry with the width verdict, and the line is discarded | `model/link.py` has a `wrong_width` fault, but no scenario in `model/tbvec.py` uses it |
| rtl/camera/cam_link_rx.sv | 518-519 | Packet state default | Unreachable. 5 of the 8 encodings are named |
| rtl/engine/warp_engine.sv | 454-455 | Saturation of a negative gain and offset result to 0 | Every CI descriptor and region job uses unity gain (256) and zero offset, so the result always equals the interpolated pixel |
| rtl/engine/warp_engine.sv | 457 | Saturation of a result above 255 | As 454-455 |
| rtl/eth/eth_core.sv | 284-286 | An ARP request is taken: the reply is made pending and the requester's addresses are kept | No top test sends an ARP request. `arp_request` in `sim/rgmii_host.sv` is never called |
| rtl/eth/eth_core.sv | 295 | Transmit arbiter grants the ARP reply | As 284-286 |
| rtl/eth/eth_core.sv | 334-340 | Transmit mux fields for an ICMP echo reply | No top test sends an echo request. `echo_request` in `sim/rgmii_host.sv` is never called |
| rtl/eth/eth_results.sv | 432 | Drain: a packet that does not fit its 4,096-record ring entry skips the ring write | Needs a sheet whose records overrun its ring entry. The CI scenarios have at most seven jobs a sheet |
| rtl/eth/eth_results.sv | 489-490 | Repeat abandoned because a claim cleared the entry's ended bit in the settle cycles, before the repeat raised `packet_send` | Needs a claim in that two-cycle window. `top_s7_claim_during_repeat` offers its claim about 2.5 us after the repeat is chosen, while the repeat waits for the transmitter |
| rtl/eth/eth_results.sv | 500 | Drain state default | Unreachable. 12 of the 16 encodings are named |
| rtl/eth/eth_results.sv | 706-707 | Lookup answers NO_SHEET for a sheet that the ring entry does not hold | The host model acknowledges and asks again only for sheets that it has received |
| rtl/eth/eth_results.sv | 710-712 | Lookup of a full 32-record packet that is not the sheet's end packet, which also locks the entry | Needs a sheet of more than 32 records. The CI scenarios have at most seven jobs a sheet, and the rate runs that resend full packets are outside CI |
| rtl/eth/eth_results.sv | 722-723 | Lookup answers BAD_ADDRESS for a packet past the written records, or NOT_ENDED for a sheet that has not ended | The host model asks again only for packets up to the end packet that it has received |
| rtl/eth/eth_rx_frame.sv | 274-275 | ARP sender and target protocol addresses are captured | No ARP frame is received (see eth_core 284-286) |
| rtl/eth/eth_tx.sv | 103-105 | ICMP echo reply header bytes | No echo reply is sent (see eth_core 334-340) |
| rtl/eth/eth_tx.sv | 244 | Transmit state default | Unreachable. 5 of the 8 encodings are named |
| rtl/eth/host_protocol.sv | 371-376 | A request shorter than the header or with a wrong magic is dropped. A request with session 0 or a session other than the open one is refused | No test sends a malformed request or a request outside its open session |
| rtl/eth/host_protocol.sv | 382-383 | A request whose sequence number is neither the next one nor a replay of the last one is dropped | No test sends a stale or out-of-order sequence number |
| rtl/eth/host_protocol.sv | 393-398 | BAD_OPCODE and BAD_LENGTH responses | No test sends an unknown opcode or a bad length |
| rtl/eth/host_protocol.sv | 400-401 | BAD_ADDRESS response | No test sends an address out of range |
| rtl/eth/host_protocol.sv | 563 | WAIT_RESET: the parser stalls after a deferred RESET_CTRL write with bit 2 set, until the sys_clk reset arrives | `top_r8_lost_reset_response` makes this write, but by cycle count the state cannot be entered at 50 and 125 MHz (see below) |
| rtl/eth/host_protocol.sv | 565-567 | DROP state: release the request and return to IDLE | Follows from 371-372 and 382-383 |
| rtl/eth/host_protocol.sv | 570 | Parser state default | Unreachable. 22 of the 32 encodings are named |
| rtl/eth/mac_rx.sv | 80-81 | The receive FIFO refuses a byte, so the rest of the frame is dropped and the overflow flag is set | The host model never fills the receive FIFO. `top_regs_fields` forces `rx_overflow_seen` instead |
| rtl/eth/mac_rx.sv | 100-101 | A preamble byte other than 55 or D5, or `rx_er`, sends the frame to DISCARD | The host model always sends a clean preamble |
| rtl/eth/mac_rx.sv | 127 | DISCARD waits for the end of the frame | Follows from 100-101 |
| rtl/eth/mac_rx.sv | 129 | Receive state default | Unreachable. All four encodings are named |
| rtl/flash/boot_watchdog.sv | 75-82 | Confirmation watchdog countdown: stop on confirmation, millisecond count, expiry | Dead in the golden image. `counting` is set only when IMAGE = 1, and the testbench builds the golden image |
| rtl/flash/boot_watchdog.sv | 84-85 | Millisecond prescaler | As 75-82 |
| rtl/flash/flash_unit.sv | 473-475 | A reload request from BOOT_CTRL bit 1 | Dead in the golden image. `reload_write` needs IMAGE = 1 |
| rtl/flash/flash_unit.sv | 496-498 | The flash is still busy after POLL_LIMIT (3 s) before an access, so the access fails | Needs a flash that is busy for 3 s. The flash model's program and erase times are a thousandth of the assumed figures |
| rtl/flash/flash_unit.sv | 500 | The flash is busy when an access starts, so the status is polled again | Every access waits in S_SETTLE_WAIT for its own program or erase to end. Only an operation left running by the previous configuration would be seen here |
| rtl/flash/flash_unit.sv | 514-516 | The write enable latch is not set after WREN, so the access fails | The flash model always sets the latch |
| rtl/flash/flash_unit.sv | 547-548 | A program or erase is still busy after POLL_LIMIT, so the access fails | As 496-498 |
| rtl/flash/flash_unit.sv | 560-564 | A failed access ends the job and sets FLASH_ERROR or the confirmation failure | Follows from 496-498, 514-516 and 547-548 |
| rtl/flash/flash_unit.sv | 594-596 | A verify of a slot whose header is invalid or whose length is out of range sets FLASH_ERROR | The boot tests verify only slots that have a valid header (one with a good CRC, one with a bad CRC) |
| rtl/flash/flash_unit.sv | 602-604 | A confirmation with no start mark in the trial log fails | Every confirmation in the boot tests follows a start mark |
| rtl/flash/flash_unit.sv | 637 | The read-back of a programmed confirmation byte is not 00 | The flash model stores every programmed byte |
| rtl/flash/flash_unit.sv | 651 | The read-back of a programmed start mark is not 00 | As 637 |
| rtl/pyramid/pyramid_builder.sv | 526 | A good line of a new frame arrives while the previous frame is open, so the previous frame is closed first | Needs a new frame before the last one has ended. A half closes when its frame completes, when its clock is lost or at the half deadline, and every test's press period is longer than the half deadline |
| rtl/pyramid/pyramid_builder.sv | 530-537 | A good line that cannot be placed (number already passed, beyond the frame height, or after the frame's last line) is read out without being written | No test stream sends such a line. The repeated line 14 of `top_bad_line_levels` has a bad CRC, so it takes the bad-line path |
| rtl/pyramid/pyramid_builder.sv | 563 | After that close, the new frame begins | Follows from 526 |
| rtl/pyramid/pyramid_builder.sv | 636 | An unplaced line ends without a write | Follows from 530-537 |
| rtl/sched/search_scheduler.sv | 95 | The abort request is latched while a sheet runs | The sequencer aborts only at the compute deadline (sheet_sequencer 253-255), and no CI sheet reaches it |
| rtl/sched/search_scheduler.sv | 439 | Job-walk state default | Unreachable. 7 of the 8 encodings are named |
| rtl/sched/search_scheduler.sv | 633 | Operation issuer state default | Unreachable. 5 of the 8 encodings are named |
| rtl/sched/search_scheduler.sv | 1363 | EV_ABORT event: a drained job ends ABORTED after an abort | Follows from 95 |
| rtl/sched/search_scheduler.sv | 1379-1384 | A job that starts after an abort ends ABORTED, and a malformed job ends BAD_JOB (unknown job type, descriptor or point list outside its area, level 3, or a zero region count) | No abort (see 95), and every CI job table is well formed |
| rtl/sched/search_scheduler.sv | 1484-1485 | A search window clipped to nothing ends NO_CANDIDATE | Needs a window that lies wholly outside its pyramid level. There is none in the CI job tables |
| rtl/sched/search_scheduler.sv | 1501-1502 | A tile wider than 128 or taller than 64 ends TILE_TOO_LARGE | No CI job needs a larger tile |
| rtl/sched/search_scheduler.sv | 1524 | Damage check moves on to the next 32-line word of the bad-line map | Needs a tile whose lines cross a 32-line boundary. Most CI frames are 32 lines high (128 x 32), and not evident for the 64-line frames of `top_r10_short_region` |
| rtl/sched/search_scheduler.sv | 1637-1639 | Abort seen at the end of a search step | Follows from 95 |
| rtl/sched/search_scheduler.sv | 1739 | Sequencer state default | Unreachable, unused encoding |
| rtl/sdram/sdram_arbiter.sv | 92 | The host wins by its share after waiting through 15 grants to other ports | Needs a host request held through 15 grants to other ports. Not evident why none is held that long |
| rtl/tiles/tile_dist.sv | 76 | Per-context cancel count | Dead in this image. `cancel_valid` is tied low in `flufftail_top` |
| rtl/top/bad_line_map.sv | 81 | A mark with the queue full sets the overflow flag | Needs 33 marks pending in one half. A short CI frame has only 32 lines to mark |
| rtl/top/flufftail_top.sv | 848 | RESULTS counter for ABORTED records | Follows from search_scheduler 95 |
| rtl/top/flufftail_top.sv | 852-854 | Counters for TILE_TOO_LARGE and BAD_JOB records, and the default for codes 6 to 15 | Follows from search_scheduler 1379-1384 and 1501-1502. The scheduler never writes codes 6 to 15 |
| rtl/top/flufftail_top.sv | 967-968 | LED blink divider wraps every 6,250,000 ctrl_clk cycles (125 ms) | Needs 125 ms after a control reset, which is longer than any CI test runs |
| rtl/top/regbank.sv | 82-85 | Writes of the MAC address, IP address and UDP port | No test writes them. The testbench uses the reset values |
| rtl/top/regbank.sv | 136-139 | Reads of the same registers | No test reads them |
| rtl/top/regbank.sv | 153 | Reads of ETH_STATUS words 0x514 to 0x520 | Only the status dump of a failing test reads them. 0x510 has its own case |
| rtl/top/sheet_sequencer.sv | 117-121 | A trigger while a half is still open closes it as incomplete or without a frame, and counts an overrun | Every test's press period is longer than the half deadline |
| rtl/top/sheet_sequencer.sv | 253-255 | A sheet that passes its compute deadline is aborted and counted | No CI sheet passes its compute deadline |
| rtl/top/sheet_sequencer.sv | 266 | An engine_clk reset after the compute deadline or after an abort drops the running sheet | `top_r7_engine_reset` resets within the deadline, so the sheet restarts (lines 263-264) |
| rtl/top/sheet_sequencer.sv | 272-273 | A sheet whose end packet has not left by the gate deadline is counted late | No CI sheet misses its gate |

### Notes

The unreached lines fall into four groups:
- Default branches of state machines. These cannot be reached because no unnamed encoding is ever loaded.
- Code that is dead in the image the testbench builds: the watchdog countdown and the reload request, which belong to the upgrade image only, and the cancel count of `tile_dist`.
- Error and limit paths that no CI stimulus drives. These are malformed host requests, camera width and sync faults, lane skew, flash time-outs and read-back failures, compute-deadline aborts, gate misses, trigger overruns, and overflows of the bad-line queue and the receive FIFO.
- ARP and ICMP, which have no top-level test at all.

WAIT_RESET (`host_protocol.sv` line 563) cannot be entered at the present clock rates. We worked this out by counting cycles in the code, not by simulation. Let edge N be the ctrl_clk edge at which `regbank` takes the RESET_CTRL write. The sys_clk reset then asserts asynchronously at edge N + 2, which is 40 ns later. The response must first cross `reg_cdc`'s two-flop synchronizer and then raise `resp_valid` before DEFER_WAIT can choose WAIT_RESET, and that choice lands more than 44 ns after edge N. The bridge is therefore already in reset whatever the phase of the two clocks. The stall that the state provides never acts, and no top-level test can cover it without a change to the clock ratio.

Two ARP branches count as reached in this run although no ARP frame enters or leaves the board: `eth_core.sv` lines 329-333 and `eth_tx.sv` lines 87-93. The `grant` register resets to GRANT_ARP, and `frame_kind` has no reset, so it starts at 0 (FRAME_ARP) in Verilator. Both combinational ARP branches therefore run before the first frame. Because of this, the coverage share of this run overstates ARP.

Commit f4ef3d7 removes the cause. The grant now resets to GRANT_RESPONSE, the default of the field mux, and frame kind 0 is FRAME_UDP. We checked it with an idle run of `eth_core` alone under Verilator line coverage (reset, then 100 us with no frame), outside the repository's targets. On the tree before the change the ARP arm of the mux counted 12,538 and the ARP header lines of `eth_tx` counted too. After it both are among the lines never reached. The UDP arm of the `eth_tx` header now runs from power-up in the same way, which overstates nothing here because every CI top-level test sends UDP. `make top-coverage` has not been run again since, so the figures above are those of f7bffcd.
