Extraction: the router's against the sign-off's
===============================================

The flow extracted its routed databases with the router's own extractor, and the sign-off command extracts the
same layout with OpenROAD's OpenRCX from the same rules file (``rcx_patterns.rules`` of the kit). On release 1.0's
routed block, as ``make signoff`` rebuilt it at commit da7d739 (run signoff-7), the router's extraction held 8.6%
more net capacitance than the sign-off's over the 117,818 nets that both hold. This run finds the cause, judges
which of the two is the more faithful, and moves the flow onto the sign-off's extraction.

Cause
-----

We extracted that one routed layout (``12_final``, DEF SHA-256 beginning d3d8725d40bc228e) once for each change,
one input or setting at a time, and summed the net capacitance over the shared nets with
``scripts/spef_caps.py``. The sign-off's SPEF (``parasitics/SS.spef`` of signoff-7) is the reference.

==============================================================================  ==========  ============
Extraction                                                                      Sum (pF)    Against it
==============================================================================  ==========  ============
Sign-off: OpenRCX on the kit's LEFs and the final DEF, via resistances set,      195.425     reference
process corner with model index 0
OpenRCX on the same DEF with the flow's old settings (no via resistance, no      195.425     +0.00%
corner defined)
``flow/extract.tcl`` (OpenRCX, this run)                                         195.425     byte-equal
Router on its own database, the flow's settings until now                        212.236     +8.60%
Router on its own database with the sign-off's via resistances and corner        212.236     +8.60%
Router on the kit's LEFs and the final DEF with the sign-off's settings          212.236     +8.60%
Router with a coupling reach of 10 tracks, a context of 5 layers, or both        212.236     +8.60%
Router with each of its three older extraction engines                           210.177     +7.55%
==============================================================================  ==========  ============

The database, the LEFs, the via and cut resistances, the process corner and model index, and the coupling reach
and context depth leave the capacitance where it is. The final DEF holds no metal fill (only filler cells), so
fill is not a difference either. On identical input the two extractors differ, so the gap is in the router's
extractor itself. Its median net over 1 fF is 9.07% above the sign-off's.

Which extraction is faithful
----------------------------

We worked six routed nets by hand from their DEF shapes and the rules file. Each wire was cut into 1 nm slices,
and each slice took the OVER, UNDER or OVER-UNDER table of the metal that really lies below and above it, the
nearest same-layer shape on each side at its actual spacing, and the fringe of both sides. Pin and via pieces
count the same way, and via cuts and the cells' own metal do not.

=========  =====  ============  ==========  =============  ==========  ===============  ============
Net        Layer  Segment (um)  Hand (fF)   Sign-off (fF)  Router      Sign-off - hand  Router - hand
=========  =====  ============  ==========  =============  ==========  ===============  ============
net2500    M3     44.70         4.688       4.747          5.344       +1.3%            +14.0%
_069430_   M4     21.77         4.167       4.377          4.639       +5.0%            +11.3%
_003792_   M5     50.52         4.719       5.052          5.600       +7.1%            +18.7%
_095958_   M5     74.17         9.937       10.074         11.332      +1.4%            +14.0%
net19418   M6     46.93         5.849       6.119          6.136       +4.6%            +4.9%
net20543   M7     73.25         11.515      12.182         12.355      +5.8%            +7.3%
Sum                             40.875      42.551         45.406      +4.1%            +11.1%
=========  =====  ============  ==========  =============  ==========  ===============  ============

Over all 147 nets whose longest straight segment is 20 to 100 um on M3 to M7 and carries at least 90% of the
net's wire, the median ratio to the hand value is 1.046 for the sign-off's extraction and 1.085 for the router's,
and the sign-off's is closer on 106 of them.

Test layouts of a few wires, extracted by both tools from the same LEFs and rules, show where the difference
lies. Both give the hand value within 0.002 fF for a lone wire, pairs and triples at several spacings, a wire
beside a supply stripe and a wire over or under a full grid, so both read the tables alike. In windows of 2 um
cut around three real nets the two agree within 1% with only the same-layer shapes left, and the router is 12 to
23% higher once the wires above and below come back. The rules file gives tables for a wire over or under a whole
plane and leaves open how far a crossing wire reaches along the victim. Over 100 single crossings the router
takes a crossing on M3 to M5 to cover 57 to 67 nm of the victim, the sign-off's extractor 36 to 47 nm, and the
metal is 24 nm wide. Where the layers both above and below are partly filled, as they are across the routed
block, the router adds more again. An M5 wire with M4 crossings 144 nm apart and M6 crossings 192 nm apart reads
4.112 fF by hand, 4.857 fF in the sign-off's extractor and 5.445 fF in the router's.

The sign-off's extraction is therefore the more faithful. It stays 4% above the literal use of the tables, most
of it from its own, smaller widening of crossings, and the literal value is a lower bound because a crossing's
fringe does reach past its metal. One fault goes the other way: the sign-off's extractor counts overlapping wires
of one net twice (5.344 fF against a correct 3.341 fF for a 50 um wire with a second 30 um path drawn over it).
Routed nets overlap only at their joints, so this adds little to the block.

Fix
---

The finish of every routed stage now writes the database, DEF and netlist with the router and then extracts
the DEF with OpenRCX in the flow's own script, ``flow/extract.tcl``: the kit's LEFs, the cut resistances of the
kit's wire values (17.2 ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8), a process corner
with model index 0 and one thread. A third session times that SPEF (``flow/routed_timing.tcl``). On the layout
above, the flow's SPEF equals the sign-off's byte for byte apart from its date line. The ECO round, the power
recovery and the hand-off views all read that SPEF.

Not settled
-----------

- The exact rule each extractor uses for a crossing's reach was measured, not derived.
- No M2 net is in the hand sample, although a fit over all nets puts the router's largest surplus there
  (0.031 fF/um).
- M7 nets with tall via stacks come out 5 to 6% above hand in both tools, where the hand model counts via pads
  only roughly. The hand model leaves out the diagonal tables and the metal inside cells and macros, and both
  extractors leave that metal out too.
