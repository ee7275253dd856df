# Upgrade image place and route: the curvature term on the 1.0 pins and clocks

The upgrade image of release 2.0 adds the curvature term to every engine
(`mult_curve`, the squarer and one more sy stage) and K, the level and the
CURVED bit to the scheduler. The first whole-image run of it was made on
698184f, the tree with the engine and scheduler changes merged and nothing
else of 2.0, with

    make synth                                           (IMAGE=upgrade, the default)
    make pnr SEED=n PNR_FLAGS=--timing-allow-fail        (seeds 3, 1, 2, 4 side by side)

on a machine shared with other runs (load 10 to 18 on 15 cores). The
allow-fail option only lets a failing seed write its reports; the release
runs without it. The LPF, the port list and the PLL settings are those of
f7bffcd (`make unchanged-constraints`, and `scripts/check_unchanged.py` on
both netlists: 42 ports and 2 PLLs, no difference).

## Run G: curvature term (698184f)

| Clock | Constraint (MHz) | Seed 3 (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 130.06 | 126.92 | 130.75 | 125.94 |
| engine_clk | 112.51 | 119.05 | 126.57 | 110.95 (fail) | 123.61 |
| ctrl_clk | 50.00 | 92.07 | 87.27 | 84.77 | 88.88 |
| eth_rx_clk | 125.00 | 183.62 | 194.78 | 185.39 | 195.31 |
| word_clk[0] | 100.00 | 153.09 | 148.94 | 143.53 | 146.37 |
| word_clk[1] | 100.00 | 145.75 | 151.35 | 139.57 | 135.28 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seeds 3 (the committed seed), 1 and 4 meet every clock with no hold
violation, and their bitstreams were packed. Seed 2 misses engine_clk by
0.12 ns. Every seed uses 49,413 TRELLIS_COMB, 48,701 TRELLIS_FF, 112
DP16KD and 103 MULT18X18D, against 47,688, 46,414, 112 and 95 in the
golden image. The release 1.0 upgrade image on seed 3 reached 130.74 and
118.40 MHz (record *Release 1.0*).

The worst engine_clk path on seeds 2 and 3 is the same, and it is not in
the new logic:

    result_fifo.wr_req_TRELLIS_FF_Q.Q               0.40
    result_fifo.wr_flush_LUT4_Z.F                   2.08
    result_fifo.wr_full_LUT4_C.F                    2.43
    (four more LUTs, (54,33) to (95,66))            8.39
    result_counts[0]_TRELLIS_FF_Q_161.CE            9.01   (seed 2, 7.54 ns routing)

The result counters of the scheduler status registers took their enable
from the result FIFO's write handshake, whose full and flush flags fanned out
to ten 32-bit counters spread over the die. The counters now count a
registered copy of the transfer (75ca7df). They lag the FIFO by one cycle,
which no register read can see.

On seed 3 the path profile (`scripts/path_profile.py` with a 1 ns margin,
its own 3% agreement check passing) gives each engine's worst engine_clk
slack as a capture unit:

| Engine | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| worst slack (ns) | 1.90 | 1.90 | 1.76 | 1.32 | 2.62 | 1.46 | 1.77 | 1.62 |

The floorplan check passes on seed 3: every engine's 11 multipliers and 10
block RAMs are in its region, which keeps 1,269 to 2,520 TRELLIS_COMB,
1,253 to 1,511 TRELLIS_FF and no multiplier free, and 42.4 to 66.7% of each
engine's cells are inside its region. The I/O check passes on seed 3
(every I/O register and clock, 59 taps on the RGMII receive pins, 2.500 ns
SDRAM pad clock lag). The crossing check with the routed report was not run
on this tree.

## Run H: the open items of 1.0 fixed (d0105f4)

d0105f4 adds to run G the counter fix, the asynchronous FIFO's new flush
handshake, the camera status fields, the frame size refusal, the sequencer
that keeps waiting sheets, the repeat order and protocol timing fix of the
bridge, and the SDRAM controller's registered bank flags.

| Clock | Constraint (MHz) | Seed 3 (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 123.85 (fail) | 121.60 (fail) | 131.51 | 131.18 |
| engine_clk | 112.51 | 120.83 | 113.48 | 118.92 | 113.39 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

Seeds 2 and 4 meet every clock; the committed seed 3 misses sys_clk by
0.07 ns and seed 1 by 0.22 ns. On seed 3 the worst path ends on the SDRAM
arbiter's host latency ages:

    g_channel[0].channel.arbiter.host_push_LUT4_Z_D_TRELLIS_FF_Q.Q    0.40
    g_channel[0].channel.arbiter.host_push_LUT4_Z.F                   1.06
    g_channel[0].channel.arbiter.host_push_LUT4_D_B_LUT4_C.F          6.66
    g_channel[0].channel.arbiter.host_age[0]_TRELLIS_FF_Q_3.LSR       8.07   (6.85 ns routing)

The holding register's valid formed the synchronous clear of the four
16-bit ages in one cycle. The push is now registered and the age starts at
one (13f4324), with an assertion that no first word moves before its age is
pushed. On seed 1 the worst path runs from the controller's run state
through the arbiter's write take to the address pad register (8 levels,
6.39 ns routing), which was not changed.

## Run I: the host latency ages registered (13f4324)

| Clock | Constraint (MHz) | Seed 3 (MHz) | Seed 1 (MHz) | Seed 2 (MHz) | Seed 4 (MHz) |
|---|---|---|---|---|---|
| sys_clk | 125.00 | 135.65 | 134.43 | 121.65 (fail) | 129.30 |
| engine_clk | 112.51 | 126.44 | 127.84 | 111.56 (fail) | 116.81 |
| ctrl_clk | 50.00 | 89.14 | 84.52 | 87.89 | 78.83 |
| eth_rx_clk | 125.00 | 190.40 | 216.45 | 193.42 | 178.32 |
| word_clk[0] | 100.00 | 132.80 | 141.36 | 133.82 | 138.12 |
| word_clk[1] | 100.00 | 139.65 | 142.25 | 134.70 | 133.28 |
| hold violations | 0 | 0 | 0 | 0 | 0 |

The committed seed 3 and seeds 1 and 4 meet every clock with no hold
violation, and their bitstreams were packed; seed 2 misses both. Every seed
uses 49,935 TRELLIS_COMB, 49,185 TRELLIS_FF, 112 DP16KD and 103 MULT18X18D. Seed 2's
worst sys_clk path runs from channel 0's controller through the arbiter's
write take and pop into the packer's ring write enable (6.93 ns routing),
and its worst engine_clk path from the bad-line map's read slot to its read
level register (7.67 ns routing). Neither was changed. Between runs G, H and
I the seeds that meet changed with small RTL changes, so sys_clk keeps little
margin in the whole image, mostly in routing.

Checks on seed 3 of run I, run by hand with the targets' own commands on the
routed files (the make targets would have synthesized the later tree again):

- floorplan: passes; every engine's 11 multipliers and 10 block RAMs in its
  region, which keeps 1,184 to 2,309 TRELLIS_COMB, 1,234 to 1,511 TRELLIS_FF
  and no multiplier free.
- I/O: passes (`every I/O cell and the pad clock phase as the I/O timing
  note assumes`).
- crossings with the routed report: `check_cdc: PASS`, 294 rows in
  doc/cdc.rst, the bad-line bitmap's routed bound 7.278 to 7.909 ns against
  16.0 ns.
- path profile: sys_clk agrees with nextpnr (135.65 MHz); engine_clk is
  rebuilt at 116.52 MHz against nextpnr's 126.44 MHz, so the profile fails
  its 3% agreement check there, as on the release 1.0 seed. Its per-engine
  worst engine_clk slack, which that disagreement makes pessimistic:

| Engine | 0 | 1 | 2 | 3 | 4 | 5 | 6 | 7 |
|---|---|---|---|---|---|---|---|---|
| worst slack (ns) | 1.53 | 1.55 | 1.53 | 1.29 | 2.30 | 1.92 | 1.94 | 1.70 |

The placement of seed 3 was drawn here as `upgrade-placement.png` (scripts/placement_png.py); it is replaced by `release-2.0-placement.png`, drawn from the release run of 9a5c35e, the same netlist and seed (record *Release 2.0*).

## Golden image

`make golden` (target of flow/flow.mk) rebuilt f7bffcd, seed 3, from a git
archive of that commit with its own flow in 38 min 39 s and wrote

    | sha256 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45 |
    | expected sha256 | d15f624993becae654f4cbf756f7f1b1179720fe0ab88a6da0910b4437c89e45, same |

with Yosys 0.69+post, nextpnr-ecp5 0.11.1 and ecppack 1.4-12-ge821bcb. A
build of the same commit in a git worktree gave the same hash, with
sys_clk 131.84 and engine_clk 120.92 MHz as in the release 1.0 record.

## Cost of the term

| Unit | TRELLIS_COMB | TRELLIS_FF | MULT18X18D | Run |
|---|---|---|---|---|
| engine, out of context | 2,323 to 2,516 (+193) | 2,644 to 2,897 (+253) | 10 to 11 | record *Engine out of context*, 2.0 section |
| scheduler, out of context | 8,225 to 8,306 (+81) | 7,756 to 7,987 (+231) | 15 | record *Scheduler out of context* |
| whole image | 47,688 to 49,413 (+1,725) | 46,414 to 48,701 (+2,287) | 95 to 103 | this run, against the golden image |

The whole-image difference also holds the scheduler's timing fixes and the
other changes between f7bffcd and 698184f. The plan's figure of about 300
LUTs per engine is an estimate, and the design was neither padded nor cut
to meet it.

## Not run

The allow-fail option was set on every run here, so none of them is a
sign-off run. The release run of 2.0 places and routes its own commit
without it.
