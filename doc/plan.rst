Butterwort-TR design specification
==================================

Butterwort-TR is the timing recovery block of the DVD/CD read channel. The
analog front end (AFE) hands us two 8-bit samples per adc_clk cycle at a fixed
230 MS/s (280 MS/s at the 140 MHz speed grade), asynchronous to the disc. We equalize them, keep the last 2,048
words (8,192 samples) in a sample ring, interpolate the stream at the symbol
instants that a Mueller-Muller timing loop finds, slice the interpolated
samples into channel bits and hand them to the decoder in 32-bit words through
an asynchronous FIFO on dec_clk. A register ring on ring_clk configures the
block and reads its status.

Speed grades. One RTL is laid out in two outlines, the standard and a
compact one (Compact outline, below), and each layout is signed off twice: at
the specification's 115 MHz adc_clk (8.695 ns, 230 MS/s) and at a 140 MHz
speed grade (7.142 ns, 280 MS/s). The other clocks, every port budget in ns
and the targets are the same at both. Positions and rates below in
sample periods hold at both grades, so what changes with the grade is what
a sample period means in time. The workload (DVD 8x at the same
oversampling) carries 209.3 Mb/s at 115 MHz and 254.8 Mb/s at 140 MHz. The
period W must stay below 16 samples, so the lowest channel rate is 14.4 Mb/s
at 115 MHz and 17.5 Mb/s at 140 MHz. DVD 1x (26.16 Mb/s) runs at both
grades, at W = 8.79 and 10.70; CD 4x (17.29 Mb/s) runs only at 115 MHz.

The block is one flat level, ``butterwort_tr``, in IHP SG13G2, with six SRAM
macros. This document is the specification that the RTL, the reference model
and the testbench are written from. The port and register behaviour is in the
interface specification (Butterwort-TR interface specification).

.. contents::
   :local:
   :depth: 1


Data flow
---------

Every adc_clk cycle carries exactly two samples through the front end, so
nothing upstream of the FIFO stalls.

.. code-block:: text

   afe_data0/1 -> input registers -> equalizer -> defect detector -> ring write
                                                                        |
   ring read -> Farrow coefficient filter -> interpolator lanes 0, 1 ---+--> slicer -> packer -> bit FIFO -> dec_word
                        ^                        |                     |
                        |                        v                     |
                        +---- NCO <- loop filter <- TED, run-length FD |
                                                 asymmetry compensator-+

============================  =============================================  ======================
unit                          what it does                                   rate
============================  =============================================  ======================
equalizer                     symmetric FIR, TAPS taps, two lanes            2 samples per cycle
sample ring                   four 512x32 single-port macros, defect         1 write and 1 read
                              detector and queue, replay controller          per 2 cycles
interpolators                 shared Farrow coefficient filter, two cubic    0, 1 or 2 symbols
                              Lagrange lanes in Horner form                  per cycle
timing loop                   Mueller-Muller TED, run-length frequency       once per cycle
                              detector, PI loop filter, NCO, lock detector
asymmetry compensator         four-sample zero-crossing polarity detector,   per zero crossing
                              polarity counter, threshold, integrator
slicer                        decision, RLL(2,10) run correction, NRZI,      0 to 2 bits per cycle
                              32-bit packer
bit FIFO                      1,024 x 32 in two two-port 512x32 macros       1 word per 16 cycles
register ring                 six stations on ring_clk                       1 beat per ring_clk
============================  =============================================  ======================

The loop always reads from the sample ring, never straight from the
equalizer, so live operation and replay use one path and give identical bits.

Number formats
~~~~~~~~~~~~~~

All samples are two's complement. ``>>>`` is an arithmetic shift right
(rounding toward minus infinity), ``sat_n(x)`` clamps to the n-bit signed
range. Positions and periods are in sample periods (1/230 MHz, or 1/280 MHz
at the 140 MHz grade).

==================  ==================  ===========================================
quantity            format              note
==================  ==================  ===========================================
AFE sample          S8                  afe_data0 is the earlier sample of the pair
equalizer tap       S10, 8 fraction     h = 256 is a gain of 1.0
equalized sample    S8                  stored in the ring
Farrow C3, C2, C1   S12                 six times the Lagrange coefficients
Farrow C0           S11                 six times the base sample
mu                  U8, 8 fraction      0 <= mu < 1
Horner h1, h2       S13
interpolated y      S14                 six times the sample scale (y6)
TED sample y_t      S8                  sat_8(y >>> 3)
error e, e_sum      S10, S11
phase correction v  S16, 16 fraction    clamped to -0.5 .. +0.5 - 2^-16
period W            U28, 24 fraction    1.0 <= W < 16.0
NCO position p      U21, 16 fraction
slicer offset       S11                 y6 units, clamped to -512 .. +512
==================  ==================  ===========================================


Cycle numbering and start
-------------------------

The datapath starts on the first valid sample pair after reset. Cycle 0 is
the rising edge of adc_clk at which the input registers first capture
afe_valid = 1 after adc_rst_n has been released. Before that edge the input
registers, equalizer delay line and every stream counter stay at their reset
values, and configuration written through the ring before that edge is in
force from cycle 0. From cycle 0 on, pair n is the pair captured at edge n.
A pair captured with afe_valid = 0 is taken as two zero samples, and its
valid bit travels with it.

Sample indices count from the first sample of pair 0 (sample 2n is the earlier
sample of pair n). All stream timing below is given as an edge number
relative to cycle 0, or relative to another edge.

After adc_rst_n has risen, the reset synchronizer releases the adc_clk logic
at the second rising edge, so the input registers capture from the third
rising edge of adc_clk after adc_rst_n rises. The bench therefore holds
afe_valid low until the configuration is written, and the model starts at
the first valid pair.


Equalizer
---------

The equalizer is a symmetric FIR of TAPS taps (odd, 7 to 13, 9 by default,
a parameter of the top). Its (TAPS+1)/2 coefficients h[0] .. h[c], with
c = (TAPS-1)/2, are registers of station 0. Tap k multiplies x[m-k] and, by
symmetry, x[m-(TAPS-1-k)], and h[c] is the centre tap:

.. code-block:: text

   acc[m] = h[c]*x[m-c] + sum_{k=0}^{c-1} h[k]*(x[m-k] + x[m-(TAPS-1-k)])
   e[m]   = sat_8((acc[m] + 128) >>> 8)

Samples before sample 0 are zero. Two lanes compute e[2n] and e[2n+1] in
every cycle. The latency is fixed at four cycles: the equalized pair of pair
n is in the equalizer output register after edge n+4, whatever TAPS is.

The defaults give a gain of 1.0 at DC and 1.5 at the Nyquist frequency:
h[c] = 320, h[c-1] = -32, all others 0.


Sample ring
-----------

Word w of the ring holds equalized samples 4w .. 4w+3, the earliest in bits
[7:0]: ``{e[4w+3], e[4w+2], e[4w+1], e[4w]}``. The word address is 11 bits
(2,048 words), bank = address bits [10:9], row = bits [8:0]. Writes use the
even edges and reads the odd edges, so a single-port bank never sees two
requests at one edge.

Write side
~~~~~~~~~~

Word w is written at edge 2w+6, from the equalizer output register (pair
2w+1) and the write holding register (pair 2w). The write pointer wp is the number of
words written so far, modulo 2,048: after edge 2w+6 it is w+1.

Defect detector
~~~~~~~~~~~~~~~

The defect detector watches the words as they are written. Word w is
defective when either of its pairs was captured with afe_valid = 0, or when
all four of its samples have ``|e| < defect_level`` (station 1, default 16).
The level test suits DVD speeds, where a word spans about 3.6 symbols. At CD
and low DVD speeds a word spans less than half a symbol and every zero
crossing would pass the test, so there the level is set to 0 and only blanks
(afe_valid low) are found.
The detector keeps a flag ``in_defect`` and a queue of four entries
{S, E, closed}. At the write edge of word w:

- defective and not in_defect: a defect starts with S = w. If the queue has
  a free entry it gets {S = w, closed = 0}; if the queue is full, the new
  defect is merged into the youngest entry, which becomes open again
  (closed = 0) and keeps its S. in_defect is set and the defect counter
  advances.
- good and in_defect: the youngest entry gets E = w, closed = 1, and
  in_defect is cleared.

So a defect spans words S .. E-1, and E is the first good word after it. The
loop is held across merged defects and the good words between them, and
never reads an unflagged defect word.

Read side and replay
~~~~~~~~~~~~~~~~~~~~

The replay controller decides at each odd edge t which word to read, reads it
(the macro samples the address at edge t), and tags it. Its view at edge t is
the write pointer and queue as registered at edge t-1. The distance

.. code-block:: text

   D = (wp - A) mod 2048

between the write pointer and the address A being read is held between
D_min (station 1, default 32 words) and D_max (default D_min + A_pass/2 =
160 words, at most 1,984) at every read. The loop reads one word every two
cycles, as fast as the ring is written, so D only changes where the read
address jumps.

The controller has five states:

=========  ==========================================  =========  ======  =========
state      meaning                                     gains      bits    loop
=========  ==========================================  =========  ======  =========
IDLE       before the first read                       -          -       -
ACQ        acquisition in place, A_pass/2 words        acq        FIFO    runs
TRACK      tracking (also pass 2 of a replay)          trk        FIFO    runs
HOLD       reading through a defect                    -          none    held
PASS1      pass 1 of a replay, A_pass/2 words          acq        none    runs
=========  ==========================================  =========  ======  =========

A_pass is the pass length in cycles (station 1 register ``pass_len`` holds
A_pass/128, 2 to 8, default 2, so A_pass = 256 and a pass is 128 words).
ACQ and pass 1 take A_pass from ``pass_len`` when they begin (at the start
word, at the end of a start hold and at a replay decision) and keep it for
their length, their marks and the rewind, so a write to ``pass_len`` takes
effect from the next ACQ or pass 1.

At each odd edge, in this order:

1. IDLE: once wp >= D_min, read A = 0 as the start word, tagged *start*.
   D is then exactly D_min. If the oldest queue entry has S = 0 (the
   equalizer is still filling, or pair 0 or 1 was a blank), the word is read
   held and the state is HOLD, otherwise ACQ. A hold that starts at the
   start word ends in ACQ at its E, with no replay decision and no count,
   since no locked pass came before it.
2. TRACK or ACQ, and the oldest queue entry has S = rp: go to HOLD and read
   rp held. A pending lock loss is dropped.
3. TRACK with a pending lock loss: the loss is a defect of length zero that
   ends at the current read address E = rp. Take the replay decision
   (below) for E and read E as the first word of the new state.
4. HOLD: when the oldest entry is closed, the target is its E if
   ``(wp - E) mod 2048 >= D_min``, else ``wp - D_min``. If the target lies
   ahead of rp (between rp and wp), the read jumps to it. When the word read
   is E, the entry is popped and the replay decision is taken for E, with E
   read as the first word of the new state. Otherwise the word is read held.
5. PASS1: words are read in order, A_pass/2 of them from E_r. A word that
   lies inside any queue entry (``(A - S) mod 2048 < (E - S) mod 2048``, or
   ``(A - S) mod 2048 < (wp - S) mod 2048`` for an open entry) is read held,
   with no jump and no pop, and the first word after a held run is read
   unheld and tagged *resume*. Every entry is checked, not only the oldest,
   because pass 1 can run past several defects that all stay queued for
   pass 2. After the last pass-1 word the read rewinds to E_r, tagged
   *load*, and the state becomes TRACK.
6. ACQ: after A_pass/2 words counted from its first word, the state becomes
   TRACK.
7. Otherwise the read address advances by one.

A pending lock loss is cleared at every odd edge, whether it was taken or
not. In the steps above rp is the address that follows the last word read.

The replay decision for an end E, with D = (wp - E) mod 2048 at that edge:
if ``D + A_pass/2 <= D_max`` the defect is replayed: E_r = E, state PASS1,
the replay counter advances. Otherwise the loop reacquires in place: state
ACQ, and the not-replayed counter advances. Either way the first word is
tagged *resume*.

D stays in bounds. In TRACK, ACQ and PASS1 it does not move. A jump in HOLD
lowers it, never below D_min. The rewind raises it by exactly A_pass/2, and
the decision allowed that only where D + A_pass/2 <= D_max. The bounds are
those in force at the decision: a D_max lowered or a D_min raised later is
met from the next decision or jump on.

Tags
~~~~

Each word read is split into two pairs, the first carrying samples 0 and 1.
Every pair carries these tags to the loop:

=========  ===============================================================
tag        meaning
=========  ===============================================================
start      first pair after IDLE: p = 0, W = W_init
resume     first pair after a hold, jump or replay decision
load       first pair of pass 2: p = p_E, W = W_est
hold       loop held: no correction, no frequency update, no ASC update
deliver    the pair's bits go to the FIFO
acq        acquisition gains (else tracking)
mark1      pass-1 pair j1 = A_pass/2 (first pair of word E_r + A_pass/4)
mark2      pass-1 pair j2 = A_pass - 64 (first pair of word E_r + A_pass/2 - 32)
=========  ===============================================================

start, resume, load, mark1 and mark2 sit on the first pair of a word only.
Pairs read in HOLD, and held pairs inside PASS1, carry hold. Pairs of PASS1
carry acq and not deliver; pairs of ACQ carry acq and deliver; pairs of
TRACK carry deliver.

Read pipeline
~~~~~~~~~~~~~

The word read at odd edge t is taken from its bank at edge t+2, the next
odd edge, so the read has two cycles. This rests on three rules of the
ring. Reads come at odd edges only. A bank is written with A_REN low, and a
bank that is neither read nor written has A_MEN low. The output then holds
from one read of a bank until its next, provided that the macro keeps
A_DOUT through a write with A_REN low.

That proviso matters on every layout. The ring writes at t+1, to the bank being
read on 512 - D of every 512 reads, so on most reads at the default
registers (D of 32 to 160). The macro's data sheet shows no A_DOUT in a
write cycle, in its truth table or its waveform, and its Liberty
clock-to-output arc has no condition, so timing analysis cannot see the
dependence. Only the macro's simulation model holds the output through the
write, and the read rests on that model. The two-macro layout's held read
(Two-macro derivative) rests on it too. The chip team should confirm the
behaviour with the memory's supplier before tapeout (integration notes,
Limits of the views).

At edge t+2 the first pair goes onto the read bus and the second pair into
the read holding register, which puts it on the bus at edge t+3. The first
pair is thus the stream pair of edge t+2 and the second that of edge t+3,
and the bus is a register. The tags of the word travel with its pairs, the
first pair's tags on the bus at t+2 and the second pair's at t+3. The bus,
the read holding register and their tags reset to zero with adc_rst_n, so
that no stale pair or tag reaches the loop after a reset. The Farrow
coefficient filter needs the next pair too, so the coefficient sets of the
first pair are registered at edge t+4. The NCO handles that pair at edge
t+4, and the second pair at edge t+5. We write N(j) for the edge at which
the NCO handles loop pair j.


Interpolators
-------------

For each sample position m of the stream the Farrow coefficient filter forms
the cubic Lagrange coefficients from x[m-1], x[m], x[m+1], x[m+2], scaled by
six so that they are integers:

.. code-block:: text

   C3 = -x[m-1] + 3*x[m] - 3*x[m+1] + x[m+2]
   C2 =  3*x[m-1] - 6*x[m] + 3*x[m+1]
   C1 = -2*x[m-1] - 3*x[m] + 6*x[m+1] - x[m+2]
   C0 =  6*x[m]

Each loop pair j (samples 2j, 2j+1) has two sets, base 0 (m = 2j) and
base 1 (m = 2j+1). Across a word boundary that the read address jumps over,
x[m-1] and x[m+2] come from the neighbouring pairs in stream order, whatever
words they were read from.

Each lane evaluates the polynomial in Horner form for an instant at
m + mu, with mu in 1/256:

.. code-block:: text

   h1 = C2 + ((C3 * mu) >>> 8)
   h2 = C1 + ((h1 * mu) >>> 8)
   y  = C0 + ((h2 * mu) >>> 8) - offset

y is six times the interpolated sample (y6). The pipeline of a lane for the
symbol that the NCO places at edge N(j):

=======  ==========================================================
edge     register
=======  ==========================================================
N(j)+1   coefficient select: C3, C2, C1, C0 of the chosen base, mu
N(j)+2   h1, with C1, C0 and mu carried
N(j)+3   h2, with C0 and mu carried
N(j)+4   y (Horner step 3, minus the asymmetry offset)
=======  ==========================================================

mu travels with its symbol: step 2 uses the mu registered at N(j)+2 and
step 3 the one at N(j)+3. Each mu bit drives a row of partial products, so
each mu register is kept in two copies, one for the low and one for the high
half of the row, so that no bit drives more than 8 loads. The copies carry a
keep attribute so that synthesis does not merge them.


Timing loop
-----------

Error detector
~~~~~~~~~~~~~~

At edge N(j)+5 the TED registers, for each symbol of pair j in order (lane
0, then lane 1):

.. code-block:: text

   y_t = sat_8(y >>> 3)
   d   = +1 if y >= 0 else -1
   e   = y_t * d_prev - y_prev * d

where y_prev and d_prev belong to the symbol placed before it. The first
symbol at or after a start, resume or load pair has no predecessor and
e = 0. e_sum is the sum of the pair's errors (0 with no symbol). Positive e
means early sampling.

Frequency detector
~~~~~~~~~~~~~~~~~~

The detector counts runs of equal decisions d over the symbols of pairs that
are not held. A run counter saturates at 31. For each symbol: if d equals the
previous decision the run grows, and when it reaches run_max + 1 (station 2,
default 14) a long-run event is counted; otherwise, if the run that ends is
shorter than 3, a short-run event is counted, and a new run of 1 starts. The
first symbol at or after a start, resume or load pair starts a run of 1
without an event.

These events only see errors of W above about 7%, because the timing error
detector keeps the instants on the transitions and a slip then falls inside
a long run, where a run of 3 to 11 still reads as a legal length. So the
detector also measures the frame. A DVD frame is 1,488 channel bits and
opens with a 14T sync run, longer than any data run. A run of at least
run_max - 1 symbols (and at least 2) is a long run, and ``sync_runs`` long
runs in a row (station 2, default 1) make a sync. Every symbol that ends a
long run which completes ``sync_runs`` long runs in a row is a frame mark, so
at CD a 10T run before or after the two 11T runs of the sync gives a second
mark beside the one at the sync. The detector counts the symbols of unheld
pairs from one mark to the next, N, counting the first mark and not the
second. The count saturates at 4,095. With ``frame_len`` (station 2, default
1,488) the frame error is

.. code-block:: text

   dN = N - frame_len,   a frame's end only if |dN| <= frame_len >> 3

Normally every frame is 0. The sync ends a frame every ``frame_len``
symbols, each frame agrees with the one before it, and W does not move. The
rules below decide which mark ends a frame and when a frame moves W, so that
a false mark (an unflagged disturbance that reads as a sync, or a long-run
pair in CD data) costs neither the lock nor W.

The count and the long-run count restart with the runs, at the first symbol
at or after a start, resume or load pair, which also drops a waiting early
mark (below) and the trust. The first mark after that opens a count. The
second mark, wherever it falls, opens the next count untrusted, so the first
frame after a restart is not taken, because decisions just after a defect
can form a long run that passes for a sync.

Every mark has a length: the symbols of the long run that makes it (the
last of the ``sync_runs`` long runs, as the run counter holds it, so at most
31). The count keeps the length of the mark that opened it. The sync is the
longest run of a DVD frame, and a mark's length tells the sync from a data
run that W far off makes long: at W 10% low the 14T sync reads as 15 or 16
symbols and an 11T data run as 12 or 13, which is a long run, so that data
runs make marks several times a frame.

After that, a mark ends a frame only inside the window \|dN\| <=
``frame_len`` >> 3, and only if it is at most one symbol shorter than the
mark that opened the count. Within the window the nearest such mark to
``frame_len`` ends it. A mark with dN >= 0 ends the frame at once. A mark
with dN < 0 waits until the count reaches ``frame_len`` + \|dN\|, where a
mark would be as far off, and a later mark in the window that is nearer
takes its place (a mark at exactly ``frame_len`` + \|dN\| does not). The
count that a mark ending a frame opens keeps that mark's length. A mark
that ends a frame is trusted. A mark in the window that is more than one
symbol shorter than the mark that opened the count is passed over. One that
is at least two symbols longer opens the next count untrusted and not early,
and drops a waiting early mark, because the mark that opened the count was
then no sync. After a trusted mark, a mark before the window is no frame's
end and the count goes on, so a false mark anywhere in the frame is passed
over. After an untrusted mark, a mark before the window opens the next count
untrusted and early if it is at least as long as the mark that opened the
count, and is passed over if it is shorter. A mark after the window opens
the next count untrusted, as a missed or false sync. So a count that a data
run opened gives way to the first sync after it, and a count that a sync
opened passes over the shorter data runs in its window.

A frame then counts with the frame just before it, when that one ended at
the trusted mark that opened it. The two agree when both have dN = 0 or both
are off the same way. Two frames that agree move the frame flag of the lock
detector (set if both are 0, cleared if both are off) and move W by the
smaller of their two errors. A frame that does not agree moves neither, so a
false mark or a sync read a few symbols off, which give one frame off and
then a frame of 0 or off the other way, cost neither the lock nor W. While
the frame flag is clear, a frame after an untrusted mark that was not early
moves W alone, because at a large error of W the sync is often read too
short and missed, so that two frames in a row are rare. A frame after an
early untrusted mark does not (the second mark after a restart counts as
early when it falls before the window),
because a false mark just after a sync makes exactly such a frame.

``frame_len`` = 0 turns the frame check off. A write of ``frame_len`` or
``sync_runs`` takes full effect from the next start, resume or load pair;
within the segment of the write a frame can be counted under either
value. Every slip moves a mark
by one symbol, so in a false lock dN is not 0 and W moves towards the
channel's period at every frame. For CD (588-bit frames, a sync of two 11T
runs) firmware sets run_max 11, ``frame_len`` 588 and ``sync_runs`` 2.
A long run is then any run of 10T or more, and CD data can hold two such
runs in a row. EFM (IEC 60908) limits runs to 3T to 11T and picks its
merging bits so that the sync pattern of two 11T runs does not arise in the
data, but it sets no rule against a 10T run beside a 10T or 11T run. The
frame rules above do not rely on their absence.

Two limits remain. Two disturbances in two frames in a row that move both
syncs the same way give two frames off the same way, which clear the flag
and move W by the smaller error (at most a few symbols). And while the flag
is clear, a false mark in the window that is about as long as the sync (one
symbol shorter up to one longer) and nearer ``frame_len`` than the sync
still ends the frame, and can move W once by that frame's error.

The events of pair j act at edge N(j)+6, and a frame taken in pair j acts
one pair later, with pair j+1:

.. code-block:: text

   fd(j)    = (long(j) - short(j)) << fd_shift  +  frame(j-1)
   frame(j) = dN(j) << (24 + octave - b)          (0 if no frame moves W in pair j)

The octave is that of W_init as taken at the last start pair (Loop filter),
and b is the number of bits of ``frame_len`` (11 for 1,488). The exact
correction would be W * dN / frame_len, and 2^octave and 2^b stand in for
W and ``frame_len`` so that no multiplier is needed. Here dN is the error
that moves W (the smaller of two that agree, or a lone frame's). The step is
dN * 2^(octave - b) against the exact W * dN / ``frame_len``, a ratio of
(2^octave / W) * (``frame_len`` / 2^b). With the octave rounded, 2^octave / W
lies between 2/3 and 4/3 and ``frame_len`` / 2^b between 1/2 and 1, so the
step is between a third and four thirds of the frame's error. It is below 1
at the DVD and CD settings (0.66 at DVD 8x and 1x, 0.54 at DVD 1x on the
140 MHz grade, 0.69 at CD 4x), so that W approaches the channel's period from
one side, frame by frame, and the loop filter then pulls in the remainder.
With W_init 1.5 and ``frame_len`` 2,047 it is 1.33, and W then approaches
from alternating sides.

The loop meets these pull-in ranges, as the error of W_init against the
channel's period with every other register at its default (CD 4x with
run_max 11, ``frame_len`` 588, ``sync_runs`` 2, and defect_level 0 at DVD 1x
and CD 4x). Within them the model locks with no bit wrong after lock on each
of three streams (``make pullin-ranges``, seeds 61 to 63, 1 LSB of noise at
DVD 8x and CD 4x, 3 LSB at DVD 1x):

=====================  ======  ================  ===================  =================
speed                  W       W_init error      edges to lock at 1%  long-run data
=====================  ======  ================  ===================  =================
DVD 8x                 1.099   -9.0% to +14.6%   3,920 to 4,944       -9.0% to +14.6%
DVD 1x                 8.792   -11.1% to +10.5%  29,774 to 37,966     -11.0% to +10.5%
DVD 1x, 140 MHz grade  10.70   -11.1% to +12.0%  41,294 to 46,670     -11.1% to +12.0%
CD 4x                  13.305  -5.7% to +12.3%   16,462 to 19,534     -5.7% to +12.3%
=====================  ======  ================  ===================  =================

At -9.0% at DVD 8x W reaches its floor of 1.0. Beyond the DVD ranges the
flag never rose with a bit wrong, up to errors of 16%. Beyond the CD range,
at -5.8% to -6.0%, two streams of three had 4 or 8 bits wrong in one word
after the flag rose, while the phase still settled.

The last column holds the ends at which 32 streams of data richer in long
runs all lock with no bit wrong after lock. Every run length there is 0.72
times as likely as the one below it and 11T takes the weight of every
length past 10T, so 10T and 11T together make about one run in ten. Each
transition is a Gaussian step with a standard deviation of 0.45 channel
bits, long runs reach 90 LSB and the noise is 3 LSB. CD frames there let
two long runs follow each other except two 11T runs. DVD 1x streams run
400,000 cycles, CD 4x 200,000 and DVD 8x 60,000. At DVD 1x at 115 MHz and
-11.1%, three of the 32 streams did not lock, because the frame error there
is at the edge of the window (``frame_len`` >> 3).

Loop filter
~~~~~~~~~~~

The loop filter registers v and W at edge N(j)+6, from e_sum of pair j. With
kp and ki the acquisition or tracking shifts of pair j (station 2), each
raised by the octave of W_init and capped at 15:

.. code-block:: text

   v(j+7) = clamp(e_sum(j) << kp, -32768, 32767)             (2^-16 sample)
   W(j+7) = clamp(W(j+6) + (e_sum(j) << ki) + fd(j), 2^24, 2^28 - 1)  (2^-24)

The error of pair j is ignored (taken as zero, with fd(j) = 0) when pair j is
held, or when any of pairs j+1 .. j+7 carries start, resume or load. This
drops the corrections that were in flight across a discontinuity of the
stream.

The octave is that of W_init as taken at the last start pair, rounded: 0
below 1.5, 1 below 3.0, 2 below 6.0, 3 below 12.0 and 4 above (DVD 8x: 0,
DVD 1x: 3 at both grades, CD 4x: 4). v and W count in samples while the
error detector measures the phase in symbols, so without it a correction at
W = 8.79 would move the phase eight times less than at DVD 8x, and the loop
at DVD 1x would pull in no more than 0.05%. The raised shifts are taken from
the registers one edge after a write.

At a start W takes W_init << 12 (station 2, U4.12, default 4502, so
1.09912); at a load it takes W_est << 8. The NCO uses W16 = W >> 8.

NCO
~~~

The NCO keeps p, the position of the next symbol instant relative to the
first sample of the current pair, in 2^-16 sample. For pair j it takes p_in
(p, or 0 at a start, or p_E at a load), the correction v = v(j) (0 at a
start, resume or load pair, and when pair j is held) and the period W16, and
places up to two instants. All quantities below are in 2^-16 sample,
ONE = 65,536 and TWO = 131,072:

.. code-block:: text

   if p_in >= TWO:  p1 = p_in + v, used = 1
   else:            p1 = p_in,     used = 0
   if p1 < TWO:
       lane 0 at p1
       step = max(W16 + (used ? 0 : v), ONE)
       q = p1 + step
       if q < TWO:  lane 1 at q, r = q + W16
       else:        r = q
       p = r - TWO
   else:
       p = p1 - TWO

An instant at position P selects the coefficient set of base P[16] and mu =
P[15:8]. The correction is thus added once per pair: to the stored position
when no instant falls in the pair (low disc speeds, where W > 2), otherwise
to the step that follows the first instant. p never goes negative, because
``|v| <= 0.5``, and a pair never needs a third instant, because the step is at
least 1.0.

The loop delay is counted from the edge that registers a symbol's
coefficient set and mu (N(j)+1) to the edge that registers a mu containing
that symbol's error (N(j+7)+1 = N(j)+8): 7 cycles, against 9 allowed.

=====  ========  ===============================================
cycle  edge      stage
=====  ========  ===============================================
1      N(j)+2    Horner step 1, C3*mu + C2
2      N(j)+3    Horner step 2
3      N(j)+4    Horner step 3, minus the asymmetry offset
4      N(j)+5    decisions, TED error per lane, sum of lanes
5      N(j)+6    loop filter, frequency detector on the W path
6      N(j)+7    NCO places the instants of pair j+7
7      N(j)+8    coefficient select and mu registers
=====  ========  ===============================================

The two spare cycles are kept for placement. The Farrow coefficient filter
and the run corrector sit outside the loop.

Lock detector
~~~~~~~~~~~~~

A window counts 256 pairs that are not held. It sums the frequency
detector's long-run and short-run events. Beside it a frame flag records
whether the frames agree with frame_len. Two frames in a row that agree set
it when both have dN = 0 and clear it when both are off the same way
(Frequency detector). Two are needed to set it because a loop that still
slips now and then can give one frame of the right length (at CD's 588 bits
in particular), and two to clear it because one decision a symbol late or
early at a sync, a sync read a few symbols off or a false mark gives one
frame off and then one of 0 or off the other way, while a slipping loop
gives frames off the same way. A
start pair and a lock loss clear the flag, and a resume or load pair keeps
it. At the end of a window: lock is set if the sum is at most lock_on
(default 2) and the frame flag is set, and otherwise cleared if the sum is
at least lock_off (default 12) or the frame flag is clear. If both hold,
lock is set. A frame taken in the window's last pair counts. With
``frame_len`` = 0 the frame flag is taken as set. A change from locked to
unlocked is a lock loss, which the replay controller takes at its next odd
edge if it is then in TRACK (otherwise it is dropped). The window and the
lock flag restart at start and resume pairs. The lock flag of a window is
registered at N(j)+6 of its last pair j. Windows restart on first pairs and
holds cover whole words, so a window always ends on a second pair. For the
word read at edge t that is N(j) = t+5, the flag is registered at the even
edge t+11, and the loss is taken at t+12.

Servo outputs
~~~~~~~~~~~~~

Both servo outputs are registers on adc_clk. servo_defect is in_defect of
the defect detector one edge later: for a defect written from word S, it
rises at edge 2S+7, one edge after the write edge of S, and falls one edge
after the write edge of its first good word.

The servo uses servo_lock to qualify its tracking. The lock flag alone
would not serve, because it is only renewed at the end of a window and
cleared at a restart, while the loop reaches a defect a whole ring delay
after it is written (2D edges: about 64 when tracking at D_min, some 320
after a replay) and holds across it, so it would read 1 from a defect's
first word until well after the loop has left it. So
servo_lock reads 0 from the edge at which servo_defect rises until the lock
detector has restarted its window at the resume after the last defect in the
queue, and at every other edge it is the lock flag one edge later. Station
2's register 0x0A reads the flag itself. The rule uses one more register,
pending, which resets to 0. At each adc_clk edge e, with the values as they
stood before e:

- pending becomes 1 if in_defect is 1. Otherwise it keeps its value,
  unless the lock detector takes a start or resume pair at e while the
  queue is empty, which clears it.
- servo_lock becomes lock AND NOT in_defect AND NOT pending.

servo_lock thus reads 0 at the edge at which servo_defect rises, because
in_defect is servo_defect's next state. At the edge R at which the restart
with an empty queue clears pending, servo_lock still reads 0, since pending
was 1 before R. The restart clears the flag at R too, so after R servo_lock
follows a flag that is 0, and it comes back only at the end of a whole
window that begins at R. Two weaker masks fail:

- one that ends when the queue empties. The entry is popped at the odd edge
  t that reads E, and the resume pair of E reaches the lock detector at
  t+10, so for about 11 edges the stale flag would be let out.
- one that ends once the queue is empty and the flag reads 0. After a short
  hold, unheld pairs read before the hold are still in the pipeline between
  the pop and the restart, and they can end a window and set the flag.

The cases, for a defect written from word S with its first good word E:

==========================  =====================================================
case                        servo_lock
==========================  =====================================================
first edge of a defect      0 at 2S+7, the edge at which servo_defect rises
one defect, tracking        0 from 2S+7 until the resume pair of E reaches the
                            lock detector, 10 edges after the read of E pops the
                            entry, then the flag, 0 until a window ends locked
back-to-back defects        a second defect written before the first one's
                            resume keeps the queue non-empty at that restart,
                            so 0 until the resume after the second
merged in a full queue      a fifth defect reopens the youngest entry, so the
                            queue is not empty until that entry is popped, and
                            0 until the resume after it
defect at the start word    the start pair restarts the window while the entry
                            is queued, which does not end the mask; 0 until the
                            resume at E
replay                      the first pass-1 word is tagged resume after the
                            pop, so with no other defect queued the mask ends
                            there. Resumes after held runs inside pass 1, over
                            defects that stay queued for pass 2, do not end it
lock loss in TRACK          no entry is queued, so only a pending mask from an
                            earlier defect can be ended by its resume
reset of adc_clk's domain   pending and servo_lock reset to 0 with adc_rst_n,
                            and the queue and the flag with them
==========================  =====================================================

servo_out holds pending and
the mask, the lock detector's restart reaches it through the timing loop,
and the defect queue's empty flag through the sample ring. The DVD 1x run
at 140 MHz judges lock from the lock flag, since servo_lock reads 0 through
the blank that ends every case, and checks that servo_lock reads 1 at the
start of that blank.

Replay phase estimate
~~~~~~~~~~~~~~~~~~~~~

Pass 2 starts at E with the phase that the pass-1 lock implies. At the mark1
and mark2 pairs of pass 1 the NCO records (N_1, P_1) and (N_2, P_2): N is
the number of instants placed since the first pass-1 pair, not counting the
mark pair, and P is p_in of the mark pair. The instant N_k then lies at
2*j_k + P_k samples from E. The straight line through the two points gives
the period and the phase at E:

.. code-block:: text

   W_est = (2*(j2 - j1)*ONE + P_2 - P_1) div (N_2 - N_1)
   t_E   = 2*j1*ONE + P_1 - N_1*W_est
   p_E   = t_E mod W_est            (0 <= p_E < W_est)

div is unsigned division rounding down. W_est is clamped to ONE .. 16*ONE-1.
If N_2 <= N_1, W_est = W16 and p_E = 0. The estimate is computed serially
(restoring division, shift-and-add multiply, repeated subtraction or
addition) in at most 64 cycles, which fits between mark2 and the load pair.


Asymmetry compensator
---------------------

The compensator watches the symbols of pairs that are not held, in order,
with their y_t. It keeps the last four, D1 (oldest) to D4. After each symbol,
when all four are valid and D2, D3 have different signs (a zero crossing):
the polarity counter pc counts up if D1 + D4 > 0 and down if D1 + D4 < 0,
and a crossing with D1 + D4 = 0 counts neither way. A count up that leaves
pc at or above +asc_threshold raises the offset by asc_step and returns pc
to 0, and a count down that leaves pc at or below -asc_threshold lowers the
offset by asc_step and returns pc to 0. Other counts only move pc. For
example, with pc at +5 and asc_threshold written as 3, the next count up
steps and a count down takes pc to +4, and with a threshold of 0 every
count steps. The offset is clamped to -512 .. 512 and is subtracted in
Horner step 3. The window empties at start, resume and load pairs. The
offset is registered at edge N(j)+6 from the symbols of pair j. Defaults:
enabled, threshold 8, step 1.


Slicer and packer
-----------------

Each symbol's raw decision is b = 1 if y >= 0, else 0. The run corrector is a
window of four symbols w0 (oldest) .. w3. For every symbol, in order, the
window shifts (w0 leaves as the corrected symbol) and then, with all four
valid:

- if w0 = w2 and w1 differs: w1 takes w0's value (run of one);
- else if w1 differs from w0, w2 = w1 and w3 differs from w2: w3 takes w2's
  value (a run of two is extended to three).

Each symbol belongs to a segment, and a new segment starts with the first
symbol at or after a start, resume or load pair. The rules apply only when
all four symbols of the window belong to one segment, so that symbols from
before a discontinuity (the end of pass 1, or held symbols) never correct
the first symbols after it.

The run corrector can be turned off (station 4); the window then still
delays the symbols. A corrected symbol leaving the window becomes the
channel bit c = b XOR b_previous (NRZI: a transition is a 1), except that the
first symbol of a segment gives c = 0, because the transition into it is
unknown. The bit is delivered when its symbol's pair carried deliver. The
packer fills 32-bit words with delivered bits, the earliest in bit 31, and
writes a full word to the FIFO.


Bit FIFO
--------

The FIFO holds 1,024 words in two two-port 512x32 macros (macro 0 words
0..511, macro 1 words 512..1023), written by adc_clk on port A and read by
dec_clk on port B. The pointers are 11-bit binary and cross as Gray code
through two-flop synchronizers. The copy of the write pointer on the read
side has two more stages, so that a flush caused by adc_rst_n reaches the
read side before the write pointer's reset value does. A word is read only
after its write has been synchronized, and written only after the read
pointer has passed it. When the FIFO is full the new word is dropped, the
sticky overflow flag is set and the overflow counter advances. The read side
prefetches into a two-entry output buffer; dec_word and dec_valid come
straight from its head register, and dec_ready loads only that buffer.

Release 1.2 adds the peak-fill register at station 5 (interface
specification, Station 5). It compares the write side's level with its own
value at every adc_clk edge and keeps the larger, so firmware can read how
full the FIFO got since it last cleared the register. Release 1.2 built it
as an ECO on the routed block of release 1.1, 11 flops and about 190 gates
beside the level logic. From release 1.3 on it is part of the RTL.


Clocks, modes and resets
------------------------

==========  ===========  =====================================  ==============================================
clock       period       source                                 sinks
==========  ===========  =====================================  ==============================================
adc_clk     8.695 ns     west edge, with the samples            front end, ring, loop, slicer, FIFO write side,
            (7.142 ns                                           registers
            at 140 MHz)
dec_clk     10 ns        east edge                              FIFO read side, output buffer
ring_clk    40 ns        north edge                             register ring stations
scan_clk    40 ns        south edge                             every flop in scan shift
==========  ===========  =====================================  ==============================================

The functional clocks are asynchronous to each other. Each passes a clock mux
at its port that selects scan_clk when scan_mode is 1. Modes are ``func``
(scan_mode = 0, scan_en = 0) and ``shift`` (scan_mode = 1, scan_en = 1).
Clock gates (a wrapper of sg13g2_slgcp_1 with its test enable on scan_en)
gate the configuration registers, coefficient registers, packer word and FIFO
output buffer.

Each domain has an active-low reset, asserted asynchronously and released
through a two-flop reset synchronizer. In shift mode the synchronizers are
bypassed so that the reset ports drive the flops directly.

adc_rst_n alone
   Resets the datapath, loop, configuration registers (to their defaults),
   ring pointers and FIFO write side. The read side of the FIFO is flushed
   too: the adc reset state is caught by a flop that it sets asynchronously,
   synchronized to dec_clk, and only then clears the read pointer, its copy
   of the write pointer and the output buffer. The flush ends on dec_clk
   after the write side has left reset. Because the reset state reaches the
   read side through a two-flop synchronizer, dec_valid falls at the third
   dec_clk edge after adc_rst_n falls (the fourth if the first stage goes
   metastable), and a word that the decoder takes at those edges is from
   before the reset. From then dec_valid stays low until the first new
   word, and no older word comes out.
dec_rst_n alone
   Resets the FIFO read side at once. Its synchronized state flushes the
   write pointer on adc_clk. The loop keeps running, and words packed while
   the flush lasts are dropped and counted.
ring_rst_n alone
   Resets the ring stations, all released by one synchronizer. The stations'
   header and data buffers have no reset. Configuration and datapath are
   unchanged. A transaction already handed over is completed once; one not
   yet handed over is dropped.
Unit in reset
   Each station has a flag set by its unit's reset state, caught by a flop
   that the reset sets asynchronously and then synchronized to ring_clk, and
   cleared once the unit's synchronized reset has been released. While it
   is set the station answers every packet addressed to it with "in reset",
   accepts nothing and withdraws its outstanding request. The unit's side
   acts on a request only after it has seen the request low once since its
   own reset, so a request left over from before the reset is never taken.

Two limits keep the handshakes safe. adc_rst_n must stay low for at least
four ring_clk periods (160 ns), so that every station has raised its
unit-in-reset flag before the unit leaves reset; a shorter pulse could let
a station withdraw a request at the edge where the unit performs it. And
adc_clk must run, at more than twice the ring_clk frequency, whenever
ring_rst_n is used, so that the unit sees a dropped request before the
station can raise a new one.

Crossings are the FIFO pointers, the station handshakes (request and
acknowledge through synchronizers, buffers qualified by them), the reset
states between domains and the resets themselves.


Register ring
-------------

ring_in and ring_out carry a valid and 16 data bits on ring_clk. The packet
format, the station behaviour and the register map are in the interface
specification. Each station adds one ring_clk of latency, holds a packet
addressed to it in a one-entry buffer and hands it to its unit on adc_clk by
a four-phase request/acknowledge handshake.


Protocol models
---------------

The station handshake and the replay pointers were model-checked before
their RTL (Butterwort-TR protocol models). The models found that the start
read ignored a defect at word 0, that pass 1 watched only the oldest queue
entry, and that the handshake needs a minimum adc_rst_n width and a running
adc_clk; the rules above include all three.


Floorplan
---------

.. code-block:: text

        north: servo_* (west end), ring_* (east half)
    +------+-------------+-------------+---------------------------+
    |      | ring 0 (R0) | ring 1 (R0) |  stations, status         |
    |  e   |  pins face south          |                           |
    |  q   |---------------------------| +-----------------------+ |
    |  u   |  ring controller, Farrow  | | FIFO 0 (R0), pins down| |
    afe_*  |  interpolators, loop      | |  FIFO control, skid   | dec_*
    |  a   |  ASC                      | | FIFO 1 (MX), pins up  | |
    |  l   |---------------------------| +-----------------------+ |
    |  i   |  pins face north          |  slicer, packer           |
    |  z   | ring 2 (MX) | ring 3 (MX) |                           |
    +------+-------------+-------------+---------------------------+
                     south: scan_*

Data flows west to east. The outline is a 1.5:1 rectangle sized so that
standard cells plus macros fill 53% of the core at the first placement. The
macros take 620,183 um2 (4 x 416.64 x 191.34 and 2 x 685.49 x 219.77).
Channels between macros are at least 40 um.

The west strip holds the input registers and the equalizer arrays, between
the AFE pins and the ring banks. The ring banks face a central corridor,
where the read bus registers sit near their pins, with the Farrow filter,
the interpolator lanes and the loop east of them. The FIFO banks face a
channel that holds both FIFO sides, beside the decoder pins. Pins are placed
by interface: adc_clk in the middle of the west edge, dec_clk at the FIFO
channel, the servo pins at the west end of the north edge next to the AFE
(so that their registers share the AFE registers' branch of the adc_clk
tree), the ring pins on the east half of the north edge beside the first and
last stations, and the scan pins on the south edge.

Power grid
~~~~~~~~~~

Standard cells take their supplies from Metal1 rails. Horizontal Metal5
stripes run over the whole core and cross the SRAMs' vertical Metal4 supply
pins (VDD!, VDDARRAY! and VSS!), and vertical TopMetal1 stripes above them
are the block's supply pins. TopMetal2 is left to the chip. Static IR drop
must stay within 3% per rail at the slow corner.

Clock trees
~~~~~~~~~~~

Each clock gets its own tree from its clock mux. Insertion delay on adc_clk
and dec_clk is at most 2.7 ns at the slow corner, aiming at 2.2 ns, because
the AFE and decoder trees are built to that figure. Skew within a domain,
SRAM clock pins included, is at most 0.6 ns. The SRAM clock pins hang on the
register tree. Every register on a port path must be clocked within 300 ps
of its clock's mean arrival at those registers (2% of the period where that
is larger), so the port registers of each clock are kept together.

Scan
~~~~

Every flop becomes a scan flop after the floorplan. Eight chains are
stitched by placement after global placement, each grouped by clock domain
so that it changes domain at most twice, with heads and tails near the scan
pins. Legalization still moves the flops, so a head that lies beyond 85%
of the 300 um allowed from its pin is swapped for the flop of its domain
nearest the pin. No chain ends on a synchronizer's first stage. scan_en gets a buffer
tree and is the clock gates' test enable. In shift mode every clock mux
selects scan_clk and the reset synchronizers are bypassed.

The router reads copies of the SRAMs' LEF views in which each input pin's
gate area holds on every layer. The kit gives 17 of their pins the gate
area on Metal3 alone, and the router's antenna check and repair then leave
those pins' Metal2 wire out, which sign-off's check counts.

Hold is fixed with delay cells at three kinds of place, because the
insertion-delay cap leaves no room to absorb it in the tree: the SRAM
address and data pins (hold of up to 1.03 ns at the slow corner), the AFE
inputs (0.4 ns minimum input delay) and shift paths where a chain changes
domain. Hold buffers must stay below 8% of the standard-cell area.

Hold is repaired twice. The first repair, after the clock trees, works on
the placer's estimate of the wires, which read the SRAM input pins up to
0.14 ns more hopefully than sign-off does (run signoff_outline_goal). A
second repair on the routed layout times the extracted wires with the cell
views that sign-off uses and brings every endpoint back to 0.1 ns at both
corners. That margin also covers the SRAMs' fast view, which the kit gives
for -55 C rather than -40 C. The layout stages read the implementation
constraints with the functional ports' shift-mode budgets added, and the
crossings' hold exceptions name the functional clocks only, so hold repair
also sees scan_clk's paths through the synchronizers, which scan capture
uses.


Spare cells
-----------

Release 1.3 carries spare cells so that a later fix can be made in Metal1
to Metal5 alone, on chips built on its base layers. The spares are placed
and tied off with the rest of the layout and do nothing until a fix rewires
them. A fix uses a spare gate by moving its inputs from the tie nets to the
signals it needs and connecting its output, and a spare flop by rewiring its
D and Q only, since its clock, reset and scan pins are already on the right
nets.

Cluster
~~~~~~~

Every cluster holds the same base set, taken from cells that the netlist of
release 1.2 already uses. The counts are those of its final netlist.

=============================  =======================  =====  ==========================================
role                           cell                     count  in release 1.2's netlist
=============================  =======================  =====  ==========================================
nand2, nor2                    sg13g2_nand2_1, nor2_1   1 + 1  2,753 and 1,789
inv0, inv1                     sg13g2_inv_1             2      2,306
and2, or2                      sg13g2_and2_1, or2_1     1 + 1  333 and 325
xor2                           sg13g2_xor2_1            1      1,019 (with 1,915 xnor2)
mux2                           sg13g2_mux2_1            1      11
aoi21, oai21                   sg13g2_a21oi_1, o21ai_1  1 + 1  1,678 and 2,713
buf0, buf1                     sg13g2_buf_1             2      3,042, and 327 of the 427 hold cells
buf4                           sg13g2_buf_4             1      110, the drive for a long net at 140 MHz
delay0, delay1                 sg13g2_dlygate4sd3_1     2      73 of the 105 delay cells of hold repair
diode0, diode1                 sg13g2_antennanp         2      antenna repair's diode
flop_adc0, flop_adc1           sg13g2_sdfrbpq_1         2      2,990 (every flop is a scan flop)
tielo_free, tiehi_free         sg13g2_tielo, tiehi      1 + 1  kept free for a fix
tielo0 to tielo3               sg13g2_tielo             4      the tied pins, at most 8 on each
=============================  =======================  =====  ==========================================

The base set is 25 cells of 337.5 um2. Its gates, buffers and delay cells
have 26 input pins and its flops two D pins. Tie-low cells take them eight
at a time, the fanout limit that sign-off holds every net to, so a base
cluster has four tie-low nets of 8, 8, 8 and 4 pins. All inputs are tied low. A delay cell gives about 0.29 ns at the fast
corner, so the two in a cluster cover the 0.34 ns of hold that a new path
into an SRAM address or data pin can need.

Some clusters get more:

- a dec_clk or ring_clk flop where ten or more flops of that domain lie
  within 200 um (Manhattan) of the cluster's centre at global placement,
  the domain with more such flops winning. This gives seven dec_clk
  clusters around the FIFO channel and eight ring_clk clusters at the
  stations. Release 1.2's routed placement gives the same choice for all
  39 clusters, where a bar of 16 missed r4c1's ring_clk flop.
- one more adc_clk flop at each of the clusters nearest the servo pins
  (r5c0), the AFE pins (r3c0), station 5's registers (r5c5) and the FIFO
  write side's registers (r4c5), where port and status registers gather.
- two more delay cells where the cluster's centre lies within 100 um of an
  SRAM pin edge (12 clusters).

Grid
~~~~

The clusters sit on a staggered grid over the standard-cell area: rows
215 um apart, points 270 um apart along a row, and every other row shifted
by 135 um. In open rows every site is then at most 175 um (Manhattan) from a
grid point, against 200 um allowed. The grid starts 101.25 um east and
26.88 um north of the core's corner. Each grid point takes the legal
footprint nearest to it within its own grid cell, and a point whose cell a
macro fills is dropped (r0c1, r5c1 and r5c3, in ring banks). That leaves 39
clusters: in the equalizer strip (r0c0, r1c0, r3c0, r5c0), in the ring
banks' channels (r0c2, r5c2) and the gap east of them (r0c3), in the
corridor, in the FIFO channel (r2c4, r2c5, r2c6, r3c5, r3c6) and north and
south of the FIFO. With r3c4 moved as described below, the farthest site
is 193.1 um from a cluster's centre (``make spare-report``, every site).
The best square grid that we found for the same reach needed 50 clusters,
about 4% of the cell area.

A footprint is five rows by 26.88 um, packed widest cell first. Clusters
keep off the six rows (24 um) in front of each SRAM's pin edge, where hold
repair puts its macro-pin cells: 166 of release 1.2's 427 hold cells lie
there.

Size
~~~~

The 39 clusters hold 1,018 cells and 97 flops in 14,760 um2: 3.3% of
release 1.2's 448,258 um2 of standard cells, inside the 2.5 to 3.5% planned,
and 3.2% of release 1.3's own standard-cell area.
Release 2.0's standard layout keeps the grid and the rules. With the servo
fix in the netlist the ring_clk flops are placed otherwise, so the domain
rule gives r3c4 and r5c6 a ring_clk flop and r3c2 none: 1,019 cells and 98
flops in 14,824 um2, 3.20% of its standard-cell area.
Starting utilization rises from 53.33% to 54.09% over the frozen outline,
inside the floorplan's tolerance of 1.5 points.

Flow
~~~~

A stage of its own places the clusters after global placement, so that the
domain of the extra flops can be read from the placed flops. It finds the
rows, the macros and their pin edges in the database. Every spare is named
``spare_<cluster>_<role>`` and placed fixed. Gates and ties get dont_touch
once tied, and so do the tie nets, so no repair, resizing or hold stage uses
or moves them. The flops are scan flops from the start and are not
dont_touch, because the clock tree builder and the scan stitch stop on such
a flop. Each flop is clocked from its domain's clock mux before the trees
are built, so the tree takes it among its sinks within the fanout limit of
8. Its reset is the output of its domain's reset synchronizer and scan
bypass, and its D is on a tie net. The stitch takes the spare flops into
the chains but never as a head or a tail, so no spare becomes a port
register, and never as the last flop before a change of domain, whose hop
to the next stretch can cross the die and would get repair buffers on the
spare's Q.

After global routing, the router's usage is read in every gcell under each
cluster, and the fewest free tracks per layer under each cluster are
reported. A cluster has no spare capacity, and must be moved (spares(moves)
in the settings), where a gcell under it has every signal layer used up or
half its gcells have one layer used up. On the grid as drawn, r3c4 sat in
the gap between ring bank 1 and FIFO bank 0, which carries the corridor's
vertical wires to the FIFO, with Metal2 used up in 9 of its 12 gcells. It
was moved 110 um west into the corridor, where every layer has a free
track. Moving it 60 um north in the gap instead left Metal2 used up in 5
gcells there.


Compact outline
---------------

Release 2.0 adds a second outline of the same block for chips with less
room: the same RTL, netlist, interfaces, power scheme, clock-tree rules,
scan chains, hold scheme and spare-cell content and rules, and every entry
of the target list at both grades. It replaces one sentence of the
Floorplan section, the 1.5:1 outline at 53% starting utilization, with a
die of at most 1,600,000 um2 (19.7% below the standard's 1,993,746 um2),
long side east-west, aspect from 1.5:1 to 2:1. Each outline keeps its own
settings file (flow/outlines/standard.tcl and flow/outlines/compact.tcl):
core, aspect and utilization with their tolerances, macro placement, pin
order, power-grid pitch and offsets, spare grid, placement density and
blockages. The flow scripts are the same for both, and each outline builds
in its own folders (``LAYOUT=compact``).

.. code-block:: text

        north: servo_* (west end)        ring_* (east half)
    +------+-------------+---------------------------------------+
    |      | ring 0 (R0) |        stations, status, FIFO write   |
    |  e   | pins south  |                  +------------------+ |
    |  q   |-- channel --|  ring read,      | FIFO 0 (R0)      | |
    |  u   | ring 1 (MX) |  Farrow,         | pins down        | |
    afe_*  |-- 58 um ----|  interpolators,  |-- FIFO channel --| dec_*
    |  a   | ring 2 (R0) |  loop, ASC       | FIFO 1 (MX)      | |
    |  l   |-- channel --|                  | pins up          | |
    |  i   | ring 3 (MX) |                  +------------------+ |
    |  z   | pins north  |        slicer, packer, loop filter    |
    +------+-------------+---------------------------------------+
                     south: scan_*

Outline
~~~~~~~

The placed scan netlist takes 422,824 um2 of standard cells with the
spares, and the macros 620,180 um2. A die of 1536.96 x 1031.94 um
(1,586,051 um2) gives a core of 1513.92 x 1009.26 um (3,154 sites by 267
rows, 1,527,939 um2, aspect 1.500), so cells and macros fill 68.26% of it
at the first placement. The floorplan check holds the compact outline to an
aspect of 1.50 within 0.01 and a utilization of 68.3% within 1.5 points.
The die is 13,949 um2 under the limit.

Macro placement
~~~~~~~~~~~~~~~

At 1.5:1 the core is 1,514 um wide, less than two ring banks, their
channel and the FIFO (1,558 um), so the ring banks cannot share a row with
the FIFO as they do on the standard outline. They stand in a column 144 um
east of the west edge, in two pairs. In each pair the banks' pin edges face
a 92.16 um channel, which holds the read bus and capture registers, and the
pairs stand back to back with 58.14 um between them for the wires between
the equalizer strip and the corridor. The FIFO banks are stacked against
the east edge around a 101.53 um channel that their pins face, as on the
standard outline, and the corridor between the column and the FIFO is
267.36 um wide. North and south of the FIFO, two pockets of 685 x 238 um
take the stations, the FIFO's write side and registers, the slicer and the
packer.

=======  =========  =========  ===========
bank     x (um)     y (um)     orientation
=======  =========  =========  ===========
ring 0   144.00     816.48     R0
ring 1   144.00     532.98     MX
ring 2   144.00     283.50     R0
ring 3   144.00     0.00       MX
FIFO 0   828.00     551.88     R0
FIFO 1   828.00     230.58     MX
=======  =========  =========  ===========

The corners are measured from the core's lower-left corner and lie on the
row and site grid. Banks are flipped, never turned, because their supply
pins run upright on Metal4 under the horizontal Metal5 stripes. The
floorplan check reads these places from the settings, and also checks that
no bank is turned and that each bank's pin edge faces at least 90 um free
of macros (100 um on the standard outline). It is seen to fail on the
standard's utilization given for the compact outline, and on a copy of the
placed layout with ring bank 0 turned by 90 degrees (``make
check-floorplan-fault LAYOUT=compact``).

Two arrangements were tried at placement and global route before this one
was chosen, the standard's rows lower at 1.87:1 and this column at 1.5:1.
The rows left the corridor 522.66 um tall, less than the FIFO stack with
its channel (540.07 um), so the FIFO banks overlap the ring rows' height
and every wire between the corridor and the north-east pocket turns in the
gap beside ring bank 1: global routing overflowed by 386 tracks, 63 of them
at that pocket's mouth. The column overflowed by 18 and was chosen. Its
equalizer strip was then widened from 96 to 144 um and the gap between the
pairs from 43 to 58 um, after the congestion map showed the equalizer's
wires crowding the gap's west end (run compact_trials).

Pins
~~~~

The pin order follows the standard's, with each row centred for the new
outline: the AFE pins at the middle of the west edge (adc_clk at 516 um of
1,032), the decoder pins on the east edge at the FIFO channel (centre
512.455 um, within 461.69 to 563.22 um), the ring pins centred at 1054.56
um on the north edge between the ring column and the east edge, the servo
pins at 77.76 um west of the ring column, and the scan pins centred at
1054.56 um on the south edge.

Power grid, density and spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps the standard's pitches and offsets: Metal5 stripes every 14
rows (52.92 um) midway between two rails, and TopMetal1 stripes every 75.6
um from 13.6 um.

The compact rows hold 408,799 um2 of cells (without the spares, which are
placed after global placement) in 851,346 um2 of free rows, a uniform
density of 0.480 against the standard's 0.323. The standard places at 0.45,
13 points above its uniform density, and the compact at 0.62, 14 points
above its own. A partial blockage over the corner west of FIFO bank 0
(88 x 190 um, 40% of it for cells, during global placement only) keeps
room for the corridor's wires into the north-east pocket and round the
FIFO's west end.

The spare grid keeps the standard's staggered scheme on a tighter row
pitch: points 270 um apart in rows 190 um apart, every other row shifted by
half a pitch, starting 135 um east and 20 um north of the core's corner.
That gives 37 clusters with 965 cells and 94 flops in 14,083 um2, 3.06% of
the standard-cell area, and the farthest site 185.2 um from a cluster. On
the standard's grid, the first column trial left a site 253 um from a
cluster beside the FIFO.
Two clusters are moved off gcells that global routing had filled: r3c3 by
(-50, +40) um out of the corner west of FIFO bank 0, and r2c1 by (-40, 0)
um from beside ring bank 2 into the equalizer strip.


Two-macro derivative
--------------------

Release 2.1 adds a derivative of the same block for chips that want fewer
and larger macros. The sample ring sits on one single-port 1024x64 macro
(RM_IHPSG13_1P_1024x64_c2_bm_bist) and the bit FIFO on one two-port
1024x32 macro (RM_IHPSG13_2P_1024x32_c2_bm_bist), so two macros replace six
and the macro area falls from 620,180 to 528,113 um2. The function is the
same bit for bit: the same ports, registers, reference model and top-level
testbench, the same ring of 2,048 words of four samples and the same FIFO
of 1,024 words. Only the memory structure of the two units that hold the
macros differs. Their variants stand in rtl/twomacro/ (sample_ring,
ring_macro, ring_read, bit_fifo, fifo_macro, fifo_read), design_twomacro.json
lists them in place of the banked files, and every other unit is shared
with the six-macro layouts. The derivative has one layout, twomacro, and
one configuration, butterwort_tr_twomacro, at 115 MHz only.

Sample ring on one macro
~~~~~~~~~~~~~~~~~~~~~~~~

Row r of the macro holds ring words 2r (bits 31:0) and 2r+1 (bits 63:32),
so the row address is the word address's bits [10:1] and bit 0 selects the
half. The write side keeps word 2r in a 32-bit register (pair_low_q) at its
write edge and writes row r with word 2r+1 in the high half and the kept
word in the low half, full mask, at word 2r+1's write edge. Writes stay on
even edges and reads on odd edges, and the two-cycle read stays as in the
banked ring (Read side and replay).

A write keeps A_REN low, which in the macro's simulation model leaves its
output as it was (Read pipeline). So a read of a word in the row that was
read last needs no access: the read side takes that half of the held output
at the next odd edge, as it would after an access. In tracking, words 2r and
2r+1 are read at consecutive odd edges, so the macro sees one pair write and
one read every four cycles. On the sustained DVD 8x workload the top-level
bench measured 0.2500 pair writes and 0.2496 macro reads per cycle, with
another 0.2496 reads per cycle taken from the held output
(``make ring-accesses``). The four banks of the six-macro layouts see
0.5000 writes and 0.4993 reads per cycle.

Word 2r reaches the macro two edges later than it reaches a bank: word w
is written to a bank at edge 2w+6, but row r is written at edge 4r+8, with
word 2r+1. That is never seen, because a read stays at least 4 words behind
wp (D_min values below 4 act as 4, Read side and replay). With D = 4, word
2r is first read at edge 4r+13, five edges after its row was written; a
read of word 2r at edge 4r+7 would need D = 1.

The held-output read rests on a held-row record, the row of the last macro
read (held_row_q) and a valid bit (held_valid_q). A read takes the held
output only when the record is valid and holds the read word's row. Within
one stream the held row is never rewritten before its next read, because
the next lap reaches row r only when wp reaches 2r+2,050, while every read
stays within D_max (at most 1,984 words) of wp. Across a reset it is rewritten. wp restarts at 0 while the macro
keeps its output, so with adc_rst_n asserted alone just after a read of
row 0, the new stream's start read of word 0 would find row 0 as the row
read last and take the old stream's data. Scan shift loads the record with
chain data as well. So the valid bit is cleared by adc_rst_n and while
scan_en is high, and set only by a macro read, and the first read after a
reset or a shift always accesses the macro. The valid flop is kept out of
the scan chains, because a scan flop would load chain data in shift instead
of clearing.

Simulation assertions in the variant check both rules at every read: the
read is at least 4 words behind wp, and a read without a macro access comes
from a valid record of its own row that no pair write has touched since.

Why 115 MHz only
~~~~~~~~~~~~~~~~

The 1024x64 macro's clock-to-output at the slow corner is 7.27 to 7.58 ns
over its Liberty table, 7.63 to 7.96 ns with 5% OCV. The 512x32 bank's is
6.38 to 6.69 ns. At 115 MHz (8.695 ns) a row read has ended before the next
edge. At 140 MHz (7.142 ns) it has not, and the macro would see a new access
while a read is in flight: with D odd, every row read at an edge t = 3
(mod 4) is followed by the pair write of edge t+1. D is odd at D_min = 33,
and after any jump or rewind that leaves it odd, for example the first word
of pass 2 after a replay whose E is odd at the default registers (E = 101
read at edge 527, row 130 written at edge 528). The two-cycle read hides
this from static timing and the macro's simulation model has no cycle
time, so nothing else would catch it. A chip that needs 140 MHz takes a
six-macro layout.

The read-time check (``make read-time``, Butterwort-TR verification, Read
time of the ring macros) takes each ring macro's slow clock-to-output as
timed on its routed layout, at the actual clock slew and output load,
times 1.05 for OCV, plus the 0.25 ns setup uncertainty, against the
period of every configuration that lays it out.

Bit FIFO on one macro
~~~~~~~~~~~~~~~~~~~~~

The FIFO keeps words 0..1023 in the one macro, addressed by the pointers'
low 10 bits. The pointers, Gray crossing, flags, flush handshake and
two-entry output buffer are those of the banked FIFO (Bit FIFO). The write
side is shared unchanged, and its two bank enables together form the one
enable, the upper one giving the address's top bit. The read side captures
the B port's output in one 32-bit register at the macro's pins
(capture_data), where the banked FIFO had one register for each bank and a
multiplexer behind them.

The B port's clock-to-output at the slow corner is up to 7.71 ns (6.86 ns
for the 512x32), so the read into the capture register has
10 - 0.25 - 7.71 x 1.05 - 0.15 = 1.5 ns of dec_clk's period for wire and
clock skew, after the uncertainty, OCV and the flop's setup. No multiplexer
is left in that path, and the capture flops are placed at the macro's pins.

Two-macro layout
~~~~~~~~~~~~~~~~

.. code-block:: text

        north: servo_* (west end)                     ring_* (east part)
    +------+-----------------------------------+--------------------+
    |      | ring macro (R0), pins south       |  stations, FIFO    |
    |  e   +-----------------------------------+  write side        |
    |  q   |                                   |                    |
    |  u   |  write holding, ring read,        |                    |
    afe_*  |  Farrow, interpolators, loop      |  packer, FIFO      dec_*
    |  a   |                                   |  read side         |
    |  l   |                                   +--------------------+
    |  i   |                                   | FIFO macro (MX),   |
    |  z   |                                   | pins north         |
    +------+-----------------------------------+--------------------+
                     south: scan_*

The outline rule is the standard's: 1.5:1, long side east-west, 53% at the
first placement of the scan netlist with spares. A first placement gave
414,382 um2 of standard cells with a first spare grid (402,243 um2
without the spares), and the macros take 528,113 um2. At 53% that asks for
1,778,292 um2 of core, which at 1.5:1 is 1633.44 x 1088.64 um on the site
and row grid (3,403 sites by 288 rows, aspect 1.500). With the margins the
die is 1656.48 x 1111.32 um, 1,840,880 um2, 59,120 um2 under the goal of
1,900,000 um2. With the chosen spare grid the cells take 416,535 um2, and
cells and macros fill 53.12% of the core at the first placement. The
floorplan check holds the outline to an aspect of 1.50 within 0.01 and a
utilization of 53% within 1.5 points.

The west half of the core is 817 um wide and the ring macro 784 um, so the
macro cannot be centred there with an equalizer strip beside it. It
stands against the north edge east of a 144 um equalizer strip (the
compact's width), its pins facing south into a corridor 748 um tall that
holds the write holding, read capture, Farrow filter, interpolators and
loop. The FIFO macro stands in the south-east corner, flipped so that its
pins face north into the east pocket, where its read and write sides, the
packer and the stations sit beside the decoder pins. The two macros are
19.04 um apart in x and 363.07 um in y, so the corridor opens onto the east
pocket over the whole height between them. Each pin edge faces at least
100 um free of macros.

==========  =========  =========  ===========
macro       x (um)     y (um)     orientation
==========  =========  =========  ===========
ring        144.00     748.44     R0
FIFO        947.52     0.00       MX
==========  =========  =========  ===========

A second arrangement, with the ring macro across the middle of the core
and channels on both long sides, overflowed global routing by 45 tracks in
the column between the ring's east end and the FIFO, through which every
wire between the south channel and the FIFO's pins had to turn. The
arrangement above routed without overflow, with 3.5% less wire and about
50 ps more slack on adc_clk (run twomacro_trials).

The pin order follows the standard's, centred for this outline: the AFE
pins at the middle of the west edge (555.66 um), the decoder pins on the
east edge in the 100 um above the FIFO's pin edge (centre 446.71 um, within
396.71 to 496.71 um), the ring pins centred at 1298.24 um on the north edge
between the ring macro's east end and the east edge, the servo pins at
77.76 um west of the ring macro, and the scan pins centred under the
corridor at 557.28 um on the south edge.

The power grid keeps the standard's pitches and offsets, with Metal5
stripes every 14 rows crossing the macros' Metal4 supply pins. The rows
hold 402,243 um2 of cells on 1,230,432 um2 of free rows, a uniform density
of 0.327, and placement runs at 0.46, 13 points above it as on the
standard outline.

The spare grid is the compact's: points 270 um apart in rows 190 um apart,
every other row shifted by half a pitch, from 135 um east and 20 um north
of the core's corner. That gives 38 clusters with 985 cells and 95 flops in
14,292 um2, 3.17% of the standard-cell area, and the farthest site
170.3 um from a cluster. The standard's grid left a site 201.0 um away in
the rows in front of the ring macro's pin edge, where the 24 um keep-out
holds no cluster.

Power estimate
~~~~~~~~~~~~~~

The macros' typical views give the energy of each operation: a 1024x64
write costs 110.9 uW/MHz and a read 91.8, a 512x32 write 42.3 and a read
36.0. The datasheets' total typical figures (118.1 and 47.6 uW/MHz) are for
a cycle with A_MEN, A_WEN and A_REN all high, which the wrappers never
drive. With the accesses measured on the workload (Sample ring on one
macro), the ring takes an estimated

.. code-block:: text

   one 1024x64:    (0.2500 x 110.9 + 0.2496 x 91.8) uW/MHz x 115 MHz = 5.82 mW
   four 512x32:    (0.5000 x 42.3  + 0.4993 x 36.0) uW/MHz x 115 MHz = 4.50 mW

so the derivative's ring costs about 1.3 mW more at the typical corner.
These are typical-view estimates. Sign-off's workload power is computed at
the slow corner (1.08 V) from the workload run's activity. In run
release_2_1 it gave 3.42 mW in the two macros of the two-macro layout and
3.09 mW in the six of the standard layout, lower than the estimates for
both memory sets, with the two-macro layout 0.33 mW above. The block as a
whole draws 25.14 mW against 26.64 mW, because its wire and clock trees
are smaller.


Power recovery on the standard layout
-------------------------------------

Releases 2.2 and 2.3 lower the standard layout's power on the DVD 8x workload
with the same RTL, function, outline, pins and macro places. The goals are 22.6 mW at
115 MHz and 26.8 mW at 140 MHz, each 15.2% below release 2.0's 26.64 and
31.59 mW. Every saving comes from synthesis and the clock trees. Only the
standard layout changes: it has its own netlist (build/synth_standard), and
its gating and tree settings stand in its outline settings, so the compact
and two-macro layouts are built as released and keep their base-layer
digests.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off prices every instance at the slow corner with the extracted
parasitics and the workload's activity. In run release_2_1 (run record Power
gap of the standard layout) the clock network took more than half of the
block:

==========================================  ======  ==========  ==========
class                                       cells   115 MHz     140 MHz
                                                    (mW)        (mW)
==========================================  ======  ==========  ==========
clock-tree buffers (buf_8 and buf_16)       544     6.69        7.98
flops on full clocks, no enable             1,676   8.72        10.39
flops on full clocks, with enable           741     3.16        3.82
flops behind the RTL's seven gates          270     0.05        0.06
register ring stations on ring_clk          405     0.34        0.34
spare flops                                 98      0.37        0.45
combinational                               25,098  4.01        4.68
hold buffers                                377     0.09        0.10
macros                                      6       3.09        3.67
==========================================  ======  ==========  ==========

A scan flop takes 17.3 fJ per clock transition whether its data moves or
not, 3.97 uW at 115 MHz. Of the 741 enable flops, 468 never change on the
workload. The two levers are the tree's buffer sizes and clock gates on the
enable registers. The data-path flops of the equalizer and interpolators
load every cycle and stay as they are, and the spare flops keep the spare
cell rules.

Clock tree sized for its load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf drives at most eight sinks, the kit's fanout limit. Eight scan-flop
clock pins are 22 fF, and the routed leaf wire adds about 21 fF at the 90th
percentile, so a leaf is sized for 47 fF. At that load and a 100 ps input
slew the candidates give:

=============  ===========  ==========  ============
cell           slow slew    typ slew    energy/edge
               (ps)         (ps)        (fJ, slow)
=============  ===========  ==========  ============
sg13g2_buf_1   307          199         4.7
sg13g2_buf_2   161          105         8.1
sg13g2_buf_4   99           65          14.5
sg13g2_buf_8   59           40          28.6
sg13g2_buf_16  42           29          56.1
=============  ===========  ==========  ============

Every clock net must keep its slew at or below 150 ps at the typical corner.
buf_1 misses that and buf_2 is the smallest buffer that meets it, for 28%
of a buf_8's energy per edge, so the leaves are buf_2, with buf_4 for
clusters above about 59 fF. The trunk now drives leaf inputs of 2.5 fF
instead of 8 to 16 fF, so buf_4 serves most of it, and each tree's root
and the root below each gate is a buf_8. buf_8 and buf_16 stay in
the trunk list for long runs: trial tree_1, without buf_16, left a trunk
net with 152 fF of wire at 185 ps typical. The tree builder aims at 0.18 ns
at the slow corner, because a long trunk wire's typical slew is about 0.77
of its slow one (0.18 x 0.77 = 139 ps). The clock report checks the slew of
every clock net at the typical corner, and the insertion delay (2.7 ns) and
skew (0.6 ns) limits as before.

The ring macros' clock-to-output grows by about 0.035 ns between 0.06 and
0.19 ns of clock slew, which the read-time check measures on the routed
layout at both grades.

Clock gates at synthesis
~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis infers a gate for every set of at least 11 register bits that
share an enable, with the kit's integrated gate (sg13g2_slgcp_1) and at most
eight flops behind each gate. From release 2.3 no set is held back, which
gives 95 gates over 629 flops. Release 2.2 kept 32 of them (224 flops) and
left the other 63 sets on their multiplexers. The rules:

* Test enable. Every inferred gate has its test enable (SCE) on scan_en like
  the RTL's seven, so shift clocks every flop, and capture follows the
  functional enables. The scan shift run covers the gated flops, and it
  must break a chain when one gate's test enable is tied low.
* Reset. A gate may stay shut while its domain is in reset, provided every
  flop behind it has its own domain's asynchronous reset or set. The
  library gives that control as a level (clear : "!RESET_B"), so the flop
  is cleared and held in reset whether its clock runs or not, and the
  first edge after release samples an enable computed from cleared flops,
  as the multiplexer's select would have. A flop without a reset behind a
  shut gate would hold its value as the RTL's enable register does. The
  design has none: every gated flop has its domain's reset. Registers
  behind an RTL gate get no second gate.
* Timing. A gate sits above its flops, so its enable has about 0.4 ns less
  than their data at the slow corner. The path classes report clock-gate
  enables as a class of their own, setup at both grades and hold at the
  fast corner, and a group whose gate does not close at 140 MHz would keep
  its multiplexer. In release 2.3 every group closes (Butterwort-TR
  verification, Layout and hand-off views).
* Trees. The tree builder puts a root buffer (buf_8) below every gate, so
  every gated clock has a built tree.

Which gates are shut in reset is read from the netlist, not from a
simulation's start values. ``make gate-reset`` applies every asynchronous
reset with scan_mode and scan_en at 0, evaluates each gate's enable through
the logic, and judges every flop behind a gate that is shut or unknown in
reset by its reset pin and the synchronizer that drives it. In release 2.3
it finds 93 of the 95 inferred gates shut in reset and none unknown:

=================  ======  =====  =====  =====  ===============================================
unit               domain  gates  shut   flops  registers (enable source in reset)
=================  ======  =====  =====  =====  ===============================================
phase estimator    adc     34     34     237    marks, phase, products, quotient, remainder,
                                                divisor, estimates (state, nco_tags)
ring queue         adc     16     16     88     defect start and end (count_q, started_delay)
ring control       adc     8      8      54     current and next D, last read, count, replay
                                                end (state_q, started_delay)
NCO                adc     6      6      41     phase, previous step (nco_pair_valid)
asymmetry comp.    adc     5      5      34     polarity, sample history (sym_valid)
packer             adc     4      4      31     history (out_deliver)
loop filter        adc     4      4      27     frequency word (nco_pair_valid and others)
ring read          adc     3      3      21     tags (started_delay)
Farrow filter      adc     3      3      24     input pairs (bus_valid_q)
ring write         adc     3      3      19     write pointer, read word (pair_phase_q,
                                                started_delay)
lock detector      adc     3      3      18     pair count, event sum (sym_pair_valid)
run-length window  adc     2      2      13     window (sym_valid)
FIFO write side    adc     2      2      11     wr_ptr (flush flag, pack_valid)
FIFO read side     dec     2      0      11     rd_ptr (open: flush_request_q at 0)
=================  ======  =====  =====  =====  ===============================================

Of the RTL's seven gates, the FIFO read side's spare word (capture_valid)
and the packer's word (fill) are shut in reset, with 32 flops each, and
the five configuration and head gates are open. Release 2.2's statement
that every remaining gate's enable was high in reset was wrong: 30 of its
32 gates were shut in reset too, and the two-state check passed them only
because their enables' source flops happened to start at 1 (design review,
K1). That check is retired (design review, K2).

Synthesis takes no gate behind a clock that reaches its registers through
the port clock mux, nor behind a reset that comes through the reset
synchronizer's scan_mode bypass: on the RTL as written it reports that no
enable can be taken, with the test controls free or held, and with either
register policy. The standard netlist is therefore synthesized from two
gating views (flow/gating), the clock mux as its functional clock and the
synchronizer without its bypass, and a netlist step puts the three kit
clock muxes and three bypass muxes back under their RTL names
(u_*_clk_mux.u_cell, u_*_rst_sync.u_bypass) and ties each inferred gate's
test enable to scan_en. The proof of a standard netlist is then three
proofs: each view against its RTL module with scan_mode held at 0, a copy
of the netlist with the six muxes as wires against the views with the
synthesis hints, and the netlist against that copy with scan_en and
scan_mode held at 0. The third proof and the scan shift run cover the test
mode logic.

Result
~~~~~~

Release 2.2, with the sized tree and 32 gates, drew 22.99 mW at 115 MHz and
27.24 mW at 140 MHz and missed both goals. Release 2.3 gates every set. On
its sign-off run on a clean clone it draws 22.125 mW at 115 MHz and
26.161 mW at 140 MHz, within 22.6 and 26.8 mW and 16.9% and 17.2% below
release 2.0, with every other target held at both grades (run record
release_2_3, which gives every class against releases 2.0 and 2.2; trial
all_gates, with the same gates before the register arrays were renamed,
drew 21.950 and 25.949 mW, run record Power trials of the standard
layout). Release 2.4 adds the timing loop's frame check and draws 22.256
and 26.322 mW, still within the goals (run record release_2_4). Release 2.5
adds the frame rules and draws 22.406 and 26.501 mW, 0.194 and 0.299 mW
inside the goals, most of the rise in a deeper clock tree (run record
release_2_5). Release 2.6 adds the frame marks' lengths and draws 22.59992
and 26.735 mW, 0.00008 and 0.065 mW inside the goals. Most of that rise
comes from the placement of the new netlist (4.3% more wire, more clock and
slew buffers) rather than from the ten new registers (run record
release_2_6).


Metal-only fix of release 1.4
-----------------------------

Release 1.4 adds the servo lock qualifier (Servo outputs, above) to chips
built on release 1.3's base layers, in Metal1 to Metal5 and their vias
alone. The files named in this section are those of its commit, 275a65a.
From release 2.0 the qualifier is synthesized and placed with the rest of
the RTL, and no spare cell is used for it. The fix is the pending register and nine gates, mapped by hand onto
spare cells (eco/servo_lock_spares.v), since a cone from synthesis with the
whole library comes out with cells that no cluster holds:

=======  ====================  ==================================================
cluster  spare cells           function
=======  ====================  ==================================================
r3c3     oai21                 the lock detector's restart (sym_pair_valid and a
                               start or resume tag), inverted
r3c3     nor2, inv0, nand2     queue not empty, from count_q[2:0]
r3c3     or2, aoi21, inv1      pending's next state
r3c3     flop_adc0             pending
r5c0     nor2, and2            NOT (in_defect OR pending), and the AND in front
                               of servo_lock's D
=======  ====================  ==================================================

r3c3 lies in the corridor between the ring controller and the lock
detector, and its gcells have routing left on every layer. The AND goes to
r5c0 beside servo_lock's register, where it takes the buffered copy of the
lock flag that already runs there. r3c2 and r3c0 hold the same cells and
are kept in reserve. Every input is a register output: the error
detector's sym_pair_valid and sym_tags, the defect queue's count, in_defect
and pending itself. eco/spare_map.py writes the table of RTL signal, spare
instance, pin and net (eco/servo_lock_map.txt) from the mapped netlist and
the start layout.

The layout stage (eco/servo_lock_layout.tcl) starts from release 1.3's
routed database as release 1.4's commit rebuilds it, and stops unless its base layers
match the committed digest. It clears dont_touch on the spares it uses,
moves their pins from the tie nets to the new nets, connects servo_lock's D
to the AND, destroys the wires of each net whose pins changed and routes
them again incrementally. Hold would be mended with spare delay cells and
antenna faults with spare diodes, rewired by the same script, and no repair
command that adds, moves or resizes a cell runs. Sign-off's frozen check
compares the result with the start, with goals of no cell added, removed,
moved or resized and at most 124 nets rerouted, a figure derived before the
first run from the 25 nets whose pins change (run record of the fix). The
fix came out with no cell changed and 27 nets rerouted, its new paths
with at least +4.818 ns of setup slack at 140 MHz and +0.436 ns of hold at
the fast corner, so no spare delay cell or diode was needed (run
release_1_4).


Sizes and margins
-----------------

SRAM read into a register, adc_clk
   Two cycles (see Read pipeline). At the 140 MHz speed grade, 2 x 7.142 -
   0.25 (uncertainty) - 6.69 x 1.05 (the bank's read time at the slow
   corner, at the edge of its table, with OCV) - 0.15 (setup) = 6.9 ns for
   the bank select, wire and clock skew. In one cycle it would be at most
   7.142 - 0.25 - 6.56 x 1.05 - 0.15 = -0.15 ns, which no placement or tree
   can meet; at 115 MHz one cycle left 1.3 to 1.4 ns. The banks' timing
   views and data give no minimum cycle time, only a 0.4 ns minimum pulse
   width on the clock. At 140 MHz the banks' reads, timed on the routed
   layouts at their actual slew and load with OCV and uncertainty, end
   0.095 ns (standard) and 0.096 ns (compact) before the next edge, which
   may write the same bank (read-time check, run release_2_1).
AFE input to the first register
   8.695 - 3.5 - 0.25 = 4.9 ns, and 7.142 - 3.5 - 0.25 = 3.4 ns at 140 MHz.
   The input registers sit at the west edge.
Outputs
   dec_word, dec_valid and the servo outputs leave straight from registers;
   dec_ready loads only the output buffer.
Throughput
   Two samples and up to two channel bits per cycle: 230 Mb/s at most,
   against 209.28 Mb/s at DVD 8x (W = 230/209.28 = 1.0990 samples). At the
   140 MHz speed grade (280 MS/s) the same oversampling carries 254.8 Mb/s,
   of 280 at most. A FIFO word is written at most every 16 cycles.
Sample ring
   2,048 words of four samples, 35.6 us (29.3 us at 140 MHz). D_max is at most 1,984 words, so
   the read side never laps the write side, and the default D_max of
   D_min + A_pass/2 = 160 words leaves room for one replay.
Loop delay
   7 of the 9 cycles allowed; the reference documents show pull-in range
   falling once the loop delay passes about ten clock periods.
Cells
   About 31,000 placed standard cells are planned. The tap count is set
   from the placed count: each pair of taps adds about 1,250 placed cells,
   and 13 taps give 28,053, the nearest the range reaches. The limits set
   cells = 62,000, twice the estimate, and the size check allows 1.5 times
   that in synthesized logic cells.
Outline
   At 13 taps the synthesized cells with scan flops take 401,287 um2 and
   the macros 620,180 um2. At 53% that is a core of 1.929 mm2, 1700.64 x
   1134.00 um.
Hand-off views
   ``make handoff`` writes the block's views for chip integration to
   build/views: the GDS, an abstract LEF, the final netlist, the
   constraints of each mode, a Liberty timing model and SPEF at the
   slow, typical and fast corners, and the routed hold cells by class. Each corner is modelled in its own
   session from the functional constraints without the ports' driving cell,
   so that the clock port's driver is not counted into every arc. The views
   are read back before the target ends. The platform has one set of
   extraction rules, so the three SPEF files differ only slightly; the
   chip's own flow scales RC per corner, as the sign-off run does.

