Protocol models with the claim rule of the replay bit
=====================================================

The block refuses a claim of a producer whose replay bit is pending and lets a return of that producer make a hop.
The models checked the bit at the return instead. The message model now takes the bit at the claim (issue rule),
both Murphi models drop it from the return, and the testbench's reference model does the same. The broken variant
``protocol_messages_no_owed.patch`` was rebased onto the new return line, with the same change.

``make model`` (Rumur 2025.02.02, four threads, beside three layout runs on the same machine) passed every run and
every broken variant, in 9 min 53 s::

    messages_safety   No error found.   1429978 states, 15176697 rules fired in 63s.
    messages_drain    No error found.   1429978 states, 13746719 rules fired in 140s.
    pipeline_safety   No error found.    673695 states, 5439312 rules fired in 116s.
    pipeline_drain    No error found.     32897 states, 259430 rules fired in 21s.
    replay_drain      No error found.     99520 states, 6369280 rules fired in 100s.
    model bad_no_owed: counterexample as expected: second hop request outstanding for one slot
    (six more variants, each with its expected counterexample)

================  ====================  ====================
Run               States, return rule   States, claim rule
================  ====================  ====================
messages_safety   1,447,173             1,429,978
messages_drain    1,447,173             1,429,978
pipeline_safety   672,423               673,695
pipeline_drain    32,870                32,897
================  ====================  ====================

No counterexample was found. ``make model-pipeline-burst`` (over 20 minutes) was not run.

The testbench was run with the new reference model, all 12 runs passing. Two copies of that model showed what the
bench reaches. Without the claim's check of the bit, run ``test=refute`` fails on the hop requests and the replay
queue (review case DR-8), so the claim rule is exercised. With the bit checked at the return again, on top of the
claim rule, every run still passes: no case makes a return of a producer whose bit is pending, so the return side
of the rule is covered by the models alone.
