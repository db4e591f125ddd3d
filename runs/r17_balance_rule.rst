R17: the balance rule against wrong decisions from a pair that holds a preamble's start
=======================================================================================

Release 1.3's CFAR lets a sweep decide wrongly when a preamble begins inside the pair of frames that the sweep reads
(specification, CFAR; review S6). The bench case full_midpair_code02 decides code 5 where code 2 was sent. A wake with
a wrong code, phase or offset sends the receiver to acquire on the wrong hypothesis, while a sweep that decides nothing
costs one more sweep, which the specified worst latency over arrival time already allows. This run measured the fault
in the reference model over arrival time, found its cause in the failing sweeps' scores, and chose the rule of
release 1.4.

The run
-------

model/arrival_table.py played all 24 codes at amplitudes 8, 15 and A_min in both modes at FOLD_SYMBOLS 1, and at
amplitude 8 at FOLD_SYMBOLS 2 and 8 and with a 40 ppm carrier offset on channel 9, with arrival times every 16 x F
samples across the first pair (127 a draw at full rate, 64 in listen mode), four noise draws each and the reset
THRESHOLD and PEAK_FLOOR. That is 288 rows and 110,016 first sweeps under each rule, in 17.3 minutes on 8 processes:

.. code-block:: text

   python3 model/arrival_table.py --codes 1-24 --draws 4 --jobs 8 --out build/model_table

A_min, the lowest amplitude on a grid of 0.25 from 1.0 to 4.0 at which release 1.3's rule decides a preamble that
starts with the pair's first frame correctly for every code, mode and draw, is 2.25. Where the first sweep is not
right, the second sweep (frames 25 and 26 at full rate, 26 and 27 in listen mode at F 1, from the sweep timing at 96
correlators) was run as well. runs/r17_model_tables.rst holds every table of the run, with each row that has a wrong
decision, as the script wrote it.

Cause
-----

In every wrong decision of release 1.3's rule the preamble starts late in frame 0 or in frame 1, so fold A holds only
the preamble's first chips or noise alone. The winner's score is then fold-A noise times a fold-B sum, and the peak
lands where the noise happens to be largest next to the fold-B sum: mostly the right code at the offset of the
pulse's half-height second sample, sometimes a code with a large cross-correlation to the true one. The two fold
magnitudes at the winner's peak show it:

.. list-table:: Fold magnitudes at the winner's peak, release 1.3's rule, all draws
   :header-rows: 1

   * - Decisions
     - Count
     - Median m_A / m_B
     - Range
     - Within 1/2 to 2
     - Median Q_top / Q_next
   * - wrong
     - 1,352
     - 0.06
     - 0.01 to 0.56
     - 1
     - 1.98
   * - right, preamble from the start of frame 0
     - 1,152
     - 1.00
     - 0.69 to 1.44
     - 1,152
     - 6.72

A preamble that fills both frames gives equal magnitudes up to noise, so the test that separates the two sets is the
balance of the two magnitudes at the peak, not the margin over the runner-up, which the wrong decisions clear by a
median factor of 1.98.

The rule
--------

A code passes only if, besides ``Q > THRESHOLD`` and ``peak >= PEAK_FLOOR``, neither fold's magnitude at its peak is
more than BALANCE times the other's. The statistic unit computes the bit from the two magnitudes that it already
holds, one cycle after them and in step with the score, and the CFAR keeps it beside each lane's peak and the code's
peak. It takes a comparison of each magnitude with the other doubled, four flops a lane and one for the code, no sum
and no division, and it changes nothing in the CFAR's schedule.

BALANCE was chosen on draws 0 and 1 alone, as the largest of 2, 3 and 4 with no wrong decision there. Draws 2 and 3
check the choice:

.. list-table:: Balance constant (moved: a right first-sweep decision of release 1.3 left to the second sweep)
   :header-rows: 1

   * - BALANCE
     - Wrong, draws 0-1
     - Wrong, draws 2-3
     - Moved, draws 0-1
     - Moved, draws 2-3
   * - none (release 1.3)
     - 695
     - 657
     - 0
     - 0
   * - 2
     - 0
     - 1
     - 18,952
     - 18,832
   * - 3
     - 5
     - 6
     - 14,724
     - 14,668
   * - 4
     - 15
     - 13
     - 12,646
     - 12,566

BALANCE is 2. On the same sweeps it beats both rules that run record R03 rejected:

.. list-table:: Rules on the same sweeps
   :header-rows: 1

   * - Rule
     - Wrong, draws 0-1 / 2-3
     - Right at start 0 lost
     - Missed by both sweeps
     - Lowest amplitude decided at start 0
   * - release 1.3 (Q, margin 1.5)
     - 695 / 657
     - 0
     - 140
     - 2.25
   * - balance, BALANCE 2
     - 0 / 1
     - 0
     - 140
     - 2.25
   * - per-fold test (each fold's magnitude at the peak over 4 times its own mean)
     - 2 / 1
     - 0
     - 140
     - 2.25
   * - margin of 2
     - 323 / 327
     - 32
     - 2,195
     - above 4.0

The per-fold test also needs a sum and a division per fold, which do not fit in the sweep's tail (review H5).

Before and after
----------------

.. list-table:: First sweeps and wrong decisions by group of rows, all four draws
   :header-rows: 1

   * - Rows (24 codes each)
     - Mode
     - Sweeps
     - Release 1.3: right, nothing
     - Release 1.3 wrong: code, PRF, phase or offset
     - Release 1.4: right, nothing
     - Release 1.4 wrong
   * - amplitude 8, F 1
     - full
     - 12,192
     - 7,160, 4,906
     - 7, 1, 118
     - 3,060, 9,132
     - 0
   * - amplitude 15, F 1
     - full
     - 12,192
     - 7,744, 4,218
     - 31, 6, 193
     - 3,059, 9,133
     - 0
   * - amplitude 2.25, F 1
     - full
     - 12,192
     - 4,376, 7,815
     - 0, 0, 1
     - 2,744, 9,447
     - 1
   * - amplitude 8, F 2
     - full
     - 12,192
     - 8,086, 3,816
     - 17, 3, 270
     - 3,068, 9,124
     - 0
   * - amplitude 8, F 8
     - full
     - 12,192
     - 9,182, 2,444
     - 17, 0, 549
     - 3,078, 9,114
     - 0
   * - amplitude 8, 40 ppm
     - full
     - 12,192
     - 6,939, 5,153
     - 4, 7, 89
     - 3,486, 8,706
     - 0
   * - amplitude 8, F 1
     - listen
     - 6,144
     - 3,617, 2,526
     - 0, 1, 0
     - 1,551, 4,593
     - 0
   * - amplitude 15, F 1
     - listen
     - 6,144
     - 3,934, 2,188
     - 16, 6, 0
     - 1,575, 4,569
     - 0
   * - amplitude 2.25, F 1
     - listen
     - 6,144
     - 2,182, 3,962
     - 0, 0, 0
     - 1,369, 4,775
     - 0
   * - amplitude 8, F 2
     - listen
     - 6,144
     - 4,138, 1,997
     - 9, 0, 0
     - 1,573, 4,571
     - 0
   * - amplitude 8, F 8
     - listen
     - 6,144
     - 4,849, 1,290
     - 5, 0, 0
     - 1,553, 4,591
     - 0
   * - amplitude 8, 40 ppm
     - listen
     - 6,144
     - 3,470, 2,672
     - 1, 1, 0
     - 1,777, 4,367
     - 0

Release 1.3's rule made 1,352 wrong first-sweep decisions in 138 of the 288 rows (107 code, 25 PRF, 1,220 phase or
offset); no second sweep decided wrongly under either rule. The balance rule made one, which release 1.3's rule makes
too: code 10 at amplitude 2.25, full rate, draw 2, arrival at sample 864 of 2,032, decided at offset 3 instead of 2
with m_A = 48 and m_B = 85 (a ratio of 0.56, inside the factor of 2) and Q 512 against 143. The second sweep decides
that arrival correctly.

.. list-table:: First sweep by arrival, all rows and draws
   :header-rows: 1

   * - Arrival in the pair
     - Sweeps
     - Release 1.3: right, nothing, wrong
     - Release 1.4: right, nothing, wrong
   * - 0 to 1/8
     - 13,824
     - 13,743, 81, 0
     - 13,740, 84, 0
   * - 1/8 to 2/8
     - 13,824
     - 13,347, 477, 0
     - 12,555, 1,269, 0
   * - 2/8 to 3/8
     - 13,824
     - 13,044, 780, 0
     - 1,596, 12,228, 0
   * - 3/8 to 4/8
     - 13,824
     - 11,313, 2,426, 85
     - 2, 13,821, 1
   * - 4/8 to 5/8 (frame 1)
     - 13,824
     - 6,313, 6,856, 655
     - 0, 13,824, 0
   * - 5/8 to 6/8
     - 13,824
     - 4,770, 8,652, 402
     - 0, 13,824, 0
   * - 6/8 to 7/8
     - 13,824
     - 2,720, 10,912, 192
     - 0, 13,824, 0
   * - 7/8 to 8/8
     - 13,248
     - 427, 12,803, 18
     - 0, 13,248, 0

The balance rule leaves almost every arrival after about the middle of frame 0 to the second sweep: 37,784 of the
65,677 right first-sweep decisions of release 1.3 move there, and the second sweep decides all of them correctly. Of
those, 14,230 came from arrivals in frame 1, where fold A held only noise, so release 1.3 decided them right by chance
(full_arrive_frame1 and full_arrive_late are such cases).

Criteria
--------

.. list-table:: The balance rule against the criteria of the job, all four draws
   :header-rows: 1

   * - Criterion
     - Result
     - Met
   * - no wrong decision in any row
     - 1 wrong decision (draw 2), above
     - no
   * - at start 0, the same decision as release 1.3 wherever it decides correctly
     - none lost, of 1,152 in the rows and 2,251 on the amplitude grid
     - yes
   * - the lowest amplitude decided at start 0 does not rise
     - 2.25 in both modes under both rules
     - yes
   * - noise alone decides nothing
     - none of 2,000 sweeps in each mode (highest Q 212 and 208 against 384)
     - yes
   * - every arrival decided correctly by the first or the second sweep
     - 140 arrivals, all at amplitude 2.25 (101 at full rate for codes 1 to 8, 39 in listen mode), are decided by
       neither sweep under either rule, because the second sweep, with the preamble in both frames, finds nothing at
       that amplitude; no other arrival is missed
     - no, at A_min

No rule within the schedule was found that meets every criterion on all four draws. The balance rule with BALANCE 2
is the best of those tried: it leaves no wrong decision on draws 0 and 1, loses no decision at the start of the pair's
first frame, and leaves one wrong decision in 110,016 first sweeps on draws 2 and 3, against 1,352 under release 1.3.
It goes into release 1.4 on those terms, and the remaining wrong decision and the misses at A_min are listed as
weaknesses. A_min rests on four draws at start 0, so an amplitude of 2.25 is at the edge of detection, where a sweep
with the preamble in both frames still misses now and then.

For every arrival that is decided, the decision comes from the first or the second sweep, so the worst latency over
arrival time stays the specification's 50.6 symbol periods at full rate and 54.2 in listen mode at 96 correlators.

What was not run
----------------

The run used reset THRESHOLD and PEAK_FLOOR only, F 2 and 8 and the carrier offset at amplitude 8 only, and the sweep
timing at 96 correlators for the second sweep. With the specification's start delay of 60 cycles the second sweep in
listen mode at F 1 takes frames 27 and 28 instead of 26 and 27; that pair was not run, and it holds the same preamble.
