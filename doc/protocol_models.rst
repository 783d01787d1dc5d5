Protocol models
===============

Two protocols of Butterwort-TR have ordering and replay rules that simulation
alone covers badly: the handshake between a register ring station and its
unit, and the read and replay pointers of the sample ring. Each has a small
Murphi model in ``model/``, checked exhaustively with rumur. ``make model``
(the fragment ``model/model.mk``) generates the C verifiers, compiles them
with ``-O2 -mcx16``, runs each under a limit of five minutes and fails if a
run finds an error, does not finish or cannot run. The runs that carry a
model switch must find their counterexample, so every check is seen to fail
on a bad design each time the models are run. Build products go to
``build/model/``. The models are not part of CI.

Both models follow the design specification (Butterwort-TR design
specification, sections Sample ring and Clocks, modes and resets) and the
interface specification (Butterwort-TR interface specification, sections
Register ring and Where requests meet). Where the specification is silent
we made a choice, and where the models found it wrong they carry the
smallest fix. Both are listed below. Each switch is a constant at the top
of its model and is false for the design as specified with these fixes.


Station handshake model
-----------------------

``model/station.m`` holds one station, its unit and a ring master.

The station keeps its framing state, its one-entry buffer (header and data,
no reset), the outstanding transaction's handshake phase, the acknowledge
synchronizer and the unit-in-reset flag with its capture flop. The unit has
two one-bit registers (A and B), its request synchronizer, the flag that it
has seen the request low since its reset, and its acknowledge. The master
may put a header or idle in any free slot, always follows a header with its
data beat and an idle cycle, and may start any packet (read or write,
register A or B, value 0 or 1) whenever it has no unfinished packet. It
retries a packet until it gets done or in reset. Unit reset and ring reset
are asserted and released at any time.

The two clock domains advance independently. A ring_clk edge and an adc_clk
edge are separate rules, and each updates all flops of its domain at once.
Signals into ring_clk (the acknowledge and the unit-in-reset capture) cross
with a delay of any length, so a short acknowledge pulse can be missed. The
request into adc_clk is sampled at every adc_clk edge, and a ring_clk edge
may only follow once the unit has seen the current request level. This is
the clock relation of the design (adc_clk at 115 MHz is more than twice
ring_clk at 25 MHz) and the model needs it (see the counterexamples).

The model checks, at every reply and every unit access:

=====================================  ==================================================
check                                  failure message
=====================================  ==================================================
a done reply names the operation and   done reply for another header
register in the buffer
a done packet was performed            done for a packet that was not performed
a done write wrote its own value       done for a write that was not performed
a done read returns the value the      read data belongs to another header
unit read when it performed it
no transaction is performed twice      transaction applied twice
nothing answered in reset is           transaction applied after in reset
performed later
a write answered in reset has no       write answered in reset has taken effect
effect after the unit's reset
done never answers a first send        done on the first send of a packet
every packet is answered               liveness: every packet is answered once resets stop
=====================================  ==================================================

A transaction dropped by a ring reset leaves the buffer as a stale entry,
which the unit may still perform at most once. It is never performed in part,
because the buffer's header and data are written at one ring_clk edge.

Liveness is checked as "from every reachable state there is a way to reach
the goal" (no fairness is assumed). A rule stops further resets once and
for all, and the goal is that resets have stopped and the master holds no
unfinished packet. Because that rule can fire in any reachable state, the
property says that from every state, once resets stop, retrying gets the
packet answered.

Left out: the other five stations, station numbers and the "no target"
status, packets for other stations, register widths above one bit, the
datapath updating a register at the access edge, metastability other than
delay, and the station's one-cycle output register (the master sees a reply
at the edge that makes it; a reply lost to a ring reset leaves the packet
unknown, which the model covers by dropping the master's packet at the
reset).


Replay pointer model
--------------------

``model/replay.m`` runs one step per word: the write of a word at the even
edge, then the controller's decision and read at the odd edge, seeing the
write pointer and queue after that write. It contains the defect detector
with its four-entry queue, the merge into the youngest entry when the queue
is full, the five controller states and the seven steps in their order. The
defect flag of every written word and a lock loss at every read are free
inputs.

Positions are held as distances behind wp, so the model has no wrap. The
ring size only bounds D_max, which stays far below 2,048 words, so leaving
the wrap out costs nothing. The words that can still be read (up to D_max
behind wp) keep their state: good, defect, or good but inside a merged
defect.

Checks at every read:

- D_min <= D <= D_max.
- A defect word is read only with hold.
- Delivered words (ACQ, TRACK and pass 2, not held) come in stream order,
  each at most once, and a delivery skips no good word.
- A good word leaving the readable window has been delivered.
- Once defects and lock losses stop, TRACK can always be reached (liveness).

No good word lost uncounted
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A word is good when the detector did not flag it. We say no good word is
lost uncounted when every good word that does not lie between two defects
merged into one queue entry is delivered exactly once, in stream order,
before it falls more than D_max words behind wp. Words read in ACQ are
delivered: their bits go to the FIFO with acquisition gains, and the
not-replayed counter records that the defect before them was not replayed.
Pass-1 reads do not count, because pass 2 reads the same words again.

With this definition the model finds no loss at any size. Jumps in HOLD skip
only words inside the oldest entry's span. The jump to wp - D_min lands
before that entry's E, so the words it skips are defect words, and the
words between the target and E are read held. The only good words that can
miss the FIFO are the ones between merged defects: the loop is held across
them or jumps over them, by design. No counter records them. The defect
counter counts the merged defect, not the words.

Sizes
~~~~~

At the smallest sizes at which requests meet (D_min 2, a pass of 4 words,
D_max = D_min + pass = 6, a queue of 4) a replay is possible only at
D = D_min, and the queue can never fill, because four entries need seven
words and no more than six words are ever waiting to be read. ``make model``
therefore runs the model at three sizes:

=====================  ======  ====  =====  ===============================================
run                    D_min   pass  D_max  what it adds
=====================  ======  ====  =====  ===============================================
replay                 2       4     6      the default relation D_max = D_min + pass
replay_long_pass       2       10    12     full queue, merges, four defects in one pass 1
replay_two_replays     2       4     12     replays at D from 2 to 8, D_max above the default
=====================  ======  ====  =====  ===============================================

Left out: the tags other than hold and deliver (start, resume, load, mark1
and mark2 are not checked), the two pairs of a word, the read pipeline, the
phase estimate, the lock detector's 256-pair window (a lock loss may arrive
at any read), the register limits (the register map raises D_min below 4
to 4) and the counters themselves.


Decisions
---------

The specification leaves these points open. The models take the choice shown,
and the RTL should do the same.

===  ==========================================================================
no.  decision
===  ==========================================================================
1    "Handshake finished" means all four phases are complete: the station has
     seen the acknowledge high, dropped its request and seen the acknowledge
     low again.
2    The station holds a taken header until the data beat and writes header
     and data into the buffer at that edge, and raises the request only then.
3    The acknowledge synchronizer resets to 1 on ring_rst_n, so after a ring
     reset the station takes nothing until it has seen the unit's acknowledge
     low.
4    The unit-in-reset flag's synchronizer resets to "in reset" on ring_rst_n,
     so a packet in the first ring_clk cycles after the release can be
     answered in reset. The testbench must accept that.
5    The unit's request synchronizer resets to 1 and the unit waits to see the
     request low. With rule S3 below, a synchronizer that resets to 0 passes
     as well (checked once), so either one is enough.
6    The master treats its packet as unknown at a ring reset and starts no
     header while the ring is in reset. It may then send any packet.
7    In the replay controller, ACQ counts its first word and becomes TRACK at
     the edge after its A_pass/2-th word. Pass 1 counts E_r as its first word,
     and the rewind read is at the edge after the last pass-1 word.
8    In HOLD, "ahead of rp" means strictly newer than rp. A target equal to rp
     reads rp (and pops the entry if rp is E). While the oldest entry is open,
     HOLD reads rp held and advances.
9    The controller's view at each read includes the word written at the even
     edge just before it.
===  ==========================================================================


Results
-------

``make model`` on this machine, four verifier threads for the checking runs
and one for the counterexample runs (so that each trace is the shortest):

=============================  =========  ========  ==================================================
run                            states     time (s)  result
=============================  =========  ========  ==================================================
station                          257,708      2.6   no error
replay                             1,982      0.04  no error
replay_long_pass                 409,252     14.7   no error
replay_two_replays               386,228      7.5   no error
station_second_packet            186,452      1.1   done for a write that was not performed
station_match_write_flag_only    157,759      0.9   done reply for another header
station_take_with_ack_high        21,331      0.14  done for a packet that was not performed
station_any_clock_ratio          103,615      0.7   done for a packet that was not performed
station_short_unit_reset          12,964      0.08  transaction applied after in reset
replay_start_ignores_queue             7      0.00  defect word read without hold
replay_pass1_watches_oldest          255      0.00  defect word read without hold
=============================  =========  ========  ==================================================

The whole target takes under a minute including compilation. Every other
failure message of the table above was seen once on a deliberately broken
copy of a model, outside ``make model``.


Counterexamples
---------------

Each counterexample is given as the model's sequence and then as a test at
full size. The model's shortest traces sometimes let a unit reset drop the
acknowledge because that takes fewer steps. The sequences below use the
normal acknowledge release, which gives the same result.

Changes to the specification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

S1. Start word in a defect (``START_IGNORES_QUEUE``). Word 0 is defective and
word 1 good. At the first read step 1 reads word 0 as the start word, in ACQ,
without hold, because step 1 comes before the queue test of step 2. Pair 0 is
valid by definition of cycle 0, but pair 1 can be a blank. Fix, in step 1
of Read side and replay: when the oldest queue entry has S = 0, the start
word is read with both *start* and *hold* and the state becomes HOLD,
otherwise ACQ. Such a hold ends in ACQ at its E with no replay decision,
since no locked pass came before it; the model has that rule too. Test: the
sample ring's unit bench starts with quiet words 0 to 9 and, in another
scenario, with a blank in pair 1: the start word is read held, ACQ begins
at E with neither counter moving, and every case of the top-level bench but
the slow one (level test off) starts this way, since the equalizer is still
filling in word 0.

S2. A second defect inside pass 1 (``PASS1_WATCHES_OLDEST``). Words 0 to 5
are defect, good, defect, good, defect, good. Word 0 is replayed from
E_r = 1. Pass 1 holds through the oldest entry (word 2) and reads its E
(word 3) unheld. Word 4 is the start of the next entry, which step 5 never
compares, so pass 1 reads the defect word 4 without hold. The pass-1 lock
and the phase estimate then rest on defect samples. A queue index that moves
to the next entry after each E is not enough either, because a merge can
reopen an entry that pass 1 has already passed. Fix, in step 5 of Read side
and replay: "PASS1: words are read in order, A_pass/2 of them from E_r. A
word that lies inside the span of any queue entry (S <= word < E, or
S <= word for an open entry) is read held, and the first word after such a
held run is read unheld and tagged *resume*; no jump, no pop." Test, with
D_min 32 and pass_len 2 in steady TRACK at D = 32: a one-cycle afe_valid
drop making word w defective, which is replayed from E = w + 1, then
one-cycle drops in words w + 11 and w + 21 (both inside the 128 pass-1 words).
Pass-1 pairs of both words must carry hold, and the bits must match the
reference model.

S3. Unit reset shorter than the station's view of it
(``SHORT_UNIT_RESET``). The unit's reset is asserted. Before the unit-in-reset
flag reaches the station, a read header is taken (busy). The unit leaves
reset, sees the request low, and then sees it high when the data beat raises
it. The flag reaches the station, whose next reply to the retry is "in
reset" and which withdraws the request, but the unit performs the read at
the same edge. For a write, the master is told "not performed" for a write
that took effect. The rule "After in reset the packet was not performed"
holds only if the station has withdrawn its request before the unit leaves
reset. The capture flop is set at once, the flag passes two synchronizer
stages and the request falls at the next ring_clk edge, so three ring_clk
periods after the reset is asserted the request is low. Fix, in Clocks, modes and resets, Unit in reset: "adc_rst_n must be
held low for at least four ring_clk periods (160 ns), so that every station
has withdrawn its request before its unit leaves reset." The model
implements this by letting the unit's reset end only after the station has
seen the flag and is free. Holding the unit in reset until the station
returns its flag would meet the rule without a port requirement, at the cost
of one more synchronizer per station. Test: assert adc_rst_n for exactly 160
ns, with a write to station 1 in the first ring_clk cycle of the reset and
retries after. The retries must get in reset, and after the release the
register must read its default and a new write must take effect once.

S4. Ring reset shorter than an adc_clk period (``ANY_CLOCK_RATIO``). With no
bound on the clock ratio, a read of A is taken and its request seen high by
the unit. A ring reset drops the request and releases before the unit's next
edge. The station takes a new read of A, and in between the unit performs the
old request and raises its acknowledge. The station takes that acknowledge
as the answer to the new request and replies done for a read that was never
performed. At 115 MHz and 25 MHz the stations stay in reset for at least one
ring_clk period, so the unit always sees the request fall. Fix, in Clocks,
modes and resets, before the list of crossings: "The station handshakes
require adc_clk to run, at more than twice the ring_clk frequency, whenever
ring_rst_n is used; the unit then sees every level of its request." Test:
ring_rst_n low for one ring_clk cycle while a read is outstanding, then the
same read again in the first ring_clk cycle after release. The done reply
must carry the register's value, and the unit must perform the read once
after the reset.

Rules the specification already has
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R1. Two unfinished packets to one station (``SECOND_PACKET``). Write A = 0
is taken (busy) and performed, and the handshake completes. Before the first
write is retried, the master sends write A = 1. Its header matches the
outstanding one, so it is answered done, and A still holds 0. This is the
behaviour that the master rule "at most one unfinished packet per station"
describes. Test: write A = 0, wait eight ring_clk cycles, write A = 1: the
reply is done and a read of A returns 0.

R2. Done given on the write flag alone (``MATCH_WRITE_FLAG_ONLY``, with a
second packet). A read of A is taken and performed. A read of B to the same
station then gets done with A's value. The station's match on operation and
register prevents it. Test: read A, wait eight ring_clk cycles, read B. The
reply must be busy, and the retry of A must return A's value.

R3. Taking a packet while the acknowledge synchronizer is high
(``TAKE_WITH_ACK_HIGH``). After a ring reset the acknowledge synchronizer
reads 1 (decision 3). A read is taken at once and the unit's reset is
asserted, so the unit never performs it. The stale 1 moves the handshake to
its release phase, and the read is answered done although nothing was
performed. The rule "free, and its acknowledge synchronizer low" prevents
it. Test: release ring_rst_n, send a read to station 1 in the first ring_clk
cycle after the release and assert adc_rst_n for 200 ns one ring_clk cycle
later, retrying the read throughout. No reply may be done before the unit
has left reset, and the done reply must carry the register's default.
