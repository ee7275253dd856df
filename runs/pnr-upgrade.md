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

The crossing check with the routed report, and all four seeds again on the
tree with the counter fix. A later tree is placed and routed before the
release.
