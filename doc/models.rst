Protocol models
===============

The directory protocol and the pipeline that serves it are checked with two
Murphi models in ``model/murphi``, explored exhaustively by rumur. The message
model follows the messages between the slice, the home agent and three
caching agents, and treats any message that a state does not expect as an
error. The pipeline model runs the slice cycle by cycle from the request
register to the response, with its write buffer, forwarding, pool bubble and
pending table. Both are built at the smallest size at which requests collide.

``make -C model/murphi model`` generates each verifier with rumur, compiles it
with ``cc -O2 -mcx16 -pthread`` and runs it on four threads with a limit of
300 s. A run fails on any error, on a timeout and on a model that does not
report ``No error found``. The models are not part of CI. Logs are left in
``build/model``.

============================  ==========  ===========  ======
run                           states      rules fired  time
============================  ==========  ===========  ======
``message``                   2,350,951   14,648,533   120 s
``pipeline``                  3,750,736   24,600,212   108 s
``pipeline_full_rate``        76,321      241,587      2 s
============================  ==========  ===========  ======

Message model
-------------

The slice holds one set of one way, and two lines map to it, so every miss
on the other line takes a victim. The pool has one vector and the pending
table two entries. The slice and the home agent serve one request at a time,
atomically, in the order that the pipeline would; RETRY leaves the request
in its channel to be sent again. Requests, grants, multicasts,
acknowledgments and forwarded data travel in channels with no order between
them, one slot for each agent and line. Completions are taken by the home
agent, which then sends the grants that wait for them (``DATA_AFTER``,
``UPGRADE`` and ``DATA_MOD`` with acknowledgments, and ``WRITE_OK``).

Each agent keeps a MOESI state per line, and the transient states of its one
outstanding transaction. An agent that evicts keeps its copy until
``EVICT_OK`` or ``WB_OK`` so that it can answer a forward, and one with a
write-back in flight acknowledges an invalidation only after ``WB_OK``.
Data is a version number that is only compared with the latest write, so
each copy, memory word and message carries one bit: current or stale.

Formats are scaled to three nodes:

==========  =============================================================
format      at this size
==========  =============================================================
pointers    one node pointer
spilled     two or more sharers: owner pointer, the pool vector and one
            added-sharer slot
coarse      two groups of two nodes; node 3 is absent and masked off by the
            present-node mask
==========  =============================================================

A rule that lets another set take or free the pool vector at any time
produces the coarse format whenever a spill finds the pool full. A spilled
entry that reads a vector it no longer holds is an error, because the vector
is left undefined when it is freed.

The model checks:

- at most one agent holds EC or EM, with no other readable copy, and at most
  one agent is owner (EM or SM);
- every readable copy is the latest version, every grant that is kept is
  current when it arrives, and every memory read for a grant returns the
  latest version;
- every readable copy is recorded in the entry, or has a multicast on its
  way to it;
- every acknowledgment is counted (none is dropped), and every completion
  counts the multicast's destinations;
- no well-behaved agent gets ``ERROR``, and no message reaches a state that
  does not expect it;
- from every state, every agent can get its request served (a rumur
  liveness property for each agent and line), and no state is stuck.

Four cover properties show that the run reaches the cases that matter
most, and the log gives their hit counts: a read own behind a read shared on
a spilled line (82,023 states), an owner's write-back crossing an
``INVALIDATE_WB`` (125,879), a read own waiting while a forward to the owner
counts (43,768), and an upgrade whose copy was invalidated before it was
served (421,776). In the write-back case the write-back gets ``WB_OK`` and
the acknowledgment follows it. A read own that arrives during a forward is
retried until the forward's completion is taken. The upgrade is then served
as a read own with data, since an ``UPGRADE`` reaching an agent without a
copy is an error.

Sizes were cut to finish in five minutes. Each agent has one transaction in
flight, only node 2 requests line 1, and only node 2 sends NCR and WRI.
Without these cuts the model passed 20 million states in 300 s and did not
finish.

The model leaves out parity, the hash, resets, the AHB registers and the
port timing. With one way, every valid pending entry holds the only way, so
at most two entries are live (a victim's and one on the resident line) and
the retry for a full pending table is never reached. The pipeline model
covers that retry. Since the slice is atomic here, the order of requests in
flight is checked only in the pipeline model.

Pipeline model
--------------

The pipeline model holds one bank with one set of one way and two lines.
Stages c+1 to c+8 are records that shift once a cycle, and one rule is one
cycle with its inputs chosen freely: a request or none, and a pending entry
whose completion is taken or none. The directory word is reduced to its
line, an update count (modulo 4) that stands for the rest of the word, and
its format. Issue reserves a pending entry and a write-buffer slot, or
answers RETRY and makes no read. Read takes the youngest write-buffer word
in place of the macro word. Select forwards from the youngest older request
in flight, runs the busy checks, chooses a victim, and flags pool writers.
Commit writes the buffer, allocates the pending entry and writes the pool. A
write buffer drains in a cycle in which its bank is not read. Requests to
other banks (``OTHER``) share only the pool port and the pending table; they
may read or write the pool and never read the modelled bank.

A sequential reference takes each request that is not retried, in handshake
order, at commit. The model checks:

- the word that a request computes from equals the reference;
- no request is served while a pending entry counts on its line, no line
  has two pending entries, and no victim is a busy way;
- the pool is never read and written in one cycle, and only a flagged
  request writes it;
- the write buffer never overflows, and under traffic its oldest word
  drains within 8 cycles;
- no more than 6 requests in a row are retried at commit while no pending
  entry is valid.

The last two are bounded progress invariants. rumur's liveness pass took
140 s of a 158 s run here, so the pipeline uses bounds instead.

``pipeline`` lets up to three requests between issue and commit, on two
lines and other banks, with 2 write-buffer slots and 4 pending entries.
Three requests cover every pair and triple at every distance, and the count
modulo 4 catches a word that misses up to the two updates that can be in
flight. The same run with 1 slot gives 2,622,618 states in 77 s and no
error. ``pipeline_full_rate`` sends a request every cycle to one line, RDS
and RDO only, with 8 pending entries. Run by hand, it also passes with 1
slot (49,929 states). With pool writers and other banks added at full rate,
it did not finish in 300 s, so the pool port is checked only with three
requests in flight.

The model leaves out the four ways, more than one set, parity, the sweep and
the multicast and acknowledgment ports. It forwards the whole word at
select, so it checks which older stages are compared, not the cycle in which
each field (way and tag, vector, format) is registered.

To show that the checks can fail, each of these changes to a copy of the
models was run and gave the error shown:

========================================  ====================================
change                                    error
========================================  ====================================
no pool bubble                            pool read and written in one cycle
no flag for an RDS behind a same-line     pool written by a request that was
request                                   not flagged
no busy-way check for a miss              victim in a busy way
no write-buffer check at issue            write buffer overflow
retried request still reads the bank      write buffer does not drain
no busy-way check (message model)         second multicast to one agent and
                                          line
========================================  ====================================

Counterexamples
---------------

Each one below was found against the plan in doc/interface.rst. The model
keeps the plan's reading behind a switch, and the runs above use the fix.

==  ==============================================  ===========================
id  switch to reproduce                             found at
==  ==============================================  ===========================
M1  ``WBE_FROM_SHARER: false`` in message.m         21,154 states
M2  ``RETRY_WBE_BEHIND_FORWARD: false``             129,721 states
M3  ``ORDERED_DELIVERY: false``                     47,904 states
P1  ``FORWARD_FROM_RESPOND: false`` in pipeline.m   445,073 states
P2  ``PEND_DEPTH`` 2 with three in flight           4,040,065 states
==  ==============================================  ===========================

M1, write-back after a forward made the line clean
  Node 1 gets EC, turns it modified silently and sends WBE. Node 0's RDS is
  served first. It sends ``FORWARD_WB`` to node 1 and the entry becomes SC
  {0, 1}. Node 1 answers from its write-back data (acknowledgment kind 3),
  and the completion is taken. Its WBE then arrives. Node 1 is neither owner
  nor in a pending mask, so the table answers ``ERROR``. Fix: a WBE from a
  sharer of an SC line gets ``WB_OK`` and removes the node (a coarse entry is
  unchanged). Memory is written with the data that the forward wrote.
  Bench test: forward an EC line that the holder has written back, take the
  completion, then send the holder's WBE. Expect ``WB_OK``, and expect a
  later RDO's invalidation to leave the node out.

M2, write-back while a forward to the writer counts
  Node 2 gets EM through RDO. Node 1's RDS sends ``FORWARD_SHARED`` to node
  2, and the entry becomes SM 2 {1, 2}. Node 2's WBE, sent before the
  forward arrived, is served while the forward counts: ``WB_OK``, entry
  unchanged. Node 2 answers the forward, takes ``WB_OK`` and leaves. The
  entry still names node 2 as owner, so its next RDS gets ``ERROR``, and a
  later forward would reach a node without data. Applying the owner rows
  while the line is busy (the entry becomes SC {1}) was tried as well and
  failed differently. ``WB_OK`` reached node 2 before the forward, node 2
  dropped its data, and the forward arrived at an invalid line. Fix: a WBE
  from the destination of a counting forward is answered RETRY. The
  destination answers the forward from its write-back data, which it keeps
  until ``WB_OK``, and the WBE is served by the owner rows after the
  completion. A WBE from a destination of ``INVALIDATE`` or
  ``INVALIDATE_WB`` still gets ``WB_OK`` with the entry unchanged, since
  that destination acknowledges only after ``WB_OK``. Bench test: send the
  owner's WBE in each cycle while its forward counts. Expect RETRY until the
  completion is taken, then ``WB_OK`` and SC without the owner.

M3, a multicast overtakes an earlier grant
  Node 0 holds SC and sends UPG, which is served as RDO with data
  (``DATA_MOD`` on its way), and the entry becomes EM 0. Node 1's RDS sends
  ``FORWARD_SHARED`` to node 0, which arrives first. Node 0 still waits for
  its upgrade and has nothing to forward. In an earlier run with unordered
  delivery, an ``UPGRADE`` granted to an SM owner was overtaken by a
  victim's ``INVALIDATE_WB``. The owner wrote back, lost its copy, and then
  got an upgrade without data. An agent cannot tell a multicast sent before
  its request was served from one sent after. Acknowledging at once breaks
  the cases above, and holding the multicast deadlocks when the multicast
  came first, because the request is retried until it completes. Fix, for
  the specification: a grant or forwarded data, and any multicast sent
  later for the same line to the same node, must arrive in the order sent.
  The slice keeps that order at its ports, because a younger request's
  multicast leaves no earlier than c+9 of an older request accepted at c,
  after that request's response. The home agent and the fabric must keep it
  too. Otherwise the line would have to stay busy until the requester
  acknowledges its grant, which costs a pending entry for every request.
  Bench test: send back-to-back requests on one line from two nodes, the
  first granted and the second forwarded. Check that the first response
  precedes the second's multicast.

P1, a commit in the same cycle as a younger request's read
  A (RDS, line 1, a miss into the empty way) is accepted in cycle 0, and B
  (RDS, line 0) in cycle 5. A commits in cycle 7, and its word enters the
  write buffer at the end of that cycle. B reads in cycle 7 and gets the
  macro word, which is empty. When B is at select in cycle 8, A is at
  respond, one stage past those compared (fetch, update, count, commit).
  So B takes the way as empty, without a victim, and line 1's entry is lost
  with its holders still holding it. Fix: select also forwards from the
  request at respond, which committed the cycle before. That makes five
  older stages, fetch to respond. The alternative is a read stage that
  takes the word being committed in the same cycle. Bench test: two
  requests on one set, five cycles apart and on different lines, with the
  first a miss. Expect the second to report the first's line as its
  victim.

P2, pending reservations starve a request
  Every request reserves a pending entry at issue, including those to other
  banks that never allocate. With two entries and three requests in flight,
  two such requests ahead of each request to the modelled set retry it at
  issue, every time, with the table empty. The pattern repeats without end.
  At 24 entries and at most 7 requests between issue and commit,
  reservations alone cannot fill the table, so a retry for a full table
  needs at least 17 valid entries, whose completions free it. Rule for the
  specification: ``PEND_DEPTH`` must exceed the requests between issue and
  commit (7), which the accepted range of 16 to 30 does. The model keeps
  this by using 4 entries for three requests in flight. Bench test: the
  full-table run ends with every retried request served after the
  completions are taken.

Decisions
---------

These points were open in the plan. The models fix them as follows, and the
specification should state them.

- The busy checks complete at select in the model. By then every older
  request has passed select, so its pending allocation is known. The block
  reads the line's pending entry and the pending masks later, at count
  (c+6), as the interface specification gives under Retry.
- Reservations are released when a request is retried or commits.
- A younger request forwards from the youngest older request at fetch,
  update, count, commit or respond (P1). Format and pool index come from an
  older request only from its commit on. Before that, the rule that flags
  any RDS, EVC or WBE behind a same-line request applies, and the model
  shows that the flag is needed.
- A request retried at select drives no pool address.
- RDS on an EM line whose two nodes would need the coarse format is served
  like SM: ``FORWARD_WB``, and SC coarse. This is reached only at the
  model's scale, but the rule holds at full size.
- The home agent sends ``DATA_MOD`` with acknowledgments after the
  completion, and does not wait for a victim's completion before a miss's
  grant.
- A node that answers ``FORWARD_SHARED`` turns EM into SM, since it cannot
  tell an NCR from an RDS. The entry of an NCR stays EM, and the node's
  later UPG gets ``UPGRADE``.
- The write-back rules of M1 and M2, and the delivery order of M3.
