# Out-of-context timing of the Ethernet bridge

We time `eth_core` alone at 167 MHz, which is sys_clk (125 MHz) plus a third. `eth_core` is the whole bridge except the RGMII pin registers (`rgmii_rx`, `rgmii_tx`), because nextpnr in out-of-context mode refuses an ODDRX1F or IDDRX1F whose pin is not a top-level port. The pin registers are a matter for the I/O timing budget, not for this run.

The run is `make eth-ooc`, which calls `flow/ooc.sh eth_core_ooc 167 build/eth/ooc-seed$S $S -- <ETH_CORE_RTL> tests/eth/eth_core_ooc.sv` for each seed in `ETH_OOC_SEEDS` (1 and 2 by default) side by side. Since 36e881a the unit is `eth_core_ooc`, the core behind the read side of the result FIFO (last section). The runs of the result table before it timed `eth_core` alone. The script synthesizes with `synth_ecp5 -nowidelut` and places and routes on the LFE5U-85F, CABGA381, grade 8.

The script takes one frequency, and nextpnr applies it to every clock it finds. The receive clock `eth_rx_clk` (125 MHz from the PHY) is therefore held to 167 MHz as well, which is stricter than it needs. The two clocks are unrelated. nextpnr lists the paths between them (the Gray pointers and flush flags of the receive FIFO) as cross-domain paths but does not constrain them, and their skew bound from the clock and reset note is not checked by this run.

## Result

Before is commit 94d40e6, run again here with `make eth-ooc ETH_OOC_SEEDS="1 2"`, which gave the figures of the earlier record to the last digit. The bridge first met 167 MHz on commit 1f59a2b. The lost-results changes of commit 767d04f then took seed 1 down to 165.59 MHz, and commit 5c0af2e brought it back. Both after columns were run from clean exports with `make eth-ooc ETH_OOC_SEEDS="1 2 3"` (5c0af2e as its parent 0fa4fe8 with the two changed files, which is the same bridge RTL).

| Figure | Before (94d40e6), seed 1 / 2 | 1f59a2b, seed 1 / 2 / 3 | 5c0af2e, seed 1 / 2 / 3 | Target |
|---|---|---|---|---|
| sys_clk Fmax after routing | 151.45 / 155.69 MHz | 177.49 / 176.18 / 184.13 MHz | 171.70 / 174.22 / 171.91 MHz | 167 MHz, met |
| eth_rx_clk Fmax after routing | 193.95 / 210.26 MHz | 210.08 / 223.51 / 225.17 MHz | 175.96 / 233.26 / 221.83 MHz | 167 MHz, met |
| LUT4 before packing | 3,229 + 559 CCU2C | 3,054 + 603 CCU2C | 3,089 + 650 CCU2C | |
| TRELLIS_DPR16X4 | 54 | 54 | 54 | |
| TRELLIS_COMB after packing | 5,005 | 4,962 | 5,119 | about 4,500 |
| TRELLIS_FF | 3,364 | 3,560 | 3,668 | |
| DP16KD | 7 | 7 | 7 | 8 |

On 5c0af2e sys_clk meets 167 MHz on three seeds with 2.8 to 4.3% to spare, and eth_rx_clk keeps at least 5%. The LUT count is over the plan's allowance by 14% after packing. Counted before packing, with two LUTs per CCU2C, it is 4,389 (4,347 before, 4,260 on 1f59a2b). nextpnr printed no hold violation on any seed (it prints a count only when there is one).

The worst sys_clk paths on 5c0af2e:

```
seed 1  results.rebuilding  -> results.fill_first (LSR)     5.82 ns (1.76 logic, 4.06 routing)
seed 2  protocol.state      -> active_port (CE)             5.74 ns (1.29 logic, 4.45 routing)
seed 3  parser.total_length -> parser.udp_fields_ok         5.82 ns (1.99 logic, 3.83 routing)
```

`make eth-test` gives 28 passed, 0 failed on both 1f59a2b and 5c0af2e (13 unit tests, 9 directed host protocol cases and 6 PHY management tests).

## Causes and fixes

nextpnr reports one path per clock, so each run showed the next cause. Between seeds the worst path moved from unit to unit, because most of the bridge sat between 6 and 6.6 ns. Every cause was a long chain of decodes in front of a clock enable or a block RAM output followed by logic, and the fixes move a decode one register earlier or take logic out from behind the RAM.

- Received frame head. The protocol's idle decision read the parser's two-slot table (distributed RAM) and decoded the frame kind in the same cycle. The head is now a registered copy of the oldest slot, which reads as empty in the cycle after a release. The earlier try (run 14) had blanked it for two cycles and had not fixed the packer, so the packer then set the pace.
- Packer. Ready, take and seal went through compares of the fill counters, and take fed the seal terms. The counters now carry flags (record start, record end, packet full, current buffer sealed), every seal term is formed from the word and the flags, and take joins last. Ready is one LUT of four signals. It leaves out the record start, because no sheet is open only between records, and `tb_eth` checks that in every cycle.
- Block RAM outputs. Yosys adds a read-during-write bypass (a registered copy of the write data and a compare of the addresses) behind a block RAM that is written and read in one clock. We saw it in the netlist behind the packet buffers, where it added a LUT after the 4.26 ns clock-to-output, and on a one-memory test design, which maps to a bare DP16KD only with `no_rw_check`. The end store, the frame buffer and the stored response have the same structure. In the packet buffers, the frame buffer and the stored response a read never meets a write to its word where the read data is used, so these memories carry `no_rw_check`, and so does the end store, whose one collision case is wrong with or without the bypass (see below). The packet buffers and the end store are also split into 16-bit halves of 1,024 words and the frame buffer into 4-bit halves, one DP16KD each.
- Protocol state. The state register was binary, so each state decode took LUTs inside the wide enables of the word count, the stored-word address and `request_release`. It is one-hot now (`fsm_encoding`), the stored word's address and data are loaded every cycle with only the strobe conditional, and the decide conditions (drop, refuse, commit, replay) are registered, because the header bytes are in place several cycles before decide.
- Transmit header. The 11-word header multiplexer decoded the frame kind in the same cycle. It now picks a 16-byte group, then the word, then the byte, in three registered steps.
- Parser. The ethertype compare and the position compares sat in front of the field registers' enables, and the echo checksum added twice in one cycle. The ethertype is decoded once at byte 14, every field range of the position is decoded one byte ahead into flags, and the first sum of the echo checksum is registered.
- Ring lookup. The packet's end record was summed and compared in one cycle. It is summed in the entry stage now.
- Receive MAC (eth_rx_clk). The FCS residue compare fed the enables of the frame counters. The counters follow one cycle after the frame's end.
- After the lost-results changes. The ring-fit flag of a drained packet shared the 13-bit adder of the written count and compared its sum, the opcode decode fed the expected-length adder, and the packer's ready had grown a fifth input (the tag hold). The ring-fit flag is now formed from a 6-bit sum (a packet holds 1 to 32 records, so only a start in the entry's last 32 records needs the sum), the expected length and the memory span are summed a cycle ahead, and the sealed buffer and the hold are kept as one flop.

The first core, with ARP, echo and the UDP filter only, closed at 168.89 MHz on seed 1. Adding the host protocol and the result path brought it down to 57 MHz, and runs 1 to 14 below fixed the worst path of the run before, up to 151.45 and 155.69 MHz.

Run 15 started from run 13 with the registered head and the packer flags, and each later run fixed the worst paths of the one before.

| Run | sys_clk, seed 1 / 2 / 3 | Worst path found | Change that followed |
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
| 15 | 153.40 / 160.18 MHz | opcode decode into the stored-word address enable; packet buffer output through a LUT | stored word's address and data every cycle, RAM halves |
| 16 | 166.42 / 163.11 MHz | ethertype compare into a field enable; protocol state decode into the word count | ethertype flags, one-hot protocol state |
| 17 | 168.75 / 160.54 MHz | packer claim block, ready, take, seal and fill registers | seal terms formed before take |
| 18 | 169.43 / 166.81 / 169.69 MHz | packet buffer output through the read-write bypass, every seed | `no_rw_check` on the block RAMs |
| 19 | 159.64 / 160.93 MHz | header multiplexer with the frame kind; packer ready into the fill registers | three-step header pipeline, ready without record start |
| 20 | 169.41 / 156.01 / 154.25 MHz | decide compares into `request_release`; lookup adder and compare | registered decide conditions, packet end in the entry stage |
| 21 | 165.51 / 170.07 / 157.46 MHz | echo checksum adders; position compares into field-check enables; eth_rx_clk 162.31 MHz on seed 2 (FCS compare into the frame counters) | position flags, echo checksum sum, frame counters one cycle later |
| 22 | 177.49 / 176.18 / 184.13 MHz | none longer than 5.68 ns | none |
| 23 | 165.59 / 176.30 MHz | on df152ac, after 767d04f: drained packet's first record through the shared adder into the ring-fit flag | ring-fit flag from a 6-bit sum |
| 24 | 181.36 / 165.84 / 178.99 MHz | opcode decode into the expected-length adder | expected length in two registered steps |
| 25 | 168.24 / 178.83 / 173.70 MHz | claim block, ready of five inputs, take, seal, fill registers | sealed buffer and tag hold as one flop |
| 26 | 177.49 / 164.72 / 172.71 MHz | memory span adder into the address check | span summed a cycle ahead |
| 27 | 171.70 / 174.22 / 171.91 MHz | none longer than 5.82 ns | none |

Run 21 is commit 6096e34, run 22 commit 1f59a2b and run 27 commit 5c0af2e. `make eth-test` was run on these: 22 passed on 6096e34, before the PHY management tests were added, and 28 passed on 1f59a2b and 5c0af2e (also on the state of run 25). The other runs were made on working copies between them and were not simulated each time. Run 19 lost speed on both seeds, although it only removed logic, because other paths of the same length came up with a new placement.

## The result FIFO in front of the packer

`make eth-ooc` now times `eth_core_ooc` (tests/eth), which puts the read side
of the result FIFO in front of the core as the image connects them, because
the worst sys_clk group of the fourth run (84 to 95 endpoints, up to
-2.45 ns) starts at that FIFO's block RAM and ends in the packer. With
`eth_core` alone the record words came from input ports and that path was
not timed. The FIFO's write side adds engine_clk, also held to 167 MHz.

| Tree | sys_clk, seed 1 / 2 | eth_rx_clk, seed 1 / 2 | engine_clk, seed 1 / 2 | Worst sys_clk path |
|---|---|---|---|---|
| 6e1c612 | 111.37 / 105.65 MHz | 210.30 / 214.04 | 188.86 / 184.40 | result FIFO RAM (4.26 ns) to the packer's `stall`, 8.98 and 9.47 ns |
| 36e881a, output register | 160.21 (seed 1 only) | 235.57 | 199.48 | FIFO `rd_hold` through `rd_flush` and `rd_valid` to the packer's `fill_first`, 6.24 ns |
| output register and registered `rd_valid` | 173.01 / 181.19 | 211.06 / 202.14 | 223.91 / 225.23 | lookup `query_entry` to `full_packet` (5.78 ns), parser `protocol` to `udp_fields_ok` (5.52 ns) |

The first row is 6e1c612 with the same wrapper and the FIFO as it was. The
other rows ran from clean exports with the changed files, the middle one and
seed 1 of the last on 6e1c612 and seed 2 of the last on 19d7e0a (the bridge
and FIFO RTL is the same on both). The unit packs into 5,216, 5,221 and 5,218
logic cells and 3,764, 3,802 and 3,803 flip-flops on seed 1, with 8 DP16KD.

With the output register set (`OUTPUT_REG`), a word read from the RAM moves
into a fabric register when that register is free, so the RAM output
reaches only a flop. `rd_valid` was then still `out_valid` gated by the
flush flags, two LUT levels ahead of the packer's take. It now leaves a flop
too, loaded with the next `out_valid` without the next flush and cleared at
once by a reset of the read side.

`make eth-test` gives 28 passed, 0 failed with these changes (unit,
directed and PHY management runs).

## Packer stall, protocol word count and parser length check

The sys_clk closure record (step 7) has the cause and the failed tries. Both
rows ran from clean exports of a598323, the second with the eth files of
2d901ad, a5ad8c8 and 5060709 (equal to those of cbdb1a8).

| Tree | sys_clk, seeds 1 / 2 / 3 | eth_rx_clk | engine_clk | Worst sys_clk path |
|---|---|---|---|---|
| a598323 | 173.01 / 181.19 / 176.43 MHz | 211.06 / 202.14 / 209.16 | 223.91 / 225.23 / 194.89 | lookup into `full_packet`; parser into `udp_fields_ok` on seeds 2 and 3 (5.52, 5.67 ns) |
| 2d901ad, a5ad8c8, 5060709 | 174.83 / 168.12 / 175.59 MHz | 221.14 / 215.61 / 205.55 | 201.94 / 199.80 / 200.92 | FIFO word bit into `sheet_count`'s enable (5.72 ns); parser `l4_left` into `icmp_fields_ok` (5.95 ns); transmit offset into the header byte (5.70 ns) |

The core packs into 5,169 logic cells and 3,827 flip-flops on seed 1
(5,218 and 3,803 before). Seed 2 is 13 MHz slower than before on a path
that the changes do not touch. We take this as placement spread, not as a
gain or a loss: the core's paths sit between 5.5 and 6.0 ns, 4.2 to 4.8 ns
of it routing. Out of context the FIFO is placed beside the packer, so
these runs cannot show what the fewer levels from its data register are
worth in the whole image.

## Gate-level check

Yosys warns that the forced one-hot protocol state "doesn't look like a proper FSM" and that a simulation-synthesis mismatch is possible. We therefore synthesized the core of commit 4a05b15 (`synth_ecp5 -nowidelut -nobram`, the unit bench's 200 us repeat) and ran the 13 unit tests of `tb_eth` on the netlist with the Yosys ECP5 cell models: 13 passed, 0 failed. The block RAMs had to be mapped to distributed RAM for this, because the installed DP16KD model has no behaviour (every read returns 0), so the DP16KD mapping and `no_rw_check` are not covered by it. The netlist and the bench copy (without the two probes of internal signals) are in the build folder only, not in the flow.

## Not checked

- The routed skew of the receive FIFO's Gray pointers against the clock and reset note's bound (skew < 8.0 ns) is not read from the report.
- The RGMII pin registers are not in this run, and the receive setup and hold at the IDDRX1F cells rest on the I/O timing note.
- Three seeds were run. The margin is 2.8% on the worst of them, which is not a guarantee for other seeds or for the bridge inside the full image. Most paths of the bridge now lie between 5.5 and 5.8 ns, so small changes move the worst seed by a few MHz either way.
- A new sheet can claim a ring entry while a repeat of that entry's old end packet is read from the end store, and that repeat then carries records of both sheets. `no_rw_check` does not change this, but the race itself is open and not covered by a test.
