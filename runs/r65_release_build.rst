====================================================
R65 and R66: revision 3.0's start from a clean clone
====================================================

Revision 3.0 starts from release 2.1's function in the RTL, applied from release 2.1's patches (916cd52), with ``REVISION`` 0x0300 and no power change.
R65 is ``make signoff JOBS=8`` in a fresh clone of e076503 with the specification's lock beside it, an empty build folder and an empty home.
It rebuilt the chip on every layer with revision 2.0's floorplan, clock and repair scripts and ran the sign-off and the project's own checks, in 4,208 s.

While the flow was routing, 35 minutes in, the clone was fast-forwarded to cc16d07.
That commit changes only the floorplan check, which took ``REVISION``'s expected value as a fixed 0x0200 and now reads it from ``rtl/register_file.v``; no flow stage reads the script, and the sign-off run and the own checks read the fast-forwarded checkout.

Before the build, ``make revision-equiv`` proved ``rtl/`` against release 2.1's patched sources (e433fa6 with its RTL patch):

.. code-block:: text

   revision equivalence: 20341 key points of the chip (outputs, registers, macro inputs, named nets), 20337 equal
   revision equivalence: differing: u_core.u_register_file.read_value[0], u_core.u_register_file.read_value[8], u_core.u_register_file.revision_value[0], u_core.u_register_file.revision_value[8], the REVISION bits in which 0x0201 and 0x0300 differ
   revision equivalence: read multiplexer equal at every address but 0x05: proved
   revision equivalence: REVISION reads 0x0201 in release 2.1 and 0x0300 in revision 3.0: proved
   revision equivalence: PASS

Its first try failed, because release 2.1 has the revision-bit wrappers too, and only revision 3.0's side took the constant stand-in; both sides take it now.
With ``tests/faults/revision_chip_id_bit.patch`` it fails on the read multiplexer at two address bits, and with ``tests/faults/revision_irq_bits.patch`` on the interrupt events, as it should.

Sign-off
========

.. code-block:: text

   OPEN  parasitics   0 of 3 items passed, 156 s
   OPEN  routing      6 of 7 items passed, 389 s
   PASS  mutants      2 of 2 items passed, 647 s
   PASS  faults       11 of 11 items passed, 129 s
   FAIL  record       14 of 16 items passed, 0 s
   SIGNOFF FAIL mookaite_chip (not signed off): 29 passed; failed: record; open: routing, parasitics; not applicable: frozen, levels

``record`` compared R65's figures with the rows of ``runs/signoff.csv``, which were revision 2.0's (R51), and two moved beyond its tolerance: the wire length (2.064e+06 um against 2.121e+06) and the excepted endpoints (26,771 against 26,810, within 0.02).
Revision 3.0's synthesis holds release 2.1's logic and places differently, so these are new figures rather than a fault.
R66 is ``signoff run --record`` on R65's build, which wrote revision 3.0's figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN mookaite_chip (not signed off): 29 passed; open: routing, parasitics; not applicable: frozen, levels, record

``routing:top_layer`` and ``parasitics`` fail as in R49 and R59, on the 60 port nets at the bond pads and the 12 analog nets, and stay open on ``signoff/pending`` as faults of the command.

The own checks all pass:

.. code-block:: text

   ok    REVISION's tie pairs give 0x0300, the expected 0x0300
   ok    59 spare islands of 2596 cells, within the specification's 54 to 66 (planned 60)
   floorplan check: PASS
   4831 scan flops shift through four chains whose lengths differ by at most 1, 118 spare flops left out
   word_clk slow: 4090 sinks, insertion 2.326 ns, skew 0.328 ns, derated spread 0.552 ns
   word_clk fast: 4090 sinks, insertion 1.105 ns, skew 0.232 ns, derated spread 0.335 ns
   out_data slow: 33 bus registers clocked within 0.088 ns, 4.647 ns after out_clk; out_fwd_clk pin 4.847 ns; lag 3.455 to 4.232 ns
   ir front end: PASS (at most 3 % of 1.200 V)
   reset check (netlist): PASS
   capture timing: PASS
   front-end windows: PASS, 9 windows for each of 6 rules

The legalizer left room for 59 islands in place of revision 2.0's 60, since release 2.1's logic moved the placement, so 2,596 spare cells with 118 flops stand, within the specification's range.
The register of ``BC_CONTROL``'s four bits is now a logic flop, so the chains hold 4,831 logic flops, as release 2.1's did with its spare flop.

Revision 3.0's start against release 2.1
========================================

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (R59)
     - revision 3.0's start (R65)
   * - setup func slow / typ / fast
     - +0.560 / +2.113 / +2.916 ns
     - +0.436 / +2.039 / +2.929 ns
   * - hold func slow / typ / fast
     - +0.041 / +0.075 / +0.033 ns
     - +0.024 / +0.038 / +0.040 ns
   * - shift and capture setup / hold
     - +3.336 / +0.033 ns
     - +2.942 / +0.024 ns
   * - word clock sinks, insertion, skew (sign-off's extraction)
     - 4,090, 2.359 ns, 0.330 ns
     - 4,090, 2.326 ns, 0.328 ns
   * - bus lag slow / fast, spread of the bus registers
     - 3.462 to 4.133 / 1.285 to 1.750 ns, 0.109 ns
     - 3.455 to 4.232 / 1.287 to 1.781 ns, 0.088 ns
   * - IR drop VDD / VSS, at the front end's straps
     - 1.320% / 1.248%, 1.456% / 1.433%
     - 1.312% / 1.241%, 1.446% / 1.425%
   * - logic cells / placed cell area
     - 30,562 (patched synthesis) / 696,082 um2
     - 30,562 / 693,168 um2
   * - spare islands / cells / flops
     - 60 / 2,640 / 120, 23 cells used
     - 59 / 2,596 / 118
   * - LVS
     - 324,741 instances, 42,249 nets, 64 ports
     - 325,452 instances, 42,167 nets, 64 ports
   * - wire length
     - 2.121e+06 um
     - 2.064e+06 um
   * - power
     - 242.8 mW
     - 241.1 mW
   * - coverage lines / branches; mutants all / control
     - 99.2% / 98.0%; 29 of 30 / 20 of 20
     - 99.2% / 98.0%; 29 of 30 / 20 of 20

The worst setup path at the slow corner, link 3's echo canceller into the front end's DAC pin ``dac3[3]``, lost 0.124 ns against R59, and the worst hold, link 3's line writer into its low SRAM's ``A_DIN[4]`` as in R49, lost 0.017 ns at the slow corner and gained 0.007 ns at the fast one.
No path fails in any mode or corner.
The slow-corner hold margin of +0.024 ns is the smallest of any release.

R65's power is recorded by group in ``runs/r65_power_picture.rst``.
