035 random-starts
=================

Why a ``make signoff`` of 71a4455 from a clean checkout, in which every
stage was built again, failed 1.0's gate-level item
``gatesim:final/test=resets+resets_ahb,seed=1`` from sign-off's third
random start, on the victim pointer fault of 1.0, where run 034 passed it;
and one ``make signoff`` of 74e485e from a clean clone, which now starts
from the committed stage archives. Everything ran on one machine of 15
cores from 06:15 UTC on 31 December.

The gate-level bench and its random starts
------------------------------------------

Sign-off's gatesim check runs each bench run on the synthesized and the
final netlist from three random starts of Verilator (``+verilator+seed+1``
to ``+3`` with ``+verilator+rand+reset+2``) and from all ones. A start fills
the netlist's registers, the macros and the bench's uninitialised variables,
and reseeds ``$urandom``, so the bench's random draws change with it, among
them the acknowledgment delays and the ready of the multicast ports, which
decide which misses are answered ``RETRY``. One start also gives different
runs on different netlists of the same RTL: below, the resets run fails
from start 5 on 1.0's synthesized netlist and passes from it on the final
one.

In a clean clone of 71a4455 with ``archive/1.0-final`` and
``archive/1.1-final`` restored, ``signoff run signoff/thistle_dir.toml
-j 8 -D build=build/flow --only gatesim`` gave run 034's result item for
item: 12 of 24 items passed, every failure on a row of ``tb/pending``,
``resets+resets_ahb`` passing from all four starts on both netlists. The
same binaries were then run from starts 1 to 64 by
``runs/035/random_starts.sh``, with the command line of sign-off's own
``.cmd`` files (``runs/035/random_starts.txt``):

=====================================  ==========================  ============================
run                                    release 1.0                 release 1.1 (ECO 1)
=====================================  ==========================  ============================
resets+resets_ahb, final netlist       fails from 14 of 64 starts  passes from 64 of 64
resets+resets_ahb, synthesized         fails from 13 of 64         passes from 64 of 64
victims, final netlist                 fails from 5 of 64          passes from 64 of 64
absent_nodes, bank_alternate+formats,  pass from 64 of 64 each     pass from 64 of 64 each
retry_full, review, ack_errors
(final netlist)
resets+resets_ahb, RTL                 fails from 2 of 60; 4 runs  not run
                                       stopped at 1 ns by the RTL
                                       pool assertions
=====================================  ==========================  ============================

None of sign-off's four starts is among the 14 on the archived final
netlist. Runs whose bench fails on 1.0 from every start (workload,
victim_retry+stress, reset_enables, registers+control_lock,
coarse_victim+coarse_handover) were not run again.

Which miss moved the pointer
----------------------------

``runs/035/probe_pointer.patch`` adds one ``$display`` to a copy of 1.0's
``rtl/thistle_pipeline.sv``, printing each move of a victim pointer with
the request that made it. The bench binary was built from that copy as
sign-off's bench check builds it, and gave the failures of the unpatched
RTL unchanged (resets from starts 1 and 26). ``runs/035/pointer_moves.py``
matches each move with the bench's response trace (``+trace``) of the same
run (``runs/035/pointer_moves.txt``):

- resets from start 1: 15 of bank 0's 84 moves were made by misses answered
  ``RETRY``; the run then fails at edge 1462, where the bench's pointer rule
  names way 3 of set 70 and the slice evicts way 2;
- resets from start 26: 3 moves by misses answered ``RETRY``, failing at
  edge 1699;
- victims from start 26: 1 move of bank 1, an RDS on line ``0001c24810``
  answered ``RETRY``; the run fails as the final netlist's run does from
  all ones (edge 1199 here, 1198 there);
- victims from start 63: 2 moves, an RDO on the same line answered
  ``RETRY`` twice; the run fails as the synthesized netlist's run does from
  start 1 (the same request, line and victim).

The bench's pointer rule is judged only for a miss with nothing on its bank
in flight, and four unserved moves bring the pointer back, so a run fails
only where the count of unserved moves is not a multiple of four at such a
miss. That is the 1.0 fault that ECO 1 fixes (its pointer moves only for a
response with the victim flag), and ECO 1's netlists pass every run above
from all 64 starts. The gate netlists were not probed; the 1.0 sign-off's
equivalence check proves them equal to this RTL.

A database built again
----------------------

The 1.0 flow's detailed route took other courses on another machine (run
031), so a clean build is not the database of ``archive/1.0-final``, and
its final netlist gets other fills. The failing ``make signoff`` of
71a4455 built every stage from the start, and its final netlist failed
the resets run from sign-off's third start, an item with no row in
``tb/pending``. No row can serve both databases: sign-off fails a row
under which nothing fails, and on the archived netlist that item passes.

So ``make signoff`` in an empty build folder now starts with
``signoff-start``, which restores ``archive/1.0-final``, and
``archive/1.1-final`` where ECO 1's folder holds no stage, and then builds
on as before; a build folder that holds stages is built on as it is, and
``SIGNOFF_FROM=scratch`` builds every stage from the start. The rows of the
victims run now give the traced cause.

make signoff from a clean clone
-------------------------------

A clean clone of 74e485e, ``build`` a link to an empty folder under
/var/cache, ran ``make signoff`` from 07:15. ``signoff-start`` restored
both archives; every 1.0 stage and every ECO 1 stage printed ``inputs
unchanged`` and run 034's figures.

- 1.0 sign-off (``runs/035/signoff_1.0.txt``): SIGNOFF OPEN, 20 passed,
  open bench, coverage, mutants, gatesim, power, ir, goals and record, each
  failing item on a row of ``tb/pending``. Gatesim 12 of 24, the resets
  run passing on both netlists. Its figures equal run 034's. The 1.0 own
  checks and hand-off exited 0.
- ECO 1 sign-off (``runs/035/signoff_eco1.txt``): SIGNOFF OPEN, 28
  passed, open only equiv, on its 'tool:' row: the same 3 of 11,478
  registers undecided (bank 0's ``word_q[63]`` of slots 0 and 1 and bank
  1's of slot 2). The ``record`` check, which compares the figures with
  ECO 1's rows of ``runs/signoff.csv``, passed 17 of 17, and the ``rtl``
  check 7 of 7. Every figure equals run 034's: setup +5.7 / +163.2 /
  +226.7 ps at SS / TT / FF, hold +9.6 / +8.0 / +0.5 ps, 85,301 cells,
  gatesim 24 of 24, mutants 30 of 30 and 19 of 20, coverage 99.6% and
  97.7%, power 127.9 mW, IR drop 1.67% and 1.52%.
- ECO 1's equivalence stand-in passed (the three undecided points are
  among its 24 registers, and ``cone_equiv`` proved 24 of 24 equal by BDD)
  and its broken variant failed on the register made to differ.
- The 1.0 own checks gave run 034's figures (clk skew 53.7 ps and insertion
  delay 342.0 ps at SS), and the 1.0 hand-off package matched its database
  (0 failed), its damaged copy failing with 13.

- ECO 1's own checks exited 0 with run 034's figures (clk skew 56.6 ps and
  insertion delay 348.6 ps at SS, hold buffers 6.3%, SLVT 10.3%), every
  broken variant failing, the damaged copy of the cone check among them. ECO 1's hand-off
  package matched its database (0 failed), and its damaged copy failed with
  13.
- DRC on five more draws of ECO 1's GDS (seeds 11 to 15, two threads each,
  side by side, 3,918 to 4,129 s) passed every one
  (``runs/035/drc_seeds_eco1.txt``).
- ``make signoff`` ended at 09:55 with every part's exit status 0 and
  ``signoff: releases 1.0 and 1.1 passed``, which means that each part
  ended as its targets require (OPEN sign-off verdicts exit 0), not that
  either release is signed off.

Not done
--------

Release 1.1 is not signed off: only SIGNOFF PASS is, and the equivalence
row stays open. No ``--release`` run was made. A clean build of every
stage (``SIGNOFF_FROM=scratch``) was not run here; on such a build the
gate-level runs of 1.0 from sign-off's starts may meet the victim pointer
fault in the resets or victims runs otherwise than the pending list says.
The RTL's pool assertions, guarded by the synchronized reset, act on a
random state before that reset has reached them (4 of 64 RTL runs from
random starts); sign-off runs the RTL bench from zero and the netlists
have no assertions, so no sign-off check meets them, and they were left
as they are.
