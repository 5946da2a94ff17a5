=============================================================
R20: the routed repair stage on R17, and its antenna fallback
=============================================================

R13 wrote a routed repair stage (``flow/eco_repair.tcl``) but left it out of the flow.
This run takes it, in the form that R13 left, to R17's routed and filled database (``5_3_fillcell.odb`` of the release build), to judge it before it becomes a step of ``make final``.
Its changes against R13's form: the clock trunks are no longer routed again (they route whole since R17), antenna repair adds diodes only, and the router gets the flow's seed.

.. code-block:: text

   ECO_DB=.../5_3_fillcell.odb ECO_SPEF_DIR=input openroad -no_init -threads 4 -exit flow/eco_extract.tcl
   ECO_DB=.../5_3_fillcell.odb ECO_SPEF_DIR=input ECO_OUTPUT=5_route.odb OR_SEED=4242 \
     openroad -no_init -threads 4 -exit flow/eco_repair.tcl

Result (3,544 s)
================

.. code-block:: text

   eco before slow: setup -0.115 ns (tns -0.115 ns, 1 endpoints), hold 0.134 ns (tns 0.000 ns, 0 endpoints)
   eco before: 49 slew, 64 capacitance violations
   [INFO RSZ-0034] Found 13 slew violations.
   [INFO RSZ-0035] Found 13 fanout violations.
   [INFO RSZ-0036] Found 47 capacitance violations.
   [INFO RSZ-0039] Resized 7 instances.
   [INFO RSZ-0038] Inserted 35 buffers in 68 nets.
   [INFO RSZ-0094] Found 1 endpoints with setup violations.
   eco: 43 cells new or resized, 86 nets to route again
   [INFO ANT-0002] Found 4 net violations.
   [INFO ANT-0002] Found 3 net violations.
   [INFO ANT-0002] Found 1 net violations.
   eco after slow: setup -0.665 ns (tns -12.738 ns, 37 endpoints), hold 0.131 ns (tns 0.000 ns, 0 endpoints)
   eco after: 51 slew, 57 capacitance violations

The flow's extraction of R17 gives sign-off's slack at the slow corner exactly (-0.115 ns on ``ram_data[7]`` of link 3's writer).
The counts of slew and capacitance violations include 36 pad pins at the board load, which sign-off judges against the pads' own tables.

The stage made setup worse.
Its ``repair_design`` added 35 buffers, most of them for the Liberty's fanout limit of 8 on nets that sign-off's fanout check passes, and then legalized them with the stock reach of 500 sites and 100 rows.
After the new route the 37 misses lie in link 3's writer, on nets that the stage touched: the worst path (``write_pointer[4]`` to ``ram_data[3]``, -0.665 ns) now runs through a new ``sg13g2_buf_1`` (``fanout13881``) that drives 0.166 pF with a 1.05 ns slew, and a ``sg13g2_nand2_2`` that drives 0.309 pF with a 1.5 ns slew.

The stage is therefore changed before it enters the flow: it sizes and swaps pins only, with no ``repair_design``, and legalizes the cells that it changes within 100 um by 50 um.
Slew and capacitance are repaired before the route instead, by the global route's ``repair_design`` with margins (see R21).

Antenna fallback
================

One net kept its violation through the stage's three diode rounds, as through the flow's three rounds in R17: the reset net of line reader 3's ``words_left[2]`` (here ``net13848``), ratio 322.8 on Metal2 against 200.
Each round added a diode, and the router joined each one on Metal3, so the Metal2 wire at the reset pin never saw it.
``flow/antenna_buffers.tcl`` puts a buffer (``sg13g2_buf_8``, whose input gate is 2.2 times the reset pin's) at each pin that still breaks the rule, so that the pin's own wire is short, then routes the two nets again.
On this run's output:

.. code-block:: text

   test: 1 before
   [INFO FLW-0973] antenna fallback: antenna_buffer_113884 (sg13g2_buf_8) drives u_core.u_output_arbiter.reader\[3\].u_line_reader.words_left\[2\]$_DFFE_PN0P_/RESET_B of net13848
   [INFO DRT-0199]   Number of violations = 0.
   test: 0 after

The routed repair stage now ends with this fallback when its diode rounds leave a violation.
This run's output was not signed off, and its hold at the fast corner was not timed.
