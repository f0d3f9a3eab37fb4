=====================
Babbitt-LAP interface
=====================

``lap`` meets the core on three edges. The west edge faces the L1D and the AGUs (returns, hop requests and data,
verify), the east edge faces issue and retire (issue, retire, replay), and the south edge carries the register port,
clocks, resets and scan. Every port but the register port and scan is in the ``clk`` domain.

The rules below hold for every port, so the tables do not repeat them.

* Edges are rising edges of ``clk``. An input sampled at edge n is held in its capture register from edge n, and
  only ``hopreq_ready`` is used without a capture register.
* Every output comes straight from a register. A payload output is 0 whenever its valid is 0 (``hopreq_addr``,
  ``hopreq_size``, ``hopreq_id``, ``vfy<k>_slot``, ``vfy<k>_hit``, ``vfy<k>_data``, ``rpl_slot``).
* While the core reset is active every ``clk`` output is 0 and every input valid is ignored.
* Where two pipes of one interface compete, the lower pipe number wins.

Ports
=====

Issue, east, inputs, ``clk``, k = 0 to 2:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``iss<k>_valid``
     - 1
     - in
     - A load is issued on pipe k
   * - ``iss<k>_slot``
     - 7
     - in
     - Its load-queue slot
   * - ``iss<k>_pc``
     - 48
     - in
     - Its PC
   * - ``iss<k>_src_valid``
     - 1
     - in
     - Its base register was produced by a load that is still in the queue
   * - ``iss<k>_src_slot``
     - 7
     - in
     - The slot of that producer

Retire, east, inputs, ``clk``, k = 0 and 1 (``rtr0`` is the older load of the pair):

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``rtr<k>_valid``
     - 1
     - in
     - A load retires on pipe k
   * - ``rtr<k>_pc``
     - 48
     - in
     - Its PC
   * - ``rtr<k>_addr``
     - 48
     - in
     - Its address
   * - ``rtr<k>_size``
     - 2
     - in
     - Its access size code, kept in the link and sent back on ``hopreq_size``
   * - ``rtr<k>_data``
     - 64
     - in
     - The value it loaded

Replay, east, outputs, ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``rpl_valid``
     - 1
     - out
     - A consumer must be replayed
   * - ``rpl_slot``
     - 7
     - out
     - Its slot
   * - ``rpl_busy``
     - 1
     - out
     - A refutation or its replays are in progress. No load may retire while it is 1.

L1D returns, west, inputs, ``clk``, k = 0 to 2:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``ldret<k>_valid``
     - 1
     - in
     - A load's data returns on pipe k
   * - ``ldret<k>_slot``
     - 7
     - in
     - The load's slot
   * - ``ldret<k>_data``
     - 64
     - in
     - The loaded value

Hop request and hop data, west, ``clk``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``hopreq_valid``
     - 1
     - out
     - A hop request is offered
   * - ``hopreq_addr``
     - 48
     - out
     - Predicted consumer address
   * - ``hopreq_size``
     - 2
     - out
     - Size code of the link
   * - ``hopreq_id``
     - 13
     - out
     - Hop id, ``{tag[5:0], producer slot[6:0]}``
   * - ``hopreq_ready``
     - 1
     - in
     - The L1D takes the offered request at this edge
   * - ``hopdat_valid``
     - 1
     - in
     - Answer to an accepted hop request
   * - ``hopdat_id``
     - 13
     - in
     - The id of that request
   * - ``hopdat_err``
     - 1
     - in
     - The access failed and ``hopdat_data`` has no meaning
   * - ``hopdat_data``
     - 64
     - in
     - The value at the predicted address

AGU and verify, west, ``clk``, k = 0 to 2:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``agu<k>_valid``
     - 1
     - in
     - A load's address is known on pipe k
   * - ``agu<k>_slot``
     - 7
     - in
     - The load's slot
   * - ``agu<k>_addr``
     - 48
     - in
     - Its address
   * - ``agu<k>_size``
     - 2
     - in
     - Its access size code, as on ``rtr<k>_size``
   * - ``vfy<k>_valid``
     - 1
     - out
     - Answer to the AGU transfer of pipe k three cycles earlier
   * - ``vfy<k>_slot``
     - 7
     - out
     - The load's slot
   * - ``vfy<k>_hit``
     - 1
     - out
     - The prediction was right and ``vfy<k>_data`` is the load's value
   * - ``vfy<k>_data``
     - 64
     - out
     - Hop data on a hit, else 0

Register port, south, ``rp_clk``:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``rp_req``
     - 1
     - in
     - Access request, four-phase
   * - ``rp_we``
     - 1
     - in
     - 1 for a write, 0 for a read
   * - ``rp_addr``
     - 8
     - in
     - Word address
   * - ``rp_wdata``
     - 32
     - in
     - Write data
   * - ``rp_ack``
     - 1
     - out
     - Acknowledge, four-phase
   * - ``rp_rdata``
     - 32
     - out
     - Read data, valid while ``rp_ack`` is 1 after a read

Clocks, resets and scan, south:

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - Core clock, 1.25 ns in ``func`` and 5.0 ns in ``shift``
   * - ``rst_n``
     - 1
     - in
     - Core reset, active low, asynchronous to ``clk``
   * - ``rp_clk``
     - 1
     - in
     - Register port clock, 10.0 ns in ``func`` and 5.0 ns in ``shift``, asynchronous to ``clk``
   * - ``rp_rst_n``
     - 1
     - in
     - Register port reset, active low, asynchronous to ``rp_clk``
   * - ``scan_en``
     - 1
     - in
     - Scan shift enable. 0 in ``func``.
   * - ``test_mode``
     - 1
     - in
     - Forces every clock gate open. 0 in ``func``.
   * - ``scan_in``
     - 16
     - in
     - Chain inputs. Chain 15 is clocked by ``rp_clk``, the others by ``clk``.
   * - ``scan_out``
     - 16
     - out
     - Chain outputs, same clocks

Timing at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 22 10 30 38

   * - Interface
     - Budget
     - Sampled
     - Answer
   * - ``iss<k>``
     - 600 ps in
     - Edge n
     - None on a port. A claim is taken at edge n+3.
   * - ``ldret<k>``
     - 450 ps in
     - Edge t
     - ``hopreq_valid`` from edge t+4 at the earliest
   * - ``hopreq``
     - 500 ps out
     - Taken at an edge where ``hopreq_valid`` and ``hopreq_ready`` are both 1
     - The next request can be offered from that same edge
   * - ``hopreq_ready``
     - 450 ps in
     - The edge of the transfer it accepts
     -
   * - ``hopdat``
     - 450 ps in
     - Edge h
     - The data can serve an AGU transfer sampled at edge h+1 or later
   * - ``agu<k>``
     - 500 ps in
     - Edge n
     - ``vfy<k>`` at edge n+3, exactly one answer for every transfer
   * - ``rtr<k>``
     - 650 ps in
     - Edge m
     - An update to a word present in the write-back buffer serves lookups sampled at edge m+2 or later
   * - ``vfy<k>``
     - 625 ps out
     - Edge n+3
     -
   * - ``rpl``
     - 680 ps out
     - One slot per cycle
     - ``rpl_busy`` from the edge of the refuting miss
   * - Register port
     - 4 ns in and out
     - ``rp_clk`` and ``clk`` edges, see below
     -

Budgets are counted from the mean clock arrival at the block's port registers. Each input is driven by a mid-size
buffer of the neighbouring block (``BUFx4_ASAP7_75t_R``), because the neighbour's register sits near its own edge
and is buffered once across the channel between the blocks. Each output drives 4 fF, the input pin of such a buffer
(0.5 fF) and about 20 um of channel wire (3.5 fF). The scan ports have 40% of the shift period on each side of the
chain, and the raw resets are bounded to 1,250 ps into their synchronizers.

Normal operation
================

Issue
-----

Every issued load looks its PC up in the correlation table. A load with ``iss<k>_src_valid`` set and a confident link
claims the hop of the load in ``iss<k>_src_slot``. The claim is taken at edge n+3 for an issue sampled at edge n. A
return of the producer sampled at edge n+3 or later then makes a hop, and a return sampled at n+2 or earlier means
the claim is refused. The core sees no answer on the issue port. The effect of a claim is the hop request and the
later verify answer.

An issue of slot s at edge x also tells the block that the previous load in s has left the queue. Slot state and
consumer map of s are cleared at edge x+1, except that s still owes the data of a hop request already sent. The
hop-buffer entry of s ends at edge x+1, and the end refutes its hop when the consumer has not verified.

L1D return and hop request
--------------------------

A return sampled at edge t of a claimed slot with a canonical value (``data[63:48]`` equal to ``data[47]``) makes a
hop when ``hop_enable`` is set, the slot owes no hop data and its entry is not live.
The hop is created at edge t+3. With an empty queue and R4 empty or taken at edge t+4, ``hopreq_valid`` is 1 from edge
t+4 with ``hopreq_addr = data[47:0] + sign_extend(offset)`` modulo 2\ :sup:`48`.

The request port is valid/ready. A request is taken at an edge where ``hopreq_valid`` and ``hopreq_ready`` are both
1, and the next request, if any, is offered from that same edge, so one request a cycle is possible. A request that
is not taken stays on the port with its payload unchanged until it is taken, even when a refutation has cancelled its
hop. The L1D answers only requests it took. ``hopreq_ready`` while ``hopreq_valid`` is 0 has no effect.

Hop data
--------

The L1D answers every request it took with exactly one ``hopdat`` transfer, in any order and after any delay. The id
is the request's id. Data sampled at edge h for a hop that is still live with that tag is stored at edge h+1, with
``hopdat_err`` marking it failed. Data for any other id is dropped. In every case the slot owes nothing from edge
h+1, so a return sampled at edge h+1 or later can make its next hop.

Hop data is a copy of memory taken when the L1D answered the request, and the block sees no stores or snoops. The
core therefore checks each hop address from the request until its consumer retires, against every older store that
writes it and every invalidation of its line, as it does for a load that has executed. On a match it ignores a hit for
that consumer and uses the consumer's own access, or replays the consumer. The block's verify still hits on such a
hop and returns the old word.

Verify
------

Every AGU transfer sampled at edge n is answered on ``vfy<k>`` at edge n+3 with the same slot. The answer is a hit,
with the hop data, when the slot's consumer map names a producer whose hop is live, names this consumer and has not
been verified, the AGU address and size code equal the predicted address and the hop's size code, the hop data was
stored without error at edge n or earlier (sampled at edge n-1 or earlier), and no refutation has cancelled the hop
by edge n+3. Any other answer is a miss.

A miss refutes the hop when the hop is live for this consumer and not yet verified, is not cancelled, and the
addresses or the size codes differ. ``rpl_busy`` is then 1 from the same edge n+3. A miss with equal addresses and
sizes but no data, or failed data, is a plain miss and refutes nothing. For example, an 8-byte load whose PC aliases
a link trained by a 4-byte load at the same address misses and refutes, because the hop fetched too few bytes. A
verify that found its hop and was not cancelled marks the hop verified at edge n+3, whatever the answer.

Retire
------

Each valid retire is matched against the training window (the last ``WINDOW_DEPTH`` canonical values retired), and
``rtr1`` is also matched against the value of ``rtr0`` in the same cycle. The youngest value within -4096 to 4095 of
the address trains the link under the retiring load's own PC. Retires are not answered.

Replay
------

Each consumer that received a hit on a hop that is later cancelled is sent once on ``rpl_valid`` and ``rpl_slot``,
at most one a cycle. The marks wait in a pending vector of the 128 producer entries and move into a 32-entry replay
queue, which sends them in the order in which they entered. At each edge the lowest pending producer entry of each
quarter (0 to 31, 32 to 63, 64 to 95, 96 to 127) enters, lower quarters first, as far as the queue has room: its
free entries before the edge and the entry of the slot that it sends at that edge. In release 1.0 one mark entered
an edge, the lowest pending producer entry. ``rpl_busy`` is 1 from the edge where a refutation is registered and
falls at the edge after the one that sends the last of the replays. The rising edge is the refuting miss itself, or
edge x+1 for the end of an unverified hop by an issue sampled at edge x. When nothing needs a replay, ``rpl_busy``
is high for one cycle.

Where requests meet
===================

Each row gives the outcome when two requests meet on one slot, entry, bank, chain or queue. Edges are given for an
issue sampled at edge n, a return at t, hop data at h and a refutation registered at E unless a row says otherwise.

Lookups and claims
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or three lookups of one bank and one row in one cycle
     - They share the read. Each is counted in LOOKUPS and can claim.
   * - Lookups of one bank with different rows in one cycle
     - The lowest port wins the bank. Port 1 reads when its bank differs from port 0's or its row is equal. Port 2 is
       compared with port 0 when they share the bank, else with port 1. Each loser counts in LOOKUPS_LOST and makes no
       claim.
   * - A lookup and a forced trainer operation on one bank
     - The forced operation takes the bank. Every lookup of that bank in that cycle is lost.
   * - A lookup and an ordinary trainer read or write-back on one bank
     - The lookup wins. The trainer waits for a cycle in which the bank is idle.
   * - A lookup of a word held in the write-back buffer
     - The buffer's word is used when it is present in the cycle after the bank read, the bank's otherwise, even
       when a fetch of that word is outstanding.
   * - A lookup during the clear sweep
     - No read, no claim, not counted.
   * - A lookup whose producer slot is issued by a higher-numbered port in the same cycle
     - No claim. The younger load has taken the slot, so the producer it named has left the queue.
   * - A lookup whose producer slot is issued by a lower-numbered port in the same cycle
     - The older load is the producer itself, issued together with its consumer. The claim goes ahead as usual.
   * - Producer slot or consumer slot issued again at edge n+1 or n+2
     - The claim is dropped and not counted.
   * - Two claims for one producer in one cycle
     - The claim from the lowest issue port is taken or refused on its own merits. The others are refused.
   * - A claim for a producer that is already claimed
     - Refused. The first claim holds the hop.
   * - A claim for a producer whose replay bit is pending
     - Refused.
   * - A claim and the producer's return
     - A return sampled at n+2 or earlier refuses the claim. A return sampled at n+3 or later finds the claim and can
       make a hop.
   * - A ``predict_enable`` change and a lookup in flight
     - The claim is made only when ``predict_enable`` is 1 in the cycle before edge n+3.

Training
--------

Each retire's update is written into the table through the write-back buffer, as the specification describes. Where
updates meet on a buffer entry or a bank, the outcome is fixed, because it decides which word a later lookup reads
and the training counters.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Both retires of a group update one word
     - They share one entry and are applied in order, ``rtr0`` first.
   * - An update for a word whose read has not returned
     - It waits as the entry's pending update. A further update of that word is dropped until the word is present,
       and counts in TRAIN_DROPS.
   * - An update that misses the buffer with no free entry
     - Dropped, counted in TRAIN_DROPS and not in TRAINS.
   * - Several buffer entries waiting for one bank in one cycle
     - The bank serves one of them: an aged entry first, then the write-back of the word the bank returned in this
       cycle, then another dirty word, then a waiting fetch. Within each of these the lowest entry goes first.
   * - A waiting entry and an update that misses the buffer, on one bank
     - The waiting entry is served. The new update takes an entry and waits for its read.
   * - Both updates of a group miss on one bank, for different words
     - The word of ``rtr0`` is read in that cycle, the other waits for its read.
   * - Trainer reads wanted on more than three banks in one cycle
     - The three lowest banks read, the others wait. Write-backs are not limited.

Hops and the request port
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Returns of one slot on two pipes in one cycle
     - Both go on. The lower pipe makes the hop at R3 and the other counts in HOP_DROPS.
   * - A return of a slot whose earlier return is still a hop candidate in R1 or R2
     - No hop from the later return, nothing counted.
   * - A return of a slot that owes hop data or has a live entry
     - No hop, nothing counted. This holds across a reissue of the slot, which keeps the owed data.
   * - A return and an issue of the same slot
     - A return sampled at the same edge as the issue, or one or two edges before it, makes no hop. A hop created
       earlier is ended by the issue and refuted when its consumer has not verified. At one edge the issue wins, so
       the new load is not marked returned and can still be claimed.
   * - Hop candidates of several pipes reaching R3 in one cycle
     - The lowest pipe makes the hop, the others count in HOP_DROPS.
   * - A joining candidate and a refutation of its chain in one cycle
     - The candidate is dropped in R1, R2 or R3, whatever the refuted tag. Nothing counted.
   * - Chain full, no free chain, or hop queue full at R3
     - The hop is dropped and counts in HOP_DROPS. The queue counts as full when it holds four hops before the edge,
       even if one leaves on that edge.
   * - ``hopreq_ready`` low with a full queue
     - R4 keeps its request and payload unchanged, the queue keeps its four hops, and hops created meanwhile are
       dropped and counted.
   * - A refutation covering the request in R4
     - The request stays on the port unchanged until it is taken, and then counts in HOPS. The L1D answers it, and
       the data is dropped because the hop is no longer live. The slot owes that data until it arrives, so it makes no
       new hop before then.
   * - A refutation covering a queued hop
     - The entry is marked cancelled and discarded when it reaches the head, one cycle per discarded entry, without
       loading R4. The slot's owed data is released at the discard edge. A cancelled head is discarded at the next
       edge whether or not R4 loads. A head that the current cycle's broadcast covers is marked at that edge and
       discarded at the next.

Hop data and verify
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Hop data and an AGU transfer of the consumer sampled at the same edge
     - The verify sees no data. Equal addresses give a plain miss without refutation, and the hop counts as verified.
   * - Hop data sampled at h and an AGU transfer sampled at h+1 or later
     - The verify sees the data and can hit.
   * - An AGU transfer sampled before the hop is created (before edge t+3)
     - Not matched. A plain miss, no refutation, and the hop is not marked verified.
   * - An AGU transfer sampled at the creation edge t+3 or later, including the edge where ``hopreq_valid`` rises
     - The verify sees the hop and its predicted address.
   * - Hop data and the cancel or end of its hop at the same edge
     - The data is dropped with the hop. The order is free because neither outcome is visible.
   * - Hop data for an id whose tag is not the entry's tag, or whose entry is not live
     - Dropped. The slot's owed data is still released.
   * - A verify and a refutation covering its hop during the cycles ending at n+1, n+2 or n+3
     - A miss without refutation. The hop is not marked verified.
   * - A refutation on one port and a hit on another port for a later tag of the same chain, both at edge n+3
     - The hit is sent. The refutation is broadcast in the next cycle, cancels the later hop at n+4 and marks its
       consumer for replay.
   * - The same consumer on two AGU pipes in one cycle
     - Each is answered on its own pipe as if alone. The core does not send one load twice.
   * - A verify answered at edge x+1 and an issue of its producer slot sampled at edge x
     - The answer stands. The end of the hop still counts as a refutation, because the hop was not verified before
       edge x+1.

Refutations and replays
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two refutations of one chain in one cycle
     - Both are broadcast in the same cycle. Every hop of the chain at or after either tag is cancelled, and
       REFUTATIONS counts both.
   * - Up to six refutations in one cycle (three verify misses, three ends)
     - All are broadcast together and all take effect at E+1.
   * - A refutation of a hop that is already cancelled
     - No further effect on the entries. It is still broadcast and counted.
   * - Two replay marks of one consumer, in one cycle or while its bit is pending
     - They merge into one replay.
   * - A mark for a bit that drains at the same edge
     - The mark is kept and the bit stays set.
   * - Replay marks of many consumers in one cycle
     - The bits wait in the pending vector, which moves the lowest bit of each quarter into the replay queue at each
       edge, up to four. The queue sends one a cycle, so a longer burst builds up in the queue.
   * - More marks pending than the replay queue has free entries
     - Only as many enter as there is room, lower quarters first. The others stay pending and enter at later
       edges, so no replay is lost. A mark that arrives while the queue is full waits in the same way.
   * - A refutation while replays are being sent
     - Its marks join the pending vector and enter the queue behind the slots already in it. ``rpl_busy`` stays 1
       until the last of all the replays has been sent.

Register port
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - A counter clear and events in the same cycle
     - Events reported within two cycles before the clear edge can be lost or kept. Every later event is counted.
   * - A CONTROL write and work in flight
     - The new enables act from the access edge. Work already past the stage that reads an enable is not recalled.
   * - A core reset during an access
     - The access is made once, before or after the reset, see Resets.
   * - An ``rp_rst_n`` reset during an access
     - ``rp_ack`` and ``rp_rdata`` are 0 from the reset, and the core side finishes its half when ``rp_req`` falls.

Registers
=========

The register port is a four-phase handshake, and ``rp_addr`` is a word address.

1. The requester sets ``rp_we``, ``rp_addr`` and ``rp_wdata`` and then raises ``rp_req``. It holds all four until it
   sees ``rp_ack`` at 1.
2. ``rp_req`` passes two ``clk`` flops. At the first ``clk`` edge where the synchronized request is 1 and the core's
   acknowledge is 0, the access is made. A write updates its register at that edge, and a read copies the register
   into a hold register. A write loads 0 there, so ``rp_rdata`` is 0 after a write. The acknowledge is set at the
   same edge.
3. The acknowledge passes a two-flop ``rp_clk`` synchronizer and one more register, which drives ``rp_ack``.
   ``rp_rdata`` loads the hold register at the same ``rp_clk`` edge where ``rp_ack`` rises, and keeps it until the
   next access's ``rp_ack`` rises.
4. The requester lowers ``rp_req``. The core clears its acknowledge once the synchronized request is 0, and
   ``rp_ack`` falls three or four ``rp_clk`` edges later. The next request may start once ``rp_ack`` is 0.

The access is made two or three ``clk`` edges after ``rp_req`` rises, and ``rp_ack`` rises three or four ``rp_clk``
edges after that, so a whole access takes about six ``rp_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 16 42

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ID
     - RO
     - 0x4C415001
     - Block identifier
   * - 0x01
     - CONTROL
     - RW
     - 0x00000007
     - Enables, and the counter clear
   * - 0x02
     - STATUS
     - RO
     - 0x00000001
     - Sweep and replay state. Reads 0 once the sweep has ended and no refutation is in progress.
   * - 0x10
     - CYCLES
     - RO
     - 0
     - Cycles since the core reset or the last counter clear
   * - 0x11
     - LOOKUPS
     - RO
     - 0
     - Lookups that read the table or the write-back buffer, outside the sweep, hit or not
   * - 0x12
     - LOOKUPS_LOST
     - RO
     - 0
     - Lookups that lost their bank, outside the sweep
   * - 0x13
     - CLAIMS
     - RO
     - 0
     - Claims taken into a producer slot
   * - 0x14
     - HOPS
     - RO
     - 0
     - Hop requests taken (valid and ready at one edge)
   * - 0x15
     - HOP_DROPS
     - RO
     - 0
     - Hop candidates that reached R3 and were not created, other than those dropped by a reissue of their slot or a
       broadcast of their chain
   * - 0x16
     - TRAINS
     - RO
     - 0
     - Valid retires finished while training is enabled, outside the sweep: those with no match in the window, and
       those whose update entered the write-back buffer
   * - 0x17
     - TRAIN_DROPS
     - RO
     - 0
     - Updates dropped for want of a buffer entry or a pending place. Their retires do not count in TRAINS
   * - 0x18
     - VERIFY_HITS
     - RO
     - 0
     - ``vfy<k>`` answers with hit 1
   * - 0x19
     - VERIFY_MISSES
     - RO
     - 0
     - ``vfy<k>`` answers with hit 0
   * - 0x1A
     - REFUTATIONS
     - RO
     - 0
     - Refutations broadcast, from misses and from ends of unverified hops
   * - 0x1B
     - REPLAYS
     - RO
     - 0
     - Slots sent on ``rpl_valid``
   * - 0x1C
     - FORCED_WRITEBACKS
     - RO
     - 0
     - Forced trainer bank operations, reads and writes

Every other address reads 0 and ignores writes. The counters are 32 bits wide, wrap, and are cleared by the core
reset and by the clear bit. Each counter lags its events by about two cycles.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Register
     - Bits
     - Meaning
   * - CONTROL
     - 0 ``predict_enable``
     - Lookups may claim
   * - CONTROL
     - 1 ``train_enable``
     - Retires train links
   * - CONTROL
     - 2 ``hop_enable``
     - Returns may make hops
   * - CONTROL
     - 31 clear
     - Writing 1 clears every counter. Reads 0. The same write also writes bits 2:0 from its data, so 0x80000007
       clears the counters and keeps all enabled.
   * - STATUS
     - 0 clearing
     - The table sweep after the core reset is running
   * - STATUS
     - 1 ``rpl_busy``
     - The value of the port
   * - STATUS
     - 13:8 replay count
     - Slots in the replay queue before the edge at which the read is taken, 0 to 32 (0 or 1 in release 1.0)

The testbench measures throughput by reading CYCLES, LOOKUPS, HOPS and TRAINS at the start and the end of a steady
window of at least 4,000 cycles. Each figure per thousand cycles is 1000 times the counter's difference over the
difference of CYCLES.

Resets
======

``rst_n`` and ``rp_rst_n`` are asynchronous to their clocks and each feeds a two-flop synchronizer. If ``rst_n`` is
first sampled low at edge e, inputs are still captured at edge e+1 and every ``clk`` flop except the register port's
request synchronizer and core acknowledge is reset at edge e+2. If it is first sampled high at edge f, flops are
still reset at edge f+1 and the first input accepted is sampled at edge f+2. ``rp_rst_n`` behaves the same way in
``rp_clk``.

Core reset alone
----------------

* From edge e+2 every ``clk`` output is 0. R4 is emptied, the hop queue, hop buffer, slot state,
  replay pending vector and replay queue are cleared, and ``rpl_busy`` is 0. Replays that were pending are lost. The
  core discards every load that used hop data or a verify hit when ``rst_n`` is asserted, and the L1D drops its hop
  requests with the same reset, so no hop data from before the reset arrives after it.
* After the reset the table is cleared. Issues and retires sampled from edge f+2 to edge f+256 are accepted but make
  no claim, train nothing, enter nothing in the window and are not counted in LOOKUPS or TRAINS. Returns and AGU
  transfers are served normally from edge f+2 (they find no claims and no hops). STATUS.clearing reads 1 until the
  sweep ends.
* The register port's core side makes no access while the reset lasts. Its request synchronizer and acknowledge are
  not reset, so the handshake goes on as without the reset: each request is served once and ``rp_ack`` rises once,
  while ``rp_req`` is high. An access made before the reset is not made again, and the reset then sets CONTROL and
  the counters to their reset values. A request not yet served when the reset starts is served after it, and its
  reads show the reset values.
* A register access started in the first cycle after the reset is served normally. Its reads show the reset values.

Register port reset alone
-------------------------

``rp_ack`` and ``rp_rdata`` are 0 from the second ``rp_clk`` edge after the first one that samples ``rp_rst_n`` low,
until the reset ends. The core side does not see this reset. An access whose acknowledge is already set completes its
core half when ``rp_req`` falls. A request that is high during the reset is carried out by the core side, and its
``rp_ack`` rises after the reset ends if ``rp_req`` is still high, with the read data of that access. A requester
reset together with the port should therefore hold ``rp_req`` low.
