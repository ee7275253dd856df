I/O timing budgets
==================

Every external interface has a budget here. The device figures of the
LFE5U-85F grade 8 and all board, camera, SDRAM, PHY and flash figures are
marked (A) for assumed. None of them has been measured, and nextpnr does not
time paths to pins against external figures, so these budgets are arithmetic
on the assumed values. They must be redone when the data sheet figures are
filled in, and a negative slack then changes the design rather than the
figure.

Camera link
-----------

Each camera sends two LVDS lanes at 400 Mb/s with a forwarded 200 MHz clock,
centre-aligned and captured on both edges (DDR), so a bit lasts 2.5 ns. The
clock pair enters on a PCLK pin and drives the edge clock through
ECLKSYNCB, and CLKDIVF divides it by 2 for the word clock. Each lane passes a
DELAYF before its IDDRX2F, which delivers four bits per lane per word clock.

================================  ===========  =====================================
Item                              Value        Note
================================  ===========  =====================================
bit time                          2,500 ps
DELAYF taps                       128          (A) data sheet
DELAYF step                       25 ps        (A), so the range is 3,175 ps
lane-to-lane skew absorbed        3 bit times  word aligner, not DELAYF
transmitter jitter, peak-to-peak  300 ps       (A) camera
cable and connector ISI           300 ps       (A) board and cable
IDDRX2F setup plus hold           400 ps       (A) data sheet
tap quantization                  25 ps        one step
drift after training              200 ps       (A) voltage and temperature
total loss                        1,225 ps
margin                            1,275 ps     about 640 ps either side of centre
================================  ===========  =====================================

Static offsets between clock and data (the transmitter's, the board's and the
clock tree insertion to the IDDRX2F) are removed by training, because the
tap range is longer than one bit. Training runs on the idle byte ``0x5A``,
which toggles both lanes at every bit. For each lane the receiver steps the
tap from 0 to 127, holds each tap for 27 word clocks (2 to move the tap, 8 to
settle, 16 sampled and 1 to judge), and marks the tap good when all 64 bits
sampled in those 16 word clocks alternate. It then sets the tap to the middle of the
longest run of good taps. The resolution is one tap, 25 ps or 1% of a bit.
Because the range exceeds one bit, every sweep finds at least one edge of the
eye. The chosen tap and the eye width in taps are shown in CAM_TAPS.

Lane skew of up to three bit times remains after training and is taken by the
word aligner, which searches the sync word at every bit offset of each lane
(formats note). A sweep runs only while the receiver is not locked (ports
and registers note, section *Cameras*), so drift after lock is budgeted
rather than tracked.

SDRAM
-----

Each channel runs at 125 MHz (8 ns) with CAS latency 3. Command, address,
masks and write data leave through IOLOGIC output registers on sys_clk, the
SDRAM clock leaves through ODDRX1F on sdram_pad_clk, which lags sys_clk by
a phase p, and read data is captured by IOLOGIC input registers on sys_clk.

=========================================  ===============  ====================
Figure                                     Value            Source
=========================================  ===============  ====================
output register clock-to-pad, tCO          2.5 to 5.0 ns    (A) data sheet
skew between two such outputs, s           -0.5 to +0.5 ns  (A) data sheet, pins
                                                            in two banks
input register setup at the pin            1.3 ns           (A) data sheet, with
                                                            the fixed input delay
input register hold at the pin             0.0 ns           (A) as above
board trace, one way, tb                   0.4 to 0.7 ns    (A) board
clock to command trace mismatch            0.1 ns           (A) board
SDRAM input setup, tIS                     1.5 ns           (A) -7 part
SDRAM input hold, tIH                      0.8 ns           (A) -7 part
SDRAM access from clock at CL 3, tAC       5.4 ns           (A) -7 part
SDRAM output hold, tOH                     2.5 ns           (A) -7 part
SDRAM output to high impedance, tHZ        5.4 ns           (A) -7 part
=========================================  ===============  ====================

Times are counted from the sys_clk edge that launches a command, at the PLL
output.

Commands and write data. The SDRAM clock edge that captures the command is
at p + tCO + tb at the SDRAM, and the command is there at tCO + s + tb. So

* setup slack = p - s - 0.1 - tIS, at least p - 2.1 ns, and
* hold slack = 8 - p + s - 0.1 - tIH, at least 6.6 - p ns.

Read data. The SDRAM sees the READ at T0 = p + tCO + tb. With CAS latency 3
it drives data tAC after T0 + 16 ns and holds it tOH after T0 + 24 ns. At the
FPGA pins the data is valid from at latest p + 5.0 + 0.7 + 16 + 5.4 + 0.7 =
p + 27.8 ns to at earliest p + 2.5 + 0.4 + 24 + 2.5 + 0.4 = p + 29.8 ns, a
window of 2.0 ns. The controller captures it at the sys_clk edge at 32 ns, 4
cycles after the command, so

* setup slack = 32 - (p + 27.8) - 1.3 = 2.9 - p ns, and
* hold slack = (p + 29.8) - 32 - 0.0 = p - 2.2 ns.

In the RTL a READ decided in cycle 0 is in the controller's command register
at edge 1 and leaves the pad register at edge 2, which is time 0 here. The
IFS1P3DX capture registers take the pins at edge 6 (32 ns), and dq_in and
rd_valid follow at edge 7, so ``READ_DELAY`` is 7 in ``sdram_channel``. The
edge at 24 ns would take the previous word, and the edge at 40 ns the next
word of a burst.

The phase must lie between 2.2 ns and 2.9 ns. The PLL steps are 0.167 ns
(clock and reset note), and 15 steps give p = 2.5 ns (112.5 degrees), which we
choose.

=====================  ================  ===========
Path                   Slack at 2.5 ns   Bound
=====================  ================  ===========
command setup          0.4 ns            p - 2.1
command hold           4.1 ns            6.6 - p
read setup             0.4 ns            2.9 - p
read hold              0.3 ns            p - 2.2
=====================  ================  ===========

The read capture is the thin part. If the data sheet figures close the
window, PLL A's unused CLKOS3 can clock the read capture registers at a phase
of its own, which decouples the read window from the command window.

The controller leaves one idle cycle between the last read data and a write
burst (a WRITE at least 5 cycles after the last READ), so the FPGA and the
SDRAM never drive the data pins together. The SDRAM releases the pins at
latest p + 5.0 + 0.7 + 24 + 5.4 + 0.7 = p + 35.8 ns = 38.3 ns after the
READ's launch, and the FPGA drives the write data from 40 + 2.5 = 42.5 ns at
earliest, 4.2 ns later.

The SDRAM model of the testbenches (``sim/sdram_model.sv``) takes these
figures. It drives each read word at the FPGA pins only from p + 27.8 ns to
p + 29.8 ns after its launch, and the inverted word from p + 21.8 ns, the
earliest time the pins may change, so a capture at any other edge reads a
wrong word. It fails a WRITE whose data would leave the pins before the last
read word is released.

Channel 1's mask 3 is on ball C11, far from the rest of its channel (pin plan
note), so its board trace must still match the clock within the 0.1 ns
assumed above, or the budget must be redone for that pin.

Refresh needs 4,096 AUTO REFRESH commands per 64 ms (A), one every 15.6 us or
1,953 cycles, which with the precharge before it costs about 1% of the time.

The controller counts the command timing in whole sys_clk cycles
(parameters of ``sdram_ctrl``), which covers the -7 part's figures below. A
part with a tRCD or tRP of 20 ns needs ``T_RCD`` and ``T_RP`` of 3.

=================================  ==================  ======================
Figure                             Assumed             Controller
=================================  ==================  ======================
ACTIVE to READ or WRITE, tRCD      15 ns (A)           2 cycles, 16 ns
PRECHARGE to ACTIVE, tRP           15 ns (A)           2 cycles, 16 ns
ACTIVE to PRECHARGE, tRAS          42 ns (A)           6 cycles, 48 ns
ACTIVE to ACTIVE, one bank, tRC    60 ns (A)           8 cycles, 64 ns
AUTO REFRESH period, tRFC          66 ns (A)           9 cycles, 72 ns
ACTIVE to ACTIVE, two banks, tRRD  14 ns (A)           2 cycles, 16 ns
write recovery, tWR                1 clock + 7 ns (A)  2 cycles, 16 ns
LOAD MODE to command, tMRD         2 clocks (A)        2 cycles
refresh interval                   15.6 us (A)         1,700 cycles, 13.6 us
=================================  ==================  ======================

RGMII
-----

The PHY runs in RGMII-ID mode and adds the 2 ns clock delays itself in both
directions (A, a PHY strap or MDIO setting). The FPGA therefore sends clock
and data edge-aligned and receives them centre-aligned.

Receive. At the PHY pins, RXC is centred in the data with at least 1.0 ns of
setup and 1.0 ns of hold (A). eth_rxc enters on a clock pin and reaches the
IDDRX1F cells through a primary clock route, and each data pin passes a fixed
input delay chosen to match that insertion delay, so the centring is kept at
the flops. The delay is a DELAYG of 59 taps (1.475 ns at the assumed 25 ps),
the value nextpnr uses for the SCLK_ZEROHOLD mode. It is given as a
USER_DEFINED value, because nextpnr takes the cell's DEL_VALUE over its mode
and synthesis always writes a DEL_VALUE.

=====================================  ===========  ====================
Item                                   Value        Source
=====================================  ===========  ====================
window at the PHY pins                 2.0 ns       (A) PHY, 1.0 + 1.0
board skew, RXC to RXD                 0.2 ns       (A) board, both ways
clock insertion against data delay     1.0 ns       (A) data sheet, both
                                                    ways
IDDRX1F setup plus hold                0.4 ns       (A) data sheet
margin                                 0.4 ns       0.2 ns either side
=====================================  ===========  ====================

Transmit. eth_txc is sys_clk through ODDRX1F, and eth_txd and eth_tx_ctl leave
through ODDRX1F on the same clock, so all six leave on the same edge. The PHY
accepts data within 0.5 ns of its clock edge before adding its delay (A). Our
output skew between pins of one bank is 0.3 ns (A) and the board adds 0.1 ns
(A), so 0.4 ns against 0.5 ns leaves 0.1 ns.

Transmit pins in reset. The DDR registers of the six ODDRX1F cells get no
set/reset mode in the image. In the routed configuration of the fifth run's
seed 3 their IOLOGIC tiles carry only ``LSROMUX LSRMUX`` with RST on LSR, so
we do not rely on RST to clear the pins. A flop cleared at once by the sys_clk reset holds every D0 and D1 input
low, and the first rising sys_clk edge in the reset takes eth_txc, eth_tx_ctl
and eth_txd low. They stay low until the reset ends and the MAC starts a
frame, and a frame in flight is cut. A domain reset lasts at least 16
ctrl_clk cycles (40 sys_clk cycles), far more than the one edge the
simulation model needs. We did not find the cell's own latency in the ECP5
and ECP5-5G High-Speed I/O Interface technical note, so one edge is the
model's figure. ``tb_rgmii_tx`` in ``make eth-test`` checks both cases below.

If sys_clk stops, as with a lost PLL lock, the pins keep the levels of the
last clock edge, so eth_tx_ctl can stay high with eth_txc stopped in the
middle of a frame. The reset is still asserted when the clock returns, and
its first rising edge takes the pins low. Two things are not known without
hardware:

* whether LSR clears the DDR registers at once while the clock is stopped,
  which would drop the pins earlier (the model in ``sim/ecp5`` assumes it
  does not),
* what the PHY sends while TXC is stopped with TX_CTL high. The cut frame
  has no valid FCS, so the link partner drops it.

QSPI flash
----------

The flash clock is the configuration clock pin, driven after configuration
through ``USRMCLK`` from a ctrl_clk flop that toggles every cycle, so SCK runs
at 25 MHz (40 ns). Data and chip select leave and enter through flops on
ctrl_clk. Erase, program and write-enable commands are sent on one data line,
and reads use the quad output read command (0x6B) with eight dummy clocks.

=========================================  ===============  ============
Figure                                     Value            Source
=========================================  ===============  ============
maximum SCK for quad read                  104 MHz          (A) flash
data setup to SCK rising, tDVCH            2 ns             (A) flash
data hold after SCK rising, tCHDX          3 ns             (A) flash
output valid after SCK falling, tCLQV      7 ns             (A) flash
output hold after SCK falling, tCLQX       0 ns             (A) flash
chip select high between commands          50 ns            (A) flash, we
                                                            keep 100 ns
page program time                          0.7 / 3 ms       (A) typical / max
4 kB sector erase time                     45 / 400 ms      (A) typical / max
64 kB block erase time                     150 / 2,000 ms   (A) typical / max
USRMCLK path, flop to pin, dS              2 to 8 ns        (A) data sheet
data path, flop to pin, dD                 2 to 5 ns        (A) data sheet
=========================================  ===============  ============

The FPGA changes data at the ctrl_clk edge that drives SCK low and the flash
samples at SCK rising, 20 ns later.

* Write setup slack = 20 + dS - dD - tDVCH, at least 20 + 2 - 5 - 2 = 15 ns.
* Write hold slack = (40 + dD) - (20 + dS) - tCHDX, at least 42 - 28 - 3 =
  11 ns.
* Read data is valid at the FPGA at latest dS + tCLQV + 0.5 = 15.5 ns after
  the falling edge's ctrl_clk edge and stays until 40 + dS + tCLQX = 42 ns at
  earliest. We sample at the ctrl_clk edge that drives SCK high (20 ns), with
  1.3 ns setup (A), so the setup slack is 3.2 ns and the hold slack 22 ns.

25 MHz is a quarter of the flash's limit and keeps these slacks wide against
the unknown USRMCLK delay. A full 1.9 Mbyte read (the verify command) takes
1.9 Mbyte x 2 clocks per byte / 25 MHz = 0.15 s, and programming the slot
about 7,400 pages x 0.8 ms = 6 s.

reconfig_n is an open-drain output wired to PROGRAMN on the board. It is
pulled low until the device starts to reconfigure and releases it, so the
pulse is as long as the device needs.

Routed image
------------

``make io-check`` (``scripts/check_io.py``) reads a routed image and checks
that every pin uses the I/O cell and clock these budgets assume: the SDRAM
command, mask and data registers in the I/O cells on sys_clk (data with its
tristate and input registers), both SDRAM clocks through ODDRX1F on the pad
clock, the RGMII transmit pins through ODDRX1F on sys_clk and the receive
pins through IDDRX1F on eth_rxc behind a fixed delay, the camera lanes
through IDDRX2F behind a DELAYF, and the SDRAM pad clock inside the phase
window of section SDRAM. The slow and asynchronous pins are checked to use no
I/O register. The check reads cells, not delays, because nextpnr does not
time paths to pins.

The check derives the phase window from the assumed figures above and from
``READ_DELAY`` in ``rtl/sdram/sdram_channel.sv``, which no instance may set.
The capture time is (``READ_DELAY`` - 3) x 8 ns after the launch, so
``READ_DELAY`` 7 gives 32 ns and the window 2.2 to 2.9 ns. With
``READ_DELAY`` 6 (24 ns) or 8 (40 ns) no phase meets both the read and the
command budget, and the check fails.

