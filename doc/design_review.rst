thistle-dir design review
=========================

The plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through the pipeline, the protocol, the
floorplan and the budgets, and reported only faults that they could show
with a failing case. The plan was then fixed. A later reading of the fixed
plan found six more cases. Each finding stays open until the test or run
that covers it passes.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A read shared held at issue behind a read own of the same line waits
       for the completion, so it and every later request miss their fixed
       eight-cycle response slot.
     - high
     - Nothing waits after the handshake. Every request is answered at c+8,
       and one that cannot be served is answered RETRY with nothing changed
       and its reservations released.
     - c+8 check on every response of every bench run, bench run retry_full, the
       pipeline model
   * - DR-2
     - Holding a same-set request until the older one has written back takes
       about four requests in ten cycles on alternating banks.
     - medium
     - Same-set forwarding of way and tag, vector, and format and pool index,
       and a write-buffer bypass at read.
     - bench run bank_alternate, the pipeline model
   * - DR-3
     - Read-shared requests on eight spilled lines in a row build a backlog
       of pool writes that grows by one a request.
     - high
     - No pool write buffer. Select flags pool writers and ``req_ready``
       drops for one cycle, so a run of pool writers is taken at one every
       two cycles. Two added-sharer slots save most pool writes.
     - bench run formats, the pipeline model
   * - DR-4
     - A victim chosen while its own invalidation is counting lets the old
       requester and a later one both hold the line modified.
     - high
     - Pending entries keep their way, victim choice skips busy ways, and a
       miss with all four ways busy is retried.
     - the message model, bench run victims
   * - DR-5
     - A coarse invalidation that reaches nodes that do not exist never
       completes, so the line is retried forever.
     - medium
     - A present-node mask in eight registers limits the expanded coarse
       vector.
     - bench run absent_nodes
   * - DR-6
     - With a toggle bridge, a reset of one side alone repeats the last
       register write or performs one that was answered ERROR.
     - high
     - Four-phase level handshake, both sides reset by either reset, the
       core side ignores a level already high as it leaves reset, and ERROR
       while the core is in reset or sweeping.
     - bench runs resets and resets_ahb
   * - DR-7
     - After a core reset a stale spilled entry still names a pool vector
       that the empty free map gives to another line.
     - high
     - A 256-cycle sweep writes an invalid entry with good parity into every
       directory row after the core reset, with ``req_ready`` low.
     - bench run resets, gate-level simulation from random and all-ones
       macro contents
   * - DR-8
     - Turning the index hash on with live entries makes a read own miss and
       grant ownership while sharers keep their copies.
     - high
     - The hash can change only before the first request after the sweep,
       and a later write gets ERROR.
     - bench run registers
   * - DR-9
     - The locked cell limit is twice the planned 48,000 cells.
     - medium
     - Not adopted. The limit is a ceiling, because synthesis settings alone
       move the count by half. The pending-table depth was set from the first
       synthesis to 16, the lowest allowed. The frozen RTL gives 72,274
       cells, 1.5 times the estimated 48,000, because the pending table
       costs about 2,100 cells an entry, not 790 (about 1,600 in each entry
       and the multicast select in the table itself). The specification's
       size section now plans the measured count in place of the estimate,
       below the locked 96,000.
     - cell count in every synthesis record, the targets table
   * - DR-10
     - A 256-bit population count needs about 1,050 ps at SS against 936 ps
       of room in one stage.
     - high
     - The old vector is counted over two stages, and the new count and ack
       count follow from it and the requester's bit.
     - placed timing at SS on the trial netlist, bench run formats (5, 128
       and 256 sharers)
   * - DR-11
     - With the pool and pending logic packed at the east end, that region
       reaches 64% density while the west is at 11%.
     - medium
     - Directory pairs 1.5 um apart, the field about 178 um wide, and the
       pool band and east region moved west, leaving 64 um for the pending
       table.
     - density map and congestion report of the trial netlist
   * - DR-12
     - With one source point per bump, the static IR drop scales to about
       2.2% on average and 2.8% over the pool band.
     - medium
     - Each bump is given as points along the M9 straps under its pad, on a
       40 um pitch per rail, which scales to about 1.1% and 1.3%.
     - IR check of the first whole sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - SR-1
     - A read own right behind a read shared on a spilled line got an
       incomplete vector when the added-sharer slots avoided the pool read.
     - high
     - The pool vector is read and merged on every hit to a spilled entry.
       The slots only save the write.
     - bench run review
   * - SR-2
     - Retried requests to one bank read it every cycle, so its write buffer
       never drained.
     - high
     - A request that finds no write-buffer slot at issue makes no directory
       read and is retried, and the buffer drains in that cycle.
     - bench runs retry_full and review
   * - SR-3
     - A line was served again before its owner's forward or write-back had
       finished.
     - high
     - Every forward (FORWARD_SHARED, FORWARD_WB) is a pending entry whose
       acknowledgment comes after the data has moved, and the line is
       retried meanwhile.
     - bench run review
   * - SR-4
     - An owner write-back crossing an INVALIDATE_WB to the same owner had no
       defined outcome.
     - high
     - A WBE from a node whose bit is set in an invalidating pending entry
       of the line gets WB_OK with the entry unchanged, and a destination
       acknowledges an INVALIDATE_WB only after its data is written. A WBE
       from the destination of a counting forward is retried, as the message
       model showed it must be.
     - bench run review
   * - SR-5
     - A pool write decided at count was missed by the flag at select, so
       it met a pool read on the single port.
     - high
     - The flag is conservative. Any RDS, EVC or WBE behind an older request
       in flight on the same line is flagged, and an unflagged request never
       writes the pool.
     - bench run formats
   * - SR-6
     - An upgrade on a coarse entry was granted without data, although the
       requester may have lost its copy to an invalidation.
     - high
     - An upgrade on a shared-clean entry is served as a read own with data.
     - bench run formats

ECO 1 review
------------

The change of release 1.1 (the victim pointer and the macro enables in
reset, listed in the specification's RTL freeze section) was read before the
patch was written, by a reader who had no part in it and had only the
requirements, the specification and the change. The cases worked were a
victim-taking miss retried for a full pending table and for a full write
buffer with younger misses on its bank in flight, two misses on one bank
with the older retried, a served miss behind a retried one on its set, a
core reset whose first cycle meets a drain, an issued read or a pool access,
a core reset during the sweep, and an AHB reset alone in the same traffic.
The reset cases were decided with no fault. Two findings concern the new
text and three concern text that ECO 1 did not change but that its cases
rely on. Each fix is to the interface specification. Read against the RTL,
1.0 already behaves as the fixed text of ECO1-R2 to ECO1-R4 says, and the
patch as that of ECO1-R1 and ECO1-R5. The bench cases named below are to show
it, and each finding stays open until its case passes. The fix of ECO1-R5
moved the pointer's advance from the commit cycle to the respond cycle, and
the changed text was read again by a second reader before the patch was
written.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ECO1-R1
     - On bank 2 with the pointer at 3, a served miss taken at 37 advances
       it from 44. Misses on other sets taken at 40 and 41 read 3 and 0, yet
       the new text said that two misses within three cycles read the same
       pointer.
     - medium
     - The text now says that neither of two such misses sees the other's
       advance, while the younger may see that of a third request. With the
       advance moved to the respond cycle (see ECO1-R5), the window is four
       cycles.
     - bench run victim_retry, a served miss four and five cycles before
       a back-to-back pair
   * - ECO1-R2
     - A served miss taken at 70 evicts V (EC at node 9). An RDS on V taken
       at 71 matched no retry clause, since the older request was on
       another line, and would be served while V's INVALIDATE_WB counts.
     - high
     - The retry rule now names the line of the pending entry that an older
       request will allocate, which for a victim is the victim's line, so
       the request on V is retried.
     - bench run victim_retry, requests on the victim's line taken one to
       six cycles after the miss
   * - ECO1-R3
     - A request answered ERROR for its slice field could be read as having
       chosen a way, so a younger request on the line in that way would take
       it as missing and V would stand in two ways.
     - medium
     - A request that fails the request checks, meets a parity error in its
       set or finds all four ways busy chooses no way, forwards nothing and
       retries no younger request. The change's wording now says "whether
       or not it chose a way".
     - bench run victim_retry, a miss behind a request with a bad slice
       field on the line in the pointer's way
   * - ECO1-R4
     - A miss retried because all four ways were busy: whether it had
       "found a change to make", and so retried the next miss on its set,
       was not decided.
     - low
     - Chained retries follow only an older request that holds a way and is
       on the younger request's line or chose that line as its victim.
     - bench run victim_retry, a miss one cycle behind a miss retried with
       all ways busy
   * - ECO1-R5
     - A coarse victim whose nodes were all cleared from the present-node
       mask has no destinations, and the victim flag and the pointer's
       advance for it were not stated.
     - low
     - Such a miss is served without a pending entry or multicast, with the
       victim flag, acks and victim pending at 0. The pointer now follows
       the victim flag: it advances for each response with the flag set,
       from the respond cycle, so a model at the ports counts it exactly,
       and a miss whose victim had no destinations leaves it as it is. The
       reader's proposal, to count such a miss too, would make the pointer
       depend on a victim that the ports do not show.
     - bench run victim_retry, a coarse victim with its group absent, then
       a miss on the same bank

The reader also noted that the list of bench runs named neither new test.
Both are listed now.

A second reader, who had seen neither the first reading nor the RTL, then
read the changed text with the same three inputs and worked the same cases
and three more: a served miss four and five cycles before a back-to-back
pair, a coarse victim with no destinations, and requests on a line that an
older miss evicts. Those were decided with no fault. The six findings below
are about wording, but for ECO1-S1, which is a fault of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - ECO1-S1
     - L1 is shared in coarse format, its group 0 set and node 3 holding it.
       An RDS from node 3 that misses evicts L1, and the invalidation leaves
       out the requester, as for any coarse line. Node 3 keeps its copy
       while the directory no longer tracks L1, and a later RDO of L1 from
       node 9 gets DATA_MOD with no invalidation to node 3.
     - high
     - Fixed in 1.1. At the count stage the requester's bit is ORed into
       the victim's destinations, and into the has-destinations test, when
       the victim is coarse and the update stage found the requester in
       its vector, and the ack count no longer subtracts the requester for
       a victim. The change reads only count-stage registers, so the ECO
       adds a decoder and one gate in front of each of the 256
       commit-stage destination registers and leaves the update logic
       alone. The bench case fails on 1.0 and passes on 1.1.
     - bench run coarse_victim, an RDS and an RDO whose coarse victim's
       group holds the requester
   * - ECO1-S2
     - A pointers victim whose holder was cleared from the present-node mask
       could be read as having no destinations.
     - medium
     - The mask filters only the expansion of a coarse vector. Only a coarse
       victim whose groups hold no present node but the requester has no
       destinations.
     - bench run absent_nodes
   * - ECO1-S3
     - After a miss that sent no multicast, a bench that learns ways from
       multicasts could not place the line, yet the text said that the rule
       decides the next way.
     - medium
     - The rules decide every way. A bench that does not model requests in
       flight may leave open only the way of a miss that had older requests
       on its bank in flight, and with none in flight the way follows from
       the pointer and the pending entries.
     - bench run victim_retry
   * - ECO1-S4
     - Whether an older request retried without a change to make retries
       the younger ones on its line was unclear.
     - low
     - The condition now reads that the older request either found a change
       to make or was itself retried under a same-set rule.
     - bench run review
   * - ECO1-S5
     - A response with the victim flag between the pin's fall and the
       synchronized reset made "since the core reset" ambiguous.
     - low
     - The synchronized reset sets every pointer to 0, and the count runs
       from the sweep.
     - bench run reset_enables
   * - ECO1-S6
     - The change list said that ECO 1 only brings the block in line with
       the interface, while a miss whose victim has no destinations now
       leaves the pointer, and the enable rule is not visible at the ports.
     - low
     - The change list names the port-visible change and calls the enables
       an internal fix checked at the macro pins.
     - bench runs victim_retry and reset_enables

Status
------

At the trial netlist, the bench runs named above pass at seed 1. The findings whose cover is a later run were
read again on run 018's final database. DR-7 is closed, since gate-level
simulation passed on the synthesized and the final netlists from three random
starts and from all ones, which fill the macros too (signoff gatesim, 24 of 24 items, in
run 017 and again in run 018). DR-11 is closed. The east region, east of the pool
pair, had a placement density of 52.8% in run 018, and global route ends with
no overflow; ``runs/density.png`` shows run 023's final database. DR-12 is
closed by the IR check of run 018's whole sign-off run, which reads 1.67% on
VDD and 1.65% on VSS against 2%, with the bumps given as points along the M9
straps under their pads; run 023's reads 1.67% and 1.53%. DR-9 is closed:
the cell count is 1.5 times the estimate, the specification now plans the
measured count, and run 023's final database meets the locked 96,000, so
``signoff/pending`` holds no row for it. Run 023's whole sign-off run passed
gate-level simulation again (24 of 24 items).

The protocol findings of the two Murphi models are in the
models document, each with the bench case that covers it.
