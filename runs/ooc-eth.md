# Out-of-context timing of the Ethernet bridge

We time `eth_core` alone at 167 MHz, which is sys_clk (125 MHz) plus a third. `eth_core` is the whole bridge except the RGMII pin registers (`rgmii_rx`, `rgmii_tx`), because nextpnr in out-of-context mode refuses an ODDRX1F or IDDRX1F whose pin is not a top-level port. The pin registers are a matter for the I/O timing budget, not for this run.

The run is `make eth-ooc`, which calls `flow/ooc.sh eth_core 167 build/eth/ooc-seed$S $S -- <ETH_CORE_RTL>` for seeds 1 and 2 side by side. The script synthesizes with `synth_ecp5 -nowidelut` and places and routes on the LFE5U-85F, CABGA381, grade 8.

The script takes one frequency, and nextpnr applies it to every clock it finds. The receive clock `eth_rx_clk` (125 MHz from the PHY) is therefore held to 167 MHz as well, which is stricter than it needs. The two clocks are unrelated. nextpnr lists the paths between them (the Gray pointers and flush flags of the receive FIFO) as cross-domain paths but does not constrain them, and their skew bound from the clock and reset note is not checked by this run.

## Result

| Figure | Seed 1 | Seed 2 | Target |
|---|---|---|---|
| sys_clk Fmax after routing | 151.45 MHz | 155.69 MHz | 167 MHz, missed |
| eth_rx_clk Fmax after routing | 193.95 MHz | 210.26 MHz | 167 MHz, met |
| LUT4 before packing | 3,229 + 559 CCU2C + 54 TRELLIS_DPR16X4 | same | |
| TRELLIS_COMB after packing | 5,005 | 5,005 | about 4,500 |
| TRELLIS_FF | 3,364 | 3,364 | |
| DP16KD | 7 | 7 | 8 |

sys_clk misses 167 MHz on both seeds by 7 to 9%. It meets the 125 MHz of the device with 21% margin on the worse seed, but the third that we keep for routing inside the full image is not there. The LUT count is over the plan's allowance of about 4,500 by 11% after packing (5,005 TRELLIS_COMB). Counted before packing, with two LUTs per CCU2C, it is 4,347.

The block RAMs are the frame buffer of the receive path (two slots of 2,048 bytes, 2 DP16KD), the stored response payload (512 words, 1), the result packet buffers (three packets of 32 records, 2) and the end store that keeps each ring entry's last packet for the 2 ms repeats (2).

The worst sys_clk path on both seeds runs from the protocol's release of a received frame through the parser's slot table (distributed RAM) and the frame-kind decode into the protocol's state register:

```
Info:   clk-to-q  0.40  0.40 Source protocol.request_release_LUT4_B_1_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:    routing  1.35  1.75 Net protocol.request_release_LUT4_B_1_Z_LUT4_D_Z_TRELLIS_FF_DI_Q (60,43) -> (55,33)
Info:      logic  0.18  1.93 Source parser.slots.0.30$DPRAM_COMB3.F
Info:    routing  1.06  2.98 Net parser.slots.0.30_DO[0] (55,33) -> (55,43)
Info:      logic  0.18  3.16 Source arp_pending_LUT4_C_Z_LUT4_D_Z_LUT4_Z.F
Info:      logic  0.18  4.38 Source protocol.response_send_TRELLIS_FF_Q_DI_LUT4_C_Z_LUT4_Z.F
Info:      setup  0.00  6.60 Source protocol.state_TRELLIS_FF_Q.CE
```

We tried a registered copy of the head slot, read as empty for two cycles after each release (run 14). It passed `make eth-test` (21 passed) and removed that path, but the packer's seal path (fill word to ready, take, seal and the fill registers, 6.5 to 6.8 ns) took its place, sys_clk came out at 147.71 and 153.85 MHz, and eth_rx_clk on seed 2 fell to 162.71 MHz with its logic unchanged. We reverted it, so the figures above stand for the committed design.

## Changes

The first core, with ARP, echo and the UDP filter only, closed at 168.89 MHz on seed 1. Adding the host protocol and the result path brought it down to 57 MHz, and each run below fixed the worst path of the one before.

| Run | sys_clk, seed 1 / seed 2 | Worst path found | Change that followed |
|---|---|---|---|
| 1 | 56.84 / 50.19 MHz | sheet count mod 3 inside the result port's ready | entry of the next sheet kept in a register with the count |
| 2 | 66.41 / 66.90 MHz | mod 3 built as a divider | mod 3 as a tree of two-bit adders |
| 3 | 100.05 / 101.30 MHz | packet table read into the ring command and word count | drained packet's fields copied to registers; receive giant flag registered |
| 4 | 106.79 / 108.87 MHz | oldest-entry search for repeats | ages and choice registered |
| 5 | 114.72 / 112.15 MHz | request checks into the execute branch | checks registered two cycles ahead |
| 6 | 119.57 / 118.30 MHz | header fields of repeats; buffer address adders | send fields registered; absolute buffer offsets |
| 7 | 111.53 / 111.62 MHz | payload offset adders before the source RAMs | offsets as counters of their own |
| 8 | 121.70 / 119.77 MHz | block RAM clock-to-output (4.26 ns) into the byte select | three-stage source reads, ready no longer depends on res_valid |
| 9 | 132.08 / 133.55 MHz | 42-byte header multiplexer | header byte picked in two registered steps with registered length flags |
| 10 | 129.45 / 128.78 MHz | memory-write word count compare; ring lookup compares | last-word flag, three-cycle lookup, registered claim |
| 11 | 141.98 / 144.13 MHz | frame buffer output into the request header; claim block | frame buffer output registered; claim block registered |
| 12 | 153.56 / 155.81 MHz | sequence compare in decide; response length into the transmit fields | next sequence number and response length registered |
| 13 | 151.45 / 155.69 MHz | slot table into the protocol's idle decision | registered head slot, tried in run 14 |
| 14 | 147.71 / 153.85 MHz | packer seal path | reverted to run 13 |

`make eth-test` was run before each commit of these changes. After run 13 it gave 21 passed, 0 failed.

## Not checked

- The routed skew of the receive FIFO's Gray pointers against the clock and reset note's bound (skew < 8.0 ns) is not read from the report.
- The RGMII pin registers are not in this run, and the receive setup and hold at the IDDRX1F cells rest on the I/O timing note.
- Only seeds 1 and 2 were run.
