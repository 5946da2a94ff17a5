================================================
R93: R90's word-clock taps traced stage by stage
================================================

The clock report of R90 failed on three taps that lay 0.051 to 0.068 ns late against the tree stage's estimate at their latest sinks.
R93 follows the clock path of each of these taps' latest sinks, and of link 0's weight gate for comparison, from the root through every cell, once on R90's ``4_cts.odb`` with the tree stage's estimate (``flow/clock_estimate.tcl``) and once on its ``6_final.odb`` with sign-off's slow-corner SPEF, at the slow corner without derating.
The tracing script was a one-off and is not kept; each session read 2 threads.

.. code-block:: text

   tap link 2 weight gate, latest sink: tree 1.774 ns, routed 1.842 ns (+0.068)
     trunk root, west_1, west_2, two pads, gate, three inner buffers   stage differences -0.004 to +0.009 ns
     last leaf (tree: another leaf; routed: clkbuf_5_19_0_..._gated_clk)  +0.199 against +0.242 ns (+0.043)
   tap link 3 gearbox data gate, latest sink: tree 1.791 ns, routed 1.846 ns (+0.055)
     middle_1 to middle_3                                            -0.006 to +0.007 ns
     band0_west_1, pad, gate, two inner buffers                       +0.011, +0.003, +0.009, +0.010, +0.011 ns
   tap link 3 commit gate, latest sink: tree 1.760 ns, routed 1.811 ns (+0.051)
     middle_1 to middle_3                                            -0.006 to +0.007 ns
     pad, gate, two inner buffers                                    +0.013, +0.014, +0.010, +0.004 ns
   tap link 0 weight gate (within 0.05 ns): tree 1.797 ns, routed 1.776 ns (-0.020)
     east arm, pads, gate, inner buffers                              -0.008 to +0.004 ns

Two causes show.
On link 2's weight gate the routed latest sink sits on a different leaf from the estimate's, a leaf net whose routed delay is 0.043 ns above its estimate, while every stage above it is within 0.009 ns.
That gate's tree had leaves split because their registers lay up to 457 um apart (FLW-0968 in R90's tree stage), so its leaf nets are long and the estimate misreads them one by one, as R84 found for inner nets.
On both of link 3's taps no single net carries the error: every stage below the middle drop's band node in the lower band, ``band0_west_1`` and the cells that hang on it, routes 0.003 to 0.014 ns slower than estimated, 5 to 7% of each stage's delay, while the trunk above it matches within 0.007 ns.
The lower band lies between two SRAM rows; why its clock nets route slower than their estimate there was not traced further, and a factor for that region would fit R90 alone, so none was tried.

No change follows from R93 in release 3.0; the three taps stay in ``signoff/pending``.
