Frame rules of the timing loop
==============================

Release 2.4's frame check took any mark that came within ``frame_len`` >> 3
of ``frame_len`` as a frame's end, and a frame off by two or more cleared the
frame flag. An unflagged disturbance that reads as a sync (AFE data held at
one level for a few cycles, above defect_level) therefore ended a false
frame. On a locked DVD 8x stream a level of +40 held for 9 cycles from
channel bit 132 of a frame moved W from 1.099 to 1.033 and cost the lock and
some 6,000 bits. Held over the sync itself, the same level moved the mark
by a few symbols and cleared the flag. At CD settings a pair of long runs in
the data is a sync, and such data kept the loop from locking.

We now end a frame at the mark nearest ``frame_len`` within the window,
pass over early marks after a trusted mark, and let a frame move W and the
flag only together with the frame before it when the two agree, by the
smaller error of the two (design specification, Frequency detector and Lock
detector; design review T10 to T15). Every end of a long run that completes
a sync is a mark, and a frame after an early untrusted mark never moves W
alone. These two came from a review of the changed rules, which found a 10T
run beside a CD sync ("10T 11T 11T 10T" gave marks at -11 and +10 and lost
the lock) and a false mark just after the first syncs of an acquisition at
DVD 1x (W_init 6% low, no lock in 120,000 cycles).

Model trials
------------

Each trial holds AFE data at a level for some cycles at a place in a frame
(scratch scripts, not committed; the committed cases follow below).

============================================  =========  ===============  =========
trials                                        count      release 2.4      now
============================================  =========  ===============  =========
held levels after syncs, locked (8x and 1x)   48         48 lose lock     none
held levels over syncs, locked (8x)           42         31 lose lock     none
CD 4x, long-run pairs in one run of ten       30         18 never lock    all lock
CD 4x, 10T before and after a sync            1          loses lock       locks
DVD 1x -6%, held level after the first sync   2          never locks      locks
============================================  =========  ===============  =========

Bits wrong with a held level are now 2 to 8 each. The pull-in ranges of
``make pullin-ranges`` are those of release 2.4 at DVD (DVD 8x -9.0% to
+14.6%, DVD 1x -8.4% to +10.5%, the 140 MHz grade -10.0% to +12.0%), and CD
4x is -5.7% to +12.3% (release 2.4: -4.9%). Two trials still fail and are
listed as limits: two disturbances in two frames in a row that move both
syncs the same way clear the flag, and at DVD 1x with W_init 8% low a held
level after the first sync kept the model from locking.

Two versions of the rules were dropped on the way. With agreement alone, at
DVD 8x 13% to 14.6% high the sync is missed every other frame and the range
fell to +12.7% (T13). With the nearest mark taken only when the window
closes, W moved late and overshot, and the CD range fell to +11.8% (T14).

Tests
-----

Six top-level cases join ``make pullin``: held_8x, held_1x, held_acq_1x,
held_acq_8x, pullin_cd4x_pairs and pullin_cd4x_sides. Five fail on release
2.4's RTL and model. held_acq_8x does not: there the false frame moved W to
1.045 and the loop still locked, at edge 6,480 instead of 3,920. The loop
testbench's frame reference follows the new rules, its streams reach each
rule, and its fault copies cover the new code. The locked top-level runs
pass on the new RTL, which matches the model word for word.

Layout trials
-------------

All three layouts were laid out anew from this RTL on the same outlines,
pins, macro places, grids and spare grids. The scan stitch needed one fix:
the ring_clk flops now split so that one chain's stretch held spare flops
alone, which no flop of the domain could end, and such a rest now joins the
stretch before it.

===========  =============  ==================  ================  =========
layout       scan netlist   utilization target  setup, slow       hold, fast
===========  =============  ==================  ================  =========
standard     54.58%         53.0% within 1.5    +0.704 ns         +0.144 ns
compact      69.51%         68.3% within 1.5    +0.559 ns         +0.147 ns
two-macro    54.16%         53.0% within 1.5    +1.457 ns         +0.145 ns
===========  =============  ==================  ================  =========

Setup and hold are the flow's own final reports at 7.142 ns (8.695 ns for
the two-macro layout), not sign-off's. The frame logic added about 390
cells to the synthesized netlist (24,417 to 24,806), which put the standard
outline's starting utilization 0.08 points past its target. That miss
stands in signoff/pending as utilization_standard. A smaller frame
detector is the next work, and no configuration has been signed off from
this RTL yet.

Sign-off runs on the trials
---------------------------

``signoff run`` on each configuration from these routed trials (not a clean
clone, and without ``--record``), on commit b3e3594's tree:

==========================  ======  =========  ========  ===================
configuration               setup   hold       power     verdict
==========================  ======  =========  ========  ===================
butterwort_tr               +2.237  +0.103 ns  22.539    29 passed, record
butterwort_tr_140           +0.684  +0.103 ns  26.659    29 passed, record
butterwort_tr_compact       +2.074  +0.103 ns  25.990    29 passed, record
butterwort_tr_compact_140   +0.521  +0.103 ns  30.858    29 passed, record
butterwort_tr_twomacro      +1.476  +0.100 ns  25.733    29 passed, record
==========================  ======  =========  ========  ===================

Setup and hold in ns, power in mW on the workload at the slow corner. Each
run passed every check but ``record``, whose figures (cell counts, excepted
endpoints and the like) are release 2.4's until a release run records them,
so each ends in SIGNOFF FAIL. The standard layout stays within its power
goals (22.6 and 26.8 mW), by 0.06 and 0.14 mW.

Sign-off's mutant run leaves five new survivors in the frame detector at
the top level (the mirror compare inverted, bit 1 of the error stuck at 1
in the magnitude for the smaller error, and the early flag of an untrusted
mark inverted in two forms). The loop testbench's fault copies of the first
three kinds fail on their own checks. The copy of the early flag inverts the
flag's value in that branch, which approximates sign-off's two forms.

Not done: ``make signoff`` on a clean clone, the release runs, and a
smaller frame detector for the standard outline's utilization.

These were done afterwards: run record release_2_5 gives the smaller frame detector, with the same
behaviour, and the sign-off of all five configurations from it.
