======================================================
R89: main's flow signed off with the slow power corner
======================================================

The specification's limits now set sign-off's power corner to the slow corner (1.08 V, 125 C), where the requirements put every target, the static drop included.
R89 is ``make signoff`` of b2d50ef, main's flow of R84 with R86's long-net sizing and the new limits, from a clean clone with the lock beside it, an empty build folder and an empty home, 8 threads, 5,484 s.
Its RTL is revision 3.0's before the functional repairs, so its layout is not a release; it serves to read the drop and the power at the slow corner and to restate the core-power goal there.

Verdict
=======

``SIGNOFF FAIL``, 28 passed, failed ``faults`` and ``record``, open ``routing`` and ``parasitics`` (the two rows of the command's own faults).

- ``faults``: the clock report fails on the build, so ``word_clk_tap_late`` and ``word_clk_far_tap_sized`` have no passing baseline ("the command fails without the fault: clock report: FAIL").
- ``record``: ``runs/signoff.csv`` holds R65's figures, measured at the typical power corner.

Drop and power at the slow corner
=================================

.. list-table::
   :header-rows: 1

   * - figure
     - R89, slow corner
     - R84, typical corner
   * - drop on ``VDD`` (sign-off)
     - 1.334% (14.40 mV)
     - 1.179%
   * - rise on ``VSS`` (sign-off)
     - 1.263% (13.64 mV)
     - 1.116%
   * - at the front end's straps, ``VDD`` / ``VSS``
     - 1.480% / 1.457%
     - not recorded
   * - ``power_mw``
     - 187.07 mW
     - 219.68 mW
   * - core power, ``power_mw - pad_power_mw - macro_power_mw``
     - 39.75 mW
     - 48.30 mW
   * - leakage (``leakage_power_mw``)
     - 21.65 mW
     - not recorded

The drop analysis reads a total of 85.7 mW at 1.08 V ("Supply voltage : 1.08e+00 V", "Percentage drop : 1.33 %").
The front-end check reads the same analysis and its supply voltage ("ir front end: PASS (at most 3 % of 1.080 V)").
Switching power falls with the square of the supply, while leakage at 125 C rises, so core power is 17.7% lower than at the typical corner.

The project's core-power goal, which no requirement sets, was 52.0 mW at the typical corner.
It is restated at the slow corner as 52.0 x 39.75 / 48.30 = 42.8 mW, the ratio of R89's slow-corner figure to R84's typical-corner figure; the two builds share RTL and flow but for R86's 11 long-net clock buffers.

Timing and clock
================

Setup func slow / typ / fast +0.238 / +2.127 / +3.112 ns; hold func +0.230 / +0.148 / +0.081 ns, shift and capture within 1 ps of func.
The word clock at the tree stage is 1.882 / 0.261 ns, derated 0.444 ns (PASS); routed on sign-off's extraction 1.919 / 0.279 / 0.465 ns, with no tree cell sized since the tree stage (386 cells).
Three taps lie more than 0.05 ns from the estimate: link 0's echo-canceller weight gate (-0.053 ns), link 2's (+0.052 ns at its latest sink) and ``word_clk_tap_band0_east_1`` (+0.051 ns mean, +0.070 ns latest), as R86 found on the same placement.
Bus lag 3.561 to 4.439 ns slow, 1.326 to 1.846 ns fast, bus registers within 0.075 ns.

Pending rows tried
==================

A copy of ``signoff/pending`` with rows for the two planted faults of the clock report, run with ``--only faults`` on R89's build, turned the check from an error into ``OPEN`` ("OPEN faults 11 of 13 items passed"), so a miss of the clock report can stand in the pending list with its figure.
