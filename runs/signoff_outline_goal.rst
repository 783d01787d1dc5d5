Sign-off with the die-area goal
===============================

``make signoff SIGNOFF_FLAGS=--record`` on commit 53a09d4, from an empty
build folder. The locked limits now carry the frozen outline as a goal
(die area at most 1,993,750 um2), and nothing else changed since
signoff_first_pass. The run took 37 minutes on this machine (DRC 30 of
them, in parallel with the rest).

.. code-block:: text

    PASS  goals        3 of 3 items passed
            die_area_um2  1.9937e+06 (at most 1.9938e+06)
            bench_channel_mbps  209.3 (at least 209)
            bench_bit_errors  0 (at most 0)
    PASS  slack        39 of 39 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS butterwort_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout is the same as in signoff_first_pass, bit for bit, and so are
the 15 recorded figures, so runs/signoff.csv did not change. Worst slack is
+1.037 ns setup (slow corner) and +0.033 ns hold (fast corner).

This run decided one thing: the hold margin left at the fast corner is too
thin to hand over as it is. The analysis below led to the hold ECO stage,
whose run is closure_hold_eco.


Where the hold margin went
--------------------------

Path reports of this layout (``scripts/path_classes.sh``, OpenSTA with the
sign-off run's parasitics and the cell views that sign-off reads) give the
same worst hold as sign-off, +0.033 ns. The ten worst hold endpoints of the
functional mode at the fast corner are all SRAM input pins:

=====================================================  =======  =====  ==========
class (start to end)                                   paths    worst  depth
=====================================================  =======  =====  ==========
FIFO write pointer to FIFO bank 1 A_ADDR                3       0.033  2 to 3
sample-ring write data to ring banks A_DIN              4       0.062  2 to 4
equalizer output to ring banks A_DIN                    2       0.077  3 to 4
ring write pointer to ring bank 1 A_ADDR                1       0.074  5
FIFO read pointer to FIFO banks B_ADDR (dec_clk)        4       0.090  2
=====================================================  =======  =====  ==========

No flop endpoint is below +0.12 ns. The flow's hold repair had left these
pins at +0.10 to +0.11 ns by its own reckoning, so the question is why
sign-off reads 0.07 ns less. We timed the worst one
(``u_fifo.u_write.wr_ptr[3]`` to ``u_fifo.u_bank1.u_sram/A_ADDR[3]``) in
four ways (``scripts/hold_compare.py``):

==================================================  ======  =====  ======  =========  ========
timing                                              slack   data   skew    SRAM hold  pin slew
==================================================  ======  =====  ======  =========  ========
router at hold repair, placement estimate           +0.11   0.49   +0.12   0.24       0.07
OpenSTA, same placement, placement estimate         -0.028  0.40   +0.12   0.29       0.07
OpenSTA, routed, sign-off parasitics (as sign-off)  +0.033  0.46   +0.08   0.32       0.04
==================================================  ======  =====  ======  =========  ========

All figures are in ns. The wires are not the cause: the routed data path
has 0.027 ns of wire, and the path is not detoured (the two load buffers
stand 390 um apart, as placed). Two things are:

* The router's timer at the placement stage was about 0.14 ns more hopeful
  than OpenSTA on the same placement. It put 0.16 pF on the buffer that
  drives the SRAM pin (0.22 ns, against 0.11 ns in OpenSTA) and asked for
  0.24 ns of SRAM hold, where OpenSTA asks for 0.29 ns. The repair stopped
  at its 0.1 ns margin in its own terms.
* The SRAM's hold requirement rises as the input edge gets faster (0.03 to
  0.34 ns across its slew table at the fast corner). The hold cell added at
  the global-route repair sharpened the edge at the pin, and the
  requirement went up to 0.32 ns.

The clock tree moved the other way: after routing the SRAM's clock arrives
0.05 ns less late against the pointer's, which is why the slack ended
positive at all. The kit characterizes the SRAMs fast at -55 C, and the
specification's fast corner is -40 C, so the real requirement at -40 C is
somewhat higher than 0.32 ns. Scaling the SRAM's own change between -55 C
and 25 C by temperature alone would put up to 0.03 ns on top.

In shift mode the worst hold was also +0.033 ns, on the FIFO's Gray
pointers into the read side's synchronizers (scan_clk through the adc tree
into the dec tree, 0.17 ns later). The implementation constraints excluded
those paths from hold for every clock, scan_clk included, so no repair had
ever seen them.

Decision: a scripted hold ECO on the routed database is warranted. The
SRAM pins lose margin in a way that only timing of the extracted wires with
sign-off's views can see, and the fast SRAM view is colder than the
specification's corner. The stage times the routed layout with the cell
views and extraction that sign-off uses and repairs hold to 0.1 ns at both
corners. The hold exceptions of the crossings now name the functional
clocks, so that scan_clk's paths through the synchronizers keep their hold
check in the implementation constraints.
