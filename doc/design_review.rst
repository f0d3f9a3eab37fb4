=========================
Babbitt-LAP design review
=========================

Before any design work the plan was worked through with concrete cases: area and pins against the floorplan,
budgets across boundaries, the clock and power plans and the design's own hazards. Each fault below was shown with
its failing case, and the plan was fixed for all twelve. Cases DR-13 to DR-17 were raised later against the RTL and
its testbench. Two of them are settled by the core contract or were already specified, and the other three changed
the specification and the RTL. The table keeps the result and names the testbench run, model or layout run that
covers each case. The testbench is ``tb/lap_tb.sv``, a run is chosen with ``test=NAME``, and each run reports its
cases by name.

The Status column gives the result of each case. Where a row names a commit or a run's record, the result is from
that run. Every testbench case whose row names no run of its own passed in the last whole bench run, the sign-off
command's bench check at commit 3612f0a, which ran all twelve runs and passed 16 of 16 items. The RTL and the cases
listed here have not changed since that commit. The testbench has since gained cases HOP-4, HOP-5, VFY-1 and RPL-1,
which test no case of this review. The testbench runs for DR-1 to DR-12 were first made at commit 72d2dac
in the simulator and, through the sign-off command's bench check, in Verilator. All ten runs passed in both. DR-13 to
DR-17 added the run ``test=review``. With the RTL changes for DR-14, DR-16 and DR-17 all eleven runs passed, in the
simulator and in Verilator. On the RTL before those changes, the cases of
DR-14, DR-16 and DR-17 fail in the simulator as the Status column describes.

Cases DR-18 to DR-21 were raised after the RTL freeze against the function and the testbench, and none of them
changed the frozen RTL. A miss among them stays listed in ``signoff/pending`` under the key the Status column gives.
DR-19 added the twelfth run, ``test=buffer_random``. Release 1.1, a functional ECO on the routed database of release
1.0, fixes DR-18. Its change was reviewed as the plan was, against the requirements and the changed specification
alone, and cases DR-22 to DR-30 are that review's. Where a DR-22 to DR-30 row names a testbench case, the case is
in the ECO's testbench patch, and it passed in the bench check of the ECO's sign-off configuration at commit b9f1302
(16 of 16 items, twelve runs), as did coverage (924 of 924 lines, 246 of 246 branches) and mutants (30 of 30, 19 of
20). Cases DR-31 onward were raised against the plan for power recovery on the routed block before its first
run. Their Status column gives what the stage as built does about each case and the run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 18 10

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - A hop from slot 5 misses and the slot is issued again before its data returns. The new load makes a hop with
       the same slot and tag, the late data of the old hop matches it, and its consumer hits with a wrong value.
     - High
     - A slot has at most one hop request outstanding, kept across a reissue, and the L1D answers every accepted
       request exactly once, with data or an error.
     - ``test=hops``, case DR-1: slot reuse while hop data is owed, with late and error returns
     - passes
   * - DR-2
     - A loop issues the same PC every cycle, so the lookups always hold the bank that the trainer must write. The
       updates are lost and the link never becomes confident, and two read-modify-writes of one word can overlap and
       lose a change.
     - High
     - Updates gather in a write-back buffer that lookups read in place of the bank. A word that has waited 15 cycles
       takes its bank, and the lookup it displaces is counted.
     - ``test=training``, case DR-2: a same-bank hot loop whose links become confident, and the ``test=workload``
       throughput figures
     - passes
   * - DR-3
     - With links kept under the producer's PC, the two loads of one list-walk iteration train one link with two
       offsets. The counter moves up 1 and down 3 and never reaches the threshold.
     - High
     - Links are kept under the consumer's PC. The consumer claims its producer's hop at issue, and the training
       window holds values only.
     - ``test=training``, case DR-3: a list walk with a field load reaching steady hops
     - passes
   * - DR-4
     - Hop data is written and its flag set on one edge. A verify that reads the register file on that edge gets the
       old word and hits with it, and at hop creation the old predicted address gives a false mismatch.
     - High
     - A verify samples the entry before its read edge and reads without forwarding, so it sees a new address or new
       data only from the cycle after the write.
     - ``test=verify``, case DR-4: verify on the creation edge and on the hop data edge
     - passes
   * - DR-5
     - With ``hopreq_ready`` registered, the request register can move only every other cycle (500 hops per 1,000
       cycles), or it repeats and loses requests.
     - High
     - ``hopreq_ready`` drives the request register's load enable and the queue's read pointer directly, with about
       690 ps left after its budget.
     - ``test=hops``, case DR-5: ``hopreq_ready`` toggling every cycle, no request lost or repeated, and the
       ``test=workload`` hop figure
     - passes
   * - DR-6
     - A mismatch on port 0 and a hit on port 1 for a later tag of the same chain in one cycle. The hit is not yet
       recorded when the cancel arrives, and a hop in R1 to R3 takes a later tag after the cancel.
     - High
     - The broadcast reaches V1 to V3 of every port, R1 to R4, the queue and the entries. A pending hit becomes a
       miss, a sent hit is replayed and a hop in flight is dropped.
     - Pipeline model, and ``test=verify``, case DR-6: a mismatch and a later-tag hit in one cycle
     - passes; the model passes
   * - DR-7
     - The miss leaves at edge E but ``rpl_busy`` only rises at E+4. The consumer's own access returns, and the core
       retires it together with a consumer of a cancelled hop.
     - High
     - ``rpl_busy`` rises on the edge of the refuting miss and stays high until the cancel is complete and nothing is
       pending.
     - The testbench's DR-7 assertion in every run, ``rpl_busy`` high on the edge of every refuting miss
     - passed in all ten runs at the time. The bench now has twelve runs, and the last whole bench run (bench
       check at commit 3612f0a, 16 of 16 items) passed every one of them.
   * - DR-8
     - Two chains are refuted in one cycle with 20 consumers each that already hit. They need 40 places in a
       32-entry replay queue, and verify has no ready to stall.
     - High
     - A 128-bit pending vector by producer entry, one bit per consumer, drains into the 32-entry queue, so no replay
       is lost.
     - ``test=refute``, case DR-8: two and three refutations in one cycle on long chains
     - passes
   * - DR-9
     - A producer retires and its slot is issued again before the consumer verifies. The consumer then misses
       without a refutation, and a later consumer that hit on a hop built on the early value is never replayed.
     - High
     - Ending a hop whose consumer has not verified counts as a refutation.
     - Message model, and ``test=refute``, case DR-9: slot reuse before the consumer verifies
     - passes; the model passes
   * - DR-10
     - Replays are queued when ``rst_n`` is asserted. The queue clears and ``rpl_busy`` falls, so consumers that used
       refuted values could retire.
     - High
     - None in the block. The core contract states that the core discards every load that used hop data or a verify
       hit whenever ``rst_n`` is asserted, and the interface states what each reset alone does.
     - ``test=resets``, case DR-10: reset in mid-traffic with replays pending, outputs low in reset, an access in
       the first cycle after it
     - passes
   * - DR-11
     - A keep-out of half the width (77 um of a 154 um die) leaves 10 um beside four 16.72 um banks for two pin
       channels, the crossbar and the issue registers.
     - High
     - The keep-out is 0.4 of the width by 0.25 of the height, with 8 um bank channels and an issue strip at the
       east edge.
     - Placement record place-1 in ``runs/``, with its picture and the congestion map at global route
     - floorplan check passes; 89 tracks of overflow, all with free tracks
   * - DR-12
     - The area per cell left out the scan flops. 9,000 scan flops at 0.36 um\ :sup:`2` leave 0.076 um\ :sup:`2` for
       each other cell, less than the smallest two-input gate, and the outline would start at 57%.
     - Medium
     - The budget is 0.155 um\ :sup:`2` a cell, and the outline is sized from the synthesized netlist with every flop
       counted as its scan twin.
     - First synthesis record synth-1 in ``runs/``, and place-1 with the outline derived from the scan area
     - outline at 52.97%; the cell count is twice the plan's
   * - DR-13
     - A store to the hop's address lands after the L1D has answered the hop request. The consumer's verify still
       hits and returns the old word, because the block sees no store or snoop.
     - High
     - None in the block. The core contract states that hop data is a copy of memory taken when the L1D answered,
       and that from the hop request until the consumer retires the core checks the hop's address against older
       stores and invalidations of its line, and on a match ignores the hit or replays the consumer.
     - ``test=review``, case DR-13: a store on the edge after the hop data, with verifies one and seven edges after
       the data, both hitting with the word the L1D answered
     - passes
   * - DR-14
     - Verify compares the address only. A 4-byte consumer at the predicted address of an 8-byte link hits and
       takes all 8 bytes of the hop data.
     - High
     - Inputs ``agu<k>_size`` beside ``agu<k>_addr``. The hop's size is kept with the predicted address, and a verify
       hits only when address and size are both equal. A size mismatch refutes as an address mismatch does.
     - ``test=review``, case DR-14: the predicted address with each other size code and with the link's own, and a
       size mismatch on a chain whose later consumers hit. Every run drives the load's own size.
     - passes with the change. Before it, each size mismatch hit and nothing was replayed.
   * - DR-15
     - An AGU transfer comes before its hop is created, or after creation but before the hop data. It was not clear
       whether either refutes, hits later or marks the hop verified.
     - Low
     - None. The specification already gives both: before creation a plain miss that leaves the hop unverified,
       after it a plain miss that marks the hop verified, so later data is stored and never used.
     - ``test=review``, case DR-15: AGU at t+1, then at t+5 with data at t+8, with ``rpl_busy`` low throughout
     - passes, before the changes and after them
   * - DR-16
     - A refutation that covers the request in R4 withdraws it, so ``hopreq_valid`` falls without ready. That breaks
       the valid/ready rule the L1D relies on, which may already have started on the request.
     - High
     - A request keeps ``hopreq_valid`` and its payload until it is taken. A refuted one is taken later, counts in
       HOPS and is answered, and its data is dropped. Its slot owes the data until then and makes no new hop.
     - The testbench's HOLD assertion in every run, and ``test=review``, case DR-16: a refuted request held with
       ready low, taken and answered, its slot claimed and returning meanwhile
     - passes with the change. Before it, the request fell without ready and its slot made a new hop while the old
       answer was owed.
   * - DR-17
     - Three lookups a cycle on random banks and two retires a cycle, whose updates cycle over 64 words and all miss
       the buffer. The eight-entry buffer drops 3,411 of 8,401 updates in 4,200 cycles, and TRAINS still counts
       every retire, so the trains figure hides the loss.
     - High
     - TRAINS counts a retire at T3, once it has found no match or its update has entered the buffer. A dropped
       update counts in TRAIN_DROPS alone. The buffer grows to ten entries, a missing word is read in the cycle its
       update enters when the bank is free, a fetched word is written back as its read returns, and up to three
       banks read in one cycle.
     - ``test=review``, case DR-17: 4,200 cycles of that load, with TRAIN_DROPS 0 and TRAINS equal to the retires
       finished. The reference model keeps the buffer entry by entry, and ``test=training``, case TRAIN-4 shows its
       words through the predictions made under bank pressure.
     - passes with the change, 0 of 8,401 updates dropped. Before it, 3,411 were dropped and TRAINS read 8,401.
       Still open: with the same 64 words in a random order, bank conflicts drop about 2% of the updates (DR-19).
   * - DR-18
     - The pending vector moves at most one bit a cycle into the 32-entry replay queue, and the queue sends one slot
       a cycle, so it never holds more than one slot. Its other entries, pointers and count serve no function.
     - Low
     - None in release 1.0, whose RTL is frozen. Release 1.1 moves up to four marks an edge into the queue, one from
       each quarter of the pending vector, and counts the slot sent at the edge as room, so the queue fills.
     - The testbench's REPLAY-QUEUE assertion in every run: slots moved in by the pending vector less slots sent on
       ``rpl_valid``, at most one after every edge. Built with ``REPLAY_QUEUE_BOUND`` at 0 it fails in
       ``test=refute``.
     - release 1.0: passes in every run, never above one slot, a miss listed under key ``replay_queue_depth`` until
       release 1.1 met the goal on the queue's peak in run signoff-6. Release 1.1:
       the assertion follows the new bound, and case RPL-3 fills all 32 entries (DR-23).
   * - DR-19
     - The load of DR-17 with its 64 words taken in a random order. Bank conflicts keep words in their entries past
       five cycles, the ten entries run out, and about 2% of the updates are dropped.
     - Low
     - None in release 1.0, whose RTL is frozen, nor in release 1.1. Half of the drops find no free entry and half
       are a third update of a word whose read waits (run buffer-1). Sixteen entries remove the first half but were
       too large for an ECO (run eco-1), and a queue of pending updates removes the second but fails DR-22. The
       specification states what a dropped update costs, at most one occurrence of its link.
     - ``test=buffer_random``, case DR-19: trains and dropped updates per thousand cycles over a steady window, every
       counter checked against the reference model
     - passes at commit e895322 with 1,956 trains and 43 drops per 1,000 cycles (2.1%), and the same in release 1.1.
       Open as a miss, key ``buffer_random_order``, and in release 1.1's goals.
   * - DR-20
     - The clock gate had two behavioural models, one for the testbench in ``tb/cells`` and one for the gate-level
       scan check in ``tests/cells``. They agreed in function but were kept apart, so a change to one would leave
       the RTL and the netlist simulated with different gates.
     - Low
     - One model, ``tb/cells/ICGx2_ASAP7_75t_R.v``. The testbench and the reset check take it from the bench files
       of ``design.json``, and the scan check names it directly.
     - ``make checks`` on the placed netlist: scan shift through all 16 chains, no unknown control output after
       reset and the SLVT share, each with its failing case
     - all six targets pass with the one model
   * - DR-21
     - The reference model serves the write-back buffer entries waiting for one bank lowest entry first, as the RTL
       does. The specification gave only the order of the kinds of operation, so an RTL with another, equally
       reasonable choice would fail the testbench on its counters and predictions.
     - Low
     - The order is specified, not left free, because it shows at the ports: lowest entry first within each kind,
       retire 0's read first when both updates of a group miss on one bank, reads on the three lowest banks. The
       interface lists the outcome wherever updates meet on a buffer entry or a bank.
     - The reference model's buffer, entry by entry, in ``test=training`` cases TRAIN-3 and TRAIN-4,
       ``test=review`` case DR-17 and ``test=buffer_random`` case DR-19, with the training counters checked exactly
     - passes. The model and the RTL were unchanged, and the specification now states what they do.
   * - DR-22
     - Release 1.1 review. A queue of three pending updates per buffer entry, applied one a cycle after the read,
       never empties when both retires update one word every cycle (a one-load list walk at two retires a cycle):
       two arrive and one is applied each cycle, so after three cycles one update a cycle is dropped and the word is
       never present. Release 1.0 drops none there once the word is present.
     - High
     - The queue was not adopted, and release 1.1 keeps one pending place. The queue with this rule was written
       in the RTL and the reference model and removed every drop of ``test=buffer_random``, but applying two updates
       a cycle, which the walk needs, takes a second merge in every entry. The drops stay listed (DR-19).
     - run buffer-1, and the review's worked case
     - settled in the specification before the release 1.1 patch
   * - DR-23
     - Release 1.1 review. With the replay queue's room counted before the edge, a queue that holds a slot always
       sends it at that edge, so it can never hold more than 31 slots. One entry and the top value of the count
       would serve no function, as in DR-18.
     - Medium
     - The slot sent at an edge counts as room for that edge's marks, so the queue fills all 32 entries and then
       takes one mark an edge for the one it sends.
     - ``test=refute`` case RPL-3, which prints the peak occupancy as a figure with a goal of 32 in the ECO's
       sign-off configuration
     - passes, peak 32. On release 1.0's RTL the case fails and STATUS reads 1 where 32 is expected.
   * - DR-24
     - Release 1.1 review. "The lowest clean entry with nothing pending" would let a miss take an entry whose read
       has not returned (not yet dirty, nothing pending beyond its first update), or an entry written back at the
       edge of a hit that merges into it, and so lose an update already counted in TRAINS.
     - Medium
     - The specification states that a fetching entry is never free and that an entry hit at the edge of its
       write-back is not clean. The RTL of both releases already does so.
     - the reference model's buffer, entry by entry, in ``test=training``, ``test=review`` and
       ``test=buffer_random``, with the training counters checked exactly
     - passes. Only the specification's wording changed.
   * - DR-25
     - Release 1.1 review. The specification did not say when an entry's age restarts. An aged fetch that restarts
       only when the entry is clean would be forced again at every edge of its merges.
     - Medium
     - The age restarts at each bank operation that the entry is granted, as the RTL of both releases does.
     - as DR-24
     - passes. Only the specification's wording changed.
   * - DR-26
     - Release 1.1 review. The STATUS replay count rises by up to three an edge in a burst, and the specification did
       not say which edge's count a read returns.
     - Medium
     - The interface gives the count before the edge at which the read is taken.
     - every STATUS read, checked exactly against the reference model's count, and cases RPL-3 and RST-5, which read
       it with the queue full, emptying and empty. Built to take the count after the edge, the check fails.
     - passes
   * - DR-27
     - Release 1.1 review. The occupancy after each edge and the edges until the pending vector is empty show at no
       port, and the bench may not reach inside the block.
     - Medium
     - The reference model keeps the pending vector and the queue. It is checked against every ``rpl_valid`` and
       ``rpl_slot`` and every STATUS read, and its counts give the printed figures.
     - the testbench's REPLAY-QUEUE assertion in every run, and cases RPL-2 and RPL-3
     - passes, ten edges to an empty pending vector in RPL-2 and a peak of 32 in RPL-3
   * - DR-28
     - Release 1.1 review. The verification of the change was not specified: each reset alone with the queue in
       mid-burst, an access in the first cycle after it, and pass values for the printed figures.
     - Medium
     - Cases RPL-2 to RPL-4, RST-4 and RST-5 in the ECO's testbench, and goals on its figures in the ECO's
       sign-off configuration.
     - ``test=refute`` and ``test=resets``. On release 1.0's RTL both runs fail, in these cases and in the
       replay order of DR-8 and DR-10, which the model now checks exactly.
     - passes
   * - DR-29
     - Release 1.1 review. The size of the ECO was not derived.
     - Medium
     - The release record derives it from the ECO's own size report: cells added and removed, flops, area and
       utilization, the new flops' chains and clock gates.
     - runs eco-1 and eco-2
     - derived in run eco-2: 372 registers changed, 8,951 cells added from the new netlist and 668 by repair, 2,081
       removed, 88 moved, 54% utilization
   * - DR-30
     - Release 1.1 review. The new replay order was not model-checked, and a producer entry can now make a new hop
       while its earlier consumer's replay still waits in the queue.
     - Medium
     - The pipeline model takes the new drain. The message model already lets marks move and slots leave in any
       order.
     - ``make model``: the pipeline model with the new drain, and a drain model of six entries in three groups and
       a queue of four that reaches a full queue, each with failing cases (the room ignored, a mark dropped, the room
       counted before the send)
     - passes at commit e5ba8a9 (12 minutes 38 seconds), every failing case with its counterexample. The four-slot
       burst run was not repeated on the final room rule.
   * - DR-31
     - Power recovery review. Setup recovery looks at setup alone, but a smaller cell lightens its driver and a
       removed buffer shortens its path, so hold paths at FF get faster. The worst hold of the block is on scan
       inputs at +8.2 ps (``u_trainer.g_range[0].difference_q[84]``, pin SI), and 3,333 of the 11,759 SI pins are
       fed by a delay cell that hold repair added. Removing one ``HB1xp67_ASAP7_75t_R`` (about 23 ps at FF) leaves
       such a pin near -15 ps, and step 2 puts a delay cell back. Step 2 holds setup only at zero, not at the guard
       band, and the hold margin of 3 ps was not derived.
     - High
     - Before step 1, cells of ``hold_cells.txt`` and cells with a pin whose hold slack at FF is under 25 ps (one
       delay cell and the margin) are set untouchable. Hold repair takes the guard band as its setup margin. The
       hold margin covers the largest amount by which the flow rates hold at FF better than sign-off at the 1,000
       worst hold endpoints. The stage stops if, after its last repair, hold at FF is under the hold margin or setup
       at SS under the guard band.
     - The stage's log after each step, ``scripts/timing_correlate.py`` on the hold table of ``14_final``, and the
       sign-off slack check of ``14_final`` at FF in both modes
     - fixed in part at commit 44b43e2: hold cells are not candidates, hold repair keeps the guard band, the stage
       stops on hold under 3 ps before routing and ``14_final`` stops on any hold miss. Cells near a hold miss are
       not set untouchable, because a higher threshold only slows a cell. Hold at FF in sign-off, run signoff-8:
       +8.6 ps in both modes
   * - DR-32
     - Power recovery review. An ``INVx1_ASAP7_75t_SL`` driving 24 fF at SS has a rising slew of 241 ps. As
       ``INVx1_ASAP7_75t_R`` it has 342 ps, over the kit's limit of 320 ps, and 56 ps more delay, which a path
       with 70 ps over the guard band accepts. Step 3 mends the net after hold repair by upsizing or buffering, with
       no timing after it, so the path can end under the band and its driver can be SLVT again.
     - Medium
     - Design repair runs right after setup recovery and before hold repair. After hold repair the stage reports the
       slew, capacitance and fanout violators and stops if there is any, and the gate of DR-31 comes last.
     - The stage's log with the violator report after each step, and the sign-off electrical check of ``14_final``
     - fixed: design repair runs after the threshold and size rounds and before hold repair, and the stage stops on
       any slew, capacitance or fanout violator. Electrical check of run signoff-8: 13 of 13 items passed
   * - DR-33
     - Power recovery review. The guard band covers the spread at the 1,000 worst endpoints of ``12_final``, but the
       recovery brings thousands of endpoints down to the band, most of them far from the worst today, and their
       spread was never measured.
       Within the stage the flow times on the SPEF of ``12_final``, so a rerouted net keeps its old wire and a net
       made by hold or design repair has no wire. The flow then rates such paths better than sign-off. Today it is
       the more cautious one (+102.6 against +111.0 ps at the worst endpoint), and nothing shows that this holds
       after the recovery. The settings give a band of 10 ps from a run that has no record, while the sign-off
       command's notes on ECOs saw such a round within 50 ps of sign-off.
     - High
     - The band is derived as the stage margins are, from at least three layouts. Each runs the recovery with a
       trial band, and ``scripts/timing_correlate.py`` sets ``14_final`` against sign-off at every endpoint within
       100 ps of the worst setup slack at SS. The band is the largest amount by which the flow rates one of them
       better, over all runs, rounded up to 1 ps, and is derived again if it moves the result. The build stops
       unless the flow's timing of ``14_final`` on its own extraction gives at least zero for setup at SS and for
       hold at FF.
     - A run record of the band with its layouts, endpoint counts and statistic, and ``timing_correlate.py`` with
       ``--bound`` at the band on every ``14_final``
     - fixed in part: the band is 10 ps, twice the largest amount (4.8 ps) by which the flow rated an endpoint better
       than sign-off among the 20,000 worst before the recovery (run corr-1), and ``14_final`` stops on any setup
       miss on its own extraction. It was derived on one layout and checked on the trial and the release (at most
       0.5 ps after the recovery), not on three
   * - DR-34
     - Power recovery review. The tree uses the plain buffers, so a list of names cannot pick out its cells.
       ``BUFx6f_ASAP7_75t_L`` is a data buffer and also 353 of the tree's 1,060 buffers, and nearly all of its 300
       clock gates are LVT (130 ``ICGx8DC_ASAP7_75t_L``, 112 ``ICGx3_ASAP7_75t_L``). Their pins show the slack of
       the registers they clock, so each is a candidate for RVT. A swap adds about 3.7 ps at FF (``BUFx6f`` at 15
       fF, 18.7 to 22.3 ps), so three on the branch to a register whose scan input has +8.2 ps break its hold.
       Detailed routing can also move clock wires beside rerouted nets, and locked cells do not stop that.
     - Medium
     - Every cell driving a net of signal type CLOCK, the clock gates among them, is set untouchable before step 1,
       and its master and place are compared after step 4, with an error on any change. The clock latency of every
       clock pin in ``14_final`` is set against ``12_final`` at SS and FF, and each change over 1 ps is listed.
     - The stage's log, the latency comparison, and the sign-off clocks check of ``14_final``
     - fixed in part: drivers of clock nets are untouchable, and their masters and places are compared after the
       stage, with an error on any change. The latency comparison was not written; the clocks check of run signoff-8:
       16 of 16 items passed, clock skew 32.9 ps
   * - DR-35
     - Power recovery review. Down-sizing ``NAND2x1_ASAP7_75t_R`` to ``NAND2xp5_ASAP7_75t_R`` would be the
       cheapest step in leakage and area. The barred list stops it only in commands that read it, such as
       repair, and a swap made with ``replace_cell`` would pass. Hold repair frees all eight delay cells, and the
       LVT ``HB1xp67`` leaks 4,834 pW against 707 pW in RVT.
     - Low
     - Every change of the stage is made by repair commands. Hold repair in the stage frees the four RVT delay cells
       alone. After step 4 every standard cell of fractional drive must be a delay cell of ``hold_cells.txt`` or a
       filler, or the stage stops.
     - The check in the stage, seen to fail once on a copy of the database with one ``NAND2xp5_ASAP7_75t_R``
     - fixed: hold repair frees the RVT delay cells alone, and the stage stops on a fractional-drive cell outside the
       hold cells. That stop was not seen to fire on a bad input
   * - DR-36
     - Power recovery review. Shift runs at 5.0 ns, so the functional timing at 1.25 ns with ``scan_en`` left free
       covers setup in shift, and hold at the SI pins is timed at FF in both. ``scan_en`` and ``test_mode`` have no
       input delay in either SDC, though, so their buffer trees (11,759 SE pins and 300 TE pins) show no setup
       slack at all. They are the first cells that recovery down-sizes or removes, only the electrical limits guard
       them, and step 3 then builds trees again across the whole block.
     - Medium
     - The cells between ``scan_en`` or ``test_mode`` and the SE and TE pins are set untouchable before step 1.
     - The sign-off slack check of ``14_final`` in ``shift`` at SS and FF, and ``make check-scan`` on the final
       netlist
     - fixed: the trees of ``scan_en`` and ``test_mode`` are untouchable, and the scan check shifts every chain of
       the final netlist (run signoff-8)
   * - DR-37
     - Power recovery review. A smaller driver has new pin shapes, so its net is routed again. In the 8 um bank
       channels it can run beside the write data of bank 6, the worst path, whose last gate is an
       ``OR4x1_ASAP7_75t_L``. Each fF of new coupling there costs about 5 ps at SS (fall delay 65.9 ps at 4 fF and
       70.6 ps at 5 fF). The neighbour's pins did not change, so within the stage it keeps its old parasitics, and
       the loss first shows in ``14_final``, where many paths now sit at the band.
     - Medium
     - The stage lists each net it routes again with its length before and after. After extraction of
       ``14_final``, ``scripts/spef_caps.py`` sets it against ``12_final``, and every net whose capacitance rose by
       more than 0.5 fF is listed with its worst slack. The gate of DR-33 stops the build.
     - The stage's log, the capacitance comparison, and the sign-off slack check of ``14_final``
     - open: rerouted nets are not listed against their neighbours. The finish of ``14_final`` times every net on its
       new extraction and stops on a miss, and the sign-off slack check covers the rest
   * - DR-38
     - Power recovery review. Only step 1 lowers leakage. Setup repair back to the band, hold repair and design
       repair may all choose SLVT cells, and the SLVT share check (35%, 9.3% in ``12_final``) would pass a stage that
       ends with more SLVT cells and more leakage than it started with.
     - Low
     - The stage prints the SLVT count and the leakage at SS after each step, and stops if the leakage after its last
       step is higher than before step 1.
     - The stage's log, and the sign-off power check of ``14_final`` set against release 1.0's
     - fixed: every step prints the SLVT count and the leakage, and the stage stops if the leakage ends higher than
       it began, a stop not seen to fire on a bad input
   * - DR-39
     - Power recovery review. Repair put a buffer at every port, 1,363 in all (``input20567``, a
       ``BUFx3_ASAP7_75t_SL`` on ``rp_addr[0]``, and ``output21039`` on ``scan_out[15]`` among them). These are
       buffers that repair added, so step 1 may remove them, and sign-off's electrical check needs a buffer at
       every port that switches. A swap to RVT of the 390 SLVT port buffers also changes every port figure in the
       integration notes.
     - Medium
     - Port buffers are set untouchable, which costs about 0.05 mW of leakage (390 cells at 123 nW). The port table
       of the integration notes is taken again from ``14_final``.
     - The sign-off electrical check of ``14_final`` and ``make layout-port-slack``
     - fixed: cells on port nets are untouchable
   * - DR-40
     - Power recovery review. The macro data inputs need 55 ps of hold with the derate, on an early macro clock,
       and about 1,070 of them are fed from flops. A buffer removed or a cell down-sized on a bank's write data or
       address takes hold at those pins as it does at flops, and their figures rest on typical-only views.
     - Low
     - None beyond DR-31, whose rule and gate cover these pins. The stage's log gives the worst hold at FF at macro
       pins before and after.
     - The stage's log, and the sign-off slack check of ``14_final`` at FF
     - covered by the hold gates of DR-31; the worst hold at macro pins is not logged apart
   * - DR-41
     - Power recovery review. The stage reads ``12_final``, release 1.0's routed database, which is also the start
       of release 1.1's ECO and of its ``[frozen]`` table, and that table keeps every placed cell. Release 1.1 is
       the block to integrate. Recovery on release 1.0 leaves release 1.1 without it, and a release 1.0 that ends
       in ``14_final`` no longer matches the ECO's start. Recovery on release 1.1 resizes, removes and moves cells
       that ``[frozen]`` holds, and a removed cell counts there too.
     - High
     - The plan names the release the stage serves. For release 1.1 the stage runs on the ECO's final database, and
       its ``[frozen]`` entry either keeps pins, pin order and outline alone, with its reason, or takes an except
       list written again from the stage's change report. Release 1.0's ``12_final`` stays the ECO's start.
     - The sign-off frozen check of the recovered release
     - answered: release 1.2 is release 1.1's RTL built anew by the release flow, so its ``12_final`` is its own and
       the recovery serves it. The [frozen] table keeps release 1.0's pins, their order and the outline, and no
       placement
   * - DR-42
     - Power recovery review. Step 4 routes the changed nets again and places fillers with no antenna step, and
       rerouted long nets can break the antenna rules again (the sign-off command's notes on ECOs). The sign-off
       antenna check of ``14_final`` would then fail.
     - Medium
     - After detailed routing the stage runs ``check_antennas``, and on a violation ``repair_antennas`` and
       ``detailed_route`` again, up to three times, before the fillers. It stops if any violation remains.
     - The stage's log, and the sign-off antenna check of ``14_final``
     - fixed: after detailed routing the stage checks antennas, repairs them and routes again, and stops if any
       remain
