# First full place and route

The first place and route of the whole image, run to see where the device
stands, on seeds 1, 2 and 3 side by side with `--placer static`. The netlist
came from `make synth` on the tree of commit 6e2e0a8 with the flash read-data
declaration moved ahead of its use (committed right after), so the bridge and
the scheduler are those of that time. Timing failed, so the runs used
`--timing-allow-fail` to get the routed figures and a packed bitstream:

    make pnr SEED=1 PNR_FLAGS=--timing-allow-fail   # and SEED=2, SEED=3

Seed 1 took 16 minutes (SA placement 493 s, router 808 s) and seeds 2 and 3
about 20 and 24 minutes while running together. All three routed and packed.

| Clock | Constraint | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|
| engine_clk | 112.5 MHz | 94.49 (fail) | 94.22 (fail) | 90.60 (fail) |
| sys_clk | 125 MHz | 80.10 (fail) | 79.82 (fail) | 78.51 (fail) |
| eth_rxc | 125 MHz | 145.56 | 141.46 | 142.96 |
| word_clk[0] | 100 MHz | 119.09 | 128.68 | 128.16 |
| word_clk[1] | 100 MHz | 131.41 | 124.01 | 124.72 |
| ctrl_clk | 50 MHz | 96.96 | 93.13 | 93.11 |
| clk25 | 25 MHz | 201.13 | 176.49 | 232.45 |

nextpnr 0.11 reports no hold analysis, so hold was not checked.

| Resource | Used | Device | Plan |
|---|---|---|---|
| LUT4 (after packing) | 47,177 | 83,640 | about 50,700 |
| FF | 46,911 | 83,640 | |
| DP16KD | 108 | 208 | 142 |
| MULT18X18D | 95 | 156 | 96 |
| EHXPLLL | 2 | 4 | 2 |
| I/O | 148 | 365 | about 156 |

## Causes and fixes

sys_clk was limited by the bad-line bitmap (12.5 ns, seed 1):

    clk-to-q  4.10  4.10 Source bad_lines.g_half[1].local_words.0.0.DOA3
    ...
    setup     0.00 12.48 Source bad_lines.bad_count_TRELLIS_FF_Q_13.DI
    5.36 ns logic, 7.12 ns routing

The unregistered block RAM output went through the forwarding multiplexer, a
32-to-1 bit select and the count adder in one cycle. The fix registers the
RAM read, forwards three writes in flight instead of two, and counts a newly
marked line a cycle later (commit "Bad-line bitmap: register the RAM read").
The bitmap's testbench fails when the third forward is removed.

engine_clk was limited by the reset of the engine domain (10.6 ns, 9.1 ns of
it routing): one synchronizer flop fanned out to all eight engines, the
scheduler and the tile distribution, and the engines use it in logic as well
as on the flop resets. The fix gives every large unit its own registered copy
of its domain reset, kept apart from synthesis with the keep attribute (a
test netlist showed that without it Yosys merges the copies back into one).

Both fixes go into the next full run. The ctrl_clk path of seed 2 (register
bus address to read data, 10.7 ns) passes its 20 ns period and was left.
