Host protocol
=============

The host reaches the board over gigabit Ethernet. The bridge answers ARP and
ICMP echo and serves one UDP port, 18,247 (``0x4747``) after the global
reset, set by ``UDP_PORT``. The board's MAC and IPv4 addresses are
``MAC_HIGH``, ``MAC_LOW`` and ``IP_ADDR`` in the ports and registers note.
The host sends requests to that port, one at a time, and the board answers
each from the same port to the source address and port of the request. The
board also pushes result packets to the host of the current session as jobs
end.

Every request carries a session ID and a sequence number. The board executes
a request at most once, keeps the response of the last executed request, and
sends that stored response again when the same request is repeated. This
replay state and an 8-bit reset epoch survive a reset of the sys_clk domain,
so a host that lost a response, even to a domain reset, repeats its request
and gets the answer without a second execution.

Network layer
-------------

* Ethernet II frames of at most 1,518 bytes, without VLAN tags. Frames with
  a bad FCS, runts, giants and frames with RX_ER during RX_DV are dropped in
  the receive path and counted in RX_ERRORS.
* A frame is taken after a preamble of any length, down to the SFD alone.
  A preamble byte other than ``0x55``, or one with RX_ER, drops the frame
  without a count.
* ARP requests for ``IP_ADDR`` are answered. The board never sends an ARP
  request. Responses go to the source MAC of the request they answer, and
  result packets to the MAC captured with the current session.
* IPv4 with a 20-byte header only. Packets with options, fragments
  (MF set or a non-zero offset), a bad header checksum or another destination
  address are dropped. Outgoing packets have TTL 64, DF set and
  identification 0.
* ICMP echo requests are answered with the same identifier, sequence number
  and data.
* UDP datagrams to the served port are requests. A non-zero UDP checksum is
  checked and a bad one drops the datagram. The board sends UDP checksum 0.

All protocol fields are big-endian. A payload word is sent most significant
byte first. A memory word keeps its value: the word ``0x44332211`` is sent as
``44 33 22 11`` and lands in SDRAM with ``0x11`` in byte 0, as the formats
note numbers bytes.

Requests
--------

Every request starts with a 16-byte header:

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       2      magic ``0x4647``
2       2      session ID, 0 is never a valid session
4       2      sequence number
6       1      opcode
7       1      flags
8       2      length in 32-bit words (table below)
10      2      zero
12      4      address (table below)
16      4 n    payload words
======  =====  ==============================================================

A datagram shorter than 16 bytes or with another magic is dropped without an
answer.

=======  ===============  ========  ==========  ===============================  ========  ============
Opcode   Name             Flags     Length      Address                          Payload   Response
                                                                                           payload
=======  ===============  ========  ==========  ===============================  ========  ============
0x01     OPEN_SESSION     0         0           0                                none      none
0x02     REG_READ         0         1           register byte address in 15:0,   none      1 word
                                                bits 1:0 and 31:16 zero
0x03     REG_WRITE        0         1           as REG_READ                      1 word    none
0x04     MEM_WRITE        channel   1 to 256    SDRAM word address in 22:0,      n words   none
                          mask                  bits 31:23 zero
0x05     MEM_READ         channel   1 to 256    as MEM_WRITE                     none      n words
                          mask
0x06     RESULT_RESEND    0         0           sheet number in 31:16, packet    none      the result
                                                index in 15:0                              packet
0x07     RESULT_ACK       0         0           sheet number in 31:16, 15:0      none      none
                                                zero
=======  ===============  ========  ==========  ===============================  ========  ============

The channel mask is flags bits 1:0: ``01`` channel 0 (camera A), ``10``
channel 1 (camera B), ``11`` both. MEM_WRITE takes any of the three and
MEM_READ one channel only. Flags bits 7:2 are zero. A memory request must stay
inside one 512-word line slot (address modulo 512, plus the length, at most
512), because the SDRAM port command covers one line slot. MEM_WRITE to both
channels writes channel 0 first.

The UDP payload must be exactly 16 + 4 n bytes, where n is the payload words
of the opcode. A request that is executed but breaks these rules changes
nothing, and its stored response carries the first matching status of
BAD_OPCODE, BAD_LENGTH and BAD_ADDRESS, in that order.

A MEM_WRITE that passes these checks and touches job table buffer b
(word addresses ``0x400000 + 0x20000 b`` to ``0x41FFFF + 0x20000 b``, on
either channel) while a sheet with number b modulo 2 has been handed off
and has not ended is refused whole with TABLE_LIVE. Nothing is written on
either channel, and TABLE_REFUSALS counts the request. The host writes
sheet N + 2's job table after sheet N's end-of-sheet record has arrived,
so a host that keeps this rule never sees TABLE_LIVE. MEM_READ is never
refused. The refusal is an answer like any other, so a repeat of the
request replays it.

Responses
---------

A response has the same header layout. It echoes session ID, sequence
number, flags and address, and sets bit 7 of the opcode:

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       2      magic ``0x4647``
2       2      session ID of the request
4       2      sequence number of the request
6       1      opcode of the request with bit 7 set (``0x81`` to ``0x87``)
7       1      flags of the request
8       2      payload words in this response, 0 unless the status is OK
10      1      status
11      1      reset epoch when the response is sent
12      4      address of the request
16      4 n    payload words
======  =====  ==============================================================

======  ==============  ======================================================
Status  Name            Meaning
======  ==============  ======================================================
0x00    OK              executed
0x01    BAD_SESSION     not executed, session ID is not the current one
0x02    BAD_OPCODE      unknown opcode, nothing done
0x03    BAD_LENGTH      length out of range or not matching the datagram
0x04    BAD_ADDRESS     reserved bits set, bad channel mask, line slot
                        crossed, or packet index past the end of an ended sheet
0x05    INTERRUPTED     a sys_clk domain reset cut the execution, which may
                        have taken effect in part
0x06    NO_SHEET        the sheet is not in the result ring
0x07    NOT_ENDED       the packet or the end of the sheet is not yet written
0x08    TABLE_LIVE      MEM_WRITE into the job table buffer of a sheet that is
                        handed off and not ended, nothing written
======  ==============  ======================================================

A REG_WRITE answered OK has been accepted by the register bus. A MEM_WRITE
answered OK has its words queued at the host port of each channel named,
written before any later host request of that channel. A read of an
unmapped register returns 0 with status OK, as on the register bus.

Sequence rules
--------------

The bridge keeps, until the global reset, the current session ID (0 after
the global reset), the last executed sequence number and the stored response.
Each request is decided by the first row that matches:

==  ============================================  ===========================
#   Request                                       Decision
==  ============================================  ===========================
1   session ID 0                                  answer BAD_SESSION
2   OPEN_SESSION with a session ID other than     execute, the request's
    the current one                               session becomes current
3   session ID other than the current one         answer BAD_SESSION
4   sequence = last + 1 (modulo 2^16)             execute
5   sequence = last                               replay the stored response
6   any other sequence number, older or ahead     drop, no answer
==  ============================================  ===========================

Executing a request sets the last sequence number to the request's own number
and stores its response. A BAD_SESSION answer is built from the request,
changes nothing and is not stored. A replay sends the stored response
unchanged except for the epoch byte, which always carries the epoch at the
time of sending. Note that a replay answers the stored request, so its opcode
is that of the request that was executed with this number.

OPEN_SESSION of a new session takes whatever sequence number it carries as
the last executed one. A host whose numbering restarted at 0 is therefore
never dropped as old, and its first request cannot collect the stored
response of the earlier session, because that response carries the earlier
session ID. OPEN_SESSION also captures the source MAC, IPv4 address and UDP
port of the request as the destination of result packets.

OPEN_SESSION with the current session ID is an ordinary sequenced request
(rows 4 to 6). A late copy of it, arriving after later requests of the same
session, is dropped or replayed like any other old request and never rolls
the sequence state back. Executing it again as the next number only moves the
result destination.

A delayed OPEN_SESSION of an earlier session ID cannot be told from a new
one, and row 2 executes it, taking the board back to that session. The
current host is then answered BAD_SESSION and has to open again. The board
cannot prevent this, so the host must follow the rules below.

Host rules
~~~~~~~~~~

* At most one request is outstanding. The host repeats the identical
  datagram until the response arrives, after 10 ms without one.
* A response is taken only when its session ID, sequence number and opcode
  match the outstanding request. Others are stale and are discarded. A
  matching number with another opcode means that the board executed another
  request with this number, and the host opens a new session.
* A new session ID is non-zero and differs from the IDs used in the last
  hour, for example a random 16-bit value redrawn on a collision.
* After a restart the host waits a quiet time of 1 s before its first
  OPEN_SESSION, longer than any request stays in the network or in the
  bridge's receive FIFO, so no request of its earlier life is left.
* On BAD_SESSION the host opens a new session. On INTERRUPTED it treats the
  request as possibly done in part and sends whatever is needed again under
  the next sequence number.
* A change of the epoch tells the host that sys_clk was reset. Records lost
  in the reset are counted in the end-of-sheet record of their sheet, whose
  end packet sets LOST. Every sheet that was given a ring entry gets an end
  packet, rebuilt by the bridge if its own was lost (see below).

Result packets
--------------

Result records (eight words, formats note) leave the result FIFO in the order
that jobs end, followed by the end-of-sheet record of the sheet. The bridge
packs them into packets of 32 records. A sheet's packets are numbered from 0,
every packet but the last holds exactly 32 records, and the last one, the
end packet, holds 1 to 32 records ending with the end-of-sheet record.
Packet p therefore holds records 32 p to 32 p + 31. Records are not sent one
by one, so a data packet leaves when its 32nd record arrives and the end
packet when the end-of-sheet record arrives.

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       2      magic ``0x4647``
2       2      current session ID
4       2      sheet number
6       1      opcode: ``0x40`` RESULT_DATA, ``0x41`` RESULT_END
7       1      flags: bit 0 REPEAT (a repeated end packet), bit 1 LOST
               (RESULTS_LOST of the end-of-sheet record), bit 2
               RENUMBERED (sheet number differs from the end-of-sheet
               record), others 0
8       2      records in this packet, 1 to 32
10      1      zero
11      1      reset epoch when sent
12      2      packet index
14      2      packets of the sheet in the end packet, 0 in a data packet
16      32 r   records, each as words 0 to 7, each word big-endian
======  =====  ==============================================================

The sheet number of a packet is the bridge's own count. It is 0 for the first
sheet after the global reset and the sheet number of the previous
end-of-sheet record plus one after that. The sequencer numbers sheets the
same way, so the two agree unless a record is lost. If the end-of-sheet
record carries another number, the end packet sets RENUMBERED and the count
follows the record from then on. LOST and RENUMBERED are only set in an end
packet.

Records lost in a sys_clk reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler runs in engine_clk and goes on through a sys_clk reset, so the
sheet's later records still arrive. What is lost is the result FIFO's
contents and the packet that the bridge was filling. Sealed packets are kept
through the reset, and they are written to the ring and pushed after the
release, so an end packet that was sealed is never lost. Packing restarts at
the first record after the last sealed packet, so the packet indices stay
dense.

The bridge fills word 4 of every end-of-sheet record as it passes (formats
note, result records). Records lost is the sheet's job count less the records
that precede the end-of-sheet record in the sheet's packets, and
RESULTS_LOST is set when it is not zero. The host finds which jobs are
missing from their job numbers.

Each record word comes through the result FIFO with the sheet tag, the low
two bits of the number of the sheet that the scheduler is running. The bridge
keeps the tag of the open sheet. An end-of-sheet record lost in the reset is
found in two ways, and in both the bridge closes the open sheet with an
end-of-sheet record of its own (REBUILT and RESULTS_LOST set, the bridge's
sheet number, words 1 to 3 zero) at the end of its last packet:

* The first word of a record carries another tag than the open sheet. The
  bridge closes the open sheet before it takes that record, which then claims
  the next entry.
* The scheduler is idle, the result FIFO is empty and a sheet is open, all for
  1 ms (125,000 sys_clk cycles). This covers the last sheet before the press
  stops. The scheduler is busy from its start to the cycle after its
  end-of-sheet record has entered the result FIFO. A sheet restarted after
  an engine_clk reset must start again within the 1 ms, or its repeated
  records open a sheet of their own.

A sheet therefore stays NOT_ENDED for at most 1 ms after the scheduler has
finished it, and its end packet is repeated until it is acknowledged, like
any other. The count RESULTS_LOST in the ports and registers note sums the lost records and
the rebuilt end-of-sheet records until the global reset. Records lost
together with a whole sheet that had no job left (its only record was the
end-of-sheet record) give no end packet for that sheet. The next sheet is
then numbered by the bridge's count and its end packet sets RENUMBERED, as
above.

The result ring
~~~~~~~~~~~~~~~

Every sealed packet is written to the result ring on channel 0 before it is
pushed. Sheet s uses ring entry ``s mod 3`` at word address
``0x480000 + 0x8000 (s mod 3)``, record i at word ``8 i`` of the entry. The
bridge keeps for each entry, until the global reset, its sheet number, the
records written, and whether the sheet has ended, has been acknowledged and
lost records. The first record of a new sheet claims the entry, and the sheet
that held it leaves the ring at that moment. Packets are pushed only while a
session is open, and are written to the ring in any case.

Note that 2^16 is not a multiple of 3. At the wrap of the sheet count, sheet
0 claims the entry of sheet 65,535, which then stays in the ring for one
sheet instead of three. The bridge compares full sheet numbers, so no request
is answered from the wrong sheet.

While an entry holds an ended sheet that is not acknowledged, and a session
is open, the bridge pushes its end packet again every 2 ms with REPEAT set.
The repeats stop at the sheet's RESULT_ACK or when the sheet leaves the ring,
so a sheet that ended while no host was listening still reaches the next
session.

The repeats due at one tick leave oldest sheet first, by distance behind the
bridge's sheet count. The choice of the oldest due entry is registered, and
the drain takes it only while the due set is still the one it was made from,
so a tick that makes two or three entries due at once never sends a younger
sheet first. The eth unit test "repeats of three due sheets sent oldest
first" puts three unacknowledged sheets in entries 0 to 2 and checks the order
over two ticks. Data packets that are sealed go ahead of every repeat.

A repeat is read from the entry's table and from the bridge's copy of its
latest packet, both of which a new sheet's claim overwrites. Every claim
therefore waits from the cycle after a repeat is chosen until its frame has
left. That is normally at most one frame of 32 records behind one response
(about 18 us), and the records wait in the result FIFO meanwhile. The rate
runs of the top-level testbench time one new sheet's first record into such a
wait and fail unless a repeat frame leaves while that claim waits. A claim
taken in the two cycles before the wait applies removes the old sheet from
the ring, and its chosen repeat is then dropped without a frame. A claim
also drops a repeat of the entry that is due but not yet chosen. A repeat
therefore differs from the end packet first pushed only in REPEAT and the
epoch, and no sheet is repeated before it has ended.

RESULT_RESEND and RESULT_ACK
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These are ordinary sequenced requests.

* RESULT_RESEND of sheet s, packet p answers with the packet, exactly as it
  was pushed but with REPEAT clear and the current epoch, as a payload of
  4 + 8 r words. The sheet must be in the ring (otherwise NO_SHEET) and the
  packet complete in the ring (otherwise NOT_ENDED while the sheet is open,
  BAD_ADDRESS once it has ended).
* RESULT_ACK of sheet s marks it acknowledged and stops its repeats. It
  answers NO_SHEET for a sheet not in the ring and NOT_ENDED for a sheet
  whose end packet is not written. A second RESULT_ACK is answered OK. A
  repeat that was chosen before the acknowledgement is still sent, so one
  REPEAT copy can follow the OK answer.

The entry check and the start of the ring read happen in one cycle, and a
claim of that entry by a new sheet waits until the read is done, so a resend
never returns a mix of two sheets.

Lookups are requests like any other, so they are served one at a time in the
order in which their datagrams reach the receive FIFO, each answered before
parse takes the next. A repeat of the last RESULT_RESEND or RESULT_ACK is a
replay and makes no lookup. It returns the stored response, that is the
packet as the lookup found it, with the epoch of the lookup inside the packet
header and the current epoch in the response header. This holds after the
sheet has left the ring as well, while a new RESULT_RESEND of the same packet
then gets NO_SHEET. The eth unit test "lookups answered in arrival order, a
replay from the stored response after the sheet left" checks both.

The host collects packets by sheet and index, learns the count from the end
packet, asks for the missing ones and acknowledges the sheet when it holds
them all. After an engine_clk reset the scheduler sends the records of the
restarted sheet again, and the bridge packs them like any other records, so
the host removes repeated job numbers.

Bridge pipeline
---------------

Received frames cross from eth_rx_clk to sys_clk through the receive FIFO,
which makes a frame visible only once it is complete with a good FCS. The
request pipeline runs in sys_clk:

=========  ======  ===========================================  ==============================================
Stage      Cycles  Reads                                        Writes
=========  ======  ===========================================  ==============================================
parse      1 +     header from the FIFO, then in its decide     nothing
                   cycle session ID and last sequence number
commit     1       nothing                                      session ID, last sequence number, result
                                                                destination (OPEN_SESSION), stored header
                                                                with status INTERRUPTED and length 0
execute    1 +     register bus, SDRAM ports, ring              stored payload, SDRAM, registers, acknowledged
                   bookkeeping                                  bit
finish     1       nothing                                      stored status and length, deferred RESET_CTRL
                                                                write
transmit   1 +     stored response, epoch                       MAC transmit
=========  ======  ===========================================  ==============================================

The state that the stages share:

====================  =============  ===========================================
Table                 Kept until     Contents
====================  =============  ===========================================
sequence state        global reset   session ID (16 bits), last sequence number
                                     (16 bits)
stored response       global reset   header (16 bytes) in registers, payload of
                                     up to 1,040 bytes in one block RAM
result destination    global reset   MAC, IPv4 address and UDP port of the host
                                     that opened the current session
reset epoch           global reset   8 bits, wrapping
ring bookkeeping      global reset   per entry: sheet number, records written,
                                     ended, acknowledged, lost
sheet count           global reset   16 bits, and the open sheet's tag
sealed packets        global reset   three packets of 32 records
lost results          global reset   records lost and end-of-sheet records
                                     rebuilt (RESULTS_LOST)
deferred reset write  sys_clk reset  RESET_CTRL value waiting for its response
                                     to leave
====================  =============  ===========================================

The sequence state is written in commit, before anything is executed, so a
domain reset during the execution can never lead to a second execution. The
stored response then already says INTERRUPTED, and finish overwrites the
status once the request is done. All fields of a commit are written in one
clock edge from one registered enable, and that enable is gated by the
synchronized domain reset, so an asynchronous reset assertion cannot split a
commit.

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

* Parse does not decide while commit, execute, finish or transmit holds a
  request, or while a deferred RESET_CTRL write is waiting. This is the only
  stall, and the receive FIFO holds the frames behind it.
* A replay and a BAD_SESSION answer go from parse straight to transmit.
* There is no bypass. Parse reads the sequence state as it stands at the
  start of its decide cycle.

Without the commit condition a request decided in the cycle of an earlier
commit reads the old state, and a repeat right behind its original is
executed twice. Without the transmit condition a commit overwrites the stored
response while a replay of it is still being sent.

Requested domain reset
~~~~~~~~~~~~~~~~~~~~~~

A REG_WRITE to ``RESET_CTRL`` (``0x000C``) is not sent to the register bus in
execute. Finish stores the value as the deferred write and marks the response
OK. When the MAC reports that the last byte of the response has left, the
bridge writes ``RESET_CTRL`` on the register bus. With bit 2 (sys_clk) set,
parse stays stalled until the reset arrives (state WAIT_RESET). A repeat of
the request after the reset is a replay, which sends the stored response with
the new epoch and writes nothing. ``MAC_HIGH``, ``MAC_LOW``, ``IP_ADDR`` and
``UDP_PORT`` are taken in the same way, after the response to their write has
left.

At the present clock rates WAIT_RESET is never entered, because the reset
always arrives first. The register file takes the write at ctrl_clk edge N
and acknowledges it in the same edge. The 16-cycle hold starts at edge N + 1,
and the sys_clk reset asserts asynchronously at edge N + 2, 40 ns after edge
N. The acknowledgement toggles at edge N + 1 and crosses the register bus
crossing's two-flop synchronizer, so DEFER_WAIT can choose WAIT_RESET no
earlier than 44 ns after edge N, when the bridge is already in reset. We found
this by counting cycles in ``regbank.sv``, ``reg_cdc.sv``,
``flufftail_top.sv``, ``clock_reset.sv`` and ``host_protocol.sv``, not by
simulation, and no test reaches the state.

We keep WAIT_RESET as a guard and do not remove it as dead logic. It costs
one state flop. It is the stall that the pipeline model checks (its pending
reset keeps parse busy), and with it the order of a requested reset and the
next request does not depend on the clock rates or on the length of the reset
path. Without it, a change that lets the response arrive before the reset (a
faster crossing, one more flop in the reset path, other clock rates) would
let parse commit the next request, which the reset would then cut and leave
INTERRUPTED.

Domain resets
~~~~~~~~~~~~~

* sys_clk. Everything kept until the global reset in the table above survives,
  and so do the sealed result packets. The request in the pipeline, the
  receive FIFO contents (flushed through its handshake), the result FIFO
  contents, the records of the packet being filled, the deferred reset write
  and the 2 ms repeat timer are lost. The epoch is incremented in
  the first cycle after the release, and parse may decide a request in that
  cycle. The sys_clk reset that is part of the global reset is not counted,
  even where it ends a few cycles after the global reset, so the responses
  and result packets before the first domain reset carry epoch 0. A request
  cut after its commit leaves INTERRUPTED as its stored response. A response
  cut in transmit is lost and its repeat gets the stored
  one. The records lost are counted in their sheet's end-of-sheet record, as
  described under result packets. A register access in flight is
  completed or dropped by the ctrl_clk side, which the host sees only as
  INTERRUPTED.
* eth_rx_clk. Frames in the receive path are lost, which the protocol treats
  as loss in the network.
* engine_clk. The records of the restarted sheet come again and are packed
  again, as described above.
* ctrl_clk has no reset other than the global reset.
* The global reset clears everything: no session, last sequence number 0, no
  stored response, epoch 0, empty ring bookkeeping, sheet count 0.

Model checks
------------

Two Murphi models in ``model/murphi`` check these rules, and
``model/murphi/run.sh`` generates each verifier with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it on three threads with a limit of 300 s. It fails
when Rumur is missing, when a verifier reports an error or a deadlock, or
when one does not finish. Deadlock detection is Rumur's ``stuck`` mode, and a
liveness property checks that the work can always settle.

``host_messages.m`` has a host, a network and the board, one step per
message. The network holds two requests and two replies in slots without
order, and can lose or duplicate any of them. The host repeats its
outstanding request at will, restarts once with a new session after its
quiet time, and can ask for one sys_clk reset. One more sys_clk reset can
strike at any time, also between the commit and the finish of a REG_WRITE,
whose write is then taken or not. The board produces two sheets of one or two
packets into a ring of one entry, pushes them, repeats the end packets and
answers RESULT_RESEND and RESULT_ACK. It checks:

* at-most-once execution: every executed request is the outstanding request
  of the live host and is executed once, and no request of an earlier host
  is executed in the new session;
* a response taken by the host has the opcode of its outstanding request,
  and a BAD_SESSION answer never reaches the live host;
* data: a register read returns the last write that the host saw succeed;
* results: a sheet is acknowledged only with the board's packet count and
  with every packet holding that sheet's records at that index;
* a requested reset happens at most once per execution, and the stored
  response always belongs to the current session and last sequence number;
* no deadlock, and from every state the host can go idle with every sheet in
  the ring acknowledged.

``bridge_pipeline.m`` is the request pipeline above, one rule firing per
sys_clk cycle, with the stall, the tables and the deferred reset. Three
requests of any session (1 or 2), sequence number and opcode (OPEN_SESSION,
REG_WRITE, REG_WRITE to RESET_CTRL), or copies of earlier ones, arrive in a
two-frame FIFO at any time. Execute takes one or two cycles and transmit one
to three. A sys_clk reset can strike in any cycle. It checks that parse
decides every request as the sequence rules do when the requests are taken
one at a time in FIFO order, that no request is executed twice, that
transmit always sends the response of the request it answers, that a
requested reset starts only after its response has left and at most once per
execution, and that the pipeline always drains.

Sizes and why they are enough
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Sequence numbers are taken modulo 4 (modulo 3 in the results
  configuration). The decision depends only on the difference between the
  request's number and the last one. A request 1 or more behind is dropped
  whatever its age, up to the 2^16 wrap that the quiet time rules out, so the
  model removes a copy once it is 3 behind (2 behind modulo 3), which is the
  same as losing it. Only copies that would alias are removed.
* One register stands for every register and memory word. MEM_WRITE and
  MEM_READ take the same path through the sequence rules, and their length
  does not enter them.
* A ring of one entry with two sheets is the smallest case where a sheet
  leaves the ring while the host still recovers it. The real ring has three
  entries and the fourth sheet evicts the first in the same way.
* Two host instances and two session IDs give a restart. Requests of the
  live host collide through repeats, network copies and late copies of
  OPEN_SESSION.

Configurations
~~~~~~~~~~~~~~

One run of the message model with everything at once did not finish in 30
minutes (175 million states), so it is checked in two configurations:

===============  ========================================  ==========  ========
Configuration    Settings                                  States      Time
===============  ========================================  ==========  ========
requests         host_messages, no sheets, two register    1,387,978   37 s
                 requests per host instance, one
                 requested and one other sys_clk reset
results          host_messages, no register requests, no   2,716,020   94 s
                 requested reset, sequence modulo 3
pipeline         bridge_pipeline as described              514,465     6 s
===============  ========================================  ==========  ========

The figures come from ``model/murphi/run.sh`` (``make model``), state counts
as Rumur reports them after symmetry reduction of the network slots, and
times as wall-clock seconds including the liveness proof. The run record is
``runs/model-check.md``.

``run.sh --plant NAME`` checks a copy of one configuration with a planted
fault and passes only if the verifier reports an error. ``run.sh --list``
names them:

=================  ==============  =============================================
Fault              Configuration   Change
=================  ==============  =============================================
open-rollback      requests        OPEN_SESSION of the current session executes
                                   whatever its number
no-quiet-time      requests        the host restarts without its quiet time
no-end-repeat      results         end packets are never repeated
no-ring-tag        results         RESULT_RESEND does not compare the sheet
                                   number of the ring entry
no-commit-stall    pipeline        parse decides while commit holds a request
no-transmit-stall  pipeline        parse decides while transmit holds a request
=================  ==============  =============================================

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

* The global reset, ARP, ICMP, and the BAD_OPCODE, BAD_LENGTH and
  BAD_ADDRESS checks.
* The 2 ms repeat period and the 10 ms host timeout. Every repeat and
  timeout is simply possible at any step.
* The LOST and RENUMBERED flags, records lost in a sys_clk reset, and the
  records repeated after an engine_clk reset.
* The stall between a ring read and a claim of the same entry. Ring reads
  and claims are atomic steps in the message model.
* The results path in the pipeline model, which has no MEM requests, no
  payload streaming and decides in one parse cycle.
* Epoch wrap, the sheet-count wrap, more than one host restart, and more than
  two sys_clk resets in one run.
* The combined run of register traffic and results, which is split as the
  table shows. The request channel they share is checked in the results
  configuration with RESULT_RESEND, RESULT_ACK, OPEN_SESSION and a sys_clk
  reset.

Directed tests
--------------

Every counterexample met while the models were written is a directed test in
``tests/cases/host_protocol``, one JSON file each, for the top-level
testbench to replay through its RGMII host model. A file gives the start
state, the sheets the board is to produce, and a list of steps: ``send``
(request fields), ``expect`` (response fields, a list for a status that may
be either), ``send_copy`` and ``release`` (a held copy of an earlier
request), ``sys_clk_reset`` with its moment, and windows in which no frame,
no response or no reset may appear. ``register`` names a register of the
ports and registers note (``SCRATCH`` at ``0x0010``, ``RESET_CTRL`` at
``0x000C``, ``SYS_RESET`` is its bit 2). ``back_to_back`` asks for the frames
to reach the receive FIFO with the minimum gap.

=============================  ===========================================
Test                           Origin
=============================  ===========================================
stale_open_earlier_session     pipeline model before the quiet time was
                               part of its arrivals
restart_without_quiet_time     planted fault no-quiet-time
open_duplicate_after_reset     planted fault open-rollback
resend_evicted_sheet           planted fault no-ring-tag
end_repeat_before_session      planted fault no-end-repeat
quiet_after_last_ack           first message model run, whose settled end
                               was reported as a deadlock
replay_behind_commit           planted fault no-commit-stall
replay_during_transmit         planted fault no-transmit-stall
requested_reset_replay         rule on requested resets, no counterexample
=============================  ===========================================
