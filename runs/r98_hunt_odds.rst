=====================================================
R98: wrong-alignment locks on repeated blanking words
=====================================================

A camera whose blanking alternates between two words locked link 0 at frame bit 22 on revision 3.0 (words 0x0135570 and 0x0732721 from a running disparity of 0), because the two frames that a window at a wrong offset straddles can form code words again, and their data change from frame to frame, so every frame counted toward lock.
Revision 4.0 counts a passing frame only when its data differ from each of the last three passing frames (specification, Frame gearbox).
R98 measures how often either count rule locks at a wrong alignment on a camera that repeats k random blanking words.
It compares the full 26 data bits; revision 4.0 as built compares an 8-bit signature of them, which counts only frames that the full data would count too, so its chances are at most those below.

``make hunt-odds`` at 4494395 builds ``scripts/hunt_odds.cpp`` and runs ``build/hunt_odds --seed 1 --threads 4`` (35 min 29 s on 4 threads).
The program encodes the words with the specification's code word and DC balance from a start disparity drawn from -8 to 8, drops a bit phase drawn from 0 to 34, feeds the gearbox 18 and 17 bits a cycle in turn for 3,000 ``word_clk`` cycles, and runs the hunt under both rules on the same frames.
Its encoder matched the reference model's ``encode_frame`` on 8 words, both reported pairs pass at frame bits 22 and 19, and each of these checks was seen to fail on a planted error (a wrong expected frame, a wrong pair offset, a flag that also inverts ``c[1]``, a history of depth 1, a wrong end disparity).

.. list-table:: Wrong-alignment locks, seed 1
   :header-rows: 1

   * - words k
     - trials
     - revision 3.0's rule
     - revision 4.0's rule
     - estimate
   * - 1
     - 1e7
     - 0
     - 0
     - 0
   * - 2
     - 1e8
     - 18,740 (1.874e-4)
     - 0
     - 1.905e-4 (3.0's rule)
   * - 3
     - 1e9
     - 370 (3.70e-7)
     - 0
     - 3.694e-7 (3.0's rule)
   * - 4
     - 1e9
     - 33 (3.3e-8)
     - 33 (3.3e-8)
     - 3.108e-8
   * - 5
     - not run
     -
     -
     - 1.8e-10

The estimate sums, over every arrival at a wrong offset, the chance that all windows of the sequence pass there, which for fixed flags is exactly 2 to the minus rank of the windows' affine checks over the words' 24 pixel bits, given the flags that the camera sends over the next 16 frames.
It lies within 1.7% of the direct counts for two and three words, and inside the interval of the 33 locks for four.
A start disparity drawn from -34 to 34 (``--seed 2 --disparity 34 --lengths 2,3``, 1e8 and 3e8 trials) gave 1.701e-4 and 4.87e-7 with revision 3.0's rule and 0 with revision 4.0's.

The program also checks that at every offset from 2 to 33 a change of either neighbouring frame's flag changes the result of the checks, so that in a run of passing frames every flag is fixed and the frames repeat with the words.
The window data then repeat every k frames, and revision 4.0's rule counts at most k of them, which is why two and three words never lock.
With one repeated word, 1.5% of the runs end parked at a wrong alignment without lock under both rules, and with revision 4.0's rule so do the 18,742 pairs and 166 triples that locked before.

Words that differ in a few bits lock far more often under both rules (``--seed 3 --counter BIT``, 1e7 trials each): with the slot number exclusive-ORed into one random word from pixel bit 0, four words locked at a wrong alignment in 8.8e-4 of the trials and five in 3.8e-4; from pixel bit 10, 2.8e-4 and 1.2e-4.
Revision 4.0's rule gave 0 for two and three such words, against 2.1e-3 and 1.07e-3 with revision 3.0's.
A separate Verilator bench of ``rtl/frame_gearbox.v`` (not kept) did not lock on the two reported pairs and a triple that locks revision 3.0, and locked at a wrong alignment on the four words 0x76842e, 0xea447b, 0xb93fb9, 0x27ffba (frame bit 27) and on the counter words 0xe9b4d5, 0xe9b4d4, 0xe9b4d7, 0xe9b4d6 (frame bit 11), as the program predicts.

Not modelled: the picker's 53 zero bits after a reset (a uniform bit phase stands in), bit errors, a frequency offset, and start disparities beyond 34.
