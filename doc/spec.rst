Print-registration image specification
======================================

The image runs on an LFE5U-85F (speed grade 8, CABGA381) on the
print-registration board of a sheet-fed stamp press. For every sheet, two
area cameras (A and B, one per half sheet) send one 1,600 x 1,000 frame of
8-bit pixels each. The image builds a three-level pyramid of each frame in
the camera's own SDRAM channel, runs up to 900 tie-point searches and the
region statistics of a quarter of the sheet on eight warp-correlation
engines, and sends the results to the host over UDP on gigabit Ethernet
before the sheet reaches the reject gate. The host loads point lists and job
tables, reads results and reaches the register bus through the same link. A
quad-SPI flash holds a golden image and an upgrade slot.

The byte layouts are fixed in the formats note, the host protocol in the host
protocol note, the ports and registers in the ports and registers note, the
clocks and resets in the clock and reset note, and the pin timing in the I/O
timing note. This note derives the sizes and rates and settles the rules
between them.

Targets
-------

These are the specification's targets. They are fixed and are never eased.

==================================================  ==============================
Target                                              Checked by
==================================================  ==============================
50 sheets per second, one trigger every 20 ms       ``top_rate_even``
all jobs of a sheet end within 16 ms of its last    ``top_rate_even``,
line                                                ``top_rate_one_sided``
results on the wire within 20 ms of the last line   ``top_rate_even``
a lost camera clock marks that sheet uninspected,   ``top_r4_midframe_relock``
and the link relocks by the next sheet without
resetting anything else
a failed upgrade falls back to the golden image     ``top_r11_*``, ``top_b_*``
at least 98% of tie-points within a quarter pixel   ``model_accuracy``
on synthetic sheets, misses listed
scores compared exactly                             ``sched_score_compare``
the curvature upgrade closes on the same pins,      ``make release``, upgrade image
banks and clock rates, golden image untouched
==================================================  ==============================

Sheet timeline
--------------

The press triggers once per sheet, every 20 ms (50 sheets per second). Each
trigger starts sheet N, pulses both camera trigger outputs, and opens both
halves of the sheet for a frame.

==============================  ===================  ==============================
Event                           Time                 Rule
==============================  ===================  ==============================
press trigger N                 0                    sheet N opens, slot N mod 2
camera starts its frame         0 to 0.4 ms          assumed camera latency
frame ends                      16.2 ms after start  1,000 lines of 16.2 us
half deadline                   16.63 ms             HALF_DEADLINE register
last line (hand-off)            at most 16.63 ms     later of the two halves' ends
compute deadline                last line + 16 ms    COMPUTE_DEADLINE register
reject gate                     last line + 20 ms    GATE_DEADLINE register
press trigger N + 1             20 ms                next frame 3.8 ms after the
                                                     last line
==============================  ===================  ==============================

A frame lasts 16.2 ms, so 3.8 ms of every 20 ms period carry no pixels. The
compute deadline falls 16 ms after the sheet's last line. Any job still
running then ends ABORTED. The end-of-sheet record must be on the wire before
the sheet reaches the reject gate, 20 ms after its last line. That leaves
4 ms after the compute deadline for the last records, which at most hold
1,025 records of 32 bytes (32.8 kbyte, about 0.3 ms on the link).

Frames are bound to sheets by the trigger, and each half's deadline runs from
the trigger, not from its start of frame:

* The first frame that begins after trigger N and before the half deadline
  belongs to sheet N. A frame that begins later is discarded for that sheet,
  and its lines are counted as dropped.
* A frame begins with its first good line whose frame number differs from the
  frame last bound and whose line number is below the frame height. Lines
  before that (a bad line 0, for example) are recorded as missing, and a good
  line numbered at or above the height is dropped. The frame is bound when the builder takes that line's header,
  at most 28.5 us after the line's first byte at the pins: the 16.2 us line,
  4.1 us for its commit and the pointer crossing, 0.14 us to the builder, up
  to 1,000 sys_clk cycles (8.0 us) to close an earlier frame left open, one
  cycle per missing line, and 0.08 us to ctrl_clk. A builder still writing an
  earlier line adds that line's lag (below).
* A half is complete when the builder has taken the good line numbered
  H - 1 (the builder does not read the last-line flag), or the frame's H
  lines counting bad ones, whatever the number of a bad line. The lines that
  the frame did not write are then marked in the bad-line map. A bad line
  takes the place after the frame's last good or bad line, so a line that a
  later good line shows missing counts toward the H lines. A frame that
  loses a line after its last good line and whose last line arrives bad
  stays incomplete until its half deadline.
* A half that has no frame by the half deadline closes with state 2 (no
  frame), and one still incomplete then closes with state 3. A half whose
  camera clock is lost while its frame is bound closes at once with state 1.
* A camera clock lost in the gap between frames is charged to no sheet. If it
  is still lost at the next half deadline, that half closes with state 2.
* A trigger that arrives while a half of the previous sheet is still open
  closes that half as the deadline would have, and counts in
  TRIGGER_OVERRUNS. A half completes up to the builder's lag (below) after
  its frame's last byte, so a trigger sooner than that after a frame's end
  can close the half as an overrun with state 3.

A half closed with state 1, 2 or 3 is uninspected. Its jobs are not run and
report UNINSPECTED, and the end-of-sheet record carries the state. Because the
deadline runs from the trigger, a half that never sees a start of frame still
closes in time for the scheduler and the reject gate.

The half deadline defaults to 16.63 ms (831,500 ctrl_clk cycles). That is
the 16.2 ms frame, a camera start latency of at most 0.4 ms after its trigger
pulse, and 30 us for the builder to complete the half after the frame's last
byte. The latency is an assumption about the cameras and has not been
measured. A camera with a longer latency needs a larger HALF_DEADLINE, which
moves the last line and both later deadlines by the same amount.

A half completes only when its last line has crossed the pixel FIFO, its G1
and G2 lines are written to both channels and the builder's completion has
reached ctrl_clk. We derive the longest such lag from the RTL for a frame
width of W pixels, both cameras ending their frames together and a result
ring write on channel A:

==========================================  ==========  ==============================
Term                                        W = 1,600   Bound
==========================================  ==========  ==============================
last byte to the line's commit              0.08 us     8 word clocks (gearing,
                                                        alignment, byte and commit
                                                        registers)
commit pointer crossing                     4.01 us     W/4 + 1 word clocks, one
                                                        step a clock
read side to the builder, drain             0.14 us     18 sys_clk
the half's G1 and G2 lines, both channels   4.80 us     3W/8 words, one a sys_clk
the other half's last line ahead of ours    8.81 us     its crossing and its 3W/8
                                                        words, on the channel where
                                                        it has priority
result ring write holding channel A         8.19 us     256 words at four sys_clk
burst set-up and refresh                    1.70 us     11 bursts of 16 sys_clk,
                                                        three refreshes of 12
completion crossing to the sequencer        0.08 us     four ctrl_clk
total                                       27.81 us    11 W ns + 10.2 us
==========================================  ==========  ==============================

The line's own G0 burst runs while its words cross, so it adds nothing to the
crossing unless another burst holds the channel, and that wait is counted in
the terms above. The 30 us of the default leave 2.2 us, about one host read
of 256 words. A second ring write, further host reads and tile reads of a
sheet whose compute window reaches this frame (only with larger deadline
registers) are not covered.

Sheet N uses slot N mod 2 in both channels. Sheet N's jobs end at most
16.63 + 16 = 32.63 ms after its trigger, and the slot is written again by sheet
N + 2 from 40 ms on, so it is free 7.37 ms before it is reused. With other
register values, or a press faster than 50 sheets a second, sheet N can
still be running at trigger N + 2. The sequencer then aborts every live job
of sheet N at that trigger, as its compute deadline would (design review,
S2), so the scheduler issues no new tile load of sheet N once sheet N + 2
can write the slot. Loads issued before that abort still complete (ports and
registers note, concurrent requests).

Sheet records
~~~~~~~~~~~~~

Every press trigger that opens acquisition gives its sheet exactly one
end-of-sheet record, and the records leave in trigger order. This holds
whether the sheet's halves close complete, at the half deadline, on a clock
loss or by an overrun, whether the sheet waits for the scheduler, and
whether it is aborted at its compute deadline or at trigger N + 2 or
interrupted by an engine_clk reset.

A sheet handed off while the scheduler runs another waits in the
sequencer's queue of two entries, and waiting sheets start in trigger
order. A sheet whose halves have both closed while both entries are taken
stays in acquisition, closed, until an entry frees. A trigger that arrives
while that sheet is still there is refused. It opens no acquisition, sends
no camera trigger pulse, takes no sheet number and is counted in
TRIGGER_OVERRUNS 31:16. A running sheet ends within the abort-to-end time
below after trigger N + 2 at the latest, so at most two sheets wait and no
trigger is refused unless the engine_clk domain is held in reset for about
two trigger periods.

A waiting sheet whose slot is reused, because trigger N + 2 arrives while
sheet N waits, is ended without running. When its turn comes it is started
and aborted at once, every job ends ABORTED and SHEET_ERRORS counts the
sheet once. A running sheet that an engine_clk reset interrupts after its
compute deadline or after its abort is started again and aborted at once in
the same way. One interrupted before that runs again from its first job.

Every job of a sheet aborted at slot reuse that ends ABORTED has the
DAMAGED bit set, because sheet N + 2's frame is overwriting the slot, so
the host rejects those labels. A sheet aborted at its compute deadline that
is still draining at trigger N + 2 sets the bit on its later ABORTED
records in the same way. Jobs that ended before trigger N + 2 keep their
own bit.

A trigger is refused when, in the cycle its edge is taken, the previous
sheet is still in acquisition and both queue entries are taken. A sheet
held closed in acquisition counts its compute and gate deadlines from its
hand-off.

The bad-line count of a half is taken when its frame completes, after the
frame's last mark has been counted, and a half closed with state 1, 2 or 3
carries 0. The counts travel with the sheet from its hand-off, so a sheet
that waits past the next trigger carries its own frames' counts.

An aborted sheet ends within 1.5 ms of its abort at the largest load (900
searches on one half, 64 x 128 G0 tiles), far inside a trigger period. We
derive the figure from the RTL:

==========================================  ==========  ============================
Term                                        Time        Bound
==========================================  ==========  ============================
abort crossing to the scheduler             64 ns       one ctrl_clk and four
                                                        engine_clk cycles
tile loads already issued                   517 us      at most 12 requests on one
                                                        channel of at most 2,048
                                                        words, at 47.5 Mword/s
                                                        beside the frame writes
operations in the engines                   (41 us)     18 operations of 256
                                                        points, during the loads
ABORTED records of the remaining jobs       823 us      900 jobs and the end record
                                                        at 913 ns each, paced by the
                                                        job table reads
last packet, ring write and MAC             17 us
repeats of end packets in between           27 us       three per 2 ms tick
host reads in between                       58 us       one 256-word read per packet
total                                       1.44 ms     about 162,000 engine_clk
                                                        cycles
==========================================  ==========  ============================

The SDRAM terms use the channel budget of the section *SDRAM* (70% of the
bus, frame writes at 160 Mbyte/s) rather than controller cycle counts, and
the record rate was read at a light load and scaled to the frame writes'
share. ``top_seq_abort_bound_full`` checks the figure on one full one-sided
sheet (592.8 us from the abort to the end packet on 199ba02, with four and
five loads pending on the two channels, not the twelve of the worst case),
and ``top_seq_abort_bound`` in CI on short frames with six loads pending
(169.6 us).

Frame size
~~~~~~~~~~

FRAME_WIDTH and FRAME_HEIGHT are shadow registers. A write is always taken
and reads back at once, and it takes effect at the next trigger that opens
acquisition. The size in use is copied into the sheet at that trigger and
travels with it. The receivers and builders check and place the sheet's
lines with it, and the scheduler takes it from the sequencer with every
start and every restart of the sheet, never from the registers (design
review, M1). A write therefore changes nothing in flight, between sheets as
well as during acquisition. FRAME_SIZE reads the size in use.

Job tables of a live sheet
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sheet N reads job table buffer N mod 2 until it ends. The host writes sheet
N + 2's table into that buffer only after sheet N's end-of-sheet record has
arrived. With the default deadlines sheet N ends by 32.63 ms after its
trigger, before trigger N + 2 at 40 ms, but a larger COMPUTE_DEADLINE lets it
run until the slot-reuse abort. The bridge refuses a MEM_WRITE that touches
the buffer of a sheet handed off and not yet ended. It writes nothing,
answers TABLE_LIVE and counts the request in TABLE_REFUSALS, so a host that
breaks the rule cannot change a running sheet's jobs (design review, M2).
The two-buffer layout is unchanged.

Camera link
-----------

Each camera sends a byte stream over two LVDS lanes at 400 Mb/s with a
forwarded 200 MHz clock, which gives 2 x 400 Mb/s / 8 = 100 Mbyte/s. A line
packet of 1,600 pixels is 1,616 bytes and is followed by at least four idle
bytes, so a line takes 1,620 bytes or 16.2 us and a frame of 1,000 lines
takes 16.2 ms. The pixel rate within a frame is 1,600 / 16.2 us =
98.8 Mbyte/s, and the average over a sheet is 1.6 Mbyte / 20 ms =
80 Mbyte/s. The packet layout, CRC and lane mapping are in the formats note.

The receiver trains a DELAYF per lane on the idle pattern, searches the sync
word at every bit offset across both lanes, and then compares only at its
locked offsets. Training and its resolution are in the I/O timing note.

A clock monitor in ctrl_clk samples a Gray-coded counter that advances every
eight word clocks (12.5 MHz at 100 MHz). It declares the clock lost when the
count has not changed for 2 us, which is 25 counts of a healthy clock.
ctrl_clk samples the count about four times per step, so a running clock
cannot appear to stand still at any frequency offset. On a loss the receiver
and the read side of its pixel FIFO are held in reset through a handshake with
sys_clk, released after the clock has run again for 100 us, and the receiver
retrains in the next idle stretch and relocks on the next sync word. Training
steps each lane's tap 127 times, 27 word clocks a step (34.3 us), so the link
is locked about 0.2 ms after the clock returns. A clock that returns at least 0.5 ms before
the next frame therefore relocks in time for it. Nothing outside the receiver
and its FIFO is reset.

Pixel FIFO
----------

Each receiver writes complete lines into a 36-bit by 1,024-word asynchronous
FIFO toward sys_clk. A full line is a header word and 400 pixel words, 401 in
all, so the FIFO holds two whole lines. The write side fills at most
25 M words/s (one word per four bytes of the link), and the builder empties
it at up to 125 M words/s, so it never needs more than one line of room while
the builder keeps up with SDRAM.

The FIFO commits whole lines. The write pointer seen by sys_clk advances once
per line, after the line's last word, and the header word is written last
into a slot reserved at the start of the line. This has two consequences that
the rest of the design relies on:

* A line cut by a clock loss is never seen by the builder. Its words are
  discarded by rewinding the write pointer, and the line is simply missing.
* The builder reads each line's frame number, line number and verdict before
  its pixels, so it places lines by number and never by counting.

A bad line (CRC error or bad width) is committed as a header without pixels.
Missing and bad lines, and the G1 and G2 lines that could not be formed from
them, are recorded in the sheet's bad-line map of their level. Every job with
a tile that covers a marked line of the tile's level reports the DAMAGED bit.

Pyramid
-------

The builder passes G0 through and forms G1 (800 x 500) and G2 (400 x 250) by
2 x 2 averaging with round-half-up, so all three levels are complete in SDRAM
when the last line has been written. Its rules for bad and unpaired lines are
in the formats note.

==========  ==============  ==============  ===========================
Level       Size            Bytes per slot  Write rate within a frame
==========  ==============  ==============  ===========================
G0          1,600 x 1,000   1.6 Mbyte       98.8 Mbyte/s
G1          800 x 500       0.4 Mbyte       24.7 Mbyte/s
G2          400 x 250       0.1 Mbyte       6.2 Mbyte/s
==========  ==============  ==============  ===========================

A channel writes its own three levels (129.6 Mbyte/s) and the mirrored G1
and G2 of the other half (30.9 Mbyte/s), 160.5 Mbyte/s in all while frames
are arriving.

SDRAM
-----

Each channel is one 256 Mbit x32 SDR SDRAM at 125 MHz (4 banks, 4,096 rows of
512 words, CAS latency 3, -7 speed grade timing, all assumed). It moves at
most 125 MHz x 4 bytes = 500 Mbyte/s, and we budget 70% of that,
350 Mbyte/s, for the mix of short tile bursts and refresh.

The layout is fixed in the formats note. Channel c holds:

============================  ==================  ===========================
Content                       Used                Reserved
============================  ==================  ===========================
G0 of its own half, 2 slots   2 x 1.6 Mbyte       4 Mbyte
G1 of both halves, 2 slots    4 x 0.4 Mbyte       4 Mbyte
G2 of both halves, 2 slots    4 x 0.1 Mbyte       2 Mbyte
point lists and templates     host's choice       4 Mbyte
job table buffers 0 and 1     2 x 32.8 kbyte      1 Mbyte
result ring, 3 entries        3 x 32.8 kbyte      384 kbyte
============================  ==================  ===========================

Pyramid data uses 5.2 Mbyte of the 32 Mbyte. A job table holds 8 words of
header and at most 1,024 records of 8 words, 32.8 kbyte. The result ring is
written on channel A only. Point lists and job tables are written by the host
to both channels, so either channel can serve them.

The bandwidth that matters is the compute window, the 16 ms after a sheet's
last line, because the engines read almost all of their data inside it. The
next frame starts arriving 3.8 ms into the window and then writes
160 Mbyte/s for the rest of it. One channel can therefore read

  3.8 ms x 350 Mbyte/s + 12.2 ms x (350 - 160) Mbyte/s = 3.65 Mbyte

in a window. A search reads a G0 tile from its own half's channel (we take a
typical 48 x 60 tile, 2.9 kbyte after rounding each line to whole words) and
its G1 and G2 tiles (1.5 kbyte together) and point lists ((48 + 48 + 64) x 4
bytes = 0.64 kbyte) from whichever channel has less work queued.

======================================  =====================  =======================
Reads in one window, per channel        450 searches per half  900 searches on one half
======================================  =====================  =======================
G0 tiles                                450 x 2.9 = 1.31 MB    900 x 2.9 = 2.61 MB
G1 and G2 tiles, point lists            450 x 2.14 = 0.97 MB   0 (on the other channel)
region tiles (a quarter of the sheet)   0.40 MB                0.80 MB
total against 3.65 MB                   2.68 MB (73%)          3.41 MB (93%)
======================================  =====================  =======================

The one-sided case leaves 7% of the window, so the controller must reach its
70% efficiency on this mix. The full-length run with every search on one half
checks it (design review, R1). The result ring adds at most 32.8 kbyte per
sheet on channel A, which moves the one-sided figure to 3.44 MB (94%).

The requirements estimate the SDRAM traffic at 226 Mbyte/s per channel. We
keep that figure as the specification's, and record our own arithmetic next
to it. Averaged over a whole 20 ms sheet, the even case moves
160 x 16.2 / 20 + 2,680 kbyte / 20 ms = 130 + 134 = 264 Mbyte/s per channel.
An average hides the window, where the even case reads 2.68 MB while the next
frame writes, so we budget the window (3.65 MB) and not the average.

The arbiter serves five ports per channel. Pyramid writes (own, then mirrored)
come first and must never overflow the pixel FIFO. Engine reads come next,
then result ring writes. The host port is guaranteed at least one burst in
sixteen, so it is never starved inside the window. Refresh takes about 1% of
the time. Line L of every level is in bank L mod 4, so a tile read walks the
banks in turn and the controller opens the next row while the current burst
runs.

Warp-correlation engine
-----------------------

The engine is the geometry unit of the reference paper (Geometry Unit for
Analysis of Warped Image Features on Programmable Chips, section 2, Figures 2
and 4): an affine backward transform of each target point, a bilinear fetch
from the tile store, gain, offset and saturation, and three sums. It
evaluates one point per engine_clk cycle. The exact arithmetic is in the
formats note, and the table below gives every width with the reason that it
is wide enough. Tile coordinates are relative to the tile origin.

===========================  ==========  ==========================  ===========================================
Quantity                     Bits        Range                       Why it is wide enough
===========================  ==========  ==========================  ===========================================
tx, ty, P0                   u8          0 to 255                    the paper's parameter set (section 2,
                                                                     Figure 2)
A00, A01, A10, A11           s18, 16     -2 to just under 2          scale up to 2 in any direction, and
                             fraction                                18 x 9 products fit a MULT18X18D
C00, C10                     s26, 16     -512 to just under 512      at most about 140 is needed: the list's
                             fraction                                box (s8), the search radius (4), the
                                                                     rounding of the tile origin (3) and
                                                                     clipping at the frame edge
sx, sy                       s29, 16     -4,096 to 4,096             A t is below 2 x 255 x 2 = 1,020 and C
                             fraction                                below 512, so below 1,532
fx, fy                       u8          0 to 255 (1/256 pixel)      1/256 pixel is 32 times finer than the
                                                                     1/8 pixel search step
top, bottom                  u16         0 to 65,280                 255 x 256
v                            u24         0 to 16,711,680             255 x 65,536
p                            u12 (u8.4)  0 to 4,080                  (v + 2,048) >> 12 of 16,711,680
gain                         u10 (u2.8)  0 to 1,023 (under 4.0)      256 is 1.0
g = p gain                   u22         0 to 4,173,840              4,080 x 1,023, below 2^22 = 4,194,304
(g + 2,048) >> 12            u10         0 to 1,019
offset                       s9          -256 to 255
before saturation            s12         -256 to 1,274               1,019 + 255
t                            u8          0 to 255                    saturated, or the blanking value
SumT                         u48         see region statistics
SumTT, SumTP0                u48         see region statistics
===========================  ==========  ==========================  ===========================================

A point whose 2 x 2 neighbourhood leaves the tile is blanked. It takes the
blanking value as t and counts in the blanked count. The coordinate
multipliers (four), the interpolation (three), the gain (one) and the two
products of the sums (two) use the ten multipliers of an engine. Each engine
has two contexts with their own four tile banks and parameter memory, so one
search computes while the other waits for its tile.

Search
------

A tie-point search is the coarse-to-fine point correlation of the reference
paper (section 3.1) in six steps. The best position of each step is the
centre of the next.

======  =====  ==============  ===========  ======  ===================
Step    Level  Positions       Spacing      Points  Evaluations
======  =====  ==============  ===========  ======  ===================
1       G2     9 x 9           1 pixel      48      81 x 48 = 3,888
2       G1     5 x 5           1 pixel      48      25 x 48 = 1,200
3 to 6  G0     3 x 3 each      1, 1/2,      64      4 x 9 x 64 = 2,304
                               1/4, 1/8
total                                                7,392
======  =====  ==============  ===========  ======  ===================

Tiles, origins and the order of positions are in the formats note. The
position is reported in 1/8 G0 pixel, and the reach of the search is
4 G2 pixels, then 2 G1 pixels around twice that, then 1.875 G0 pixels, about
22 G0 pixels in all, well inside the s16 result field.

Issue to the engines
~~~~~~~~~~~~~~~~~~~~

The scheduler's issuer sends one operation per issue period. It picks
among the engines that want an operation round-robin, starting after the
engine it picked last, so an engine that wants is picked after at most
seven picks of other engines. The two contexts of an engine take turns
through a turn bit of that engine's own, which flips when the engine is
picked, so a context whose engine is picked waits at most one pick of its
engine for its own turn (design review, M3). The tile distribution serves
the load requests of one SDRAM channel in the order the scheduler issued
them.

The issue period is five engine_clk cycles (pick, read, sum, put and a gap
cycle), and the want of each engine is registered, so an engine is seen one
cycle after its context can run. If the issuer is idle when the want is
seen, the rotation can put seven other engines first. If it is busy, the
pick that did not yet see the want moves the rotation past some other
engine, which leaves at most six before it. Either way the engine is picked
at most 36 cycles after its context can run, and its operation is offered
four cycles after the pick. We derive the bounds from the issuer's RTL, at
112.5 MHz:

=====================================  ==========  ========
Wait, from the context able to run     Cycles      Time
=====================================  ==========  ========
engine's operation offered             40          356 ns
context's operation offered            84          747 ns
=====================================  ==========  ========

The context's figure is two engine waits and one issue period, less the
cycle they share. A context can run when its engine's operation register is
empty, and the bound counts only cycles in which it is. An engine whose own
queue of 16 operations is full waits for itself, never for another engine.
The scheduler's simulation checks stop a run in which an engine that wants
is passed over by eight picks of others, or a context by two picks of its
engine's other context, and ``sched_fair_two``, ``sched_fair_eight``,
``top_fair_two`` and ``top_fair_eight`` check the cycle figures.

Score and compare
~~~~~~~~~~~~~~~~~

The score of a position is the zero-mean normalized cross-correlation squared
with its sign. The reference paper removes the square root in the same way
(section 3.2, equation 6). We use the zero-mean form with the sign, so that a
negative correlation never ranks above a positive one. With n points,
``cov = n SumTP0 - SumT SumP0`` and ``var = n SumTT - SumT^2``, and candidate
s beats the best b when ``cov_s |cov_s| var_b > cov_b |cov_b| var_s``.

The compare is exact. No division or rounding enters, and two candidates
that the model ranks equal are equal in the hardware.

==================  ====  ================================================
Quantity            Bits  Bound
==================  ====  ================================================
n                   u9    1 to 256
SumT                u16   256 x 255 = 65,280
SumTT, SumTP0       u24   256 x 65,025 = 16,646,400
SumP0               u16   65,280, from the template descriptor
n SumTP0            u32   256 x 16,646,400 = 4,261,478,400, below 2^32
cov                 s34   magnitude at most 4,261,478,400 (33 bits needed)
var                 u33   at most 4,261,478,400 (32 bits needed)
``cov |cov| var``   s100  below 2^33 x 2^33 x 2^33 = 2^99 with the
                          declared widths, plus the sign
==================  ====  ================================================

The rules of a step:

* A tie keeps the earlier position in scan order.
* A candidate with var = 0 never wins, because its score is undefined.
* A candidate with any blanked point never wins. Without this rule a position
  at the tile edge can score a perfect 1.0 falsely. If the blanked points are
  the template's dark points, the blanking value equals their P0 and the
  remaining points see a bright area equal to theirs, then t equals P0 at
  every point.
* The first candidate that may win becomes the best.
* A step in which no candidate may win ends the search with NO_CANDIDATE.
  The search does not carry a centre that no evaluation supports into the
  next step.

The compare unit uses the scheduler's 16 multipliers and takes one candidate
every two cycles. Eight engines finish one candidate every n / 8 cycles, so
the compare keeps up while every list has at least 16 points. Shorter lists
stall the engines but stay exact.

Region statistics
~~~~~~~~~~~~~~~~~

A region job evaluates one list (at most 256 points) at nx x ny translations
and accumulates the three sums without clearing. We size the sums for the
limits of the job fields, not for what fits a tile: 256 points x 255 x 255
translations is 16,646,400 evaluations, just below 2^24, so the 24-bit
evaluation and blanked counts hold it. Then SumT is at most
16,646,400 x 255 = 4,244,832,000 (below 2^32) and SumTT and SumTP0 at most
16,646,400 x 65,025 = 1.082 x 10^12 (below 2^40). The 48-bit accumulators,
sums buffer and result fields keep 8 bits of margin over that.

A region result carries the count and the raw sums, not cov and var, because
n SumTT alone outgrows the search widths. For one full 128 x 64 tile with
every pixel at 255, n = 8,192 and n SumTT = 8,192 x 8,192 x 65,025 =
4.36 x 10^12, which needs 42 bits. The host forms the statistics in 64-bit
arithmetic, which holds n SumTT = 1.80 x 10^19 even at the field limits
(2^64 = 1.84 x 10^19).

Evaluation count
----------------

The requirements give 6.7 million evaluations per sheet. We keep that figure
as the specification's and plan for a larger one:

  900 searches x 7,392 = 6.65 M, plus region statistics over a quarter of the
  3.2 M pixel sheet = 0.8 M, gives 7.45 M.

The 6.7 M figure leaves out the region statistics, so we plan for 7.45 M.
Eight engines at 112.5 MHz give 8 x 112.5 MHz x 16 ms = 14.4 M evaluation
slots in the compute window, so each engine is 7.45 / 14.4 = 52% busy before
overhead. With 10% for step bubbles and tile loads the sheet's work takes
7.45 M x 1.1 / 900 M/s = 9.1 ms of the 16 ms.

Point lists, job tables and results
-----------------------------------

A point is one parameter set in the format of the reference paper
(Geometry Unit for Analysis of Warped Image Features on Programmable Chips,
section 2, Figure 2): tx, ty, P0 and P1, 8 bits each, in one 32-bit word. P1
is carried for the host and ignored by the engine. The paper's coefficients
C02, C01, C12 and C11 are our A00, A01, A10 and A11, and its C00 and C10 keep
their names. Template descriptors, job table records and result records are
laid out in the formats note.

The scheduler runs each sheet's jobs in table order from job table buffer
N mod 2. Results leave through the result FIFO to sys_clk as each job ends.
They are pushed to the host at once and written to result ring entry
N mod 3 on channel A for retransmission. The end-of-sheet record follows the
last job of the sheet (or the abort at the compute deadline) and carries the
job count, the aborted count, both half states and the bad-line counts.

A sys_clk reset alone loses the records in the result FIFO and in the packet
being filled, while the scheduler goes on. A record that was entering the
FIFO when it flushed is lost whole, so the host gets every record complete
or not at all. The bridge counts the lost records of each sheet in its
end-of-sheet record (job count less the records that reached the packets)
and sets LOST in its end packet. When the end-of-sheet
record itself is lost, the bridge closes the sheet with one of its own, found
from a change of the sheet tag that travels with every record or from 1 ms
of an idle scheduler. So every sheet that opened a ring entry ends, and the
host never waits on NOT_ENDED for a sheet that the scheduler has finished.
The rules are in the host protocol note.

Host protocol
-------------

The host protocol note defines the requests, the replay rules and the result
packets, and its Murphi model checks them. The rules that the rest of the
image depends on:

* Every request carries a sequence number and is executed at most once. A
  repeat of the last request gets the stored response again.
* The replay state and the reset epoch are cleared only by the global reset.
  Every response carries the epoch, and a domain reset requested by the host
  takes effect after its response has left.
* A restarted host opens a new session with the session-open request. The
  board then accepts the new host's sequence numbers, so the host resumes
  without a board reset. Without it, a host that lost its last sequence
  number could see its first requests dropped as old and be locked out.
* The host can ask again for any result packet of the last three sheets,
  which are served from the result ring.

Flash and boot
--------------

The QSPI flash holds 128 Mbit (16 Mbyte). A bitstream is about 1.9 Mbyte.

=====================  ==================================  ==========================
Bytes                  Content                             Written by the updater
=====================  ==================================  ==========================
0x000000 to 0x7EFFFF   golden image                        never, refused in logic
0x7F0000 to 0x7F0FFF   boot record header                  yes, verified word only by
                                                           the verify command
0x7F1000 to 0x7FFFFF   trial log, 30,720 entries           yes
0x800000 to 0xFFFFFF   upgrade slot                        yes
=====================  ==================================  ==========================

The boot record header (little-endian words from 0x7F0000):

======  ==========================================================
Offset  Field
======  ==========================================================
0x00    magic 0x52425446 (bytes ``46 54 42 52``)
0x04    upgrade length in bytes
0x08    upgrade CRC-32 (the link's CRC) over that length
0x0C    upgrade version, free for the host
0x10    verified word: 0x00000000 verified, any other value not
0x14    reserved, left erased
======  ==========================================================

Trial log entry e is two bytes at 0x7F1000 + 2e. Its first byte is the start
mark and its second the confirmation. An erased byte is 0xFF. The last trial
is the highest entry whose start byte is not 0xFF, and the trial mark is set
when such an entry exists and its confirmation byte is not exactly 0x00. A
start byte that was only partly programmed counts as a start, and a
confirmation that was only partly programmed does not count, so an
interrupted write always leaves the safe reading. We assume the flash allows
a page to be programmed again where only 1 bits change to 0.

Boot sequence:

1. Power-up always configures the golden image. Its sequencer reads the
   header and scans the log.
2. Golden starts the upgrade only when the magic is right, the slot is
   verified, the mark is clear and the log has a free entry. It programs the
   start byte of the next entry, reads it back, and pulls reconfig_n
   (wired to PROGRAMN) low. The golden bitstream is packed with the upgrade
   slot (0x800000) as its boot address, so the device loads the upgrade.
3. The upgrade's watchdog runs from the 25 MHz oscillator, not from a PLL, and
   starts at configuration with 30 s (750,000,000 cycles). The upgrade needs a
   host confirmation on every boot. The confirmation programs the
   confirmation byte of its entry, which clears the mark, and stops the
   watchdog.
4. If no confirmation arrives within 30 s, the watchdog pulls reconfig_n with
   the mark still set. The upgrade is packed with boot address 0, so the
   golden image loads, sees the mark and stays.

So a confirmed upgrade keeps being used across power cycles, because golden
writes a fresh mark before every start and each boot's confirmation clears
it. An upgrade that later hangs, or whose PLL never locks, is not confirmed
and falls back at that boot, and stays in the golden image at the next. A
host that takes longer than 30 s to come up also sends that boot back to the
golden image. The golden image shows the fallback in BOOT_STATUS, and the
host re-arms the upgrade with a confirmation written to the golden image
followed by a start command or a power cycle. Nothing is erased
automatically.

The host installs an upgrade by first erasing the boot record block, then
erasing and programming the slot, programming the header with the verified
word left erased, and issuing verify. The record goes first because a slot
that is being replaced under a record that still says verified would be
started by the golden image if the power failed in the middle. The updater reads the slot back, computes its CRC and
programs the verified word only if the CRC matches, so the verified word is
the last thing written. A power failure at any earlier step leaves the slot
unverified and the board in the golden image. A full log (30,720 boots) also
keeps the board in the golden image until the host rewrites the record.

We rely on two properties of the device that have not been checked on a
board: a PROGRAMN reconfiguration loads from the boot address packed into the
running bitstream (``ecppack --bootaddr``), and power-up always loads from
address 0.

Resets
------

Every clock domain has its own reset, and the camera, sys_clk and engine_clk
domains can each be reset alone. No port accepts a transfer while the logic
behind it is in reset. What each reset does and how each crossing behaves is
in the clock and reset note.

Curvature term
--------------

Release 2.0 adds a second-order term in one coordinate to every engine's
address generator, for labels on curved stock. It reaches the boards as the
upgrade image only. The golden image in every board's flash stays the
release 1.0 build (commit f7bffcd, seed 3), so the boot record format, the
flash map, the updater and the boot sequence above are those of 1.0, and the
upgrade keeps every pin, bank, I/O standard, PLL setting and clock rate.

The engine forms

    sy = A10 tx + A11 ty + C10 + floor((K tx^2 << L) / 2^8)

for a point at target x tx (u8, the level's pixels) at level L (0, 1 or 2).
K is the G0 curvature coefficient of the template, signed, 18 bits with 24
fraction bits, in word 11 of its descriptor. Because tx at level L is tx at
G0 divided by 2^L, the term at level L is 2^L K tx^2 in that level's pixels.
The shift by the level is applied to the 34-bit product K tx^2, never to K,
so the multiplier operand is the same 18 bits at every level. With K = 0 the
sums, positions and records are exactly those of 1.0.

The term is measured from tx = 0, so over a list it is a shift and a shear
plus a bow. We bound the bow of every level's list,
``|K| (tx_max - tx_min)^2 / 4`` with tx in G0 pixels (2^L times the level's
tx), at 2 G0 pixels. The host removes the term's shift and shear into C10
and A10, and the bounding box of each level in the descriptor includes the
whole transform, term included. The tile fetch is therefore unchanged, and a
bow of 2 G0 pixels adds at most 3 rows to a G0 tile. A clipped tile above 64
rows or 128 columns still ends the search with TILE_TOO_LARGE, so a template
that fits in 1.0 with fewer than 61 rows also fits curved. The engine does
not check the bound. A larger K is computed exactly all the same, and only
its bounding box decides whether the search runs.

K is taken only from the descriptor of the search being run. Region jobs do
not use the term, because their points are sheet positions and not template
points, and their records are unchanged. K is zero for every region
operation and for every job whose descriptor was not fetched (a half closed
uninspected, an abort, BAD_JOB), and no value of an earlier job is carried
over.

A search record of the upgrade image sets the CURVED status bit when its
template's K is not zero and the search evaluated at least one position.
VERSION reads 2.0 with the curvature bit set in the upgrade image. The
golden image ignores word 11 and never sets CURVED, so a host that sends a
curved template to a board that has fallen back to the golden image gets
records without the bit and can tell that the term was not applied. The host
reads VERSION before it loads curved templates.

The upgrade needs a host confirmation within 30 s on every boot, because the
1.0 golden image writes a fresh trial mark before each start of the upgrade
(boot sequence, step 2).

============================  =========  ==========  ===========================
Item                          1.0        2.0         Source
============================  =========  ==========  ===========================
MULT18X18D per engine         10         11          one for K tx^2
G0 tile height                64 rows    64 rows     at most 3 rows more for a
                                                     curved template
evaluations per sheet         7.45 M     7.45 M      one per cycle per engine
one-sided channel A share     71.9%      about 74%   3 more rows on each G0 tile
of the 16 ms window                                  of 12 words
============================  =========  ==========  ===========================

The 1.0 share is the ``top_rate_one_sided`` figure of the 1.0 release. The
3 extra rows on each of 900 G0 tiles of 12 words add about 0.13 Mbyte to
channel A's 4.52 Mbyte, which gives the 2.0 estimate. The rate runs of 2.0
put the largest bow that this section allows on every template, because the
taller tiles are the only added load.

Release 2.1
-----------

Release 2.1 is the next upgrade image. It keeps every pin, bank, I/O
standard, PLL setting and clock rate of release 1.0, the boot record
format, the flash map and the boot sequence, and the curvature term of 2.0.
It adds the rules of the sections *Sheet records*, *Frame size*, *Job
tables of a live sheet* and *Issue to the engines*. The host-visible
changes are the FRAME_SIZE and TABLE_REFUSALS registers, TRIGGER_OVERRUNS
31:16, the TABLE_LIVE status, FRAME_WIDTH and FRAME_HEIGHT taking effect at
the next trigger instead of being refused during acquisition, and the
DAMAGED bit of jobs aborted at slot reuse. VERSION reads 2.1 with the
curvature bit set (0x00030201).

Release 2.2
-----------

Release 2.2 is the next upgrade image, on the same pins, banks, I/O
standards, PLL settings, clock rates, boot record, flash map and boot
sequence. It captures SDRAM read data at the edge that the I/O timing note
gives, retrains a camera link after every camera domain reset, completes a
frame whose last line is bad, gives the half deadline room for the
builder's lag (HALF_DEADLINE defaults to 831,500 cycles), answers ICMP echo
requests up to the frame limit, hands off the bad-line count of the whole
frame and keeps it through a sys_clk reset, reports 0 bad lines for an
uninspected half, and clears the camera status copies with the global
reset. VERSION reads 2.2 with the curvature bit set (0x00030202).

Release 2.3
-----------

Release 2.3 is the next upgrade image, on the same pins, banks, I/O
standards, PLL settings, clock rates, boot record, flash map and boot
sequence. A bad line no longer ends its frame by its own number, so a
corrupted line field costs that line alone. A good line numbered at or
above the frame height is dropped and never opens a frame. Idle bytes
after a line dropped for its width or for room no longer count toward a
sync loss. VERSION reads 2.3 with the curvature bit set (0x00030203).

Release 2.4
-----------

Release 2.4 is the next upgrade image, on the same pins, banks, I/O
standards, PLL settings, clock rates, boot record, flash map and boot
sequence. A dropped good line of a frame other than the open one is read
by the width in use, with which the receiver committed it, so a line
numbered at or above the height after a change of width costs nothing
else. VERSION reads 2.4 with the curvature bit set (0x00030204).
