=========================
Babbitt-LAP specification
=========================

Babbitt-LAP is the load-address predictor of a server core. It learns, for each load, the field offset between the
load's address and a value that was loaded shortly before it. When that earlier load (the producer) returns its data
from the L1D, we add the learned offset to the loaded pointer and send the access of the later load (the consumer)
to the L1D one hop ahead of the program. The consumer later checks its real address against the prediction on a
verify port. A wrong prediction is refuted, which cancels every hop that was built on it, and the consumers that
already used those hops are replayed.

The block is one flat level with top module ``lap``. It runs at 800 MHz at the slow corner (SS, 0.63 V, 100 C) on
ASAP7 and holds about 94,000 standard cells and 14 SRAM macros. We keep it flat because a block of this size is
handled comfortably by the router and the sign-off run in one piece, and a partition would only add budgets and
abstracts without reuse.

Figures in this document are plan figures unless a table says otherwise. Measured figures are added with the run
that produced them.

This document describes release 1.1, which a functional ECO made on the routed database of release 1.0. Release 1.0
differs in one place. Its replay queue takes one mark a cycle, so that at most one of its 32 entries ever holds a
slot (DR-18). Both releases drop about 2% of the training updates when the training load meets bank conflicts in
the write-back buffer (DR-19), which the section on training explains.

How a prediction is made
========================

Take the list walk ``for (p = head; p; p = p->next) sum += p->val;``. Each iteration has two loads. The load of
``p->next`` produces the pointer that both loads of the next iteration use as their base. When the walk retires, the
trainer sees that the address of the next ``p->val`` load lies 8 bytes above the value of the ``p->next`` load that
retired just before it, and it trains the link of the ``p->val`` PC with offset 8. The ``p->next`` load of the next
iteration trains its own link with offset 0.

Links are kept by the consumer's PC. When the ``p->val`` load is issued, the core also sends the load-queue slot of
the load that produced its base register (``src``). The consumer looks its own PC up in the correlation table, and a
confident link claims the producer's hop by writing the offset and size into the producer slot's state. When the
producer's data returns, the block adds the offset and sends a hop request. When the producer itself consumed a
live hop, its own hop joins the same chain with the next sequence tag, so a walk forms one chain of hops that runs
ahead of the core.

Core contract
=============

The rest of the core relies on the following rules. The outcome of every meeting of two requests is given in the
interface specification.

* Every load gets a load-queue slot (0 to 127) at issue. The issue port also carries the slot of the load that
  produced its base register when that producer is a load still in the queue.
* The first consumer to claim a producer holds the hop. A later claim gets no prediction, and so does a claim that
  lands after the producer's data has returned.
* A return for a claimed slot makes a hop when the value is a canonical pointer (bits 63:48 equal to bit 47) and the
  slot owes no hop data. The hop address is ``value[47:0]`` plus the sign-extended 13-bit offset, modulo 2\ :sup:`48`.
* Each slot has at most one hop request outstanding. The L1D answers every accepted request with exactly one hop
  data transfer, with data or with ``hopdat_err``. The hop id (slot and tag) is therefore unique among requests in
  flight, and data that arrives for an ended hop is dropped.
* The core may use hop data as the consumer's value before the consumer's address is known. This early use is why a
  refutation has to cancel and replay.
* Verify compares the consumer's AGU address and access size with the predicted address and size of its producer's
  hop. A hit returns the hop data and a mismatch refutes the hop. A hop also counts as refuted when its producer slot
  is issued again before its consumer has verified.
* Hop data is a copy of memory at the time of the L1D's answer, and the block sees no stores or snoops. From the hop
  request until its consumer retires, the core checks the hop address against older stores and invalidations, and on
  a match it ignores the verify hit or replays the consumer. A consumer that is still waiting for its address has no
  load-queue address that an ordinary store or snoop search could find.
* A refutation cancels every later hop of its chain wherever it is, and each consumer that already received a hit on
  a cancelled hop is replayed. ``rpl_busy`` rises on the same edge as the refuting miss and stays high until the
  cancel is complete and every replay has been sent. The core must not retire a load while ``rpl_busy`` is high.
* A slot is issued again only after its load has retired, which needs its verify answer and ``rpl_busy`` low, or
  after the load was squashed together with every younger load. Otherwise a consumer's replay can be lost when its
  slot is reissued on the edge of its own verify answer (found by the message model).
* ``rst_n`` is the core's own reset. The core discards every load that used hop data or a verify hit whenever it is
  asserted, and the L1D drops every hop request with it: no request taken before the reset is answered after it.
  Otherwise a new hop with the same slot and tag could take the old data (found by the message model).
  ``rp_rst_n`` resets only the register port front end.

Units and parameters
====================

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit (instance)
     - Job
     - Storage
   * - Trainer (``u_trainer``)
     - Takes two retiring loads a cycle and trains the retiring load's own link from the youngest recent value that
       lies within a 13-bit signed offset of its address
     - Window of values and write-back buffer in flops
   * - Correlation table (``u_table``)
     - Three issue lookups a cycle, plus the trainer's reads and write-backs in bank cycles left free
     - Eight 256x64 SRAM banks
   * - Hop generator (``u_hop_generator``)
     - Slot state, claims, the hop pipeline on three L1D return pipes, the hop queue and the request register
     - Slot state and queue in flops
   * - Hop buffer (``u_hop_buffer``)
     - One entry per producer slot, hop data capture and the three verify pipelines
     - Six 128x64 register files, entry state in flops
   * - Chain control (``u_chain_control``)
     - 16 chains with 6-bit tags, the refutation broadcast, the replay pending vector and the replay queue
     - Flops
   * - Registers (``u_registers``)
     - Register port, its clock crossing, control, status and event counters
     - Flops

The sizes are parameters of ``lap_pkg``. The RTL works for any window depth from 8 to 24, and the depth is set after
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Parameter
     - Value
     - Meaning
   * - ``SLOTS``
     - 128
     - Load-queue slots and hop-buffer entries
   * - ``CHAINS``
     - 16
     - Hop chains
   * - ``TAG_BITS``
     - 6
     - Sequence tag width
   * - ``REPLAY_DEPTH``
     - 32
     - Replay queue entries, filled up to four a cycle from the pending vector, see Chains, cancel and replay
   * - ``WINDOW_DEPTH``
     - 8
     - Training window entries, 8 to 24 allowed. The first synthesis set the smallest, see Measured
   * - ``BUFFER_DEPTH``
     - 10
     - Write-back buffer entries, two new words a cycle for five cycles each
   * - ``BANKS``, ``ROWS``
     - 8, 256
     - Correlation table banks and rows per bank
   * - ``HOP_QUEUE_DEPTH``
     - 4
     - Hop queue entries behind the request register
   * - ``AGE_LIMIT``
     - 15
     - Cycles a write-back buffer entry may wait before its bank operation is forced

Pipelines
=========

Edges are rising edges of ``clk``. A port sampled at edge n is held in its capture register from edge n, and a stage
named after an edge is registered at that edge, its logic running in the cycle before it.

Issue and lookup
----------------

The PC is folded to 24 bits, ``f = pc[23:0] ^ pc[47:24]``. The bank is ``f[2:0]``, the row ``f[10:3]`` and the tag
``f[23:11]``. A table word holds two 32-bit ways, way 0 in bits 31:0 and way 1 in bits 63:32.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Way bits
     - Field
     - Meaning
   * - 31
     - valid
     -
   * - 30:18
     - tag
     - PC fold bits 23:11
   * - 17:5
     - offset
     - Two's complement, consumer address minus producer value
   * - 4:2
     - confidence
     - 0 to 7. The way is confident at 6 or 7
   * - 1:0
     - size
     - Access size of the consumer, sent on ``hopreq_size``

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Edge
     - Work
   * - I0
     - n
     - Capture of ``iss<k>``. The registered issues also go to the hop generator, hop buffer and chain control
       ("issue at I0").
   * - I1
     - n+1
     - PC fold and bank arbitration. The bank address is sampled at edge n+1.
   * - I2
     - n+2
     - Word from the write-back buffer or the bank, way match and confidence check. The claim candidate is
       registered. The lookup is counted.
   * - I3
     - n+3
     - The hop generator takes the claim into the producer slot's state.

Arbitration in I1 works per bank. A forced trainer operation takes its bank first, and every lookup of that bank in
that cycle is lost. Then port 0 wins its bank. Port 1 wins when its bank differs from port 0's, and shares the read
when bank and row are both equal. Port 2 is treated the same way against ports 0 and 1. A lost lookup makes no
prediction and counts in LOOKUPS_LOST. The trainer's ordinary reads and write-backs use only banks that no lookup
and no forced operation uses in that cycle.

In I2 the word comes from the write-back buffer when the buffer holds that bank and row with its word present in the
I2 cycle, and from the bank otherwise. A way matches when it is valid and its tag equals the lookup's tag, and the
candidate takes way 0 when both ways are confident. The lookup then claims when the issue had ``src`` valid, a way
was confident, the table is not sweeping and ``predict_enable`` is set in the I3 cycle. LOOKUPS counts every lookup
that got its read outside the sweep, whether or not it hits.

A claim is dropped before it reaches the hop generator when its producer slot is issued again by a higher-numbered
port of the same group (edge n) or at edge n+1, and when its consumer slot is issued again at edge n+1. The hop
generator drops it when either slot is issued at edge n+2. In every case the slot named has left the queue, so the
link no longer applies. A producer issued on a lower-numbered port of the consumer's own group is the producer
itself, and the claim goes ahead.

Training
--------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Edge
     - Work
   * - T0
     - m
     - Capture of ``rtr0`` (older) and ``rtr1`` (younger).
   * - T1
     - m+1
     - Each retire's address minus every window value (48 bits), and for retire 1 also minus retire 0's value when
       that value is canonical. A difference from -4096 to 4095 is in range. Match bits and 13-bit differences are
       registered. The window takes this group's canonical values at edge m+1.
   * - T2
     - m+2
     - Youngest match per retire. Retire 1 tries retire 0's value first, then window entries 0 upward. The update
       {bank, row, tag, offset, size} is registered with the retiring load's own PC fold.
   * - T3
     - m+3
     - Updates enter the write-back buffer, retire 0's first.

The window is a shift register with entry 0 the youngest. A group shifts in its canonical values only, retire 1's
value youngest, and the window keeps filling while ``train_enable`` is 0. TRAINS counts a valid retire, taken at T1
while ``train_enable`` is set and the table is not sweeping, at T3 when it is finished: when it found no match, or
when its update entered the write-back buffer. A dropped update counts in TRAIN_DROPS and not in TRAINS, so the
throughput figure never includes a lost update.

The write-back buffer keeps the trainer from reading and writing a bank word in one pass. Each entry holds valid,
bank, row, present, dirty, the word, a second pending update and an age. An update that hits a present word is
merged at once, and the two updates of one group merge in order. An update that misses takes a free entry, an
invalid one first and otherwise the lowest present, clean entry with nothing pending. An entry whose word is written
back at this edge counts as clean unless an update hits it at the same edge, and an entry that is fetching its word
is never free. An entry whose word returns in this cycle is free at this edge only when that word is written back at
this edge and no second update is pending. The update is dropped when no entry is free. Two updates of one group
that miss on the same word share one entry. A word that is being fetched takes one more update as pending, and any
further update is dropped until the word is present. All drops count in TRAIN_DROPS.

Each bank that no lookup uses in a cycle serves the trainer, taking in this order an aged entry, the write-back of
the word that it returned in this cycle, another dirty word, a waiting fetch, or the read of a word that misses in
this cycle and takes an entry, so that a miss can start its read at T3. A miss that is dropped reads nothing. Within
each of these the lowest entry goes first, and when both updates of a group miss on one bank, retire 0's word is
read. At most three trainer reads go out a cycle, to the lowest banks that can read, and write-backs have no such
limit. The returned word takes the first pending update at once and the second in the next cycle. The word is
present from its return, or, with a second pending update, from the edge at which that update merges. In the cycle
between, lookups read the bank, the word is not written back, and a further update is dropped. The entry is dirty
when anything changed. A dirty word is clean after its write-back, unless a merge lands in the same cycle. The age
counts the cycles in which an entry waits to be granted its fetch or, present and dirty, its write-back, and is 0
otherwise. At ``AGE_LIMIT`` its operation is forced, which takes the bank from the lookups and counts in
FORCED_WRITEBACKS.

We fix this service order rather than leave it free, because it shows at the ports. It decides when each update
reaches the table, and so which word a later lookup reads, which later update finds no free entry and which lookups
a forced operation takes the bank from. TRAINS, TRAIN_DROPS, LOOKUPS_LOST and FORCED_WRITEBACKS all follow from it.
The reference model keeps the buffer entry by entry in this order and checks those counters and every prediction
exactly. With the order left free, the testbench could only bound them, and could no longer check the hops that
lookups make from words still under training (case TRAIN-4).

A word stays at least five cycles in its entry (allocation, read, return and merge, write-back, reuse), so two new
words a cycle need ten entries when every bank operation is served at once. For example, with three lookups a cycle
and two retires whose updates cycle over 64 words taken in turn across the eight banks, every update misses and none
is dropped. Taken in a random order, the same words meet bank conflicts. A bank serves the trainer only in a cycle
that no lookup uses it, and a waiting fetch comes last in its order, so a read waits behind the lookups and behind
other entries' write-backs on its bank. Words then stay in their entries well past five cycles, and a word that is
retired again while its read waits collects further updates. Both releases, with ten entries, drop 43 updates per 1,000
cycles in testbench run ``test=buffer_random`` (2.1%), for two causes in about equal parts: no free entry, and a
third update of a word whose read had not returned (run buffer-1). Sixteen entries remove the first cause and leave
18 drops per 1,000 cycles. The second does not fall with more entries (17 per 1,000 cycles with twenty), because it
depends on how often one of the 64 words comes back within a read's wait. A queue of pending updates removes it, but
applied one a cycle after the read it never empties under a word that both retires update every cycle, which the
present rule handles without loss once the word is present, and applied two a cycle it needs a second merge in
every entry. The sixteen entries were left out of release 1.1 as well. They change about 33,000 cells of the
trainer and the table, 19,000 more than they replace, and the first ECO run that carried them left an overflow of
126,000 tracks after global routing (run eco-1). That is a new implementation rather than an ECO, for half of the
drops. The drops are listed in the design review (DR-19).

A dropped update is a lost training of one link and nothing more. The word keeps its old state, TRAINS does not
count the retire, and the link trains again on its next occurrence. Each drop therefore costs the predictor at most
one occurrence of that link. A new link reaches the threshold one occurrence later (after eight updates in place of
seven) and misses one hop, and a link whose offset has changed keeps the old offset for one more occurrence, whose
hop a verify then refutes. A link at confidence 7 that repeats its offset loses nothing.

Lookups take a present buffer word in place of the bank's, so an update is visible from the cycle after it enters
the buffer. For a retire captured at edge m whose word is already present, a lookup captured at edge m+2 or later
sees the update.

Training rule and counter
-------------------------

The confidence counter is the 3-bit bimodal estimator of "Complex Load-Value Predictors: Why We Need Not Bother"
(Section 2.1), with the maximum, threshold, award and penalty of its Section 3 (7, 5, 1 and 3). An update
{tag, offset, size} changes a word as follows.

* A way hits when it is valid and its tag is equal. On a hit with the same offset and size, the confidence rises by 1
  and saturates at 7.
* On a hit with a different offset or size, the confidence falls by 3, floored at 0. When it is 0 afterwards, the way
  takes the new offset and size.
* On a miss, an invalid way (way 0 first) is filled with the tag, offset and size at confidence 0. With both ways
  valid, the way with the lower confidence (way 0 on a tie) loses 1. When it was already 0, it is replaced with the
  new tag, offset and size at confidence 0.

So a new link needs one fill and six repeats before it predicts, and a single different offset on a saturated link
leaves it at 4, below the threshold. This is why links are kept by the consumer. Kept by the producer, the two loads
of one list-walk iteration would train one link with two offsets, and it would never become confident.

Hop generation
--------------

The hop generator keeps, for each producer slot, ``claimed``, the consumer, offset and size of the claim,
``returned`` and ``owed``, and for each consumer slot a map entry (valid, producer). An issue of slot s at I0 (edge x)
clears the slot state and the map entry of s at edge x+1, except ``owed``, which stays until the slot's outstanding
request is answered or discarded.

A claim taken at edge n+3 succeeds when the producer is not claimed, has not returned, has no replay bit pending,
has no return in R0 in that cycle, and neither the producer nor the consumer slot is issued at I0 in that cycle. Of
two claims for one producer in one cycle the lowest issue port is taken. A success writes the consumer, offset and
size into the producer slot, points the consumer's map entry at the producer and counts in CLAIMS.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Edge
     - Work
   * - R0
     - t
     - Capture of ``ldret<k>``.
   * - R1
     - t+1
     - Slot state read and ``returned`` set. Candidate test and chain membership.
   * - R2
     - t+2
     - Address add, ``data[47:0]`` plus the sign-extended offset.
   * - R3
     - t+3
     - At most one hop is created: tag and chain, hop-buffer entry, predicted-address copies, queue entry.
   * - R4
     - t+4
     - Request register on the ``hopreq`` port.

A return is a hop candidate when ``hop_enable`` is set, the slot is claimed, the value is canonical, the slot owes no
hop data, its hop-buffer entry is not live, no candidate of the same slot is in R1 or R2, and the slot is not being
issued again. The candidate joins a chain when its slot consumed a live hop, that is,
when its map entry is valid and hop-buffer entry ``p`` of the mapped producer is live with consumer equal to the
slot. It then joins entry ``p``'s chain. A candidate that joins a chain is dropped in R1, R2 or R3 when a refutation
broadcast of that chain is active in the same cycle, and any candidate is dropped when its slot is issued again. A
joining hop created at the edge that registers its chain's refutation is cancelled by that broadcast.

R3 creates the hop of the lowest pipe with a surviving candidate. A joining hop takes the chain's next tag and is
dropped when the chain is full, which keeps the tags of a chain's live hops within 31 of each other, so "t or later"
is unambiguous modulo 64. A new chain takes the lowest chain with no live entry, even one whose refutation is
broadcast in that cycle, since the broadcast does not cover a hop created in its own cycle. It takes that chain's
next tag, and is dropped when no chain is free. Any hop is dropped when the hop queue is full. The other candidates
of the cycle and every drop at R3 for a full chain, no free chain or a full queue count in HOP_DROPS. On creation,
hop-buffer entry s is written {live, chain, tag} with its flags cleared, the three predicted-address copies are
written at address s, ``owed`` of s is set, the chain's next tag advances and the hop enters the queue.

The queue holds four hops. The request register R4 loads the queue head at an edge where R4 is empty or
``hopreq_ready`` is 1, so a hop created at edge t+3 with an empty queue is on the port from edge t+4. This is the
fixed four-cycle hop path. ``hopreq_ready`` drives only that load enable and the queue's read pointer, because a
registered ready would allow only one request every other cycle. A request in R4 is never withdrawn, so the port
keeps the valid/ready rule. A refutation that covers it lets it go out, and its answer is dropped.

Hop buffer and verify
---------------------

The hop buffer has one entry per producer slot with ``live``, chain, tag, ``data_present``, ``error``, ``verified``
and ``hit_sent``. The consumer of an entry is the producer slot's claim. The predicted address with the hop's size
code, and the hop data, sit in register files, one copy of each per verify port, so that three verifies can read in
one cycle.

Hop data captured at edge h ends the slot's ``owed`` at edge h+1 in every case. When entry ``slot`` is live with the
same tag, the data copies are written at edge h+1 and ``data_present`` is set, or ``error`` is set when
``hopdat_err`` is 1. Otherwise the data is dropped.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Stage
     - Edge
     - Work
   * - V0
     - n
     - Capture of ``agu<k>``.
   * - V1
     - n+1
     - The consumer's map entry gives producer p. Entry p is sampled as it is before edge n+1, and the address copy
       of port k is read at edge n+1. The verify is matchable when the map entry is valid and entry p is live, names
       this consumer and is not yet verified.
   * - V2
     - n+2
     - Address and size compare. The data copy is read for a matchable verify whose entry had data before V1.
   * - V3
     - n+3
     - The ``vfy<k>`` register. The entry's ``verified`` flag is set, and ``hit_sent`` when the answer is a hit.

Every accepted AGU transfer gets exactly one answer at edge n+3. It is a hit when the verify is matchable, the
addresses and the size codes are equal, the entry has data without error, and no refutation broadcast has covered the
entry in the cycles ending at edges n+1, n+2 and n+3. A matchable verify that is not cancelled and finds a different
address or size refutes the hop. A matchable verify with equal address and size but no data yet, or an error, is a
plain miss. It does not refute, and the entry is marked verified. The register files return the old word on a read at
the edge that writes it, so a verify sees a new predicted address or new hop data only from the cycle after the
write, with no forwarding.

Chains, cancel and replay
-------------------------

A refutation names a chain and a tag. There are two sources, three of each a cycle. A verify refutes at its V3 edge,
and an issue at I0 (edge x) of a slot whose entry is live and not verified ends the entry at edge x+1 and refutes it
at the same edge. Refutations are registered in C0. In the next cycle (C1) each is broadcast as {valid, chain, tag} to
every hop-buffer entry, V1 to V3 of every verify port, R1 to R3, the hop queue and R4, and the effects land at the end
of that cycle. An entry, queue entry or request is covered by a broadcast (c, t) when it belongs to chain c and
``(tag - t) mod 64`` is below 32, that is, when its tag is t or later.

* A covered hop-buffer entry stops being live at the end of C1. When it had already sent a hit, its consumer is
  marked for replay.
* A covered verify in V1 to V3 answers a miss and does not refute.
* A joining candidate of the chain in R1 to R3 is dropped.
* A covered queue entry is marked cancelled and is discarded when it reaches the head, without loading R4. The
  discard ends its slot's ``owed``. A covered request in R4 stays until it is taken, and its slot owes the data until
  the answer arrives.

Replays are kept in a pending vector of 128 bits, one per producer entry. Each consumer claims exactly one producer,
so this is also one bit per consumer, and two marks of one consumer merge. The vector is split into four quarters of
32 entries (0 to 31, 32 to 63, 64 to 95 and 96 to 127). At each edge the lowest pending bit of each quarter moves
into the 32-entry replay queue, lower quarters first, as far as the queue has room, and the consumer slot is read
from the entry at that point. The room is the number of free entries before the edge plus the entry of the slot that
the queue sends at the same edge, so the queue can fill all 32 entries. A bit that finds no room stays pending and
moves at a later edge, so no replay is lost when more consumers are marked than entries are free. A slot whose bit
is pending takes no claim, so its claim still names the marked consumer when its bit moves. The queue sends one slot
a cycle on ``rpl_valid`` and ``rpl_slot``, in the order in which the slots entered it, and REPLAYS counts them.

Until the queue is full, the pending vector empties up to four times as fast as the port sends. The port still sends
one replay a cycle, so ``rpl_busy`` lasts as long as before, but each producer entry is released as soon as its mark
has entered the queue, and from then on the slot can be claimed again. For example, a refutation that marks 40
consumers, ten in each quarter, moves four marks at each of the next ten edges while the queue sends one, so the
pending vector is empty ten edges after the marks and the queue then holds 31 slots. A longer burst fills all 32
entries, and the queue then takes one mark an edge for the one it sends. With one mark an edge, as in release 1.0, the
last of those producer entries would wait 40 edges, and the queue would never hold more than one slot. A quarter that
holds all the marks drains one a cycle, as before. A slot that enters at edge e is on ``rpl_valid`` from edge e+1 when
the queue held at most one slot before e.

The order on ``rpl_slot`` follows the order of entry. Marks that enter at one edge go out lowest quarter first, and
marks that are still pending go out after every slot already in the queue, even when their producer entry is lower.
The testbench's reference model keeps the queue and checks every ``rpl_slot`` and the occupancy after every edge, and
the testbench prints the peak occupancy and the cycles from the marks to an empty pending vector.

``rpl_busy`` is a register. It is set at the edge where a refutation is registered in C0, which for a verify is the
edge of the refuting miss itself. It stays set while a replay mark is pending or the replay queue holds or is
sending a slot, whatever the queue's occupancy, and falls at the edge after the one that sends the last replay. When
nothing needs a replay it is high for one cycle, because the cancel is complete at the next edge. For example, a
miss at edge E whose chain has one later hop that already sent a hit gives ``rpl_busy`` from edge E, the cancel and
the mark at E+1, the slot in the replay queue at E+2, ``rpl_valid`` at E+3 and ``rpl_busy`` low at E+4.

Cycle timing summary
--------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Event
     - Result
   * - Issue captured at n
     - Bank read at n+1, candidate at n+2, claim taken at n+3
   * - L1D return captured at t, uncontended
     - Hop created at t+3, ``hopreq_valid`` from t+4
   * - Hop data captured at h
     - Data in the entry at h+1, usable by a verify captured at h+1 or later
   * - AGU captured at n
     - ``vfy<k>`` at n+3, and ``rpl_busy`` at n+3 for a refuting miss
   * - Refutation registered at E
     - Every covered entry and stage cancelled at E+1
   * - Issue of a live, unverified producer at x
     - Entry ended and refutation registered at x+1, cancel at x+2
   * - Retire captured at m
     - Update in the write-back buffer at m+3

Registers
---------

The register port reaches the control, status and counter registers through a four-phase handshake. The request is
synchronized into ``clk``, and the acknowledge is synchronized back into ``rp_clk``. The map and the protocol are in
the interface specification. The core reset does not reset the request synchronizer or the core acknowledge. The
acknowledge falls only when the synchronized request falls, and no access is made while the core reset is active,
so a core reset neither repeats an access nor cuts one short, and the read data hold register loads only once for
each request. Units report their events to the counters as small counts each cycle, and the register
block registers those counts once before adding them, so a counter lags its events by about two cycles.

Resets and modes
================

Each clock domain has its own active-low reset port. The raw reset feeds only a two-flop synchronizer
(``lap_reset_sync``), and every flop but the register port's request synchronizer and core acknowledge (see
Registers) uses the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous reset. If
``rst_n`` is first sampled low at edge e, the block still captures inputs at edge e+1 and every flop takes its reset
value at edge e+2. If it is first sampled high at edge f, flops are still reset at edge f+1 and the first input
accepted is sampled at edge f+2. ``rp_rst_n`` works the same way in ``rp_clk``.

While the core reset is active, every ``clk`` output is 0 and every capture register's valid is 0, so no port accepts
a transfer. A core reset clears the slot state, the hop buffer, the queue, the pending vector and the replay queue.
The replays that were pending are lost, which the core contract allows because the core discards every load that used
hop data when ``rst_n`` is asserted.

After the core reset ends, the table is cleared in 256 cycles, all eight banks writing zeros to the same row in each
cycle. The sweep writes row 0 at edge f+2 and row 255 at edge f+257. Lookups captured at edges up to f+256 make no
claim and are not counted, and retires in the same span are ignored entirely. Everything else runs normally, and
STATUS.clearing reads 1 until the sweep ends.

The two modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5.0 ns and case analysis holds ``scan_en``
and ``test_mode`` at 1.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 24 20 8 18 30

   * - Use
     - Kit cell
     - Count
     - Size (um)
     - Instances
   * - Correlation bank
     - fakeram_256x64
     - 8
     - 16.72 x 42.00
     - ``u_table.u_bank_0`` to ``u_bank_7``
   * - Predicted address copy
     - fakeregfile_128x64
     - 3
     - 8.36 x 33.60
     - ``u_hop_buffer.u_address_copy0`` to ``2``
   * - Hop data copy
     - fakeregfile_128x64
     - 3
     - 8.36 x 33.60
     - ``u_hop_buffer.u_data_copy0`` to ``2``

Each macro sits behind a wrapper. ``lap_sram_256x64`` is single-ported. The read data of a read at edge n is valid
after edge n and held until the next access, and a write does not read. ``lap_regfile_128x64`` has one read and one
write port, both clocks tied to ``clk`` and the write mask tied high, and a read at edge n returns the word as it was
before edge n even when edge n writes that address. The kit ships no usable simulation model for the register file,
so the project keeps its own behavioural models of both macros, written from their Liberty pins.

Both Liberty views are typical only (0.7 V, 25 C), so every macro arc takes a 10% derate, and any figure that rests on
them is an estimate. All macro pins are on the left edge on M4.

Clocks and clocking
===================

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - ``func``
     - ``shift``
     - Domain
   * - ``clk``
     - 1.25 ns
     - 5.0 ns
     - Everything but the register port front end
   * - ``rp_clk``
     - 10.0 ns
     - 5.0 ns
     - Register port front end, asynchronous to ``clk``

Uncertainty is 38 ps for setup and 8 ps for hold on both clocks in both modes. The crossings are few and all sit in
``u_registers``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Crossing
     - Direction
     - Structure
   * - ``rp_req``
     - into ``clk``
     - Two-flop synchronizer (``lap_sync``)
   * - ``rp_we``, ``rp_addr``, ``rp_wdata``
     - into ``clk``
     - Qualified by the synchronized request. The requester holds them stable from before ``rp_req`` rises until it
       sees ``rp_ack``.
   * - Core acknowledge
     - into ``rp_clk``
     - Two-flop synchronizer, then one more register that drives ``rp_ack``
   * - Read data hold register
     - into ``rp_clk``
     - Qualified. ``rp_rdata`` loads it at the ``rp_clk`` edge where the synchronizer's last stage is 1 and
       ``rp_ack``, the register after it, is 0. The hold register does not change while the acknowledge is high.
   * - ``rst_n``, ``rp_rst_n``
     - into own clock
     - Two-flop reset synchronizer per domain

Scan is full scan with 16 chains. Chains 0 to 14 share the ``clk`` flops equally, and chain 15 holds the ``rp_clk``
flops (the reset and acknowledge synchronizers and ``rp_rdata``), so no chain crosses a clock. Every flop is mapped
to its scan twin, and the chains are stitched in layout. ``scan_out`` is driven 0 in the RTL until then, and
``scan_en`` is read by nothing before stitching.

Clock gates are ASAP7 integrated clock gates (``ICGx2_ASAP7_75t_R``) behind ``lap_clock_gate``, with ``test_mode`` on
the test enable. They gate wide register groups that share one enable: capture and pipeline registers of wide
payloads (gated by their valid), the per-slot claim payload, the per-entry chain, tag and consumer, the hop queue
entries, the training window and the write-back buffer words. A gated group still resets, because reset forces its
enable on.

The clock tree uses RVT and LVT buffers and inverters only. The macro clock pins are fed ahead of the register leaves
by a planned 40 ps. Their data inputs need 50 ps of hold, 55 ps with the derate, and there are about 1,070 such pins
(8 banks with 74 inputs and 6 register files with 80, the write masks being tied). At the fast corner a scan flop's
clock-to-output is about 35 ps, so a direct flop-to-macro path falls some 30 ps short of hold with the 8 ps
uncertainty. An early macro clock covers that for all pins at once, where delay cells would be needed on every pin.
The early clock costs the same 40 ps on the paths into the macros and gives it back on the read paths out of them.
The skew is set from the placed design, and the figure above is the plan's.

Floorplan
=========

The die is fixed at 193.158 x 231.930 um, which is 3,577 sites by 859 rows and 44,799 um\ :sup:`2`, against the
locked goal of at most 44,850 um\ :sup:`2`. The floorplan takes this outline as given, and the floorplan check holds
every layout to it. The core is set in by 1.08 um (four rows) on every side.

Size
----

The block holds about 94,400 standard cells. Synthesis gives 94,416 cells with 11,759 flops, both on the frozen RTL
and in run signoff-2 (run margins-2 counted the 14 macros as well and gave 94,430). The first plan was 48,000 cells,
namely about 9,000 flops at about 0.36 um\ :sup:`2` each as scan flops and 39,000 other cells at about
0.11 um\ :sup:`2`. That is 0.155 um\ :sup:`2` a cell and 7,440 um\ :sup:`2` in all.

The block came out about twice that for two reasons. The RTL holds about 30% more flops than the plan counted,
mostly slot state, hop-buffer entry state and the trainer's training window and write-back buffer. The logic around
them grew more than the flops did, to seven cells a flop where the plan allowed about four. The 128-entry slot state
is read by the three return pipes and written by claims and issues, and every hop-buffer entry compares its chain
and tag with each of the six refutations of a cycle (three from verify, three from issue). With scan flops the
netlist averages 0.145 um\ :sup:`2` a cell, a little under the plan's figure.

The cells split over the units as below (``scripts/unit_split.py`` on the frozen netlist, written to
``runs/synth-units.txt``). A flat netlist keeps a unit's name only on its flops and clock gates, so every other cell
is counted with the unit whose named cells its fan-out reaches. Logic whose fan-out reaches more than one unit is
shown as shared. The first synthesis record split a netlist with the units kept as modules, so its figures do not
compare cell for cell.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flops
     - Area with scan flops (um\ :sup:`2`)
   * - Hop generator (``u_hop_generator``)
     - 26,816
     - 5,205
     - 4,498.0
   * - Hop buffer (``u_hop_buffer``)
     - 13,868
     - 2,805
     - 2,260.4
   * - Chain control (``u_chain_control``)
     - 8,677
     - 555
     - 1,077.3
   * - Trainer (``u_trainer``)
     - 8,232
     - 2,263
     - 1,490.6
   * - Correlation table (``u_table``)
     - 7,733
     - 413
     - 1,078.9
   * - Registers (``u_registers``)
     - 2,115
     - 516
     - 343.8
   * - Shared by two or more units
     - 26,643
     - 2
     - 2,881.1
   * - Feeding output ports only
     - 332
     - 0
     - 15.0
   * - Total
     - 94,416
     - 11,759
     - 13,645.2

Most of the shared logic sits between the trainer and the table (9,447 cells), between the hop buffer and chain
control (6,718), and among the hop generator, hop buffer and chain control (7,624, of which 2,787 also feed the
registers). The two shared flops are the core reset synchronizer.

Outline
-------

The outline was derived at RTL freeze from the frozen netlist, with every flop counted as its scan twin.
Utilization is standard-cell area plus macro area over the core area outside the keep-out. It was to start at 53%,
with the die 1.2 times as tall as wide and the keep-out 0.4 of its width by 0.25 of its height in the north-west
corner. The smallest die on whole sites and rows that meets these is the following.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Item (at freeze)
     - Value
   * - Standard cells, 94,416 with the flops as scan twins
     - 13,645.2 um\ :sup:`2`
   * - Macros, 8 x 702.2 plus 6 x 280.9 um\ :sup:`2`
     - 7,303.3 um\ :sup:`2`
   * - Die, 3,577 sites of 0.054 um by 859 rows of 0.27 um
     - 193.158 x 231.930 um, height over width 1.201
   * - Core, 1.08 um in from each edge
     - 190.998 x 229.770 um, 43,885.6 um\ :sup:`2`
   * - Keep-out, 0.4 of the width by 0.25 of the height
     - 77.274 x 58.050 um, 10.01% of the die
   * - Core outside the keep-out
     - 39,544.8 um\ :sup:`2`
   * - Starting utilization
     - (13,645.2 + 7,303.3) / 39,544.8 = 52.97%

The floorplan now takes the die from its settings and no longer sizes it from the netlist. A later netlist changes
the starting utilization, which the floorplan check reports, and leaves the outline as it is.

Keep-out and macros
-------------------

The keep-out in the north-west corner holds the core's thermal and droop monitor. It contains no cells, no signal
wires (M1 to M7 are obstructed over it) and no pins on its edges. The M8 and M9 supply straps run over it, so the
monitor can take its power there.

Macros follow the data flow.

* The eight correlation banks sit in the north-east in two rows of four. In each pair the west bank is mirrored, so
  both face an 8 um channel between them with their pins, and the bank arbitration and read crossbar are placed
  there. The pairs meet back to back, so a row takes 4 x 16.72 + 2 x 8 = 82.9 um. The rows end 10 um short of the
  core's east edge, which leaves a strip for the issue pins and their capture registers, and start about 22 um east
  of the keep-out. The two rows are 42 um tall each with a 4.32 um gap.
* The trainer and its write-back buffer sit in the south-east, next to the retire pins on the lower east edge.
* The six register files sit in the south-west, one pair per verify port, stacked from the south edge with port 0 on
  top and set 8 um in from the west edge for the port registers. In each pair the address copy is mirrored, so both
  copies face an 8 um channel that holds the port's verify logic. The AGU and verify pins of port k sit on the west
  edge beside their pair.
* The hop generator, slot state and chain control sit in the west centre below the keep-out, between the L1D return
  and hop pins and the register files. The 128-entry state and the refutation broadcast stay compact there, which
  keeps the next-cycle cancel short.
* The register block sits in the south centre by its pins.

Logic in the channels is held to half density, so that the macro pins keep room for their wires. The standard cells
are otherwise placed freely. In the routed layout of commit 990f1ed the hop buffer's entry state fills the area
below the keep-out, and most of the hop generator lies south of it, between the register files and the trainer.

Pins and supply
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 50 35

   * - Edge
     - Interfaces, from south to north or west to east
     - Pins
   * - West
     - AGU and verify of ports 2, 1 and 0 beside their pairs, then L1D returns, hop data and hop request up to the
       keep-out
     - 753
   * - East
     - Retire, replay (6 um just below the banks), issue beside the banks
     - 527
   * - South
     - Register port, clocks, resets and scan, in the middle 30% of the edge
     - 113

Pins on the west and east edges are on M4 and M6, those on the south edge on M5, and no pin lies within 2 um of a
corner of the keep-out or the die. The 753 west pins fit the 171 um below the keep-out at about one pin per 0.23 um.
The 360 pins of the returns and hop ports are the densest group, on a 63.5 um stretch between the top register-file
pair and the keep-out, where they use both M4 (0.048 um pitch) and M6 (0.064 um pitch).

Integration has placed release 1.0, so from release 1.2 on the pins do not move. The pin stage copies each signal
pin's layer and box from ``signoff/lap-release-1.0-start.def``, which ``scripts/frozen_start.py`` wrote from
release 1.0's final DEF, and still checks that every pin lies in its interface's stretch. The sign-off's frozen
check holds the pins, their order and the outline to that file.

Signals route on M1 to M7. The supply mesh is on M8 and M9, VDD and VSS straps 1.6 um wide at a pitch of 10.8 um on
M8 and 21.6 um on M9, and the block's supply pins are its M9 straps, so the core's grid lands on them every 21.6 um.
Below the mesh, narrow straps on M5 to M7 and the M1 and M2 rails carry the supply to the cells, and the M5 straps
cross the banks' M4 supply pins. The register files draw about three times the banks' current per area, so each has
its own M5 straps every 2.16 um and M6 straps every 5.4 um, which run from its pins to the core's M7. At the slow
corner the static drop on each rail must stay within 3% of 0.63 V, which is 18.9 mV. The macros alone draw 50 mW (4
mW per bank and 3 mW per register file), about 79 mA, and the standard-cell share comes from the activity of the
workload run.

Budgets and margins
===================

All figures here are plan figures at SS, with the 5% derate on the launch path. Flop figures are those of an RVT scan
flop (``SDFHx1``) at a moderate slew and load, about 100 ps clock-to-output and 40 ps setup.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - Period less setup uncertainty
     - 1,250 - 38 = 1,212 ps
   * - Path delay that fits after the 5% derate
     - 1,212 / 1.05 = 1,154 ps
   * - Logic and wire between two flops
     - (1,212 - 40) / 1.05 - 100 = about 1,016 ps
   * - Macro clock to output, 218 ps plus 10%
     - 240 ps
   * - Macro setup and hold, 50 ps plus 10%
     - 55 ps each
   * - Bank or register file read to a flop
     - (1,212 - 240 - 40) / 1.05 = about 888 ps, plus the 40 ps early clock
   * - Flop to a macro input
     - (1,212 - 55 - 40) / 1.05 - 100 = about 964 ps

The hop path is fixed at four cycles from the return's capture to the request register, so no stage may be added
there. Each of its stages has one job that fits the flop-to-flop figure with room: R1 is a 128-way read of slot state
and entry state, R2 a 48-bit add, R3 a priority pick, the chain-full check over 128 entries and the queue write. The
refutation broadcast in C1 fans out to 128 entries and every stage, which is why chain control and the hop buffer's
entry state sit together in the west centre.

Port budgets are counted from the mean clock arrival at the port registers, so only a port register's skew against
that mean takes from them. Every input except ``hopreq_ready`` goes straight into a capture register, and every output
comes straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Port group
     - Budget
     - Left inside the block
   * - ``ldret<k>``, ``hopdat``
     - 450 ps in
     - (1,212 - 450 - 40) / 1.05 = about 688 ps of wire to the capture register
   * - ``hopreq_ready``
     - 450 ps in
     - About 688 ps for the wire and the fanout to the R4 load enable and the queue read pointer
   * - ``agu<k>``
     - 500 ps in
     - About 640 ps
   * - ``iss<k>``
     - 600 ps in
     - About 545 ps
   * - ``rtr<k>``
     - 650 ps in
     - About 497 ps
   * - ``hopreq``
     - 500 ps out
     - (1,212 - 500) / 1.05 - 100 = about 578 ps of wire after the register
   * - ``vfy<k>``
     - 625 ps out
     - About 459 ps
   * - ``rpl``
     - 680 ps out
     - About 407 ps, enough for the run from chain control in the west centre to the east edge
   * - Register port
     - 4 ns in and out
     - More than 5 ns in ``rp_clk``. Every path between the two clocks is bounded to 1,250 ps with no hold check.

Throughput is three lookups, one hop and two trained retires a cycle, sustained. The workload run of the testbench
measures it as lookups, hops and trains per thousand cycles from the block's own counters.

Stage margins
-------------

Every stage before routing decides on its own estimate of the timing, and routing then takes slack from some
endpoints and gives it back to others. The stage margin table (``flow/settings/stage_margins.tsv``) holds, for
each of three stages, the least worst setup slack that the stage may show, and the flow stops at the first stage
that shows less. The gate reads the worst setup slack on the timing that the stage decided on.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Stage
     - Timing the stage decides on, which the gate reads
     - The flow stops
   * - ``synth``
     - the synthesis estimate of the layout, with wires at the kit's values, a clock tree and port buffers,
       taken at the full period
     - after synthesis, before the floorplan
   * - ``place``
     - after setup repair on the placement, with wires on a global route priced by the fitted layer table and
       its crowding factors, and ideal clocks
     - after ``7_repair``, before the clock tree
   * - ``cts``
     - after repair on the tree, with wires on a new global route priced the same way, and propagated clocks
     - after ``8_cts``, before routing

Synthesis aims at 95% of the period, and its gate reads the estimate at the full period. With the aim the
netlist needs less repair in layout, which at the full period swapped in low-threshold cells. In run estimates-1
the aim cost 180 cells and 0.5% of cell area, and the routed block had 3,964 SLVT cells where it had 7,539, and
8% less leakage. Its sign-off setup slack went from +88.8 to +64.2 ps.

For the placement and tree stages of a full run we take the 1,000 endpoints with the least setup slack at the
slow corner, and for each of them its loss, which is its slack at the stage minus its slack in the sign-off
timing of the routed block. A stage passes when its worst setup slack W is at least its margin M.

- After the tree, M is the largest loss among these endpoints over all runs, rounded up to 0.1 ps. Take one of
  the 1,000 with stage slack s and loss l. Its routed slack is s - l, and s is at least W while l is at most M,
  so a tree that passes (W >= M) leaves it with a routed slack of at least zero, as long as routing takes no
  more than it took in the measured runs. Endpoints outside the 1,000 are not covered. In runs m3-a to m3-c they
  had 100.9 to 110.2 ps or more at the tree, the largest loss among them was 117.5 ps, at an endpoint with 393.9 ps
  at the tree, and the least routed slack of each block was +64.2 ps or more.
- After placement, M is likewise the largest loss among the stage's 1,000 worst endpoints over all runs, so a
  placement that passes its gate routes every one of them to a slack of at least zero, as far as the measured
  losses repeat. The endpoints that lose most lose their slack to the clock tree, which placement times as ideal.
- After synthesis, M is the estimate's worst slack minus the least routed slack of the whole block, the largest
  over all runs. The estimate names only its latest paths, not the slack of each endpoint, so the loss cannot be
  taken endpoint by endpoint. The least routed slack of the block is at most that of any 1,000 endpoints, so this
  M is at least the drop from W to the worst routed slack among the stage's own worst endpoints, and a synthesis
  whose W is at least M leaves them with a routed slack of at least zero as long as the drop repeats.

A mean does not cover, because the endpoints that lose most lose several times the mean.

The table in use comes from runs m5-a, m5-b and m5-c (run record *Stage margin table of release 1.3*), three
layouts of release 1.3's netlist that differ in the seed of global placement, with repair aiming for the margins
of the table before it (runs m4-a to m4-c):

.. list-table::
   :header-rows: 1
   :widths: 14 14 30 42

   * - Stage
     - Margin (ps)
     - Statistic
     - Set by
   * - ``synth``
     - -1.7
     - worst slack drop
     - m5-a, estimate +68.1 ps, routed block +69.9 ps
   * - ``place``
     - +59.9
     - worst loss
     - m5-a, write data of bank 1
   * - ``cts``
     - +38.9
     - worst loss
     - m5-b, a trainer hit register

The table needs at least three full runs. For each, ``make margins-run MARGINS_RUN=NAME`` builds the layout,
runs the sign-off slack check on it, and writes the endpoint slacks of the three stages and of the routed block,
the routed ones taken from the sign-off timing tables of the functional mode. ``make margins-table`` takes the
losses of all runs. It refuses fewer than three runs, a run given twice and any dump that is missing, cut short,
of another stage, not finite or short of 1,000 timed endpoints. Each row gives the margin, the statistic, the
number of endpoints, the runs by name, and the run and endpoint that set the margin. A table from fewer runs can
only be written as provisional, and the gates name it so whenever they read it.

Repair on the placement and repair after the tree aim for their stage's margin and 2 ps more
(``flow/stage_margin.tcl``), so that a stage whose repair can reach its margin passes its gate. The 2 ps cover the
new global route that each stage times on after repair, which times up to 1 ps apart from the routes of the
repair session. Without a table both aim for zero slack.

Until the table exists the gates are off. Each then prints its stage's worst setup slack and says that it was
not compared. Once the table is in place they are on, and ``STAGE_GATES=off`` turns them off for the runs that
measure a new one. ``make gate-bad`` must see synthesis stopped on a copy of the table whose synthesis margin
is raised to 1,250 ps, and ``make margins-table-bad`` must see two runs refused.

The routed slack is the sign-off timing of ``12_final``, the routed block before the power recovery, which spends
the slack that the margins leave. Until release 1.1 the flow timed its routed block on the router's own extraction,
which read the worst setup slack 13 to 46 ps lower than sign-off on three layouts (run estimates-1). It now extracts
with OpenRCX as sign-off does (run extract-1), and on release 1.2's routed block its worst setup slack was 0.1 ps
from sign-off's (run corr-1), but the table keeps the timing of record. The layout timer's own views of the
synthesis netlist serve the synthesis row no better than the estimate. Without wires it reads +4.1 ps at the worst
endpoint of the final netlist and 52 ps more than the routed block at the median of its 1,000 worst endpoints (run
m3-a), and with the estimate's load of 0.192 fF a sink it reads -109 ps, because it sees none of the repair that
layout does. ``make margins`` still writes that dump without wires and its loss table, for reference.

The wire estimates of the place and cts rows are made on a global route of the stage's own cells, which prices
each layer with the fitted table and its crowding factors, and each database keeps the routes that its stage
timed. Priced on the placement alone, every signal wire took the table's mean resistance with the vias included
(0.0439 kilohm/um), so long nets on M4 to M7 counted at two to nearly four times their resistance (run
estimates-1).

Power recovery on the routed block
----------------------------------

Repair before routing aims for the stage margins, which cover the slack that routing may take. The routed block
keeps most of that slack, and the cells that bought it leak. After the ECO round the flow gives it back in one
stage on the routed database (``flow/recover.tcl``, databases ``13_recover`` and ``14_final``), timed on the same
OpenRCX parasitics that sign-off extracts.

The stage reads ``12_final`` and its SPEF with the functional SDC, with ``scan_en`` and ``test_mode`` left free as
in every repair of the flow, so that shift paths are timed too. It then works in this order:

1. Threshold rounds. In each round every candidate cell whose output keeps the guard band and the round's step of
   setup slack at SS goes to the next higher threshold (SLVT to LVT, LVT to RVT). The round then takes its own
   swaps back on every path that ends under the guard band. The steps fall from 240 to 15 ps, so a cell far from
   the critical paths climbs from SLVT to RVT over two rounds. A swap keeps the footprint and pin shapes of the
   cell, so its nets keep their routes.
2. One round of sizing down at a step of 100 ps, to the next smaller drive of the same function and threshold,
   taken back in the same way. A resized cell's nets lose their routes and are priced on global-route estimates
   until step 5, so the round is kept to cells with much slack.
3. Setup repair back to the guard band, if the estimates of step 2 took any path under it.
4. Design repair for the slew, capacitance and fanout limits with 10% of each slew limit in hand, because it
   prices the resized cells' nets on estimates, then hold repair at FF with the RVT delay cells,
   which leak least of the fractional-drive cells that hold fixing may insert. The stage stops if a limit is
   broken, setup misses or hold is under the margin of the ECO round.
5. Incremental routing. Unchanged and swapped cells are locked, new and resized cells are legalized, and only
   nets whose pins changed in place or shape lose their wires. Detailed routing must end without markers, antenna
   violations are repaired, and fillers and supply connections go back.

The candidates leave out the drivers of clock nets (buffers, inverters and clock gates of the tree), whose masters
and places are compared after the stage, the cells on port nets, which the port budgets rely on, the buffers of
the ``scan_en`` and ``test_mode`` trees, which have no input delay and so show no slack, the delay cells of hold
repair and the macros. Buffers are sized but not removed. The cell lists of the technology set-up stay in force,
routing stays on M1 to M7, and the stage stops if a fractional-drive cell outside the hold cells appears or if
the leakage at SS ends higher than it began. It prints the cells that changed threshold by pair, the cells
resized and added, the nets routed again, and the worst slacks, leakage and SLVT count after each step.

The guard band is 10 ps of setup slack at SS. On release 1.2's routed block before the recovery the flow rated no
endpoint among the 20,000 worst more than 4.8 ps better than sign-off did (run corr-1), and the band is twice
that, rounded up. The finish of ``14_final`` extracts and times the result and stops on any setup miss at SS, hold
miss at FF or pin over a slew, capacitance or fanout limit, and the recovery is judged by the sign-off figures of
that database.

Measured
========

Each figure below names the run that gave it. Release 1.0 is the whole sign-off of commit 5aaa653 from a fresh
clone, which ended in SIGNOFF PASS (run record *Release 1.0*, run signoff-5), with synthesis at 95% of the period,
which adds 180 cells to the netlist of the freeze. The derivation above keeps the freeze figures. Release 1.3,
the block to integrate, ended in SIGNOFF PASS in run signoff-11 (run record *Release 1.3*), and the README sets its
figures against the targets.

.. list-table::
   :header-rows: 1
   :widths: 30 22 26 22

   * - Item
     - Target
     - Measured
     - Run
   * - Standard cells at synthesis
     - about 94,400
     - 94,596, 11,759 of them flops
     - release 1.0, synthesis
   * - Cell area with scan flops
     - 13,645 um\ :sup:`2` at freeze
     - 13,698.4 um\ :sup:`2`, 0.145 um\ :sup:`2` a cell
     - release 1.0, synthesis
   * - Training window depth
     - 8 to 24
     - 8
     - set after synth-1, used from place-1 on
   * - Die
     - at most 44,850 um\ :sup:`2`
     - 193.158 x 231.930 um, 44,799 um\ :sup:`2`
     - release 1.0, floorplan check
   * - Starting utilization outside the keep-out
     - 53%
     - 53.11%
     - release 1.0, floorplan check
   * - Setup WNS, ``clk``, SS
     - 0 ps or better
     - +111.0 ps
     - release 1.0, slack check
   * - Setup WNS, ``rp_clk``, SS
     - 0 ps or better
     - +5,806.6 ps
     - release 1.0 layout, the flow's own timing
   * - Hold WNS
     - 0 ps or better
     - +8.1 ps at FF
     - release 1.0, slack check
   * - SLVT share of instances
     - at most 35%
     - 6.6% placed, 8.9% routed
     - release 1.0, placed netlist and final database
   * - Static drop per rail, SS
     - at most 18.9 mV
     - 13.8 mV on VDD, 13.7 mV on VSS
     - release 1.0, ir check
   * - Lookups, hops and trains per thousand cycles
     - at least 3,000, 1,000 and 2,000
     - 3,000, 1,000 and 2,000
     - release 1.0, goals check
   * - Power at the workload's activity, SS
     - none stated (an estimate)
     - 110.5 mW, 94.9 mW of it in the macros
     - release 1.0, power check
   * - Stage margins, worst setup slack at each gate
     - at least +7.3, +44.1 and +19.9 ps
     - +71.5, +87.9 and +71.6 ps
     - release 1.0, stage gates

The early clock of the macros (about 40 ps in the plan) has not been measured, because no run reports the macros'
clock arrival against that of the register leaves. Figures of paths through the macros are estimates, since they
rest on the macros' typical-only timing views.

Release 1.1, the functional ECO on release 1.0's routed database, has +35.8 ps of setup at SS and +9.6 ps of hold
at FF, 96,849 cells at synthesis and 111.5 mW on the workload (run signoff-6). The run record *Release 1.1* sets its
figures beside release 1.0's.
