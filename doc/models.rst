===============
Protocol models
===============

The hop protocol decides who owns a hop, which data a verify may return, what a refutation cancels and which
consumers are replayed. We checked it with two small Murphi models before the chain-control RTL was written, and
added a third when release 1.1 changed the replay drain. The message model follows single messages between the
core, the L1D and the block in any order. The pipeline model follows the hop buffer and chain control edge by edge,
with the stage timing of the specification. The drain model follows only the pending vector and the replay queue,
with any set of marks at any edge. All three live in ``model/protocol`` and are checked with Rumur by
``make model``, which runs outside CI.

The message and pipeline models use the smallest size at which requests collide: three load-queue slots, two
chains, 2-bit sequence tags with a window of two (half the tag space) and a replay queue of two. A tag is "t or
later" when ``(tag - t) mod 4`` is below 2, the same rule as ``mod 64`` below 32 in the block.

How the checks work
===================

Each model carries a few ghost variables that the hardware does not have, so that a property can name the right
answer rather than restate the design.

* A hop is *doomed* when it was built, through the chain joins, on a hop that was later refuted. Every hop records
  the hops it was built on when it is made, and a refutation dooms every live hop that names the refuted one.
* A consumer *owes a replay* from the moment it holds a hit on a doomed hop, or its hit hop becomes doomed, until a
  replay of its slot is sent.
* A hop request taken by the L1D is *stale* once its hop has ended, and a data copy word is *current* only when it
  was written for the hop now in the entry.

Tags are kept relative to each chain's next tag, and fields that no longer matter (a spent claim, a lookup that was
cancelled, the tag of a stale request) are undefined. Both steps only merge states that behave alike, and without
them the message model does not finish.

Message model
=============

The message model (``messages.m``) has the core's side of each slot: program order, issue into a free slot with an
optional confident link to a producer, the L1D return (canonical pointer or not), the AGU address (equal to the
prediction or not), in-order retire and squash. On the block's side it has the slot state (claimed, consumer,
returned, owed), the consumer map, the hop-buffer entries, the request of each slot (queued, cancelled, taken by the
L1D), one refutation register per chain, the pending vector by producer entry and the replay queue. Every step below
is one rule, and any enabled rule may fire next.

* Issue claims the producer when the link is confident and the producer is not claimed, has not returned and has
  no replay pending. Issue of a
  slot ends its hop, and that is a refutation when the hop was not verified.
* A return makes a hop when its slot holds a claim, the value is canonical, the slot owes no hop data and its
  entry is not live. It joins the chain of the hop its slot consumed, with the chain's
  next tag, or starts a new chain. A joining hop is dropped when its chain has a registered refutation or when its
  tag would leave the window.
* A queued request is taken by the L1D, or discarded once cancelled. A taken request gets exactly one answer, with
  data or with an error, at any later time. Data for an ended hop is dropped.
* A verify of a matchable consumer hits with data, misses without data, or misses and refutes.
* A refutation is registered and then broadcast in a later step, which cancels every entry of its chain at its tag
  or later and marks the consumers that already received a hit.
* The pending vector drains into the replay queue, one replay leaves, and the core reset returns everything to its
  first state.

The drain rule moves one pending mark of any entry while the queue has room, and the replay that leaves is a rule of
its own. An edge of the block is a sequence of these steps (the marks that move into the room, then the replay that
leaves), so the model already holds the drain of release 1.1 as well as that of 1.0 and was not changed for 1.1.
At its size it reaches two pending marks at once and one consumer twice in the replay queue, but never a mark while
the queue is full. The room is therefore checked only by the other two models. We found this with three covers
added to a copy of ``messages_safety`` for one run at commit 3ef42c4.

.. list-table:: Message model properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Holds when
   * - ``one request per slot``
     - A slot owes hop data exactly while it has a queued, cancelled or taken request, and a hop is made only for a
       slot with no request (checked where the hop is made).
   * - ``one claim holder per producer``
     - No two consumers hold the claim of one producer.
   * - Hop data asserts
     - Data is never taken by a hop other than the one that requested it, never arrives for a slot that owes
       none, and never arrives twice for one hop.
   * - ``chain tags within the window``
     - The live tags of a chain are within one window, so "later than" is never ambiguous.
   * - ``doomed hops are covered``
     - Every live doomed hop is covered by a registered refutation, so the next broadcast cancels it.
   * - ``owed replays are kept``
     - A consumer that owes a replay is in the replay queue, is marked in the pending vector, or holds the hit of a
       live doomed hop that a registered refutation covers.
   * - ``rpl_busy covers every owed replay``
     - ``rpl_busy`` is high while any live load owes a replay or any mark or queue entry is held.
   * - Retire assert
     - No load retires with a hit on a hop that is later cancelled.
   * - ``replays drain``, ``hop requests drain``
     - From every state the block can reach a state with ``rpl_busy`` low and no request in flight (checked in the
       run without core reset).

Its one refutation register stands for C0 and C1, and a chain with a registered refutation takes neither a joining
hop nor a new chain. A joining hop made at the edge that registers the refutation, and a new chain taken in the
cycle of the broadcast, are therefore checked only in the pipeline model. The message model leaves out the verify
pipeline (a verify is one step here, and the pipeline model has the stages), the claim delay from I0 to I3 with its
kills, a second execution of a replayed load, and a second squash before the next core reset. With one squash
between resets it has about 1.4 million states. Without that bound a run passed twenty million states without
finishing.

Pipeline model
==============

The pipeline model (``pipeline.m``) fires one rule per rising edge of ``clk``. The rule's parameters are the capture
registers of the cycle before the edge: an AGU address on each of two verify ports, ``hopreq_ready``, and one of an
L1D return, an issue or a hop data answer. Its state is every register that reads or writes the protocol's state:
the hop-buffer entries, V1 and V2 of each port with V3 as the edge that answers, R1 and R2 with R3 as the edge that
creates, a hop queue of two with the request register R4, the request the L1D holds for each slot, C0 with its
broadcast in the following cycle (C1), the pending vector, the replay queue and ``rpl_busy``. It has only the stalls
and bypasses of the specification.

Claims are fixed as a list walk, in which the hop of slot p is claimed by slot p+1 (mod 3), so a chain can run
around all three slots. An issue of a slot is allowed only once the load in it has verified, as the core contract
requires.

The replay drain is that of release 1.1. The producer entries form two groups, entries 0 and 1 and entry 2, which
stand for the quarters of the block. At each edge the lowest pending mark of each group moves into the replay queue,
lower group first, as long as there is room, and a mark without room stays pending. The room is the number of
entries free before the edge, plus one when the queue holds a slot, because that slot is sent at the same edge. A
queue that holds a slot therefore takes at least one mark at every edge, and the queue can fill completely. Two
groups keep every part of the rule at this size, because two marks can move at one edge, the room of a full queue of
two can stop the second, and a mark can wait behind a lower one of its own group. A group for each entry would lose
the last case.

With three slots none of these cases occurs. A mark needs a refuted hop and a later hop of the same chain that has
sent a hit, which takes two of the three slots, and the mark moves at the next edge. We added covers to a copy of
the two-chain safety pass at commit 3ef42c4 and none was hit. No two marks were pending together, no mark was
pending while the queue held a slot, and the queue never held two slots, so at most one replay is in flight at a
time. A single mark always finds room, under the earlier rule as under the final one, and the three-slot runs with
the final rule reach exactly the states of the runs at 3ef42c4. The three-slot runs therefore show that the new
drain keeps every earlier property, and the drain's own cases are checked in the drain model (and with four slots
by hand).

.. list-table:: Pipeline model properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Holds when
   * - ``owed matches the requests in flight``
     - ``owed`` of a slot is set exactly while its hop is in the queue, in R4 or taken by the L1D.
   * - Request asserts
     - R3 never makes a hop for a slot that owes hop data or holds a live hop. R4 is never taken while the L1D
       still owes an answer to the same slot, or while a copy of the same hop waits in the queue.
   * - ``every live hop is requested``
     - A live hop without data has its request in the queue, in R4 or with the L1D, unless it is being cancelled.
   * - Write-edge assert
     - A hit returns a data word written for its own hop before the V1 read edge.
   * - ``doomed ... are cancelled next``
     - Every entry, lookup in V1 or V2, candidate in R1 or R2, queue entry and R4 that holds a doomed hop is
       covered by the refutation in C0, so it is cancelled at the next edge.
   * - ``owed replays are kept``, ``rpl_busy covers every owed replay``
     - As in the message model, edge by edge.
   * - ``every mark is replayed once``
     - A ghost count for each consumer rises with every mark that does not merge into a pending one and falls with
       every replay sent. It equals the consumer's pending mark plus its copies in the replay queue, so a mark that
       waits for room is neither lost nor sent twice.
   * - Drain asserts
     - No slot is written beyond the last entry of the replay queue (``replay queue over-full``), a mark waits for
       room only while the queue is full (``a mark waits while the replay queue has room``), and no replay is sent
       without a mark.
   * - ``chain tags within the window``
     - As in the message model.
   * - ``pipeline drains``
     - From every state the pipeline can reach an empty queue and R4, no request at the L1D and ``rpl_busy`` low
       (checked with one chain).

The pipeline model leaves out the table and claims, hop data errors, ``rst_n``, a third verify port, a return, an
issue and a hop data answer in the same cycle, and queue depths of four and 32. Its liveness pass is run with one
chain, because Rumur's liveness pass over the two-chain state space takes about half an hour. Both three-slot runs
remove the drain's cover, which they cannot reach.

``make model-pipeline-burst`` runs the safety pass with four slots in groups of two, one verify port, a hop queue of
one and a replay queue of one. The room of a queue of one is one slot at every edge, so a mark waits only when both
groups hold a pending mark at the same edge. This needs two entries marked together, for example by the broadcasts
of two chains in one cycle. The cover ``a mark waits for room`` must be hit, and the run has no liveness pass. It
takes over 20 minutes, so it is not part of ``make model`` and is run by hand whenever the pipeline model changes.
It has not been run with the final room rule yet (see below).

Drain model
===========

The drain model (``drain.m``) has the pending vector, the replay queue and the ghost count of the pipeline model
and nothing else. It has six producer entries in three groups of two and a replay queue of four, which is deeper
than the number of groups, as the block's 32 entries are deeper than its four quarters. At each edge any set of
entries can be marked, which includes every burst that the protocol can make. A new mark of an entry whose old mark
is still pending merges with it, unless the old mark moves at the same edge, in which case it is a second replay.

The drain is the pipeline model's code. Each case of the rule is a cover, and Rumur fails a run in which a cover is
never hit. The covers are two marks entering at one edge, a mark from every group at one edge, a mark that waits for
room, a mark that waits behind a lower mark of its group, a mark that queues behind a slot of a higher group (a
pending mark goes out after every slot already queued), an entry marked on the edge that moves its old mark, a full
queue, and a full queue that takes a mark for the slot it sends.

.. list-table:: Drain model properties
   :header-rows: 1
   :widths: 30 70

   * - Property
     - Holds when
   * - ``every mark is replayed once``, drain asserts
     - As in the pipeline model.
   * - ``replays drain``
     - From every state the pending vector and the replay queue can both empty.

The drain model leaves out where the marks come from, the consumer slots (an entry number stands for its consumer),
``rpl_busy``, ``rst_n`` and the REPLAYS counter. Its six entries and queue of four stand for the block's 128 entries
and 32, and only the pipeline model ties the marks to refutations.

The earlier version of the model counted as room only the entries free before the edge. A queue that held a slot
then ended every edge one short of full at most, so the block's queue would never hold more than 31 slots, and the
model carried that as an invariant. With the final rule the cover ``the replay queue is full`` is hit, and a mark
that finds no room asserts that all four entries hold slots. The failing case
``protocol_drain_room_before_edge.patch`` restores the earlier rule and must fail that assert.

Size and run time
=================

.. list-table:: Runs of ``make model``, run models-1 (Rumur 2025.02.02, four threads, shared machine)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - ``messages_safety`` (core reset, safety)
     - 1,429,978
     - 15,176,697
     - 63
   * - ``messages_drain`` (no core reset, liveness)
     - 1,429,978
     - 13,746,719
     - 140
   * - ``pipeline_safety`` (two chains, safety)
     - 673,695
     - 5,439,312
     - 116
   * - ``pipeline_drain`` (one chain, liveness)
     - 32,897
     - 259,430
     - 21
   * - ``replay_drain`` (drain model, liveness)
     - 99,520
     - 6,369,280
     - 100

A run of ``make model`` fails when it has not finished after 300 s, and the four-slot run after an hour. The whole
of ``make model``, broken variants included, took 9 min 53 s. The run times were taken while other jobs loaded the
machine, so they vary by about a factor of two. The drain model has six times the states of its version with the
earlier room rule (16,576 at commit 3ef42c4), because its queue now reaches all four entries, and its 100 s are
among the closest of these runs to the limit.

``make model-pipeline-burst`` was last run at commit 3ef42c4, with the earlier room rule. It passed with 3,021,108
states and 37,953,712 rules in 1,300 s, and took 37 min 55 s with its broken variant. It has not been run with the
final rule. Under that rule its cover and its broken variant both need two marks pending at one edge, which the
earlier run did not have to reach, so the target can fail on the cover until it is run again.

A return whose producer entry has a replay bit pending can make a hop, and a claim of that producer is refused. The
pipeline runs therefore reach a few more states than with the bit checked at the return (672,423 and 32,870), and
the message runs fewer (1,447,173), since claims are made in that model and not in the pipeline model.

Rules the models fixed
======================

Writing the models meant deciding the following. Each is stated as a rule of the specification.

* The L1D answers no hop request across ``rst_n``. A request taken before the core reset gets no hop data after it.
* The core issues a slot again only after the load in it has retired or has been squashed together with every
  younger load. A load retires only after its verify answer, and never while ``rpl_busy`` is high.
* ``rpl_busy`` is set on the edge where any refutation enters C0, from a verify or from an issue.
* A joining hop is dropped while its chain's refutation is broadcast (C1).
* A producer whose replay bit is pending takes no claim, so the drain reads the marked consumer from its claim. A
  return of that producer can still make a hop, and the hop belongs to the same consumer.
* A return is no hop candidate while a candidate of the same slot is in R1 or R2.
* A verify hits only with ``data_present`` as sampled at V1, before the edge on which its data copy is read.
* A request in R4 stays on the port until it is taken, even when a broadcast covers it, so ``owed`` stays set until
  its answer, which is dropped. The model asserts that an offered request does not change before it is taken.
* A queue head that the broadcast of the current cycle covers does not load R4.
* A matchable verify with equal addresses but no data, or an error, is a plain miss. It does not refute, because
  the consumer never received hop data.
* A new chain takes the lowest chain with no live entry, even one whose refutation is broadcast in that cycle,
  since the broadcast does not cover a hop created in its own cycle.

Counterexamples
===============

Each counterexample below was found while the models were written. The rule that removed it is listed above, and
each row is a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Case
     - Failing sequence
     - Testbench case
   * - Reset with a taken request
     - Slot 2 makes a hop and the L1D takes its request. ``rst_n`` clears ``owed``. The answer arrives for a slot
       that owes nothing, and a new hop of slot 2 with the same tag would take it.
     - Assert ``rst_n`` while a hop request is taken and not answered. After reset, make a hop of the same slot and
       tag and check that its verify returns only the new request's data.
   * - Join after an issue refutation
     - Slot 1 has hop tag 0 and slot 2 hop tag 1. Slot 1 is issued again before its consumer verifies, so tag 0 is
       refuted and entry 1 ends. Before the broadcast, slot 0 returns and joins at tag 2, which "0 or later" does
       not cover, and the doomed hop survives.
     - Issue a producer whose hop is unverified while the newest consumer of its chain returns in the same and in
       the next cycle. No hop is made for that return, and the later hops are cancelled.
   * - ``rpl_busy`` after an issue refutation
     - Consumer 0 holds a hit on hop 2, which was built on hop 1. Slot 1 is issued again with hop 1 unverified. The
       refutation is in C0 for a cycle while ``rpl_busy`` is still low.
     - Issue the producer of an unverified hop whose chain has a later hop that already sent a hit. ``rpl_busy`` is
       high from the edge after the issue capture until the replay is sent.
   * - Two returns of one slot
     - Slot 0 returns on two consecutive cycles. Both returns read ``owed`` and ``live`` as clear in R1, so R3 makes
       two hops for one slot and the queue holds two requests for it.
     - Return one claimed slot on two consecutive cycles, and on two pipes in one cycle. Exactly one hop request
       leaves.
   * - Issue before verify
     - Slot 1 is issued again on the edge where its own verify answers. Consumer 2's hit on hop 1, which that verify
       dooms, is sent on the same edge, and entry 1 ends, so the broadcast finds no entry to mark.
     - The testbench's core model issues a slot only after its load retires or is squashed with every younger load.
       A directed case squashes a consumer that holds a hit and issues its slot again.
   * - Chain taken during its refutation
     - In the message model a refutation of chain 0 stays registered while chain 0 loses its last live hop and is
       taken by a new hop. A second refutation of chain 0 then lies outside the window of the first.
     - Refute the only live hop of a chain by an issue while another return starts a new chain. The new hop lives
       and its consumer can hit.

The drain of release 1.1 gave no counterexample. The trace of the broken four-slot variant below, from its run at
commit 3ef42c4 with the earlier room rule, is still a shortest way for the protocol to bring two marks one edge
apart, and it makes a testbench case. The trace differs from run to run, because four threads search in parallel. In
that run it ends as follows. Chain 1 holds the hops of slots 1 and 2 and chain 0 those of slots 3 and 0, and
consumers 3 and 1 have hit on the hops of slots 2 and 0. The verify of consumer 2 misses hop 1 at its V3 edge E, and
slot 3 is issued at edge E with hop 3 unverified, so its refutation is registered at E+1. Entry 2 is marked at E+1
and entry 0 at E+2. Slot 3 enters the replay queue at E+2 and is on ``rpl_slot`` at E+3. Slot 1 enters at E+3,
because the slot sent at that edge frees its entry, and no mark waits. The earlier rule made the mark of slot 1 wait
until E+4 in the model's queue of one. The testbench should check ``rpl_slot`` 3 and then 1 and ``rpl_busy`` until
the edge after the second. It should repeat the case with both refuting misses at one V3 edge on two ports, once
with the marked entries in one quarter (one mark an edge) and once in two quarters (both at one edge, the lower
quarter first).

Broken variants
===============

``make model`` also applies each patch below to a copy of its model and requires the named counterexample. A
variant that passes, or that does not finish, fails the run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Patch in ``tests/cases``
     - Change
     - Counterexample
   * - ``protocol_messages_no_owed.patch``
     - A return makes a hop while its slot still owes hop data.
     - ``second hop request outstanding for one slot``
   * - ``protocol_pipeline_request_withdrawn.patch``
     - The broadcast withdraws a covered request in R4 that was not taken.
     - ``an offered request changed before it was taken``
   * - ``protocol_pipeline_write_edge.patch``
     - V3 takes ``data_present`` from the entry instead of the V1 sample.
     - ``verify hit returns a word written for another hop``
   * - ``protocol_pipeline_sticky_busy.patch``
     - ``rpl_busy`` falls only after a replay has been sent (run with one chain).
     - ``pipeline drains`` violated
   * - ``protocol_drain_room_ignored.patch``
     - The drain moves the lowest mark of every group whatever the room.
     - ``replay queue over-full``
   * - ``protocol_drain_mark_dropped.patch``
     - A mark that finds no room is cleared.
     - ``every mark is replayed once`` fails
   * - ``protocol_drain_room_before_edge.patch``
     - The room is only the entries free before the edge, as in the earlier rule.
     - ``a mark waits while the replay queue has room``
   * - ``protocol_pipeline_room_ignored.patch``
     - As the first drain variant, in the pipeline model with four slots (run by ``make model-pipeline-burst``).
     - ``replay queue over-full``

The first is the slot reuse of the design review (DR-1) and the third its write edge (DR-4). The second is a
request register that keeps a cancelled hop. It costs only a wasted L1D access, because the answer is dropped, but
the specification requires that every stage holding a cancelled hop drops it in the next cycle. The fourth leaves
``rpl_busy`` high for good after a refutation that needs no replay, so the core could never retire again.

The drain variants are the errors that release 1.1 makes possible: a queue written past its room, a replay lost
when more marks wait than the queue can take, and a queue that keeps its last entry empty. In the three-slot
pipeline model the room-ignoring variant would pass, because no mark ever waits there, so it runs with four slots.
With the earlier room rule its counterexample came after 2.6 million states and 941 s at commit 3ef42c4, which keeps
it out of ``make model``. With the final rule it needs two marks pending at one edge, and it has not been run.
