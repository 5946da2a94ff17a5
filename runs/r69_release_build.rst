==================================================
R69 and R70: the bench's commit from a clean clone
==================================================

R69 is ``make signoff JOBS=8`` in a fresh clone of 7cde086, the commit whose bench is to be held fixed, with the specification's lock beside it, an empty build folder and an empty home.
It ended with exit 0 after 4,259 s:

.. code-block:: text

   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1038 s
   PASS  faults       11 of 11 items passed, 125 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN mookaite_chip (not signed off): 30 passed; open: routing, parasitics; not applicable: frozen, levels

Every own check passes, as in R65, and ``record`` now passes against R66's figures.
``gatesim`` ran the twelve runs of the completed bench on the synthesized and the final netlists, from three random starts and from all ones, so the port checker, the first-cycle accesses after each reset and the survivors' cases hold on both netlists.

Of the 97 figures of sign-off's report, only three differ from R65's, all from the bench: lines 99.4% (99.2%), branches 98.6% (98.0%) and the bench's simulation time.
Every layout, timing, power and drop figure equals R65's, so the layout is the same, and ``make power-record POWER_RUN=R69`` prints R65's record line for line, its trace of the workload run on the completed bench included.
The default draw of mutants catches 29 of 30 and 20 of 20, as in R68.

R70 is the CI dry run of b248669 (R68's records on 7cde086's bench) from a clean clone with an empty home, beside R69: passed in 1,115 s.

``make risk-report`` then ran on R69's final database with sign-off's extraction, one corner a session, in 27 s, and found no negative slack at either corner (``runs/r69_risk_report_slow.txt`` and ``runs/r69_risk_report_fast.txt``).
The notch's sample paths keep at least 5.777 ns of setup at the slow corner (link 2), the tightest line-writer path is link 1's at +0.610 ns, and the bus's 33 bits lag 1.287 to 1.781 ns at the fast corner with their registers clocked within 0.034 ns.
