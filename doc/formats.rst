Data formats and unit interfaces
================================

This note fixes every format that crosses a unit boundary: the camera link, the
pixel FIFO, the SDRAM layout, the point lists, job tables and result records,
and the fixed-point arithmetic of the warp-correlation engine and the score
compare. The bit-exact model in ``model/`` and the RTL both follow it, and
``rtl/common/fg_pkg.sv`` holds the same constants. The host protocol is in
the host protocol note.

All multi-byte fields in the link and in SDRAM are little-endian. Bit ranges
are inclusive, bit 0 is the least significant bit, and "s" and "u" mark signed
(two's complement) and unsigned fields. A fixed-point field sM.F or uM.F has M
integer bits, the sign included, and F fraction bits, so s2.16 is 18 bits wide
and s10.16 is 26 bits.

Camera link
-----------

Each camera sends a byte stream at 100 Mbyte/s over two LVDS lanes at
400 Mb/s with a forwarded 200 MHz clock (DDR). Every byte occupies four bit
times: lane 1 carries bits 7 to 4 and lane 0 carries bits 3 to 0, each most
significant bit first. The clock is forwarded centre-aligned. The receiver
tolerates any word boundary and a lane-to-lane skew of up to three bit times
after training.

Between packets the transmitter sends the idle byte ``0x5A``, which makes both
lanes toggle at every bit and is used to train the DELAYF taps. A line packet
is:

========  =======  ==========================================================
Offset    Bytes    Field
========  =======  ==========================================================
0         4        sync word ``F0 0F C3 A5``
4         2        frame number (u16)
6         2        line number (u16, 0 is the first line of a frame)
8         2        width in pixels (u16, 1,600 at full size)
10        2        flags (bit 0 last line of frame, others 0)
12        W        pixels, left to right
12 + W    4        CRC-32 over bytes 4 to 11 + W
========  =======  ==========================================================

The CRC is the IEEE 802.3 CRC-32 (reflected, polynomial ``0x04C11DB7``,
initial value and final XOR ``0xFFFFFFFF``, the value of ``zlib.crc32``) sent
least significant byte first. At least four idle bytes separate two packets.
A full line is 1,616 bytes plus four idle bytes, 16.2 us, so a 1,000-line
frame takes 16.2 ms.

Per lane, the sync word reads ``1111 0000 1100 1010`` on lane 1 and
``0000 1111 0011 0101`` on lane 0. Neither pattern occurs in the idle stream at
any bit offset, nor across the boundary between idle and sync, so a search at
every bit offset in idle cannot lock falsely. Once locked, the receiver only
compares at its locked offsets.

After the header the receiver no longer looks for the sync word, because
the packet length follows from the configured frame width. Pixel data that
happens to contain the sync word is therefore safe. A sync word that ends
within the 8-byte header cuts the packet, which is dropped, and the new
packet is taken. One that ends later is not seen, and the cut packet is
judged by its width field and CRC. A header whose width field differs
from the configured width makes the line bad (verdict 2), and the search for
the next sync word starts right after that header. A CRC mismatch makes the
line bad (verdict 1). A packet that the camera cut short is read to its full
length, so it fails its CRC and the packet after it is lost as well. A packet
cut by loss of the clock is discarded in the FIFO, so its line is missing
rather than bad.

Pixel FIFO
----------

The receiver writes complete lines into a 36-bit wide asynchronous FIFO
(1,024 words) toward sys_clk. A line is made visible to the read side only when
its last word is written: the write pointer that crosses to sys_clk in Gray
code is the committed pointer, which steps by one per clock up to the end of
the line. A partial line is discarded by
rewinding the write pointer to the last committed value, so the reader never
sees one. The header word is written last into a slot reserved at the start
of the line, so the reader learns the line number and verdict before the
pixels.

=========  ============  ===================================================
Bits       Header word   Pixel word
=========  ============  ===================================================
35:34      ``01``        ``00``
33:32      verdict       unused, 0
31:16      line number   pixels x + 2 and x + 3 (x + 3 in 31:24)
15:0       frame number  pixels x and x + 1 (x in 7:0)
=========  ============  ===================================================

Verdict 0 is good. A line with verdict 1 (CRC error) or 2 (bad width) is
committed as its header word alone, without pixels, so the builder can count
it. The line number of a bad line is not trusted. Pixel words follow a good
header, W / 4 of them, x counting from 0 in steps of 4.

Pyramid
-------

G1 and G2 are formed by 2 x 2 averaging with round-half-up:
``G1[j][i] = (G0[2j][2i] + G0[2j][2i+1] + G0[2j+1][2i] + G0[2j+1][2i+1] + 2) >> 2``
and G2 from G1 in the same way. The frame width must be a multiple of 16 and
the height a multiple of 4. A G1 line is written only when both of its G0
lines were good and arrived as a consecutive pair (line 2j directly followed
by line 2j + 1). Otherwise the G1 line, and the G2 line that depends on it,
is bad. A G2 line needs G1 lines 2m and 2m + 1 written one after the other,
and a bad G0 line between them does not break the pair. A good line numbered
below the next line expected in its frame, or not below the frame height, is
dropped and changes nothing, because the lines it skipped are already marked
missing. The number of a bad line is not trusted, so a bad line counts as the
next line of its frame whatever its number, and a frame ends at its H-th line
counting bad ones, as it does at a good line H - 1. The sheet's bad-line map
has a bit per line of every level and half, and the builder sets it for
every line that it did not write: a bad or missing G0 line, and a G1 or G2
line that was not formed. A tile of level k is damaged when one of its lines
is marked at level k.

The level-k pixel i covers G0 pixels ``2^k i`` to ``2^k (i + 1) - 1``. Level
coordinates therefore relate by ``u_k = (u_0 + 0.5) / 2^k - 0.5``.

SDRAM layout
------------

Each channel is a 256 Mbit x32 SDR SDRAM seen as 2^23 32-bit words. A word
address is ``{row[11:0], bank[1:0], column[8:0]}``, so the space is a list of
16,384 line slots of 512 words (2 kbyte), and consecutive line slots rotate
through the four banks. Pixel x of a line is byte ``x mod 4`` of word
``x / 4`` of its line slot.

=====================  ========================  =========================
Region                 Line slots                Word addresses
=====================  ========================  =========================
G0, own half, slot s   1,024 s + L               ``0x000000 + 0x80000 s``
G1, half h, slot s     2,048 + 512 (2h + s) + L  ``0x100000 + 0x40000 (2h + s)``
G2, half h, slot s     4,096 + 256 (2h + s) + L  ``0x200000 + 0x20000 (2h + s)``
Point lists            6,144 to 8,191            ``0x300000`` to ``0x3FFFFF``
Job table buffer b     8,192 + 256 b             ``0x400000 + 0x20000 b``
Result ring entry r    9,216 + 64 r              ``0x480000 + 0x8000 r``
=====================  ========================  =========================

Line L of every level sits in its own line slot, so line L is in bank
``L mod 4``. G1 and G2 of both halves have the same addresses in both
channels: channel c holds its own half (h = c) and the mirrored copy of the
other half. Point lists and job tables are written by the host to both
channels. The result ring is kept in channel A only, and entry r holds the
sheet whose number is r modulo 3.

Point lists and templates
-------------------------

A point is one parameter set in the format of the reference paper
(Geometry Unit for Analysis of Warped Image Features on Programmable Chips,
section 2, Figure 2), one 32-bit word:

======  ==============================================================
Bits    Field
======  ==============================================================
7:0     tx, target x in the level's pixels (u8)
15:8    ty, target y (u8)
23:16   P0, template grey value (u8)
31:24   P1, carried for the host and ignored by the engine
======  ==============================================================

A template descriptor of 12 words in the point-list area names the three
levels' lists of a search template:

======  ==============================================================
Word    Field
======  ==============================================================
3k      list of level k: word address (22:0), point count 1 to 256 (31:23)
3k+1    bounding box of A t over the list, level-k pixels: bx0 (7:0),
        by0 (15:8), bx1 (23:16), by1 (31:24), each s8, bx0 and by0
        rounded down and bx1 and by1 rounded up
3k+2    SumP0 of the list (15:0), 31:16 zero
9       gain (9:0, u2.8, 256 is 1.0), offset (24:16, s9)
10      blanking value (7:0)
11      curvature K (17:0), signed, 24 fraction bits, 31:18 zero
======  ==============================================================

Level k is 0, 1 and 2 for G0, G1 and G2. SumP0 is written by the host and is
the plain sum of P0 over the list. Word 11 is zero for a template without
curvature, and the golden image ignores it. Bits 31:18 of word 11 are
ignored by the upgrade image. The bounding boxes include the curvature term
(specification, section *Curvature term*).

Each list and each template descriptor lies inside one 512-word line slot.

Job table
---------

Job table buffer b holds the job count (u16) in word 0, words 1 to 7 zero, and
job record i at words ``8 + 8i``, at most 1,024 jobs. The scheduler runs the
jobs in table order.

====  ==================================  ==================================
Word  Search job                          Region job
====  ==================================  ==================================
0     job number (15:0), type 0 (17:16),  job number (15:0), type 1 (17:16),
      half (18)                           half (18), level (20:19)
1     template descriptor address (22:0)  list address (22:0), count (31:23)
2     A00 (17:0, s2.16), dsx / dtx        x origin (15:0), y origin (31:16)
3     A01, dsx / dty                      step x (7:0), step y (15:8),
                                          nx (23:16), ny (31:24)
4     A10, dsy / dtx                      gain (9:0), offset (24:16)
5     A11, dsy / dty                      blanking value (7:0)
6     Ox, G0 x of target (0, 0) (s16.16)  list bounding box, u8 each:
                                          bx0, by0, bx1, by1
7     Oy (s16.16)                         zero
====  ==================================  ==================================

Unused bits are zero. Half 0 is camera A on channel 0, half 1 camera B on
channel 1. A job of another type, a list count of 0 or above 256, or a region
with nx or ny of 0 ends with BAD_JOB.

Warp-correlation engine
-----------------------

An operation runs one point list against one tile with one coefficient set
and produces three sums. For point (tx, ty, P0):

1. ``sx = A00 tx + A01 ty + C00`` and
   ``sy = A10 tx + A11 ty + C10 + ((K tx^2 << L) >>> 8)``, exact, in s13.16
   tile coordinates (C00 and C10 are s10.16). K is the operation's curvature
   (s18 with 24 fraction bits), L its level (0 to 2) and ``>>>`` the
   arithmetic shift, so the term is ``floor(2^L K tx^2 / 2^8)`` in 1/65,536
   pixel units. K is zero for region operations.
2. ``xi = sx >> 16`` and ``yi = sy >> 16`` (floor), ``fx = (sx >> 8) & 255``
   and ``fy = (sy >> 8) & 255``.
3. The point is blanked when ``xi < 0``, ``yi < 0``, ``xi + 1 >= W`` or
   ``yi + 1 >= H`` for a tile of W x H pixels. A blanked point gives
   ``t = blanking value`` and counts in the blanked count.
4. With a, b, c, d the pixels at (xi, yi), (xi+1, yi), (xi, yi+1),
   (xi+1, yi+1): ``top = 256 a + (b - a) fx``, ``bottom = 256 c + (d - c) fx``,
   ``v = 256 top + (bottom - top) fy`` and ``p = (v + 2048) >> 12``, a u8.4
   value.
5. ``g = p gain`` and ``t = clamp(((g + 2048) >> 12) + offset, 0, 255)``.
6. ``SumT += t``, ``SumTT += t * t``, ``SumTP0 += t * P0``, each 48 bits.

The tile store holds a tile of at most 128 x 64 pixels, with its x origin a
multiple of four, in four banks selected by pixel parity. Pixel (x, y) of the
tile is in bank ``(y mod 2) * 2 + (x mod 2)`` at address
``(y >> 1) * 64 + (x >> 1)``. Each engine has two contexts, each with its own
four banks and a 512-entry parameter memory.

Search
------

A search runs the steps below. Each step evaluates a grid of positions around
a centre, in scan order (dy outer, dx inner, both increasing), and the best
position becomes the next centre.

======  =====  ==========  ==========  =================  ===========
Step    Level  Positions   Spacing     Centre             Points
======  =====  ==========  ==========  =================  ===========
1       G2     9 x 9       1 pixel     0                  n2 (48)
2       G1     5 x 5       1 pixel     2 d2               n1 (48)
3 to 6  G0     3 x 3 each  1, 1/2,     2 d1, then the     n0 (64)
                           1/4, 1/8    previous best
======  =====  ==========  ==========  =================  ===========

The level-k origin is ``Ok = ((O + 2^15) >>> k) - 2^15`` in 1/65,536 pixel
units, for O the job's G0 origin. A position with offset d (level pixels, or
1/8 G0 pixel in steps 3 to 6) samples point t at ``A t + Ok + d``.

One tile is loaded per level and serves every step of that level. With
``base = floor(Ok + c)`` for the level's first centre c and a radius R of 4
(G2), 2 (G1) and 2 (G0), the wanted tile spans ``base + bx0 - R`` to
``base + bx1 + R + 1`` in x and the same in y. It is clipped to the level's
frame, its x origin is rounded down to a multiple of four and its width up to a
multiple of four. A clipped tile wider than 128 or higher than 64 pixels ends
the search with TILE_TOO_LARGE, and an empty one with NO_CANDIDATE. C00 and
C10 are the sample origin ``Ok + d`` less the tile origin.

The score of a position is the zero-mean normalized cross-correlation squared
with its sign. With n points, ``cov = n SumTP0 - SumT SumP0`` (s34) and
``var = n SumTT - SumT^2`` (u33). Candidate s beats the best b when
``cov_s |cov_s| var_b > cov_b |cov_b| var_s``, evaluated exactly on 100 bits.
A tie keeps the earlier position. A candidate with ``var = 0`` or with any
blanked point never wins, and the first candidate that may win becomes the
best. A step in which no candidate may win ends the search with status
NO_CANDIDATE.

Region statistics
-----------------

A region job evaluates its list at nx x ny translations
``(x0 + i step_x, y0 + j step_y)`` at integer positions of its level and
accumulates the three sums over all of them without clearing. It reports the
evaluation count ``n nx ny``, the blanked count and the three 48-bit sums.
Its tile spans ``x0 + bx0`` to ``x0 + (nx - 1) step_x + bx1 + 1`` and the same
in y, clipped and rounded as for a search, and must fit 128 x 64 pixels.
Because the blanking rule needs the right and lower neighbours, a point on the
last column or row of the frame is blanked.

Result records
--------------

Every result is a record of eight words. Records are pushed to the host and
written to the result ring in the order that jobs end.

====  ===========================  ======================  ======================
Word  Search                       Region                  End of sheet
====  ===========================  ======================  ======================
0     job (15:0), status (23:16),  job, status,            sheet (15:0),
      type 0 (31:30)               type 1 (31:30)          type 2 (31:30)
1     dx (15:0), dy (31:16), s16,  evaluations (23:0)      job count (15:0),
      1/8 G0 pixel from origin                             aborted (31:16)
2     cov (31:0)                   blanked (23:0)          half A state (7:0),
                                                           half B state (15:8)
3     cov (33:32), sign-extended   SumT (31:0)             bad lines A (15:0),
                                                           bad lines B (31:16)
4     var (31:0)                   SumT (47:32) in 15:0,   records lost (15:0),
                                   SumTT (15:0) in 31:16   RESULTS_LOST (30),
                                                           REBUILT (31)
5     var (32)                     SumTT (47:16)           zero
6     d2x, d2y, d1x, d1y, s8 each  SumTP0 (31:0)           zero
7     last step done (3:0)         SumTP0 (47:32) in 15:0  zero
====  ===========================  ======================  ======================

Status codes (bits 3:0): 0 OK, 1 NO_CANDIDATE, 2 ABORTED at the compute
deadline, 3 UNINSPECTED (its half was closed uninspected, job not run),
4 TILE_TOO_LARGE, 5 BAD_JOB. Bit 4 is DAMAGED: a tile that the job loaded
covers a G0 line that was bad or missing, or a G1 or G2 line derived from
one. A tile that is too large or empty is never loaded and never sets it. A
job of a half closed uninspected reports UNINSPECTED, whatever else it would
have reported (ABORTED or BAD_JOB). In the
2.1 upgrade image it is also set on every ABORTED record of a sheet aborted
at slot reuse (trigger N + 2), whose slot was being overwritten. Bit 5 is
CURVED, on search records of the upgrade image only: the template's K is not
zero and the search evaluated at least one position. Bits 7:6 are zero. Half state
is 0 complete, 1 clock lost in the frame, 2 no frame by the half deadline and
3 incomplete at the half deadline. Bad lines count the G0 lines of the half's
map, every line of the frame marked, for a half in state 0, and are 0 for a
half in any other state.

The scheduler sends word 4 of the end-of-sheet record as zero, and the bridge
fills it as the record passes. Records lost is the job count less the records
of the sheet that precede the end-of-sheet record in its packets, or zero if
there are more (a sheet restarted after an engine_clk reset repeats its
records). RESULTS_LOST is set when records lost is not zero or REBUILT is set.
REBUILT marks a record that the bridge made itself because the sheet's own
end-of-sheet record was lost in a sys_clk reset. Its sheet number is the
bridge's count, words 1 to 3 and records lost are zero, and the host finds the
missing jobs from its own table. The host protocol note gives the rules.

Unit interfaces
---------------

Every stream between units is a valid and ready handshake: a transfer happens
in a cycle where both are high, and valid never waits for ready. The records
named here are the packed structures of ``fg_pkg``.

* Engine (engine_clk): operations arrive as ``engine_op_t`` (with the
  curvature ``curve`` and the level ``level``, both zero for a region
  operation) and leave as
  ``engine_sums_t``, in order, one ``engine_sums_t`` per operation with
  ``emit`` set. Tile and parameter words arrive as ``engine_load_t`` with valid
  only, one word per cycle at most, and are never refused. ``ctx_busy[c]`` is
  high while an operation of context c is queued or running, and the scheduler
  must not load a context while it is busy.
* Load requests (engine_clk): the scheduler sends ``load_req_t`` to the tile
  distribution, which reads SDRAM through the engine-read port of the named
  channel and returns the words to the named engine context (``LOAD_TILE`` and
  ``LOAD_PARAM``) or to the scheduler (``LOAD_SCHED``). Tile requests read
  ``lines`` line slots from ``addr`` on, ``words`` words from each, and the
  tile word at row y and word w is written to tile address ``{y, w}``.
  ``load_done`` pulses once per request after its last word is delivered, with
  the request's engine and context.
* Results (engine_clk to sys_clk): record words cross in the result FIFO in
  sending order, with ``last`` on word 7 and the low two bits of the sheet
  number that the scheduler is running (the sheet tag) beside every word.
* Memory ports (sys_clk): a ``mem_cmd_t`` on the command stream, then for a
  write ``len`` words on the write-data stream. Read data returns in command
  order on ``rd_valid`` and ``rd_data`` with ``rd_last`` on the last word, one
  word per cycle at most, and the port must take it (no ready).
