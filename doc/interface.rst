Ports and registers
===================

This note gives everything that can be observed at the image's pins and on
its register bus, so that a testbench can be written from it alone. Data
formats (link packets, SDRAM layout, job tables, result records) are in the
formats note, the host protocol in the host protocol note, and pin balls and
I/O standards in the pin plan note. Timing at the pins is in the I/O timing
note.

Top-level ports
---------------

Every port has exactly one pin and I/O standard in ``constraints/flufftail.lpf``.
The domain column names the clock that launches or captures the port.

===============  =====  =====  ============  =============================================
Port             Dir    Width  Domain        Behaviour
===============  =====  =====  ============  =============================================
clk25            in     1      own           25 MHz oscillator, PLL A and PLL B reference,
                                             watchdog clock
press_trigger    in     1      async         rising edge starts a sheet, see below
status_led       out    4      ctrl_clk      see the LED table
cam0_clk         in     1      own           camera A forwarded clock, 200 MHz, LVDS pair
cam0_d           in     2      cam0 edge     camera A lanes, 400 Mb/s DDR, LVDS pairs
cam0_trig        out    1      ctrl_clk      high for 10 us from each accepted trigger
cam1_clk         in     1      own           camera B, as cam0_clk
cam1_d           in     2      cam1 edge     camera B, as cam0_d
cam1_trig        out    1      ctrl_clk      as cam0_trig
sdram0_clk       out    1      sdram_pad     channel A clock, sdram_pad_clk through ODDRX1F
sdram0_cke       out    1      sys_clk       low until the power-up wait ends
sdram0_cs_n      out    1      sys_clk       high (deselect) while idle or in reset
sdram0_ras_n     out    1      sys_clk       command
sdram0_cas_n     out    1      sys_clk       command
sdram0_we_n      out    1      sys_clk       command
sdram0_ba        out    2      sys_clk       bank
sdram0_a         out    12     sys_clk       row, column, mode
sdram0_dqm       out    4      sys_clk       byte masks, high during initialization and resets
sdram0_dq        inout  32     sys_clk       data, driven only during write bursts
sdram1_*         as A   as A   as A          channel B, as channel A
eth_rxc          in     1      own           PHY receive clock, 125 MHz
eth_rx_ctl       in     1      eth_rx_clk    RGMII RX_DV and RX_ER, DDR
eth_rxd          in     4      eth_rx_clk    RGMII receive data, DDR
eth_txc          out    1      sys_clk       transmit clock, 125 MHz, edge-aligned
eth_tx_ctl       out    1      sys_clk       RGMII TX_EN and TX_ER, DDR
eth_txd          out    4      sys_clk       RGMII transmit data, DDR
eth_mdc          out    1      ctrl_clk      2.5 MHz while an MDIO access runs, else low
eth_mdio         inout  1      ctrl_clk      MDIO data, released between accesses, pull-up
eth_rst_n        out    1      ctrl_clk      PHY reset, low until 10 ms after the PLLs lock
                                             and while PHY_CTRL bit 0 is set
eth_int_n        in     1      async         PHY interrupt, shown in ETH_STATUS only
flash_cs_n       out    1      ctrl_clk      QSPI chip select, high while idle
flash_d          inout  4      ctrl_clk      QSPI data, single-bit commands then quad
reconfig_n       out    1      clk25         open drain to PROGRAMN, pulled low to reconfigure
===============  =====  =====  ============  =============================================

The flash clock has no port of its own. It is the dedicated configuration
clock pin, driven through ``USRMCLK`` at 25 MHz during a flash access and held
low otherwise.

The press trigger is sampled by ctrl_clk through two flops. A rising edge is
taken when three successive samples after a low sample are high. A pulse
high for 80 ns or more always counts, and one shorter than 40 ns never does.
Every accepted edge starts a new sheet and a 10 us pulse on both camera
trigger outputs.

=======  ==========================================================
LED      Meaning
=======  ==========================================================
0        blinks at 1 Hz while both PLLs are locked, off otherwise
1        camera A locked
2        camera B locked
3        on in the upgrade image, blinks at 4 Hz in the golden image
         after a fallback, off in the golden image otherwise
=======  ==========================================================

After configuration and until both PLLs lock, every output is at its idle
level: SDRAM ``cke`` low and ``cs_n`` high, ``dq`` released, ``eth_txc``
stopped, ``eth_rst_n`` low, ``flash_cs_n`` high, ``reconfig_n`` released and
the camera triggers low. The one exception is the upgrade image's watchdog,
which runs on the oscillator without the PLLs, so an upgrade whose PLLs never
lock still pulls ``reconfig_n`` low when its 30 s run out. The four-state run
after reset must show no unknown value on any of these.

In a sys_clk reset the RGMII transmit pins are low from the first sys_clk
edge of the reset: ``eth_txc`` stops low, ``eth_tx_ctl`` and ``eth_txd`` are
low, and a frame in flight is cut. If sys_clk itself stops, the pins keep
their last levels, ``eth_tx_ctl`` possibly high, until the clock returns
(I/O timing note, section RGMII).

Register bus
------------

The register bus runs in ctrl_clk. It has 16-bit byte addresses and 32-bit
data, and every access is a whole aligned word (address bits 1:0 are
ignored). The only master is the host protocol bridge, which reaches the bus
through a handshake from sys_clk. A read of an unmapped address returns 0 and
a write to one is ignored.

Every register lives in ctrl_clk, including the configuration of units in
other domains. Configuration crosses to its unit as a quasi-static value
through a handshake, and status comes back as a snapshot refreshed at least
every 64 ctrl_clk cycles (1.28 us), so a status read can be that old. A
register access is never refused because a unit is in reset. A write to the
configuration of a unit in reset is kept in ctrl_clk and takes effect when the
unit leaves reset, and the status of a unit in reset reads as its reset value
unless the table says the counter is kept in ctrl_clk.

Access types are RO (read only), RW (read and write), W1C (write 1 to clear
that bit) and WO (write only, reads 0). Counters are unsigned, wrap at 2^32
and are cleared only by the global reset unless their row says otherwise.
Reset values are those after the global reset.

==============  ============================
Base            Block
==============  ============================
0x0000          global
0x0100          sheet sequencer
0x0200          camera A
0x0240          camera B
0x0300          SDRAM channel A
0x0340          SDRAM channel B
0x0400          scheduler and results
0x0500          Ethernet and host protocol
0x0600          flash updater
0x0700          flash page buffer
0x0800          boot record and watchdog
==============  ============================

Global
~~~~~~

=======  ===========  ======  ============  ===============================================
Offset   Name         Access  Reset         Fields
=======  ===========  ======  ============  ===============================================
0x0000   ID           RO      0x46544731    constant
0x0004   VERSION      RO      build         7:0 minor, 15:8 major, 16 image (0 golden,
                                            1 upgrade), 17 curvature term present;
                                            0x00030204 in the 2.4 upgrade image
                                            (0x00030203 in 2.3, 0x00030202 in
                                            2.2, 0x00030201 in 2.1, 0x00030200
                                            in 2.0), 0x00000100 in the 1.0
                                            golden image
0x0008   STATUS       RO      see fields    0 PLL A locked, 1 PLL B locked, 2 camera A
                                            domain in reset, 3 camera B in reset,
                                            4 sys_clk in reset, 5 engine_clk in reset,
                                            6 SDRAM A ready, 7 SDRAM B ready, 8 camera A
                                            locked, 9 camera B locked, 10 scheduler busy,
                                            11 acquisition open
0x000C   RESET_CTRL   WO      0             write 1 to reset a domain alone: 0 camera A,
                                            1 camera B, 2 sys_clk, 3 engine_clk
0x0010   SCRATCH      RW      0             31:0 free
0x0014   RESET_COUNT  RO      0             domain resets from any cause, 8-bit wrapping
                                            counts: 7:0 camera A, 15:8 camera B,
                                            23:16 sys_clk, 31:24 engine_clk
=======  ===========  ======  ============  ===============================================

STATUS bits from other clocks reach ctrl_clk through two-flop synchronizers.
Bits 0 and 1 are each PLL's own lock. A lost lock is the global reset, so a read
that the bus answers shows both set. Bit 11 is set from the accepted trigger
until both halves of that sheet have closed.

RESET_COUNT counts each reset of a domain once, at the rise of the domain's
reset state in ctrl_clk (the state that STATUS bits 2 to 5 show). A request
merged into a running reset therefore does not count again. A camera domain
counts the resets begun by RESET_CTRL and those begun by its clock monitor.
A sys_clk reset also makes each camera link resynchronize its pixel FIFO,
which resets the link, and that reset is counted as the sys_clk reset only.
A camera bit written together with bit 2 is merged into the sys_clk reset
and counts as the sys_clk reset only.

RESET_CTRL bits are self-clearing. A write that arrives through the host
protocol takes effect only after its response has left, as the host protocol
note requires. The reset controller then holds the domain in reset for at
least 16 ctrl_clk cycles and until every FIFO at the domain's boundary has
finished its flush handshake, and releases it through the domain's two-flop
synchronizer. What each domain reset does is described in the clock and reset
note. A bit written while its domain is already in reset is merged into the
running reset.

Sheet sequencer
~~~~~~~~~~~~~~~

=======  =================  ======  ==========  ==========================================
Offset   Name               Access  Reset       Fields
=======  =================  ======  ==========  ==========================================
0x0100   FRAME_WIDTH        RW      1600        10:0 pixels, a multiple of 16, 16 to 1600,
                                                shadow taken into use at the next trigger
0x0104   FRAME_HEIGHT       RW      1000        9:0 lines, a multiple of 4, 4 to 1000,
                                                shadow taken into use at the next trigger
0x0108   HALF_DEADLINE      RW      831500      31:0 ctrl_clk cycles from the trigger
                                                (16.63 ms)
0x010C   COMPUTE_DEADLINE   RW      800000      31:0 ctrl_clk cycles from the sheet's
                                                last line (16 ms)
0x0110   GATE_DEADLINE      RW      1000000     31:0 ctrl_clk cycles from the sheet's
                                                last line (20 ms)
0x0114   SHEET_COUNT        RO      0           15:0 sheets closed, 31:16 number of the
                                                last sheet that the scheduler finished
0x0118   LAST_SHEET         RO      0xFFFF0000  7:0 half A state, 15:8 half B state of the
                                                last closed sheet, 31:16 number of the
                                                last triggered sheet, which is acquiring
                                                while STATUS bit 11 is set
0x011C   SHEET_ERRORS       RO      0           15:0 sheets aborted at the compute
                                                deadline or at trigger N + 2, 31:16
                                                sheets whose end-of-sheet record
                                                missed the gate deadline
0x0120   TRIGGER_OVERRUNS   RO      0           15:0 triggers that arrived while a half of
                                                the previous sheet was still open,
                                                31:16 triggers refused because the
                                                previous sheet could not be handed off
0x0124   SIZE_REFUSALS      RO      0           reads 0 in 2.1, where no size write is
                                                refused (2.0: writes refused while
                                                STATUS bit 11 was set)
0x0128   FRAME_SIZE         RO      0x03E80640  10:0 width and 25:16 height in use, taken
                                                at the last trigger that opened
                                                acquisition
=======  =================  ======  ==========  ==========================================

The 16-bit counters of this block wrap. Values of FRAME_WIDTH and
FRAME_HEIGHT outside their rules are stored as written, and what the
receivers and builders then do is not specified.

FRAME_WIDTH and FRAME_HEIGHT are shadow registers (specification, section
*Frame size*). A write is always taken and reads back at once. The trigger
that opens acquisition copies both into the size in use, which FRAME_SIZE
reads and which travels with the sheet through the sequencer's queue to
the scheduler at every start and restart. A write in the cycle of that
trigger goes into use at the next one. The receivers and builders see the
size in use through their snapshots, which ask for a fresh copy every 64
cycles of the unit's clock, so within about 0.8 us at 100 MHz and above.
The camera must not send the sheet's first line sooner than that after its
trigger (section *Frame size after a sheet*).

The three deadlines are compared while the sheet runs, so a
write takes effect at once, and a value below the time already elapsed fires
in the next cycle. Half states are those of the formats note (0 complete,
1 clock lost in the frame, 2 no frame, 3 incomplete). Sheet N uses sheet slot
N mod 2 and job table buffer N mod 2.

Frame size after a sheet
~~~~~~~~~~~~~~~~~~~~~~~~

The size in use changes only at a trigger that opens acquisition, and each
unit keeps the size of a frame from that frame's first line:

* The receiver (``cam_link_rx``) takes the width at the first packet header
  of each new frame number and keeps it for the frame. It compares the width
  in every header of the frame with it and counts the packet's pixels
  against it.
* The builder (``pyramid_builder``) takes its copies of width and height
  when it begins a frame (``S_BEGIN``) and uses them for each line's G0, G1
  and G2 commands, for placing lines by number and for the end of the frame.
* A half that closes at its deadline, on a clock loss or on an overrun
  closes in the sequencer at once. The builder closes the frame at its next
  line boundary, and lines of that frame still in the pixel FIFO or on the
  link pass through as unplaced lines with the frame's own size, whatever
  the registers hold by then.
* The scheduler takes the size from the sequencer with every start and
  restart of a sheet (``sched_size``, a held start field), so a sheet that
  waits or restarts after an engine_clk reset uses the size it was acquired
  with (design review, M1).

The size in use reaches the receivers and builders through snapshots of at
most 64 cycles of their clock plus the synchronizers, about 0.7 us at
100 MHz, well before the camera's first line. A header whose frame number
is corrupted (the CRC is known only at the end of its line) or a link reset
makes the receiver take the width again, so the rest of an old frame can
then be counted against a new width. The builder's simulation check
(``FRAME SIZE``) stops a simulation when its per-frame copies change
between a frame's first line and its close.

Cameras
~~~~~~~

Camera A is at 0x0200 and camera B at 0x0240, with the same layout.

=======  ==============  ======  =====  =================================================
Offset   Name            Access  Reset  Fields
=======  ==============  ======  =====  =================================================
+0x00    CAM_STATUS      RO      0      0 locked, 1 clock present, 2 domain in reset,
                                        3 training done, 4 bad-line map overflow of
                                        the half, 10:8 lane 0 bit offset, 14:12
                                        lane 1 bit offset, 31:16 frame number of
                                        the last packet committed, other bits read 0
+0x04    CAM_TAPS        RO      0      6:0 lane 0 DELAYF tap, 14:8 lane 1 tap,
                                        22:16 lane 0 eye width in taps, 30:24 lane 1
                                        eye width, other bits read 0
+0x08    GOOD_LINES      RO      0      15:0 lines committed with verdict good
+0x0C    CRC_ERRORS      RO      0      15:0 lines committed with verdict CRC error
+0x10    WIDTH_ERRORS    RO      0      15:0 packets dropped because their header
                                        width was not FRAME_WIDTH
+0x14    SYNC_LOSSES     RO      0      15:0 losses of lock after 4,096 bytes other
                                        than idle without a sync word
+0x18    CLOCK_LOSSES    RO      0      15:0 clock losses declared by the monitor
+0x1C    LINES_DROPPED   RO      0      15:0 packets dropped by the receiver: cut by
                                        a sync word inside the header, no room in
                                        the pixel FIFO for the header, a width other
                                        than FRAME_WIDTH, or cut short by a full
                                        pixel FIFO
=======  ==============  ======  =====  =================================================

The counters are 16 bits wide, wrap at 2^16 and read 0 in 31:16. GOOD_LINES,
CRC_ERRORS, WIDTH_ERRORS, SYNC_LOSSES and LINES_DROPPED count every packet of
the link, whether or not its frame belongs to a sheet. A packet of the wrong
width counts in both WIDTH_ERRORS and LINES_DROPPED. They are Gray counters in
the word clock, read through two-flop synchronizers, and CLOCK_LOSSES counts
in ctrl_clk. All six are cleared only by the global reset, so they survive a
camera or sys_clk reset.

The bit offsets are the positions, 0 to 7, at which the word aligner found
each lane's sync pattern when it last locked. They read 0 from the start
of a camera domain reset until the next lock. The frame number is taken from the header
of every packet that is committed to the pixel FIFO (any verdict) or dropped
for its width. The eye width is the longest run of good taps found by the
last sweep that was accepted, saturated at 127, and the tap is set to the
middle of that run. The frame number and the eye widths, like the taps,
are read through a snapshot from the word clock.

A training sweep steps both lanes through the 128 DELAYF taps. Each tap after
the first takes 27 word clocks: two to move the delay line, eight to settle,
16 that are sampled and one to judge them. The sweep therefore takes exactly
3,429 word clocks (34.3 us at 100 MHz) from the move to tap 1 to the choice of
the centre, and the camera testbench checks this figure on every sweep.

A sweep runs after the global reset, after every camera domain reset (a
RESET_CTRL request or a hold of the clock monitor), after a loss of lock, and
when a receiver that is trained but not locked sees 4,096 bytes other than
idle without a sync word. It starts in the first idle stretch after the
release (64 idle words), and the receiver locks on the next sync word after
it. The resynchronization of the links after a sys_clk reset keeps the
training.

CAM_STATUS bit 0 clears when the camera domain is reset and whenever the lock
is lost. Bit 3 reads 0 from the start of a camera domain reset or of a sweep
until the new taps are accepted. CAM_TAPS keeps the taps and eye widths of
the last accepted sweep through the reset and the new sweep, changes when
the new centre is chosen and clears only on the global reset, so it reads 0
after power-up until the first sweep is accepted. Bit 4 is set when a bad-line mark or the frame's completion
was lost because the half's queue was full, and stays set until a sys_clk
reset. A frame whose completion was lost closes at the half deadline with
state 3.

SDRAM channels
~~~~~~~~~~~~~~

Channel A is at 0x0300 and channel B at 0x0340, with the same layout. The five
ports of a channel are numbered 0 pyramid writes of its own half, 1 mirrored
G1 and G2 writes of the other half, 2 engine reads (tiles, point lists, job
tables), 3 result ring writes and 4 host reads and writes.

=============  ==============  ======  =====  ===========================================
Offset         Name            Access  Reset  Fields
=============  ==============  ======  =====  ===========================================
+0x00          SDRAM_STATUS    RO,     0      0 initialization done, 1 domain in reset
                               W1C            (sys_clk), 2 pyramid write overflow seen
                                              (W1C)
+0x04 + 4p     PORT_WORDS      RO      0      words moved by port p (0 to 4)
+0x18 + 4p     WINDOW_WORDS    RO      0      words moved by port p in the last compute
                                              window
+0x2C          HOST_LATENCY    RO      0      15:0 worst host command latency in the last
                                              window, 31:16 worst since reset, sys_clk
                                              cycles, saturating
+0x30          WINDOW_CYCLES   RO      0      length of the last compute window in
                                              sys_clk cycles
=============  ==============  ======  =====  ===========================================

We read what the counters count in ``sdram_arbiter``. A write word counts
when the controller takes it from the port's staging buffer into a burst,
and a read word when it is returned to the port, one sys_clk cycle late in
both cases. The compute window is the time the scheduler is busy, as seen in
sys_clk, with its edges registered on entry to the arbiter, so it opens and
closes one sys_clk cycle after the synchronized busy flag. It opens when the scheduler starts a sheet, which is at the sheet's
hand-off when the scheduler is free and later when it still runs the
previous sheet, and it closes when the sheet's last job has ended or the
sheet has been aborted and drained. The busy flag is cleared by an
engine_clk reset, so such a reset closes the window and the restarted sheet
opens a new one. At the close the WINDOW registers take the words of
the window and its length in cycles. A sys_clk reset inside a window clears
the counts, and that window is not latched. Host latency is counted from the
first cycle a host command sits in the arbiter's holding register to the
cycle its first data word moves. The time a command waits at the port behind
the host's own previous command is not counted. These counters live in
sys_clk and are cleared by a sys_clk reset. The result ring is kept on
channel A, so port 3 of channel B stays at 0.

The pyramid builder cannot hold the camera back, so when its SDRAM writes fall
behind, the pixel FIFO of its half fills. SDRAM_STATUS bit 2 of channel A is
set when a line of half A reaches builder A cut short by a full pixel FIFO
(the overflow verdict), or when camera A drops a packet whole because the
FIFO had no room for its header, and the same holds for channel B and half
B. The second kind of line never reaches the builder and also counts in
LINES_DROPPED of its camera. The bit is kept in ctrl_clk, so a sys_clk reset
does not clear it. A write with bit 2 set clears it, and an overflow in the
cycle of that write wins.

Scheduler and results
~~~~~~~~~~~~~~~~~~~~~

=======  ========================  ======  =====  ========================================
Offset   Name                      Access  Reset  Fields
=======  ========================  ======  =====  ========================================
0x0400   SCHED_STATUS              RO      0      0 busy, 1 domain in reset, 31:16 engine
                                                  contexts busy (bit 16 + 2e + c)
0x0404   SCHED_SHEET               RO      0      15:0 sheet computing or last computed,
                                                  31:16 job count that the scheduler
                                                  read from its table, at most 1,024
0x0408   JOBS_DONE                 RO      0      jobs ended, any status
0x040C   JOBS_ABORTED              RO      0      jobs ended with status ABORTED
0x0410   RESULTS_OK                RO      0      jobs ended with status OK
0x0414   RESULTS_NO_CANDIDATE      RO      0      status NO_CANDIDATE
0x0418   RESULTS_UNINSPECTED       RO      0      status UNINSPECTED
0x041C   RESULTS_TILE_TOO_LARGE    RO      0      status TILE_TOO_LARGE
0x0420   RESULTS_BAD_JOB           RO      0      status BAD_JOB
0x0424   RESULTS_DAMAGED           RO      0      records with the DAMAGED bit set
0x0428   RECORDS_SENT              RO      0      result records pushed to the host
0x042C   RING_WRITES               RO      0      result records written to the ring
0x0430   RESULTS_LOST              RO      0      15:0 records lost in sys_clk resets,
                                                  31:16 end-of-sheet records rebuilt by
                                                  the bridge, each wrapping
=======  ========================  ======  =====  ========================================

The job counters live in engine_clk and are cleared by an engine_clk reset.
SCHED_STATUS 31:16 and SCHED_SHEET 31:16 are snapshots from engine_clk. The
job count is read from the table a few microseconds after the start, so 31:16
of SCHED_SHEET shows the previous sheet's count until then. An engine_clk
reset clears it to 0 until the restarted sheet reads its table again.
RECORDS_SENT and RING_WRITES live in sys_clk and are cleared by a sys_clk
reset. End-of-sheet records count in RECORDS_SENT and RING_WRITES but not in
the job counters. RESULTS_LOST lives in sys_clk and is cleared only by the
global reset, because it counts what sys_clk resets lose. Its low half adds
the records lost field of every end-of-sheet record, and its high half counts
the records with REBUILT set (formats note, result records).

Ethernet and host protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==============  ======  ===========  ===========================================
Offset   Name            Access  Reset        Fields
=======  ==============  ======  ===========  ===========================================
0x0500   MAC_HIGH        RW      0x00000200   15:8 first byte on the wire, 7:0 second
0x0504   MAC_LOW         RW      0x00000001   31:24 third byte to 7:0 sixth byte
0x0508   IP_ADDR         RW      0xC0A80132   31:24 first octet (192.168.1.50)
0x050C   UDP_PORT        RW      18247        15:0 the port served (0x4747)
0x0510   ETH_STATUS      RO,     0            0 receive clock present, 1 eth_int_n low,
                         W1C                  2 receive FIFO overflow seen (W1C)
0x0514   RX_FRAMES       RO      0            frames received with a good FCS
0x0518   RX_ERRORS       RO      0            frames with a bad FCS, runts, giants and
                                              frames with RX_ER during RX_DV
0x051C   RX_DROPS        RO      0            frames dropped because the receive FIFO was
                                              full or both held frames were busy
0x0520   TX_FRAMES       RO      0            frames sent
0x0524   MDIO_CMD        RW      0            4:0 register (REGAD), 9:5 PHY address
                                              (PHYAD), 10 write (1 write, 0 read),
                                              11 start (reads 0), 31:16 write data
0x0528   MDIO_STATUS     RO      0            0 busy, 31:16 data of the last read access
0x052C   PHY_CTRL        RW      0            0 hold the PHY in reset (eth_rst_n low)
0x0530   TABLE_REFUSALS  RO      0            15:0 MEM_WRITE requests refused with
                                              TABLE_LIVE, wrapping
=======  ==============  ======  ===========  ===========================================

ETH_STATUS bit 2 is kept in ctrl_clk. It is set when the receive side first
refuses a byte because its FIFO is full, and again at every frame that the
receive side drops for a full FIFO (each step of its own drop count, which
RX_DROPS includes). A write with bit 2 set clears it, and a set in the cycle
of that write wins.

The host protocol note must name the same default port. MAC, IP and port changes are taken by the bridge between frames, after
the response to the write that made them has left, so that response still
uses the old addresses. The frame counters live in sys_clk (RX counters in
eth_rx_clk) and are cleared by a reset of their domain. The reset epoch and
sequence state of the protocol are not registers. They are carried in every
response.

PHY management
~~~~~~~~~~~~~~

The PHY is managed through IEEE 802.3 clause 22 frames on ``eth_mdc`` and
``eth_mdio``, run in ctrl_clk. A write to MDIO_CMD with bit 11 set starts one
access with the fields of that write. Bit 11 is not stored and reads 0, and
the other fields read back as written (bits 15:12 read 0). A write to
MDIO_CMD while MDIO_STATUS bit 0 is set is ignored whole: its fields are not
stored and no access starts. A write with bit 11 clear only stores the fields.

Every access is one frame of 64 bits, sent most significant bit first:

=========  ====  ======================  ======================================
Field      Bits  Write access            Read access
=========  ====  ======================  ======================================
preamble   32    all 1                   all 1
ST         2     01                      01
OP         2     01                      10
PHYAD      5     MDIO_CMD 9:5            MDIO_CMD 9:5
REGAD      5     MDIO_CMD 4:0            MDIO_CMD 4:0
TA         2     10                      released, the PHY drives the second
                                         bit low
data       16    MDIO_CMD 31:16          driven by the PHY, into MDIO_STATUS
                                         31:16
=========  ====  ======================  ======================================

Each bit takes one MDC period of 20 ctrl_clk cycles (400 ns, 2.5 MHz): MDC is
low for 10 cycles and then high for 10. MDC is low between accesses and the
first bit starts with MDC low, so a frame has exactly 64 rising edges. The
FPGA drives the first bit two ctrl_clk cycles after the starting write and
changes ``eth_mdio`` only in the ctrl_clk cycle in which MDC falls, so each
bit it drives is steady from 200 ns before to 200 ns after the rising edge at which
the PHY samples it. In a read the FPGA releases ``eth_mdio`` when MDC falls
after the last REGAD bit and keeps it released to the end of the frame. It
takes each data bit through a two-flop synchronizer, at the value that the
pin had two ctrl_clk cycles (40 ns) before MDC rises, which leaves 60 ns
after the 300 ns output delay that clause 22 allows the PHY. The TA bit
driven by the PHY is not checked.

MDC falls for the last time 64 MDC periods (1,280 ctrl_clk cycles, 25.6 us)
after the first bit is driven. In that cycle the FPGA releases ``eth_mdio``,
MDIO_STATUS bit 0 clears and, for a read, MDIO_STATUS 31:16 takes the 16 data
bits (the first bit in bit 31). A status read that shows busy clear therefore shows the data
of the read that ended. A write access leaves 31:16 as they were. The line
has a pull-up (pin plan note), so a read from an address where no PHY answers
returns 0xFFFF. MDIO_STATUS bit 0 reads 1 from the cycle after the starting
write. A new access may start as soon as bit 0 clears. Its first bit is driven
two cycles after its write, and a register access through the bridge takes
far longer than the 100 ns for which a PHY may still drive the last data bit
of a read.

``eth_rst_n`` is low from configuration until 500,001 ctrl_clk cycles (10 ms)
after the global reset ends, and low while PHY_CTRL bit 0 is set. Setting or
clearing the bit changes ``eth_rst_n`` two ctrl_clk cycles after the write,
with no new 10 ms wait, so the host keeps the bit set for as long as the
PHY's reset pulse needs. MDIO accesses are not held off while the PHY is in
reset, and a read then returns 0xFFFF.

Flash updater
~~~~~~~~~~~~~

=================  ============  ======  =====  ========================================
Offset             Name          Access  Reset  Fields
=================  ============  ======  =====  ========================================
0x0600             FLASH_CMD     WO      0      3:0 command: 1 read page, 2 program page,
                                                3 erase 4 kB sector, 4 erase 64 kB block,
                                                5 verify the upgrade slot
0x0604             FLASH_STATUS  RO      0      0 busy, 1 refused, 2 flash error or
                                                time-out, 3 verify matched, 7:4 last
                                                command
0x0608             FLASH_ADDR    RW      0      23:0 byte address
0x060C             FLASH_CRC     RO      0      CRC-32 computed by the last verify
0x0700 + 4k        FLASH_PAGE    RW      0      page buffer word k (0 to 63), page byte
                                                4k in 7:0
=================  ============  ======  =====  ========================================

Read page copies the 256 bytes at FLASH_ADDR (rounded down to a page) into the
page buffer. Program page writes the buffer to the page at FLASH_ADDR. Verify
reads the upgrade slot over the length given in the boot record, computes its
CRC-32 (the link's CRC) and, only if it equals the record's CRC, programs the
verified word of the record and reads it back. Bits 1 to 3 of FLASH_STATUS
describe the last command and are cleared when the next one starts.

A command is refused (status bit 1, nothing is sent to the flash) when an
erase or program touches 0x000000 to 0x7EFFFF (the golden image), when a
program would clear any bit of the verified word (0x7F0010 to 0x7F0013, so
the page buffer must hold 0xFF there), or when a command is written while the
updater is busy. Erasing the boot record block is allowed and leaves the slot
unverified.

Boot record and watchdog
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ============  ======  =======  ==============================================
Offset   Name          Access  Reset    Fields
=======  ============  ======  =======  ==============================================
0x0800   CONFIRM       WO      0        write 0x434F4E46 to confirm, other values are
                                        ignored
0x0804   WATCHDOG      RO      see      0 running, 1 confirmed, 2 confirm programming
                               fields   failed, 31:16 time left in ms
0x0808   BOOT_STATUS   RO      boot     0 image (0 golden, 1 upgrade), 1 record valid,
                                        2 slot verified, 3 trial mark set, 4 fallback,
                                        5 trial log full, 31:16 free log entries
0x080C   BOOT_VERSION  RO      boot     upgrade version from the record
0x0810   BOOT_LENGTH   RO      boot     upgrade length in bytes from the record
0x0814   BOOT_CRC      RO      boot     upgrade CRC-32 from the record
0x0818   BOOT_CTRL     WO      0        0 start the upgrade (golden only), 1 reload
                                        the golden image (upgrade only)
=======  ============  ======  =======  ==============================================

The boot record is read at power-up and again after every verify, confirm and
start command, and the BOOT registers show the last reading. Its format and
the boot sequence are in the specification. In the upgrade image the
watchdog starts at configuration with 30 s and a write of the key stops it
once the confirm byte has been programmed and read back. In the golden image
the watchdog is not running, and the key re-arms a trial that was not
confirmed, by programming the confirm byte of the last trial. The start
command is carried out only if the record is valid and verified, the mark is
clear and the log has room. It writes the mark and then pulls reconfig_n
low. Reload pulls reconfig_n low with the mark as it is. The device releases
every output when it starts to reconfigure, so the pulse ends by itself.

Result path and engine port
---------------------------

These figures are set by the RTL and enter the rate budget of the
specification (sheet timeline). Each was read from the source named in the
table, on commit 5af7325.

================================  =====================  ==========================================
Figure                            Value                  Where it is set
================================  =====================  ==========================================
result packer, one record         10 sys_clk cycles      ``rtl/eth/eth_results.sv``: 8 words, one
                                  (80 ns)                stall cycle after the last word and one
                                                         for the registered tag compare of the next
                                                         record's first word
scheduler result port, one        16 engine_clk cycles   ``rtl/sched/search_scheduler.sv``: a word
record                            (142 ns)               every two cycles
result drain, ring write          4 sys_clk cycles per   ``rtl/eth/eth_results.sv``: read, wait,
                                  word                   offer and handshake states, ring port
                                                         ready assumed at once
result frame on the wire, 32      1,094 sys_clk cycles   ``rtl/eth/eth_tx.sv``: preamble 8, headers
records                                                  42, payload 1,040, FCS 4, one byte per
                                                         cycle. The 12-byte gap after it overlaps
                                                         the next ring write
engine ``op_ready`` after reset   low in the first two   ``rtl/engine/warp_engine.sv``: ``ready_q``
                                  engine_clk cycles      is cleared while ``rst`` or its registered
                                  after ``rst`` falls,   copy is high and is loaded again in the
                                  high from the third    next cycle
================================  =====================  ==========================================

The packer took 9 cycles per record before the seal was taken off its stall
(commit 2d901ad), and ``op_ready`` rose one cycle after the reset before the
engine's reset moved to its own copy (commit 398047e). The scheduler holds an
offered operation until ``op_ready`` (assertion in ``warp_engine``), so the
two cycles delay the first operation after an engine_clk reset by at most
one cycle and lose nothing.

The records of a sheet pass three stages in turn: the scheduler's result
port, the packer and the drain. The drain writes a sealed packet of up to 32
records to the result ring and then sends it, one packet after the other, so
it is the slowest stage at about 2,130 sys_clk cycles per full packet (1,024
for the ring write, 1,094 on the wire and about ten for state changes and
handshakes). At the field
limit of the job table (1,024 jobs) a sheet has 1,025 records with its
end-of-sheet record:

================================  =====================  =====================
Stage                             1,025 records          Rate per record
================================  =====================  =====================
scheduler port                    145.8 us               142 ns
packer                            82.0 us                80 ns
drain (32 full packets and the    about 68,300 cycles,   about 533 ns
end packet)                       0.55 ms
================================  =====================  =====================

Against the deadlines of the specification:

* Compute deadline (16 ms from the last line). A sheet's jobs end spread
  over the window, at most 1,025 records in at least the 9.1 ms that the
  specification derives for the work, one record per 8.9 us on average.
  Every stage is more than 16 times faster than that. The scheduler's own
  512-word FIFO, the 512-word result FIFO (64 records each) and the three
  packet buffers take up bursts. Even if all 1,025 records came at once (a
  sheet with both halves uninspected), the result path could hold the
  scheduler back for no longer than the drain's 0.55 ms, which the 2.3 ms
  left by the slowest measured sheet (13.715 ms) covers. A full result path
  does stall the engines, as described below. The engine port's extra cycle
  after a reset is 8.9 ns.
* Gate deadline (20 ms from the last line). The worst case is a sheet whose
  1,024 jobs all end at the compute deadline, ABORTED. Its last record then
  leaves the drain about 0.55 ms later, against the 4 ms between the two
  deadlines, which leaves about 3.4 ms less any SDRAM waits. The
  specification's 0.3 ms counts the link alone. The drain writes the ring
  before it sends, which doubles it.

A full result path stalls the engines. The packer refuses a word while all
three packet buffers are sealed and wait for the drain, while a new sheet's
claim waits (a lookup, a resend of its entry or a repeat frame) and for two
cycles per record. The result FIFO (64 records) then fills, and behind it the
scheduler's own FIFO (64 records). Once that holds more than 503 words, the
scheduler's sequencer waits in its record states (``S_FINISH`` and
``S_SHEET_END`` in ``search_scheduler.sv``) before it writes the next
record. The same sequencer starts and ends every search step and starts
every job, so meanwhile no step starts or ends, and each engine runs dry once
its queued operations are done. No record is lost, and the compute deadline
keeps running. The engines therefore stall only after about 224 records
(three packets and both FIFOs) have queued behind the drain. We read this
from ``eth_results.sv``, ``flufftail_top.sv`` and ``search_scheduler.sv``.
The eth unit test "result port refuses with three packets waiting for the
ring and loses nothing" shows the packer's part, with 96 records taken before
the refusal. No top-level test fills the scheduler's FIFO, so the engines'
stall is known from reading only.

The drain figure assumes that channel A accepts every ring word at once and
that no response or ARP frame is sent in between, so it is a lower bound.
SDRAM waits on channel A were not bounded by reading. The full-rate runs of
commit 4d605fb (``runs/top-rates.md``), which hold both of the figures above,
show every end packet on the wire at the same printed time (1 us steps) as
the sheet's last job record, at most 13.715 ms after the last line, with
1,013 records per sheet. No run has the field-limit record count.

Differences between this note and the RTL
-----------------------------------------

We compared the address and field layout of every register of this note
with ``rtl/top/regbank.sv``, ``rtl/top/flufftail_top.sv``,
``rtl/top/sheet_sequencer.sv``, ``rtl/top/clock_reset.sv`` and
``rtl/flash/flash_unit.sv``, what the camera counters count with
``rtl/camera/cam_link_rx.sv`` and what the SDRAM counters count with
``rtl/sdram/sdram_arbiter.sv``. When the frame counters step (``mac_rx``,
``eth_rx_frame``, ``eth_tx``) was not read in full. Every field that was read
is built as the tables describe it. The top-level test ``top_regs_fields``
reads the fields that were changed to match (below) after arranging the event
behind each one. The rate tests check that SDRAM_STATUS bit 2 is clear after
every sheet, and that check can now fail.

The first comparison found fields where the RTL and this note differed. The
table gives the outcome of each. The lane bit offsets, the frame number, the
eye widths, WIDTH_ERRORS and the header drops of SDRAM_STATUS bit 2 were
first taken out of the note and were built later for bring-up, so their rows
say RTL and give the first state in parentheses. Two fields stay as they are.
STATUS bits 0 and 1 read 1 on every read that the bus answers, because a lost
lock is the global reset, and they are kept so that the layout does not
change. SCHED_SHEET 31:16 comes from engine_clk and lags 15:0 at the start of
a sheet, as the scheduler section says, because the job count exists only
once the scheduler has read its table.

============================  ==========================================  ============
Register and field            Outcome                                     Settled in
============================  ==========================================  ============
STATUS bits 0 and 1           each PLL's own lock (both showed the        RTL
                              combined lock)
STATUS bits 4 and 5           4 sys_clk, 5 engine_clk (were swapped)      RTL
STATUS bit 11                 acquisition open (read 0)                   RTL
RESET_COUNT                   each domain reset counted once, camera      RTL
                              resets from the clock monitor included
                              (counted RESET_CTRL writes)
LAST_SHEET 31:16              last triggered sheet (was SHEET_COUNT       RTL
                              15:0)
SDRAM_STATUS bit 2            pyramid write overflow, W1C (read 0)        RTL
ETH_STATUS bit 2              W1C copy in ctrl_clk (was the receive       RTL
                              side's flag, sticky until its reset)
SCHED_STATUS 31:16            engine contexts busy (read 0)               RTL
SCHED_SHEET 31:16             job count of the table (read 0)             RTL
CAM_STATUS bits 4 and up      bit 4 bad-line map overflow, lane bit       RTL
                              offsets in 10:8 and 14:12 and the frame
                              number in 31:16 (read 0)
CAM_TAPS 22:16 and 30:24      eye widths of the last accepted sweep       RTL
                              (read 0)
WIDTH_ERRORS                  packets of the wrong width, also in         RTL
                              LINES_DROPPED (read 0)
SDRAM_STATUS bit 2            also set by a packet dropped for want of    RTL
                              room for its header (only the overflow
                              verdict set it)
SYNC_LOSSES, LINES_DROPPED    what the receiver counts, as the camera     note
                              table now says
camera counters               16-bit Gray counters in the word clock,     note
                              cleared only by the global reset
CAM_TAPS and bit 3 in a       CAM_TAPS keeps its value, bit 3 reads 0     RTL
camera reset                  until the new sweep is accepted (both
                              kept)
sheet slot reused while live  abort at trigger N + 2 (concurrent          RTL
                              requests below, was not built)
============================  ==========================================  ============

Sheets closed by a trigger overrun were never started, and a third hand-off
overwrote a waiting sheet in ``sheet_sequencer``. Both are settled in the RTL
(concurrent requests below). The domain reset is held for a fixed 16
ctrl_clk cycles (``reset_hold`` in ``flufftail_top``), while each FIFO side
keeps refusing after the release until its own flush handshake ends
(``async_fifo``), which has the effect that the RESET_CTRL paragraph
describes.

Requests on one register or resource
------------------------------------

The list under concurrent requests below covers the data paths. This table
adds every register and command where two requests can meet, with the
outcome read from the RTL named. Where the order is free, the table says so.

==============================  ======================================  ======================================
Requests that meet              Outcome                                 RTL read
==============================  ======================================  ======================================
host write and hardware         cannot meet, except on FLASH_PAGE       ``regbank.sv``, ``flash_unit.sv``
update of one register          (below) and the W1C bits. Every other
                                register that hardware updates is
                                read only
clearing write to a W1C bit     the set wins, so the bit reads 1 and    ``regbank.sv``
and a new event in the same     the event is not lost
ctrl_clk cycle
RESET_CTRL bit 2 or 3 written   the 16-cycle hold restarts, so the      ``flufftail_top.sv``
while its domain is in reset    reset lasts 16 cycles from the last
                                write. RESET_COUNT counts the reset
                                once while its STATUS bit stays set
RESET_CTRL with several bits    the domains are reset together, each    ``regbank.sv``, ``flufftail_top.sv``
set                             with its own synchronizer
FRAME_WIDTH or FRAME_HEIGHT     the shadow takes the write at once. It  ``regbank.sv``,
written while a sheet is        goes into use at the next trigger that  ``sheet_sequencer.sv``,
acquired or waits               opens acquisition, so the sheets in     ``flufftail_top.sv``
                                flight keep their size
MEM_WRITE into the job table    refused whole with TABLE_LIVE and       ``host_protocol.sv``,
buffer of a sheet handed off    counted in TABLE_REFUSALS, nothing      ``sheet_sequencer.sv``
and not ended                   written
deadline register written       takes effect at once, as the sheet      ``sheet_sequencer.sv``
while its timer runs            sequencer section says
MAC_HIGH and MAC_LOW written    the bridge takes the address whenever   ``eth_core.sv``
one after the other             nothing is queued to send, so frames
                                between the two writes can carry the
                                mixed address. Write the pair while no
                                result traffic runs
MDIO_CMD written while an       the write is ignored whole, also in     ``regbank.sv``, ``flufftail_top.sv``
access runs                     the cycle of the start pulse
PHY_CTRL written during an      both take effect. The access runs on,   ``mdio_master.sv``
MDIO access                     and a read returns what the pin shows
FLASH_CMD written while a       refused (FLASH_STATUS bit 1), the       ``flash_unit.sv``
command, a confirm, a start     running command goes on. Busy also
or a reload is pending          covers a pending confirm, start or
                                reload
FLASH_ADDR written while a      the running command keeps the address   ``flash_unit.sv``
command runs                    taken at its start. The new one serves
                                the next command
CONFIRM or BOOT_CTRL written    kept pending and carried out after      ``flash_unit.sv``
while a command runs            the command, confirm first, then
                                start, then reload
FLASH_PAGE written during a     a word written in the ctrl_clk cycle    ``flash_unit.sv``
read page command               in which the flash fills that or any
                                other word is lost. Otherwise the
                                later write wins, so the order is free
FLASH_PAGE written during a     order free, the page may be             ``flash_unit.sv``
program command                 programmed with old or new bytes
host result lookup and the      the claim of a new sheet waits while    ``eth_results.sv``
first record of a new sheet     a lookup is pending and while a resend
on its ring entry               of that entry is read out, so a resend
                                never mixes two sheets. The packer
                                stalls for that time
result acknowledgement for a    answered not ended (or no longer kept   ``eth_results.sv``
sheet that has not ended, or    for another sheet), and the entry's
whose entry holds another       repeats are not stopped
sheet
two host lookups                served one at a time in the order they  ``eth_results.sv``,
                                reach the receive FIFO, each answered   ``host_protocol.sv``
                                before parse takes the next. The
                                bridge holds two received frames and
                                drops a third
repeat of the last lookup and   the repeat is a replay and makes no     ``host_protocol.sv``
the ring entry it read          lookup. It returns the packet as the
                                lookup found it, also after the sheet
                                has left the ring, while a new
                                RESULT_RESEND of it gets NO_SHEET
result acknowledgement and a    the chosen repeat is still sent, so a   ``eth_results.sv``
repeat of that sheet already    REPEAT copy can follow the OK answer
chosen                          (no test)
host memory write into the      order free. A memory write is checked   ``host_protocol.sv``;
result ring area of channel A   for range only, so a ring record can    ``sdram_arbiter.sv`` not read in
                                be overwritten                          full
engine reset while the          ``op_ready`` is low for two cycles      ``warp_engine.sv``
scheduler offers an operation   after the release, and the scheduler
                                holds the operation. Nothing is
                                accepted during the reset
==============================  ======================================  ======================================

Concurrent requests
-------------------

The outcome where two requests can meet on one address or resource:

* Host memory write into a job table buffer that the scheduler is reading.
  Sheet N reads buffer N mod 2. The scheduler reads the job count when the
  sheet starts and each eight-word record when it starts that job. From the
  sheet's hand-off to the scheduler's done for it the buffer is live
  (``buffer_live`` in ``sheet_sequencer``, two flops into sys_clk), and the
  bridge refuses a MEM_WRITE that touches it with TABLE_LIVE. Done crosses
  to ctrl_clk and on to sys_clk in a few cycles, while the end-of-sheet
  record it follows still has to cross the result FIFO, leave the MAC and
  reach the host, so a host that writes after the record has arrived never
  meets the live flag. The host writes sheet N + 2's table after sheet N's
  end-of-sheet record. Point lists are not guarded, and a list written while
  a sheet reads it may be read old, new or mixed word by word.
* Host register write to a unit in reset. The write completes on the bus and
  is kept in ctrl_clk. The unit takes the value when it leaves reset.
* Host request while sys_clk is in reset. The bridge is in that domain, so the
  request gets no response and the host repeats it. The replay state survives
  the reset, so a repeated request is executed at most once (host protocol
  note).
* Two engines on one channel. The tile distribution serves the load
  requests of a channel one at a time in the order in which it accepted
  them, which is the order in which the scheduler issued them. The issuer
  picks the engines round-robin (specification, section *Issue to the
  engines*), so no engine's requests are held behind another's for more
  than seven picks, and each engine's own requests stay in order. Returned words carry engine, context and generation, so they never
  reach another context.
* Own and mirrored pyramid writes on one channel. They go to disjoint line
  slots, so their order is free. Each port keeps its own order, and the own
  port wins a tie.
* Host read of a result ring entry while it is being written. The bridge
  counts the records written to each entry and answers only for packets whose
  records are all written, with the host protocol's not-ended status
  otherwise. The entry's sheet number changes with the first record of the
  new sheet, and a request for the sheet that held it before is answered as
  no longer kept.
* New sheet claiming a result ring entry while the 2 ms repeat of that
  entry's end packet is chosen or pushed. The claim waits until the repeat
  frame has left, so the repeat carries the end packet as first pushed, with
  REPEAT set. A repeat whose sheet leaves the ring before its frame starts
  is not sent (host protocol note, the result ring).
* Press trigger while a half of the previous sheet is still open. The trigger
  closes every open half with the state its half deadline would give (3 with
  a frame bound, 2 without), drops the rest of a bound frame and counts in
  TRIGGER_OVERRUNS. The sheet is handed off in the trigger cycle, so it is
  started like a sheet closed at its half deadline and gets its end-of-sheet
  record. Its compute and gate deadlines run from the trigger. A trigger taken
  in the cycle in which both halves are first seen closed hands that sheet off
  with its own states and is no overrun. The sequencer testbench covers both
  (``seq_trigger_overrun``).
* Sheets handed off while the scheduler is busy. Up to two sheets wait, and
  they start in trigger order as the scheduler becomes free. The compute and
  gate deadlines of a waiting sheet run from its own hand-off, so a sheet that
  has waited past its compute deadline is aborted one ctrl_clk cycle after its
  start (``seq_waiting_sheets``). A sheet whose halves close while both
  entries are taken stays in acquisition until one frees, and a trigger that
  comes while it is there is refused and counted in TRIGGER_OVERRUNS 31:16
  (specification, section *Sheet records*). No sheet is dropped
  (``seq_third_waiting_sheet``, ``top_seq_three_handoffs_abort``). A running
  sheet ends within the abort-to-end time of the specification after trigger
  N + 2 at the latest, far inside a trigger period, so only an engine_clk
  reset held across about two trigger periods fills the queue
  (``top_seq_engine_reset_trigger``).
* Hand-off and the bad-line counts. A frame's completion passes the
  bad-line map's queue behind every mark of the frame, and the sequencer
  takes the map's count with it, so a bad last line is counted. A half
  closed with state 1, 2 or 3 carries 0. The counts are kept in the sheet's
  queue entry from the hand-off, so a sheet that waits past the next trigger
  carries its own frames' counts (``top_seq_bad_lines_handoff``). A sys_clk
  reset after the completion changes neither the count nor the map.
* Sheet slot written while jobs of the previous sheet in it are live. Sheet
  N + 2 writes slot N mod 2 from the first line of its frame. At press trigger
  N + 2 the sequencer (``seq_slot_reuse_abort`` in ``sheet_sequencer``) aborts
  sheet N if it is still running, exactly as its compute deadline would. The
  scheduler then issues no new operation and starts no new job or step of it,
  although a job whose checks had passed just before the abort still sends its
  tile request. Every job of it that is still live ends ABORTED, the
  end-of-sheet record counts them and SHEET_ERRORS 15:0 counts the sheet. A
  sheet already aborted at its compute deadline is not counted again. A region
  job whose sums have all reached the scheduler before the abort still ends
  with its own status. If sheet N is still waiting for the scheduler at
  trigger N + 2, it is started when the scheduler is free and aborted one
  ctrl_clk cycle later, so every one of its jobs ends ABORTED without running
  (next bullet). With the default deadlines no sheet is live at trigger N + 2,
  because sheet N ends at most HALF_DEADLINE + COMPUTE_DEADLINE after trigger
  N (32.63 ms) and trigger N + 2 comes 40 ms after it. With larger deadline
  registers or a faster press, sheet N now ends at trigger N + 2 instead of
  reading sheet N + 2's lines. Loads issued before the abort still complete
  after it, within the abort-to-end time of the specification (section
  *Sheet records*), and sheet N + 2's first line can reach the slot as soon as its
  camera starts the frame, so such a load can read new lines. Pyramid writes are never held
  back, because the camera cannot be stopped. Sheet N + 2 clears the slot's
  bad-line map while sheet N drains, so the DAMAGED bit of a job of sheet N
  that ends ABORTED there does not come from the map. It is set on every such
  record (``abort_damaged`` into the scheduler), because the slot is being
  overwritten (``top_seq_reuse_damaged``, ``top_seq_waiting_reuse``).
* Abort and sheet start in the scheduler. The sequencer sends an abort
  (compute deadline or trigger N + 2) at least one ctrl_clk cycle after the
  start of its sheet, and the start reaches engine_clk through one more
  register than the abort, so both can reach the scheduler in the same cycle.
  An abort that arrives in the cycle in which the scheduler starts a sheet, or
  in the cycle before, aborts that sheet: every job ends ABORTED without
  running and the end-of-sheet record counts them. Jobs of a half closed
  uninspected report UNINSPECTED, as they do after a compute-deadline abort.
  With COMPUTE_DEADLINE = 0 this is the outcome for every sheet that is
  handed off. An abort that arrives while the scheduler is idle outside that
  window is ignored. The only such abort is one sent while the previous
  sheet's done was still crossing to ctrl_clk, and at the present clock rates
  it arrives at least four engine_clk cycles before the next start.
* CONFIRM written while a flash command runs. The confirm is carried out after
  that command. The host must not start a long erase before it has confirmed,
  because the 30 s still run.
* Flash page buffer written while a program command runs. The order is free,
  and the page may be programmed with old or new bytes. The host waits for
  busy to fall.
* Write to MAC, IP or port while a frame is being sent. The frame in flight
  keeps the old values.
