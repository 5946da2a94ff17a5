=====================================================
R84: revision 3.0's third full build, with the trunk's middle drop
=====================================================

R84 is ``make signoff JOBS=8`` from a clean clone of 18d4ba4 with the lock beside it, an empty build folder and an empty home, 5,982 s.
It adds to R78's flow the clock estimate by net class (R81), the word-clock trunk's middle drop (R83) and the clock report's comparison of every trunk buffer's, tap's and tap pad's cell with the tree stage's.
It is not a release: sign-off gave SIGNOFF FAIL, on ``faults`` and ``record`` only.
The power record, risk report, layout picture and hand-off views below were made in the same clone after the run.

Verdict
-------

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        57 of 57 items passed
   PASS  goals        10 of 10 items passed
   ERROR faults       11 of 13 items passed
           error word_clk_tap_late: the command fails without the fault: clock report: FAIL
           error word_clk_far_tap_sized: the command fails without the fault: clock report: FAIL
   FAIL  record       10 of 16 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): core_power_mw
           fail cell_area_um2: 6.503e+05, recorded as 6.9317e+05 (within 1.39e+04)
           fail excepted_endpoints: 26805, recorded as 26771 (within 0.02)
           fail power_mw: 219.68, recorded as 241.15 (within 4.82)
           fail synth_cells: 37369, recorded as 38926 (within 779)
           fail wire_length_um: 1.9905e+06, recorded as 2.064e+06 (within 4.13e+04)
   SIGNOFF FAIL mookaite_chip (not signed off): 28 passed; failed: faults, record; open: routing, parasitics; not applicable: frozen, levels

* ``goals`` passes: every goal of revision 3.0 is met, slow setup in ``func`` at +0.231 ns among them.
* ``faults``: the two clock-report faults are not judged, because the clock report fails on the build itself (below).
* ``record``: ``runs/signoff.csv`` still holds R65's figures and has no ``core_power_mw``; it was not recorded from a failing build.

Every other check passed, with only the command's two faults open (``routing:top_layer`` and ``parasitics``).

The clock report
----------------

The routed word clock meets every budget, and the tree stage's own bar, but 5 of its 64 taps lie more than 0.05 ns from the tree-stage estimate, so the clock report fails (own checks, on the flow's extraction and on sign-off's, which agree):

.. code-block:: text

   word_clk slow: 4090 sinks (1497 behind clock gates), insertion 1.899 ns, skew 0.219 ns, derated spread 0.405 ns
   estimate: 4090 sinks (1497 behind clock gates), insertion 1.881 ns, skew 0.210 ns, derated spread 0.396 ns
   estimate: .../4_word_clock_taps.txt, tree stage PASS
   word_clk trunk and tap cells: 98 at the tree stage, 0 sized since
   word_clk taps: 64, largest difference from the estimate 0.117 ns, at most 0.05 ns allowed
   word_clk fast: 4090 sinks (1497 behind clock gates), insertion 0.837 ns, skew 0.134 ns, derated spread 0.214 ns

.. list-table:: Taps outside 0.05 ns of the estimate (routed minus estimated, slow corner)
   :header-rows: 1

   * - tap
     - mean
     - latest sink
   * - link 1's line-writer SRAM-port gate
     - +0.057 ns
     - +0.117 ns
   * - link 2's echo-canceller weight gate
     - +0.024 ns
     - +0.085 ns
   * - link 3's line-writer SRAM-port gate
     - +0.033 ns
     - +0.059 ns
   * - link 0's echo-canceller weight gate
     - -0.051 ns
     - -0.051 ns
   * - ``word_clk_tap_band1_east_1``
     - +0.051 ns
     - +0.042 ns

The mean of the 64 taps' differences is 0.000 ns (mean sinks) and +0.003 ns (latest sinks), so the factors by net class hold on average; the misses are single nets.
Net by net against the flow's extraction, the estimate's wire capacitance is low by 28 to 64% on a few long inner nets of the gates' trees, 90 to 190 fF of estimated wire each, driven by ``sg13g2_buf_8``: the SRAM-port gates' nets that cross an SRAM row from the corridor or the south strip to a band, and link 2's weight-gate nets in the corridor by the front end's corner.
On link 1's gate the latest sink comes 0.031 ns late through the four ``sg13g2_buf_2`` of its padding chain, whose abutting cells get no global-route wire, and 0.065 ns late through one such net (167 fF estimated, 245 fF routed) and the slew that it passes on (0.296 ns against 0.213 ns).
The same kind of net routed at 0.64 to 1.75 times its estimate in R75, so no factor on a net class removes the spread; the misses stay listed until the tree keeps those nets short or their drivers strong enough for the spread not to matter.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - R78
     - R84
     - goal
   * - core power (``power_mw - pad_power_mw - macro_power_mw``)
     - 48.38 mW
     - 48.30 mW
     - at most 52.0 mW
   * - ``power_mw``
     - 219.77 mW
     - 219.68 mW
     -
   * - setup ``func`` slow / typical / fast
     - +0.185 / +2.177 / +3.056 ns
     - +0.231 / +2.122 / +3.112 ns
     - at least +0.2 ns slow
   * - setup ``shift`` and ``capture`` slow / typical / fast
     - +3.164 / +3.784 / +4.151 ns
     - +3.189 / +3.799 / +4.159 ns
     -
   * - hold ``func``, ``shift`` and ``capture`` slow / typical / fast
     - +0.276 / +0.157 / +0.079 ns
     - +0.234 / +0.151 / +0.080 ns
     - at least +0.05 ns slow and fast
   * - word clock at the tree stage, insertion / skew / derated spread
     - 2.073 / 0.294 / 0.496 ns (R78's estimate); 2.106 / 0.347 ns by R81's
     - 1.881 / 0.210 / 0.396 ns
     - at most 2.3 / 0.3 ns
   * - word clock routed, slow, sign-off's extraction
     - 2.316 / 0.550 / 0.762 ns
     - 1.899 / 0.219 / 0.405 ns
     - at most 2.4 / 0.4 / 0.6 ns
   * - word clock routed, fast
     - 1.146 / 0.382 / 0.481 ns
     - 0.837 / 0.134 / 0.214 ns
     -
   * - taps within 0.05 ns of the estimate
     - 40 of 62, largest 0.318 ns
     - 59 of 64, largest 0.117 ns
     - all
   * - trunk, tap and tap-pad cells sized after the tree stage
     - not compared
     - 0 of 98
     - none
   * - bus lag slow / fast, register spread
     - 3.560-4.352 / 1.325-1.821 ns, 0.079 ns
     - 3.561-4.446 / 1.325-1.848 ns, 0.079 ns
     - -1.0 to 4.5 ns, 150 ps
   * - IR drop VDD / VSS
     - 1.180% / 1.117%
     - 1.179% / 1.116%
     - at most 3%
   * - logic cells / placed area
     - 29,621 / 651,920 um2
     - 29,621 / 650,297 um2
     - about 30,000
   * - DRC / LVS / antenna
     - clean / clean, 335,708 instances, 41,132 nets / clean
     - clean / clean, 336,021 instances, 41,011 nets / clean
     - clean
   * - clock-pin slew, typical
     - 114 ps
     - 138 ps
     - at most 150 ps
   * - largest load on a clock net
     - 8
     - 8
     - 8
   * - coverage lines / branches; default mutant draw
     - 99.4% / 98.6%; 29 of 30, 20 of 20
     - 99.4% / 98.6%; 29 of 30, 20 of 20
     - 90%; 26 of 30, 14 of 20

The worst setup path at the slow corner in ``func`` is now the output bus: ``out_valid`` against ``out_fwd_clk`` at +0.231 ns, then ``out_data[12]`` at +0.446 ns; the worst path inside the core is link 2's echo canceller, ``error_register`` to a tap weight, at +0.467 ns.
R78's worst path, link 3's line writer with 0.63 ns of clock skew on it, is gone with the lower band's late taps.

Power
-----

``runs/r84_power_record.txt`` (``make power-record POWER_RUN=R84``): the ``word_clk`` tree draws 10.51 mW (1,312 cells: 895 leaf buffers, 8.18 mW; 15 taps; 19 trunk buffers; 281 tap padding buffers and 7 delay cells), the ``out_clk`` tree 4.24 mW and all flops 25.81 mW, as in R78.
Against R78's tree (1,324 cells) the middle drop adds three trunk buffers, two taps and 13 leaf buffers and needs 26 fewer padding buffers; the tree draws 10.513 mW against 10.512 mW.

Other records of R84
--------------------

* ``runs/r84_risk_report_slow.txt`` and ``runs/r84_risk_report_fast.txt``: ``make risk-report`` on sign-off's extraction; no negative slack, bus outputs at the fast corner hold +0.087 ns (``out_data[7]``).
* ``runs/r84_routed.png``: ``make layout-picture`` of the sealed and filled GDS.
* ``runs/r84_handoff_manifest.txt``: ``make handoff``, 21 views, each read back (SDC for ``func``, ``shift`` and ``capture``).

The clock report's cell comparison after R84
--------------------------------------------

R84's build compared the 98 trunk buffers, taps and tap pads.
The comparison now takes every cell that the flow names for the word clock (``word_clk_*``, the padding of gates, SRAM clock pins and leaves included) and every clock gate (``scripts/clock_report.tcl``).
Run on R84's own databases with sign-off's extraction (R85): 416 cells at the tree stage, 0 sized since; the clock report's other lines are as above.
With the planted fault ``word_clk_far_tap_sized`` on a copy of R84's final database, the far tap by trunk depth, ``word_clk_tap_west_4``, goes from ``sg13g2_buf_16`` to ``sg13g2_buf_8``, and the report fails with ``word_clk_tap_west_4 sized after the clock-tree stage: sg13g2_buf_8, sg13g2_buf_16 in the estimate``.
