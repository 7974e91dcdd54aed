thistle-dir interface
=====================

This page gives everything that can be seen at the ports and registers of
``thistle_dir``: the field maps, the directory protocol as the home agent and
the fabric see it, the registers, and the behaviour around resets. A bench
written from this page alone must be able to predict every response,
multicast and completion, except where the page says that the order is free.

Bit ranges are given as ``[msb:lsb]``. Every field of every port is read or
driven, and the sections below say what each one does.

Ports
-----

=================  ====  ======  ===========================================
port               dir   width   use
=================  ====  ======  ===========================================
``clk``            in    1       core clock, 900 MHz
``rst_n``          in    1       core reset, active low, asynchronous at the pin
``hclk``           in    1       AHB-Lite clock, 450 MHz, asynchronous to ``clk``
``hresetn``        in    1       AHB reset, active low, asynchronous at the pin
``req_valid``      in    1       request valid (``clk``)
``req_ready``      out   1       request ready, from a register
``req_data``       in    80      request
``rsp_valid``      out   1       response valid, no backpressure
``rsp_data``       out   48      response
``inv_valid``      out   1       invalidation multicast valid
``inv_ready``      in    1       invalidation multicast ready
``inv_data``       out   320     invalidation multicast
``ack_valid``      in    1       acknowledgment valid, taken every cycle
``ack_data``       in    16      acknowledgment
``cmp_valid``      out   1       completion valid
``cmp_ready``      in    1       completion ready
``cmp_data``       out   16      completion
``hsel``           in    1       AHB-Lite slave select (``hclk``)
``haddr``          in    12      AHB-Lite byte address
``htrans``         in    2       AHB-Lite transfer type
``hwrite``         in    1       AHB-Lite write
``hsize``          in    3       AHB-Lite size
``hwdata``         in    32      AHB-Lite write data
``hready``         in    1       AHB-Lite ready in
``hreadyout``      out   1       AHB-Lite ready out
``hresp``          out   1       AHB-Lite response (1 is ERROR)
``hrdata``         out   32      AHB-Lite read data
``scan_en``        in    1       scan shift enable, also the clock gates' test enable
``test_mode``      in    1       test mode: resets taken from the pins, not the synchronizers
``scan_in``        in    16      scan chain inputs, chain 15 on ``hclk``
``scan_out``       out   16      scan chain outputs
=================  ====  ======  ===========================================

All ``clk`` ports use the usual valid/ready rule: a transfer happens on a
rising edge of ``clk`` at which both are high. ``req_valid`` and ``req_data``
may change only after a transfer or while ``req_ready`` is low. ``rsp_valid``
and ``ack_valid`` have no ready. The multicast and completion outputs hold
their data while valid is high and ready is low.

Request
~~~~~~~

============  =========  =====================================================
bits          field      meaning
============  =========  =====================================================
``[3:0]``     opcode     see the opcode table
``[11:4]``    node       requesting agent, 0 to 255
``[27:12]``   tag        transaction tag, returned in the response
``[31:28]``   slice      line address bits 3:0, must equal ``CONTROL.slice``
``[33:32]``   bank       line address bits 5:4
``[41:34]``   set        line address bits 13:6
``[67:42]``   line tag   line address bits 39:14
``[79:68]``   parity     even parity: bit ``68+i`` makes the XOR of itself and
                         every bit ``j`` of ``[67:0]`` with ``j mod 12 = i`` zero
============  =========  =====================================================

The line address is ``req_data[67:28]``. When ``CONTROL.hash`` is set, the
bank and set that the request uses are the address's bank and set XORed with
line tag bits ``[9:0]`` (address bits 23:14): bank with tag bits 1:0 and set
with tag bits 9:2. The stored tag is always the full 26-bit line tag, so the
line address of a victim is rebuilt from tag, bank, set and the hash.

======  ========  =============================================================
code    opcode    meaning
======  ========  =============================================================
0       ``RDS``   read shared
1       ``RDO``   read own (read for ownership)
2       ``UPG``   upgrade of a shared copy to exclusive
3       ``WBE``   owner write-back with eviction
4       ``EVC``   clean eviction
5       ``NCR``   non-caching read (I/O agent)
6       ``WRI``   write-invalidate of a whole line (I/O agent)
7-15    --        illegal, answered ``ERROR``
======  ========  =============================================================

Response
~~~~~~~~

Every accepted request gets exactly one response, with ``rsp_valid`` high in
the eighth cycle after its handshake: a request taken at the rising edge that
ends cycle ``c`` is answered in cycle ``c+8``. Responses come in the order of
the requests.

============  ===============  ===============================================
bits          field            meaning
============  ===============  ===============================================
``[15:0]``    tag              the request's transaction tag
``[19:16]``   result           see the result table
``[27:20]``   node             holder or owner that supplies data, else the
                               requester
``[36:28]``   acks             destinations of the pending entry named below,
                               0 when there is none
``[41:37]``   pending          pending entry of this request's own
                               invalidation or forward (valid when acks is
                               not 0 and victim is 0)
``[42]``      victim           the request replaced a valid entry with
                               destinations, whose invalidation is pending
                               entry ``[47:43]``
``[47:43]``   victim pending   pending entry of the victim's invalidation
============  ===============  ===============================================

=====  ===============  ======================================================
code   result           the home agent
=====  ===============  ======================================================
0      ``DATA_SHARED``  reads memory and gives the requester a shared copy
1      ``DATA_EXCL``    reads memory and gives an exclusive clean copy
2      ``DATA_MOD``     reads memory and gives a writable copy; with acks not
                        0, writing waits for the pending entry's completion
3      ``DATA_OWNER``   lets the owner named in node supply the data, through
                        the forward that pending entry carries
4      ``DATA_AFTER``   reads memory after the pending entry completes (the
                        owner writes back first) and gives a writable copy
5      ``UPGRADE``      grants write permission without data, after the
                        pending entry completes when acks is not 0
6      ``WB_OK``        writes the evicted data to memory
7      ``EVICT_OK``     nothing more
8      ``NC_DATA``      reads memory for the I/O agent
9      ``WRITE_OK``     writes memory, after completion when acks is not 0
14     ``RETRY``        sends the same request again later; nothing changed
15     ``ERROR``        drops the request; nothing changed
=====  ===============  ======================================================

Codes 10 to 13 are never sent.

Invalidation multicast
~~~~~~~~~~~~~~~~~~~~~~

==============  ============  ================================================
bits            field         meaning
==============  ============  ================================================
``[255:0]``     mask          one bit for each destination node
``[295:256]``   line          line address (bits 3:0 are ``CONTROL.slice``)
``[300:296]``   pending       pending entry that counts the acknowledgments
``[302:301]``   kind          see the kind table
``[310:303]``   requester     node that receives forwarded data
``[319:311]``   count         number of bits set in mask
==============  ============  ================================================

=====  ======================  ==============================================
kind   name                    a destination
=====  ======================  ==============================================
0      ``INVALIDATE``          drops its copy, then acknowledges
1      ``INVALIDATE_WB``       writes the line to memory if it holds it
                               modified, drops it, then acknowledges
2      ``FORWARD_SHARED``      sends the line to the requester, keeps its copy
                               as owner, then acknowledges
3      ``FORWARD_WB``          sends the line to the requester, writes it to
                               memory, keeps a clean shared copy, then
                               acknowledges
=====  ======================  ==============================================

Acknowledgment
~~~~~~~~~~~~~~

============  ========  ======================================================
bits          field     meaning
============  ========  ======================================================
``[4:0]``     pending   pending entry
``[12:5]``    node      acknowledging node
``[15:13]``   kind      0 done, no data moved; 1 done, line written to
                        memory; 2 done, line sent to the requester; 3 done,
                        line sent and written to memory; 4 to 7 illegal
============  ========  ======================================================

An acknowledgment is taken in every cycle in which ``ack_valid`` is high. It
is counted when its entry is valid and its multicast has been sent, the
node's bit is still set in the entry's outstanding mask, and its kind is
allowed for the entry's kind: ``INVALIDATE`` allows 0; ``INVALIDATE_WB``
allows 0 and 1; ``FORWARD_SHARED`` allows 2; ``FORWARD_WB`` allows 3. A
counted acknowledgment clears the node's bit. Any other acknowledgment is
dropped, changes no entry, and increments ``DROPPED_ACKS``. A destination
acknowledges an ``INVALIDATE_WB`` or a forward only after its data has been
written or sent.

Completion
~~~~~~~~~~

============  ========  ======================================================
bits          field     meaning
============  ========  ======================================================
``[4:0]``     pending   pending entry that completed
``[6:5]``     kind      the entry's multicast kind
``[15:7]``    count     acknowledgments counted, equal to the multicast count
============  ========  ======================================================

A completion is offered once the outstanding mask of a sent entry is empty.
The entry stays valid, and its line stays busy, until the completion is
taken. Completions are offered in the order in which their masks became
empty; two that empty in the same cycle go lowest entry first.

Directory protocol
------------------

Each entry records one of five states, as in the MOESI states of the
reference paper *Optimal Design of Megabyte Second-Level Caches for
Minimizing Bus Traffic in Shared-Memory Shared-Bus Multiprocessors*
(Appendix A): invalid (I), exclusive clean (EC, one holder, memory current,
may turn modified at the holder without a message), shared clean (SC),
exclusive modified (EM, one owner) and shared modified (SM, one owner among
the sharers, memory stale).

The table gives the outcome of a request from node ``r`` that is not retried.
``S`` is the recorded sharer set, ``h`` the holder or owner. A pending entry
is allocated where a multicast is named; its destinations are the set shown,
and acks in the response is their number.

=======  ================  ==============================  ============================  ===============
op       entry             multicast (destinations)        new entry                     result
=======  ================  ==============================  ============================  ===============
RDS      miss or I         victim's, if any                EC {r}                        ``DATA_EXCL``
RDS      EC h, h != r      ``FORWARD_WB`` ({h})            SC {h, r}                     ``DATA_OWNER``
RDS      EM h, h != r      ``FORWARD_SHARED`` ({h})        SM h, {h, r}                  ``DATA_OWNER``
RDS      SC S              none                            SC S + {r}                    ``DATA_SHARED``
RDS      SM h, h != r      ``FORWARD_SHARED`` ({h})        SM h, S + {r}                 ``DATA_OWNER``
RDS      SM h, needs       ``FORWARD_WB`` ({h})            SC S + {r}, coarse            ``DATA_OWNER``
         coarse
RDO      miss or I         victim's, if any                EM {r}                        ``DATA_MOD``
RDO      EC or EM h,       ``INVALIDATE_WB`` ({h})         EM {r}                        ``DATA_AFTER``
         h != r
RDO      SC S              ``INVALIDATE`` (S - {r}),       EM {r}                        ``DATA_MOD``
                           none if empty
RDO      SM h, h != r      ``INVALIDATE_WB`` (S - {r})     EM {r}                        ``DATA_AFTER``
RDO      SM h, h = r       ``INVALIDATE`` (S - {r}),       EM {r}                        ``UPGRADE``
                           none if empty
UPG      EC or EM h = r    none                            EM {r}                        ``UPGRADE``
UPG      any other         as RDO                          as RDO                        as RDO
WBE      EC or EM h = r    none                            I                             ``WB_OK``
WBE      SM h = r          none                            SC S - {r}, or I if           ``WB_OK``
                                                           empty
WBE      r's bit set in    none                            unchanged                     ``WB_OK``
         an invalidating
         pending entry
WBE      SC, r in S        none                            S - {r}, I if empty           ``WB_OK``
         (not coarse)
WBE      coarse, r in a    none                            unchanged                     ``WB_OK``
         present group
EVC      EC h = r          none                            I                             ``EVICT_OK``
EVC      SC or SM,         none                            S - {r}, I if empty           ``EVICT_OK``
         r in S, r != h
EVC      coarse, or r      none                            unchanged                     ``EVICT_OK``
         not recorded
NCR      EC, EM or SM h    ``FORWARD_SHARED`` ({h})        unchanged                     ``DATA_OWNER``
NCR      miss, I or SC     none                            unchanged (no allocation)     ``NC_DATA``
WRI      hit, not I        ``INVALIDATE`` (all holders)    I                             ``WRITE_OK``
WRI      miss or I         none                            unchanged (no allocation)     ``WRITE_OK``
=======  ================  ==============================  ============================  ===============

Where two rows match, the more specific one applies: the coarse row of RDS
on SM before the plain one, and the pending-mask row of WBE before the owner
rows. An invalidating pending entry is one of kind ``INVALIDATE`` or
``INVALIDATE_WB`` whose outstanding mask still holds r's bit. A WBE from the
destination of a counting forward (``FORWARD_SHARED`` or ``FORWARD_WB``) is
answered RETRY, like any request on a busy line: the agent answers the
forward from the data it is writing back, and the WBE is served once the
forward completes. The SC row covers an exclusive-clean holder that modified
its line and sent a WBE which crossed a ``FORWARD_WB``. A multicast whose destination set is empty (possible for a coarse line
when the present-node mask leaves no other node) allocates no pending entry,
and the request is answered as if it had none.

An agent that has sent a WBE or EVC keeps the line until the answer arrives,
and serves a forward or invalidation of that line from it. Its acknowledgment
then follows the multicast's kind as usual.

The fabric and the home agent must deliver a grant or forwarded data, and any
later multicast for the same line to the same node, in the order in which the
slice sent them. The slice sends a younger request's multicast no earlier
than the older request's response, so the order holds at its ports.

These requests are answered ``ERROR`` and change nothing: a parity error in
the request, a slice field that differs from ``CONTROL.slice``, an illegal
opcode, a read (RDS, RDO, NCR) from the holder of an EC or EM line or the
owner of an SM line through RDS or NCR, an EVC from the owner of an EM or SM
line, a WBE from a node that is neither owner nor in a pending mask of the
line, and any request whose set holds a way with a parity error.
A request that fails the request checks (request parity, slice field,
opcode) makes no directory read, so a parity error in its set is neither
counted in ``PARITY_ERRORS`` nor reported in ``PARITY_WHERE`` for it.

UPG on an SC line is served as RDO with data (``DATA_MOD``), since the
requester may have lost its copy to an invalidation that crossed the upgrade.

A miss (no valid way holds the line) of RDS, RDO or UPG allocates a way:
the lowest invalid way that is not busy, else the first way that is not busy
in the order p, p+1, p+2, p+3 (modulo 4), where p is the bank's victim
pointer. A request takes a victim when the way it allocates holds a valid
entry. The victim's destinations are all of its recorded holders, and for a
coarse victim every present node of its marked groups, the requester of the
miss included, since it may hold the victim's line. The kind is
``INVALIDATE_WB`` for EC, EM and SM victims and ``INVALIDATE`` for SC
victims. Release 1.0 left the requester out of a coarse victim's
invalidation and ack count, as for the requested line, so that its copy of
the victim's line was not invalidated. The multicast's requester field is
the requester of the miss, and its line field is the victim's line address.
The response carries the victim flag and the victim's pending entry; its
acks field is the victim's destination count. The present-node mask filters
only the expansion of a coarse vector, so a pointers or spilled victim
always has destinations, and a coarse victim has none when its marked groups
hold no present node. The miss is then served without a pending entry or multicast,
and its response has the victim flag, acks and victim pending at 0.

Each bank has a victim pointer of 2 bits, which the core reset sets to 0. It
advances by one for each response on the bank that has the victim flag set,
that is, for each served request whose victim had destinations. The new
value holds from that request's respond cycle (c+8) on. A request answered
``RETRY`` or ``ERROR`` leaves the pointer as it was, whether or not it chose
a way, since it changes nothing, and so does a miss whose victim had no
destinations. A miss reads the pointer in its select cycle (c+3). It
therefore sees the advance of a request on its bank taken five or more
cycles before it, and not that of one taken one to four cycles before it,
whose response comes later. The synchronized core reset sets every pointer
to 0, after any response that came before it, and no request is taken until
the sweep is over. With no request on its bank in flight, a miss therefore
sees as p the number of responses on the bank with the victim flag since the
sweep, modulo 4. Of two misses on one bank taken within four cycles of
each other, neither sees the other's advance, though the younger may see the
advance of a third request that the older did not. On different sets they
may take the same way number, and on one set the younger skips the way that
the older chose, since that way is busy for it. Since busy ways are skipped, the way taken depends on the
requests in flight. The rules here decide it, but a bench that does not
model requests in flight may leave open the way of a miss that had older
requests on its bank in flight: when the miss sends a multicast, its line
field names the line that the way held, and otherwise the way is one of
those not busy for it. With no request on the bank in flight, the way
follows from the pointer and the valid pending entries alone. A way that an older request
still in flight has found or chosen is busy for a younger miss on the same
set, whatever the older request's answer turns out to be, since that answer
is known only at its commit.

Retry
~~~~~

An RDS on a coarse line from a node that the expansion leaves out (its group
is marked and its bit in ``PRESENT`` is clear) counts as a request that
changes its entry, for the coarse and chain rules below and for the write
buffer, although the stored entry stays the same.

A request is answered ``RETRY`` and changes nothing when any of these holds:

- its line has a valid pending entry, or an older request still in flight
  will allocate one for its line (except a WBE from a node whose bit is set in
  an invalidating pending entry of the line, which gets ``WB_OK``). The line of
  a victim's invalidation is the victim's line, so a request on a line that an
  older request in flight evicts is retried too;
- it would allocate a pending entry and none is left beyond those reserved by
  older requests in flight;
- its bank's write buffer is full when it is issued (its directory read is
  then not made, and the buffer drains in that cycle);
- it misses and all four ways of its set are busy;
- it is on a coarse line and is taken in the cycle after an older request on
  the same line that changes the entry, or it is an EVC, WBE or WRI taken in
  the cycle after any older request on the same coarse line. The coarse
  vector of the older request is formed too late to be forwarded to it.
- it was taken within five cycles after an older request on the same set
  that holds a way and is on the same line or chose the younger request's
  line as its victim, and that older request was answered RETRY or
  ``WB_OK`` with the entry unchanged, and either had found a change to make
  or was itself retried under this rule or the coarse rule above. A WBE answered ``WB_OK`` by the
  pending-mask row, which this rule or the coarse rule would otherwise have
  retried, passes the rule on like one that was retried. An older
  request retried without a change to make retries none of the younger
  ones. The entry
  that the older request passed on by forwarding is then not the one stored,
  so the younger one is retried too. Such retries can follow one another
  along a run of requests on one set.

For a WBE the pending-mask row comes after a full write buffer and a set
parity error, and before the busy-line, coarse and chain rules above.

The line's pending entry and the pending masks are read at the count stage
(c+6). A completion taken in cycle c+5 or earlier therefore no longer retries
the request, and an acknowledgment taken in c+4 or earlier has cleared the
WBE's bit.

Each bank's write buffer has six slots. A request that passes the request
checks is granted its read at issue only when its bank's buffer has room, and
then reserves a slot until its commit (c+7). A request that changes its entry
then puts its word in a free slot, or in place of a buffered word of the same
set and way unless that word drains in the same cycle. The slots are numbered
0 to 5. In each cycle in which a bank is not read, it drains the word in its
lowest-numbered occupied slot. A new word takes the lowest-numbered slot that
was empty at the start of the cycle. At issue the buffer is full when its
words and reservations make six.

An older request is in flight for a younger one when it was taken in the five
cycles before it. A way is busy for a younger miss while a valid pending entry
holds that bank, set and way, or when an older request in flight found the
line in it or chose it, whatever the older request's answer turns out to be.
A miss whose line an older request in flight found in a way takes that way,
since the line was there when the older request read the set. This holds
also when the older request left the line invalid (a WBE, EVC, NCR or WRI
that forwarded it), and when the older request missed and chose the way for
the same line. A request whose line lies in a way that an older request in
flight chose as its victim takes the line as missing, and that way stays busy
for it and for younger misses on the set while it is in flight. A request that
takes its way from a retried older request on the same line, while that way
still holds another line, counts as having chosen that line as its victim for
the chain rule, so younger requests on that line are retried. A request
retried for a full write buffer made no directory read, so it holds no way. Nor does a request that fails the request checks (request
parity, slice field, opcode), one whose set has a parity error, or a miss
that finds all four ways busy. Such a request chooses no way, passes no line
on by forwarding and retries no younger request.

A request sees the set as forwarding leaves it, as if every older request in
flight had completed before it read the set. So the way that an older request
on the same line found or chose is taken even when the younger request's own
read shows the line in another way, and the youngest such older request
decides.

The pending-entry retry is judged at the count stage (c+6), from the entries
free in that cycle less one when the request taken one cycle earlier
allocates an entry.

Entry formats
-------------

An entry is one 64-bit word of a directory macro:

===========  ========  =========================================================
bits         field     meaning
===========  ========  =========================================================
``[25:0]``   tag       line address bits 39:14
``[28:26]``  state     0 I, 1 EC, 2 SC, 3 EM, 4 SM; 5 to 7 never written
``[30:29]``  format    0 pointers, 1 spilled, 2 coarse; 3 never written
``[62:31]``  payload   see below
``[63]``     parity    even parity over the whole word
===========  ========  =========================================================

============  ===========================================================
format        payload
============  ===========================================================
pointers      four node pointers ``[7:0]``, ``[15:8]``, ``[23:16]``,
              ``[31:24]``. Slot 0 is the owner in EC, EM and SM. The other
              sharers follow in ascending order, and unused slots repeat
              slot 0. In SC all sharers are in ascending order.
spilled       owner pointer ``[7:0]`` (lowest sharer in SC), pool index
              ``[15:8]``, added-sharer slots A ``[23:16]`` and B
              ``[31:24]``. A slot that equals the owner pointer is empty.
coarse        bit ``g`` set when any node ``8g`` to ``8g+7`` may hold the
              line. Only SC uses it.
============  ===========================================================

The sharers of a spilled entry are the pool vector ORed with its added-sharer
slots. A spilled entry is read from the pool on every hit, and the slots save
only the pool write: an RDS on a spilled line whose requester is not already
recorded fills slot A, then slot B, and writes no vector. A change that finds
both slots full, or that removes a sharer, merges the slots into the vector
and writes it.

After each update the entry is encoded again:

- four or fewer sharers: pointers, and a spilled entry frees its vector;
- more than four, already spilled: spilled, same vector;
- more than four, already coarse: coarse, since the coarse vector no longer
  says which nodes of a group hold the line;
- more than four, in pointers, and the pool has a free vector and the
  request was flagged as a pool writer: spilled, on the lowest free vector;
- otherwise coarse. An SM line that would need the coarse format is made
  clean first (see RDS on SM in the table).

A vector freed by a request is free for requests taken three or more cycles
after it. A request taken one or two cycles after it may find the vector free
or not, so such a request may spill or go coarse.

The coarse vector is expanded only to nodes marked in the present-node mask
(``PRESENT0`` to ``PRESENT7``). An invalidation of a coarse line for a
request on that line leaves out the requester, and one for a coarse victim
does not (see victims above).

Pool port and request rate
--------------------------

The pool has one port. A request that may write a pool vector is flagged at
its select stage (the third cycle after its handshake), and ``req_ready`` is
low in the next cycle, so that no request reads the pool in the flagged
request's write cycle. A request is flagged when it is an RDS, EVC or WBE on
a spilled entry, an RDS that would be the fifth sharer of a pointers entry,
or any RDS, EVC or WBE behind an older request on the same line still in
flight. The lines are compared without the slice field, and an older request
that fails the request checks counts too, so it can drop ``req_ready`` for one
cycle. A request that was not flagged never writes the pool. A run of pool
writers is therefore taken at one request every two cycles.

Otherwise ``req_ready`` is low only during reset and the sweep that follows
the core reset. Requests that map to different banks in successive cycles are
taken every cycle.

Where requests meet
-------------------

- Two requests on one line are served in the order of their handshakes. The
  younger one sees the older one's result, through the pipeline's forwarding,
  as if the older one had completed before it was read.
- A request on a line with a valid pending entry is retried, so a line is
  never served twice while a multicast or forward on it is counting.
- Requests on different lines of one set are served in order; a victim is
  never a busy way.
- Multicasts leave in allocation order. Completions leave in the order in
  which their entries emptied. The order between a multicast and a response
  is free, and so is the order between a completion and later responses.
- An acknowledgment for an entry is taken in the cycle it arrives. One that
  arrives in the same cycle as the entry's multicast handshake is dropped,
  since the entry is not yet sent.

Registers
---------

The AHB-Lite port takes 32-bit accesses (``hsize`` = 2) at word-aligned
addresses. A transfer of another size, a misaligned address, an address with
no register, a write to a read-only register, or any access while the core
is in reset or sweeping gets an ERROR response and changes nothing. Each
access has at least one wait state while it crosses to ``clk``.

========  ==================  ====  ===================================================
address   register            type  fields
========  ==================  ====  ===================================================
0x000     ``CONTROL``         RW    [0] hash; [7:4] slice; [8] inject parity
                                    (cleared when used). Writing a new hash or slice
                                    value after the first request since the sweep
                                    gets ERROR and changes nothing.
0x004     ``STATUS``          RO    [0] directory live (a request has been taken since
                                    the sweep); [1] pending table full
0x008     ``POOL``            RO    [8:0] vectors in use; [24:16] most in use since reset
0x00C     ``PARITY_ERRORS``   RW    [15:0] entry parity errors; [31:16] request parity
                                    errors; a write clears both
0x010     ``PARITY_WHERE``    RO    [1:0] way, [9:2] set, [11:10] bank of the last
                                    entry parity error; [12] valid
0x014     ``DROPPED_ACKS``    RW    [15:0] dropped acknowledgments; a write clears it
0x020     ``PRESENT0``        RW    present nodes 31 to 0, reset value all ones
...       ...                 RW    ...
0x03C     ``PRESENT7``        RW    present nodes 255 to 224
========  ==================  ====  ===================================================

All registers reset to zero on ``rst_n``, except ``PRESENT0`` to
``PRESENT7``, which reset to all ones, so the slice number must be written
after every core reset before traffic starts. The counters stop at all ones.

``CONTROL.inject`` inverts the parity bit of the next entry that a request
commits (c+7) after the write is performed, and then clears itself. Which
word reaches a macro first is not fixed across banks. From the request after
that one, every request on the same set, those already in flight included,
is answered ERROR until the next core reset.

A request takes the present-node mask in its fetch cycle (c+4), or in its
update cycle (c+5) when it takes a coarse entry from a request two cycles
older. A ``PRESENT`` write is performed in one ``clk`` cycle of its access, so
a request taken from five cycles before the access starts until its response
may see either mask. Each request sees one mask whole, and its multicast and
ack count follow that mask.

Resets
------

Both resets are asynchronous at the pins and act synchronously inside, after
a two-flop synchronizer in each clock that they reach.

``rst_n`` resets the core: the pipeline, the pending table, the free map,
the registers and the core side of the AHB bridge. ``hresetn`` resets the AHB
front end and both sides of the bridge. Each bridge side is reset by either
reset, so that a reset of one side alone can neither repeat nor invent an
access. While ``rst_n`` is low, an AHB access is answered ERROR.

No directory or pool macro is enabled from the first cycle in which the
synchronized core reset is asserted to the last: a word still waiting in a
write buffer is dropped rather than written, and a read or pool access of a
request in the pipeline is not made. The synchronized reset is asserted two
or three ``clk`` cycles after ``rst_n`` falls and ends two or three ``clk``
cycles after it rises. Its first cycle is the last in which the pipeline
still holds the requests taken before it, so it is the cycle that this rule
settles. The first macro access after it is the sweep's first write, in the
cycle after the synchronized reset ends.

An AHB reset alone (``hresetn`` with ``rst_n`` high) does not reach the
macros: requests go on being served and written as before.

The directory and pool macros keep their contents through a reset. After
``rst_n`` rises, the slice sweeps all 256 rows, writing an invalid entry with
good parity into the 16 directory macros at once, and the free map starts
empty. ``req_ready`` is low until the sweep is over, and ``STATUS.live`` is
clear after it.

===========  ==============================================================
reset        minimum length and effect
===========  ==============================================================
``rst_n``    low for at least 20 ns (18 ``clk`` and 9 ``hclk`` cycles).
             ``req_ready`` goes low within 3 ``clk`` cycles of the pin and
             rises 256 to 260 ``clk`` cycles after the pin rises; no response,
             multicast or completion is valid from 3 cycles after the pin
             falls until a request is taken after the sweep.
``hresetn``  low for at least 20 ns. An AHB access in progress is dropped
             without a response, ``hreadyout`` is high within 4
             ``hclk`` cycles, and the core keeps running.
===========  ==============================================================

The front end's synchronizer resolves the rising edge of ``hresetn`` at the
second or third rising edge of ``hclk`` after it, so transfers are taken from
the third edge at the earliest and from the fourth in the worst case. A
transfer is served normally when its address phase is sampled at the fourth
rising edge or later. The master must not start one earlier, for example by
leaving reset through three ``hclk`` flops, one more than the block's
synchronizer. A transfer started while
the core is in reset or sweeping gets ERROR. A core reset alone ends an access in progress with an ERROR response.
An access that the core side performed just before its synchronized reset
may still be answered OKAY, and a write so performed is then undone by the
reset. Every later access until the sweep ends gets ERROR.
A write is performed if the core side made the access before its own
synchronized copy of ``hresetn`` arrived, and never after, so a write dropped
by ``hresetn`` may still have taken effect.

A core reset discards every request in flight without a response, including
those taken in the cycles before the synchronized reset acts, so the home
agent sends again every request that was not answered. Acknowledgments that
arrive during a core reset or the sweep find no valid entry, and those during
the sweep are counted in ``DROPPED_ACKS``.

Scan
----

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) every flop shifts from
``scan_in[k]`` to ``scan_out[k]`` along chain k. Chains 0 to 14 hold the
``clk`` flops and chain 15 the ``hclk`` flops. The chains invert, since the
scan flops have only an inverting output. The RTL ties ``scan_out`` low;
the flow stitches the chains.
