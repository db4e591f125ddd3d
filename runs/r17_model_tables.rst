R17 tables: decision rules of releases 1.3 and 1.4 over arrival time
====================================================================

Written by model/arrival_table.py from its run, whose command is below; the file is not edited by hand.

The reference model played the preamble of each row from arrival times every 16 x F samples across the first pair of
frames, 127 arrivals a draw at full rate and 64 in listen mode at every F, with noise draws 0, 1, 2, 3 (standard
deviation 1 in I and Q), THRESHOLD 0x180 and PEAK_FLOOR 0x400. Each arrival takes its code phase, sample offset,
carrier phase and noise from a generator seeded with [1, code, 100 x amplitude, mode (1 full rate, 0 listen), F, ppm,
draw, start sample]. The first sweep decides on frames 0 and 1. Where it does not decide correctly, the second sweep
decides on the pair that the sweep timing at 96 correlators gives without tail or start delay (frames 25 and 26 at
full rate and 26 and 27 in listen mode at F 1; frames 13 and 14 at full rate and 14 and 15 in listen mode at F 2;
frames 4 and 5 at full rate and 5 and 6 in listen mode at F 8), in which the preamble is present throughout. A wrong
decision names another code of the same PRF (code), a code of the other PRF (PRF), or the right code at a wrong phase
or offset (phase/offset), and the counts add the wrong decisions of both sweeps.

The rows are all 24 codes at amplitudes 8, 15 and A_min = 2.25 in both modes at F 1, and at amplitude 8 in both modes
at F 2, at F 8, and with a carrier offset of 40 ppm of channel 9 (7,987.2 MHz) at F 1: 288 rows and 110,016 first
sweeps under each rule. The run took 17.3 minutes in 8 processes::

    python3 model/arrival_table.py --codes 1-24 --draws 4 --jobs 8 --out build/model_table

A_min is the lowest amplitude of a grid from 1.0 to 4.0 in steps of 0.25 at which release 1.3's rule decides a
preamble that starts with frame 0 correctly for all 24 codes in both modes on every draw; it does so at 2.25, 2.5,
2.75, 3, 3.25, 3.5, 3.75, 4.

.. list-table:: Lowest amplitude decided correctly at start 0, every code and draw
   :header-rows: 1

   * - Rule
     - Full rate
     - Listen
   * - 1.3
     - 2.25
     - 2.25
   * - 1.4
     - 2.25
     - 2.25

Wrong decisions
---------------

150 of 288 rows had no wrong decision under either rule on any draw. Release 1.3's rule made 1,352 wrong decisions in
138 rows (107 code, 25 PRF and 1,220 phase/offset in the first sweep, 0 in the second), the balance rule 1.

.. list-table:: Rows with a wrong decision, all draws
   :header-rows: 1

   * - Code
     - Amplitude
     - Mode
     - F
     - ppm
     - 1.3 code
     - 1.3 PRF
     - 1.3 phase/offset
     - 1.3 second sweep
     - 1.4 wrong
   * - 1
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 4
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 6
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 7
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 0
   * - 9
     - 8
     - full
     - 1
     - 0
     - 1
     - 0
     - 12
     - 0
     - 0
   * - 10
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 10
     - 0
     - 0
   * - 11
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 5
     - 0
     - 0
   * - 12
     - 8
     - full
     - 1
     - 0
     - 1
     - 1
     - 7
     - 0
     - 0
   * - 13
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 5
     - 0
     - 0
   * - 14
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
   * - 15
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
   * - 16
     - 8
     - full
     - 1
     - 0
     - 1
     - 0
     - 7
     - 0
     - 0
   * - 17
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 5
     - 0
     - 0
   * - 18
     - 8
     - full
     - 1
     - 0
     - 2
     - 0
     - 8
     - 0
     - 0
   * - 19
     - 8
     - full
     - 1
     - 0
     - 1
     - 0
     - 5
     - 0
     - 0
   * - 20
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 8
     - 0
     - 0
   * - 21
     - 8
     - full
     - 1
     - 0
     - 1
     - 0
     - 7
     - 0
     - 0
   * - 22
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 4
     - 0
     - 0
   * - 23
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 10
     - 0
     - 0
   * - 24
     - 8
     - full
     - 1
     - 0
     - 0
     - 0
     - 5
     - 0
     - 0
   * - 1
     - 15
     - full
     - 1
     - 0
     - 1
     - 0
     - 2
     - 0
     - 0
   * - 2
     - 15
     - full
     - 1
     - 0
     - 4
     - 0
     - 3
     - 0
     - 0
   * - 3
     - 15
     - full
     - 1
     - 0
     - 2
     - 0
     - 5
     - 0
     - 0
   * - 4
     - 15
     - full
     - 1
     - 0
     - 1
     - 0
     - 1
     - 0
     - 0
   * - 5
     - 15
     - full
     - 1
     - 0
     - 4
     - 0
     - 1
     - 0
     - 0
   * - 6
     - 15
     - full
     - 1
     - 0
     - 3
     - 0
     - 3
     - 0
     - 0
   * - 7
     - 15
     - full
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 8
     - 15
     - full
     - 1
     - 0
     - 3
     - 0
     - 3
     - 0
     - 0
   * - 9
     - 15
     - full
     - 1
     - 0
     - 3
     - 0
     - 11
     - 0
     - 0
   * - 10
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 7
     - 0
     - 0
   * - 11
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 13
     - 0
     - 0
   * - 12
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 14
     - 0
     - 0
   * - 13
     - 15
     - full
     - 1
     - 0
     - 1
     - 0
     - 12
     - 0
     - 0
   * - 14
     - 15
     - full
     - 1
     - 0
     - 3
     - 0
     - 10
     - 0
     - 0
   * - 15
     - 15
     - full
     - 1
     - 0
     - 2
     - 1
     - 10
     - 0
     - 0
   * - 16
     - 15
     - full
     - 1
     - 0
     - 2
     - 0
     - 11
     - 0
     - 0
   * - 17
     - 15
     - full
     - 1
     - 0
     - 1
     - 1
     - 11
     - 0
     - 0
   * - 18
     - 15
     - full
     - 1
     - 0
     - 0
     - 2
     - 6
     - 0
     - 0
   * - 19
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 12
     - 0
     - 0
   * - 20
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 12
     - 0
     - 0
   * - 21
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 6
     - 0
     - 0
   * - 22
     - 15
     - full
     - 1
     - 0
     - 0
     - 2
     - 11
     - 0
     - 0
   * - 23
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 19
     - 0
     - 0
   * - 24
     - 15
     - full
     - 1
     - 0
     - 0
     - 0
     - 10
     - 0
     - 0
   * - 10
     - 2.25
     - full
     - 1
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - 23
     - 8
     - listen
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - 1
     - 15
     - listen
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 3
     - 15
     - listen
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 4
     - 15
     - listen
     - 1
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
   * - 6
     - 15
     - listen
     - 1
     - 0
     - 6
     - 0
     - 0
     - 0
     - 0
   * - 8
     - 15
     - listen
     - 1
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
   * - 9
     - 15
     - listen
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 13
     - 15
     - listen
     - 1
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
   * - 15
     - 15
     - listen
     - 1
     - 0
     - 0
     - 2
     - 0
     - 0
     - 0
   * - 17
     - 15
     - listen
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 20
     - 15
     - listen
     - 1
     - 0
     - 0
     - 1
     - 0
     - 0
     - 0
   * - 23
     - 15
     - listen
     - 1
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 24
     - 15
     - listen
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0
     - 0
   * - 1
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 2
     - 0
     - 0
   * - 2
     - 8
     - full
     - 2
     - 0
     - 3
     - 0
     - 1
     - 0
     - 0
   * - 3
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 4
     - 0
     - 0
   * - 4
     - 8
     - full
     - 2
     - 0
     - 2
     - 0
     - 3
     - 0
     - 0
   * - 5
     - 8
     - full
     - 2
     - 0
     - 4
     - 0
     - 2
     - 0
     - 0
   * - 6
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 5
     - 0
     - 0
   * - 7
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 4
     - 0
     - 0
   * - 8
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 7
     - 0
     - 0
   * - 9
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 15
     - 0
     - 0
   * - 10
     - 8
     - full
     - 2
     - 0
     - 0
     - 1
     - 14
     - 0
     - 0
   * - 11
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 18
     - 0
     - 0
   * - 12
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 14
     - 0
     - 0
   * - 13
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 15
     - 0
     - 0
   * - 14
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 15
     - 0
     - 0
   * - 15
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 14
     - 0
     - 0
   * - 16
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 15
     - 0
     - 0
   * - 17
     - 8
     - full
     - 2
     - 0
     - 1
     - 1
     - 12
     - 0
     - 0
   * - 18
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 12
     - 0
     - 0
   * - 19
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 19
     - 0
     - 0
   * - 20
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 13
     - 0
     - 0
   * - 21
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 15
     - 0
     - 0
   * - 22
     - 8
     - full
     - 2
     - 0
     - 0
     - 0
     - 21
     - 0
     - 0
   * - 23
     - 8
     - full
     - 2
     - 0
     - 1
     - 0
     - 17
     - 0
     - 0
   * - 24
     - 8
     - full
     - 2
     - 0
     - 0
     - 1
     - 13
     - 0
     - 0
   * - 2
     - 8
     - listen
     - 2
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 5
     - 8
     - listen
     - 2
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
   * - 6
     - 8
     - listen
     - 2
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 8
     - 8
     - listen
     - 2
     - 0
     - 2
     - 0
     - 0
     - 0
     - 0
   * - 11
     - 8
     - listen
     - 2
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 20
     - 8
     - listen
     - 2
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 23
     - 8
     - listen
     - 2
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 8
     - full
     - 8
     - 0
     - 3
     - 0
     - 7
     - 0
     - 0
   * - 2
     - 8
     - full
     - 8
     - 0
     - 3
     - 0
     - 1
     - 0
     - 0
   * - 3
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 14
     - 0
     - 0
   * - 4
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 10
     - 0
     - 0
   * - 5
     - 8
     - full
     - 8
     - 0
     - 4
     - 0
     - 8
     - 0
     - 0
   * - 6
     - 8
     - full
     - 8
     - 0
     - 2
     - 0
     - 15
     - 0
     - 0
   * - 7
     - 8
     - full
     - 8
     - 0
     - 2
     - 0
     - 11
     - 0
     - 0
   * - 8
     - 8
     - full
     - 8
     - 0
     - 1
     - 0
     - 5
     - 0
     - 0
   * - 9
     - 8
     - full
     - 8
     - 0
     - 1
     - 0
     - 25
     - 0
     - 0
   * - 10
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 28
     - 0
     - 0
   * - 11
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 37
     - 0
     - 0
   * - 12
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 27
     - 0
     - 0
   * - 13
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 39
     - 0
     - 0
   * - 14
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 41
     - 0
     - 0
   * - 15
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 28
     - 0
     - 0
   * - 16
     - 8
     - full
     - 8
     - 0
     - 1
     - 0
     - 31
     - 0
     - 0
   * - 17
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 31
     - 0
     - 0
   * - 18
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 26
     - 0
     - 0
   * - 19
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 32
     - 0
     - 0
   * - 20
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 28
     - 0
     - 0
   * - 21
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 24
     - 0
     - 0
   * - 22
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 22
     - 0
     - 0
   * - 23
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 34
     - 0
     - 0
   * - 24
     - 8
     - full
     - 8
     - 0
     - 0
     - 0
     - 25
     - 0
     - 0
   * - 1
     - 8
     - listen
     - 8
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 2
     - 8
     - listen
     - 8
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 5
     - 8
     - listen
     - 8
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 6
     - 8
     - listen
     - 8
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 14
     - 8
     - listen
     - 8
     - 0
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 5
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 2
     - 0
     - 0
   * - 7
     - 8
     - full
     - 1
     - 40
     - 1
     - 0
     - 0
     - 0
     - 0
   * - 9
     - 8
     - full
     - 1
     - 40
     - 0
     - 1
     - 5
     - 0
     - 0
   * - 10
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 3
     - 0
     - 0
   * - 11
     - 8
     - full
     - 1
     - 40
     - 0
     - 1
     - 7
     - 0
     - 0
   * - 12
     - 8
     - full
     - 1
     - 40
     - 0
     - 1
     - 3
     - 0
     - 0
   * - 13
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 4
     - 0
     - 0
   * - 14
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 9
     - 0
     - 0
   * - 15
     - 8
     - full
     - 1
     - 40
     - 1
     - 1
     - 5
     - 0
     - 0
   * - 16
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 5
     - 0
     - 0
   * - 17
     - 8
     - full
     - 1
     - 40
     - 0
     - 2
     - 5
     - 0
     - 0
   * - 18
     - 8
     - full
     - 1
     - 40
     - 2
     - 0
     - 7
     - 0
     - 0
   * - 19
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 5
     - 0
     - 0
   * - 20
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 6
     - 0
     - 0
   * - 21
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 4
     - 0
     - 0
   * - 22
     - 8
     - full
     - 1
     - 40
     - 0
     - 1
     - 8
     - 0
     - 0
   * - 23
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 4
     - 0
     - 0
   * - 24
     - 8
     - full
     - 1
     - 40
     - 0
     - 0
     - 7
     - 0
     - 0
   * - 9
     - 8
     - listen
     - 1
     - 40
     - 0
     - 1
     - 0
     - 0
     - 0
   * - 10
     - 8
     - listen
     - 1
     - 40
     - 1
     - 0
     - 0
     - 0
     - 0

Arrival position
----------------

The arrivals are binned in eighths of the pair and summed over all rows and draws. Arrivals in eighths 4 to 7 start in
frame 1, so fold A of the first pair holds only noise. The second sweep runs where the first does not decide
correctly.

.. list-table:: First sweep by arrival position, rule 1.3
   :header-rows: 1

   * - Arrival
     - Sweeps
     - Right
     - Nothing
     - Wrong
     - Second right
     - Second nothing
     - Second wrong
   * - 0/8 to 1/8
     - 13,824
     - 13,743
     - 81
     - 0
     - 78
     - 3
     - 0
   * - 1/8 to 2/8
     - 13,824
     - 13,347
     - 477
     - 0
     - 463
     - 14
     - 0
   * - 2/8 to 3/8
     - 13,824
     - 13,044
     - 780
     - 0
     - 757
     - 23
     - 0
   * - 3/8 to 4/8
     - 13,824
     - 11,313
     - 2,426
     - 85
     - 2,496
     - 15
     - 0
   * - 4/8 to 5/8
     - 13,824
     - 6,313
     - 6,856
     - 655
     - 7,491
     - 20
     - 0
   * - 5/8 to 6/8
     - 13,824
     - 4,770
     - 8,652
     - 402
     - 9,031
     - 23
     - 0
   * - 6/8 to 7/8
     - 13,824
     - 2,720
     - 10,912
     - 192
     - 11,079
     - 25
     - 0
   * - 7/8 to 8/8
     - 13,248
     - 427
     - 12,803
     - 18
     - 12,804
     - 17
     - 0

.. list-table:: First sweep by arrival position, rule 1.4
   :header-rows: 1

   * - Arrival
     - Sweeps
     - Right
     - Nothing
     - Wrong
     - Second right
     - Second nothing
     - Second wrong
   * - 0/8 to 1/8
     - 13,824
     - 13,740
     - 84
     - 0
     - 81
     - 3
     - 0
   * - 1/8 to 2/8
     - 13,824
     - 12,555
     - 1,269
     - 0
     - 1,255
     - 14
     - 0
   * - 2/8 to 3/8
     - 13,824
     - 1,596
     - 12,228
     - 0
     - 12,205
     - 23
     - 0
   * - 3/8 to 4/8
     - 13,824
     - 2
     - 13,821
     - 1
     - 13,807
     - 15
     - 0
   * - 4/8 to 5/8
     - 13,824
     - 0
     - 13,824
     - 0
     - 13,804
     - 20
     - 0
   * - 5/8 to 6/8
     - 13,824
     - 0
     - 13,824
     - 0
     - 13,801
     - 23
     - 0
   * - 6/8 to 7/8
     - 13,824
     - 0
     - 13,824
     - 0
     - 13,799
     - 25
     - 0
   * - 7/8 to 8/8
     - 13,248
     - 0
     - 13,248
     - 0
     - 13,231
     - 17
     - 0

Balance constant
----------------

The constant is chosen on draws 0 and 1 as the largest with no wrong decision there, and draws 2 and 3 check the
choice. A moved arrival is one that 1.3 decided correctly in the first sweep and the rule leaves to the second. The
noise decisions are out of 2,000 noise-only sweeps at full rate and 2,000 in listen mode, whose highest Q was 212 and
208 against a THRESHOLD of 384.

.. list-table:: Balance constant
   :header-rows: 1

   * - BALANCE
     - Wrong, draws 0-1 / 2-3
     - Start-0 rights lost, 0-1 / 2-3
     - Moved to the second sweep, 0-1 / 2-3
     - Missed by both sweeps
     - Noise decisions, full / listen
   * - none (1.3)
     - 695 / 657
     - 0 / 0
     - 0 / 0
     - 140
     - 0 / 0
   * - 2
     - 0 / 1
     - 0 / 0
     - 18,952 / 18,832
     - 140
     - 0 / 0
   * - 3
     - 5 / 6
     - 0 / 0
     - 14,724 / 14,668
     - 140
     - 0 / 0
   * - 4
     - 15 / 13
     - 0 / 0
     - 12,646 / 12,566
     - 140
     - 0 / 0

The choice on draws 0 and 1 is BALANCE 2, which makes 1 wrong decision on draws 2 and 3.

Rules rejected in R03
---------------------

The per-fold test passes a code under 1.3's rule only if each fold's magnitude at the code's peak is more than 4 times
that fold's mean magnitude over the code's hypotheses. The margin of 2 decides only if Q_top > 2 x Q_next instead of
1.5 x Q_next.

.. list-table:: Decision rules on the same sweeps
   :header-rows: 1

   * - Rule
     - Wrong, draws 0-1 / 2-3
     - Start-0 rights lost, 0-1 / 2-3
     - Moved to the second sweep, 0-1 / 2-3
     - Missed by both sweeps
     - Noise decisions, full / listen
     - Lowest amplitude at start 0
   * - 1.3
     - 695 / 657
     - 0 / 0
     - 0 / 0
     - 140
     - 0 / 0
     - 2.25 / 2.25
   * - 1.4, BALANCE 2
     - 0 / 1
     - 0 / 0
     - 18,952 / 18,832
     - 140
     - 0 / 0
     - 2.25 / 2.25
   * - per-fold test
     - 2 / 1
     - 0 / 0
     - 9,144 / 9,074
     - 140
     - 0 / 0
     - 2.25 / 2.25
   * - margin 2
     - 323 / 327
     - 16 / 16
     - 3,222 / 3,199
     - 2,195
     - 0 / 0
     - none / none

Cause
-----

m_A and m_B are the two folds' magnitudes at the winner's peak under release 1.3's rule, and Q_top / Q_next is the
winner's margin over the next code.

.. list-table:: Fold magnitudes at the winner's peak, rule 1.3
   :header-rows: 1

   * - Decisions
     - Count
     - Median m_A/m_B
     - Lowest
     - Highest
     - Within 1/2 to 2
     - Median Q_top/Q_next
   * - wrong, first sweep
     - 1,352
     - 0.06
     - 0.01
     - 0.56
     - 1
     - 1.98
   * - wrong, first sweep, phase/offset
     - 1,220
     - 0.06
     - 0.01
     - 0.56
     - 1
     - 2.03
   * - wrong, first sweep, code
     - 107
     - 0.14
     - 0.04
     - 0.49
     - 0
     - 1.63
   * - wrong, first sweep, PRF
     - 25
     - 0.19
     - 0.07
     - 0.40
     - 0
     - 1.61
   * - wrong, second sweep
     - 0
     -
     -
     -
     -
     -
   * - right at start 0
     - 1,152
     - 1.00
     - 0.69
     - 1.44
     - 1,152
     - 6.72
   * - right, held back by 1.4, arrival in frame 0
     - 23,554
     - 0.26
     - 0.00
     - 0.50
     - 0
     - 5.73
   * - right, held back by 1.4, arrival in frame 1
     - 14,230
     - 0.03
     - 0.00
     - 0.43
     - 0
     - 2.40

The balance rule kept these wrong decisions of release 1.3's rule.

.. list-table:: Wrong decisions of the balance rule
   :header-rows: 1

   * - Code
     - Amplitude
     - Mode
     - F
     - ppm
     - Draw
     - Start
     - Sweep
     - Sent
     - Decided
     - m_A, m_B
     - Q_top, Q_next
   * - 10
     - 2.25
     - full
     - 1
     - 0
     - 2
     - 864
     - 1
     - code 10, phase 2, offset 2
     - code 10, phase 2, offset 3
     - 48, 85
     - 512, 143

Pass criteria of the balance rule
---------------------------------

.. list-table:: Balance rule, BALANCE 2, all draws
   :header-rows: 1

   * - Criterion
     - Result
     - Verdict
   * - no wrong decision in any row, first or second sweep
     - 1 wrong
     - FAIL
   * - at start 0 the same decision as 1.3 wherever 1.3 decides correctly
     - 0 lost of 1,152 in the rows, 0 of 2,251 on the amplitude grid
     - PASS
   * - the lowest amplitude decided at start 0 does not rise
     - full 2.25 (1.3) and 2.25 (1.4), listen 2.25 (1.3) and 2.25 (1.4)
     - PASS
   * - noise alone decides nothing
     - 0 of 2,000 (full), 0 of 2,000 (listen)
     - PASS
   * - every arrival decided correctly by the first or the second sweep
     - 140 arrivals missed by both sweeps, 0 of them decided correctly by 1.3 (140 missed under 1.3), 0 outside the A_min rows; the second sweep's result comes 50.6 (full rate) and 54.2 (listen) symbol periods after the start of frame 0
     - FAIL

The balance rule moves 37,784 arrivals, of 65,677 that release 1.3's rule decided correctly in the first sweep, to the
second sweep, which decides 37,784 of them correctly. Of these 1.3 decisions, 14,230 came from arrivals in frame 1,
where fold A held only noise.

.. list-table:: Arrivals that neither sweep decides correctly under 1.4
   :header-rows: 1

   * - Code
     - Amplitude
     - Mode
     - F
     - ppm
     - Arrivals
     - Also missed by 1.3
     - Arriving in frame 1
     - By draw
   * - 1
     - 2.25
     - full
     - 1
     - 0
     - 14
     - 14
     - 9
     - 0 / 4 / 5 / 5
   * - 2
     - 2.25
     - full
     - 1
     - 0
     - 19
     - 19
     - 11
     - 7 / 4 / 3 / 5
   * - 3
     - 2.25
     - full
     - 1
     - 0
     - 6
     - 6
     - 3
     - 2 / 1 / 1 / 2
   * - 4
     - 2.25
     - full
     - 1
     - 0
     - 5
     - 5
     - 2
     - 1 / 1 / 2 / 1
   * - 5
     - 2.25
     - full
     - 1
     - 0
     - 14
     - 14
     - 9
     - 1 / 4 / 4 / 5
   * - 6
     - 2.25
     - full
     - 1
     - 0
     - 24
     - 24
     - 14
     - 9 / 2 / 5 / 8
   * - 7
     - 2.25
     - full
     - 1
     - 0
     - 12
     - 12
     - 9
     - 3 / 5 / 1 / 3
   * - 8
     - 2.25
     - full
     - 1
     - 0
     - 7
     - 7
     - 3
     - 2 / 2 / 2 / 1
   * - 1
     - 2.25
     - listen
     - 1
     - 0
     - 5
     - 5
     - 4
     - 1 / 0 / 4 / 0
   * - 2
     - 2.25
     - listen
     - 1
     - 0
     - 5
     - 5
     - 3
     - 2 / 2 / 0 / 1
   * - 3
     - 2.25
     - listen
     - 1
     - 0
     - 1
     - 1
     - 0
     - 0 / 1 / 0 / 0
   * - 4
     - 2.25
     - listen
     - 1
     - 0
     - 5
     - 5
     - 4
     - 1 / 3 / 0 / 1
   * - 5
     - 2.25
     - listen
     - 1
     - 0
     - 9
     - 9
     - 5
     - 2 / 2 / 2 / 3
   * - 6
     - 2.25
     - listen
     - 1
     - 0
     - 9
     - 9
     - 6
     - 2 / 3 / 1 / 3
   * - 8
     - 2.25
     - listen
     - 1
     - 0
     - 5
     - 5
     - 3
     - 3 / 1 / 0 / 1

