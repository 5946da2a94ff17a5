=================================================================
R39: the back-channel done ECO on release 1.1's routed database
=================================================================

The ECO of release 1.2 was built and signed off in the build folder of a working copy, on a copy of R34's build of release 1.1 (the same flow, RTL and constraints), with ``make eco-signoff JOBS=8``.
Three earlier trials of the edit on the same start decided its form, and each is described below with the lines that showed the fault.

Trials of the edit
==================

The first trial copied the cones with every buffer of the synthesized netlist passed through, and joined each new register's reset and scan enable to the nearest net with room of the buffer tree below its peers' nets.
The repair stage's first timing on the flow's extraction read:

.. code-block:: text

   eco repair before slow: setup -0.162 ns (2 endpoints below 0), 355 slew, 38 capacitance violations

Release 1.1's routed repair stage ends with 36 slew and 36 capacitance violations on the flow's extraction, all at pads that sign-off judges against their own tables.
The new slew misses were on cone nets that drove dozens of loads (``eco_bcd_348/B2  2.51  3.99  -1.48 (VIOLATED)``), because synthesis had spread that fanout over buffers, which the copy had dropped.
The two setup misses were recovery checks from ``u_core.u_word_reset.stages[1]``: ``bc_done_enable[3]`` had taken its reset from ``u_core.u_fsync_sync.rst_n``, the net that the reset's ``sg13g2_o21ai_1`` drives, and the long new wire raised that gate's slew to 1.185 ns.
New nets over eight loads therefore get a tree of ``sg13g2_buf_4`` placed at the loads, and a net that a logic cell drives is taken only where no buffered net has room.

In the second trial the new registers' scan enables joined nets 1,450 um away, because the candidates were only the tree below the first scan-enable net found, and the repair stage's load splits on those nets could not be placed (``[ERROR DPL-0036] Detailed placement failed``, four ``eco_split`` buffers).
The candidates for reset and scan enable are now the whole buffer tree from its source, and the nearest net is judged by its nearest pin.

The third trial, with both fixes, is R39.

Edit and repair
===============

.. code-block:: text

   eco cones: 29 registers, 540 logic cells, 459 boundary pins
   eco edit: 17 registers changed, 12 new registers, 540 logic cells added, 0 clock leaves, 9 fanout buffers, 138 tree buffers, 515 cells swept, 557 kept nets reconnected
   eco hold fast: 0 endpoints under 0.030 ns, worst 0.055 ns
   eco repair before slow: setup 0.227 ns (0 endpoints below 0), 36 slew, 36 capacitance violations
   eco repair: 0 cells new or resized, 0 hold buffers

The legalizer moved the 699 new cells by at most 25 um and no start cell (14 antenna diodes came later, in the antenna round).
The incremental route of 1,099 nets and its antenna round ended with 0 router and 0 antenna violations.
The four chains grew to 1,208, 1,208, 1,207 and 1,207 registers.
The edit took 446 s, the repair stage 188 s, the finishing stages and the GDS with seal ring and fill about 20 minutes (8 threads).

A first ``frozen`` check without an except list failed on exactly the cells that the edit reported:

.. code-block:: text

   fail placement: 515 changes: _57909_ (removed), _57911_ (removed), _57913_ (removed), _57915_ (removed), _57916_ (removed) and 510 more
   fail clock_tree: 12 changes: u_core.u_register_file.bc_done[0]$_DFF_PN0_ (added), ... and 7 more
   figures: cells_added=699 cells_removed=515 cells_resized=0 cells_moved=0 nets_rerouted=1991

``eco/frozen_except.py`` writes those 527 names from the edit's log.

Sign-off
========

``signoff run signoff/mookaite_chip_eco.toml -j 8`` gave SIGNOFF FAIL with 30 checks passed; it failed ``routing`` (``top_layer``) and ``parasitics``, the two faults of the command that release 1.1 also carries, and ``record``, since ``runs/signoff.csv`` had no row of the ECO yet.
``frozen`` passed with its except list, ``equiv`` proved the final netlist equal to the patched synthesis, and ``rtl``, ``gatesim``, ``crossings``, ``drc`` (0 markers) and ``lvs`` passed.
The project's own checks on the ECO database all passed (reset simulation, floorplan check, scan shift through four chains of 4,830 registers, clock report on both extractions, drop at the front end's straps, capture timing, density windows).

.. list-table:: Release 1.1 (R34) against the ECO (R39), sign-off's extraction
   :header-rows: 1

   * - figure
     - R34
     - R39
   * - setup func, slow / typical / fast (ns)
     - +0.232 / +2.192 / +3.016
     - +0.227 / +2.186 / +3.017
   * - hold func, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.051
     - +0.144 / +0.122 / +0.051
   * - setup shift and capture, slow / typical / fast (ns)
     - +3.181 / +3.862 / +4.243
     - +3.171 / +3.856 / +4.244
   * - hold shift and capture, slow / typical / fast (ns)
     - +0.144 / +0.122 / +0.055
     - +0.144 / +0.122 / +0.055
   * - word clock, insertion / skew / derated spread (ns)
     - 2.358 / 0.336 / 0.563
     - 2.357 / 0.336 / 0.564
   * - word clock on the flow's extraction (ns)
     - 2.285 / 0.310
     - 2.286 / 0.311
   * - bus lag, slow / fast (ns)
     - 3.454 to 4.175 / 1.288 to 1.766
     - 3.454 to 4.175 / 1.288 to 1.766
   * - IR drop, VDD / VSS
     - 1.324% / 1.252%
     - 1.325% / 1.253%
   * - power (mW)
     - 242.2
     - 242.3
   * - logic cells / placed cell area (um2)
     - 30,475 / 664,023
     - 30,560 / 667,117
   * - cells added / removed / resized / moved
     - 
     - 699 / 515 / 0 / 0
   * - nets rerouted
     - 
     - 1,991
   * - DRC markers / router violations / antenna violations
     - 0 / 0 / 0
     - 0 / 0 / 0

``signoff run --only parasitics,routing`` on R34's database with the command's present version (R40) gave the same two open items, and no longer read the coax inputs as partial: ``12 of 39024 loaded nets have no or partial parasitics (unrouted or open?): avdd[0], avdd[1], avdd[2], avdd[3], avss[0] and 7 more``.
The parasitics rows now quote that line.
