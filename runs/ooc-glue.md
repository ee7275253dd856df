# Out-of-context timing of the bad-line map

We time `bad_line_map` alone, sys_clk at 167 MHz (125 MHz plus a third) and
engine_clk at 150 MHz (112.5 MHz plus a third). The unit runs in
`bad_line_map_ooc` (tests/glue), which registers every input once, as the
builders' mark logic and the scheduler's `bad_addr` register drive them in
the image, so that the map's paths from its inputs are timed too. The outputs
leave from the map's own flops.

The run is `make glue-ooc`, which calls `flow/ooc.sh bad_line_map_ooc 167`
for each seed in `GLUE_OOC_SEEDS` (1 and 2 by default) side by side. The
script takes one frequency, so both clocks are placed and routed at 167 MHz,
and the target then holds each routed figure to its own clock's target. It
fails when a log has no routed figure for either clock. On the logs of the
before column it fails (sys_clk), and on the form of the map with five LUT
levels behind the RAM (148.13 MHz, below) it fails on engine_clk.

## Result

Before is commit 6e1c612, the map as the fourth run placed it, run with the
same wrapper from a clean export. After is the map of commit 5601d1a, seed 1
from the map's two files alone and seed 2 from a clean export of 19d7e0a with
the changed files (the map's RTL is the same in both, up to a comment).

| Figure | Before (6e1c612), seed 1 / 2 | After (5601d1a), seed 1 / 2 | Target |
|---|---|---|---|
| sys_clk Fmax after routing | 129.67 / 126.26 MHz | 180.05 / 179.95 MHz | 167 MHz |
| engine_clk Fmax after routing | 211.01 / 229.78 MHz | 177.71 / 163.72 MHz | 150 MHz |
| TRELLIS_COMB after packing | 3,478 | 3,632 | |
| TRELLIS_FF | 1,271 | 1,166 | |
| TRELLIS_RAMW | 208 | 208 | |
| DP16KD | 6 | 6 | |

Before, engine_clk was timed only from `read_addr` to the six level
registers, because the half and level multiplexer behind them drove the
output port and so the scheduler's compare. After, the multiplexer is ahead
of the one read register, and the engine_clk figure includes it. The worst
paths after:

```
seed 1  sys_clk     local_words RAM (4.26 ns) -> local_read -> read_data_q     5.55 ns
seed 1  engine_clk  read_addr -> select decode -> pair -> OR -> read_level      5.63 ns
seed 2  engine_clk  read_addr -> select decode -> pair -> OR -> read_level      6.11 ns (4.81 routing)
```

`make glue-ooc GLUE_OOC_SEEDS=3` on the same export of 19d7e0a passes end to
end: sys_clk 176.71 MHz and engine_clk 170.47 MHz.

## Causes and fixes

* Merge of a mark. The staged word was compared with the three writes still
  in flight (six-bit compares), the newest match chose the old word, and
  `newly_marked` picked one of its 32 bits, all in one sys_clk cycle. Before,
  the worst path ran from `stage_line` to `newly_marked` through eight LUT
  levels. The compares are now made a stage early, against the writes as
  they will stand when the entry reaches the merge, and kept as three hit
  flags. The merged level 0 word is registered before its bit is picked, so
  the count follows a mark one cycle later than before. With the hit flags
  alone sys_clk reached 166.53 MHz on seed 1, through the merge and the bit
  select in one cycle.
* Engine read. The six level words were registered and then multiplexed by
  the registered half and level, so the scheduler's damage compare started
  two LUT levels behind a flop. The half, level and line range are now chosen
  ahead of the read register. Each level's engine copy is four RAMs of 16
  words (slot and line bit 9), and the 24 words are combined in a one-hot
  AND-OR behind a kept decode, with the pairs kept as well. Two earlier forms
  chose the half and level only, with the RAM's own multiplexer in front. A
  multiplexer tree on the address bits left five LUT levels after the RAM
  (6.75 ns, 148.13 MHz on seed 1), and so did a one-hot OR over the six
  level words (155.59 and 171.76 MHz on two runs of seed 1). The decode of
  five address bits still takes two LUT levels in front of the pairs.

## Tests

`make glue-test` passes (1 passed, 0 failed) on the changed map, and
`make cdc-check` passes on the synthesized image with it. The bitmap's read
register is now `bad_lines.read_level[31:0]`, which the existing waiver
pattern covers.
