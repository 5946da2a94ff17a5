==================================================
R86: long inner clock nets driven by sg13g2_buf_16
==================================================

R84, the full build of the middle drop (18d4ba4; not a release), met every routed word-clock budget at the slow corner, but its clock report failed on five of the 64 taps, which lay more than 0.05 ns from the tree-stage estimate.
Most of that error sat on a few long inner nets of the clock gates' trees, with 90 to 190 fF of estimated wire behind sg13g2_buf_8.
Their routed wire capacitance was 1.28 to 1.64 times the estimate in R84 and 0.64 to 1.75 times on the same kind of nets in R75, while nets under 80 fF scattered far less.
The mean of the per-tap differences was 0.000 ns, so no class factor removes the error.

R86 makes the delay of those nets depend less on their wire.
After the first clock estimate of the balancing step, and before the move-up and the tap padding, every inner buffer of the tree builder whose net carries more than ``CLOCK_LONG_NET_CAP`` (80 fF) of estimated wire at the slow corner becomes ``CLOCK_LONG_NET_BUFFER`` (sg13g2_buf_16), and the tree is estimated again (``flow/clock_balance.tcl``, 7166313).
Trunk buffers, taps, padding cells and clock gates keep their cells.
The final legalization of the tree stage places the wider cells.

Run
===

R86 is ``make do-cts`` on R84's placed database (``3_place.odb`` of the release build), 8 threads, 1,340 s, in a work folder of its own, followed by ``do-5_1_grt do-5_2_route`` in the same folder, 8 threads, 831 s.
The tree mode of the clock report read its ``4_cts.odb``.
The routed report read ``5_2_route.odb`` with the flow's own extraction and the estimate written by the tree mode.
R84's figures come from its final database, after the route-stage repairs, and R86 has neither those repairs nor fill, so its hold slack is not comparable.

Eleven buffers were sized, all from sg13g2_buf_8, the same nets that the R84 comparison had found over 80 fF.

.. list-table:: Buffers sized at the tree stage
   :header-rows: 1

   * - net
     - estimated wire (fF)
   * - ``clknet_2_1_0_u_core.u_link3.u_line_writer.ram_clk``
     - 188.1
   * - ``clknet_2_0_0_u_core.u_link1.u_line_writer.ram_clk``
     - 164.1
   * - ``clknet_2_3_0_word_clk_tap_band0_east_1_out``
     - 152.3
   * - ``clknet_2_2_0_u_core.u_link1.u_line_writer.ram_clk``
     - 130.3
   * - ``clknet_0_u_core.u_link3.u_line_writer.ram_clk``
     - 119.0
   * - ``clknet_2_3_0_u_core.u_link3.u_line_writer.ram_clk``
     - 112.7
   * - ``clknet_0_u_core.u_link3.u_line_writer.frame_end_clk``
     - 109.5
   * - ``clknet_3_6_0_u_core.u_link2.u_echo_canceller.u_weight_gate.gated_clk``
     - 102.5
   * - ``clknet_0_u_core.u_link2.u_echo_canceller.u_weight_gate.gated_clk``
     - 100.1
   * - ``clknet_3_4_0_u_core.u_link2.u_echo_canceller.u_weight_gate.gated_clk``
     - 96.3
   * - ``clknet_5_16_0_u_core.u_link2.u_echo_canceller.u_weight_gate.gated_clk``
     - 94.9

Results
=======

.. list-table:: Word clock at the slow corner
   :header-rows: 1

   * - figure
     - R84
     - R86
     - bar
   * - tree stage insertion
     - 1.881 ns
     - 1.882 ns
     - at most 2.3 ns
   * - tree stage skew
     - 0.210 ns
     - 0.261 ns
     - at most 0.3 ns
   * - tree stage spread with the 5% derates
     - 0.396 ns
     - 0.444 ns
     - reported
   * - trunk and tap cells
     - 98
     - 99
     - none sized after the tree stage
   * - routed insertion
     - 1.899 ns
     - 1.920 ns
     - at most 2.4 ns
   * - routed skew
     - 0.219 ns
     - 0.279 ns
     - at most 0.4 ns
   * - routed spread with the 5% derates
     - 0.405 ns
     - 0.464 ns
     - at most 0.6 ns
   * - largest tap difference from the estimate
     - 0.117 ns
     - 0.082 ns
     - at most 0.05 ns
   * - taps over 0.05 ns
     - 5
     - 2
     - none
   * - clock report, slow corner
     - FAIL
     - FAIL
     -

.. list-table:: Taps more than 0.05 ns from the estimate, routed minus estimated
   :header-rows: 1

   * - tap
     - R84 mean / latest (ns)
     - R86 mean / latest (ns)
   * - link 1's line-writer SRAM-port gate
     - +0.057 / +0.117
     - +0.041 / +0.048
   * - link 2's echo-canceller weight gate
     - +0.024 / +0.085
     - +0.019 / +0.048
   * - link 3's line-writer SRAM-port gate
     - +0.033 / +0.059
     - +0.035 / +0.037
   * - link 0's echo-canceller weight gate
     - -0.051 / -0.051
     - -0.053 / -0.052
   * - ``word_clk_tap_band1_east_1``
     - +0.051 / +0.042
     - +0.034 / +0.038
   * - ``word_clk_tap_band0_east_1``
     - within 0.05 ns
     - +0.063 / +0.082

At the fast corner R86 reads 0.845 / 0.128 ns, derated 0.210 ns, and passes (R84: 0.837 / 0.134 ns, 0.214 ns).
The mean of the 64 per-tap differences at the slow corner is +0.003 ns (mean sinks) and +0.005 ns (latest sinks).

The sizing removed the error of the three gates whose trees held the long nets, but the report still fails on two taps whose error lies elsewhere.
Link 0's weight gate is already 0.027 ns early at the input of its padding chain, from the routed east trunk (``word_clk_trunk_east_2_out`` to ``word_clk_trunk_east_3_out``, whose routed wire is 9 to 19% under the estimate), and its tree adds about 0.02 ns more on nets under 55 fF.
``word_clk_tap_band0_east_1`` hangs one trunk node up, on ``word_clk_trunk_middle_3``, and arrives 0.033 ns late at its padding chain, from the middle drop's last two nets (routed 7 and 10% over the estimate).
Below the tap, its sized net adds 0.002 to 0.025 ns, the most at the two leaf buffers split off beside it.
``clknet_2_2_0_word_clk_tap_band0_east_1_out``, 33 fF estimated and 50 fF routed behind sg13g2_buf_8, adds 0.024 ns and its leaf nets about 0.01 ns more, which puts the tap's latest sinks at +0.082 ns.
A lower threshold would reach that net but neither trunk error.
The sizing also widened the word clock's skew and derated spread by 0.05 to 0.06 ns, both at the tree stage and after routing.
