Write-back buffer drops in a random order
=========================================

Run buffer-1 looked for the cause of the updates that release 1.0 drops in testbench run ``test=buffer_random``
(review case DR-19), before the buffer was changed for release 1.1. The RTL and testbench were those of commit
e2a3cbe, copied outside the repository, with only ``BUFFER_DEPTH`` or the trainer's bank service order changed in
the copy. A copy of the trainer also printed one line for every dropped update, naming which term of the drop
condition was true. Each copy ran ``+test=buffer_random`` in the simulator, and the rate below is the testbench's
own line for its steady window of 4,288 cycles, read from the block's counters. The cause counts cover the whole
run.

========================================  ===============  ========================  ======================
Copy                                      Drops per 1,000  No free entry             Pending place taken
                                          cycles
========================================  ===============  ========================  ======================
Release 1.0, 10 entries                   43               90                        115
12 entries                                27               not counted               not counted
16 entries                                18               0                         88
20 entries                                17               0                         80
16 entries, fetches before write-backs    8                not counted               not counted
24 entries, fetches before write-backs    6                not counted               not counted
========================================  ===============  ========================  ======================

Release 1.0 drops for two causes in about equal parts. An update that misses finds no free entry, because bank
conflicts keep words in their entries past the five cycles that ten entries allow for. And a word whose read waits
for its bank is retired again twice before the read returns, so the third update finds the one pending place taken.
Sixteen entries remove the first cause entirely. The second does not fall with more entries: it depends on how
often one of the 64 words comes back while its read waits, which the service order stretches, since a fetch comes
after an aged entry, a returned word's write-back and every other dirty word on its bank. Serving fetches first
halved it, but at ten entries it raised the total to 79 per 1,000 cycles, because dirty entries then stay longer
and are not free.

A third attempt gave each entry a queue of three pending updates, applied one a cycle after the read, with the
service order kept. It was written as a patch to the RTL and to the reference model, each from the specification
of that rule by a different author, on top of the 16 entries. All twelve runs of the testbench passed with it, and
``test=buffer_random`` dropped none of its 8,576 updates, at 2,000 trains per 1,000 cycles. Three new training cases
(a fifth update of a waiting word, a group's two updates with one place left, a hit in the cycle of the last apply)
passed with it and failed without it. The design review of release 1.1 then showed that such a queue never empties
when both retires update one word every cycle, since two updates arrive and one is applied each cycle (DR-22).
Release 1.0 merges both at once into a present word and drops none there. Applying two updates a cycle would mend
it, but needs a second merge in every entry. The 16 entries alone, with one pending place, were then tried as an
ECO (run eco-1) and stopped, so release 1.1 keeps release 1.0's ten entries and both causes of its drops.

The copies with the service order changed failed the testbench's exact counter checks, as expected, because the
reference model keeps release 1.0's order. The copies that changed only ``BUFFER_DEPTH`` passed, since the model
follows that parameter. The 12 and 24 entry copies were not instrumented, and no copy was synthesized. The third
attempt's patches are not kept in the repository.
