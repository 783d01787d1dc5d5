# Butterwort-TR

Butterwort-TR is the timing recovery block of a DVD/CD read channel. It takes
two 8-bit AFE samples per adc_clk cycle, equalizes them, keeps 8,192
samples in a sample ring for replay after defects, interpolates the stream at
the symbol instants of a Mueller-Muller timing loop, slices RLL(2,10)
channel bits and hands them to the decoder in 32-bit words through an
asynchronous FIFO. It is one flat level, `butterwort_tr`, in IHP SG13G2 with
six SRAM macros (two in the two-macro derivative); a register ring on
ring_clk configures it.

One RTL is laid out in two outlines, the standard one (1,993,746 um2) and a
compact one for chips with less room (1,586,051 um2), and each layout comes
in two speed grades: adc_clk at the specification's 115 MHz (8.695 ns,
230 MS/s) and at 140 MHz (7.142 ns, 280 MS/s). Each layout is closed at
7.142 ns and signed off at both periods with the same limits; only adc_clk's
period and the workload's throughput differ between the grades.

A derivative for chips that want fewer and larger macros holds the sample
ring in one 1024x64 macro and the bit FIFO in one two-port 1024x32 macro
(two macros instead of six) with the same function bit for bit, laid out as
the two-macro layout (1,840,880 um2) and signed off at 115 MHz only
(design specification, Two-macro derivative).

Which layout a chip takes:

| the chip needs | layout | configurations |
|---|---|---|
| 115 or 140 MHz, the least power | standard (1,993,746 um2, 22.60 mW; 26.74 mW at 140 MHz), signed off in release 2.6 | butterwort_tr, butterwort_tr_140 |
| 140 MHz in less area | compact (31.65 mW), signed off in release 2.6 | butterwort_tr_compact_140 |
| 115 MHz, the least area | compact (1,586,051 um2, 26.66 mW), signed off in release 2.6 | butterwort_tr_compact |
| 115 MHz, fewer and larger macros | two-macro (1,840,880 um2, 25.69 mW), signed off in release 2.6 | butterwort_tr_twomacro |

The two-macro layout cannot run at 140 MHz: its ring macro's slow read
time, 7.63 to 7.96 ns with OCV, is longer than a 7.142 ns cycle (design
review D1, and the read-time check's fault case). Of the three at 115 MHz,
the compact layout is the smallest and the standard layout draws the least
power on the workload, 4.06 mW less than the compact and 3.09 mW less than
the two-macro layout. Power is on the DVD 8x workload at the slow corner,
from run release_2_6.

![Routed layout, standard outline](doc/images/routed.png)

The standard outline of release 2.6, drawn by `make final-image` in run
release_2_6: the four
sample-ring banks north and south of the central corridor that holds the
ring controller, Farrow filter, interpolators and loop, the two FIFO banks
stacked at the east edge, the equalizer along the west edge.

![Routed layout, compact outline](doc/images/routed_compact.png)

The compact outline (`make final-image LAYOUT=compact`): the ring banks in a column, two pairs
whose pins face the capture registers' channels, the corridor east of them,
the FIFO banks stacked at the east edge between two pockets.

![Routed layout, two-macro layout](doc/images/routed_twomacro.png)

The two-macro layout (`make final-image LAYOUT=twomacro`): the ring macro
against the north edge with its pins facing south into the corridor of the
write holding, read capture, Farrow filter, interpolators and loop, the
FIFO macro in the south-east corner with its pins facing north to the
packer and the decoder pins, both east of the equalizer strip along the
west edge.

## Status

**Release 2.6 is commit 3e5e91b.** It mends the frame rules while the
loop acquires and lays all three layouts out anew from that RTL, on the
same outlines, pins, macro places, power grid and spare grids:

* At W 9% to 10% low, which the DVD 1x range on the 140 MHz grade reaches,
  an 11T data run reads as a long run, so data runs made frame marks
  several times a frame, and while the loop acquired each could open a new
  count. On data with 10T and 11T about one run in ten, 8 of 32 streams
  at W_init 10.0% low never locked in release 2.5's model, and an
  unflagged held level in the first frames made it worse. Every mark now has a length and is
  weighed against the mark that opened the count, so the sync, two symbols
  longer there, wins over the data runs (design specification, Frequency
  detector; design review T19 to T22; run record Mark lengths of the frame
  detector). All 32 streams lock, with and without the held level. DVD 1x
  pulls in from -11.1% on both grades (release 2.5: -8.4% and -10.0%), and
  on data rich in long runs 32 streams lock at each end of every range
  (at DVD 1x on the 115 MHz grade down to -11.0%).
* `make pullin` has two new cases on the 140 MHz grade at 10.0% low with
  such data, one with a held level in the third frame; both fail on
  release 2.5. Every clean or held case also needs W within 0.05% of the
  channel's period. The loop testbench weighs the marks' lengths, and 16
  new fault copies (54 in all) each fail on their own check, among them a
  copy of sign-off's new surviving mutant in the control logic.
* The mark lengths add 10 registers, and the standard outline's starting
  utilization is 54.58%, past 53.0% within 1.5 points. Three forms of the
  logic gave 54.61%, 54.58% and 54.60%, and the miss stands open in
  signoff/pending as utilization_standard.
* The spare report's rule that a spare flop feeds only the next scan input
  now passes over the router's antenna diodes on that link, and has a
  fault case.

On a clean clone of 3e5e91b with an empty build folder, `make signoff`
(86 min, beside the CI test) built the three layouts, proved each routed
netlist against the RTL, ran every one of the project's own checks and its
fault case on each, and signed off all five configurations with
`--record`: each ended in SIGNOFF PASS (29 checks). Each layout matched its
new committed base-layer digest, and the standard layout's utilization
stood open under its row. `signoff run --release` then passed for all
five (30 checks each, record 18 of 18, 33 min). This is run release_2_6 (run
record release_2_6), and every figure in this README is from it unless a
line names another run. The standard layout draws 22.59992 mW at 115 MHz
and 26.735 mW at 140 MHz, within the goals of 22.6 and 26.8 mW by 0.00008
and 0.065 mW. The commits after 3e5e91b add the run's records and
documents, which change no RTL or result of a clean build. The CI test
passed its 52 steps on a clean clone of 3e5e91b (34 min, beside the
release runs).

**Release 2.5 is commit bf9096f.** It completes the timing loop's frame
rules and lays all three layouts out anew from that RTL, on the same
outlines, pins, macro places, power grid and spare grids:

* An unflagged disturbance that read as a sync (AFE data held at one level
  for a few cycles) ended a false frame that moved W by up to 8% and cost
  the lock. Held over a sync, it cleared the frame flag, and CD data with
  two long runs in a row kept the loop from locking. Now the mark nearest
  frame_len ends a frame, marks before the window after a trusted mark are
  passed over, and a frame moves W and the flag only with an agreeing frame
  before it (design specification, Frequency detector and Lock detector;
  design review T10 to T18). In model trials such disturbances cost 2 to 8
  bits each and no lock. The pull-in ranges stay those of release 2.4 at
  DVD, and CD 4x is -5.7% to +12.3%.
* The frame detector is built in less area than in the first trials of
  these rules, with the same behaviour (a k-induction proof against the
  trial detector, made outside the repository), so the standard outline's
  starting utilization is 54.47%, inside 53.0% within 1.5 points (run
  record release_2_5). signoff/pending was then empty.
* `make pullin` has six new top-level cases (held levels after and over
  syncs, locked and while acquiring, CD data with long-run pairs and 10T
  runs beside the sync), five of which fail on release 2.4. The loop
  testbench follows the new rules, and its 38 fault copies each fail on
  their own check, among them copies of sign-off's surviving mutants (run
  records Frame rules of the timing loop and release_2_5).
* The flow's final and placed DEF now have a recipe, so that a layout run
  again streams its GDS again; clean builds were not affected.

On a clean clone of bf9096f with an empty build folder, `make signoff`
(64 min) built the three layouts, proved each routed netlist against the
RTL, ran every one of the project's own checks and its fault case on each,
and signed off all five configurations with `--record`: each ended in
SIGNOFF PASS (29 checks). Each layout matched its new committed base-layer
digest. `signoff run --release` then passed for all five (30 checks each,
record 18 of 18, 27 min). This is run release_2_5 (run record
release_2_5), and every figure in this README is from it unless a line
names another run. The standard layout draws 22.406 mW at 115 MHz and
26.501 mW at 140 MHz, within the goals of 22.6 and 26.8 mW. The commits
after bf9096f add the run's records, documents, the flow's DEF recipe and
the loop testbench's two new fault copies, which change no RTL or result
of a clean build. The CI test passed its 52 steps on a clean clone of
5405e3c (23 min).

**Release 2.4 is commit 7d3066e.** It mends two faults of the RTL and lays
all three layouts out anew from it, on the same outlines, pins, macro
places, power grid and spare grids:

* The timing loop locked falsely when W_init was written a few per cent
  off the channel's period at DVD 8x, or 0.1% to 1% off at DVD 1x: W
  settled off, bits slipped inside long runs, and the lock flag and
  servo_lock read 1. A frame check now counts the symbols from sync to
  sync, moves W towards the channel's period at every frame and is needed
  for lock, and the loop's gains rise with the octave of W_init (design
  specification, Frequency detector, Loop filter and Lock detector; design
  review T1 and T3 to T9). The loop pulls in from -9.0% to +14.6% at DVD 8x,
  -8.4% to +10.5% at DVD 1x, -10.0% to +12.0% at DVD 1x on the 140 MHz
  grade and -4.9% to +12.3% at CD 4x, and lock comes about 3.5 frames after
  a start. Two station 2 registers are new, frame_len (0x0D) and sync_runs
  (0x0E), for CD. The loop delay stays 7 cycles.
* A pass_len written during pass 1 or ACQ could run the pass on for a ring
  lap, skipping a lap of channel bits with D out of its bounds. ACQ and
  pass 1 now keep the length they began with (design review T2).
* New runs judge both: `make pullin` (eleven top-level runs from W_init
  off the channel's period, judged by the lock flag and the channel bits
  after lock, ten of which fail on the previous RTL), four ring testbench
  runs that write pass_len during a pass, and the loop testbench's frame
  cases with 22 fault copies (run record Frame check of the timing loop).
* The layouts needed three changes of the flow: the compact netlist's
  register arrays are named for sign-off's RTL check as the standard's
  are, a scan chain's head that legalization could push out of reach of
  its pin gives way to a nearer flop, and the router reads copies of the
  SRAM views whose gate areas hold on every layer, so that its antenna
  repair sees what sign-off's check counts. Two of the compact layout's
  spare clusters moved off crowded gcells.

On a clean clone of 7d3066e with an empty build folder, `make signoff`
(69 min) built the three layouts, proved each routed netlist
against the RTL, ran every one of the project's own checks and its fault
case on each, and signed off all five configurations with `--record`:
each ended in SIGNOFF PASS (29 checks). Each layout matched its new
committed base-layer digest. `signoff run --release` then passed for all
five (30 checks each, record 18 of 18, 21 min). This is run release_2_4 (run record
release_2_4). The standard layout draws 22.256 mW at 115 MHz and
26.322 mW at 140 MHz, within the goals of 22.6 and 26.8 mW. signoff/pending
was empty then. The commits after 7d3066e add the run's records, documents and
the model's self-test brought to the final frame rules, which changes no
RTL, flow or case; the CI test passed its 52 steps on 7bdf496.

**Release 2.3 is commit 01f125a.** It completes the power recovery of the
standard layout, which now meets both power goals, with the same RTL,
function, outline, pins, macro places, power grid and spare grid (design
specification, Power recovery on the standard layout; design review L2
revised and K1 to K4). The compact and two-macro layouts stand unchanged,
with their committed base-layer digests:

* No enable set keeps its multiplexer: synthesis makes 95 gates over 629
  flops, each with its test enable on scan_en and none behind an RTL gate.
  A gate may stay shut in reset, because every flop behind one has its own
  domain's asynchronous reset, which the library gives as a level that
  clears the flop whether its clock runs or not (design review L2
  revised). The static check `make gate-reset` reads from the netlist
  which gates are shut in reset, 93 of the 95 inferred gates and two of
  the RTL's seven, and finds the 682 flops behind them each with its
  domain's reset; its fault cases fail as they must. The two-state reset
  check (`make reset-gates`) is retired, for the reasons in design review
  K2, and was not run.
* The standard's netlist names the 594 flip-flops of the RTL's unpacked
  register arrays as sign-off's RTL check reads them, so that the check
  pairs them by name; on a trial layout it had paired them by search and
  failed (design review K4). The project's own proof reads a copy with the
  element names that the synthesis hints use.
* The clock-gate enables close at both grades (+2.705 ns at 115 MHz and
  +1.152 ns at 140 MHz at the slow corner, +0.311 ns of hold at the fast
  one), so every group keeps its gate. The worst 140 MHz setup path is
  again release 2.0's class, from the timing error detector into the
  asymmetry compensator's offset register, at +0.575 ns (release 2.2:
  +0.086 ns, inside that register's own logic, which its netlist had
  placed in two clusters; run record Power trials of the standard layout).

The standard layout draws 22.125 mW at 115 MHz and 26.161 mW at 140 MHz,
within the goals of 22.6 and 26.8 mW, 16.9% and 17.2% below release 2.0.
Every other target of the specification held at both grades (table
below).

| class, standard layout | release 2.0, 115 / 140 MHz | release 2.2, 115 / 140 MHz | release 2.3, 115 / 140 MHz | release 2.4, 115 / 140 MHz | release 2.5, 115 / 140 MHz | release 2.6, 115 / 140 MHz |
|---|---|---|---|---|---|---|
| clock-tree buffers | 6.69 / 7.98 mW (544) | 3.74 / 4.46 mW (581) | 3.84 / 4.58 mW (589) | 3.77 / 4.50 mW (589) | 3.88 / 4.62 mW (602) | 3.96 / 4.72 mW (627) |
| clock ports, muxes and gates | 0.10 / 0.11 mW (25) | 0.16 / 0.18 mW (53) | 0.29 / 0.34 mW (116) | 0.30 / 0.35 mW (120) | 0.30 / 0.35 mW (123) | 0.30 / 0.35 mW (122) |
| flops on full clocks, no enable | 8.72 / 10.39 mW (1,676) | 8.39 / 9.98 mW (1,629) | 8.20 / 9.76 mW (1,590) | 8.31 / 9.89 mW (1,612) | 8.33 / 9.91 mW (1,617) | 8.33 / 9.92 mW (1,619) |
| flops on full clocks, with enable | 3.16 / 3.82 mW (741) | 2.32 / 2.81 mW (564) | 0.80 / 0.97 mW (198) | 0.92 / 1.11 mW (228) | 0.98 / 1.19 mW (243) | 1.02 / 1.23 mW (251) |
| flops behind inferred gates | - | 0.62 / 0.74 mW (224) | 1.20 / 1.41 mW (629) | 1.20 / 1.41 mW (659) | 1.18 / 1.39 mW (659) | 1.18 / 1.39 mW (659) |
| flops behind the RTL's gates, ring stations, spare flops | 0.77 / 0.85 mW | 0.75 / 0.82 mW | 0.74 / 0.82 mW | 0.74 / 0.81 mW | 0.74 / 0.82 mW | 0.75 / 0.82 mW |
| combinational and hold buffers | 4.10 / 4.78 mW | 3.93 / 4.58 mW | 3.96 / 4.61 mW | 3.94 / 4.59 mW | 3.91 / 4.55 mW | 3.97 / 4.63 mW |
| macros | 3.09 / 3.67 mW | 3.09 / 3.67 mW | 3.09 / 3.67 mW | 3.09 / 3.67 mW | 3.09 / 3.67 mW | 3.10 / 3.67 mW |
| total | 26.64 / 31.59 mW | 22.99 / 27.24 mW | 22.13 / 26.16 mW | 22.26 / 26.32 mW | 22.41 / 26.50 mW | 22.60 / 26.74 mW |

Release 2.0's column is run release_2_1's rebuild of it (run record Power
gap of the standard layout), release 2.2's is run release_2_2
(runs/release_2_2/), release 2.3's run release_2_3 (runs/release_2_3/),
release 2.4's run release_2_4 (runs/release_2_4/), release 2.5's run
release_2_5 (runs/release_2_5/) and release 2.6's run release_2_6
(runs/release_2_6/), each written by `make power-classes`; run records
release_2_3, release_2_4, release_2_5 and release_2_6 give every class.

On a clean clone of 01f125a with an empty build folder, `make signoff`
(68 min) built the three layouts, proved each routed netlist against the
RTL, ran every one of the project's own checks and its fault case on each,
and signed off all five configurations with `--record`: each ended in
SIGNOFF PASS (29 checks). The compact and two-macro layouts matched their
committed digests and the standard its new one (doc/base_layers.txt).
`signoff run --release` then passed for all five (30 checks each). This is
run release_2_3 (run record release_2_3).

**Release 2.2 is commit 63c93b6.** It lowers the standard layout's power
on the DVD 8x workload with the same RTL, function, outline, pins, macro
places, power grid and spare grid (design specification, Power recovery on
the standard layout; design review L1 to L5). The compact and two-macro
layouts stand unchanged, with their committed base-layer digests:

* The clock tree sized for its load: buf_2 and buf_4 leaves, a buf_4,
  buf_8 and buf_16 trunk and buf_8 roots in place of buf_8 and buf_16
  throughout, with every clock net within 150 ps of slew at the typical
  corner, which the clock report now checks.
* Clock gates at synthesis: 32 of the kit's integrated gates over 224
  flops, each with its test enable on scan_en. Synthesis takes no gate
  behind the port clock mux or the reset synchronizer's scan_mode bypass,
  so the standard netlist is synthesized from gating views of those two
  cells and a netlist step puts the muxes back. Its equivalence proof has
  three steps, run in CI on the placed netlist and in `make signoff` on the
  routed one. A reset check of the gated flops in a two-state run, with the
  reset synchronizers started at 0, kept 63 register sets whose enable is
  low in reset on their multiplexers (a rule that release 2.3 corrects).
* The standard layout has its own netlist (build/synth_standard), and its
  gating and tree settings stand in flow/outlines/standard.tcl.

Release 2.2 did not meet the power goals: its standard layout drew
22.99 mW at 115 MHz and 27.24 mW at 140 MHz against 22.6 and 26.8 mW,
13.7% and 13.8% below release 2.0's 26.64 and 31.59 mW, and both stood in
signoff/pending with that figure (run record Power trials of the standard
layout, in which every attempt is listed). Every other target of the
specification held at both grades.

Release 2.2's power by class stands beside release 2.3's in the table above.

On a clean checkout of 63c93b6 with an empty build folder, `make signoff`
(74 min) built the three layouts, proved each routed netlist against the
RTL, ran every one of the project's own checks and its fault case on each,
and signed off all five configurations with `--record`. The compact and
two-macro layouts matched their committed digests and ended in SIGNOFF
PASS. The standard layout matched its new digest and passed every check
but the power goal, so butterwort_tr and butterwort_tr_140 end in SIGNOFF
OPEN, and their `--release` runs fail on that goal alone (29 checks
passed, record 18 of 18). This is run release_2_2 (run record
release_2_2).

**Release 2.1 is commit 401ea37.** It adds the two-macro derivative to
release 2.0's two layouts, which stand unchanged (design specification,
Two-macro derivative; design review D1 to D5):

* The RTL: the locked rtl/ files are as they were, and release 2.0's two
  layouts keep their committed base-layer digests, which `make signoff`
  checks. The derivative's sample ring and bit FIFO, with their macro
  wrappers, are variants in rtl/twomacro/, chosen by design_twomacro.json;
  every other unit is shared. A ring row holds words 2r and 2r+1, written
  together at word 2r+1's edge, and a read of a word in the row read last
  takes the macro's held output without an access, on a held-row record
  whose valid bit adc_rst_n and scan shift clear. The FIFO read into its
  capture register closes in one dec_clk cycle (+1.620 ns at the slow
  corner), so the decoder port is unchanged.
* The tests: the ring unit bench on the variant compares every held read
  with a shadow copy of the ring and fails on eight faulty rings, the four
  of the specification among them; the FIFO unit bench on the variant runs
  across word 511/512, the wrap, full, empty and dec_rst_n alone and fails
  on a faulty write address; the ring and FIFO benches keep running on the
  six-macro memory set; the derivative's placed netlist is proved
  equivalent to its RTL; coverage and mutants run on its files in its
  sign-off run, and each survivor has a unit bench that rejects it. The
  locked testbench passes on the derivative at 209.30 Mb/s with no bit
  errors.
* The read-time check (Butterwort-TR verification, Read time of the ring
  macros): each ring macro's slow clock-to-output as timed on its routed
  layout, with 5% OCV and the 0.25 ns uncertainty, against adc_clk's period,
  on all five configurations in `make signoff`, and failing, as it must, on
  the two-macro layout at 7.142 ns. It also gives the six-macro layouts'
  140 MHz margin, which the specification lacked: 0.095 ns (standard)
  and 0.096 ns (compact).
* The layout: its own settings (flow/outlines/twomacro.tcl), a 1.5:1 die of
  1656.48 x 1111.32 um, 1,840,880 um2 against the goal of 1,900,000 um2,
  53.12% at the first placement, chosen from two arrangements tried at
  placement and global route (run record twomacro_trials). Every target of
  the specification at 115 MHz holds (table below).

On a clean checkout of 401ea37 with an empty build folder, `make signoff`
(85 min, with the CI test on another clone beside it for its first
23 min) built the three layouts, ran every one of the project's own checks
and its fault case on each, and ended in SIGNOFF PASS for all five
configurations, each recorded in runs/signoff.csv. Release 2.0's two
layouts matched their committed digests, and the two-macro layout its own.
`signoff run --release` then passed for all five. This is run release_2_1
(run record release_2_1), and the compact and two-macro layouts' figures in
this README are from it unless a line names another run. After 401ea37 the
head added unit bench checks and CI targets that answer the survivors of two
review draws of mutants (Butterwort-TR verification, Mutants and coverage).

**Release 2.0 is commit 3b29996.** It folds release 1.4's servo fix into
the RTL and lays the block out twice from it (design specification, Servo
outputs and Compact outline):

* The fold: rtl/, tb/, the reference model and the case writer are byte
  for byte release 1.4's patched copy, so `signoff lock` passes against the
  locked folded files, and the RTL is frozen again at the fold's commit
  (411305c). servo_lock reads 0 from the edge at which servo_defect rises
  until the lock detector restarts its window with the defect queue empty,
  exactly as release 1.4's metal fix did. The servo_lock unit bench runs on
  rtl/servo_out.sv with its three faulty masks, and the DVD 1x run at
  140 MHz now runs on the head's RTL and judges lock from register 0x0A's
  flag (set at stimulus line 335, no bit errors after lock), which closes
  release 1.4's listed gap. The metal ECO's stage, configurations and CI
  steps have left the head; release 1.4 is rebuilt from its own commit.
* The standard outline: release 1.3's outline, pins, macro placement,
  power grid and spare grid, laid out anew from synthesis and closed at
  7.142 ns. The pending register is an ordinary flop, and every spare cell
  stays spare (39 clusters, 1,019 cells: with the fix in the netlist the
  ring_clk flops were placed otherwise, so the spare rule's ring_clk flops
  went to two clusters instead of one). Its base layers are new, with their
  own digest (doc/base_layers.txt).
* The compact outline: a 1.5:1 die of 1536.96 x 1031.94 um, 20.4% below
  the standard's, with the ring banks in a column and the FIFO stacked at
  the east edge, chosen from two arrangements tried at placement and global
  route (run record compact_trials, design review C1 to C5). Starting
  utilization is 68.26%; every other target of the specification holds as
  on the standard outline. Its settings (flow/outlines/compact.tcl) feed the
  same scripts as the standard's, and it builds in folders of its own.

On a clean checkout of 3b29996 with an empty build folder, `make signoff`
(24 min) built both layouts, ran every one of the project's own checks and
its fault case on each, and ended in SIGNOFF PASS for all four
configurations, 29 checks each, each recorded: signoff/butterwort_tr.toml
and signoff/butterwort_tr_140.toml (standard) and
signoff/butterwort_tr_compact.toml and signoff/butterwort_tr_compact_140.toml
(compact). Both layouts matched their committed base-layer digests
component for component. `signoff run --release` then passed for all four
(30 checks each, record 18 of 18). This is run release_2_0 (run record
release_2_0).

**Release 1.4 is commit 275a65a.** It is release 1.3's layout with the servo
lock qualifier made in Metal1 to Metal5 and their vias alone, from spare
cells r3c3 and r5c0: no cell added, removed, moved or resized, 27 nets
rerouted (run records metal_eco and release_1_4). It applies only to chips
built on release 1.3's base layers (integration notes). Its ECO stage,
configurations and checks are run from its own commit.

**Release 1.3 is commit ac90f0d.** It is a new layout of release 1.2's
function with 39 identical clusters of spare cells over the standard-cell
area, so that later fixes can be made in Metal1 to Metal5 alone (design
specification, Spare cells; run records spare_cells and release_1_3).

No release is tagged in this repository, so a release is named by its
commit:

| release | commit | speed grades | release run |
|---|---|---|---|
| 1.0 | f0d1dd6 | 115 MHz | release_1_0 |
| 1.1 | 84da1b0 | 115 and 140 MHz | release_1_1 |
| 1.2 | 5ef8fdd | 115 and 140 MHz, release 1.1's layout with the peak-fill ECO | release_1_2 |
| 1.3 | ac90f0d | 115 and 140 MHz, a new layout with spare cells | release_1_3 |
| 1.4 | 275a65a | 115 and 140 MHz, release 1.3's layout with the servo lock qualifier in metal | release_1_4 |
| 2.0 | 3b29996 | 115 and 140 MHz on each of two layouts, standard and compact, with the servo fix in the RTL | release_2_0 |
| 2.1 | 401ea37 | release 2.0's two layouts, and the two-macro layout at 115 MHz | release_2_1 |
| 2.2 | 63c93b6 | the standard layout laid out again for power (signed off but its power goals), the compact and two-macro layouts of 2.1 | release_2_2 |
| 2.3 | 01f125a | the standard layout with every enable set gated, meeting its power goals; the compact and two-macro layouts of 2.1 | release_2_3 |
| 2.4 | 7d3066e | the timing loop's frame check and the pass length kept per pass, all three layouts laid out anew | release_2_4 |
| 2.5 | bf9096f | the timing loop's frame rules with the frame detector in less area, all three layouts laid out anew | release_2_5 |
| 2.6 | 3e5e91b | frame marks weighed by their length, all three layouts laid out anew | release_2_6 |

Each release is rebuilt from its own commit, against the locked files of
its time, which are that commit's own rtl/, tb/ and limits: take a clean
checkout of the commit, start from an empty build folder and run `make
signoff`. The head's lock holds the folded RTL and testbench, the
compact and two-macro layouts' limits and the standard's limits with their
power goals, so no earlier release is rebuilt or signed off from the head. A chip built on release 1.3's base layers takes metal fixes
from release 1.4's commit; release 2.0's two layouts each replace every
earlier view, and a later metal-only fix applies only to chips built on
the base layers whose digest it names (doc/base_layers.txt,
doc/base_layers_compact.txt and doc/base_layers_twomacro.txt for release
2.6's three layouts). The base layers of releases 2.0 to 2.5 are named by
the digests of their own commits; a chip built on them has none of the
later releases' mends, which need new base layers. The head holds no metal-only fix
or ECO patch: release 1.4's metal fix runs from its own commit, 275a65a.

Closed: the trial netlist, the first full pass, the plan reviews, timing
closure with the die-area goal, the hand-off views with release 1.0, the
140 MHz speed grade with release 1.1, the peak-fill ECO with release 1.2,
the spare-cell revision with release 1.3, the servo lock qualifier in
metal with release 1.4, and the compact derivative with release 2.0: the
fold of the servo fix with its unit bench and the DVD 1x run at 140 MHz on
the folded RTL, one flow for two outlines with a settings file each, the
compact's two trial arrangements and the choice, both layouts to GDS with
their own checks, pictures, digests and views, the design review rows C1
to C5, and sign-off of all four configurations (run release_2_0), and the
two-macro derivative with release 2.1: the ring and FIFO variants with
their assertions, unit benches and faults, the read-time check on all five
configurations, the two trial arrangements and the choice, the layout to
GDS with its own checks, pictures, digest and views, the design review rows
D1 to D5, and sign-off of all five configurations (run release_2_1), and
the power recovery of the standard layout with release 2.2: the gap table
(run record Power gap of the standard layout), the clock tree sized for its
load, clock gates at synthesis with their views, netlist step, three-step
proof, reset check, scan fault case and path classes, the trials (run
records Standard layout: clock tree sized for its load, and Power trials
of the standard layout), the design review rows L1 to L5, the pictures, and
sign-off of all five configurations (run release_2_2), and its completion
with release 2.3: every enable set gated under the corrected reset rule,
the static gate reset check with its fault cases in place of the retired
two-state check, the register arrays' names fixed for sign-off's RTL check,
the trial all_gates, the design review rows L2 revised and K1 to K4, the
specification's gating rules, the integration notes for two-state netlist
runs, the pictures, and sign-off of all five configurations with both power
goals met (run release_2_3), and the timing loop's mend with release 2.4:
the frame check with its registers, the gains raised by W_init's octave,
the pass length kept per pass, the pull-in runs and ranges, the ring and
loop testbench cases with their fault copies, the design review rows T1 to
T9, the three layouts laid out anew with their digests, the compact's
spare moves, the scan head rule, the SRAM view copies for antenna repair,
and sign-off of all five configurations (run release_2_4), and the frame
rules with release 2.5: the nearest mark in the window, agreeing frames and
lone frames, the frame detector in less area with its proof against the
trials' detector, the six new pull-in cases, the loop testbench's cases and
fault copies, the design review rows T10 to T18, the three layouts laid out
anew with their digests, and sign-off of all five configurations (run
release_2_5), and the mark lengths with release 2.6: the frame rules while
the loop acquires, the two new pull-in cases and the W check, the loop
testbench's cases and fault copies, the design review rows T19 to T22, the
spare report's rule on antenna diodes with its fault case, the three
layouts laid out anew with their digests, and sign-off of all five
configurations (run release_2_6). One item is open in signoff/pending: the
standard outline's starting utilization, 54.58% against 53.0% within 1.5
points (utilization_standard). The known limits are listed below and in
the verification plan.

![Spare cells, standard outline](doc/images/spares_routed.png)

The 39 spare clusters of the standard outline highlighted on the routed
block (`make spare-image`): gates, flops, ties and diodes in four colours.
The close view doc/images/spares_close.png shows cluster r2c4 in the FIFO
channel. The compact's 37 clusters are in doc/images/spares_routed_compact.png,
with cluster r2c3 in the corridor close up in spares_close_compact.png
(`make spare-image LAYOUT=compact`).

![Trial global route of the chosen compact arrangement](doc/images/trial_compact_congestion.png)

Congestion of the chosen compact arrangement at its trial global route
(`make trial-route LAYOUT=compact`): each gcell coloured by the highest use
of Metal2 to Metal5, from white through orange to dark red at capacity,
bright red above it, macros in grey. The trials of the rows and of the
first column are doc/images/trial_compact_rows_congestion.png and
trial_compact_column_congestion.png, the standard outline's
trial_standard_congestion.png. Pictures of earlier releases stay beside
them (eco_spares.png and eco_spares_close.png of release 1.4,
eco_routed.png and eco_close.png of release 1.2, placed_trial.png).

The three layouts at 115 MHz, all from run release_2_6 (commit 3e5e91b).
Release 1.3's to 2.5's figures and the older comparisons are in the run
records release_1_3, release_2_0, release_2_3, release_2_4, release_2_5 and
release_2_6.

| target | limit | standard | compact | two-macro | run |
|---|---|---|---|---|---|
| die area (goal) | 1,993,750 / 1,600,000 / 1,900,000 um2 | 1,993,746 um2 | 1,586,051 um2 (1536.96 x 1031.94 um) | 1,840,880 um2 (1656.48 x 1111.32 um, 1.5:1) | sign-off |
| SRAM macros, area | - | six 512x32 (four 1P, two 2P), 620,180 um2 | the same | one 1P 1024x64 and one 2P 1024x32, 528,113 um2 | sign-off |
| utilization at first placement | 53% / 68.3% / 53% (each within 1.5 points) | 54.58% (open, signoff/pending) | 69.57% | 54.19% | make check-floorplan |
| setup, func and shift, every corner | met | +2.138 ns (+0.585 at 140 MHz) | +1.985 ns (+0.432 at 140 MHz) | +1.280 ns (115 MHz only) | sign-off |
| hold, func and shift, every corner | met | +0.121 ns (fast) | +0.107 ns (fast) | +0.106 ns (fast) | sign-off |
| worst setup class at 115 MHz | - | error detector into the compensator's offset, +2.138 ns; error detector into the loop filter, +2.159 ns | compensator into its offset, +1.985 ns | error detector into the compensator's offset, +1.280 ns | make path-classes |
| FIFO read into its capture register, dec_clk, slow | met | +2.454 ns (bank 1) | +2.433 ns (bank 0) | +1.694 ns | make path-classes |
| ring macro read against one adc_clk period (read-time check) | margin 0 or more | +1.618 ns (+0.065 at 140 MHz) | +1.636 ns (+0.083 at 140 MHz) | +0.692 ns (-0.861 at 140 MHz, so 115 MHz only) | make read-time-all |
| ring macro accesses per cycle, workload | - | 0.5000 writes, 0.4993 reads (over four banks) | the same | 0.2500 pair writes, 0.2496 reads, 0.2496 held reads | make ring-accesses |
| wire length, routed | - | 1,493,387 um | 1,399,151 um | 1,244,441 um | sign-off |
| power, workload | 22.6 mW (26.8 at 140 MHz) on the standard layout | 22.60 mW, 3.10 in the macros (26.74 mW at 140 MHz) | 26.66 mW (31.65 mW at 140 MHz) | 25.69 mW | sign-off |
| static IR drop, worst rail | 3% | 0.09% (0.11% at 140 MHz) | 0.09% (0.11% at 140 MHz) | 0.08% | sign-off |
| insertion delay, adc_clk / dec_clk, slow | 2.7 ns | 1.74 / 1.06 ns | 1.70 / 1.11 ns | 1.54 / 1.09 ns | make clock-report |
| skew within a domain, SRAM pins and spare flops included, slow | 0.6 ns | 0.170 ns (adc_clk) | 0.130 ns (adc_clk) | 0.139 ns (dec_clk) | make clock-report |
| clock-net slew, typical corner | 150 ps (standard layout) | 0.116 ns | not judged | not judged | make clock-report |
| port registers about their mean | 300 ps | 0.12 ns | 0.20 ns | 0.12 ns | sign-off |
| hold buffers, share of cell area | below 8% | 0.76% (383 cells) | 0.68% (319 cells) | 0.94% (409 cells) | make hold-buffers |
| spare cells: share of cell area, farthest site | 2.5 to 3.5%, 200 um | 3.17%, 193.1 um | 2.95%, 197.0 um | 3.09%, 170.1 um | make spare-report |
| throughput, DVD 8x workload | 209 Mb/s | 209.30 Mb/s | 209.30 Mb/s | 209.30 Mb/s | sign-off |
| bit errors after lock, workload | 0 | 0 | 0 | 0 | sign-off |
| pull-in from W_init, DVD 8x / DVD 1x | the speeds listed in the specification | -9.0% to +14.6% / -11.1% to +10.5% (140 MHz grade: -11.1% to +12.0%) | the same RTL | the same loop | make pullin-ranges (model), make pullin (RTL) |
| loop delay | 9 cycles | 7 cycles | the same | 7 cycles (loop shared) | unit loop_delay_tb |
| scan shift, eight chains | every chain intact | 8 of 8, 414 or 415 flops each | 8 of 8, 414 flops each | 8 of 8, 415 or 416 flops each | make scan-shift |
| no control output X after each reset | none | none | none | none (RTL, synthesized, routed) | make reset-x |
| synthesized cells | 93,000 at most | 24,671 (24,184 logic), 99 inferred clock gates | 25,998 (25,142 logic) | 25,710 (24,877 logic) | sign-off |
| placed cells | about 31,000 | 29,567 placed, 30,767 final | 30,500 placed, 31,394 final | 29,716 placed, 30,423 final | make place, sign-off |
| coverage, lines / branches | 90% | 96.0% / 94.1% | the same RTL | 95.9% / 94.0% | sign-off |
| mutants, all / control | 85% / 70% | 87% / 80% (26 of 30, 16 of 20) at both grades | the same | 87% / 80% (26 of 30, 16 of 20) | sign-off |

The two-macro layout's die is 7.7% smaller than the standard's and 16%
larger than the compact's. It draws 25.69 mW on the workload, more than the
standard layout (22.60 mW), whose trees and gates were sized for power, but
its routed wire is 17% shorter. Its setup margin at 115 MHz, +1.280 ns, is
the least of the three layouts, and its ring macro's read leaves 0.692 ns
of the 8.695 ns cycle.

The compact layout draws 4.06 mW more than the standard at 115 MHz and
4.92 mW more at 140 MHz. Two of its spare clusters were moved off crowded
gcells in release 2.4 (run record Frame check of the timing loop), and its
worst setup path at 140 MHz, from the compensator into its offset, has
0.432 ns left, against the standard's 0.585 ns.

The standard layout meets its power goals of 22.6 and 26.8 mW with 0.00008
and 0.065 mW to spare (22.59992 and 26.735 mW). The frame detector's new
registers add little; most of the 0.194 mW over release 2.5 comes from the
placement that the new netlist gave, with 4.3% more wire, 25 more clock
buffers and 460 more slew buffers (run record release_2_6). The flow
repeats a layout exactly, so the figure holds for this commit, but any
change of the netlist can move it either way by as much.

Timing is signed off at the slow (1.08 V, 125 C), typical and fast
(1.32 V, -40 C) corners with extracted parasitics, OCV 5% and the
specification's clock uncertainty. The kit characterizes the SRAMs fast at
-55 C, so every fast-corner figure into or out of an SRAM rests on that
view. The design is one flat level, so flat timing across a hierarchy does
not arise. Hold does not depend on the period, so both grades have the
same hold figures.

The placed cell count without spares, 28,547 on the standard outline,
29,534 on the compact one and 28,728 on the two-macro layout after
placement repair, stays below the planned 31,000. The units around the
equalizer came out smaller than the first estimate, each pair of taps adds
about 1,250 placed cells, and 13 taps is the most the specification
allows, so 13 comes nearest. The design is neither padded nor cut to reach
the estimate, and the spare cells are counted apart from it.

## Known limits

Verification and sign-off:

* Scan capture is timed only by the project's own analysis (`make
  path-classes`), not signed off.
* The three SPEF views carry the platform's one set of extraction rules.
* In each sign-off run a few mutants survive that cannot change any port of
  the block, each rejected by a unit bench. The figure over all modules
  moves between runs of one commit, since mutant 4's proof runs close to a
  fixed processor-time limit: on the six-macro RTL 28 of 30 in run
  release_2_0, 27 in a later clean rebuild of it, and in run release_2_1 27
  in make signoff and 28 in the --release runs, and in run release_2_3 28
  at both grades in make signoff and 27 in the standard's --release runs;
  on the two-macro RTL 27 of 30 in every run. Run release_2_5 drew 27 of 30
  and 15 of 20 in control logic in every configuration, and run release_2_6
  26 of 30, the bar itself, and 16 of 20 (Butterwort-TR verification,
  Mutants and coverage).
* A review draw of the two-macro configuration with another seed (seed 3)
  gave 24 of 30, below the bar of 26, since sign-off's check runs the
  top-level bench alone. Of its 11 survivors in RTL shared with the
  six-macro layouts, seven have a unit bench target in CI that rejects each,
  and four can change no port of their unit in a reachable state, or only
  in cycles whose value the specification leaves open. The seed 2 draw's
  four (27 of 30, a pass) each have one too. One of those targets, station
  2's, judges a case the interface specification leaves open (an idle cycle
  after a retry header without its data beat).
* Some RTL compare points of the final netlist rest on 20,000 random cycles
  rather than a proof, and their number varies from run to run (in run
  release_2_1 461 and 456 of 10,648 on the six-macro layouts in make signoff
  and 327 and 323 in the --release runs, 461 and 320 of 10,026 on the
  two-macro layout; in run release_2_3 453 of 10,576 on the standard layout
  in every run; Butterwort-TR verification, Netlists). In run release_2_5
  the check proved the next state of 2,874 of the standard's 3,207
  registers in make signoff and 2,729 in the --release runs, 2,878 and
  2,723 on the compact layout and 2,919 of 3,206 on the two-macro layout,
  and found no difference in 64 random runs of 20,000 cycles on each. In run
  release_2_6, 481 of 10,951 compare points of the standard layout, 488 of
  10,951 of the compact and 488 of 10,401 of the two-macro layout rested on
  the random cycles, in make signoff and in the --release runs alike, with
  no difference in the 64 random runs.
* Release runs leave out the kit's extra DRC rules (they run in `make
  signoff`), and metal density is not judged.

Resets and clock gates:

* The reset synchronizers' scan bypass is built of gates, so resets must be
  held while scan_mode changes.
* Two of the RTL's own gates, the FIFO read side's spare word and the
  packer's word, stay shut in reset. In a two-state run with a reset
  synchronizer started at 0, their 27 flops leave reset with their start
  values. Both registers are read only behind a valid flag on a free clock
  (spare_valid, pack_valid), as the RTL shows, so the reset check reports
  them without judging them. The RTL is locked.
* The standard layout's equivalence proof holds scan_mode at 0 where it
  compares the netlist with its functional copy, so the restored test-mode
  muxes' scan arms are covered by the scan shift run and by sign-off's RTL
  check, not by that proof (design specification, Power recovery on the
  standard layout).
* In the standard layout 93 of the 95 inferred gates and two of the RTL's
  seven are shut while their domain is in reset. Each of the 682 flops
  behind them has its domain's asynchronous reset, which clears it in
  silicon whether its clock runs or not (`make gate-reset`), and the
  equivalence proof compares each flop's reset. No simulation of the
  netlist in two states is part of the checks; the four-state reset check
  runs each domain's reset alone (design review L2 revised and K2).
* A two-state simulation of the standard netlist whose cell models clear
  only on an edge of RESET_B, with resets that never rise and fall, leaves
  the flops behind the gates shut in reset at their start values; silicon
  clears them. The integration notes give the recipe (design review K3).
* The renaming of the register arrays' flip-flops follows a table of the
  seven arrays at 13 equalizer taps; a change of the tap count or a new
  unpacked register array makes synthesis stop until the table is updated.

Timing loop:

* The pull-in ranges come from the model on three streams a speed, and on
  32 streams rich in long runs at each end (design specification, Frequency
  detector); the RTL matches the model bit for bit on the nineteen pull-in
  runs of `make pullin`. On the long-run data DVD 1x at 115 MHz holds to
  -11.0%, not the -11.1% of the project's streams, since the frame error
  there is at the edge of the window.
* CD 4x pulls in from -5.7% to +12.3% in the model in release 2.5 (-4.9%
  in release 2.4). Beyond it, at -5.8% to -6.0%, two
  streams of three had 4 or 8 bits wrong in one word after the flag rose.
  The CD streams come from the project's own generator; no stream was made
  from real EFM data. EFM keeps only the sync pattern of two 11T runs out of
  the data, so the frame rules do not rely on the absence of other long-run
  pairs.
* Two disturbances in two frames in a row that move both syncs the same way
  give two frames off the same way, which clear the frame flag and move W
  by the smaller error. While the flag is clear, a false mark about as long
  as the sync (one symbol shorter up to one longer) and nearer frame_len
  than the sync still ends the frame, and can move W once by its error
  (design specification, Frequency detector).
* Lock comes about 3.5 frames after a start, so a stretch that restarts
  the loop every frame or so before the first lock delays it: in the drops
  case, with one-cycle drops 1,000 edges apart from edge 1,500 on, the flag
  first rises at edge 25,736. Once set, the frame flag outlives a resume,
  so defects after the first lock cost no more than before.
* A write of frame_len or sync_runs takes full effect from the next
  restart; within the segment of the write a frame can be counted under
  either value.
* Sign-off's mutant that holds the error detector's sym_pair_valid at 1 can
  change nothing at the ports or registers (pairs come on every edge from
  the start pair, and before it W is not moved and lock needs a frame), so
  no test rejects it (run record Frame check of the timing loop).

Sample ring read:

* On every layout and at both grades, the two-cycle read takes a word from
  the ring macro's A_DOUT two edges after its read, and at the edge between
  the ring writes with A_REN low, to the bank being read on 512 - D of every
  512 reads, so on most reads at the default registers (D of 32 to 160). The macro's data sheet shows no A_DOUT in a write
  cycle, in its truth table or its waveform, and its Liberty
  clock-to-output arc has no condition, so no timing view can state the
  dependence. The read rests on the macro's simulation model, which holds
  the output through the write. The chip team should confirm the behaviour
  with the memory's supplier before tapeout (integration notes, Limits of
  the views).

140 MHz grade:

* A ring bank's read ends 0.088 ns (standard, run release_2_3) and
  0.096 ns (compact, run release_2_1) before the next edge, as the
  read-time check times
  it, but the banks' own cycle time is not given by their views or data,
  so it is unchecked (design review G11).
* The lowest channel rate rises to 17.5 Mb/s, so CD 4x needs the 115 MHz
  grade.
* The testbench's stall run fails at 7.0 ns and below, so it cannot judge a
  faster grade.

Peak-fill register:

* A peak between a read of 0x04 and the write that clears it is seen by
  neither, since there is no read-and-clear (design review P3).
* The one-edge meetings of a write or a read with a new peak are checked by
  the unit testbench only (design review E5).

Spare cells:

* The spare-cell report reads the routed DEF, which carries no dont_touch,
  so the finish stage checks that on the database instead.
* No simulation drives a spare, which stays tied until a fix uses it.

Servo lock qualifier:

* The DVD 1x run at 140 MHz reads the lock flag inside the design, so it
  runs on the RTL only.
* The top-level bench meets the short hold that only the mask with the
  queue empty and the flag at 0 gets wrong in one run only, the adc reset
  run's second case, which is timed for it, while the unit bench covers it
  with random stimulus as well.
* The model check of each run stops at an adc reset and starts again with
  the second case, so the edges around the reset itself are judged by the
  ports check and the four-state reset check alone.

Compact outline:

* The locked limits files call the die-area goal 20% below the standard's
  die in a comment, while 1,600,000 um2 is 19.7% below it (design review
  C5). The value is the one judged, and the layout is 20.4% below.
* Its slack before the clock tree moved by more than a nanosecond between
  small changes of the floorplan (run record compact_trials), so the placed
  slack did not decide between arrangements, and the chosen layout closes
  with +0.116 ns at 140 MHz.

Two-macro layout:

* 115 MHz only (design review D1).
* A held read takes the ring macro's output as it stood after the row's
  last access, across the pair writes since then, so it rests on the same
  behaviour of the macro as the two-cycle read (Sample ring read above).
  The ring unit bench checks every held read against a shadow copy of the
  ring in simulation.
* The ring macros' power estimate (design specification, Power estimate)
  is a typical-view estimate, beside sign-off's slow-corner workload figure.

## RTL freeze

The RTL was frozen at commit aa3f499 for release 1.0. The freeze was lifted
for the 140 MHz grade only, for the two-cycle sample ring read and rp kept
in a register (design review G1 to G17), and the RTL is frozen again at
commit c304f89. Release 1.2 kept rtl/ and tb/ as they were and built the
peak-fill change from a patch on a copy of them, and at commit 45f855f that
change was folded into rtl/ and tb/. Release 1.4 likewise kept rtl/ and tb/
and carried the servo lock qualifier as a patch on a copy. At commit
411305c the servo fix is folded into rtl/, tb/, the model and the case
writer, byte for byte the patched files that release 1.4 signed off, and
the RTL is declared frozen again at that commit. A later RTL change needs a
reason from a run record, a design review finding or a failing test.

Sizes of the three layouts (run release_2_3 for the standard layout, runs
release_2_0 and release_2_1 for the compact and two-macro layouts, whose
figures runs release_2_2 and release_2_3 repeated):

| figure | standard outline | compact outline | two-macro layout |
|---|---|---|---|
| die | 1723.68 x 1156.68 um, 1.994 mm2, frozen since release 1.0 | 1536.96 x 1031.94 um, 1.586 mm2 | 1656.48 x 1111.32 um, 1.841 mm2 |
| core | 1700.64 x 1134.00 um, 1.929 mm2, 53.64% filled at first placement (make check-floorplan), 54.89% with the spares | 1513.92 x 1009.26 um, 1.528 mm2, 68.26% filled at first placement with the spares | 1633.44 x 1088.64 um, 1.778 mm2, 53.12% filled at first placement with the spares |
| SRAM macros | four 1P 512x32, two 2P 512x32, 620,180 um2 | the same | one 1P 1024x64, one 2P 1024x32, 528,113 um2 |
| synthesized cells | 23,427 (22,977 logic), its own netlist with 95 inferred clock gates | 24,664 (23,967 logic) | 24,244 (23,474 logic) |
| placed cells (after placement repair) | 28,167, of which 1,019 spares | 29,050, of which 965 spares | 28,180, of which 985 spares |
| final cells (after clock trees, hold repair, routing and the hold ECO, no fill) | 29,298 | 30,090 | 28,963 |

Release 2.1 leaves the locked RTL files as they were (`signoff lock`
passes): the two-macro layout's memory structure is a variant of the sample
ring and the bit FIFO in rtl/twomacro/, chosen by design_twomacro.json
(design specification, Two-macro derivative).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the unit benches, the station 5 registers' bench, the servo_lock
bench and the two-macro ring and FIFO benches among them, with the ring
read assertions' fault case, the unit bench targets that reject sign-off's
surviving mutants (ring read side, defect queue, equalizer, NCO, the
two-macro ring and FIFO, and the eleven of the seed 2 and 3 review draws
that can change a port of their unit), the two-macro ring bench on its eight faulty
rings and the FIFO bench on its faulty write address, the reference
model's self-test, `signoff run
signoff/butterwort_tr.toml --only lock,design,bench,coverage,mutants`, the
same with signoff/butterwort_tr_140.toml for lock, design and bench, the
station 5 bench on its two faulty register files, the servo_lock bench on
its three faulty masks, the RTL run of DVD 1x at 140 MHz (W = 10.70) with
its fault runs, the seventeen pull-in runs (`make pullin`) with their fault
runs and the pass_len 8 replay on sign-off's mutant of the pass length's
capture, synthesis through detailed placement, the floorplan and
scan check with its failure on a bad input, the equivalence proof of the
placed netlist with its failure on a swapped bypass mux, the reset check of
the gated flops with its failure on a gate shut in reset, scan shift with
its failure on a gate without its test enable, the early sign-off run on
the placed DEF for both grades,
then the compact outline's placement, floorplan check, its failures on
two bad inputs (the standard's utilization, a ring bank turned by 90
degrees) and early sign-off runs at both grades, and then the two-macro
layout's synthesis through placement, floorplan check with its failures
on bad inputs, equivalence proof of its placed netlist and early sign-off
run. That is 52 steps, about 22 minutes on this machine: on a clean clone
of 7bdf496, with an empty HOME and beside the release run, all 52 passed in
1,298 s. On 7d3066e itself the model's self-test failed (51 of 52), and
942e5af brought it to the final frame rules.

`make signoff` (outside CI) runs the unit benches and the top-level runs,
lays out the three layouts to GDS with their hand-off views, draws each
routed block and its spare cells, runs the floorplan check and the
project's own checks on each, each with its fault case (the spare-cell
report, the base layers against each layout's digest, the equivalence
proof of the routed netlist, and on the standard layout the clock-net slew
and the reset check of the gated flops among them), runs
the read-time check on all five configurations with its fault case and
counts the ring's macro accesses on the workload for both memory sets
(`make ring-accesses`), signs off signoff/butterwort_tr.toml and
signoff/butterwort_tr_140.toml side by side, then
signoff/butterwort_tr_compact.toml and
signoff/butterwort_tr_compact_140.toml, then
signoff/butterwort_tr_twomacro.toml, each recorded in runs/signoff.csv,
and ends with the worst paths by class of each layout at its periods.
Every layout target takes `LAYOUT=compact` for the compact outline, which
builds in build/flow_compact, build/views_compact and build/checks_compact,
and `LAYOUT=twomacro` for the two-macro layout, which is synthesized from
design_twomacro.json's file list and builds in build/flow_twomacro,
build/views_twomacro and build/checks_twomacro. The standard layout is
synthesized into build/synth_standard with clock gating, the compact one
into build/synth. `make pullin-ranges` finds the loop's pull-in range at
each speed in the model, and `make unit-loop-delay-mutants` runs the loop
testbench on its 54 fault copies of the RTL (both outside CI). `make
power-classes` splits a sign-off run's
power by class, unit and enable group, and `make clock-image` draws the
standard layout's clock trees and gates. The unit benches of the
derivative's memory set are `make unit-ring-twomacro` and `make
unit-fifo-twomacro`, each with `-fault` and `-mutant` targets.
Other targets: `make bench`, `make unit`, `make place`, `make gds`, `make
handoff`, `make trial-route` (a global route of the placed layout with its
congestion report and picture), `make path-classes`, `make spare-report`,
`make spare-image`, `make base-layers` (writes the digest of the routed
layout's base layers) and `make base-layers-check`, `make read-time
CONFIG=name` and `make read-time-all` (each ring macro's read against one
adc_clk period, Butterwort-TR verification, Read time of the ring macros),
`make doc-tables` (the generated pin and scan chain tables in doc/), `make
cases` (regenerates tests/cases from the reference model) and `make model`
(the two Murphi models).

eco/eco.mk holds the steps that any ECO on a frozen routed block shares:
`make eco-src` applies the patch named by ECO_PATCH to a copy of rtl/,
tb/, model/, tests/gen/ and the design files and writes the copy's cases
with the patched model, `eco-synth` synthesizes the copy, and
`eco-handoff`, `eco-views-fault` and `eco-checks` run the base's views and
checks on the ECO's netlist and database, all under build/eco. A checksum
guard fails these steps if they change the start's netlist or database. No
ECO is defined on the head (ECO_PATCH is empty), so each of these targets
fails at once and says so. Release 1.4's own targets are run from its
commit, 275a65a.

Required tools: the machine's `signoff` command (the project's sign-off),
Verilator, OpenROAD, KLayout with its Python module, Python 3 with NumPy,
rumur for `make model`, the IHP SG13G2 kit in `$PDK_ROOT`, and the
synthesis, layout, simulation and equivalence tools listed in the tool
notes in [tools/](tools/), which also say which tool runs each step.

## Layout of the repository

| folder | contents |
|---|---|
| doc/ | design specification, interface specification, integration notes with the generated pin and scan chain tables, design review table, verification plan, protocol models |
| rtl/ | SystemVerilog, one module per file; rtl/twomacro/ holds the two-macro layout's sample ring and bit FIFO with their macro wrappers |
| tb/ | top-level testbench and its runs |
| tests/ | unit benches, gate-level benches, the case generator, the generated cases, the checks' faulty inputs, and the ring access count (tests/perf) |
| model/ | bit-exact reference model, channel stimulus, Murphi models |
| constraints/ | SDC for the func mode at each grade and the shift mode, the implementation and layout SDC, and scan capture for analysis |
| flow/ | layout stages and settings, each layout's settings file (flow/outlines/, with the compact and two-macro trials' arrangements), the gating views that the standard netlist is synthesized from (flow/gating/), the hand-off views |
| eco/ | make include of the steps that an ECO shares |
| scripts/ | CI steps, own checks, the netlist step that restores the test-mode logic, GDS stream and read-back, path reports, power classes, pictures, table generators |
| tools/ | everything that names the tools |
| signoff/ | sign-off configurations of the six-macro outlines at both grades and of the two-macro layout at 115 MHz, their locked limits, and the pending rows |
| runs/ | table of runs, run records, sign-off record |
