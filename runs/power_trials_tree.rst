Standard layout: clock tree sized for its load
==============================================

The standard layout's power must come down to 22.6 mW at 115 MHz and 26.8 mW at 140 MHz, from
26.64 and 31.59 mW in release 2.1. Its clock trees were built from buf_8 and buf_16 alone, and in
release 2.1 their 559 buffers drew 6.77 mW of the 26.64. A leaf of eight flops needs far less drive
than that, so we sized the leaves and the trunk for their loads and routed the result (trial tree_1).
One change against tree_1's slew misses was tried (trial tree_2) and undone. The compact and
two-macro layouts are untouched: their settings set neither of the two new tree settings, and
without them the tree step runs the command it was released with.

Every figure comes from the slow (slow_1p08V_125C) and typical (typ_1p20V_25C) Liberty views of the
flow platform, which the layout stages and sign-off read. Sign-off prices power at the slow corner,
so the energies below are the slow corner's.

Derivation
----------

**Leaf load.** A leaf drives at most eight sinks, the kit's fanout limit. A scan flop's clock pin is
2.75 fF at the slow corner, so eight of them are 22 fF. In release 2.1's routed leaves the wire was
12.8 fF at the median and 19.0 fF at the 90th percentile, and sign-off's slow-corner extraction
reads wires 12% heavier than the typical one, which makes about 21 fF. We size a leaf for 47 fF,
which leaves about 10% for routing. The heaviest leaf of release 2.1 carried 68 fF.

**Leaf candidates.** Each buffer at 47 fF with a 100 ps input slew:

=============  ===========  ===========  ==========  ==========  ============  =============
cell           input (fF)   slow delay   slow slew   typ slew    energy/edge   leakage (nW)
                            (ps)         (ps)        (ps)        (fJ, slow)
=============  ===========  ===========  ==========  ==========  ============  =============
sg13g2_buf_1   2.1          322          307         199         4.7           0.53
sg13g2_buf_2   2.5          240          161         105         8.1           0.88
sg13g2_buf_4   3.5          215          99          65          14.5          1.65
sg13g2_buf_8   8.0          162          59          40          28.6          3.37
sg13g2_buf_16  15.9         149          42          29          56.1          6.74
=============  ===========  ===========  ==========  ==========  ============  =============

The clock slew limit is 150 ps at the typical corner on every clock net. buf_1 misses it, and buf_2
is the smallest buffer that meets it, with 45 ps to spare, for 28% of a buf_8's energy per edge.
buf_2 reaches 150 ps typical at about 69 fF, so the heaviest clusters take a buf_4. A buf_2 leaf
adds about 80 ps of slow-corner delay over a buf_8, which the 2.7 ns insertion limit can take.

**Slew aim.** The tree builder aims at a slew at the slow corner. For a buf_2 or buf_4 leaf the
typical slew is about 0.65 of the slow one, so 150 ps typical is about 230 ps slow. We set the aim
to 0.2 ns (about 130 ps typical) and keep the rest for the routed wires. With the aim, buf_2 is
chosen up to about 59 fF and buf_4 above.

**Trunk.** A net that drives leaves now carries at most 8 x 2.5 fF of pins where it carried up to
8 x 16 fF, plus about 30 fF of wire (release 2.1's median trunk wire). At 50 fF a buf_4 gives
103 ps slow and 67 ps typical for 14.7 fJ per edge, against 28.9 fJ for a buf_8. Runs of 120 fF and
more need the buf_8 (a buf_4 there reaches 134 ps typical before the wire's own delay). The trunk
list is therefore buf_4 and buf_8, with the buf_16 kept as the root of each tree.

**Trunk depth.** adc_clk has 2,567 sinks, so about 340 leaves, and three branching levels of eight
reach them (8 x 8 x 8 = 512). Release 2.1's adc_clk paths were 11 to 12 cells deep, because the
builder adds stages to bring the branches behind the clock gates level with the rest: 42 of its 136
trunk buffers drove one or two loads. Slower trunk cells need fewer such stages, so the depth and
the insertion delay grow far less than the per-stage delay does.

**Ring macros' read time.** Between 0.06 and 0.19 ns of clock slew at A_CLK the ring macro's
clock-to-output grows by about 0.035 ns, which is 0.037 ns of read time with the 1.05 late derate.
Release 2.1's worst margin at 140 MHz was +0.095 ns, so the macros take any clock slew up to 0.2 ns
at the slow corner.

**Skew.** The builder keeps its limit of 0.15 ns, well inside the 0.6 ns limit in each domain.

Settings of the standard layout
-------------------------------

=========================  =============================  =============================
setting                    release 2.1                    trial tree_1 (committed)
=========================  =============================  =============================
leaf cells                 as the trunk                   sg13g2_buf_2, sg13g2_buf_4
trunk cells                sg13g2_buf_8, sg13g2_buf_16    sg13g2_buf_4, sg13g2_buf_8
root cell                  sg13g2_buf_16                  sg13g2_buf_16
slew aim (slow)            83.6 ps, the libraries' own    0.2 ns
distance between cells     400 um                         400 um
cluster size, skew limit   8, 0.15 ns                     8, 0.15 ns
=========================  =============================  =============================

The leaf cells and the slew aim reach the tree step as its options ``-sink_clustering_buffer`` and
``-max_slew``, which the step passes only where the outline's settings give them. Trial tree_2 was
tree_1 with 160 um between tree cells.

Trials
------

Each trial ran ``make place`` and ``make finish gds`` with four threads on the standard netlist
synthesized into its own folder, then sign-off's power check at both grades into a folder of its
own, the clock report, the hold-buffer report and the read time. Setup and hold slack come from the
flow's final reports, where adc_clk is at 7.142 ns. The clock-net slews were measured with OpenSTA
(in openroad) on the routed layout and the parasitics that the clock report extracted, at every pin
of every clock buffer's input and output nets.

**tree_1.** The buffers and the tree's power came down as expected, and insertion delay, skew, read
time, setup and hold all pass. Slew misses on two nets at the typical corner:

.. code-block:: text

    clkbuf_0__00335_ (dec_clk root, buf_16)  input pin  184.8 ps typ  275.9 ps slow
    clkbuf_5_7_0__00336_ (adc_clk, buf_8)    far pins   152.4 ps typ  197.5 ps slow

The first is the wire from dec_clk's clock mux (an sg13g2_mux2_2) to the root buffer. The builder
placed the root at the first branch point, 274 um from the mux, so the mux drives 65 fF of wire and
17 fF of pin. A mux2_2 keeps 150 ps typical only up to about 68 fF. In release 2.1 the root stood
beside the mux. The second is a trunk net of 152 fF of wire spanning 817 um. The builder met its
aim there (197.5 ps slow), but on a long wire the typical slew is 0.77 of the slow one, not 0.65,
because the wire's own delay does not shrink with the corner.

**tree_2.** Both misses are long wires, so tree_2 bounded the distance between tree cells to
160 um, at which the mux's wire and the root pin stay near 55 fF. Every clock net then met the slew
limit (103.9 ps worst, typical), but the builder repeated every long run and the paths doubled in
depth (adc_clk 19 to 20, dec_clk 21 to 22). Insertion delay failed on both clocks, and the tree took
185 more buffers and 0.62 mW more than tree_1:

.. code-block:: text

    FAIL  adc_clk slow insertion delay 2.775 ns (mean 2.634), at most 2.7
    FAIL  dec_clk slow insertion delay 2.965 ns (mean 2.894), at most 2.7

tree_2 was undone, and the committed settings are tree_1's. The layout in the build folder was
rebuilt from them after tree_2 and gave the same tree.

Results
-------

=========================================  ================  ================  ================
figure                                     release 2.1       tree_1            tree_2
=========================================  ================  ================  ================
power at 115 MHz (goal 22.6 mW)            26.64 mW          23.30 mW          23.95 mW
power at 140 MHz (goal 26.8 mW)            31.59 mW          27.62 mW          28.35 mW
clock class, 115 MHz                       6.75 mW           3.68 mW           4.28 mW
tree buffers                               559               567               752
tree buffers' power, 115 / 140 MHz         6.77 / 8.06 mW    3.67 / 4.38 mW    4.29 / 5.07 mW
adc_clk insertion, slow (latest)           1.824 ns          1.834 ns          2.775 ns (fail)
dec_clk insertion, slow (latest)           1.580 ns          1.462 ns          2.965 ns (fail)
skew adc / dec / ring, slow                0.191 / 0.067 /   0.216 / 0.133 /   0.236 / 0.116 /
                                           0.026 ns          0.038 ns          0.051 ns
skew adc / dec / ring, typical             0.144 / 0.039 /   0.145 / 0.082 /   0.162 / 0.087 /
                                           0.020 ns          0.024 ns          0.034 ns
worst clock-net slew, typical              142.9 ps          184.8 ps (fail)   103.9 ps
worst slew at a clock pin, typical         44.0 ps           102.7 ps          103.9 ps
read-time margin at 140 MHz (worst)        +0.095 ns         +0.076 ns         +0.075 ns
read-time margin at 115 MHz (worst)        +1.648 ns         +1.629 ns         +1.628 ns
setup slack, adc_clk at 7.142 ns, slow     +0.498 ns         +0.377 ns         +0.428 ns
hold slack, worst, fast                    +0.105 ns         +0.092 ns         +0.099 ns
hold buffers (share of cell area)          377 (0.78%)       456 (0.97%)       763 (1.48%)
=========================================  ================  ================  ================

The tree buffers by type, with their power from sign-off's instance table (internal and switching
power of each buffer's own output net):

===============  ===========  ===============  =====================  =====================
cell             release 2.1  tree_1           tree_1, 115 MHz        tree_1, 140 MHz
===============  ===========  ===============  =====================  =====================
sg13g2_buf_2     0            359              2.04 mW                2.46 mW
sg13g2_buf_4     0            101              0.41 mW                0.47 mW
sg13g2_buf_8     361          93               1.11 mW                1.33 mW
sg13g2_buf_16    198          14               0.11 mW                0.12 mW
total            559          567              3.67 mW                4.38 mW
===============  ===========  ===============  =====================  =====================

In release 2.1 the buf_8 drew 3.76 mW and the buf_16 3.01 mW at 115 MHz. The buffers' internal power
fell from 3.95 to 1.30 mW. Most of what the tree still draws is the switching of its nets (2.37 of
3.67 mW), chiefly the leaf nets, whose flop pins and wires are the same as before. Sequential power
also fell, from 12.65 to 12.42 mW, which we have not traced.

Report lines of tree_1:

.. code-block:: text

    [INFO CTS-0901]  Latency 1618.0 - 1764.3 ps, skew 146.3 ps, largest slew at a register 183.6 ps, wire 67577 um
    PASS  adc_clk slow insertion delay 1.834 ns (mean 1.698), at most 2.7
    PASS  dec_clk slow insertion delay 1.462 ns (mean 1.388), at most 2.7
    PASS  power        6 of 6 items passed, 72 s
    figures: power_mw=23.304
    read time butterwort_tr_140: PASS, 4 ring macros, worst margin +0.076 ns at u_ring.u_bank2.u_sram against 7.142 ns
    PASS  hold buffers 0.97% of the standard-cell area with the spare cells (456 cells, 4394.5 um2), limit below 8%

What came after
---------------

Trial tree_1's two slew misses were taken up in the trials of the tree with the clock gates (run
record Power trials of the standard layout): buf_16 went back into the trunk list and the slew aim
down to 0.18 ns, which cleared both (0.105 ns worst at the typical corner on the gated layout), and
the roots became buf_8. The clock report now judges every clock net's slew at the typical corner, and
the read-time check expands the configurations' variables. The compact and two-macro layouts' digests
are checked in run release_2_2.
