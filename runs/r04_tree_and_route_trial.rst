==================================
R04: clock tree and global route trial
==================================

To judge the placement, the same database was taken through the stock clock tree and global route, as a trial ahead of the designed word-clock trunk.

The stock tree builder crashed (signal 11 in ``dbBTerm::getBBox``) while balancing SRAM against register latencies on ``word_clk``, whose root is the front end's pin.
With ``-no_insertion_delay`` in ``CTS_ARGS`` it finished in 1:39 with a worst setup slack of +0.47 ns.
Hold was not fully repaired after the tree (RSZ-0064).

Global route took 7:10 with no overflow at 11.6% usage, and a worst setup slack of -0.03 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - worst setup slack (slow)
     - overflow
   * - detailed placement
     - +0.900 ns
     - not routed
   * - clock tree
     - +0.47 ns
     - not routed
   * - global route
     - -0.03 ns
     - 0

The ``-no_insertion_delay`` setting skips the latency balancing that the word-clock budget needs, so it is a workaround for the crash and not the designed tree.
Not checked in this trial: insertion delay and skew, hold after repair, and detailed routing.
