==========================================
R33: analog supplies as supply nets
==========================================

Sign-off's parasitics check had counted the twelve analog nets (``coax_in``, ``avdd`` and ``avss``) as loaded nets without parasitics since R17.
The front end's abstract declared ``avdd[3:0]`` and ``avss[3:0]`` as ``USE SIGNAL`` inputs, so all twelve were signal nets, drawn as special wiring from each pad's ``pad`` stub to the front-end pin, which the extraction does not carry.
R33 built the analog supplies as supply nets and the coax inputs as signal wiring (68c154e), twice in the build folder of a working copy, each time with ``make signoff JOBS=8`` from synthesis.
Both runs used the fill of 425fde1, not that of R31.

Change
======

* The front end's LEF declares the analog supplies as ``USE POWER`` and ``USE GROUND`` pins, its three Liberty views as pg_pins on the voltages ``AVDD`` and ``AVSS``, and neither the model nor the synthesis stub has them as ports.
* The floorplan joins each analog supply pad's ``pad`` pin to the front end's supply pin on a supply net of its own, apart from ``VDD`` and ``VSS``, and adds the chip's port on the bond pad.
  The 20 um wires on Metal2 and Metal3 stay as they were.
* Before the final extraction the coax wires become signal wiring of the same shapes under a 2 um non-default rule (``flow/coax_wires.tcl``).

Three faults came up on the way.

* OpenSTA aborted in the floorplan when it first built its timing graph after the tie-cell and buffer edits, with the front end's supply pins on nets (``Assertion '__n < this->size()' failed`` in ``sta::Graph::makePortInstanceEdges``).
  Built before those edits, the graph held.
* Once a coax net was routed, the extraction stopped with ``[ERROR ODB-0420] tmg_conn::detachTilePins: tilepin inside iterm.``, because the port's pin lies wholly inside the bond pad's pin.
  Disconnecting the bond pad instead made sign-off's routing and LVS checks report shorts to an unconnected pin (R33a).
  The port pin now also takes in the pad cell's TopMetal2 that abuts the bond pad, which the extraction's connectivity slices and accepts.
* In R33a the chip top kept ``avdd`` and ``avss`` as ports, and sign-off found that ``the final netlist lacks the RTL's ports avdd, avss``.
  R33b dropped the ports from the chip top, as for ``VDD`` and ``VSS``, and kept the eight pads with ``(* keep *)``.

Result
======

R33b gave ``SIGNOFF FAIL mookaite_chip (not signed off): 24 passed; failed: gatesim, power, ir, faults, record; open: routing, drc, parasitics``.
Equivalence, structure, slack at every corner, clocks, grid (27 of 27 items), LVS (27 of 27) and the routing rules passed.
The routed repair stage's lines matched R28's, so the supply nets did not change the placement.

.. code-block:: text

   ERROR gatesim      11 of 12 items passed, 168 s
           error final/build: the bench does not build: %Error: .../gatesim/final/flat.sv:55621:21: Wire inputs its own output, creating circular logic (wire x=x)
   ERROR power        0 of 1 items passed, 86 s
   ERROR ir           0 of 1 items passed, 86 s
   OPEN  parasitics   0 of 3 items passed, 176 s
           fail slow_1p08V_125C: 4 of 39016 loaded nets have no or partial parasitics (unrouted or open?): coax_in[0], coax_in[1], coax_in[2], coax_in[3]
   PASS  lvs          27 of 27 items passed, 716 s

The command writes its final netlist without supply nets, but a signal pin on a supply net keeps its connection, so each analog supply pad appears as ``sg13g2_IOPadAnalog u_pad_avdd_0 (.pad(avdd[0]));`` with ``avdd[0]`` undeclared.
The kit's model of the pad assigns ``pad`` to itself, so the flattened bench holds ``assign n_so_open422 = n_so_open422;  // u_pad_avdd_0``, which Verilator rejects.
The bench for power and for the static drop is the same, so power and drop were not analysed at all.
The coax nets now carry parasitics from the stub to the front-end pin, but their ports lie on the bond pads, which each pad cell joins to its stub inside itself, so the check reads them as partial.

Decision
========

A sign-off without power and drop analysis is worse than one whose parasitics check counts eight supply wires as missing, so the analog supplies went back to signal nets drawn as special wiring (7764129).
The coax inputs keep their signal wiring.
The parasitics row of ``signoff/pending`` now quotes both lines.

.. list-table::
   :header-rows: 1

   * - figure
     - R28
     - R33b
   * - analog nets without full parasitics
     - 12 (no wiring extracted)
     - 4 coax inputs (partial, port on the bond pad)
   * - coax input, stub to pin, sign-off's extraction
     - none
     - 10.20 ohm (links 0, 1) and 9.95 ohm (links 2, 3); 2.02 to 2.07 fF slow, 1.59 to 1.63 fF fast
   * - gatesim, power, ir
     - pass
     - the final bench does not build
   * - LVS
     - clean
     - clean

Not checked: the static drop at the analog supply pins, which no analysis reached.
