Mark lengths of the frame detector
==================================

Release 2.5's frame rules trusted the mark nearest ``frame_len`` once a frame
had ended, but while the loop acquired, any mark before the window after an
untrusted mark opened a new count. At W 9% to 10% low, which the
specification's DVD 1x range on the 140 MHz grade reaches (W_init 9.63
against 10.70), an 11T data run reads as 12 or 13 symbols, and 13 is a long
run at run_max 14. On data where 10T and 11T make about one run in ten, data
runs then made marks several times a frame. No frame ran from sync to sync,
two false marks a window apart ended frames with random errors (-175, +41,
-44 were seen), and agreeing pairs of those walked W away from the channel's
period. An unflagged held level in the first frames made it worse.

The 14T sync is the longest run of a DVD frame and reads as 15 or 16 symbols
at that W, two more than the data runs. So every mark now has a length (the
symbols of its long run), and the count keeps the length of the mark that
opened it (design specification, Frequency detector; design review T19 to
T22). In the window a mark more than one symbol shorter is passed over and
one at least two longer opens the next count. After an untrusted mark, a
mark before the window opens the next count only if it is at least as long.
A count that a data run opened gives way to the next sync, and a sync's
count passes over the shorter data runs.

Model trials
------------

The streams come from the project's channel generator with every run length
0.72 times as likely as the one below it and 11T taking the weight past 10T,
a Gaussian step of 0.45 channel bits, 90 LSB long runs and 3 LSB of noise
(scratch scripts, not committed; the committed cases follow below). 32 seeds
each, 400,000 cycles at DVD 1x:

=============================================  ===========  ===========
trial                                          release 2.5  now
=============================================  ===========  ===========
140 MHz grade, W_init 10.0% low                24 lock      32 lock
the same, held level in the third frame        21 lock      32 lock
140 MHz grade, W_init 12.0% high               not run      32 lock
115 MHz, W_init 8.4% low and 10.5% high        not run      32 lock each
140 MHz grade, 10.0% low, project's stream     31 lock      32 lock
115 MHz, 8% low, held level after a sync (48)  47 lock      48 lock
=============================================  ===========  ===========

The held level is AFE data at -57 LSB for 102 cycles (19 channel bits) from
bit 81 of the third frame. The last row is held_acq_1x's kind of stream at
8% low with one level after the first sync, seeds 85 to 132; its miss was
the specification's listed limit. Lock came at edges 48,974 to 81,230 in the
first row. No run of either model raised the flag with a bit wrong.

Three forms of the rules were tried on the first row. With a mark up to two
symbols shorter taken as a frame's end, a sync that reads 15 let the
13-symbol data marks in, and 3 of 32 streams failed (T21). With none
shorter taken, and without the rule that a mark two longer in the window
opens a count (T22), all 32 locked, as they did with held levels in or just
before the window. Both rules are kept for the cases they cover.

``make pullin-ranges`` now gives -11.1% to +10.5% at DVD 1x and -11.1% to
+12.0% on the 140 MHz grade (release 2.5: -8.4% and -10.0%), with DVD 8x and
CD 4x unchanged. On the long-run data above, 32 streams lock at each end of
every range except DVD 1x at 115 MHz and -11.1%, where 3 fail because the
frame error there is at the window's edge; -11.0% holds.

Tests
-----

``make pullin`` gains pullin_140_long and held_acq_140 (the first two rows,
seeds 96 and 108, 70,000 cycles). The model of release 2.5 never locks on
either, and the testbench fails the RTL of release 2.5 on both (47 and 46
errors, BENCH FAIL).
Every clean or held case now also needs the model's final W within 0.05% of
the channel's period, which the testbench compares with the RTL's W
register. Of the existing cases only held_acq_8x changed, in six words
before lock. The model's self-test gained five frame-rule tests, each
failing on the old model.

The loop testbench weighs each mark's length as the specification does, and
a new section of marks 13 to 31 long reaches every rule on both lanes. 16 new
fault copies each fail on their own check, 54 in all. One of them,
signoff-held-length, is sign-off's surviving mutant of the held branch in
the logic of the opening length; the bench passed it until a step with
marks after a held mark of another length was added.

Area and power
--------------

The detector keeps the opening length and a held mark's length, 10
registers. At unit synthesis it grows from 7,542 to 8,824 um2, and the
standard netlist from 359,731 to 361,903 um2. The standard outline's
starting utilization rose from 54.47% to 54.58%, against 53.0% within 1.5
points:

============================================  ===========
form                                          utilization
============================================  ===========
six compares of the two lanes' lengths        54.61%
one difference of run and opening length      54.58%
no stored length for the held mark            54.60%
============================================  ===========

The second is kept. The third would also change the rule. The miss stands
in signoff/pending as utilization_standard. Grouping the held mark's gap
and length under one load enable, so that synthesis might gate their clock,
gave no clock gate and more area, and was dropped. The compact and
two-macro outlines start at 69.57% and 54.19%, within their targets.

The layouts changed more than the netlist: wire length rose 4%, and the
standard layout at 115 MHz gained 25 clock-tree buffers and 460 slew buffers.
A sign-off power run on the routed standard layout gave 22.59992 mW against
the goal of 22.6 mW, and a second build of the same commit in another folder
gave the same figure, so the flow repeats it exactly. Run record
release_2_6 has the signed-off figures.
