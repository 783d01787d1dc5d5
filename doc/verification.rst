Butterwort-TR verification
==========================

The design is checked at three levels: protocol models of the two
protocols with ordering and replay rules, unit testbenches of the hard
units, and one top-level testbench whose runs compare every delivered word
with a bit-exact reference model. All of them were written from the design
and interface specifications; the top-level bench and the reference model
by engineers who did not write the RTL.


Reference model and cases
-------------------------

model/butterwort_model.py simulates the adc_clk datapath edge by edge from
the input pairs to the words written into the FIFO, including the replay
controller, the defect queue and the timing loop's pipeline. model/channel.py
makes the stimulus: RLL(2,10) data in frames of exactly 1,488 channel bits,
each opened by a 14T + 4T sync and filled with runs of 3T to 11T (or CD
frames of 588 bits opened by two 11T runs), a Gaussian transition response
with PW50 = 3.4 T, asymmetry, 3% T jitter, white noise and 8-bit
quantization. The frames must be exact, since the frame check reads any
other spacing as a slip. tests/gen/make_cases.py writes each case
into tests/cases/ (about 15 s), and tests/gen/test_model.py checks the model
itself (Farrow interpolation against exact Lagrange values, the NCO rules,
start and segment rules, the level test at +-15, zero bit errors on the
workload).

The channel is not trivially clean: sampling at fixed offsets without a loop
gives no errors on time, 32 to 40 errors 0.2 T off and about 560 errors
0.3 T off over 69,000 bits.


Top-level runs
--------------

=============================  =================================================================
run                            covers
=============================  =================================================================
workload                       DVD 8x sustained workload: channel_mbps, bit_errors, bits
                               delivered against bits sent (R1, R2)
slow                           DVD 1x, W near 8.79, corrections in pairs with no instant (C2)
replay_a, replay_b             30-word blanks replayed at W = 1.099 and 1.0995 (R3, C1)
replay_c, ring_rules           the same at W = 1.1; register map written and read back, busy,
                               read A then C between acknowledge and retry (R9), second write of
                               another value (C5), no target, third beat, lone header
replay_d, reset=ring           the same at W = 1.2; ring_rst_n alone around the beats of a write
                               (R8, C4)
drops, saturate                one-cycle drops, a 20-word and a 200-word defect, D within bounds
                               (R4); counters saturating
queue                          six drops within D, two defects met in one pass 1 (R5, M2)
blank, reset=dec               long blank; dec_rst_n alone in traffic
dropout                        amplitude dropouts, flat stretches at exactly -15 and +15
asymmetry, stall               strong asymmetry; FIFO full with dec_ready low, level against
                               words packed
workload, reset=adc            adc_rst_n alone with the FIFO half full and two ring writes in
                               flight (R6, R7, C3), then a second stream exact from the first
                               dec_clk cycle, with a one-word hold that pops just before the
                               first lock window ends
=============================  =================================================================

Every run also checks the register reset values, the counters and W at the
end against the model, that dec_word is never X while dec_valid is 1, and
that a word offered with dec_ready low stays until taken. All twelve take
about 4 s in the simulator after a 25 s build. Sign-off runs all twelve at
both speed grades, with adc_clk at 8.695 ns and at 7.142 ns; the workload
gives 209.3 Mb/s and 254.8 Mb/s.

DVD 1x at the 140 MHz grade (W = 10.70) is case slow_140, generated like
slow from the same channel and model (W_init near the speed, level test
off). The top-level bench runs it at 7.142 ns in a CI step of its own
(`make grade140-slow`), outside the twelve runs. A second build of the
bench (tests/grade140_lock.sv) prints every change of servo_lock and of
the lock flag. Apart from those lines the two builds must print the same
log, or the step fails.

Lock is judged from the flag, which register 0x0A of station 2 reads.
servo_lock can't serve, because it is masked from each defect until the
lock detector restarts with the queue empty, so it reads 0 through the
blank that ends every case. The step passes when both builds end in
BENCH PASS and:

- the flag is set, never falls again and reads 1 at the end of the run.
- servo_lock reads 1 at the first line of the closing blank, taken from
  its last change up to that line.
- the words after lock, from the model's first word after lock to its
  last, have no bit error against the model's words and none against the
  channel bits.

On the head's RTL it gives:

=========================  ====================================================
figure                     value
=========================  ====================================================
lock flag set              57,552.336 ns, stimulus line 335 (FIGURE lock_line),
                           2.39 us into the stream
lock lost                  never, flag at the end 1
servo_lock                 rises once, 1 at the closing blank (stimulus line
                           39,300)
words received             229
bit errors after lock      0 against the model's words, 0 against the channel
                           bits
=========================  ====================================================

Before the fold the step judged lock from servo_lock, which then followed
the flag one edge later, and gave line 336. A failing run would stand in
signoff/pending under dvd1x_140, and the step passes only while that row
stands and fails once it is no longer needed. `make grade140-slow-fault`
(in CI) shows the step failing on a flipped expected bit, on a missing
case and on a stale row, and ending as open on the flipped bit under the
row.

Pull-in runs
------------

`make pullin` (CI) runs nineteen more cases through the same two builds of
the bench, four at a time. Twelve start from a W_init off the channel's
period as a driver's firmware may write it from the nominal speed, and seven
hold the AFE data at one level for a few cycles (a held level, above
defect_level, so that it is never a defect) where it reads as a sync:

========================  =================================================  ======
case                      stimulus                                           cycles
========================  =================================================  ======
pullin_8x_high33, _low33  DVD 8x, 1 LSB noise, W_init 3.3% high and low      30,000
pullin_8x_high26, _low26  the same, 2.6% high and low                        30,000
pullin_8x_beyond          the same, 20% high, beyond the pull-in range       20,000
pullin_1x_high, _low      DVD 1x, defect_level 0, W_init 1% high and low     60,000
pullin_140_high, _low     DVD 1x at 7.142 ns (W = 10.70), 1% high and low    80,000
pullin_cd4x_high          CD 4x (588-bit frames, run_max 11, frame_len 588,  40,000
                          sync_runs 2), 1% high
replay_pass8              DVD 8x, replays with pass_len 8                    16,000
held_8x                   DVD 8x, locked, five held levels after, over and   24,000
                          before syncs
held_1x                   DVD 1x, locked, three held levels                  86,000
held_acq_1x               DVD 1x, W_init 6% low, held levels after the       80,000
                          first two syncs
held_acq_8x               DVD 8x, held levels after the first two syncs      20,000
pullin_cd4x_pairs         CD 4x, 1% high, data with long-run pairs           60,000
pullin_cd4x_sides         CD 4x, 1% high, 10T runs before and after syncs    60,000
pullin_140_long           DVD 1x at 7.142 ns, W_init 10.0% low, 10T and 11T  70,000
                          about one run in ten, a sharp read signal
held_acq_140              the same, a held level in the third frame          70,000
========================  =================================================  ======

A run passes when both builds end in BENCH PASS, the flag rises and reads 1
at the end, servo_lock reads 1 at the closing blank, and the words from the
model's first word after lock have no bit wrong against the channel's bits.
pullin_8x_beyond passes only if the flag never rises. replay_pass8 may have
as many channel bits wrong as the model's own words, since a replay can
lose a bit or two just after a restart, and the generator checks that
those fall within 12 symbols of one. `make pullin-fault` (CI) shows the
step failing on a flipped expected bit, a flipped channel bit, a missing
case, a flag that rises where it must not and one that never rises, and a
time-out.

The seven held-level and CD cases need the flag to rise once and never
fall, servo_lock to stay 1 from its first rise to the closing blank, and the
bits wrong after lock to lie within 24 bits of a held level and number at
most the channel bits the held levels cover plus 4 a level. Every case but
pullin_8x_beyond and replay_pass8 also needs the model's W within 0.05% of
the channel's period at the end, and the bench compares the RTL's W
register with the model's. `make pullin-fault` also shows a falling flag
and a falling servo_lock rejected. Five of the first six held-level and CD
cases fail on the RTL and model of release 2.4. held_acq_8x does not, as
its false frame only delays lock there (run record Frame rules of the
timing loop). pullin_140_long and held_acq_140 fail on the RTL and model of
release 2.5, whose model never locks on them (run record Mark lengths of
the frame detector).

On the RTL before the frame check, ten of the eleven runs failed against
the new model, and with that RTL's own words (the earlier model's, which it
matched word for word) the loop slipped 233 to 1,982 bits after lock with
the flag set: W settled at 1.1324 and 1.0573 for 1.0990 at DVD 8x, 8.8782
and 8.7037 for 8.792 at DVD 1x.

`make pullin-ranges` (model only, outside CI) finds the pull-in range at
each speed of the design specification (Frequency detector) over three
seeds.

The bench has one weakness at short periods. With adc_clk at 7.0 ns or
less, the asymmetry run's stream ends too soon after its FIFO-full gap, and
the stall check fails. It passes at 7.142 ns and above, so it does not bind
either grade, but the bench cannot judge a faster grade as it stands.


Unit benches
------------

=================  ===============================================================
bench              checks
=================  ===============================================================
interp_tb          Horner pipeline bit-exact with mu changing every cycle in the
                   W = 1.099 pattern (R1); six resets between two edges with
                   both lanes busy
nco_tb             NCO against an integer reference with negative corrections
                   forced near p = 0 and at W = 8.79 (R2, C2); W_est and p_E
                   land at the 29th and 58th edge after mark2; the loop
                   filter's step held at its floor of 1.0 on at least 100
                   pairs; eight replays entered from a 16-sample period, so
                   the phase at E lies 2 to 12 W_est out
loop_delay_tb      loop delay, printed as a figure (7 cycles), error and frequency
                   detectors, lock detector, drop rule; station 2's unlisted
                   addresses read 0 before and after a write; the frame check:
                   frames at frame_len 200, 588 and 1,488, a few symbols off,
                   at and beyond the window, sync_runs 0 to 3, held pairs,
                   restarts, the first frame after a restart dropped, false
                   marks in and before the window, early marks held to their
                   mirror image or replaced, late and untrusted marks, the
                   flag set by two agreeing zero frames and cleared by two
                   off the same way, by a start and by a lock loss, W moved
                   by the smaller error, lone frames only with the flag clear
                   and not after an early mark, the frame
                   term at octaves 0 to 4, the gains raised by the octave
                   taken at the start pair (T1, T3 to T5); marks of 13 to 31
                   symbols weighed against the opening mark on both lanes,
                   and a held mark's length (T19 to T22)
ring_tb            replay rules edge by edge against a reference of the rules;
                   D_min <= D <= D_max at every read (R3 to R5, M1, M2);
                   pass_len lowered to 2 and raised to 4 and 8 during pass 1
                   and written during ACQ, each pass and acquisition keeping
                   its length, the delivered words without gap or repeat
                   (T2); the
                   two-cycle read: pairs and tags on the read bus at t+2 and
                   t+3, reads and captures at odd edges only, the selected bank
                   output unchanged from t+1 to t+2, rp equal to the last word
                   read plus one (G7, G10, G15); D_min 2 and 33, rst_n alone
                   after a read of row 0, scan_en pulses; D_max 1,985, where
                   a loss at D = 1,473 must be reacquired in place
defect_queue_tb    defect queue outputs against a reference of its registers
                   at every edge, with about 400 resets between edges or held
                   over up to three edges
eq_tb              equalizer bit-exact for TAPS 7, 9, 11 and 13; outputs 0
                   after resets that fall between two edges; each tap alone
                   at a gain of 1 with an impulse on each lane
asc_tb, slicer_tb  compensator, run corrector, NRZI and packer
fifo_tb            full from location 0 and from 700 across the wrap, empty at
                   every location from 0 to 1,099, each reset alone, dec_rst_n
                   alone when full (R6, C3); each Gray pointer holds, moves one
                   word on or returns to 0 at every edge
regring_tb         packets, retry, R7, R8, R9, ring reset during a handover (C4);
                   one register access per rise of a station's request, and
                   the request held unchanged while req is high; idle
                   cycles forwarded unchanged, a retry header alone, a ring
                   reset while a finished read waits
fifo_regs_tb       station 5 registers: a write or a read and a new peak on one
                   edge, 400,000 random edges against its reference (E5, P1, P2)
servo_lock_tb      servo outputs against a reference of the masking rule after
                   every edge, directed cases and 300,000 random edges (Servo
                   lock qualifier, below)
=================  ===============================================================


Two-macro memory set
--------------------

The two-macro derivative has the block's function bit for bit and changes
only how the sample ring and the bit FIFO use their memories. The ring
lives in one 1024x64 single-port macro, row r holding ring words 2r and
2r+1, and a read of the row read last takes the macro's held output
without an access. The FIFO lives in one 1024x32 two-port macro. The
variant files are in rtl/twomacro/, and the ring and FIFO unit benches run
on both memory sets from the same sources:

====================================  ==========  ==============================================
target                                memory set  runs
====================================  ==========  ==============================================
``make unit-ring``                    banks       ring_tb
``make unit-ring-fault``              banks       ring_tb with a bank read at an even edge
``make unit-ring-mutant``             banks       ring_tb on the read side without its reset
``make unit-ring-twomacro``           one macro   ring_tb built with TWOMACRO
``make unit-ring-twomacro-fault``     one macro   ring_tb on eight faulty rings (below)
``make unit-ring-twomacro-mutant``    one macro   ring_tb on two of sign-off's mutants
``make unit-fifo``                    banks       fifo_tb
``make unit-fifo-twomacro``           one macro   fifo_tb
``make unit-fifo-twomacro-fault``     one macro   fifo_tb on a write address without its top bit
``make unit-fifo-twomacro-mutant``    one macro   fifo_tb on one of sign-off's mutants
====================================  ==========  ==============================================

Ring
~~~~

Built with TWOMACRO, ring_tb keeps its stimulus, its reference of the
replay rules and every check that does not name a bank, and checks the
macro instead of the banks:

- The bench keeps a shadow copy of the ring, the word that the write side
  offers at each write edge, as the banked ring would store it. The write
  edge of word 2r+1 must write row r with both words and full mask, and the
  write edge of word 2r must leave the macro idle. At every capture, the
  half of the macro output that the word's address selects must equal the
  shadow copy, for a held read as for a macro read.
- The bench keeps its own record of the row that the macro output holds,
  valid after a read access and cleared by rst_n and by every edge with
  scan_en high. A read must skip the access exactly when its row is the
  valid record.
- The read-path rules of the banked build hold on the macro, and the output
  at each capture must also equal the output left by the last read access,
  so a held read sees the row its record names.
- Each scenario prints its held and macro reads, the held reads by D, and
  the held reads among the first three reads after a jump or a rewind.

The simulator stops on the RTL's own assertions (a read at least four words
behind wp, a held read from a valid record of its own row not rewritten
since). Four scenarios were added for the derivative and run on both sets:

===========================  ===============================================================
scenario                     runs
===========================  ===============================================================
D_min 2                      D_min = 2 acts as 4: the first read comes at edge 13, at wp = 4
D_min 33                     D_min = 33 and D_max = 161: a 30-word blank replayed from word
                             330 (pass 2 at D = 161), jumps to an even end (1020, D = 142)
                             and an odd end (1603, D = 140), a 200-word defect left at D_min
                             and replayed, a lock loss reacquired in place
reset after a read of row 0  rst_n alone right after the reads of words 0 and 1 (edges 69
                             and 71), and again after words 2048 and 2049 of the second lap;
                             each new stream has other samples, and the first pair on the
                             bus at edge 71 must be its own word 0
scan_en pulses               scan_en high for the edge after the read of word 400, and for
                             five edges from the read of word 600; the reads after each
                             access the macro
===========================  ===============================================================

The second lap matters for a record reset without its valid bit. Such a
record points at row 0 after every reset, so the first stream takes row 0
from the held output as well and never reads it from the macro. Only on
the second lap, after row 1023, is row 0 read from the macro just before
the reset.

On the two-macro set the bench passes 242 checks (217 on the banks) with
these counts:

=============================================  ========================================
figure                                         value
=============================================  ========================================
held reads                                     16,249
macro reads                                    16,296
held reads at odd D                            1,448
held reads at D = 33                           309
values of D with held reads                    17, from 4 to 1,500
held reads just after a jump                   15
held reads just after a rewind                 16
=============================================  ========================================

The bench fails unless there are at least 100 held reads at D = 33, 1,000
at odd D, six values of D, and five held reads each after jumps and after
rewinds.

``make unit-ring-twomacro-fault`` builds each faulty ring from a copy of one
RTL file changed by sed, shows the change and stops if sed changed nothing.
It raises the simulator's error limit so that the bench's own compares run
past the RTL's assertions, and each run must fail with the lines given
here:

==============  ===========================================  ==========================================
fault           change                                       lines that must appear
==============  ===========================================  ==========================================
skip-row        a held read without the row compare          held read of word 2 at edge 73 took
                                                             another row's word; read of word 2 took
                                                             the held output without an access
record-reset    a held read without the valid bit, run on    FAIL ... the start read after the reset
                the reset scenario alone (which the RTL      takes the old stream's word in row 0;
                passes first)                                held read of word 0 at edge 69 took ...;
                                                             the pair at edge 71 against the
                                                             reference
pair-low-lost   the row written as {word 2r+1, 0}            pair write of row 0; macro read of an
                                                             even word took 00000000
pair-swapped    the row written as {word 2r, word 2r+1}      pair write of row 0; held read of an odd
                                                             word took the even word
short-distance  ring_regs with D_min clamped at 2, met by    the RTL's ring read of word 0 within four
                the D_min 2 scenario                         words of wp 2; FAIL D_min 2
never-held      the record never valid                       read of word 1 accessed the macro, though
                                                             row 0 was read last; FAIL held path
scan-kept       scan_en leaves the record valid, run on the  read of word 401 took the held output
                scan_en scenario alone                       with no row read since reset or scan
                                                             shift; FAIL scan_en pulses
read-path       A_REN high at the pair write after a read,   macro read at an even edge, macro output
                and rp one word ahead (RING_READ_FAULT)      not that of the read access, rp not the
                                                             last word read plus one; FAIL 30-word
                                                             blank
==============  ===========================================  ==========================================

A D_min of 2 changes no data, because row r is complete at the write edge
of word 2r+1, before either word can be read at D = 2. It is seen only by
the RTL's assertion and by the reference, whose first read comes two words
later.

FIFO
~~~~

fifo_tb compares every word delivered with its sequence number, and every
word carries its own check half. Three runs were added, on both sets:
single words through an empty FIFO at every location from 0 to 1,099, the
FIFO filled from location 700 (1,030 words offered, 6 dropped, 1,024 drained
in order across 1023/0 and 511/512), and dec_rst_n alone with the FIFO full
from 700 (no word from before the reset, then 600 words in order from
location 0). At every edge of its own clock each Gray pointer that crosses
to the other side must hold, move one word on or return to 0 for a flush,
since any other step makes the other side misjudge the fill. The bench
passes 53 checks on each set.
``make unit-fifo-twomacro-fault`` ties the top bit of the macro's write
address to 0 in a copy of bit_fifo.sv, so words 512 to 1023 of each lap
overwrite words 0 to 511. It must fail with
``FAIL at ...: one word at a time through 511/512 and 1023/0: word 512 of
the run is seq ...``, and eight other checks fail with it.


Protocol models
---------------

Two Murphi models (Butterwort-TR protocol models) check the station
handshake and the replay pointers. Each runs in seconds, and switches that
break one rule each must produce their counterexample on every run.


Mutants and coverage
--------------------

Coverage of the RTL's lines and branches by all runs passes the 90% bars
(97.5% and 95.8% on the RTL of the 140 MHz grade).

The sign-off mutant check draws 30 mutants over all modules and 20 more in
control logic. The draw comes from the RTL's text, so every run of one
commit draws the same ones, and the bench runs catch the same ones every
time (only the run named as catching one may differ). A mutant that no run
catches is put to a proof that it changes no output outside the set-aside
cases, and if that succeeds, to a strict one that decides between
equivalent and set aside. Either way it is replaced by the next one drawn.
Each proof may use 13 s of processor time (14 s on the two-macro configuration), and a mutant whose first proof
runs out of time counts as a survivor.

Run release_2_0 gave 28 of 30 (93%) over all modules and 19 of 20 (95%) in
control logic on all four configurations. A later clean rebuild of the same
commit gave 27 of 30 (90%), again on all four, with the same 19 of 20.
Run release_2_1 gave 27 of 30 in all four six-macro runs of ``make
signoff`` and 28 of 30 in all four of their ``--release`` runs. All pass
the bars of 26 and 14, but the figure over all modules is not fixed from
run to run.

The one mutant that changes its verdict is number 4, the defect queue's
start_q never reset. No run can catch it (see below). When both its
proofs succeed it is replaced by number 31, which the runs catch. Each
proof does exactly the same work in every run (its log is the same step
for step), but the processor time that work takes moves with the state of
the machine. The times below are the prover's own, from the last line of
each proof's log (mutants/proofs/spread4.log and spread4_strict.log in the
run's folder):

===========================================  ========================  =============  ===========
run                                          first proof               strict proof   all modules
===========================================  ========================  =============  ===========
release_2_0, all four configurations         7.1 to 7.5 s              6.4 to 6.9 s   28 of 30
release 2.0's RTL at 1daf69c, alone          8.4 s                     6.7 s          28 of 30
the same, two runs side by side              8.5, 8.7 s                8.5, 9.6 s     28 of 30
the same, beside the RTL comparison          9.5 s                     7.8 s          28 of 30
later clean rebuild of 3b29996               not kept                  not kept       27 of 30
release_2_1, make signoff, six-macro (four)  stopped, 10.8 to 11.8 s   not run        27 of 30
release_2_1, --release, six-macro (four)     10.4 to 11.1 s            9.4 to 11.6 s  28 of 30
release_2_1, two-macro (both runs)           stopped, 13.1 and 13.3 s  not run        27 of 30
===========================================  ========================  =============  ===========

Our own runs were of the 115 MHz standard configuration. release_2_0's
include both make signoff and --release. In release_2_1's make signoff the
six-macro configurations ran two side by side after the layouts, with the
CI test on another clone finished by then; their --release runs ran in two
pairs as well.

If the first proof runs out of time, mutant 4 stays in the draw as a third
survivor and mutant 31 drops out, which gives exactly the rebuild's 27 with
survivors 4, 7 and 12. The rebuild's proof logs were not kept, but run
release_2_1 shows it happening: in each of the four six-macro sign-off runs
of its make signoff, mutant 4's first proof log ends without a verdict when
the prover's clock reads 10.8 to 11.8 s, no strict proof follows, and the
survivors are 4, 7 and 12 with 27 of 30. The 13 s limit on processor time
stopped it there; we take the rest of the 13 s to be the steps before the
prover, which the log does not time. In the same release's --release runs
the same proof ended with its result at 10.4 to 11.1 s, so the proof sits
close to its limit on the machine of run release_2_1, and the figure over
all modules is 28 or 27 of 30 by how loaded the machine is. Each figure is
quoted with its run.

On the two-macro configuration, whose draw numbers the variant's files, the
same mutant is number 4 as well and its proof's limit is 14 s. The first
proof was stopped at 13.1 and 13.3 s in both of run release_2_1's runs,
and mutant 4 was a survivor in the configuration's first sign-off run too,
whose logs were not kept. So it has stayed a survivor there in every run we
have, and the figure is 27 of 30 with survivors 4, 6 and 11, and 102 in
control logic.

The survivors cannot change any port of the block, so no top-level run can
catch them. Each can change a port of its own unit, though, and a unit
bench rejects each one on a copy of the RTL that make builds with sed:

- start of a defect queue entry never reset (mutant 4, when its first
  proof runs out of time): an entry's start is read only with its valid flag, and
  every valid entry's start was written at the push that made it valid.
  The queue's own ports show the stale start after a reset, and the defect
  queue bench compares every output at every edge and across resets
  between edges (``make unit-ring-queue-mutant``).
- the equalizer's pre-add register (folded) never reset (mutant 12): it
  reloads at every edge from registers held at zero in reset, and the
  reset synchronizer releases two edges later, so it is zero before its
  first use. A reset that falls between
  two edges leaves it stale, and the equalizer bench gives six such resets
  and expects the outputs to read 0 after each, as after a long reset
  (``make unit-front-eq-mutant``).
- a stuck bit in the phase estimator's multiply counter (mutant 101, in
  control logic): the multiply takes 7 steps instead of 11, so the product
  is short by a whole number of periods, which the modulo step removes.
  p_E and W_est come out the same and only the finishing edge moves (54
  instead of 58 after mark2, with 64 available before the load pair). The
  NCO bench checks that W_est lands at the 29th edge after mark2 and p_E
  at the 58th (``make unit-loop-nco-mutant``).
- the read side's word valid flag never reset (mutant 7, drawn once the
  two-cycle read was in): after an adc_rst_n in traffic it puts one stale
  pair on the read bus before the first read. The pair carries no tags, so
  it is never delivered, its error and frequency events are dropped
  because the start pair follows within seven pairs, the lock window and
  the compensator's window restart at the start pair (two symbols cannot
  move the polarity counter), and the start pair's first instant has
  mu = 0, so the stale sample before it adds nothing. The ring unit
  testbench compares the bus at every edge and rejects this mutant
  (``make unit-ring-mutant``).

All four targets run in CI, and each fails if its bench passes the mutant
or fails on anything else.

The two-macro configuration (signoff/butterwort_tr_twomacro.toml) was run
with lock, design, bench, coverage and mutants before the release, and in
full in run release_2_1, with the same figures. Coverage reads 97.4% of
lines and 95.8% of branches. The one point of rtl/twomacro/ that no
top-level run reaches is the clear of the held-row record in scan shift,
because the top-level bench holds scan_en low. The ring bench's scan_en
scenario reaches it and fails without it (scan-kept, under Two-macro memory
set). The mutants were drawn three times, the default draw and two review
draws:

=========  ===========  =============  ===========================  ====================
draw       all modules  control logic  in rtl/twomacro/             verdict
=========  ===========  =============  ===========================  ====================
default    27 of 30     19 of 20       6 drawn, 1 survivor          pass
seed 2     27 of 30     18 of 20       6 drawn, 1 survivor          pass
seed 3     24 of 30     14 of 20       8 drawn, 1 survivor          fails the 26 of 30
=========  ===========  =============  ===========================  ====================

Each survivor in rtl/twomacro/ has a unit test, made with sed on a copy of
the file, that fails on exactly that mutant:

- The read side's word_valid_q never reset (default draw) is the banked
  read side's survivor on the variant's read side, and the ring bench
  rejects it on its compare of the bus after reset
  (``make unit-ring-twomacro-mutant``).
- eq_started stuck at 1 in the odd edge (seed 2) takes an odd edge at
  every edge before the stream starts. It moves only the data of invalid
  pairs on the bus, but the read side then takes from the macro at edges
  that are not odd, which the ring bench's read-path rule rejects (same
  target).
- The FIFO read side's spare_valid never reset (seed 3) leaves the output
  buffer's second entry counted after dec_rst_n when it was full, so the
  read pointer that crosses to the write side steps back from 0 to 2,047
  for one dec_clk cycle. The write side is still flushed then, so no port
  shows it. The FIFO bench's pointer check rejects it
  (``make unit-fifo-twomacro-mutant``).

The other survivors lie in RTL that the two memory sets share. Those of the
default draw are the defect queue's start_q (number 4), the equalizer's
folded (11) and the phase estimator's multiply counter (102), which the
unit benches above reject. The seed 3 draw left eleven more in the shared
RTL, and the seed 3 draw falls below the bar of 26 of 30 on them. We
examined each. Seven can change a port of their own unit, and a unit bench
now rejects each on a sed copy of the RTL, in CI:

- Pre-add sum bit 3 stuck at 1 (mutant 10). At 13 taps it hits lane 1's
  sum for tap pair 4, x[2n-3] + x[2n-7]. Its coefficient h[4] is 0 by
  default and no top-level case writes it, so the product stays 0. The
  equalizer bench gives each tap alone a gain of 1, sends an impulse
  through each lane and fails on tap 4 of lane 1 alone
  (``make unit-front-eq-mutant-sum-bit``).
- The loop filter's step without its floor (mutant 5, 'w16_v < ONE' stuck
  at 0) hands the NCO W16 + v even below 1.0. That differs only with W
  inside its limits and a correction beyond 1.0 - W16, which no kept pair
  of the top-level runs reaches. The NCO bench's filter reference holds
  the step at max(W16 + v, 1.0) on 60,000 random pairs, 4,153 of them at
  the floor (``make unit-loop-mutant-step-floor``).
- An inverted bit in the estimator's modulo step (mutant 9) leaves p_E
  right while the phase at E lies within two W_est of zero, which holds in
  every top-level replay (within 1.15 W_est). The NCO bench now enters
  eight replays from a 16-sample period, with the phase at E 2 to 12 W_est
  out, and checks p_E at the 58th edge after mark2
  (``make unit-loop-mutant-modulo-bit``).
- D_max's limit compared with 2,000 instead of 1,984 (mutant 18). A D_max
  of 1,985 to 2,000 is then used as written. The top-level cases replay at
  D_max = 288 at most, and the ring bench's clamp scenario writes 2,047,
  which the mutant also limits. A new ring bench scenario sets D_max =
  1,985 with D_min = 1,473, where a lock loss must be reacquired in place
  (``make unit-ring-mutant-dmax-limit``).
- Bit 1 of the fourth queue entry's end mis-selected at a close (mutant
  96). A close of entries 0 to 2 also writes that bit of entry 3's end, so
  only a fourth entry's own close can show it, and in the top-level queue
  case all four ends have bit 1 set. The defect queue bench compares every
  output at every edge and fails on it (``make unit-ring-mutant-queue-end``).
- Port 0 with take inverted in its write enable (mutant 95) writes the
  buffered register at every adc_clk edge but the take. As we read the
  top-level cases, the last write that station 0 buffers always holds a
  value its register already has. The register ring bench allows one access per rise
  of a station's request, sampled on adc_clk since the unit's reset
  (``make unit-regring-mutant-port0-we``).
- Station 4 loading its data buffer at every ring_clk edge (mutant 99) lets
  the next beat into req_wdata while req is high. The port writes at the
  third adc_clk edge after req rises, at most 26.1 ns later at 115 MHz,
  before the next ring_clk edge, so no register changes at the specified
  clocks. The register ring bench requires a station to hold its request
  while req is high (``make unit-regring-mutant-station4-load``). Below
  about 75 MHz on adc_clk the slicer's register would take the wrong value.

Four can change no port of their unit in any reachable state, or only in
cycles whose value the specification leaves open, and have no test:

- Interpolator lane 0's h1_mu_low never reset (mutant 16). A reset that
  spans an edge reloads it from the mu select register, which is held at
  0. After a reset between two edges it is stale for one edge and then for
  one more as h2_mu_low, and in both it multiplies h1 and h2, which are
  still 0 from the reset. A lock-step run against the unmutated lane, made
  for this and not kept, found no difference in 2.1 million compares with
  about 50,000 resets between edges.
- Lane 1's base stuck at 1 in the NCO (mutant 25). Lane 1 holds an instant
  only when its position after the first step lies in [-1.0, 0), whose bit
  16 is always 1. So the mutant changes lane1_base only while lane1_valid
  is low, when the interpolator flags lane 1 invalid and no later unit
  takes it. The specification gives no base for an empty lane.
- The estimator's instant count running outside pass 1 (mutant 105). The
  count is read only at mark1 and mark2, which the replay controller tags
  within pass 1 at words 64 to 224, and it restarts at the first pass-1
  pair, so what it counts outside pass 1 is cleared before a mark reads it.
- Bit 9 of the replay controller's word count inverted at its output
  (mutant 109). The count is used only at odd edges, and at the even edge
  between two reads the register reloads its own inverted output, which
  flips the bit back. Odd and even edges alternate from the stream's start
  to the next adc reset. A lock-step run against the unmutated controller,
  made for this and not kept, found no difference in 2,000,000 edges with
  the edges alternating, and 1,279,014 differing edges when about one edge
  in 1,000 broke the alternation, which no reachable state does.

The bench changes and targets leave sign-off's own figure as it was, since
sign-off's mutant check runs the top-level bench alone: the seed 3 draw is
a review draw, and it still gives 24 of 30.

The seed 2 draw left four survivors in the shared RTL, and each can change
a port of its own unit. A unit bench now rejects each on a sed copy of the
RTL, in CI:

- Lane 1's y_valid never reset (mutant 18; its first proof ran out of
  time). The flop still loads h2_valid at every edge, and h2_valid is 0 in
  reset, so y_valid is stale only from the reset's fall to the next edge.
  Inside the block the reset is synchronized and spans that edge, and the
  loop's registers that read y_valid are in reset with it. The interpolator
  bench drops the reset between two edges with both lanes busy and expects
  every output to read 0 while it is low
  (``make unit-loop-interp-mutant-lane1-valid``).
- The loop registers' fd_shift read with address bit 4 held at 0 (mutant
  1). A read of the unlisted 0x14 at station 2 returns fd_shift instead of
  0, and the top-level runs read 0x0C and 0x10 but never 0x14. The loop
  delay bench reads every unlisted address of station 2 before and after a
  write of 0xFFFF (``make unit-regring-mutant-loop-fd-shift-read``).
- Station 2 replacing a beat that is not a data beat (mutant 10,
  in_payload held at 1). A done read's result lands on the cycle after a
  retry's header even when no data beat follows, so on an idle cycle. The
  top-level master always sends both beats. A header without its data beat
  breaks the interface specification's two-beat packet, so this is a case
  the specification leaves open; we take its rule that every station
  forwards every beat to cover idle cycles too, as the RTL does. The
  register ring bench checks that every idle cycle leaves the ring six
  cycles later as it went in, and retries a read with a header alone at
  every station (``make unit-regring-mutant-station2-replace``).
- Station 3's done_q never reset (mutant 99). After ring_rst_n the station
  still holds a finished transaction, takes no new request and answers
  busy to all but the old packet. The top-level master collects every
  result before it resets the ring. The register ring bench resets the ring
  at every station while a finished read waits for its retry, and then
  expects a read of another register to be taken and answered done
  (``make unit-regring-mutant-station3-done-reset``).

Run release_2_6, on the frame detector with mark lengths, drew 26 of 30
over all modules and 16 of 20 in control logic in every configuration (bars
26 and 14). The survivors over all modules are the defect queue's start_q
(number 5), the read side's word valid flag (8) and the equalizer's folded
(13), each never reset, which the unit benches above reject, and the second
lane's mark length taken as the run register itself, bit 0 of the constant
in ``run + 5'd1`` inverted (15): the loop delay bench's fault copy
length-second-lane (``make unit-loop-delay-mutants``). On the two-macro
configuration the same four are numbered 5, 7, 12 and 13. Those in control
logic, each rejected by a unit bench or a top-level run on a sed copy of the
RTL:

- the gain refresh inverted (91): the loop delay bench's fault copy
  gain-refresh-inverted;
- the capture of the pass length inverted (97): ``make
  pullin-mutant-pass-length``;
- the frame detector's held branch stuck at 0 in the logic of the opening
  length alone (100), so that a held mark hands its length to the count at
  once: the loop delay bench's fault copy signoff-held-length, which fails
  on a mark after a held mark of another length;
- the phase estimator's multiply counter with bit 2 stuck at 0 (108, 109
  on the two-macro configuration): ``make unit-loop-nco-mutant``.

The check that catches a unit side re-taking a request while its
acknowledge is high compares the FIFO level with the words-packed counter
through both stations' handshakes. It relies on both stations having the
same handshake timing.


Netlists
--------

The sign-off run repeats every bench run on the synthesized and the final
netlist from random starts. ``make scan-shift`` shifts a pattern through all
eight chains of the routed netlist in shift mode, and ``make reset-x`` runs
a four-state simulation of the RTL, the synthesized and the routed netlist
that asserts each reset alone and all together and checks that no control
output is unknown after it. Both passed on every signed-off layout, on
release 1.3 (run release_1_3), whose chains hold the 97 spare flops, on
release 1.4's metal-only ECO (run release_1_4), and on both layouts of the
head's RTL at d316c4b (standard: 98 spare flops in the chains; compact:
94).

Sign-off also compares the final netlist with the RTL. It proves what it
can and leaves the other compare points to 64 random runs of 20,000
cycles. In run release_2_0, 327 of 10,648 compare points of the standard
layout and 323 of the compact rested on the random cycles, the first of
them Farrow coefficient registers. This count varies from run to run. A
later clean rebuild of the same commit gave 461 and 456. Run release_2_1
gave both on the same netlists: 461 and 456 at both grades in its make
signoff, and 327 and 323 in its --release runs. On the two-macro netlist,
461 of 10,026 points rested on the random cycles in its make signoff and
320 in its --release run (328 in the configuration's first sign-off
run).

What decides it is a SAT sweep inside the comparison, with a fixed limit
of conflicts for each point. Where the sweep finishes, which took 76 to
115 s in every such run that we have, the list is the same point for
point: the four runs of release_2_0 and our two at 1daf69c on the standard
layout, and the four of release_2_0 on the compact one. Where it ends
without a result, the points that it would have proved go to the random
cycles as well. Run release_1_4 shows both on one netlist. In its make
signoff the sweep left an empty log in both base configurations, and 467
of 10,645 points rested on random cycles. Its release runs gave 329, every
one of them among the 467. Run release_2_1's make signoff is such a run: in each of its five sign-off
runs the sweep's log (rtl/abc.log in the run's folder) is empty, and the
461 and 456 points went to the random cycles, while in each of its
--release runs the sweep wrote its log and finished. Sign-off's reports do not say why the sweep
ended there. The rebuild's folders were not kept, but its counts are the
same. Since the sweep's work is fixed, a limit that a busy machine overruns
is the likely cause; we have not found which.

The equivalence check of the placed netlist (``make equiv``, in CI) gives
no such figure. It is a complete proof with no random cycles, and two runs
on release 2.0's placed netlist gave the same report, each in about 6 s.
``make signoff`` proves the routed netlist the same way (``make
equiv-routed``).

The standard layout's netlist is synthesized from gating views of the clock
muxes and reset synchronizers, with the test-mode muxes put back afterwards
(design specification, Power recovery on the standard layout), and its proof
has three steps. Each view equals its RTL module with scan_mode held at 0. A
functional copy of the netlist, with the six test-mode muxes as wires,
equals the views with the synthesis hints. The netlist equals its copy with
scan_en and scan_mode held at 0. Together they prove the netlist against
the RTL in functional mode, in 10 s on the placed netlist. The scan arms of
the restored muxes are covered by the scan shift run and by sign-off's RTL
check, which compares with scan_en held at 0 only. ``make equiv-fault``
swaps the arms of the adc_rst_n bypass mux in a copy of the placed netlist,
and the functional copy's proof must then fail.

The standard's netlist names the flip-flops of the RTL's seven unpacked
register arrays (in u_eq and u_interp) as sign-off's RTL check reads them
from the RTL: one vector per array, element 0 at the most significant end,
so that the check pairs them by name (design review, K4). The synthesis
hints keep synthesis's element names, so ``make equiv`` and ``make
equiv-routed`` prove a copy of the netlist with the element names put back,
a renaming that changes no cell and no connection. CI runs the renaming's
self-test, which must fail on an index outside its array, an array that its
table does not hold and one that the netlist lacks.

Two of the project's checks concern the 95 clock gates inferred on the
standard layout. Scan shift must break a chain when one inferred gate's
test enable is tied low (``make scan-shift-gate-fault``). The static reset
check of the gates (``make gate-reset``) reads each gate's enable from the
netlist with every asynchronous reset applied and scan_mode and scan_en at
0, so that each gate is shut, open or unknown in reset, and judges every
flop behind a gate that is shut or unknown: it must have an asynchronous
reset or set from its own domain's reset synchronizer. Each gate's test
enable must be on scan_en, and no gate may sit behind another. On release
2.3's routed layout it finds 93 of the 95 inferred gates and two of the
RTL's seven shut in reset, and 682 flops behind them, each with its
domain's reset. Its fault cases (``make gate-reset-fault``) put one such
flop's RESET_B on a tie-high cell and on 1'b1, and tie one gate's test
enable low, and each must be named as the only failure.

The two-state reset check of releases 2.1 and 2.2 (``make reset-gates``)
is retired (design review, L2 revised and K2). It tied the three reset
ports low together, so a flop on another domain's reset still passed, and
with a flop model that clears on the level of RESET_B, as the library gives
it, it passes every gate. Which reset each flop has is covered by the
equivalence proof, and each domain's reset alone by the four-state reset
check (``make reset-x``).


Layout and hand-off views
-------------------------

The project's own checks cover what sign-off does not measure. Each has a
faulty input in tests/cases or made from the views, and ``make signoff``
(the floorplan check's in ``make ci``) runs each of them on it and expects
the failure, on both outlines (``LAYOUT=compact`` for the compact one):

=====================  ==========================================  ======================================
check                  judges                                      faulty input that must fail
=====================  ==========================================  ======================================
two-cycle ring read    ring unit testbench assertions behind the   a bank read at an even edge, rp one
                       read's two-cycle constraint (in CI)         word ahead for one edge
floorplan              the outline's aspect and utilization, each  standard: channels wider than built;
                       bank's place and orientation, pin edges     compact: the standard's utilization,
                       facing free channels, scan chain targets    ring bank 0 turned by 90 degrees
clock report           insertion delay and skew, three corners,    one ring bank's clock four cells late;
                       and on the standard layout every clock      the standard's routed tree with every
                       net's slew at the typical corner (150 ps)   clock net's capacitance times eight
hold buffers           hold cells by class, share of cell area     a layout repaired with a 1.5 ns margin
scan shift             a pattern through all eight chains          a chain that skips one flop; on the
                                                                   standard layout, one inferred clock
                                                                   gate with its test enable tied low
four-state reset       control outputs known after each reset      a run that never asserts adc_rst_n
reset of gated flops   on the standard layout, every flop in       one inferred gate whose enable is ANDed
(two-state)            reset holds its reset value, from random    with its domain's reset
                       starts, with the reset synchronizers
                       started at 0 and no reset edge
equivalence            the placed and routed netlists against the  on the standard layout, the adc_rst_n
                       RTL; on the standard layout in three        bypass mux with its arms swapped
                       proofs (Netlists, above)
abstract               pins and obstructions against the layout    an abstract without adc_clk
timing views           models, parasitics, the SDCs of both modes  arcs on the wrong pin, one net missing,
                       and both grades, per corner                 the 140 MHz SDC at 115 MHz
GDS                    top cell, die, masters, SRAM count          a GDS without one SRAM master
spare cells            count, area share (2.5 to 3.5%) and reach   a layout without the cluster whose loss
                       of the spares, each spare's connections by  leaves a site farthest out, one without
                       type, tie-net loads                         every other cluster, a spare nand2
                                                                   whose output drives a buffer
base layers            every component's master, place and         one fill cell moved by one site
                       orientation against the outline's digest
=====================  ==========================================  ======================================

``make path-classes`` is analysis, not a check: it lists the ten worst
setup and hold paths of each clock in both modes by where they start and
end, and at the 140 MHz grade also every functional setup endpoint below
+0.3 ns, and times scan capture (scan_mode = 1, scan_en = 0), which sign-off
does not, for hold on the crossings between the domains' trees. Where the
netlist has clock gates, it also lists the worst paths into the gates'
enables, setup at both grades and hold. It runs after every sign-off run
with that run's parasitics. On run release_2_2's standard layout the
gate enables had +1.482 ns of setup at 140 MHz (an RTL configuration gate;
+2.121 ns for the inferred ones) and +0.369 ns of hold at the fast corner.
On run release_2_3's, with all 95 gates, they have +2.705 ns of setup at
115 MHz and +1.152 ns at 140 MHz (the phase estimator's gates, from its
phase register) and +0.311 ns of hold at the fast corner.


Read time of the ring macros
----------------------------

The sample ring's macros are read in two cycles: a read starts at an odd
adc_clk edge and the read side takes the word at the next odd edge, so the
functional constraints give the macro's output two periods. The macro can
take its next access (a write) at the even edge in between, though, and
that access must not meet a read still in flight. So the read itself has
to end within one period. Static timing does not see this and the
simulation model of the macros has no cycle time, so we check it on each
routed layout.

The ring macros are the instances of the configuration's single-port
master: the four 512x32 banks (u_ring.u_bank0.u_sram to u_bank3) on the
standard and compact layouts, and the one 1024x64 macro
(u_ring.u_bank.u_sram) on the two-macro layout. scripts/read_time.tcl
reads the routed netlist in OpenSTA with the slow-corner parasitics of the
views, the cells' slow view and each macro's own slow view
(slow_1p08V_125C), and the configuration's functional constraints with the
clock trees propagated. Each A_CLK to A_DOUT arc, rise and fall, is then
timed at the real slew at A_CLK and the real load of its output net. The
worst bit gives the macro's read time, and scripts/read_time.py judges it:

.. code-block:: text

   read   = 1.05 x delay + uncertainty
   margin = period - read

1.05 is the late OCV derate, and the period and setup uncertainty (the
larger of the pair) are adc_clk's from the configuration's limits. Every
ring macro must have a margin of zero or more.

``make read-time CONFIG=butterwort_tr_140`` checks one configuration on the
layout folders named in its ``[files]``. FLOW_DIR, VIEWS_DIR or LAYOUT on
the command line take their place, and READ_TIME_ROOT reads every layout
folder from another folder than build/ (a reference build, for example).
``make read-time-all`` checks all five configurations. Each run prints a
line per macro and a verdict line, and writes its table to build/read_time.
The check fails, rather than passes, when it cannot judge: a missing
netlist, parasitics or configuration, parasitics that read with warnings, a
clock at A_CLK other than the propagated adc_clk, an output without its arc
or its parasitics, or no instance of the ring master. It runs outside CI,
which does not route.

``make read-time-fault`` judges the two-macro layout against 7.142 ns, the
140 MHz grade's period, which its macro can't meet (7.27 to 7.58 ns over
its slow table), and expects the macro's FAIL line with a negative margin.
Until that layout is built the case can't run, and fails as such. It was
first run on the standard layout at 6.5 ns, where every bank failed:

.. code-block:: text

   FAIL  u_ring.u_bank2.u_sram  delay 6.474 ns (A_DOUT[29] rise, worst of 32 bits)  A_CLK slew 0.048 ns  load 33.9 fF  read 7.047 ns  margin -0.547 ns
   read time butterwort_tr: FAIL, 4 ring macros, worst margin -0.547 ns at u_ring.u_bank2.u_sram against 6.500 ns

In run release_2_1 (``make signoff`` on a clean clone, each layout matching
its base-layer digest), the worst macro of each configuration gives:

=========================  ======  ==============  =====  =======  =====  =====  ======
configuration              period  worst macro     delay  A_CLK    load   read   margin
                           (ns)                    (ns)   slew     (fF)   (ns)   (ns)
                                                          (ns)
=========================  ======  ==============  =====  =======  =====  =====  ======
butterwort_tr              8.695   u_bank2.u_sram  6.474  0.048    33.9   7.047  +1.648
butterwort_tr_140          7.142   u_bank2.u_sram  6.474  0.048    33.9   7.047  +0.095
butterwort_tr_compact      8.695   u_bank0.u_sram  6.472  0.036    35.4   7.046  +1.649
butterwort_tr_compact_140  7.142   u_bank0.u_sram  6.472  0.036    35.4   7.046  +0.096
butterwort_tr_twomacro     8.695   u_bank.u_sram   7.387  0.044    40.6   8.006  +0.689
fault case: twomacro       7.142   u_bank.u_sram   7.387  0.044    40.6   8.006  -0.864
=========================  ======  ==============  =====  =======  =====  =====  ======

The two-macro layout's ring macro reads in 7.387 ns (A_DOUT[3] rise, worst
of 64 bits), inside its table's 7.27 to 7.58 ns, and with OCV and
uncertainty ends 0.689 ns before the next edge at 115 MHz. Against
7.142 ns it misses by 0.864 ns, and the fault case fails as it must.

Every bank of both layouts reads in 6.46 to 6.47 ns, near the low end of
its table (6.38 to 6.69 ns), because the clock slews are 0.04 to 0.06 ns
and the worst outputs load 23 to 35 fF. So both 140 MHz configurations pass,
by less than 0.1 ns. At the table's top end the read would take
7.27 ns. About 50 fF more on one output, or a slew of about 0.4 ns at
A_CLK, would use the margin up.


Continuous integration
----------------------

``make ci`` runs scripts/ci.sh on every landing. Each step must pass, and
the last line counts the steps that passed and failed:

=========================================  ==================================================
step                                       runs
=========================================  ==================================================
unit testbenches                           ``make -k unit``, the servo_lock bench among them,
                                           the ring and FIFO benches on both memory sets
ring read assertions on a bad input        ``make unit-ring-fault``
ring testbench mutant                      ``make unit-ring-mutant``
defect queue testbench mutant              ``make unit-ring-queue-mutant``
equalizer testbench mutant                 ``make unit-front-eq-mutant``
NCO testbench mutant                       ``make unit-loop-nco-mutant``
two-macro ring testbench on eight faults   ``make unit-ring-twomacro-fault``
two-macro ring testbench mutant            ``make unit-ring-twomacro-mutant``
two-macro FIFO testbench on a bad address  ``make unit-fifo-twomacro-fault``
two-macro FIFO testbench mutant            ``make unit-fifo-twomacro-mutant``
survivors of the seed 2 and 3 draws        ``make unit-front-eq-mutant-sum-bit``,
                                           ``unit-loop-mutant-step-floor``,
                                           ``unit-loop-mutant-modulo-bit``,
                                           ``unit-ring-mutant-dmax-limit``,
                                           ``unit-ring-mutant-queue-end``,
                                           ``unit-regring-mutant-port0-we``,
                                           ``unit-regring-mutant-station4-load``,
                                           ``unit-loop-interp-mutant-lane1-valid``,
                                           ``unit-regring-mutant-station2-replace``,
                                           ``unit-regring-mutant-station3-done-reset``,
                                           ``unit-regring-mutant-loop-fd-shift-read``
reference model self-test                  ``make model-test``
sign-off at 115 MHz                        lock, design, bench, coverage and mutants of
                                           signoff/butterwort_tr.toml
sign-off at 140 MHz                        lock, design and bench of
                                           signoff/butterwort_tr_140.toml
station 5 bench on faulty register files   ``make unit-station5-fault``
servo_lock bench on three faulty masks     ``make unit-servo-lock-fault``
DVD 1x at 140 MHz                          ``make grade140-slow``
DVD 1x at 140 MHz on bad inputs            ``make grade140-slow-fault``
synthesis through placement                ``make place``
floorplan and scan targets                 ``make check-floorplan``
floorplan check on a bad input             ``make check-floorplan-fault``
equivalence of the placed netlist          ``make equiv``
equivalence on a swapped bypass mux        ``make equiv-fault``
register array names: the renaming's       ``python3 scripts/flat_array_names.py --self-test``
self-test
clock gates in reset                       ``make gate-reset`` on the placed netlist
gate reset check on a tied-off reset and   ``make gate-reset-fault``
a gate without its test enable
scan shift on a gate without its test      ``make scan-shift-gate-fault``
enable
sign-off early checks at 115 MHz           ``make early``
sign-off early checks at 140 MHz           ``make early`` with signoff/butterwort_tr_140.toml
compact outline: placement                 ``make place LAYOUT=compact``
compact outline: floorplan targets         ``make check-floorplan LAYOUT=compact``
compact outline: floorplan check on two    ``make check-floorplan-fault LAYOUT=compact``
bad inputs
compact outline: early checks, both        ``make early LAYOUT=compact``, and with
grades                                     signoff/butterwort_tr_compact_140.toml
two-macro layout: synthesis through        ``make place LAYOUT=twomacro``
placement
two-macro layout: floorplan targets        ``make check-floorplan LAYOUT=twomacro``
two-macro layout: floorplan check on bad   ``make check-floorplan-fault LAYOUT=twomacro``
inputs
two-macro layout: equivalence of the       ``make equiv LAYOUT=twomacro``
placed netlist
two-macro layout: early checks             ``make early LAYOUT=twomacro``
=========================================  ==================================================

Release 1.4's steps for its patch and its metal configurations left CI
with the fold (Servo lock qualifier, below).


Peak-fill register
------------------

The peak-fill register (interface specification, Station 5) came as an ECO
on release 1.1, with rtl/ and tb/ locked. In release 1.2 its RTL and test
changes were one patch, applied to a copy of the sources. At commit 45f855f
they are folded into rtl/, tb/ and tests/unit unchanged. The top-level
bench checks the register at the ports in the twelve existing runs:

=============================  =================================================================
run                            new check of 0x04
=============================  =================================================================
every run                      0 after adc_rst_n; at the end, the value written or read last,
                               or 1 to 4 with dec_ready high
replay_c, ring_rules           11-bit loadable register in the map walk (pattern 0x590); in
                               traffic 0xFFFF reads 0x07FF, then a clear reads 4 or less
blank, reset=dec               0xFAB5 written before the stream reads 0x2B5 (693), and again
                               during the flush, while 0x03 reads 0
asymmetry, stall               0x03 and 0x04 read in turn while the FIFO fills with dec_ready
                               low (each peak at least the level before it, never above
                               1,024); 1,024 after the FIFO-full gap; a clear while the FIFO
                               drains, then at least the level read
workload, reset=adc            the same reads during the stall before the reset (the peak
                               reaches 508), and 0 again after the reset
=============================  =================================================================

Two checks gave way, because 0x04 is no longer an unlisted address: it
left the list of addresses that read 0 after a reset as unlisted, and the
list of addresses that ignore writes. Address 0x05 of station 5 takes its
place in both, so the unlisted-address checks keep a station 5 entry. No
other check was removed or changed.

The one-edge meetings (a write and a new peak, a read and a new peak) can't
be arranged at the ports, because the station's write reaches adc_clk
through a synchronizer from ring_clk. tests/unit/fifo_regs_tb.sv drives
the station 5 register file on one edge: the reset values of all 256
addresses, a ramp to 1,024 and back, both meetings, writes with high
bits set, the counters' meetings and saturation, adc_rst_n between edges,
and 400,000 random edges against its reference (`make unit-station5`, part
of `make unit`). It rejects two faulty register files that make builds with
sed, one where a new peak wins over a write and one whose read shows the
value after the edge (`make unit-station5-fault`, in CI). The reference
model gains the station 5 registers (FifoRegisters), with its own self-test
of the same rules.

Release 1.2 signed off the patched bench at both grades with
configurations of its own. In run release_1_2 (commit 5ef8fdd) the twelve
runs of the patched bench passed at both grades, sign-off's coverage of the
patched RTL read 97.5% of lines and 95.8% of branches, and its mutants 28
of 30, with the same three survivors as release 1.1's RTL and none in the
new logic. `make eco-checks` shifted all eight chains of the ECO layout
intact (chain 7 with the eleven new flops), and the four-state reset check
passed on the patched RTL, the ECO's synthesized netlist and its routed
netlist.

With the change folded, the base configurations run the same bench on the
same RTL, and CI's sign-off steps give the same figures: 209.3 and
254.81 Mb/s with no bit error, 97.5% of lines and 95.8% of branches, and
in run release_2_0 28 of 30 mutants (19 of 20 in control logic), whose
three survivors are among those described under Mutants and coverage. A
busy machine can give 27 of 30, as explained there. The DVD 1x case at
140 MHz (`make grade140-slow`) runs the folded RTL as well, with the
figures given under Top-level runs.


Spare cells
-----------

The spare cells of release 1.3 are checked where they are made and again
on the routed layout. The spare stage fails if any site lies over 200 um
from a cluster (sampled every five sites), the route stage fails on a
cluster with no spare routing capacity at global route, and the finish
stage fails if a spare lost its fixed place or a spare gate or tie its
dont_touch. ``make spare-report`` then reads the routed DEF and checks
every spare by type (design review S8): a gate's inputs on tie nets and its
output open, diodes and free ties unconnected, and a flop's D on a tie net,
SCE on scan_en, CLK on a leaf of its domain's tree, RESET_B on its domain's
synchronized reset and Q only on the next scan input, never at a chain's
head or tail. It also holds every tie net of the design to 8 loads, counts
the spares by type and cluster, and measures the farthest site from a
cluster exactly, and fails a spare area outside 2.5 to 3.5% of the
standard-cell area. In run release_1_3 it passed, with the farthest site at
193.1 um. On the head at d316c4b it passed on both outlines: 3.20% and
193.1 um on the standard, 3.06% and 185.2 um on the compact. The clock report counts the spare flops among each tree's sinks,
and the hold-buffer check gives the share with and without the spares,
which it never counts as hold cells.


Servo lock qualifier
--------------------

Release 1.4 changed servo_lock only (design specification, Servo outputs).
servo_lock reads 0 from the edge at which servo_defect rises until the lock
detector takes a start or resume pair with the defect queue empty, and
follows the lock flag at every other edge. Register 0x0A of station 2 still
reads the flag. Release 1.4 carried the change as a patch on a copy of
rtl/, tb/, model/ and tests/gen/, built as a metal-only ECO on release
1.3's base layers. For release 2.0 the patch is folded into the head byte
for byte at commit 411305c, where the RTL is frozen again. The pending
register and the mask are in rtl/servo_out.sv, the lock detector's
restart and the queue's empty flag reach that module through the timing
loop and the sample ring, and the model, the case writer, the cases and the
top-level bench are the ones that release 1.4 signed off. The servo
outputs therefore behave as in release 1.4, edge by edge.

The model records four things as it runs: the edges at which
in_defect changes (the write edge 2w+6), the edges at which the queue
becomes empty or not, the edges at which the lock detector takes a start
or resume pair (N(j)+6 of that pair) and the lock flag's window ends, which
it had already. ServoOutputs applies the rule to them one edge at a time,
and tests/gen/make_cases.py writes the result into servo.hex beside each
case's other files:

======  ==============================================================
line    contents
======  ==============================================================
0       number of changes N
1       lock flag at the end of the case (0x0A)
2..N+1  one change of the servo outputs: edge number in bits 31:4,
        servo_defect in bit 1, servo_lock in bit 0, from edge 0 on
======  ==============================================================

Edges count from cycle 0, the edge that captures stimulus line 0, as in the
model. The model's self-test checks the rule on five cases (servo_lock
never 1 with servo_defect, every rise of servo_lock one edge after a window
end, servo_lock 0 from each pop that empties the queue to the next restart)
and sees a mask from servo_defect's register and a mask that ends at the
pop both fail, and on reset_a_b a mask that ends with the flag at 0.

Top-level checks
~~~~~~~~~~~~~~~~

The top-level bench reads the servo outputs at the falling edge of adc_clk,
so it sees the value after the rising edge before it. It counts rising
edges from the start of the stream by itself and probes nothing inside the
design, so the same checks run on the synthesized and routed netlists.

==============  ==========================================  ===================================================
check           when                                        what
==============  ==========================================  ===================================================
ports           every edge after the first reset            servo_lock and servo_defect never both 1
model           every edge from the stream's start until    servo_defect and servo_lock equal to servo.hex,
                adc_rst_n falls                             each stretch of differing edges reported once
end of run      after the drain, in the final blank         servo_lock 0 and servo_defect 1, 0x0A equal to
                                                            the model's final flag, every change of servo.hex
                                                            reached
==============  ==========================================  ===================================================

The ports check covers design review M2 with no model at all. The model
check covers M1 wherever a case has the situation, and the end-of-run check
replaces release 1.3's comparison of 0x0A with servo_lock, which fails in
every run under the new rule (M3). In the run with adc_rst_n alone the
model check stops at the reset and starts again with the second case.
A missing or malformed servo.hex fails the run at load.

Run on the twelve top-level runs, each check fails with a faulty servo_out
in place of rtl/servo_out.sv, at 8.695 ns and at 7.142 ns alike:

=====================================  ===========================================================
servo_out                              top-level runs that fail
=====================================  ===========================================================
servo_lock as the flag (release 1.3)   all twelve, first on both outputs at 1 (the adc reset run
                                       first on servo_lock at 1 after edge 2,897 of reset_a_b)
mask from servo_defect's register      all twelve, first on both outputs at 1
mask that ends when the queue empties  nine, on servo_lock at 1 after the pop (in workload, slow
                                       and asymmetry the flag never rises between a pop and the
                                       restart)
mask that ends with the queue empty    the adc reset run only, on servo_lock at 1 after edge 2,897
and the flag at 0                      of reset_a_b
=====================================  ===========================================================

The adc reset run's second stream, reset_a_b, is timed for the last fault.
The adc reset starts the lock detector afresh, and the stream's first lock
comes at the end of the first window after two frames of the right length
(Lock detector). tests/gen/make_cases.py searches back from that window's
end for a one-cycle drop whose one-word hold pops before it and whose
resume restarts the lock detector after it, and takes the middle of the
cycles that keep this order (2,818 to 2,825):

==========================================  ======
event in reset_a_b                          edge
==========================================  ======
afe_valid low (stimulus line 2,821)         2,821
servo_defect rises                          2,827
pop that empties the queue                  2,891
lock flag set (first window with the flag)  2,896
resume restarts the lock detector           2,901
servo_lock rises                            3,157
==========================================  ======

The faulty mask ends one edge after the pop with the flag still at 0, and
servo_lock follows the flag from edge 2,897 to the restart. Both lines of
the fault table that name reset_a_b were run again on release 2.4's RTL at
8.695 ns (and the last one at 7.142 ns), each failing after edge 2,897. The
generator asserts the order, and the model's self-test fails if the old
drop at cycle 260 is used.

Unit bench
~~~~~~~~~~

tests/unit/servo_lock_tb.sv drives servo_out's inputs as the lock detector,
the defect detector and the queue would: the lock flag, a restart pulse,
in_defect and queue empty. A reference of the rule in the bench checks
both outputs after every edge, and each mismatch names the reason that
servo_lock should be 0. The directed cases follow the design
specification's table (first edge of a defect, merged defects in a full
queue, a defect at the start word, a replay with a defect met in pass 1,
back-to-back defects), add adc_rst_n alone with the mask active and the
inputs still driven, and run a one-word defect met while acquiring with
the flag set at each of the nine edges between the pop and the restart.
300,000 constrained random edges follow, one in ten fully random, with an
adc reset about every 5,000 edges. Eight cover points (a defect rising
with the flag at 1, a restart with a defect queued, a window end after the
pop, a reset with the mask active and others) must each be hit, or the
bench fails.

``make unit-servo-lock`` runs the bench on rtl/servo_out.sv and is part of
``make unit`` (SERVO_LOCK_RTL names another file). On the head's RTL it
passes 307,319 edges with no failure and hits all eight cover points.
``make unit-servo-lock-fault`` (in CI) builds three faulty modules from
rtl/servo_out.sv with sed, checks that each sed changed the file, and
expects each to fail on its own line:

===================================  =============================================================
faulty module                        FAIL line expected
===================================  =============================================================
mask from servo_defect's register    servo_lock 1, expected 0 at the edge where servo_defect rises
mask that ends when the queue        servo_lock 1, expected 0 between the pop and the restart
empties
mask that ends with the queue        servo_lock 1, expected 0 after the flag read 0 with the queue
empty and the flag at 0              empty, before the restart
===================================  =============================================================

The second fault lets the stale flag out for nine edges after each pop with
the flag at 1, and the third for one to nine edges in the short holds.

Release 1.4's metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 also had checks of its own layout, which left the head with
the ECO's stage and configurations. CI applied the patch to a copy, ran
the patched model's self-test and the unit bench on the copy, and ran
lock, design and bench of the two metal configurations. ``make signoff``
checked the mapping table against the rebuilt layout and, on the ECO's
layout, ran the base-layer check, the mask list, the rerouted nets, the
spare report against the mapping table, the hold buffers with the ECO's
repairs, the ECO's pictures and the path classes. These checks are run
from release 1.4's commit, 275a65a (run release_1_4). The head builds the
fix from rtl/ like any other logic, so the equivalence check of the placed
netlist (in CI) and sign-off of the whole layout cover it there.


Known limits of the checks
--------------------------

The first bit of each segment after a discontinuity is taken as 0, so it
counts as a bit error whenever the transmitted bit was 1; only the
workload's figure is judged, and it has none. A reset pulse shorter than
the specification's minimum and a clock ratio outside its limit are shown
only in the protocol model, not simulated.

Synthesis warns that the reset synchronizers' scan bypass is built of
gates, which can glitch when scan_mode and a reset port change together.
scan_mode is static within each mode, so this only matters while the tester
changes mode with a reset released; no check covers it, and the tester
should hold the resets low while it switches scan_mode.

Scan capture is timed only by the project's capture constraints, which are
an analysis and not one of the signed-off modes. The SRAMs' fast view is
for -55 C, so fast-corner hold into the SRAM pins rests on a colder view
than the specification's corner. Synthesis, every layout stage and the
timing models read the flow platform's standard-cell Liberty, which sign-off
reads too; the kit's later revision is not used.

The sample ring's banks have no minimum cycle time in their timing views or
data, only a minimum clock pulse width, which sign-off checks. At 140 MHz a
bank's slow read, with OCV and uncertainty, ends 0.1 ns before the next edge
(Read time of the ring macros), and that edge may write the same bank (G11).
No check covers the bank's own cycle time. Synchronizer MTBF at 140 MHz is
not computed.

The top-level bench does not report lock for any case but the workload, so
the run of case slow_140 at 140 MHz takes the lock flag and servo_lock from
a second build of the bench (Top-level runs). That build reads the flag
inside the design, from station 2's registers in the timing loop, so the
run works on the RTL only and has no gate-level counterpart.

Of the top-level runs, only the adc reset run's second case meets the short
hold that the mask ending with the queue empty and the flag at 0 gets
wrong, because that case is timed for it. The servo_lock unit bench meets
it with random stimulus as well. The model check of the servo outputs stops
at an adc reset and starts again with the second case, so the edges around
the reset itself are judged by the ports check and the four-state reset
check alone.

