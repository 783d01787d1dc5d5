Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second reading of the
plan added cases C1 to C5, the two-macro derivative D1 to D5, the power
recovery of the standard layout L1 to L5, and its completion in release 2.3,
with L2 revised and K1 to K4. The frame check of the timing loop and the
pass length kept per pass, in release 2.4, added T1 to T9: T1 and T2 are the
faults that the change mends, T3 to T7 came from working cases through the
changed plan before its layout, and T8 and T9 from the sweep of its pull-in
ranges. The frame rules after release 2.4 added T10 to T18: T10 to T12 are
the faults that they mend, T13 to T15 came from working cases through the
changed rules in the model before the RTL, and T16 to T18 from a review of
the changed plan, which worked cases through the model. The mark lengths
after release 2.5 added T19 to T22: T19 and T20 are the faults that they
mend, and T21 and T22 came from working cases through the changed rules in
the model before the RTL. Each finding below has its failing
case, its severity, what the design does about it, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - mu reloaded every cycle, so Horner steps 2 and 3 used the mu of later
       symbols (42.6 instead of 0 for samples -100, -50, 50, 100 at mu 0.5);
       each mu bit drove 12 or more loads.
     - serious
     - mu, C1 and C0 travel down the Horner pipeline with their symbol; each
       mu register is kept in two copies, so no bit drives more than 8 loads.
     - interpolator unit test, bit-exact, mu changing every cycle in the
       W = 1.099 pattern; top-level workload with bit_errors = 0; sign-off
       electrical check on the mu nets (passed on the routed layout, run
       signoff_first_pass).
   * - R2
     - At W = 1.099, p = 0.004 and a correction of -0.006 made p negative,
       dropping a symbol; a correction below -(W - 1) needed a third
       instant.
     - serious
     - The correction goes into the step after the first instant of the pair
       (or into the stored position when no instant falls in the pair, C2),
       and the step is clamped to at least 1.0.
     - NCO unit test with negative corrections while p < 0.01; workload run
       comparing delivered with sent bits.
   * - R3
     - Rewinding 512 samples left pass 2 up to 0.45 UI off the pass-1 grid.
     - serious
     - Pass 2 starts with the phase and period of a line fitted through two
       points of pass 1 (C1).
     - replay run with 30-word blanks at W = 1.099, 1.0995, 1.1 and 1.2,
       bit-exact against the reference model.
   * - R4
     - Fifteen short drops took D from 32 to about 1,950 words and replay
       stopped for good.
     - serious
     - D_max (default D_min + A/2); a defect is replayed only if
       D + A/2 <= D_max at its end, otherwise reacquired in place and counted.
     - replay-pointer model (D_min <= D <= D_max); drops run with twenty
       single-pair drops and a 20- and a 200-word defect; ring unit test.
   * - R5
     - (a) a fifth defect beyond the queue was tracked through; (b) a defect
       40 words after E1 lost the good words between them.
     - serious
     - A full queue merges into its youngest entry; a defect met in pass 1 is
       read held and kept for pass 2.
     - replay-pointer model; queue run; ring unit test.
   * - R6
     - adc_rst_n alone left the read pointer at 700 with the write pointer at
       0, so stale words came out.
     - serious
     - The adc reset state flushes the read side through an asynchronously
       set flop and a synchronizer; the flush ends after the write side has
       left reset.
     - adc_rst_n run with the FIFO half full at a non-zero pointer and
       dec_ready high in the first cycle after release; FIFO unit test.
   * - R7
     - A write accepted just before adc_rst_n was applied after the reset
       over the default.
     - serious
     - Unit-in-reset flag per station; the unit side takes a request only
       after seeing it low since its own reset.
     - adc_rst_n run with a write outstanding and another in the first ring
       cycle of the reset; station-handshake model; ring unit test.
   * - R8
     - ring_rst_n released between the beats of a write made every later
       header look like data.
     - serious
     - Framing by idle cycles; a station leaving reset waits for valid low;
       one ring reset synchronizer.
     - ring_rst_n run released between the beats; ring unit test.
   * - R9
     - A read of register C took A's data with a good status.
     - serious
     - The station answers done only to the packet with the outstanding
       header.
     - station-handshake model; ring busy run with interleaved reads; ring
       unit test.
   * - R10
     - Servo output registers 1,730 um from the AFE registers broke the
       300 ps port window.
     - serious
     - Servo pins at the west end of the north edge, their registers beside
       the AFE registers.
     - floorplan check of pin sides; sign-off clocks check after the clock
       tree (passed at every corner, run signoff_first_pass).
   * - R11
     - The tap count was set from synthesis against a ceiling, not from the
       placed cell count.
     - minor
     - TAPS is set from placed_cells after the first placement; the
       synthesized logic-cell count is reported beside it.
     - trial run record.
   * - C1
     - The pass-2 phase (p + 2A) mod W multiplied a 0.1% error of the final
       W by about 466 into half a symbol.
     - serious
     - The phase and period at E come from a line through (N1, t1) and
       (N2, t2) recorded at two marks of pass 1, not from the final W.
     - replay run at four speeds against the reference model; model check of
       the start phase.
   * - C2
     - At DVD 1x no correction met a placed instant, so the proportional path
       was dead.
     - serious
     - With no instant in the pair the correction is added to the stored
       position before the window test.
     - slow run at DVD 1x; NCO unit test at W = 8.79.
   * - C3
     - adc_rst_n cleared the FIFO output buffer and the station flags
       asynchronously while dec_clk and ring_clk ran.
     - serious
     - The adc reset state reaches those domains only through an
       asynchronously set flop and a synchronizer; the read side's copy of
       the write pointer has two more stages so the flush arrives first.
     - adc_rst_n run; FIFO unit test; sign-off crossings check (passed, run signoff_first_pass).
   * - C4
     - A ring reset cleared the station buffer while the unit was loading it.
     - serious
     - Buffers have no reset; the station loads its buffer only while its
       synchronized acknowledge is low.
     - ring unit test resetting the ring mid-handover; station-handshake
       model.
   * - C5
     - A second write to the same register was answered done but never
       performed.
     - moderate
     - The interface specification allows one unfinished packet per station;
       the master retries it until done or in reset.
     - station-handshake model, with the rule broken by a switch, shows the
       case.
   * - M1
     - The start read took word 0 in ACQ although the queue held a defect at
       word 0 (the equalizer still filling, or a blank in pair 1); that
       entry then blocked the queue until the ring wrapped.
     - serious
     - The start word is read held when the oldest entry has S = 0, and that
       hold ends in ACQ with no replay decision.
     - replay-pointer model (switch replay_start_ignores_queue shows the
       fault); ring unit test, quiet start and blank in pair 1.
   * - M2
     - Pass 1 compared only the oldest queue entry, so a second defect met
       in the same pass was read unheld.
     - serious
     - Pass 1 holds any word inside any queue entry.
     - replay-pointer model (switch replay_pass1_watches_oldest); ring unit
       test with two defects in one pass 1; queue run.
   * - M3
     - An adc_rst_n pulse shorter than the flag's synchronizer let a station
       withdraw a request at the edge where the unit performed it, after
       answering "in reset".
     - moderate
     - adc_rst_n must stay low for at least four ring_clk periods.
     - station-handshake model (switch station_short_unit_reset shows the
       fault); the adc reset run keeps the limit, holding adc_rst_n for over
       1 us with a write outstanding. A shorter pulse is outside the
       specification and is not simulated.
   * - M4
     - With no bound on the clock ratio, a ring reset and a new request could
       meet an old acknowledge and get done for a read never performed.
     - moderate
     - adc_clk must run, faster than twice ring_clk, whenever ring_rst_n is
       used.
     - station-handshake model (switch station_any_clock_ratio shows the
       fault); the ring reset run keeps the limit (115 MHz against 25 MHz).
   * - M5
     - The NRZI previous symbol and the run-corrector window carried symbols
       from before a start, resume or load, so the first bits of pass 2 could
       be wrong.
     - moderate
     - Segments: the run rules never span a segment start, and a segment's
       first symbol gives channel bit 0.
     - reference model tests of segments; replay runs bit-exact; first pass-2
       bits counted in the model's replay check.

140 MHz speed grade
-------------------

The two-cycle ring read, which the 140 MHz grade needs, is a change of the
read pipeline, so it was reviewed like the plan. The review read the
specification with the change and the change itself, and worked each case
below with the reference model, at both grades where the grade matters. The
model gave the same words and counters for every bench case with the read
one cycle longer. Only the lock and word edges moved, by one cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - G1
     - Acquisition at DVD 1x (W = 8.79). No failure: first read at edge 69,
       pair 0 at the NCO at 73 (72 before), lock at pair 255, no bit error
       in 8,864.
     - none
     - None needed.
     - slow run at both grades (sign-off bench at 8.695 and 7.142 ns).
   * - G2
     - DVD 1x at 140 MHz gives W = 10.70 and locks like W = 8.79 over eight
       seeds, but W < 16 raises the lowest channel rate from 14.4 to
       17.5 Mb/s, so CD 4x (W = 16.20) leaves the range at 140 MHz.
     - moderate
     - The specification states each grade's range. The grade carries the
       DVD workload; CD 4x stays a 115 MHz case.
     - design specification, Speed grades. The RTL run of case slow_140
       (DVD 1x at W = 10.70, adc_clk 7.142 ns) in CI, `make grade140-slow`:
       lock acquired, 0 bit errors after lock.
   * - G3
     - Defect hold while tracking (replay_a: S = 1,250, E = 1,281, 62 held
       pairs, resume at NCO edge 2,635). No failure: holds and drops count
       in pairs.
     - none
     - None needed.
     - replay_a, queue and drops runs at both grades.
   * - G4
     - Replay and rewind (marks, load pair, W_est = 72,016 and p_E = 37,431
       for replay 1 of replay_a, D from 32 to 258 against D_max 288). No
       failure: mark2 to the load pair stays 64 cycles, and D is measured at
       the reads, which did not move.
     - none
     - None needed.
     - replay_a to replay_d and dropout runs at both grades, bit-exact.
   * - G5
     - The phase estimate has exactly the 64 cycles from mark2 to the load
       pair, as before the change.
     - minor
     - Unchanged. A late estimate gives a wrong p_E and wrong pass-2 bits.
     - replay runs bit-exact at both grades.
   * - G6
     - Lock loss, both parities. A window always ends on a second pair, so
       the loss is registered at the even edge t+11 (odd t+10 before) and
       taken at t+12 as before. The change's own text said the decision
       could come one word later, which is wrong.
     - minor
     - The Lock detector section states the registration edge and the
       parity.
     - dropout run (loss at pair 3,073, taken at edge 3,153 in TRACK) at
       both grades.
   * - G7
     - Tags that kept the old depth would reach the NCO one pair early at
       every start, resume, load and hold boundary.
     - serious
     - The tags travel with their pairs through the bus and the read holding
       register; the specification says so.
     - ring unit testbench (bus pairs and tags against its reference at
       every edge); replay runs bit-exact at both grades.
   * - G8
     - After adc_rst_n the bus and read holding register could put a stale
       pair, or X in simulation, on the start symbol.
     - moderate
     - Both registers and their tags reset to zero with adc_rst_n.
     - adc reset run (workload, reset=adc, second=reset_a_b) at both grades;
       four-state reset check.
   * - G9
     - dec_rst_n and ring_rst_n in traffic. No failure: the read stage is
       adc_clk datapath, and adc_clk stays above twice ring_clk.
     - none
     - None needed.
     - blank run with reset=dec and replay_d with reset=ring at both
       grades.
   * - G10
     - The two-cycle read is right only if a write leaves the bank output
       unchanged, which the timer cannot see (the bank's clock-to-output arc
       has no condition).
     - moderate
     - Banks are written with A_REN low and idle with A_MEN low; the
       specification states the rule.
     - ring unit testbench assertions (reads at odd edges only, word taken
       at odd edges only, the selected output unchanged from t+1 to t+2),
       with a faulty run that must trip them.
   * - G11
     - At 140 MHz a read settles about 0.25 ns before the next edge, which
       may write the same bank. The bank's timing views and data give no
       minimum cycle time, only a 0.4 ns minimum clock pulse width.
     - moderate
     - Open. Sign-off checks the pulse width (passed); a cycle time needs
       data from the memory's supplier. From release 2.1 the read-time
       check times each bank's read on the routed layout with OCV and
       uncertainty: at 140 MHz it ends 0.095 ns (standard) and 0.096 ns
       (compact) before the next edge.
     - listed in the verification plan and the integration notes; the
       read-time check in ``make signoff``.
   * - G12
     - Throughput, FIFO and decoder side at 140 MHz: 1.820 bits per cycle
       give 254.8 Mb/s, words at least 17 cycles apart, FIFO full after
       128.6 us with dec_ready low. No failure.
     - none
     - None needed.
     - workload run at 7.142 ns (FIGURE channel_mbps 254.81, no bit error).
   * - G13
     - Port budgets and one-cycle paths at 140 MHz had no figures (servo
       outputs, bank address and data, loop stages).
     - moderate
     - Sign-off at 7.142 ns times every path and port budget at every
       corner; the path classes at 7.142 ns are in the run records.
       Synchronizer MTBF at 140 MHz is not computed.
     - sign-off of the 140 MHz configuration.
   * - G14
     - The regenerated cases are the same for any stimulus, so they check
       nothing of the read stage.
     - moderate
     - The read stage is covered in the RTL benches instead.
     - ring unit testbench; all twelve top-level runs at both grades.
   * - G15
     - rp kept in a register beside the last word read must equal the last
       address plus one.
     - minor
     - Reset to 1 and written with the last word.
     - ring unit testbench assertion at every edge.
   * - G16
     - Two registers were called the holding register.
     - minor
     - Renamed the write holding register and the read holding register.
     - design specification.
   * - G17
     - The bank's slow read time reaches 6.69 ns at the edge of its table,
       not 6.56 ns.
     - minor
     - Sizes and margins quotes both; the two-cycle budget is 6.9 ns.
     - design specification; sign-off at 7.142 ns.

Peak-fill register
------------------

The peak-fill register of station 5 (interface specification, Station 5,
bit FIFO) came late, as an ECO on release 1.1's routed block. Its plan was
reviewed first (E1 to E5). Then the changed interface specification went to
one reviewer with only the change, who worked the cases of the "Where
requests meet" table through it (P1 to P12). The specification was changed
for each finding before any RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - The 11 new flops on the nearest adc_clk leaf would give it up to 19
       sinks, past the kit's fanout limit of 8, and resizing or splitting
       the leaf would break the frozen tree. scan_en has the same limit.
     - serious
     - Each new flop joins the nearest leaf, scan_en or reset net with room
       below 8 loads; a new buffer takes the new loads only where no net of
       the signal has room. No clock cell is resized or moved, and the new
       sinks are listed under the frozen table's except.
     - sign-off electrical and frozen checks of both ECO configurations
       (clock_tree lists only the 11 new sinks).
   * - E2
     - Stage rules name fixed files in build/flow and build/synth, so an
       ECO written there would replace the frozen start, and the base runs
       would sign off the ECO layout. Through the same rules in another
       folder, make would rerun the whole flow.
     - serious
     - Every ECO result lies under build/eco. No ECO rule has a base file
       as a target or a prerequisite. The views and checks run the base's
       rules on the ECO's netlist and database, with the base stages
       secondary in the ECO's folder, and a guard fails the step if release
       1.1's netlist or routed database, or the ECO's, changes under it.
       From a clean build the first views step did rebuild both (the inner
       make had the base netlist's path); the guard was seen to stop the
       step with a base input touched after the ECO.
     - `make signoff`: the base runs after the ECO stage sign off release
       1.1's own layout, with equivalence against the base netlist; the
       guard around each views and checks step of the ECO.
   * - E3
     - Goals for cells added and nets rerouted taken from the cones alone
       would fail at once: the router also moves neighbours, antenna repair
       reroutes long nets, and hold, diode and buffer cells come on top.
     - serious
     - The goals were set before the first run from the cones, the
       expected hold, antenna and buffer cells, and the same script run
       with no logic change, and the derivation is recorded.
     - run record eco_peak_fill, Goals; goals of both ECO configurations.
   * - E4
     - An extra bench counts only for coverage and mutants, so the case for
       G2 (W = 10.70) would never run in CI, and a failing unit bench would
       block every landing.
     - serious
     - A CI step of its own runs the RTL at 7.142 ns on case slow_140 and
       reports lock and bit errors after lock. A miss would stand in
       signoff/pending under dvd1x_140, and the step passes only while
       that row stands.
     - `make grade140-slow` and its fault runs `make grade140-slow-fault`
       in CI.
   * - E5
     - A ring write reaches the station 5 registers through a synchronizer
       from ring_clk and the level steps when a word is packed, so a bench
       at the ports can't put both on one adc_clk edge at both periods. The
       check would pass without the meeting.
     - serious
     - A unit testbench of the station 5 registers drives the write, the
       read and the level on one edge. The top-level checks judge only what
       the ports show.
     - `make unit-station5` and its faulty register files,
       `make unit-station5-fault`, in CI.
   * - P1
     - "The highest level since the last write" and "a write loads it"
       disagree after a write of 500 at a level of 100, and a write of 0
       reads back the current level, not 0, while the FIFO holds words.
     - serious
     - The register is the larger of the value last written and every
       level since, and the text says what a read after a clear returns.
     - unit testbench (write meeting a level below and above); ring_rules
       run (write, read back, clear in traffic).
   * - P2
     - The level compared at an edge was not named, so a write of 0 at the
       edge where the level steps from 99 to 100 could end at 99 or 100.
     - serious
     - At an edge without a write the register takes the larger of its
       value and the level that a read of 0x03 at that edge returns. At an
       edge with a write it takes the written value and compares nothing.
     - unit testbench, 8,000 random write-and-new-peak meetings against its
       reference.
   * - P3
     - A peak between the read of 0x04 and the clearing write, at least
       one handshake later, is seen by neither.
     - minor
     - No read-and-clear, which a lost reply after ring_rst_n would make
       destructive. The specification states the window.
     - interface specification, Station 5.
   * - P4
     - 0x03 had no reset value, so the peak could take a stale level (up
       to 1,024) right after adc_rst_n.
     - serious
     - 0x03 resets to 0. The read side is held flushed while adc_rst_n is
       low, so the level reads 0 until the first word is written.
     - adc reset run (0x04 reads 0 after the reset, the peak before it 508);
       four-state reset check of the ECO layout.
   * - P5
     - "0 after the reset, with every other register" reads as if every
       register reset to 0.
     - minor
     - Each register takes the reset value of its row; a "-" marks
       datapath state.
     - interface specification, Register map.
   * - P6
     - The dec_rst_n flush was not placed on adc_clk: from which edge the
       level reads 0, whether the peak can still rise, and what 0x02 counts.
     - serious
     - The flush reaches the write side through a two-flop synchronizer, so
       for up to three edges the level and the peak can still rise; then
       the level reads 0 and the peak holds. 0x02 counts words packed
       during the flush, not the words the FIFO held.
     - blank run with reset=dec (0x04 keeps 693 through the flush, 0x03
       reads 0).
   * - P7
     - "The peak reads 1,024 when full" fails after a larger write, at an
       edge with a write, and after the FIFO drains.
     - minor
     - The row gives the peak from the edge after the level first reads
       1,024, unless a larger value was written, and kept after draining.
     - stall run (1,024 with dec_ready low); unit testbench ramp to 1,024
       and back.
   * - P8
     - A write of 0x0800 could clear, saturate or be refused, and a value
       above 1,024 freezes the register.
     - minor
     - A write loads the low bits the register holds; a value above 1,024
       is kept until written or reset.
     - unit testbench (0xFFFF, 0xF800 and others); ring_rules run (0xFFFF
       reads 0x07FF).
   * - P9
     - "As seen by the write side" had no bound, and nothing said that a
       later read of 0x04 is at least an earlier read of 0x03.
     - minor
     - The text gives the lag (about four adc_clk cycles) and the order of
       the two reads.
     - stall and adc reset runs (each peak read at least the level read
       before it).
   * - P10
     - Firmware can't tell this revision from one where 0x04 is unlisted
       and reads 0.
     - minor
     - Writing 0x7FF and reading it back tells them apart.
     - ring_rules run (write and read back).
   * - P11
     - ring_rst_n's effect on the registers was not stated, and a write
       sent again after ring_rst_n clears the peak a second time.
     - minor
     - Registers are unchanged by ring_rst_n, and the master rules say a
       repeated write discards what gathered since the first.
     - replay_d run with reset=ring.
   * - P12
     - "Unused high bits read 0" contradicts the sign-extended equalizer
       coefficients. It predates the change.
     - minor
     - The rule names the exception; the offset of station 3 reads its 11
       bits with the high bits 0.
     - interface specification, Register map.

Spare-cell revision
-------------------

Release 1.3 is a new layout of release 1.2's function with spare cells, so
that a later fix can be made in metal alone. Its plan was reviewed before
the layout work.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - 54 clusters of ten gates, two ties and one flop fill only 2.1% of
       the cell area, and one or two clusters lie near the servo pins, so a
       fix with four flops there draws from clusters up to 430 um away.
     - serious
     - Two adc_clk flops in every cluster and four more at the servo pins,
       the AFE pins, station 5 and the FIFO write side. The spares take
       3.3% of release 1.2's cell area (design specification, Spare
       cells).
     - `make spare-report` (count and area by type and cluster, share of
       the cell area); the spare stage's log names the cluster of each
       extra flop.
   * - S2
     - With one domain per cluster, ring_clk and dec_clk flops beside the
       stations and the FIFO would leave no adc_clk spare where the
       peak-fill ECO put its 11 adc_clk flops.
     - serious
     - adc_clk flops in every cluster. A dec_clk or ring_clk flop comes on
       top where ten or more flops of that domain lie within 200 um, which
       picks the same clusters on release 1.2's routed placement.
     - `make spare-report` (each flop's clock on a leaf of its named
       domain); `make clock-report` counts the spare flops among each
       tree's sinks.
   * - S3
     - Without delay cells a fix that drives an SRAM address or data pin
       from a spare flop can't meet the 0.34 ns of hold it needs at the
       fast corner, and a metal fix can add no cell.
     - serious
     - Two delay cells of hold repair's kind in every cluster (about
       0.29 ns each at the fast corner), two more within 100 um of an SRAM
       pin edge, and buffers of drive 1 and 4.
     - `make spare-report` (cells by type and cluster).
   * - S4
     - About 24 tied pins on one tie-low and one tie-high make nets of 12
       loads or more, over sign-off's fanout limit of 8, and dont_touch
       keeps repair from splitting them.
     - serious
     - Four tie-low cells of at most 8 loads each in every cluster, beside
       the free pair.
     - `make spare-report` (every tie net of the design at 8 loads or
       fewer); sign-off's electrical check.
   * - S5
     - Antenna repair adds diodes, which a metal-only change can't, and a
       spare input allows only about 230 um of wire on its side.
     - serious
     - Two unconnected antenna diodes in every cluster.
     - `make spare-report` (diodes counted and unconnected).
   * - S7
     - The fold breaks the lock. The lock held release 1.1's
       rtl/fifo_regs.sv and testbench and the peak-fill ECO's limits, so the
       folded files and the retired configurations would fail the lock
       check at every landing.
     - serious
     - The lock takes the folded rtl/ and tb/ files and drops the ECO's
       limits in the same step. Earlier releases sign off against the
       locked files of their time, which are their own commit's files.
     - `signoff lock`, which passes with the folded files and with the
       ECO's limits gone; the lock step of CI's sign-off runs at every
       landing.
   * - S6
     - dont_touch on the spare flops stops the clock tree builder, and the
       scan stitch changes the flops' scan pins.
     - serious
     - The flops are placed fixed and left free. Gates, ties and tie nets
       get dont_touch once tied. A metal fix clears dont_touch on the
       spares it rewires.
     - The finish stage fails if a spare lost its fixed place or a gate
       its dont_touch; `make scan-shift` shifts every chain with the
       spare flops in it; `make clock-report`.
   * - S8
     - "Every input tied, no output loaded" can't hold for a stitched flop,
       whose clock, reset and scan pins are live, and exempting flops
       would hide a used one.
     - serious
     - The report's rule is stated by type: a gate's inputs on tie nets
       and its output open; a flop's D on a tie net, its Q only on the
       next scan input or a scan_out, its clock on a leaf of its domain
       and its reset on its domain's reset.
     - `make spare-report`, seen to fail with a cluster removed and with a
       spare output loaded (`make spare-report-fault`).

Metal-only fix of release 1.4
-----------------------------

Release 1.4 masks servo_lock across defects, wired from release 1.3's
spare cells in metal alone. Its plan was reviewed before the work, against
the RTL of the lock detector, the defect queue and the replay controller.
For release 2.0 the fix is folded into rtl/ and tb/ unchanged, so each row
below names the test that covers it in the head.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A mask of 16 edges after servo_defect misses the hold it is meant to
       cover. Tracking at a ring delay of 32 words, a 10-word dropout
       written from word S: servo_defect is 1 from about edge 2S+7 to
       2S+26, so such a mask ends near 2S+42, but the loop reads S near
       2S+69 and holds until the resume near 2S+93, and servo_lock reads 1
       for some 50 edges across the hold (about 320 after a replay).
     - serious
     - The mask follows the loop: servo_lock reads 0 from the rise of
       servo_defect until the lock detector restarts its window with the
       queue empty. A mask that ends when the queue empties (11 edges
       early) or once the queue is empty and the flag reads 0 (a short
       hold) is not enough, so pending is cleared only by a restart pair
       with the queue empty.
     - `make unit-servo-lock-fault`: tests/unit/servo_lock_tb.sv fails the
       mask that ends when the queue empties and the one that ends with the
       queue empty and the flag at 0. The top-level testbench checks
       servo_lock at every edge of the twelve runs against the model, and
       fails the first mask in nine runs and the second in the adc reset
       run, whose second case (reset_a_b) has a one-word hold timed for it
       (verification plan, Servo lock qualifier).
   * - M2
     - A mask built from servo_defect's register still reads 0 at the edge
       at which servo_defect rises, so servo_lock reads 1 with servo_defect
       at 1 for one edge.
     - serious
     - The mask reads in_defect, servo_defect's next state, and pending.
     - `make unit-servo-lock-fault` (the mask from servo_defect's
       register); the top-level testbench fails any edge with both servo
       outputs at 1, in all twelve runs.
   * - M3
     - Every generated case ends in a blank, so servo_defect is 1 through
       the end-of-run checks and the new servo_lock reads 0, while 0x0A
       still reads the flag: the old check of 0x0A against servo_lock
       fails in every run.
     - serious
     - The testbench expects servo_lock at 0 at the end and checks 0x0A
       against the model's final flag. Its edge checks use the ports and
       the model's data only, so the gate-level runs use them too.
     - The twelve top-level runs (sign-off's bench at both grades, which CI
       runs, and sign-off's gate-level runs); `make grade140-slow`, which
       judges lock from the flag for the same reason.
   * - M4
     - A cone from synthesis with the whole library comes out with xnor2,
       three-input gates or a22oi, which no cluster holds, so nothing maps
       it onto the spares.
     - serious
     - The logic is written as a netlist mapped by hand onto the cells of
       clusters r3c3 and r5c0 (eco/servo_lock_spares.v at release 1.4's
       commit), with r3c2 and r3c0 in reserve, and a script writes the
       table of RTL signal, spare instance and pin. Since the fold,
       synthesis builds the logic from rtl/servo_out.sv with the whole
       library and no spare is used.
     - Release 1.4 (275a65a, run release_1_4): sign-off's equiv and rtl
       checks of the ECO layout against the patched RTL, with no
       exception, the mapping table's check and the spare report against
       the table. Head: the equivalence check of the placed netlist
       (`make equiv`, in CI).

Release 1.4 left one minor gap of its own. The DVD 1x run at 140 MHz
judged lock from servo_lock, which now reads 0 at the end of every case
(M3), so it ran on release 1.3's RTL only. Since the fold `make
grade140-slow` judges lock from the lock flag, which register 0x0A of
station 2 reads, and checks that servo_lock reads 1 at the start of the
stream's closing blank. The step is in CI and passes on the head's RTL
(verification plan, Top-level runs).

Compact derivative, release 2.0
-------------------------------

The plan of the compact outline was reviewed against the requirements, the
whole plan and release 1.3's settings, floorplan check and spare-cell
record, with each figure worked from release 1.3's layout. C1 to C4 are
serious. The fold of the servo fix and the standard outline's new layout
with its own digest were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - C1
     - The specification fixes a 1.5:1 outline at 53% starting
       utilization. At 1.6 mm2 the macros and placed cells give about 68%,
       and the floorplan check held the core to one aspect within 0.01 and
       utilization within 1.5 points with the standard's macro rules, so a
       compact run would fail it while the plan claimed every target.
     - serious
     - The derivative replaces the outline sentence and nothing else, and
       every entry of the target list holds at both grades. The floorplan
       check reads aspect, utilization, their tolerances and the macro
       places from the outline's settings file. One of the arrangements
       tried, and the one chosen, is at 1.5:1.
     - `make check-floorplan LAYOUT=compact` (aspect 1.500, 68.26%) and
       its two faulty inputs (`make check-floorplan-fault
       LAYOUT=compact`), in CI; the four sign-off runs of release 2.0.
   * - C2
     - Starting utilization taken from release 1.3's routed area (462,000
       um2, with trees and hold repair) gives 70%, while the placed scan
       netlist takes about 423,000 um2, so a setting of 70% within 1.5
       points fails the check on the first run.
     - serious
     - The compact's utilization is derived from the placed scan netlist
       (422,824 um2 with spares), as the standard's 53.33% and 54.09% were:
       68.3% in the settings.
     - `make check-floorplan LAYOUT=compact`: 68.26% against 68.3% within
       1.5 points (design specification, Compact outline).
   * - C3
     - The standard's placement density of 0.45 lies below the compact
       rows' uniform density of about 0.46, so global placement stops
       before any trial gives a placed slack.
     - serious
     - Placement density is an outline setting, derived from the
       outline's own rows: 0.480 uniform on the compact (408,799 um2 of
       cells on 851,346 um2 of free rows), set to 0.62, 14 points above it
       (the standard keeps 13 over its own 0.323).
     - Every compact trial and the chosen layout placed (run
       compact_trials); `make place LAYOUT=compact` in CI.
   * - C4
     - In the rows arrangement at 930 um the corridor is about 525 um and
       the FIFO stack with its channel about 540 um, so the FIFO banks
       close the corridor's windows into both east pockets and every wire
       between them turns in the gap beside ring bank 1.
     - serious
     - The rows were tried with the equalizer strip narrowed to widen that
       gap to 89.3 um, and their record gives the overflow at both pocket
       mouths. They overflowed by 386 tracks, 65 of them at the north-east
       mouth, none at the south-east one, so the column at 1.5:1 was
       chosen.
     - Run compact_trials (trial global routes of both arrangements with
       their congestion pictures).
   * - C5
     - 20% below 1,993,746 um2 is 1,594,997 um2, while the limit is
       1,600,000 um2, so a layout could meet the limit and miss the stated
       reduction.
     - minor
     - The limit stays at 1,600,000 um2, described as 19.7% below the
       standard's die. The locked limits files of the compact outline
       still call it 20% in a comment; the value is right. The layout's
       die is 1,586,051 um2, 20.4% below the standard's, so it meets both.
     - Sign-off's goals check of butterwort_tr_compact and
       butterwort_tr_compact_140 (die_area_um2 1,586,051).


Two-macro derivative, release 2.1
---------------------------------

The plan of the two-macro derivative was reviewed against the requirements,
the whole plan, release 2.0's specification, the RTL of the sample ring and
the bit FIFO, the outline settings, and the two macros' datasheets, LEF and
Liberty views. Each finding was checked against the Liberty tables and the
specification's edge numbering. D1 and D2 are serious. The macro area, the
outline and die estimate against the 1,900,000 um2 goal, the pin edges, the
paired write and held read at 115 MHz for every D from 4 to 2,047 and
across jumps and rewinds, the read bus and the 7-cycle loop, the FIFO's
addressing, crossing, flags and resets, the throughput, and the macros'
clock and hold figures were found sound.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Item
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The 1024x64 macro's slow clock-to-output is 7.27 to 7.58 ns over
       its table, 7.63 to 7.96 ns with 5% OCV, longer than a 7.142 ns
       cycle. With D odd (D_min = 33, or the first word of pass 2 after a
       replay whose E is odd, for example E = 101 read at edge 527 and row
       130 written at edge 528), every row read at an edge t = 3 (mod 4)
       is followed by the pair write of edge t+1. The two-cycle read passes
       static timing and the simulation model has no cycle time.
     - serious
     - The derivative is offered at 115 MHz only, with one configuration,
       where the read ends before the next edge. The specification derives
       this (Two-macro derivative, Why 115 MHz only).
     - The read-time check on all five configurations in ``make
       signoff``, and its fault case, the twomacro layout against
       7.142 ns, which must fail (``make read-time-fault``).
   * - D2
     - Edge 69 reads row 0, edge 71 takes word 1 from the held output, and
       adc_rst_n alone is asserted at edge 72. The macro keeps its output,
       the new stream rewrites row 0, and the start read of word 0 after
       release would take the old row as the row read last. A row register
       reset to 0 without a valid bit does the same after every reset, and
       feeds X after power-up; scan shift leaves it holding shifted data.
     - serious
     - The held-row record has a valid bit, cleared by adc_rst_n and while
       scan_en is high and set only by a macro read, and kept out of the
       scan chains. The first read after a reset or a shift always
       accesses the macro.
     - The ring unit testbench on the variant (``make
       unit-ring-twomacro``) runs this case against its reference, and its
       fault set has a variant whose record resets without the valid bit
       (``make unit-ring-twomacro-fault``).
   * - D3
     - The datasheets' total typical power (118.1 and 47.6 uW/MHz) is the
       Liberty's figure for a cycle with A_MEN, A_WEN and A_REN all high,
       which the wrappers never drive.
     - moderate
     - The specification gives the per-operation figures (110.9 write and
       91.8 read uW/MHz for the 1024x64, 42.3 and 36.0 for the 512x32),
       marked as typical-view estimates, and the record compares them with
       the measured accesses per cycle and the workload power.
     - ``make ring-accesses`` on both memory sets, and the power figures of
       run release_2_1.
   * - D4
     - 7.27, 7.41, 6.38 and 6.56 ns are the slow tables' values at the
       smallest slew and load, while release 2.0's specification budgets
       against the table's edge. On that basis the FIFO read into the
       output buffer has about 1.5 ns, not 1.8.
     - minor
     - The specification quotes the table ranges (7.58 ns for the 1024x64,
       7.71 ns for the two-port 1024x32's B port) and the 1.5 ns margin.
     - The read-time check's delays at the actual slew and load, and the
       FIFO read path's slack in sign-off's timing of
       butterwort_tr_twomacro.
   * - D5
     - The west half of a 1,640 um core is 820 um wide and the ring macro
       784 um, which leaves 18 um on each side, too little for the
       equalizer strip, and the AFE pins would face the macro's short end
       18 um away.
     - moderate
     - Both arrangements tried put the macro east of a full-height
       equalizer strip by the AFE pins.
     - Run twomacro_trials, and ``make check-floorplan LAYOUT=twomacro``.
   * - L1
     - Synthesis asks for clock gates with sg13g2_slgcp_1 and takes none: its
       log reports that no enable can be taken. Trials on the RTL as written
       showed two causes. A register whose clock comes through the port clock
       mux, and one whose asynchronous reset comes through the reset
       synchronizer's scan_mode bypass, gets no gate. Neither the test
       controls held at 0 in the constraints nor a free register policy
       changed that.
     - serious
     - The standard layout's netlist is synthesized from two gating views, the
       clock mux as its functional clock and the reset synchronizer without
       its bypass, and a netlist step puts the three clock muxes and three
       bypass muxes back under their RTL names. The proof runs in three steps
       (specification, Power recovery on the standard layout).
     - Run power_trials, with the gates group by group; ``make equiv`` in CI
       and ``make equiv-routed`` in ``make signoff``, and ``make
       equiv-fault``, a swapped bypass mux that the proof must reject.
   * - L2
     - The testbench holds the resets low from time zero. In a two-state
       gate-level run a reset synchronizer can start at 0, so the domain's
       reset is low with no falling edge, and a flop behind a gate that stays
       shut in reset keeps its random start value. The four-state reset check
       does not see it, since X to 0 counts as an edge there.
     - serious
     - Registers behind the RTL's seven gates get no second gate. Every
       inferred gate must leave its flops at their reset values after a reset
       held from time zero, or its registers keep their multiplexer.
     - ``make reset-gates``, a two-state gate-level run with the
       synchronizers started at 0, on the synthesized and the layout
       netlists, and ``make reset-gates-fault``, one gate shut in reset.
       Sign-off's gate-level simulation on every trial netlist with gates.
       Retired in release 2.3 (L2 revised and K2).
   * - L3
     - The compact layout is laid out from the standard's netlist and all
       three layouts take their tree buffers from the shared settings, so a
       gating option or a new buffer list would change the compact and
       two-macro layouts and fail their base-layer digests.
     - serious
     - The standard layout has its own netlist folder, and its gating and
       tree settings stand in its outline settings. Without them the
       synthesis script and the tree step run as released.
     - ``make base-layers-check`` on the compact and two-macro layouts in
       ``make signoff`` (runs release_2_2 and release_2_3).
   * - L4
     - A gate sits above its flops in the tree, so its enable must arrive
       about the gate's setup and two buffer levels earlier than their data,
       0.3 to 0.4 ns at the slow corner. The router's tree builder may also
       leave a gated clock of ten registers or fewer without a tree.
     - moderate
     - The gap table gives every enable group's slack at 7.142 ns (all
       positive after 0.4 ns, none of the gate candidates on the tightest
       classes). The path classes have a class for clock-gate enables. Every
       gate drives a buffer that the tree builder puts in.
     - Run power_gap's enable slacks; ``make path-classes`` at both grades;
       sign-off's clocks check on the gated layout (runs power_trials,
       release_2_2 and release_2_3).
   * - L5
     - By the slow and typical tables, buf_2 leaves in place of buf_8 and
       buf_16 save about 3.1 mW at 115 MHz and 3.6 mW at 140 MHz, which met
       the first goals of 24.0 and 28.5 mW from a settings change alone. Those
       goals were also 9.9% and 9.8% below release 2.0, not 10%.
     - moderate
     - The goals are 22.6 and 26.8 mW, 15.2% below release 2.0's 26.64 and
       31.59 mW, which need the sized tree and the gates together.
     - Sign-off's power check at both grades (runs power_trials,
       release_2_2 and release_2_3, where both goals are met).
   * - L2 revised
     - L2 judged the simulation model, not the design. Every flop that the
       two-state check judged is an sg13g2 flop with an asynchronous clear or
       set, which the library gives as a level (clear : "!RESET_B"), so in
       silicon a flop whose RESET_B is low is cleared and held whether its
       clock runs or not. Only the check's own flop model, which clears on an
       edge of RESET_B, kept its start value with the reset low from time
       zero. Keeping the 63 sets on multiplexers cost about 1.1 mW at
       115 MHz, more than release 2.2 missed its power goal by. The failing
       case that remains is a two-state simulation whose models clear on an
       edge and whose resets never rise and fall: the flops behind the gates
       shut in reset keep their start values there.
     - serious
     - An inferred gate may stay shut in reset where each flop behind it has
       its own domain's asynchronous reset or set. All 95 sets are gated.
       The other gate rules hold: test enable on scan_en, no gate behind an
       RTL gate, enable timing at both grades, a built tree on every gated
       clock, and the three-step proof. The integration notes give the
       two-state recipe (K3).
     - ``make gate-reset`` on the placed netlist in CI and on the routed one
       in ``make signoff``, which judges each flop behind a gate shut in
       reset, and ``make gate-reset-fault``. The equivalence proof, which
       compares each flop's reset, and the four-state reset check, one
       domain at a time. Sign-off's gate-level simulation on trials
       gates and all_gates (run record Power trials of the standard layout)
       and on release 2.3 at both grades (run release_2_3).
   * - K1
     - Release 2.2's split into 63 removed and 32 kept gates rested on random
       start values. 30 of the 32 kept gates are shut in reset as well:
       clockgate$_5 to $_7 (the NCO phase) take their enable from
       u_interp.nco_pair_valid, and the run-length window's gates take
       u_loop.u_ted.sym_valid, which both reset to 0. The two-state check
       passed them at its seed because those flops started at 1. The
       specification's statement that every remaining gate's enable is high
       in reset was false.
     - serious for the record
     - Which gates are shut in reset is read from the netlist: each gate's
       enable with every asynchronous reset applied, scan_mode and scan_en
       at 0. In release 2.3, 93 of the 95 inferred gates and two of the
       RTL's seven are shut in reset, and the specification lists them by
       group.
     - ``make gate-reset`` (its table of gates, given by group in the design
       specification, Clock gates at synthesis).
   * - K2
     - The two-state reset check could not fail where it mattered. It tied
       the three reset ports low together, so a flop moved to another
       domain's reset was still in reset and passed. With a flop model that
       clears on the level, as the library states, every gate passes, so
       nothing was left for it to judge.
     - moderate
     - The two-state check and its fault case are retired. The static check
       judges each flop behind a gate shut in reset by its asynchronous
       control and which domain's synchronizer drives it. Each domain's
       reset alone is covered by the four-state reset check.
     - ``make gate-reset-fault``: a flop behind a shut gate with its
       RESET_B on a tie-high cell, the same on 1'b1, and a gate with its
       test enable tied low, each named as the only failure. ``make
       reset-x`` and ``make reset-x-fault``.
   * - K3
     - An integrator who starts adc_rst_n at 1 and lowers it at 1 ns, before
       the first adc_clk edge, gets no reset edge in a two-state netlist
       run if u_adc_rst_sync's second flop starts at 0. The port's falling
       edge clears synchronizer flops that are already 0, the domain's
       reset never moves, and the flops behind the gates shut in reset,
       the packer word and the FIFO spare word among them, keep their start
       values in that simulation.
     - moderate
     - The integration notes tell an integrator to hold each reset port
       inactive for at least two rising edges of its own running clock,
       then assert it, or to use cell models that clear on the level.
     - Integration notes, Standard block of release 2.3.
   * - K4
     - Sign-off's RTL check failed on trial both, a layout of the standard
       netlist that differs from release 2.3's only in its clock-tree root
       buffer: 22 registers (u_eq.eq_e0, u_eq.eq_e1 and u_interp.y_tags)
       differed, and 594 registers on each side had no partner, exactly the
       bits of the RTL's seven unpacked register arrays (u_eq.history_x0,
       history_x1, folded, product, even_sum and odd_sum, and
       u_interp.tags_pipe). Synthesis names such a bit by element
       (u_eq.product[1][0][18]); the check's Yosys reading of the RTL lays the
       array out as one vector with element 0 at the most significant end
       and names the bit by its place in it (u_eq.product[132]). The check
       then has to find the partners by search, which found them on trial
       gates and on release 2.2 but not on trial both. The 22 registers
       differ because they are fed from the unpaired ones.
     - serious for sign-off
     - The standard's netlist gives those 594 flip-flops and their nets the
       vector names as synthesis writes it (scripts/flat_array_names.py,
       which fails on an array or index that its table does not hold). The
       project's own proof reads a copy with the element names, which the
       synthesis hints use. From release 2.4 the compact netlist is named
       the same way, since the check failed on its first layout of release
       2.4's RTL with the same 594 registers unpaired; the two-macro
       netlist keeps synthesis's names, on which the check passes.
     - Sign-off's RTL check on the standard layout of commit 4b5dc16, with no
       register without a partner (run record Power trials of the standard
       layout), and in each of release 2.3's four runs of the standard
       layout (run release_2_3), and CI's self-test of the renaming, which fails on an index outside
       its array, an unknown array and a missing one.
   * - T1
     - W_init written 2.6% to 3.3% off the channel's period at DVD 8x, or
       0.1% to 1% off at DVD 1x (both grades). The loop settled on a wrong
       W (1.153 or 1.047 for 1.099, 8.871 for 8.792) with a bit slipping
       every 20 to 110 bits inside long runs, where the run events cannot
       see it, while the lock flag and servo_lock read 1.
     - serious
     - Frame check in the frequency detector: symbols are counted from one
       sync to the next and compared with frame_len, a frame error moves W,
       and lock needs a frame of the right length. The loop gains rise with
       the octave of W_init, so that a correction keeps its size in symbols
       at DVD 1x. Loop delay stays 7 cycles.
     - make pullin (DVD 8x at 2.6% and 3.3% high and low, DVD 1x at 1% high
       and low at both grades, an error beyond the range at which the flag
       must stay 0, a replay at pass_len 8), judged by the bit errors after
       lock and the flag; loop_delay_tb's frame streams and its fault
       copies; every top-level run bit-exact against the model.
   * - T2
     - pass_len lowered during pass 1 or ACQ (8 to 2 at word 190): the count
       passed the new length and ran on until it wrapped, a ring lap late;
       D fell to 315 against D_min 1,211 and 7,458 channel bits were
       skipped with no flag. Raised (2 to 4 or 8), the rewind left D at 352
       or 544 against D_max 160.
     - serious
     - ACQ and pass 1 take the pass length when they begin and keep it for
       their end, marks and rewind; the replay phase estimate takes the
       length from the pass itself (mark1 lies on pair 64 * pass_len).
     - ring_tb: pass_len lowered and raised during pass 1 and written
       during ACQ, with D against its bounds at every read and the delivered
       words checked for gaps and repeats (each fails on the previous
       controller); make pullin's replay at pass_len 8.
   * - T3
     - Locked at DVD 8x, one transition that ends a 14T sync decided a
       symbol late: the frame reads dN = +1, the flag cleared, and the
       window's end made a lock loss and a replay with no slip behind it.
     - serious
     - A frame one symbol off clears the flag only after another one off
       the same way in the same segment, as a slipping loop gives; two or
       more symbols off still clear it at once.
     - loop_delay_tb (frames off by one either way, and its fault copy in
       which any frame one off clears the flag).
   * - T4
     - After a lock loss from run events (the dropout case's unflagged
       noise burst), the flag was still set from a frame taken before it,
       and lock came back while W wandered 0.57% off, with 34 bit errors in
       30 words.
     - moderate
     - A lock loss clears the frame flag, so lock comes back only after a
       frame of the right length.
     - dropout run bit-exact against the model; loop_delay_tb and its fault
       copy in which a loss keeps the flag.
   * - T5
     - W_init written while tracking changed the gains' octave and the
       frame term of the running loop, though W_init is taken at the start
       pair.
     - minor
     - The octave is registered at the start pair.
     - loop_delay_tb (a W_init write with no start leaves the gains alone;
       fault copy with the octave taken live).
   * - T6
     - D_max lowered, or D_min raised, between a replay decision and its
       rewind leaves D outside the new bounds after the rewind.
     - minor
     - None in the design: the bounds are those in force at the decision,
       and a new D_max or D_min is met from the next decision or jump, as
       the specification now says.
     - Specification only (Read side and replay).
   * - T7
     - frame_len or sync_runs that the disc's frames do not match (frame_len
       1 to 7, or sync_runs 2 on DVD): no frame is ever taken and lock is
       never set. On CD, a data run of 10T or 11T just before the 11T + 11T
       sync would move the mark by 11 symbols; whether EFM data can do this
       was not established.
     - minor
     - None needed for DVD; the interface specification says that such
       settings leave lock unset. The CD case is listed as a known limit.
     - Interface specification, station 2; README, Known limits.
   * - T8
     - CD 4x with W_init 0.6% to 10% off: at 588 bits a frame of the right
       length came while the phase still slipped now and then, so the flag
       and lock rose with 2 to 37 bits wrong in 17 of the sweep's runs.
     - serious
     - The flag needs two frames of the right length in a row in one
       segment, and the gains' octave is rounded (4 at CD 4x's W of 13.3,
       where it was 3).
     - make pullin-ranges (CD 4x -4.9% to +12.3%, one stream at -5.0% with 8
       bits in one word after the flag rose, listed in the README's known
       limits); pullin_cd4x_high; loop_delay_tb's fault copy in which one
       zero frame sets the flag.
   * - T9
     - Replay at pass_len 8: decisions just after a resume formed a long run
       that passed for a sync, the next true sync came within frame_len / 8,
       and the frame was taken with dN = -67; W fell 1% and 128 bits were
       lost (one stream in 80).
     - moderate
     - The first frame after a restart is not taken.
     - loop_delay_tb (frames after restarts, and its fault copy in which the
       first frame is taken); replay_pass8.
   * - T10
     - DVD 8x, locked, afe_data0 and afe_data1 held at +40 for 9 cycles from
       channel bit 132 of a frame, which the defect detector does not flag:
       the held level read as a sync, the frame from that false mark to the
       next sync was taken with dN = -132 and moved W from 1.099 to 1.033,
       and lock was lost with about 6,000 bits wrong. Held levels of 40 to
       60 LSB anywhere in the frame lost the lock in all 48 model trials
       (three DVD 8x streams and one DVD 1x stream, six places, two levels).
     - serious
     - Within the window the mark nearest frame_len ends the frame, after a
       trusted mark an earlier mark is no frame's end, and a frame moves W
       and the flag only with the frame before it when the two agree. The
       48 trials keep the lock, with 2 to 8 bits wrong each.
     - The held-level cases of make pullin; loop_delay_tb's frame streams
       and fault copies.
   * - T11
     - The same held levels laid over the sync itself, from 12 bits before
       its first bit to 14 bits after: the sync was read a few symbols off,
       the frame with dN of 2 or more cleared the flag, and lock was lost in
       31 of 42 model trials, where release 2.3 had no frame check and lost
       none.
     - serious
     - A frame that does not agree with the one before it moves neither
       the flag nor W. The 42 trials keep the lock.
     - The held-level case over a sync in make pullin; loop_delay_tb's
       frames off opposite ways.
   * - T12
     - CD 4x data in which two runs of 10T or more can follow each other
       (long runs about one run in ten, never two 11T runs): every such pair
       is a sync at sync_runs 2, false marks came about once a frame, and
       in 18 of 30 model streams (W_init 1% to 8% off) the loop never locked,
       while others set the flag and lost it with W down to 13.07 against
       13.305.
     - serious
     - The frame rules of T10. All 30 streams lock with no bit wrong after
       lock. EFM keeps only the pair of two 11T runs out of the data, so the
       design does not rely on the absence of other pairs.
     - The CD case with long-run pairs in make pullin.
   * - T13
     - With the agreement rule alone, DVD 8x with W_init 13% to 14.6% high:
       the 14T sync reads 12 symbols about half the time, so two frames in a
       row are rare, and the pull-in range fell to +12.7% (+10.3% on the
       140 MHz grade).
     - moderate
     - While the flag is clear, a frame after an untrusted mark moves W
       alone. The ranges are back to those of release 2.4.
     - make pullin-ranges; pullin_8x_high33.
   * - T14
     - With the nearest mark taken only when the window closes, at
       frame_len + frame_len >> 3: W moved up to 186 symbols after the sync,
       the next frame was counted partly at the old W, and W overshot. At
       CD 4x and +12% two of three streams set the flag with 4 to 8 bits
       wrong, the CD range fell to +11.8% and lock at DVD 1x came a frame
       later.
     - moderate
     - A mark with dN >= 0 ends the frame at once and a mark with dN < 0
       when the count reaches frame_len + \|dN\|, the earliest point at
       which no later mark can be nearer.
     - make pullin-ranges; loop_delay_tb's held early marks.
   * - T15
     - With the agreement rule and the first mark in the window taken, CD
       data with long-run pairs: false marks 26 and then 11 symbols before
       the syncs of two frames in a row gave two frames off the same way,
       the flag was cleared and W moved 1.8%, and lock was lost.
     - moderate
     - The nearest mark ends the frame, so those false marks lose to the
       syncs.
     - The CD case with long-run pairs in make pullin.
   * - T16
     - CD 4x, locked, a 10T run before one sync and 10T runs on both sides
       of the next: the long-run count restarted at each mark, so "10T 11T
       11T" made its mark at the first 11T, 11 symbols early, and missed the
       sync's own. Frames of -11, +11 and +10 followed, the last two agreed,
       the flag was cleared, W moved 1.2% and lock was lost with 43 bits
       wrong.
     - serious
     - Every end of a long run that completes sync_runs long runs in a row
       is a mark, so the sync's own mark is there and the nearest mark ends
       the frame.
     - pullin_cd4x_sides; loop_delay_tb's two-run syncs.
   * - T17
     - DVD 1x, W_init 6% low, a held level 200 bits after the first or
       second sync of an acquisition: the false mark opened an untrusted
       count, the frame to the next sync (dN near -126) moved W alone the
       wrong way, and the model never locked in 120,000 cycles.
     - serious
     - A frame after an untrusted mark that came before the window (the
       second mark after a restart included) never moves W alone. At -8%,
       where data 11T runs read long enough to make marks, one case of 48
       still failed until the mark lengths of T20.
     - held_acq_1x, held_acq_8x; loop_delay_tb's lone frames after an early
       mark.
   * - T18
     - Two held levels at two syncs in a row, each moving its sync the same
       way (DVD 8x, locked): frames of -4 and -10 agree, the flag is cleared
       and lock is lost, W moving by 4 symbols.
     - minor
     - None. Two frames off the same way are what a slipping loop gives,
       and the smaller error bounds the move of W. Listed as a limit.
     - Design specification, Frequency detector; README, Known limits.
   * - T19
     - DVD 1x on the 140 MHz grade, W_init 9.63 (10.0% low, the end of the
       stated range), data with 10T and 11T runs about one run in ten
       (every run length 0.72 times as likely as the one below it, the
       lengths past 10T given to 11T), a sharp read signal and 3 LSB of
       noise: an 11T data run read as 12 or 13 symbols, and 13 is a long
       run, so data runs made marks several times a frame. Every mark
       before the window after an untrusted mark opened a new count, so no
       frame ran from sync to sync. Two false marks a window apart ended
       frames whose errors were random, agreeing pairs of them moved W,
       and in 8 of 32 model streams the flag never rose in 400,000 cycles.
     - serious
     - Every mark has a length, and the count keeps the length of the mark
       that opened it. In the window a mark more than one symbol shorter is
       passed over, and after an untrusted mark a mark before the window
       opens the next count only if it is at least as long. The 14T sync
       reads 15 or 16 symbols there, so a count that a data run opened
       gives way to the next sync, and from then on the data runs' marks
       are passed over. All 32 streams lock, by edge 80,000, with no bit
       wrong after lock.
     - pullin_140_long in make pullin; loop_delay_tb's marks of several
       lengths and their fault copies.
   * - T20
     - The same streams at W_init 9.7% low, with AFE data held at -57 LSB
       for 102 cycles (19 channel bits) from bit 81 of the third frame,
       unflagged: 4 of 32 model streams never locked. At DVD 1x on the
       115 MHz grade, W_init 8% low, a held level after the first sync kept
       one model stream of 48 from locking (T17).
     - serious
     - The mark lengths of T19. A held level longer than the sync opens a
       count only after an untrusted mark, and the syncs after it are then
       passed over until the count runs past its window, where the next
       mark opens a new one. All 32 streams with the held level, and all
       48 at DVD 1x and 8% low, lock with no bit wrong after lock.
     - held_acq_140 in make pullin.
   * - T21
     - A mark up to two symbols shorter than the one that opened the count
       taken as a frame's end: at W 10% low a sync that reads 15 symbols
       lets the 13-symbol marks of 11T data runs into the window, and 3 of
       the 32 streams of T19 failed.
     - moderate
     - One symbol shorter is the most. With none, the 32 streams also lock,
       but at lock a sync read one symbol short by noise would be passed
       over and cost a frame.
     - Model trials of T19; loop_delay_tb's mark one shorter in the window.
   * - T22
     - A count that a data run opened, whose window holds the next sync:
       with the nearest mark taken, the sync or a data mark near frame_len
       ends a frame with a random error, which moves W alone while the
       flag is clear.
     - minor
     - A mark in the window that is at least two symbols longer than the
       one that opened the count opens the next count, untrusted and not
       early, and drops a waiting early mark. In the model trials of T19
       and T20, and with held levels in the window or just before it, the
       rule changed no outcome, so it rests on the case alone.
     - loop_delay_tb's longer mark in the window.
