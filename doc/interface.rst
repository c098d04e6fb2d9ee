Whitecap-CCE interface
======================

Whitecap-CCE sends CXL.cache and CXL.mem messages to a link layer and checks
the coherence of the messages that come back. This document specifies what is
seen at the ports and registers of ``whitecap_cce``. It is the reference for
the testbench and the reference model. Sizes that follow the build parameter
``NUM_BANKS`` are given for the built value of 6.

Ports
-----

========================  =====  ========  ==================================================
port                      dir    clock     use
========================  =====  ========  ==================================================
``core_clk``              in               engine clock, 1.0 GHz
``core_rst_n``            in     async     engine reset, active low
``rx_flit[527:0]``        in     core_clk  received flit
``rx_valid``              in     core_clk  ``rx_flit`` holds a flit this cycle
``rx_credit[15:0]``       out    core_clk  credits returned for received messages
``tx_flit[527:0]``        out    core_clk  transmitted flit
``tx_valid``              out    core_clk  ``tx_flit`` holds a flit this cycle
``tx_credit[15:0]``       in     core_clk  credits returned for transmitted messages
``emu_clk``               in               emulator clock, 200 MHz, asynchronous
``emu_rst_n``             in     async     emulator-side reset, active low
``emu_cmd_data[63:0]``    in     emu_clk   command word
``emu_cmd_valid``         in     emu_clk   command offered
``emu_cmd_ready``         out    emu_clk   command taken when valid and ready
``emu_evt_data[63:0]``    out    emu_clk   event word
``emu_evt_valid``         out    emu_clk   event offered
``emu_evt_ready``         in     emu_clk   event taken when valid and ready
``hclk``                  in               register clock, 250 MHz, asynchronous
``hrst_n``                in     async     register-side reset, active low
``ahb_hsel``              in     hclk      AHB-Lite slave select
``ahb_haddr[11:0]``       in     hclk      byte address
``ahb_htrans[1:0]``       in     hclk      transfer type
``ahb_hwrite``            in     hclk      write
``ahb_hsize[2:0]``        in     hclk      transfer size, only word (2) is supported
``ahb_hwdata[31:0]``      in     hclk      write data
``ahb_hready``            in     hclk      bus ready
``ahb_hrdata[31:0]``      out    hclk      read data
``ahb_hreadyout``         out    hclk      slave ready
``ahb_hresp``             out    hclk      slave response, 1 is ERROR
``scan_en``               in     any       scan shift enable, 0 in functional mode
``test_mode``             in     any       test mode, 0 in functional mode
``scan_in[15:0]``         in     any       scan chain inputs
``scan_out[15:0]``        out    any       scan chain outputs
========================  =====  ========  ==================================================

All outputs are driven from registers. ``scan_en`` and ``test_mode`` must be
held at 0 in functional operation.

Roles and channels
------------------

The engine plays one side of the link, chosen by ``CTRL.role``. As host it
sends H2D and M2S messages and receives D2H and S2M messages. As device it
sends D2H and S2M messages and receives H2D and M2S messages. A second engine
in the other role is a legal peer. The role may be changed only while the
generator is disabled and no tag is open. The sweep always ends in the host
role, since ``CTRL`` cannot be written during it. When the role changes,
credits on the old channels become void, including those still returned for
messages taken earlier, and a message that uses one is ignored. A message taken
before the change is checked and answered as the old role does. The engine
waits until every such message has passed the directory check and then grants
the initial credits on the new role's channels.

Flit and slot layout
--------------------

A flit is 528 bits: a 16-bit header in bits 527:512 and four 128-bit slots.
Slot *k* occupies bits ``128k+127`` to ``128k``. Slot 0 is first in order.
The link layer adds the CRC that makes the 68-byte flit on the wire.

==========  =======  ======================================================
bits        field    meaning
==========  =======  ======================================================
15:8        seq      flit count modulo 256, +1 for every flit sent
7:0         zero     sent as zero, ignored on receive
==========  =======  ======================================================

==========  =======  ======================================================
slot bits   field    meaning
==========  =======  ======================================================
127         valid    the slot holds a message
126:125     chan     0 D2H, 1 H2D, 2 M2S, 3 S2M
124:120     opcode   see the opcode table
119:112     tag      request tag, echoed by the response
111:96      line     line address (requests); zero in completions
95:64       zero     sent as zero, ignored on receive
63:0        data     data word, zero in messages without data
==========  =======  ======================================================

A slot with valid 0 carries nothing and must be all zero when sent. Valid
slots may stand in any position of a flit. A flit is sent only with at least
one valid slot.

The line pool
-------------

The pool holds ``NUM_BANKS`` x 128 lines (768). A line address names bank
``line[3:0]`` and row ``line[10:4]``. It lies outside the pool if
``line[15:11]`` is not zero or the bank field is ``NUM_BANKS`` or more.
Consecutive pool lines therefore fall in different banks.

Row bit 0 (``line[4]``) gives the line's memory. Lines with it at 0 are host
memory and carry CXL.cache traffic only (D2H and H2D); lines with it at 1 are
device-attached memory and carry CXL.mem traffic only (M2S and S2M). A
request of the other kind on a line is an illegal transition, changes no
entry, gets no answer and is not counted in ``DIR_UPDATES``. A completion
takes its line from the transaction table, so a completion of the other kind
is a completion of the wrong kind for its tag. Keeping the two apart gives each line one signature that both
protocols agree on.

The data signature of a 64-bit data word is ``data[63:32] ^ data[31:0]``.
Data that the engine returns for a line is ``{32'h0, signature}``, which has
the line's signature.

Opcodes
-------

=======  ======  =============  ===========  =================================
chan     code    name           data         kind
=======  ======  =============  ===========  =================================
D2H      0x01    RdShared                    request, wants a shared copy
D2H      0x02    RdOwn                       request, wants an exclusive copy
D2H      0x03    CleanEvict                  request, drops a clean S or E copy
D2H      0x04    DirtyEvict     yes          request, writes back an owned copy
D2H      0x08    RspIHitI                    snoop response, was I
D2H      0x09    RspIHitSE                   snoop response, was S or E, now I
D2H      0x0A    RspSHitSE                   snoop response, was S or E, now S
D2H      0x0B    RspIFwdM       yes          snoop response with data, now I
H2D      0x01    SnpInv                      snoop, invalidate
H2D      0x02    SnpData                     snoop, keep at most a shared copy
H2D      0x08    GO_S           yes          grant, shared
H2D      0x09    GO_E           yes          grant, exclusive
H2D      0x0A    GO_I                        grant, evict acknowledged
M2S      0x01    MemRdS         \            request, host takes a shared copy
M2S      0x02    MemRdA                      request, host takes any (exclusive) copy
M2S      0x03    MemWr          yes          request, host writes the line and drops it
M2S      0x04    MemInv                      request, host drops its copy
S2M      0x01    Cmp                         completion of MemWr or MemInv
S2M      0x02    MemData        yes          completion of MemRdS or MemRdA
=======  ======  =============  ===========  =================================

Any other opcode on a channel is an illegal transition. A request carries its
line address and the requester's tag. A response or completion carries the
tag of the request that it answers and a zero line field; its line is the
one recorded when the request was sent.

Requests from the peer that need an answer (D2H requests to a host, H2D snoops
and M2S requests to a device) are limited to 48 open at once, and the peer
keeps at most one such request open per line. A request counts as open from
the flit that carries it until the peer has taken its answer from
``tx_flit``. The engine does not count the
peer's open requests. A peer that exceeds the limit while TX credit is held
back can find the response queue full, and the answer is then lost.

Credits
-------

Each direction has a 16-bit credit sideband of four 4-bit fields, one per
channel: bits 3:0 D2H, 7:4 H2D, 11:8 M2S and 15:12 S2M. A field is the number
of credits returned that cycle. One credit allows one message on that
channel.

``rx_credit`` returns the engine's credits for received messages. The engine
holds a 48-message receive buffer. When the reset clear sweep ends it grants
32 credits to the CXL.cache channel that its role receives (D2H as host, H2D
as device) and 16 to the CXL.mem channel (S2M as host, M2S as device), in
three cycles:

=======  ==============  ===============
cycle    cache channel   memory channel
=======  ==============  ===============
first    15              15
second   15              1
third    2               0
=======  ==============  ===============

After that it returns one credit on a channel for every message of that
channel that leaves the buffer, at most four a cycle. A message received without a credit, or in a flit with
``rx_valid`` low, is ignored. A credit counts as granted from the edge that
drives it onto ``rx_credit``, so a message that arrives at that same edge
and uses it is accepted. The credit round trip for full rate is eight
cycles: the engine returns a credit three cycles after the message arrives,
so the link layer has five cycles from a returned credit to the next message.
A channel therefore carries at most its credits over eight messages a cycle:
four on the cache channel and two on the memory channel. As host, the cache
channel carries the peer's requests and the answers to the engine's snoops,
and the memory channel only the completions of the engine's own memory
requests, at most one a cycle.

``tx_credit`` returns the link layer's credits for the engine's messages. The
engine counts them per channel, up to 255, and sends a message only with a
credit. Credit counts start at zero after a core reset. Credit is given in
the order of the response queue, and no credit is held for a particular
message. In each cycle the first four messages of the queue are counted in
order against the credit of their channels, left after the flit in flight,
and they are sent up to the first one that finds no credit. A new request in
slot 0 takes only a credit that is left after those four. A host snoop opens
its tag only while the H2D credit left after the flit in flight exceeds the
number of entries in the response queue plus the number of snoops that are
open and not yet sent. Answers that reach the queue after the snoop opened
can still go ahead of it, so a snoop can wait for credit while the link
layer holds it back (see Timeout).

After ``core_rst_n`` the link layer must also clear its credit state, send no
flit, and grant no TX credit until it sees the engine's first ``rx_credit``
grant.

Engine requests
---------------

The generator builds requests from four 32-bit LFSR sources, seeded by
``SEED0`` to ``SEED3``. The engine opens at most one tag per cycle, taking
even and odd tags in turn, and at most one request is open per line. Every
request that it builds is legal for its line's state as the engine last
recorded it:

===========  ===================  ==========================================
role         line state           requests
===========  ===================  ==========================================
host         any cache line       SnpInv, SnpData (H2D)
host         host copy I          MemRdS, MemRdA (M2S)
host         host copy S          MemRdA, MemInv
host         host copy A          MemWr, MemInv
device       device copy I        RdShared, RdOwn (D2H)
device       device copy S        RdOwn, CleanEvict
device       device copy E        CleanEvict, DirtyEvict
===========  ===================  ==========================================

Cache requests go only to cache lines and memory requests only to memory
lines. MemWr and DirtyEvict data are fresh LFSR words, and the line takes their
signature when the request completes. Each source loads its seed when
``CTRL.gen_enable`` rises, so a seed written while the generator runs applies
at its next start, and a zero seed loads the source's reset value. ``GEN_MIX``
bits 8 and 9 apply in the host role only. A host snoop is recorded in the line's directory entry before it is sent
(see Ordering). A tag opens only when its request can leave. A request
other than a host snoop opens its tag in the cycle in which it takes slot 0
of the flit, and a host snoop opens its tag only with H2D credit to spare
(see Credits). No request is sent while ``CTRL.gen_enable`` is 0, while no
tag is free, or while its channel has no TX credit left after the answers.
A flit carries a new request only in slot 0, together with up to three
answers in slots 1 to 3, and a flit with four answers waiting carries no new
request. In the device role a new request also waits until the response
queue is empty, so a flit there carries answers or a new request, never
both, because a D2H request and a snoop answer can be on one line and the
peer checks the slots of a flit in order. A candidate request that cannot
open its tag in its cycle is dropped, and the generator goes on with its
next draw, so a memory request that finds no slot never holds back a snoop.
A host snoop leaves from the response queue like an answer, in queue order.
A request whose tag was opened before ``CTRL.gen_enable`` fell is still
sent. The first flit after a core reset has sequence number 0.

Responses
---------

Every received request that needs an answer gets exactly one, built from the
line's state after the request is checked:

=====================  ==========================================================
received               engine answer
=====================  ==========================================================
RdShared               GO_S with the line's data
RdOwn                  GO_E with the line's data
CleanEvict             GO_I
DirtyEvict             GO_I
SnpInv                 RspIHitI from I, RspIHitSE from S or E
SnpData                RspIHitI from I, RspSHitSE from S or E
MemRdS, MemRdA         MemData with the line's data
MemWr, MemInv          Cmp
=====================  ==========================================================

Responses take TX slots ahead of new requests, up to four a flit, in queue
order from the lowest free slot. The response queue holds 64 entries: 48 for
the peer's open requests and 16 for the host's own snoops, since at most 16
snoops are open and not yet sent. It takes an answer from every bank in the
same cycle, in bank order from bank 0, so a received message never waits for
queue space. An answer that finds the queue full, which only a peer above
its open limit can cause, is dropped without a count or a log entry.

Directory and checks
--------------------

Each pool line has a directory entry: the device's copy (I, S, E), the
host's copy of device-attached memory (I, S, A), whether a host snoop is open
and its tag, a held grant (pending flag, grant, peer tag), and the signature of
the last written data. After the reset sweep every entry is zero: both copies
I, nothing open, signature 0.

A device that holds a line in E may write it without telling the host, and
then holds it in M. The host sees the write only as the data of a later
DirtyEvict or RspIFwdM. The directory therefore has one exclusive state, E,
for a clean or a modified device copy, and no message sets the device copy
to M. In the host role the engine accepts DirtyEvict and RspIFwdM from E,
takes the line's signature from their data, and grants that data to later
requests. The directory cannot tell a clean copy from a modified one, so a
device that gives up or keeps a modified copy without sending its data is
not flagged. In the device role the engine writes a line only with
DirtyEvict, which carries the new data, so its own copy is never modified
and it never answers RspIFwdM.

Every received message is checked against its line's entry, in order per
line, and gets one verdict. A violation is one of four classes:

=======  =====================  ===========================================
class    name                   raised when
=======  =====================  ===========================================
0        illegal transition     the message is not legal for the line's state,
                                the opcode is unknown, a completion names a
                                tag that is not open and is not a snoop
                                response, or a second peer request on a
                                line with a held grant
1        stale data             read data whose signature differs from the
                                line's signature
2        lost snoop             a snoop response for a snoop that is not open
                                (answered twice, without a snoop or for a
                                memory request), or an engine request
                                unanswered at its timeout
3        outside the pool       a request whose line lies outside the pool
=======  =====================  ===========================================

A message gets one verdict. Where several classes apply, outside the pool
wins, then illegal transition, then lost snoop, then stale data. After a
violation the message still takes effect as stated in the tables below, and
gets its answer, so that traffic goes on, with these exceptions. A message
outside the pool changes no entry and gets no answer. A completion whose tag
is not open changes no entry and closes nothing. It is checked by bank *k* for
place *k* (0 to 3) of its group (see Ordering), not by its line's bank, and a
timeout message taken with it holds place 0. In a flit whose four messages
form one group, place *k* is slot *k*. It is logged with the line that the
table last held for the tag (0 for a tag not opened since the last core
reset). A completion of the wrong kind for an open tag closes the tag and
changes no state, except that an open snoop on its line is closed and a held
grant released. A completion with the wrong opcode for an open request of its
own kind (Cmp for MemRdS or MemRdA, MemData for MemWr or MemInv, GO_S for
RdOwn, GO_S or GO_E for an evict, GO_I for a read) is handled as a completion
of the wrong kind. A snoop response for an open memory request is also of the
wrong kind, but is logged as a lost snoop, not as an illegal transition.

A held request is checked when it arrives, but its effect on the entry is
written when its grant is released, after the snoop answer has been checked.
While a grant is held, the entry keeps its device state, so the snoop answer
is checked against the state before the request. A second request on the line
is answered at once and writes the device state that it sets, and the snoop
answer is then checked against that state. The release sets the held grant's state, and a
held GO_S or GO_E carries the line's data as it stands at the release. An
evict is held like a grant, because a device that evicts while the snoop is in
flight still answers the snoop from its copy. The entry has no room for a
second signature, so a held DirtyEvict writes its data's signature when it
arrives, and an RspIFwdM checked while it is held does not write its own. A
second, illegal, request on that line is answered with the evict's data. After
GO_I for a DirtyEvict, and after Cmp for a MemWr, the line's signature is that
of the data that the request carried, which the transaction table kept.

Host role, received messages:

===============  ===================  ====================================================
message          legal when           effect
===============  ===================  ====================================================
RdShared         device I             device S, answer GO_S; held if a snoop is open
RdOwn            device I or S        device E, answer GO_E; held if a snoop is open
CleanEvict       device S or E        device I, answer GO_I; held if a snoop is open
DirtyEvict       device E             device I, signature from data, answer GO_I;
                                      held if a snoop is open
RspIHitI         snoop open           device I, snoop closed, held grant released
RspIHitSE        snoop open, S or E   device I, snoop closed, held grant released
RspSHitSE        SnpData open, S/E    device S, snoop closed, held grant released
RspIFwdM         snoop open, E        device I, signature from data, snoop closed,
                                      held grant released
Cmp              MemWr or MemInv      host copy I; after MemWr the signature is the
                 open, copy S or A    written data's
MemData          MemRdS or MemRdA     host copy S or A; stale data if the signature
                 open                 differs
===============  ===================  ====================================================

Device role, received messages:

===============  ===================  ====================================================
message          legal when           effect
===============  ===================  ====================================================
SnpInv           always               device I, answered as in Responses
SnpData          always               device S from S or E, I from I, answered
GO_S             RdShared open        device S; stale data if the signature differs
GO_E             RdShared or RdOwn    device E; stale data if the signature differs
                 open
GO_I             an evict open        device I
MemRdS           host copy I or S     host copy S, answer MemData
MemRdA           host copy I or S     host copy A, answer MemData
MemWr            host copy S or A     host copy I, signature from data, answer Cmp
MemInv           host copy S or A     host copy I, answer Cmp
===============  ===================  ====================================================

A completion closes its tag; the tag may be reused once the completion's
directory update is visible.

Timeout
-------

Each open tag has an age, cleared when the tag opens and raised by one every
``TIMEOUT_TICK`` cycles. A tag whose age would pass 3 is declared lost, so a
request is lost between 3 and 4 ticks after it opens. Its line is checked as
if an answer had come: a lost-snoop violation is logged with the lost
request's channel and opcode, the tag and any open snoop are closed, a held
grant is released (which sets its granted state), and the line's state is
otherwise left as it was. An expired tag waits to be taken into the pipeline
as a timeout message. One offer stands at a time and the search visits a
quarter of the tags in each cycle. The wait has no bound, and an answer that
arrives before the timeout is taken closes the request as an answer on time. A
timeout that its answer overtakes is dropped. So is a timeout whose tag is
opened again for a new request before the timeout reaches E3, after the
answer, on time or late, has freed it: the offer is withdrawn, or the taken
timeout is cancelled in E2, and the new request keeps its own age. A tag
declared lost stays allocated until its late answer arrives, so it is never
given to a new request whose answer the late one could be mistaken for. A peer
that never answers therefore keeps the tag until a core reset. The late
answer, and any answer after it, is a completion whose tag is not open (see
Directory and checks). ``TIMEOUT_TICK`` of 0 stops the timeout.

The age of a host snoop also runs while the snoop waits in the response
queue. A snoop opens only with H2D credit for every message ahead of it, but
answers that reach the queue after it opened go first, so it waits only
while the link layer holds back H2D credit. If that lasts until the snoop is
declared lost, the snoop is still sent once credit returns, and its answer
is a late answer as above. This needs H2D credit held back for nearly
three ticks.

A tick comes in the first cycle in which at least ``TIMEOUT_TICK`` cycles
have passed since the last tick. A write that sets ``TIMEOUT_TICK`` at or
below the cycles already passed therefore gives a tick in the first cycle
with the new value, and while ``TIMEOUT_TICK`` is 0 the count restarts in
every cycle.

Ordering
--------

Ordering is per line. Messages to different lines have no order among them,
except that every received message is checked and every answer is sent in
the order in which the messages reached their bank. The outcome wherever two
requests meet:

* Two messages on one line, in one flit or in flits in order: checked in
  slot order, then flit order. The second sees the first's update, including
  when it follows by one or two cycles (the one-cycle forward).
* A host snoop and a peer request on one line: the snoop is recorded in the
  directory in the order in which it and the request reach the bank. A
  grant for a request checked while the snoop is open is held in the entry
  and sent after the snoop's answer has been checked, so the peer never
  receives a grant that the snoop answer then undoes.
* A peer request and a held grant: a second request on a line with a held
  grant is an illegal transition.
* A host snoop and the device's own evict on one line, in the device role:
  the engine answers the snoop from the line's state before the evict, since
  the evict is recorded only when its GO_I is checked. A peer host that has
  received a DirtyEvict for the line before the snoop answer keeps the
  evict's data and ignores the data of the answer.
* Two completions of one tag: the first closes it; the second is a lost
  snoop or an illegal transition.
* Two completions for one half of the transaction table (even or odd tags)
  in one flit: messages leave the table stage in order, in groups of up to
  four, and a group ends ahead of the second lookup in one half. A flit of
  completions with even, even, odd and odd tags therefore takes three cycles,
  two of them counted in ``BANK_HOLDS``. Order is kept.
* Slots of one flit, and a host snoop issue, on one bank: the crossbar
  offers the four slots in slot order and then the snoop issue. A bank
  queue of six entries takes up to three of them a cycle, and takes *k*
  only while the entries that it holds after the one that it reads that
  cycle, plus *k*, are six or fewer. The rest wait, in order.
* Answers of several banks in one cycle: they enter the response queue in
  bank order, and leave in queue order.
* An answer and a new request for the same TX cycle: the answer takes its
  slot and its credit first, and the request goes in slot 0 of the same flit
  only if fewer than four answers are waiting and a credit is left. In the
  device role the request waits for an empty response queue.
* Violations from several banks in one cycle: all are logged in bank order,
  or counted as dropped (see Verdict log).
* An AHB log read and a log write in one cycle: the read goes first; the
  record waits in the two-record buffer.
* A command and an AHB write to ``CTRL`` in one cycle: the AHB write applies
  first, then the command.

Verdict log and events
----------------------

Each violation is described by a 32-bit word:

==========  ============================================
bits        field
==========  ============================================
31          valid
30:29       class
28:27       channel
26:22       opcode
21:14       tag
13:0        line[13:0]; for a completion, the table's line
==========  ============================================

Up to four violations of one cycle are packed into a 128-bit record, lowest
bank first, word 0 first, with unused words zero. More than four in one cycle
take further records. The log holds 256 records, written in order from 0. The
log stops when full; ``LOG_CTRL.clear`` empties it and the two-record
buffer. A record that finds the buffer full, or the log full, is dropped at
once, and each violation in it is counted in ``LOG_DROPS``. ``LOG_COUNT``
counts records written to the SRAM, not those still in the buffer, and a
record read at or above ``LOG_COUNT`` reads as zero.

While ``CTRL.event_enable`` is 1, every violation also becomes an event:
``{8'h01, 24'h0, violation word}``.

The violations of at most two core_clk cycles wait for the event FIFO, and
those of the older cycle are written one a cycle, lowest bank first, except in
a cycle in which a marker is written. The violations of a cycle that arrive
while two cycles' violations still wait after that cycle's event are all
dropped, and an event that finds the event FIFO full is dropped. The FIFO
holds 64 events, and the emulator side two more, so 66 events wait while
``emu_evt_ready`` is low. Each violation whose event is dropped adds one to
``EVT_DROPS``, so violations at one a cycle lose no event while the FIFO has
room and no marker is written, but several a cycle can lose events with the
FIFO nearly empty.

Emulator commands and events
----------------------------

A command is taken on an ``emu_clk`` edge with ``emu_cmd_valid`` and
``emu_cmd_ready`` both high. Commands take effect in the order given.

==========  ===========  =================================================
bits 63:56  command      effect
==========  ===========  =================================================
0x01        start        sets ``CTRL.gen_enable``
0x02        stop         clears ``CTRL.gen_enable``
0x03        marker       sends the event ``{8'h02, bits 55:0}``
0x04        seed         ``SEEDn`` with n = bits 49:48 takes bits 31:0
others      none         ignored
==========  ===========  =================================================

An event is taken on an ``emu_clk`` edge with ``emu_evt_valid`` and
``emu_evt_ready`` both high. Events leave in the order in which they are
written to the event FIFO. A violation's event is made when it is written, so
a marker can leave ahead of the waiting events of at most two core_clk cycles
of violations (see Verdict log and events). Marker events are never dropped: a
marker command waits in the command FIFO until the event FIFO has room.

Registers
---------

The AHB-Lite slave decodes ``ahb_haddr[11:0]`` for word accesses. It inserts
wait states while a core-side register is accessed. A byte or halfword access,
or an access to an unmapped address, gets an ERROR response. An access to a
core-side register while the core side is in reset, or in its reset sweep,
gets an ERROR response. One whose address phase comes at the fourth hclk
rising edge after core_clk edge 131 (counted as in Resets), or later, gets
OKAY. Writes to read-only registers are ignored.

========  ================  ====  ==========================================
address   name              type  content
========  ================  ====  ==========================================
0x000     ``ID``            RO    0x57C0_0100, hclk side
0x004     ``CTRL``          RW    bit 0 gen_enable, bit 1 role (1 device),
                                  bit 2 event_enable; reset 0
0x008     ``STATUS``        RO    bits 7:4 region clocks running, bits 23:16
                                  ``NUM_BANKS``, other bits 0
0x00C     ``GATE_CTRL``     RW    bits 3:0 force region 1 to 4 awake; reset 0
0x010     ``SEED0``         RW    source 0 seed; reset 0x0000_0001
0x014     ``SEED1``         RW    source 1 seed; reset 0x80A4_85A3
0x018     ``SEED2``         RW    source 2 seed; reset 0x8020_8402
0x01C     ``SEED3``         RW    source 3 seed; reset 0x0010_04B1
0x020     ``GEN_MIX``       RW    bits 3:0 source enables (reset 0xF), bit 8
                                  snoops allowed (reset 1), bit 9 memory
                                  requests allowed (reset 1)
0x024     ``TIMEOUT_TICK``  RW    bits 15:0; reset 256
0x040     ``TX_FLITS``      RO    flits sent
0x044     ``RX_FLITS``      RO    flits received with ``rx_valid``
0x048     ``DIR_UPDATES``   RO    directory entries written by checks: every
                                  request, snoop issue and matching
                                  completion, and every completion or
                                  timeout that closes a snoop
0x04C     ``VIOL_ILLEGAL``  RO    class 0 violations
0x050     ``VIOL_STALE``    RO    class 1 violations
0x054     ``VIOL_LOST``     RO    class 2 violations
0x058     ``VIOL_POOL``     RO    class 3 violations
0x05C     ``LOG_DROPS``     RO    violations not logged
0x060     ``EVT_DROPS``     RO    violations whose event was dropped
0x064     ``BANK_HOLDS``    RO    cycles in which a slot waited for a bank or
                                  a table half
0x068     ``LOG_COUNT``     RO    records in the log
0x06C     ``OPEN_TAGS``     RO    tags open now; a tag declared lost is
                                  not counted
0x070     ``LOG_CTRL``      RW    bits 7:0 record to read; writing it loads the
                                  record into ``LOG_DATA``; bit 31 written as 1
                                  clears the log and the log count
0x080     ``LOG_DATA0``     RO    record word 0 (bits 31:0)
0x084     ``LOG_DATA1``     RO    record word 1
0x088     ``LOG_DATA2``     RO    record word 2
0x08C     ``LOG_DATA3``     RO    record word 3
========  ================  ====  ==========================================

Counters are 32 bits, wrap, and clear on a core reset. All registers except
``ID`` are on the core side.

Resets
------

Each domain has its own reset, asserted asynchronously and released
synchronously. Every domain's clock must run while its reset is asserted.

===============  ================  =========================================
reset            minimum length    what it clears
===============  ================  =========================================
``core_rst_n``   16 core_clk       the engine, the credit counters, the core
                 cycles            sides of both FIFOs and of the register
                                   crossing; starts the 128-cycle sweep
``emu_rst_n``    4 emu_clk         the emulator sides of both FIFOs, and
                 cycles            through a synchronized copy their core
                                   sides
``hrst_n``       4 hclk cycles     the AHB slave and the hclk side of the
                                   register crossing, and through a copy the
                                   core side of that crossing
===============  ================  =========================================

A reset of either side of a crossing resets both sides of it. While either
side is in reset, the core takes no command, and the AHB slave answers a
core-side access with ERROR. Commands and events in the FIFOs are lost.

Each control output is at its idle value from the first rising edge of its
own clock that samples a reset which holds it, whatever state the flops and
clock gate latches powered up in. It stays idle while that reset is asserted.

=================  ==========  ==============================
output             idle value  held idle by
=================  ==========  ==============================
``tx_valid``       0           ``core_rst_n``
``rx_credit``      0           ``core_rst_n``
``emu_cmd_ready``  0           ``emu_rst_n`` or ``core_rst_n``
``emu_evt_valid``  0           ``emu_rst_n`` or ``core_rst_n``
``ahb_hreadyout``  1           ``hrst_n``
``ahb_hresp``      0           ``hrst_n``
=================  ==========  ==============================

Count core_clk edges from the first rising edge that samples ``core_rst_n``
high as edge 1. The core leaves reset at edge 2. The sweep clears row *r* of
every bank at edge 3 + *r*, and ends at edge 130. ``rx_credit`` is zero until
edge 131, after which it carries the initial grant for three cycles. The first
flit that the engine accepts is one whose credit it has granted. The TX credit
counters count ``tx_credit`` sampled from edge 3 on, and a credit can be used
from the edge after the one that samples it. ``tx_valid`` is low until the
generator is enabled or a response is due.

After ``emu_rst_n`` or ``core_rst_n``, ``emu_cmd_ready`` rises within 8
emu_clk edges of the later release, and never while either side is in
reset. When ``emu_rst_n`` is released while the core is out of reset, count
emu_clk edges from the first rising edge that samples ``emu_rst_n`` high as
edge 1. ``emu_cmd_ready`` then rises at edge 5, so edge 6 is the first that
can take a command. After ``hrst_n``, the slave takes its first address
phase at the fifth hclk rising edge that samples ``hrst_n`` high.

With ``test_mode`` high each reset bypasses its synchronizer and acts from
the pin, so every domain leaves reset two edges sooner than the counts above
give, and a reset is no longer released synchronously. ``emu_cmd_ready``
rises at edge 3 provided that ``emu_rst_n`` rises more than one core_clk
cycle before edge 1, because the core side of the emulator bridge comes up
only at the first core_clk edge after the release. Test mode is meant for
scan and for reset control by a tester.

Clock gating
------------

The engine's core_clk reaches four regions through regional gates. A message
is never lost, delayed beyond its verdict bound, or checked against stale
state because a region was asleep. The answers, verdicts and credits of
received messages leave in the same cycles whether a region slept or not.
After a wake, a request that the engine generates and an event can leave a few
cycles later than they would with the region awake. ``GATE_CTRL`` forces
regions awake. ``STATUS`` bits 7:4 show which gates are open.

A received message's verdict is registered eight cycles after the flit
reaches the input port, when no bank or table-half conflict holds it.
