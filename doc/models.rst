===============
Protocol models
===============

The hop protocol decides who owns a hop, which data a verify may return, what a refutation cancels and which
consumers are replayed. We checked it with two small Murphi models before the chain-control RTL was written. The
message model follows single messages between the core, the L1D and the block in any order. The pipeline model
follows the hop buffer and chain control edge by edge, with the stage timing of the specification. Both live in
``model/protocol`` and are checked with Rumur by ``make model``, which runs outside CI.

Both models use the smallest size at which requests collide: three load-queue slots, two chains, 2-bit sequence
tags with a window of two (half the tag space) and a replay queue of two. A tag is "t or later" when
``(tag - t) mod 4`` is below 2, the same rule as ``mod 64`` below 32 in the block.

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

* Issue claims the producer when the link is confident and the producer is neither claimed nor returned. Issue of a
  slot ends its hop, and that is a refutation when the hop was not verified.
* A return makes a hop when its slot holds a claim, the value is canonical, the slot owes no hop data, its entry
  is not live and no replay of it is pending. It joins the chain of the hop its slot consumed, with the chain's
  next tag, or starts a new chain. A joining hop is dropped when its chain has a registered refutation or when its
  tag would leave the window.
* A queued request is taken by the L1D, or discarded once cancelled. A taken request gets exactly one answer, with
  data or with an error, at any later time. Data for an ended hop is dropped.
* A verify of a matchable consumer hits with data, misses without data, or misses and refutes.
* A refutation is registered and then broadcast in a later step, which cancels every entry of its chain at its tag
  or later and marks the consumers that already received a hit.
* The pending vector drains into the replay queue, one replay leaves, and the core reset returns everything to its
  first state.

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

The message model leaves out the verify pipeline (a verify is one step here, and the pipeline model has the
stages), the claim delay from I0 to I3 with its kills, a second execution of a replayed load, and a second squash
before the next core reset. With one squash between resets it has about 1.4 million states. Without that bound a
run passed twenty million states without finishing.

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
   * - ``chain tags within the window``
     - As in the message model.
   * - ``pipeline drains``
     - From every state the pipeline can reach an empty queue and R4, no request at the L1D and ``rpl_busy`` low
       (checked with one chain).

The pipeline model leaves out the table and claims, hop data errors, ``rst_n``, a third verify port, a return, an
issue and a hop data answer in the same cycle, and queue depths of four and 32. Its liveness pass is run with one
chain, because Rumur's liveness pass over the two-chain state space takes about half an hour.

Size and run time
=================

.. list-table:: Runs of ``make model`` (Rumur 2025.02.02, four threads, shared machine)
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time (s)
   * - ``messages_safety`` (core reset, safety)
     - 1,447,173
     - 15,358,960
     - 74
   * - ``messages_drain`` (no core reset, liveness)
     - 1,447,173
     - 13,911,787
     - 179
   * - ``pipeline_safety`` (two chains, safety)
     - 607,080
     - 4,891,935
     - 143
   * - ``pipeline_drain`` (one chain, liveness)
     - 29,735
     - 236,579
     - 25

A run fails when it has not finished after 300 s. The whole target, broken variants included, took about ten
minutes. The run times were taken while other jobs loaded the machine, so they vary by about a factor of two.

Rules the models fixed
======================

Writing the models meant deciding the following. Each is stated as a rule of the specification.

* The L1D answers no hop request across ``rst_n``. A request taken before the core reset gets no hop data after it.
* The core issues a slot again only after the load in it has retired or has been squashed together with every
  younger load. A load retires only after its verify answer, and never while ``rpl_busy`` is high.
* ``rpl_busy`` is set on the edge where any refutation enters C0, from a verify or from an issue.
* A joining hop is dropped while its chain has a refutation in C0 or C1.
* A return is no hop candidate while a candidate of the same slot is in R1 or R2.
* A verify hits only with ``data_present`` as sampled at V1, before the edge on which its data copy is read.
* A request in R4 stays on the port until it is taken, even when a broadcast covers it, so ``owed`` stays set until
  its answer, which is dropped. The model asserts that an offered request does not change before it is taken.
* A queue head that the broadcast of the current cycle covers does not load R4.
* A matchable verify with equal addresses but no data, or an error, is a plain miss. It does not refute, because
  the consumer never received hop data.
* A chain whose refutation is in C0 or C1 is not taken as a new chain. In the RTL this only matters for a new chain
  made in the cycle of the broadcast, which the broadcast does not compare, so either choice is safe.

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

The first is the slot reuse of the design review (DR-1) and the third its write edge (DR-4). The second is a
request register that keeps a cancelled hop. It costs only a wasted L1D access, because the answer is dropped, but
the specification requires that every stage holding a cancelled hop drops it in the next cycle. The fourth leaves
``rpl_busy`` high for good after a refutation that needs no replay, so the core could never retire again.
