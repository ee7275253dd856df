Clocks and resets
=================

The image has ten clocks. Two PLLs make the four internal clocks from the
25 MHz oscillator, which also clocks the watchdog. Each camera brings its own
forwarded clock and divides it for its word clock, and the PHY brings the
receive clock. Every crossing between them goes through one of the
synchronizers in ``rtl/common`` or through the pixel FIFO, and no path
between two clocks is timed as synchronous. The only exception is the
gearing inside the IDDRX2F cells.

Clocks
------

=================  ===========  ===========================  =============================================
Clock              Frequency    Source                       Logic
=================  ===========  ===========================  =============================================
clk25              25 MHz       oscillator pin               PLL references, confirmation watchdog
cam0_eclk,         200 MHz      forwarded clock pin (PCLK),  IDDRX2F gearing only
cam1_eclk                       ECLKSYNCB
cam0_word_clk,     100 MHz      CLKDIVF, eclk divided by 2   word alignment, packet decode, CRC, pixel
cam1_word_clk                                                FIFO write side, clock monitor counter
sys_clk            125 MHz      PLL A CLKOP                  SDRAM controllers and arbiters, pyramid
                                                             builders, MAC transmit, UDP and bridge,
                                                             result sender, tile distribution (SDRAM side)
sdram_pad_clk      125 MHz,     PLL A CLKOS2                 ODDRX1F of the two SDRAM clock pins only
                   2.5 ns late
eth_rx_clk         125 MHz      PHY RXC pin                  RGMII receive, MAC receive, receive FIFO
                                                             write side
engine_clk         112.5 MHz    PLL B CLKOP                  engines, scheduler, compare, tile
                                                             distribution (engine side)
ctrl_clk           50 MHz       PLL A CLKOS                  register bus, sheet sequencer, flash updater,
                                                             clock monitors, MDIO
=================  ===========  ===========================  =============================================

112.5 MHz and 125 MHz have no common VCO frequency between 400 and 800 MHz,
so engine_clk has a PLL of its own. The camera clocks are unrelated to each
other and to the oscillator, and eth_rx_clk is unrelated to sys_clk even
though both run at 125 MHz.

Constraints and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~

Only the four input clocks carry a ``FREQUENCY`` constraint in
``constraints/flufftail.lpf``. nextpnr derives the PLL outputs from the
``clk25`` constraint and the PLL dividers, and the word clocks from the
camera clock and ``CLKDIVF``. The achieved figures are the routed maximum
frequencies of seed 3, the committed seed, in the release run on commit
f7bffcd (record *Release 1.0*, ``runs/release-1.0.md``).

=================  =============================  ==========  ===========  =====================================
Clock              Constraint                     Timed at    Seed 3       Crossings that leave it (to)
                                                  (MHz)       (MHz)
=================  =============================  ==========  ===========  =====================================
clk25              ``FREQUENCY`` 25 MHz           25.00       269.11       global reset to every PLL domain and
                                                                           camera word clock (``reset_sync``),
                                                                           watchdog state (ctrl_clk, snapshot)
cam0_eclk,         ``FREQUENCY`` 200 MHz on       not timed   -            none, ``IDDRX2F`` gearing only
cam1_eclk          ``cam0_clk`` and ``cam1_clk``  (no flop)
cam0_word_clk,     derived, ``CLKDIVF`` by 2      100.00      136.91,      pixel FIFO pointer (sys_clk), clock
cam1_word_clk                                                 143.70       monitor count, line counters, status
                                                                           and taps (ctrl_clk)
sys_clk            derived, PLL A CLKOP           125.00      131.84       pixel FIFO read pointers (word
                                                                           clocks), tiles, parameters and FIFO
                                                                           pointers and the bad-line bitmap
                                                                           (engine_clk), receive FIFO pointer
                                                                           and receive reset (eth_rx_clk),
                                                                           register request, status, sheet
                                                                           events (ctrl_clk)
sdram_pad_clk      derived, PLL A CLKOS2          not timed   2.500 ns     none, ``ODDRX1F`` of the SDRAM clock
                                                  (no flop)   lag          pins only
eth_rx_clk         ``FREQUENCY`` 125 MHz on       125.00      173.97       received frames (sys_clk), counters
                   ``eth_rxc``                                             and overflow flag (ctrl_clk)
engine_clk         derived, PLL B CLKOP           112.51      120.92       load requests, result records and
                                                                           scheduler busy (sys_clk), status,
                                                                           counters and sheet done (ctrl_clk)
ctrl_clk           derived, PLL A CLKOS           50.00       90.08        frame width and link hold (word
                                                                           clocks), register response,
                                                                           configuration, acceptance and domain
                                                                           resets (sys_clk, engine_clk), sheet
                                                                           start and abort (engine_clk),
                                                                           snapshot requests, confirmation and
                                                                           reload (clk25)
=================  =============================  ==========  ===========  =====================================

The sdram_pad_clk lag is the one that ``make io-check`` measured in the
same routed image. Each crossing is listed with its synchronizer and routed bound
in the table below, and ``doc/cdc.rst`` lists every destination register that
the netlist check found.

PLL settings
~~~~~~~~~~~~

===========  ========  =========  ====================  ======  ======  ===================
PLL output   CLKI_DIV  CLKFB_DIV  Output divider        CPHASE  FPHASE  Frequency
===========  ========  =========  ====================  ======  ======  ===================
A CLKOP      1         5          CLKOP_DIV 6           5       0       125 MHz (sys_clk)
A CLKOS                           CLKOS_DIV 15          14      0       50 MHz (ctrl_clk)
A CLKOS2                          CLKOS2_DIV 6          6       7       125 MHz, +15/8 VCO
                                                                        periods
B CLKOP      2         9          CLKOP_DIV 6           5       0       112.5 MHz
===========  ========  =========  ====================  ======  ======  ===================

PLL A feeds back from CLKOP, so its VCO runs at 25 MHz x 5 x 6 = 750 MHz and
its phase steps are 1/8 of a 1.333 ns VCO period, 0.167 ns. sdram_pad_clk
lags sys_clk by 15 steps, 2.5 ns or 112.5 degrees, the phase chosen in the
I/O timing note (``SDRAM_PHASE_EIGHTHS`` = 15 in ``clock_reset``). PLL B
runs its phase detector at 12.5 MHz and its VCO at 12.5 MHz x 9 x 6 =
675 MHz.

We ran ``ecppll`` (Trellis) on both:

* ``ecppll -n pll_a --clkin 25 --clkout0 125 --clkout1 125 --phase1 112.5
  --clkout2 50`` picks a 625 MHz VCO with divider 5 for both 125 MHz outputs.
  It then reaches only 52.08 MHz (divider 12) for ctrl_clk and rounds the
  phase to 108 degrees. Its search fixes the VCO from the first output, so
  it cannot find the 750 MHz setting, and we set PLL A by hand.
* ``ecppll -n pll_b --clkin 25 --clkout0 112.5`` gives the same input and
  feedback dividers (2 and 9) with CLKOP_DIV 5 and a 562.5 MHz VCO. Both VCO
  frequencies are in range. We keep CLKOP_DIV 6 and 675 MHz as planned.

The hand settings were checked with nextpnr on a top that holds only the two
PLLs and one flop per output (``yosys synth_ecp5``, then ``nextpnr-ecp5 --85k
--package CABGA381 --speed 8`` with ``clk25`` constrained to 25 MHz). It
reported derived constraints of 125.0 MHz (sys_clk), 125.0 MHz
(sdram_pad_clk), 50.0 MHz (ctrl_clk) and 112.5 MHz (engine_clk). That top is
not kept in the repository, and the full design's routing log repeats the
same lines for the real instances. nextpnr does not check the phase, so the
CPHASE and FPHASE values rest on the arithmetic above.

Crossings
---------

Each crossing has one synchronizer, and the routed delay must meet the bound
in the last column. A Gray-coded pointer or counter must keep both the skew
between its bits and the longest bit's delay below the shorter of the two
clock periods. The source can step once per period of its own clock and the
destination samples once per period of its own, so a longer skew lets the
destination sample a code that is neither of two steps. For a handshake the
data bits are held stable while a request crosses, and their routed delay
must settle within one destination period, the least time that the two-flop
request synchronizer takes. A bound of none is a single bit into a two-flop
synchronizer, whose routed delay is reported but not limited.

============================================  ===============================  ==================================  ========================
Crossing                                      What                             Synchronizer                        Routed bound
============================================  ===============================  ==================================  ========================
camera word clock to sys_clk                  pixel FIFO committed pointer     Gray pointer, two flops             skew and delay < 8.0 ns
sys_clk to camera word clock                  pixel FIFO read pointer          Gray pointer, two flops             skew and delay < 8.0 ns
camera word clock to ctrl_clk                 clock monitor count              4-bit Gray, two flops               skew and delay < 10.0 ns
camera word clock to ctrl_clk                 line event counters (good, CRC,  16-bit Gray counters, two flops     skew and delay < 10.0 ns
                                              sync loss, dropped, width)
camera word clock to ctrl_clk                 locked, training done, taps,     two flops, handshake snapshot       settle < 20.0 ns
                                              eyes, lane offsets, frame number
camera word clock to ctrl_clk                 header drop (SDRAM_STATUS 2)     toggle, two flops                   none (one bit)
ctrl_clk to camera word clock                 frame width                      handshake snapshot, read on every   settle < 10.0 ns
                                                                               line
ctrl_clk to camera word clock                 receiver hold (reset)            ``reset_sync``                      none (one bit)
engine_clk to sys_clk                         load requests, result records    ``async_fifo``                      skew and delay < 8.0 ns
sys_clk to engine_clk                         tile and parameter words, load   ``async_fifo``, tagged with         skew and delay < 8.0 ns
                                              done, FIFO read pointers         engine, context, generation
eth_rx_clk to sys_clk                         received frames                  ``async_fifo``                      skew and delay < 8.0 ns
sys_clk to eth_rx_clk                         receive FIFO read pointer        ``async_fifo``                      skew and delay < 8.0 ns
sys_clk to ctrl_clk                           register bus request             handshake                           settle < 20.0 ns
ctrl_clk to sys_clk                           register bus response            handshake                           settle < 8.0 ns
ctrl_clk to sys_clk, engine_clk               configuration registers          handshake, quasi-static             settle < 8.0 ns
sys_clk, engine_clk, eth_rx_clk to ctrl_clk   status and counters              handshake snapshot, every 64        settle < 20.0 ns
                                                                               ctrl_clk cycles
ctrl_clk to sys_clk, eth_rx_clk               snapshot requests                ``value_snapshot`` request, two     none (one bit)
                                                                               flops
ctrl_clk to engine_clk                        sheet start, abort, slot, sheet  ``pulse_sync`` with held data       settle < 8.9 ns
                                              number, half states, bad-line
                                              counts
sys_clk to engine_clk                         bad-line bitmap of the running   held, read after both halves close  settle < 16.0 ns
                                              sheet's slot
engine_clk to sys_clk, ctrl_clk               scheduler busy (compute window)  two flops                           none (one bit)
sys_clk to ctrl_clk                           end-of-sheet record sent         ``pulse_sync``                      none (one bit)
sys_clk to ctrl_clk                           frame complete and its bad-line  ``pulse_sync`` with held data       settle < 20.0 ns
                                              count
ctrl_clk to clk25                             confirmation, reload             ``pulse_sync``                      none (one bit)
clk25 to ctrl_clk                             watchdog state and time left     handshake snapshot                  settle < 20.0 ns
clk25 to ctrl_clk                             PLL lock status                  two flops                           none (one bit)
pins to ctrl_clk                              press_trigger, eth_int_n         two flops                           none (one bit)
PLL lock to clk25                             lock of each PLL                 two flops                           none (one bit)
clk25 to every PLL domain, camera word clock  global reset                     ``reset_sync``                      none (one bit)
ctrl_clk to sys_clk, engine_clk               domain reset requests            ``reset_sync``                      none (one bit)
sys_clk to eth_rx_clk                         receive reset                    ``reset_sync``                      none (one bit)
each FIFO side to the other                   flush request and acknowledge    two flops per flag                  none (one bit)
============================================  ===============================  ==================================  ========================

Three crossings need care beyond the table:

* The pixel FIFO commits a whole line at once, but a Gray pointer that jumps
  by 401 can be caught half changed. The pointer that crosses therefore steps
  one count per word clock toward the committed value. A line is 1,620 word
  clocks long, so the crossing pointer always catches up within the line, and
  the reader sees a line at most 401 word clocks after its last word.
* The clock monitor counter has no reset and keeps counting while the
  receiver is held, so that the monitor can see the clock come back.
* eclk to word clock is not a crossing. CLKDIVF makes the word clock from
  eclk, and only the IDDRX2F cells use both. The receiver's port is on the
  divided clock, so its testbench drives the word clock with its phase to
  eclk at that boundary.

Held fields
~~~~~~~~~~~

Three crossings take data without a synchronizer of their own and rely on the
data being held. The netlist check cannot see that, so they are waived in
``constraints/cdc_waivers.txt`` with their reasons, and a simulation-only
assertion in ``flufftail_top`` checks the hold in every top-level test.

* Scheduler start fields. The sequencer sets the sheet number, slot and half
  states a cycle before the start toggle leaves, and the bad-line counts are
  captured on the toggle's own edge. engine_clk takes all of them under
  ``start_seen``, three engine_clk edges after the toggle at the earliest.
  The HELD START FIELDS assertion fails if any field changes while the start
  toggle is in flight.
* Bad-line count of a completed frame. The completion enters the bad-line
  map's queue behind the frame's marks, and the map loads ``closed_count``
  when the completion leaves the count stage, a sys_clk cycle before the
  toggle of ``complete_cross`` leaves. The sequencer takes the count into
  ``acq_bad`` under ``complete_ctrl``, at the fourth ctrl_clk edge after the
  toggle at the earliest. ``closed_count`` loads again only at the next
  frame's completion, a sheet later. The HELD BAD COUNT assertion fails if
  it moves between its closed pulse and the ctrl_clk cycle of the
  completion.
* Bad-line bitmap. The scheduler reads the slot of a sheet only after both
  halves closed, and the slot is cleared again two sheets later. A frame's
  completion leaves the map's queue behind every mark queued before it, and
  the last of those marks reaches the RAM before the completion leaves, so
  the completion's crossing to ctrl_clk, the hand-off and the start all
  follow the last write. The HELD BITMAP assertion fails if a mark or clear
  of the slot enters the map, or a write of the slot reaches its RAM, while
  the scheduler runs, or if the last write of the slot comes less than two
  sys_clk cycles (16 ns) before the start.
  The bitmap is a distributed RAM, and nextpnr times it from its read
  address only, never from its write clock. The routed bound applies to the
  latest arrival at ``bad_lines.read_level``, which nextpnr reports from the
  scheduler's read address through the RAM and the read select. The RAM's
  delay from its write clock to its output is not in the report and is
  covered only by the 16 ns.
  The map selects the slot from a registered copy of ``sched_sheet[0]``
  of its own (``read_slot_q``), a cycle behind the scheduler's. The slot
  changes only at a start, the scheduler takes the start a cycle after
  the slot, and its first map read comes several states later. The READ
  SLOT assertion in ``flufftail_top`` fails if the copy differs from the
  scheduler's slot of the running sheet in any cycle that loads the map's
  read register (the scheduler's ``S_DMG_WAIT``).

Each assertion was seen to fail once on a planted change, with top_short
on the sources of the commit that added them. Stepping a held bad-line count
while the start toggle is in flight stops the run at 281.700 us with HELD
START FIELDS. Clearing a half's slot again when its frame completes stops it
at 281.713 us with HELD BITMAP, 24 sys_clk cycles before the start. Starting
the scheduler when the first half closes, or using one slot for every sheet,
did not trip HELD BITMAP in top_short or top_r3_sync_crc, because their
frames close together and no sheet's run overlaps the next acquisition. The
scoreboard caught the second of these. HELD BAD COUNT was planted in the
sources of 180d800 by zeroing ``closed_count`` in the cycle after its
closed pulse. top_r3_sync_crc then stops at 281.080 us ("half 0's count
moved to 0 while its completion crossed"). top_short and
top_bad_line_levels, which have no bad G0 line, pass with that plant.

Gates ahead of synchronizers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate ahead of a synchronizer can glitch, so every first synchronizer flop,
including the asynchronous reset of a ``reset_sync``, is fed by one flop, pin
or PLL lock output. The two lock outputs are synchronized to clk25 and
combined in a clk25 flop, which is the global reset of every PLL domain and
camera link. Domain reset requests and the camera hold are registered in
ctrl_clk with the control reset, and the SDRAM ready decode is registered in
sys_clk before it crosses.

A stopped oscillator also stops clk25, so PLL A's lock sets the global reset
flop directly as well. Both PLLs take clk25 as their reference, so PLL A
loses lock whenever the oscillator stops. The set is released only while
the synchronized locks still hold the flop set, so its release cannot
change the flop near a clk25 edge. This asynchronous set is waived with that
reason. A lock loss of PLL B alone reaches the resets within three clk25
cycles (120 ns), and a loss shorter than one clk25 period may be missed.

The SDRAM pad registers of each channel take the global reset from a
``reset_sync`` of their own, and ``sdram_phy`` copies it into one flop per
pad, set at once and released a clock later. The pads therefore go idle
asynchronously when the oscillator stops and release one or two sys_clk
cycles after ``rst_global_sys``, while the controller still waits out the
SDRAM power-up time. A single reset net to all 55 pad registers of a channel
was the worst sys_clk path of release 2.0.

Inside sys_clk and engine_clk every large unit takes its own registered copy
of the domain reset (``RESET COPIES`` in ``flufftail_top``), so no single
reset net spans the device, and each copy asserts and releases in the same
cycle as the others. Each SDRAM channel's arbiter and controller take one
copy each (``rst_channel`` and ``rst_channel_ctrl``), and the bridge, the
host protocol and the result packer take one each, set at once with the
domain reset.

Checking the crossings
~~~~~~~~~~~~~~~~~~~~~~

``make cdc-check`` reads the synthesized netlist with
``scripts/check_cdc.py`` and classifies every register that samples another
domain. A Gray bus is accepted only when it is proved on its logic: either a
counter in Gray code whose next value depends on itself alone, or a register
loaded from the Gray encoding of a binary counter, with the pair shown to
keep that encoding. The proof evaluates every value of the register and of
the nets it depends on (at most 24 inputs), and anything wider is a failure.
Nets driven by other state are left free, so a counterexample may be one
that the design never reaches, and the check then reports the bus as not
proven. A step back to zero is accepted, because a pointer is cleared only by
a reset or under the flush handshake, while the other side is held.

With ``CDC_REPORT`` set to a nextpnr report written with
``--detailed-timing-report``, the check follows every crossing path through
the routed nets of the report. It adds the reported clock-to-out, cell and
setup delays and compares the path with the bound of its row. A cell arc
that no reported path shows takes the largest delay seen into the same
output. The detailed report lists no net
into a LUT input, so a path through logic is bounded by the worst path that
nextpnr reports for its clock pair. nextpnr picks that path by slack, so the
bound holds up to the clock skew between the endpoints, a few tenths of a
nanosecond. Every clock-to-clock path that nextpnr reports, which it does
because ``set_false_path`` has no effect in nextpnr-ecp5, must end at a
crossing found in the netlist and be no longer than the delay found for it.
FIFO memories are bounded by their pointers. A held distributed RAM is
bounded by the latest routed arrival at its read register, or left untimed
where its row's bound is none. Paths from pins and PLL lock outputs are not
timed.

``doc/cdc.rst`` is generated from the netlist and the routed report of
seed 3 of the release 2.2 run of e0d3037, which passes the check. There the
worst Gray skew is 1.099 ns and the longest Gray bit 2.203 ns, both on
camera B's width error counter into ctrl_clk (against 10 ns), the held
bitmap arrives within 6.392 to 7.254 ns against 16.0 ns, and the held
bad-line counts into ctrl_clk are bounded by 2.125 ns, the worst path of
their clock pair, against 20 ns.

Seed 3 of the release run on commit f7bffcd passes the check with its
routed report. Its worst Gray skew
is 0.654 ns, on the return FIFO read pointer of tile channel 1 into sys_clk,
and its longest Gray bit takes 1.790 ns, on the pixel FIFO write pointer of
camera A into sys_clk, both against 8.0 ns. The held scheduler start fields
arrive within 1.853 ns against 8.9 ns, and the slowest handshake data path is
bounded by 1.983 ns against 20 ns. The worst sys_clk to engine_clk path that
nextpnr reports is 1.393 ns and ends at a FIFO flag synchronizer.

The bitmap read was measured on the earlier routed run of commit 0188947
(``make pnr SEED=1`` with ``--timing-allow-fail``). There the worst
sys_clk to engine_clk path that nextpnr reported was 1.329 ns and ended at a
FIFO pointer flop, while the last net into the bitmap's read register alone
took up to 6.29 ns. This is how we know that the bitmap read is not among the
paths that nextpnr analyses across clocks. The release run was not measured
this way.

The routed bound of the bitmap was first checked on commit 4081f2c. Its
``make pnr SEED=3`` missed sys_clk (123.37 MHz), so it packed no
bitstream, but it wrote its report. ``scripts/check_cdc.py`` with the
options of ``make cdc-check``, that report and the netlist of ``make synth``
on a clean export of the same commit passes, with arrivals of 7.266 to
8.141 ns at ``bad_lines.read_level`` against 16.0 ns. The latest of them
starts at ``bad_lines.read_slot`` and runs through the read select, not
through the RAM.

Resets
------

The global reset is the lock of both PLLs. It is asserted asynchronously in
every PLL domain and released through a two-flop ``reset_sync``, and ctrl_clk
is reset by it alone. Each camera domain, sys_clk and engine_clk can also be
reset alone, from RESET_CTRL and, for a camera, from its clock monitor. The
clk25 watchdog is reset only by configuration, so a PLL that never locks
cannot stop it.

A sys_clk or engine_clk reset from RESET_CTRL is held for 16 ctrl_clk
cycles after the last write that asked for it (``reset_hold`` in
``flufftail_top``) and then released through the domain's ``reset_sync``.
Each FIFO at the domain's boundary flushes on its own handshake
(``async_fifo``), and its sides keep refusing after the release until that
handshake has ended. The flush reaches the far side through the resetting
side's ask flop, a two-flop flag and the far side's hold flop, so the far
side can still move words for up to one period of the resetting clock and
three of its own. An engine_clk reset can thus cut a record that the
bridge's result packer has partly taken; the packer drops such a record
when the result FIFO's read side flushes (PARTIAL RECORD in
``eth_results``), and the restarted sheet writes it again. With ``FLUSH_REG`` (the tile distribution's request
FIFO) the write side's flush flag comes from a flop and rises a cycle after
the write ready falls, while the ready keeps its early term, so the port
still closes within the rule's edges, so the boundary stays closed as long as a longer reset
would keep it. A camera reset is a single ctrl_clk pulse into the link, which
holds the receiver through its own hold and the pixel FIFO's handshake. While
a domain is in reset, no port into it accepts a transfer: its FIFOs read as
full on the
far write side and as empty on the far read side, its memory and load ports
hold ready low, and its outputs read as idle. After the release, the first
transfer is accepted in the first cycle the port shows ready. The
testbench presents a transfer in exactly that cycle on the host receive
path, the camera links (after their own reset and after a sys_clk reset in a
frame), the result FIFO's write side and the tile return FIFO's write side
(where the fetch never has a word waiting, so the test forces one). Every
other boundary port is checked in every top-level test for a transfer
accepted while its logic is in reset, as the testbench note lists.

====================  =================================  ==================================  ==================================
Domain reset          What is reset                      What is kept                        Effect on the sheets
====================  =================================  ==================================  ==================================
camera A or B         receiver, training, word aligner,  clock monitor, its counters, the    once the frame is bound, its half
                      pixel FIFO (both sides, through    builder, the other camera, all      loses its remaining lines and
                      the joint handshake)               SDRAM contents, CAM_TAPS            closes at its deadline (state 3),
                                                                                             or at once with state 1 if the
                                                                                             clock was lost. Before the bind,
                                                                                             the rest of the frame is lost as
                                                                                             well, because the link relocks
                                                                                             only after a sweep in an idle
                                                                                             stretch. The half then closes at
                                                                                             its deadline with state 3 if a
                                                                                             line of the frame was taken before
                                                                                             the reset, and with state 2 if
                                                                                             none was
sys_clk               SDRAM controllers and arbiters,    SDRAM contents (the reset is far    both camera links are reset with
                      pyramid builders, MAC transmit,    shorter than the 64 ms refresh      it and the builders drop the bind
                      UDP and bridge, result sender,     period), the replay state, reset    of the frame in flight, so both
                      the sys_clk side of every FIFO,    epoch, result ring bookkeeping,     halves of that sheet close at the
                      both camera links (their training  sealed result packets and the       half deadline with state 3. Loads
                      is kept), the bad-line map's       RESULTS_LOST count, the bad-line    pending in sys_clk are dropped
                      queue                              map's words and counts and a        and issued again. Records in the
                                                         clear in progress                   result FIFO and in the packet
                                                                                             being filled are lost and counted
                                                                                             in their sheet's end-of-sheet
                                                                                             record. A lost end-of-sheet
                                                                                             record is rebuilt by the bridge
engine_clk            engines, scheduler, compare, the   everything in sys_clk and           the sheet in progress is started
                      engine side of the load and        ctrl_clk, the sheet's data          again from its first job if its
                      result FIFOs                                                           compute deadline has not passed.
                                                                                             Results already sent repeat,
                                                                                             identical
====================  =================================  ==================================  ==================================

What the host sees of each reset:

=================  ===========================  ==============================  ======================================
Reset              Asserted by                  Clears                          Seen by the host
=================  ===========================  ==============================  ======================================
configuration      power-up or PROGRAMN         everything, the clk25           no answer until both PLLs lock and
                                                watchdog starts in the upgrade  the bridge is out of reset, then
                                                image                           every register at its reset value
global             either PLL unlocked (both    ctrl_clk and through it every   no answer while it lasts. Afterwards
                   locks, clk25 flop)           domain below, the replay state  every register, counter, the session
                                                and epoch, the ring             and the epoch are at reset values,
                                                bookkeeping, RESULTS_LOST       ``eth_rst_n`` is low for 10 ms, LED 0
                                                                                is off while it lasts
sys_clk            RESET_CTRL bit 2             SDRAM controllers, builders,    a request in flight gets no response,
                                                bridge, result sender, the      and its repeat is answered at most
                                                sys_clk side of every FIFO,     once. RECORDS_SENT, RING_WRITES,
                                                and eth_rx_clk after it         TX_FRAMES, the RX counters, ETH_STATUS
                                                                                bit 2 and the SDRAM counters restart
                                                                                from 0. Lost records show in the
                                                                                end-of-sheet record and RESULTS_LOST.
                                                                                RESET_COUNT 23:16 steps by one
engine_clk         RESET_CTRL bit 3             engines, scheduler, the engine  the running sheet starts again and its
                                                side of the load and result     records repeat, identical. JOBS_DONE
                                                FIFOs, the job counters         to RESULTS_DAMAGED restart from 0.
                                                                                RESET_COUNT 31:24 steps by one
camera A or B      RESET_CTRL bit 0 or 1, or    receiver, training state, word  CAM_STATUS shows the domain in reset,
                   the clock monitor            aligner, both sides of the      then training and relocking. A half
                                                pixel FIFO                      whose frame is bound closes with state
                                                                                3, or state 1 for a lost clock. Before
                                                                                the bind, the rest of the frame is
                                                                                lost as well, because the link relocks
                                                                                only after a sweep in an idle stretch.
                                                                                The half then closes at its deadline
                                                                                with state 3 if a line of the frame
                                                                                was taken before the reset, and with
                                                                                state 2 if none was. RESET_COUNT steps
                                                                                by one for a RESET_CTRL request or a
                                                                                hold of the clock monitor
eth_rx_clk         the sys_clk reset            MAC receive, receive FIFO       frames arriving during it are lost
                   (``reset_sync``)             write side, RX counters         without a count
=================  ===========================  ==============================  ======================================

The STATUS bits that show a domain in reset are those of the RTL, which
differ from the register table (ports and registers note, differences
between this note and the RTL). The clears were read in ``flufftail_top``,
``clock_reset``, ``sheet_sequencer``, ``eth_results``, ``eth_core``,
``eth_tx`` and ``mac_rx`` on commit 5af7325. Three entries were not read in
the RTL. The replay state, the epoch and the at-most-once answer come from
the host protocol note, the clear of the SDRAM counters from the ports and
registers note, and the restart of the sheet with its identical repeat from
the top-level reset tests (``runs/top-resets.md``).

Details of each:

* Camera. The receiver and the read side of its pixel FIFO are reset
  together through the handshake in ``pixel_fifo``, so both pointers restart
  from zero and the reader never sees stale words. The clock monitor holds
  the receiver until the clock has run for 100 us. A register-requested reset
  does not change the clock monitor's verdict.
* sys_clk. After the release the SDRAM controller reissues precharge, refresh
  and mode register commands without the power-up wait. The tile
  distribution keeps the requests that it had accepted on the engine_clk
  side and replays them once the sys_clk side is out of reset, dropping the
  words of the interrupted reads by their generation, so every request still
  gets exactly one ``load_done`` and the scheduler never reissues a load.
  The scheduler takes LOAD_SCHED words in order without an address, so the
  replay of a cut LOAD_SCHED load skips the words that were delivered before
  the flush. Records still in the result FIFO when it flushes are neither
  sent nor written to the ring. A record that the flush cuts in two is
  dropped whole. The write side takes the rest of it from the scheduler
  after the flush without storing it, so a record reaches the bridge whole
  or not at all, and the bridge counts it as lost. The host sees the gap
  from the job numbers and the end-of-sheet counts. A request in flight on
  the register bus handshake is completed or dropped by the ctrl_clk side,
  and the host protocol note gives the host's view.
* engine_clk. Every context's generation number advances, and returns tagged
  with an old generation are dropped, so no word from before the reset
  reaches a new tile. The sequencer restarts the running sheet.

What the global reset does is simply everything. It is the only reset of
ctrl_clk, so the registers, deadlines and sheet numbering survive every
domain reset.
