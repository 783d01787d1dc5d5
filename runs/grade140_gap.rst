140 MHz speed grade: the gap on the release layout
===================================================

Before any change for the 140 MHz grade, we timed the release 1.0 layout (run release_1_0, commit
f0d1dd6, routed DEF unchanged) with adc_clk at 7.142 ns. Timing used sign-off's cell views and the
parasitics that sign-off extracted in that run, at the slow corner, with the functional constraints
of the grade (``constraints/func_140.sdc``, the functional constraints with only adc_clk's period
changed). No new layout was made. The command was ``scripts/path_report.tcl`` with
``PATHS_MODE=func_140 PATHS_SLACK_MAX=0.3``, then ``scripts/path_classes.py``.

At 7.142 ns the worst adc_clk path has -0.524 ns, close to the +1.029 ns of release 1.0 less the
1.553 ns taken off the period. 309 adc_clk endpoints lie below +0.3 ns, 231 of them below zero (total -51.2 ns).
dec_clk and ring_clk have none, since their periods do not change. Hold does not depend on the
period, so the fast-corner figures of release 1.0 stand for this layout.

Path classes
------------

Every adc_clk endpoint below +0.3 ns, grouped by where its worst path starts and ends. Cell, wire
and skew are those of the class's worst path; skew is the capture clock's arrival less the
launch clock's.

.. list-table::
   :header-rows: 1

   * - class (start, end)
     - endpoints
     - worst ns
     - depth
     - cell / wire / skew ns
     - what limits it
   * - phase estimator, serial datapath (product to phase)
     - 23
     - -0.524
     - 35-41
     - 7.015 / 0.017 / -0.163
     - a 37-bit add, its sign and the select in one cycle, mapped for 8.695 ns
   * - interpolator pair tags to loop filter (step, W)
     - 17
     - -0.497
     - 34-36
     - 6.943 / 0.034 / -0.172
     - the NCO's period select by the pair's tags feeds the filter's three-operand sum
   * - interpolator pair tags to NCO position
     - 23
     - -0.474
     - 35-40
     - 6.900 / 0.032 / -0.174
     - the same period select ahead of the NCO's sums and sign picks
   * - TED tags to loop filter
     - 32
     - -0.447
     - 31-36
     - 6.906 / 0.029 / -0.169
     - the gain select by the acquisition tag ahead of the error shifts
   * - TED to asymmetry compensator (offset register)
     - 11
     - -0.393
     - 35-36
     - 6.789 / 0.081 / -0.136
     - window test, polarity count and offset step of both symbols in one cycle
   * - TED to asymmetry compensator (polarity)
     - 10
     - -0.329
     - 33-35
     - 6.668 / 0.080 / -0.180
     - as above
   * - ring bank data out to read capture (four banks)
     - 128
     - -0.231
     - 0
     - 6.739 / 0.000 / -0.124
     - the bank's own read time, 6.4 to 6.6 ns before OCV; no logic on the path
   * - equalizer coefficient registers to products
     - 38
     - -0.213
     - 26-31
     - 6.544 / 0.027 / -0.287
     - an 8 x 8 multiply and add, mapped for 8.695 ns
   * - ring write pointer to bank enables (four banks)
     - 4
     - -0.196
     - 35-36
     - 6.500 / 0.036 / -0.187
     - read address chosen by the replay controller ahead of the bank decode
   * - read pair select to Farrow filter
     - 3
     - +0.069
     - 25-26
     - 6.371 / 0.031 / -0.160
     - the one-hot pair select drives 128 gates ahead of the coefficient sums
   * - ring registers and pointer to replay controller and queue
     - 19
     - +0.142
     - 26-38
     - 6.267 / 0.028 / -0.234
     - rp = last + 1 ahead of the defect compares and the queue's pop
   * - Farrow filter internal
     - 1
     - +0.240
     - 27
     - 6.237 / 0.015 / -0.175
     - coefficient sums

Every class is logic depth. Wire is under 0.1 ns on every worst path, and the trees take 0.12 to
0.29 ns from each worst path, which is within the 0.19 ns skew of release 1.0 plus OCV.

Decisions
---------

The ring read cannot be met in one cycle at this period: 7.142 - 0.25 - 6.56 x 1.05 - 0.15 leaves
-0.15 ns before any wire or skew. Useful skew was considered and rejected. An earlier bank clock
would take the time from the banks' own address and enable inputs, which had only +0.54 and -0.20
ns. A later capture clock would take it from the read bus into the Farrow filter (+0.07 ns). Reads
come at odd edges only, and a bank holds its output until its next read, so the read is given two
cycles instead. The word is taken at the next odd edge into a bus register, which also removes the
pair-select class. This is a change of the read pipeline. It adds one cycle between the ring and the
loop, not inside the loop.

Every other class was mapped for 8.695 ns. Synthesis and layout now close the one layout at 7.142
ns, and every stage reads the cell views that sign-off reads. The read pointer rp is kept in a
register beside the last word read, which takes an 11-bit increment off the replay controller's
compares. The loop classes and the phase estimator were left to the tighter mapping first, and were
to be restructured only if placement still showed them short.
