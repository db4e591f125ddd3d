R03: the CFAR decision rule
===========================

The reference model's arrival-time tests failed under the planned rule, in which the passing code with the highest
peak wins. A preamble that begins inside a pair leaves fold A with little or no preamble, every score is then fold-A
noise times a fold-B sum, and codes with a large periodic cross-correlation to the true one pass the threshold with
higher peaks.

Arrival times every 32 samples across a pair (64 arrivals, one noise draw each, full rate, noise 1):

.. list-table::
   :header-rows: 1

   * - Code, amplitude
     - Wrong decisions, highest peak
     - Highest ratio
     - Highest ratio with a 1.5 margin
   * - 2, 15
     - 19
     - 11
     - 0
   * - 12, 8
     - 8
     - 5
     - 0
   * - 5, 8
     - 5
     - 0
     - 0
   * - 20, 8
     - 7
     - 7
     - 0

A per-fold test (each fold's magnitude at the peak against 4 times its own mean) left 1, 0, 6 and 2 wrong decisions
in the same four rows, and a margin of 2 lost 3 of 48 stationary preambles, so neither was taken. The specification now decides
on the highest peak-to-mean ratio Q with a margin of 1.5 over every other code. A wider run afterwards (arrivals every
16 samples, four draws each) still found 1 to 16 wrong decisions in 508 sweeps for some codes, mostly the right code at
a wrong phase or offset; that weakness is listed in the design review.

Noise alone at THRESHOLD 16.0 under the new rule gave 3 decisions in 404,000 sweeps (about 0.4 false wakes a second of
idle listening) and none at 24.0, while detection of a stationary preamble did not change at amplitude 2 and above.
THRESHOLD therefore resets to 24.0.
