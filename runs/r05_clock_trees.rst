=========================
R05: clock trees
=========================

The placed database of a clean build (``make place``, 9 min 55 s, slow-corner setup slack +0.898 ns with ideal clocks) was taken through the clock-tree stage six times, restarting from ``3_place.odb`` with ``make do-cts`` each time.
The last run is the one that the route in R06 starts from.

Crash of the stock tree
=======================

The stock tree builder reported the net from the front end's ``word_clk`` pin as no clock net, and then stopped with signal 11 in ``dbBTerm::getBBox`` while balancing SRAM against register latencies:

.. code-block:: text

   [INFO CTS-0122] Clock net "u_core.u_word_clock_mux.clk_functional" is skipped for CTS because it is not connected to any output instance pin or input block terminal.

The builder finds no driver for a net whose source is a macro's output pin, and the crash came in the balancing of the tree behind it.
The word-clock trunk now drives every tap net from a buffer of its own, so no tree that the builder makes starts behind the front end's pin.
With that, ``-no_insertion_delay`` was taken out of ``CTS_ARGS`` and the builder ran through with its SRAM balancing in all six runs.

Trunks
======

``flow/word_clock_trunk.tcl`` finds the clock mux behind the front end's pin and places a root buffer at it.
The east branch runs along the median height of the east arm's sinks, and the west branch along the corridor under the notch's band and down the median of the west strip's sinks, with a corner at each SRAM band, from which a band branch runs east.
Trunk buffers (``sg13g2_buf_16``) stand at most 700 um apart on these lines, and their nets get a rule of double width and spacing on Metal4 and Metal5.
Each register goes to its nearest trunk buffer, which feeds an ``sg13g2_buf_8`` tap at the centre of its registers, and the tree builder makes the leaves below each tap (``-clk_nets``).
The four clock gates and the eight SRAM write clocks hang on their trunk buffer directly.
``flow/clock_balance.tcl`` then pads every tap, gate and SRAM to the latest tap's mean arrival with ``sg13g2_dlygate4sd3_1`` and ``sg13g2_buf_2`` in three passes.

The ``out_clk`` tree in ``flow/output_clock_tree.tcl`` takes the forwarded clock from its root buffer along the east band to the ``out_fwd_clk`` pad.
At that corner, three ``sg13g2_dlygate4sd3_1`` set the bus registers' offset, and a branch runs along each bus edge with a tap every 300 um, balanced apart from the rest of ``out_clk``.
The offset was read from both corners' pad tables at 5 pF (slow rise 3.40 ns and fall 3.25 ns, fast rise 1.44 ns and fall 1.13 ns), so that the data's fall at the fast corner, 0.31 ns ahead of the clock's rise, still leaves the lag above 1.0 ns.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - change
     - word_clk insertion, skew (ns, slow, flow's estimate)
     - finding
   * - 1 to 2
     - trunk at a 250 um pitch, padding with one measurement per cell
     - 3.19, 2.30 before padding
     - 16 trunk stages to the lower band, padding with ``estimate_parasitics`` after each cell too slow, stopped
   * - 3
     - 450 um pitch, clock gates on the trunk
     - 2.83, 0.47
     - taps with an SRAM spread by 0.4 ns inside the tap
   * - 4
     - 700 um pitch, SRAMs on the trunk, bus branches
     - 3.17, 0.27
     - pad delays underestimated, so the target rose after the first pass
   * - 5
     - fixed target
     - 2.95, 0.63
     - pads for the SRAMs placed at the macros' origin, which loaded the band trunks
   * - 6
     - pads at the clock pin, deficits taken once a pass
     - 2.47, 0.25
     - kept

The flow's estimate takes the clock nets on Metal4, as the trunk is routed.
The project's own ``scripts/clock_report.tcl`` measured the run 6 database one corner at a time, with the platform's wire estimate and no derate:

.. code-block:: text

   word_clk slow: 4073 sinks, insertion 2.567 ns, skew 0.377 ns, derated spread 0.630 ns
   word_clk fast: 4073 sinks, insertion 1.399 ns, skew 0.397 ns, derated spread 0.524 ns
   out_data slow: 33 bus registers clocked within 0.093 ns, 4.801 ns after out_clk; out_fwd_clk pin 4.985 ns; lag 3.474 to 3.881 ns
   out_data fast: 33 bus registers clocked within 0.142 ns, 2.219 ns after out_clk; out_fwd_clk pin 2.261 ns; lag 1.277 to 1.768 ns

.. list-table::
   :header-rows: 1

   * - figure
     - stock tree (R04)
     - run 6
     - budget or window
   * - word_clk insertion, slow
     - 3.80 ns
     - 2.57 ns
     - 2.4 ns (limit 2.7)
   * - word_clk skew, slow
     - not measured
     - 0.38 ns
     - 0.4 ns (limit 0.6)
   * - bus registers' spread
     - not built
     - 0.09 ns slow, 0.14 ns fast
     - 0.15 ns
   * - bus lag behind ``out_fwd_clk``
     - not built
     - 3.47 to 3.88 ns slow, 1.28 to 1.77 ns fast
     - 1.0 to 5.5 ns

Repair after the tree read a setup miss of 2.11 ns and a hold miss of 2.93 ns on the bus outputs, which the single-corner figures above do not show.
With both corners in one session, the forwarded clock's latency mixes them, so these are not real, and repair could not close them (RSZ-0062, RSZ-0064).
Its 308 hold buffers include some on the bus paths, whose lag above counts them.

Not checked here: extracted parasitics, which R06 gives.
