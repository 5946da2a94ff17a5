=========================================
R32: bench run in test mode and mutants
=========================================

Two of sign-off's 30 mutants survived every bench run before this one.
Mutant 21 holds the test input of the word-clock mux (``u_core.u_word_clock_mux``) at 0, so in test mode the ``word_clk`` root never toggles.
No run raised ``test_mode``, so nothing could see it.
Mutant 12 holds ``read_address[19]`` at 1 in the read enable of ``u_ram1_high``, which adds a read of an SRAM whose data no output uses.

The bench run ``test_clock`` holds ``test_mode`` high, ``scan_en`` low and ``spi_cs_n`` low, stops ``ref_clk`` so that the front end gives no word clock, and runs ``out_clk`` at 25 MHz.
In test mode ``out_clk`` clocks every root, ``rst_n`` resets every register directly, and an SPI frame starts at the first rising edge of ``out_clk`` after ``rst_n`` rises.
Each of two reads starts with an ``rst_n`` pulse, and they must return the reset values of ``CHIP_ID`` (0x4D44) and ``ECHO_CTRL[3]`` (0x000B).
The register file answers a read only when the ``word_clk`` root is clocked.
The run takes 2.8 us of simulated time.
The run was first built on a copy of the RTL with the mux's test input tied to 0, where it failed as it must:

.. code-block:: text

   [2803.1 ns] ERROR test clock: ECHO_CTRL[3] reads 0x0000, expected 0x000B
   BENCH FAIL test_clock: 2 errors, first: test clock: CHIP_ID reads 0x0000, expected 0x4D44

Sign-off's bench and mutants checks then ran on the RTL with 4 jobs (151 s for the mutants, 2 min 32 s in all):

.. code-block:: text

   signoff run signoff/mookaite_chip.toml --only lock,design,bench,mutants --out build/signoff/mutants -j 4

   PASS  bench        17 of 17 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 151 s
         note: survivor 12 (all): rtl/mookaite_core.v:416: u_core.read_address[19] stuck at 1 in 'ram_read[1] & read_address[19]', in the logic of u_core.u_ram1_high.read_enable

.. list-table::
   :header-rows: 1

   * - figure
     - before (11 runs)
     - R32 (12 runs)
   * - mutants caught, all modules
     - 28 of 30 (93.3%)
     - 29 of 30 (96.7%)
   * - mutants caught, control logic
     - 20 of 20
     - 20 of 20
   * - survivors
     - 12 and 21
     - 12
   * - bench check
     - 16 of 16 items, 58 s
     - 17 of 17 items, 60 s

Mutant 21 is now caught by ``test_clock``.
Mutant 12 stays a survivor, because its extra read changes no output, and it is not answered with a test.
The new run was not run on the synthesized or final netlist, since this build has no netlist, and coverage was not run.
