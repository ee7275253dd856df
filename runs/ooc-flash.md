# Flash unit, out-of-context timing

We time `flash_unit` alone at 67 MHz, which is ctrl_clk (50 MHz) plus a third. The project's out-of-context script takes one frequency for every clock, so the watchdog's clk25 is held to 67 MHz as well, far above its 25 MHz. Each run synthesizes with `synth_ecp5 -nowidelut` and places and routes on the LFE5U-85F, CABGA381, grade 8, with no I/O placed.

```
make -f tests/flash/flash.mk flash-ooc
# runs, for seeds 1 and 2 side by side:
flow/ooc.sh flash_unit 67 build/flash/ooc-seed$seed $seed -- rtl/common/sync_bits.sv \
  rtl/common/pulse_sync.sv rtl/flash/qspi_master.sv rtl/flash/boot_watchdog.sv rtl/flash/flash_unit.sv
```

## Result

Both seeds meet 67 MHz on the committed RTL. The figures are the post-route lines of `build/flash/ooc-seed*/pnr.log`.

| Seed | ctrl_clk Fmax (MHz) | clk25 Fmax (MHz) |
|---|---|---|
| 1 | 123.92 | 242.13 |
| 2 | 123.70 | 278.86 |

Resources are the same for both seeds. The plan gives one allowance of about 2,000 LUTs and 2 block RAMs to the sheet sequencer, the flash updater and the watchdog together.

| Resource | Flash unit | Sheet sequencer | Together | Plan |
|---|---|---|---|---|
| LUT4 before packing | 1,218 + 109 CCU2C | 135 + 157 CCU2C | about 1,890 LUT4 | about 2,000 |
| TRELLIS_COMB after packing | 1,506 | not placed | | |
| TRELLIS_FF | 950 | 304 | 1,254 | |
| DP16KD | 2 | 0 | 2 | 2 |

The sequencer's figures come from `yosys -p "read_slang rtl/common/fg_pkg.sv rtl/top/sheet_sequencer.sv --top sheet_sequencer; synth_ecp5 -top sheet_sequencer -nowidelut; stat"` on the sequencer as it stood at the time of these runs, and a CCU2C is counted as two LUT4. The group is inside its allowance with about 5% to spare, so the sequencer has little room left to grow.

The two block RAMs hold the 256-byte page buffer. It has one write port and two read ports (the register bus and the QSPI engine), and Yosys maps that to two DP16KD. Most of the flops are the 160-bit header capture, the latched BOOT words, FLASH_CRC and the running CRC, the watchdog and its snapshot, and the QSPI engine's shift register and counters.

Worst path, seed 1:

```
Info:   clk-to-q  4.10  4.10 Source page.1.0.DOA10
Info:    routing  0.65  4.75 Net page.1.0_DOA10[1] (60,46) -> (59,47)
 ...
Info:      setup  0.00  8.07 Source engine.read_quad_..._TRELLIS_FF_Q.DI
Info: 5.18 ns logic, 2.89 ns routing
```

The path runs from the page buffer's unregistered read port through the byte select and the engine's load multiplexer into its 32-bit shift register. In operation the byte is loaded at least 15 cycles after its address changes, but we time it as one cycle and it passes, so no multicycle exception is used. The clk25 side is bounded by the millisecond prescaler.

## Changes

| Run | Change | Seed 1 ctrl_clk | Seed 2 ctrl_clk | LUT4 | RAM |
|---|---|---|---|---|---|
| 1 | first version, page buffer forced to distributed RAM | 152.79 | 163.85 | 1,347 + 109 CCU2C | 64 TRELLIS_DPR16X4 |
| 2 | page buffer in block RAM | 122.14 | 116.21 | 1,224 + 109 CCU2C | 2 DP16KD |
| 3 | run 2 with the QSPI pin flops reset asynchronously (committed) | 123.92 | 123.70 | 1,218 + 109 CCU2C | 2 DP16KD |

Run 1 cost about 250 LUT equivalents more than run 2 (123 LUT4 and 64 RAM slices), which put the group at about 2,150 against its 2,000. We took the block RAMs instead, which lowers the Fmax to the block RAM's 4.1 ns clock-to-output but keeps it near twice the target. Run 3 makes CS high and the data pins released while ctrl_clk waits for its PLL, because a synchronous reset never acts on a clock that is not running.

## Testbench and planted faults

`make -f tests/flash/flash.mk flash-test` ends with `30 passed, 0 failed` (lint of the RTL, the model and the testbench, Icarus and slang elaboration, both builds, and eleven boot-model tests in Verilator and in Icarus, 1 min 14 s wall time with three cores). An unknown test name fails in both simulators (`tests/flash/run_tests.sh build/flash/test no_such_test` ends with `8 passed, 2 failed`).

We planted two faults in copies of `rtl/flash/flash_unit.sv` and restored the file after each:

| Fault | Runs | Result |
|---|---|---|
| golden starts the upgrade without writing the trial mark | `tests/flash/run_tests.sh build/flash/planted top_r11_boot_no_confirm top_b_trial_mark_boots top_r12_slow_host flash_reconfig_pulse` | all four fail in both simulators, `7 passed, 8 failed`; the first message is "golden started the upgrade with the trial mark clear" |
| sector erase no longer refused in the golden range | `flash_updater_refusal` in Verilator | fails 7 of 33 checks, the model reports writes below 0x7F0000 and the golden image is no longer intact |

## Not checked

- The routed delay of the clk25 to ctrl_clk snapshot (held word, settle below 20 ns) is not checked, as for every crossing of the design.
- Hold timing and the pins are not judged here. No I/O is placed, and the QSPI and USRMCLK budget of the I/O timing note rests on assumed figures.
- The simulations shorten time. One watchdog millisecond is two oscillator cycles and the trial log has 16 entries. The 30,720-entry scan and a real 30 s countdown were not simulated.
- The busy time-out of the updater (POLL_LIMIT) is not reached by any test.
- The flash model has no Quad Enable bit and answers the quad read at once. Most parts need that bit set in their non-volatile status register.
