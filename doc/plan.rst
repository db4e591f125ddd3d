Aalenian-PCC specification
==========================

Aalenian-PCC finds an IEEE 802.15.4 HRP UWB preamble whose ternary code and mean PRF are not known. It folds the
incoming samples modulo the symbol length of both PRFs, correlates two consecutive folds against all 24 preamble
codes at every code phase and sample offset, and raises ``wake`` when the peak of one code stands out of that code's
noise mean. The block is one flat level, ``pcc``, in ASAP7. The core runs at 1.06 GHz from the PLL at full rate and at
499.2 MHz from the ADC clock in listen mode. It holds six fakeram_256x64 SRAMs and ``N_CORR`` correlator cells.

Ports, registers and the behaviour seen at them are in the interface specification (doc/interface.rst). This
document specifies the function, the schedule, the pipeline, clocking, resets, crossings and the floorplan, and derives
the main sizes and budgets.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Clock
     - Function
   * - Ingress
     - ``pcc_ingress``, ``pcc_adc_fifo``
     - clk_adc
     - registers ``adc_data`` and ``adc_valid``, marks lost sample time, writes an 8-word asynchronous FIFO
   * - Fold engine
     - ``pcc_fold``
     - clk_core
     - sample and bin counters, read-modify-write of four bins a word, buffer rotation, SRAM port sharing
   * - Fold buffers
     - ``pcc_fold_ram`` (x6)
     - clk_core
     - wrappers of fakeram_256x64: buffers f16_0 to f16_2 (length-31 codes) and f64_0 to f64_2 (length-127 codes)
   * - Sweep sequencer
     - ``pcc_sweep``, ``pcc_code_rom``
     - clk_core
     - task and pass schedule, fold read addresses, code ROM, shadow loads and feed streams
   * - Broadcast
     - ``pcc_broadcast``
     - clk_core
     - root register and three register stages to every cell: 32 data bits, chips and pass control
   * - Correlator
     - ``pcc_lane``, ``pcc_corr_cell``
     - clk_core
     - 32 cells a lane, each with a code chain stage, a shadow stage, four 14-bit accumulators and a 56-bit result register
   * - Statistic
     - ``pcc_stat``
     - clk_core
     - one per lane: approximate magnitudes of both folds' sums and their product
   * - CFAR
     - ``pcc_cfar``
     - clk_core
     - per code: peak with its phase and offset, sum of scores, hypothesis count, threshold test, best code
   * - Core configuration
     - ``pcc_core_cfg``
     - clk_core
     - core side of the configuration and result crossings
   * - Registers
     - ``pcc_regs``
     - clk_reg
     - request/acknowledge port, configuration, results and status, ``wake``
   * - Clocking
     - ``pcc_clocks``
     - all
     - glitch-free core clock selector, test clock muxes, reset synchronizers

Kit cells are used only behind wrappers: ``pcc_clock_gate`` (ICG), ``pcc_clock_or3``, ``pcc_clock_mux``, ``pcc_sync``
(two-flop synchronizer) and ``pcc_reset_sync``. The SRAM stands behind ``pcc_fold_ram``.

``N_CORR`` is ``32 x LANES`` with ``LANES`` of 3, 4 or 5 (96, 128 or 160 cells). It is set by the package constant
``PCC_LANES``, which a build may define.

Samples and folds
-----------------

A sample is a 5-bit signed I and Q. Each ``adc_data`` word holds the earlier sample in bits 9:0 and the later one in bits
19:10, I in the low five bits of each. At full rate both samples are used (998.4 Msps). In listen mode only bits 9:0 are
used (499.2 Msps).

The fold lengths ``Nb`` follow from the preamble symbol of each PRF:

.. list-table::
   :header-rows: 1

   * - PRF
     - Code length L
     - Symbol (chips)
     - Nb full rate
     - Nb listen
     - D = Nb/L full
     - D listen
   * - 16 MHz (codes 1 to 8)
     - 31
     - 496
     - 992
     - 496
     - 32
     - 16
   * - 64 MHz (codes 9 to 24)
     - 127
     - 508
     - 1016
     - 508
     - 8
     - 4

The samples are counted from the last restart, sample ``t = 0`` being the first sample of the first FIFO word after it.
Both PRFs fold over common frames of ``NF = 1016 x F`` samples at full rate and ``508 x F`` in listen mode, where ``F``
is FOLD_SYMBOLS (1 to 8, reset value 1). Frame ``k`` holds samples ``k x NF`` to ``(k + 1) x NF - 1``, and its position
is ``u = t mod NF``.

- The length-127 fold of frame ``k`` takes every sample of the frame into bin ``t mod Nb127``.
- The length-31 fold of frame ``k`` takes the samples with ``u < F x Nb31`` into bin ``t mod Nb31`` and ignores the
  rest of the frame. Its bins are counted from the restart, not from the frame, so that every fold of this PRF has the
  same bin phase.

Both folds of a frame therefore cover the same interval, and a sweep correlates both PRFs over the same two frames.
A bin holds 8-bit signed I and Q. The first sample that reaches a bin in a frame is stored sign-extended; each later one
is added with saturation to the symmetric range -127 to +127. The symmetric range keeps every correlator sum inside 14
bits (at most 64 nonzero chips of magnitude 127, so 8,128).

One SRAM word holds four consecutive bins, bin ``4a + j`` in word ``a`` at bits ``16j + 7 : 16j`` (I) and
``16j + 15 : 16j + 8`` (Q). A fold takes 248, 254, 124 or 127 words. The engine collects four samples, reads the word
(unless this is the first symbol of the frame for that PRF), adds and writes it back. This is at most two SRAM accesses
in 4.25 core cycles at full rate and in 4 in listen mode. Because ``Nb``, ``NF`` and ``F x Nb31`` are multiples of four,
a group of four samples never spans two words or two frames.

Carrier offset
~~~~~~~~~~~~~~

A fold adds symbols coherently. A carrier offset ``f`` between the peers turns the signal by ``2 pi f T`` a symbol
(``T`` the symbol period), so a fold of ``F`` symbols keeps ``|sin(pi F f T) / (F sin(pi f T))|`` of the amplitude.
The statistic uses only the magnitude of each fold's sum, so the turn between the two folds costs nothing. Within one
symbol the correlator adds chips over the whole period, which keeps ``|sin(pi f T) / (pi f T)|``.

.. list-table:: Amplitude kept, channel 9 (7,987.2 MHz), T = 1.0176 us
   :header-rows: 1

   * - Combined offset
     - f T
     - Within a symbol
     - F = 1
     - F = 2
     - F = 4
   * - 10 ppm
     - 0.081
     - 0.989
     - 1.000
     - 0.967
     - 0.845
   * - 40 ppm
     - 0.325
     - 0.833
     - 1.000
     - 0.522
     - 0.237

FOLD_SYMBOLS therefore resets to 1. Larger values serve low channels or a known small offset.

Sweep
-----

A sweep correlates the two newest unread folds of each PRF (A the older, B the newer) against all 24 codes. It is made
of tasks, and each task of ``D`` passes, one for each sample offset ``s = 0 .. D - 1``. A pass streams the ``L`` bins
``s, s + D, ..., s + (L - 1) D`` of both folds of one PRF, one bin a cycle, to every lane.

Cell ``k`` of a lane that holds quarter ``q`` of code ``c`` tests phase ``p = 32 q + k``. Over a pass it forms

``A(c, p, s) = sum over j = 0 .. L-1 of chip_c[(p + j) mod L] x foldA[s + j D]``

and ``B(c, p, s)`` alike from fold B, each a complex sum held as 14-bit signed I and Q. The chips are +1, 0 or -1 and
are those of the IEEE 802.15.4 HRP UWB PHY preamble codes (IEEE Std 802.15.4, HRP UWB PHY, tables of length-31 and
length-127 preamble codes), code indices 1 to 8 of length 31 and 9 to 24 of length 127. Each has perfect periodic
autocorrelation. A length-31 code has 16 nonzero chips and a length-127 code 64.

Task order
~~~~~~~~~~

The length-31 codes come first. Task ``g`` of this PRF gives lane ``i`` the code ``1 + LANES x g + i`` (quarter 0), or
leaves the lane idle when that index exceeds 8. Cells 0 to 30 are active and cell 31 is idle.

The length-127 codes follow. Their 64 quarters are listed in order (code 9 quarters 0 to 3, code 10 quarters 0 to 3, and
so on), and task ``g`` of this PRF gives lane ``i`` the quarter ``LANES x g + i``, or leaves the lane idle past the
last. Cells 0 to 31 are active, except cell 31 of quarter 3 (phase 127 would repeat phase 0). Each code therefore scores
exactly ``H = L x D`` hypotheses: 992 or 1,016 at full rate, 496 or 508 in listen mode.

Code chain
~~~~~~~~~~

Each lane has a 2-bit code chain through its cells that steps once a cycle toward cell 0, so that cell ``k`` sees chip
``(p + j) mod L`` at step ``j`` of every pass. The chain returns to its start after ``L`` steps, so the passes of a task
need no reload. The chip that enters the top of a lane is:

- for a length-31 code, the chip leaving cell 0 of the same lane, entering cell 30;
- for a quarter whose next quarter of the same code is in the next lane up, the chip leaving cell 0 of that lane;
- for any other quarter (the top quarter of a code in this task), a feed stream from the code ROM, chip
  ``(32 (q + 1) + j) mod 127`` at step ``j``.

A task holds parts of at most two length-127 codes, so at most two feed streams run at once. Each lane also has a 2-bit
shadow chain that the sequencer fills from the code ROM during the previous task, and that is copied into the chain with
the first bin of the next task. The ROM holds 16 chips a word, and one read a cycle serves every shadow load and both
feed streams.

The chain, the feed streams and the pass control travel through the same three broadcast stages as the bins, so every
cell sees its chip and its bin in the same cycle.

Accumulation and unload
~~~~~~~~~~~~~~~~~~~~~~~

The first bin of a pass loads the four accumulators (A_I, A_Q, B_I, B_Q) with ``chip x bin``, and at the same edge the
finished sums of the previous pass move into the cell's result register, so passes follow each other with no gap. The
result registers of a lane then shift one result a cycle toward cell 0 and into the lane's statistic unit, cell 0 first.
A length-31 pass unloads cells 0 to 30 in its 31 cycles; a length-127 pass unloads all 32.

About half the chips of every code are zero, and a zero chip adds nothing, so the sums load only on a nonzero chip, on
the first bin of a pass and during a core reset. Once a pass has unloaded, the chain carries zeros, so a result
register loads only on the first bin of a pass, while its own result or the one above it is nonzero, and during a
core reset; a zero result that would take a zero holds instead. Neither enable changes what a cell holds in any
cycle. Synthesis turns each into a clock gate for the cell's 56 bits (Clock gating).

Statistic
~~~~~~~~~

The score of a hypothesis is the magnitude of the cross-product of its two fold sums, ``|A x conj(B)| = |A| |B|``,
computed with an approximate magnitude:

``m(I, Q) = max(|I|, |Q|) + floor(min(|I|, |Q|) / 2)``

``score = m(A_I, A_Q) x m(B_I, B_Q)``

Before the floor, ``m`` lies between 1.000 and 1.118 times the true magnitude, and the floor takes off less than 0.5,
so the score lies below 1.250 times ``|A| |B|``. Both magnitudes fit in 14 unsigned bits and the score in 28.

CFAR
~~~~

For each code the CFAR keeps the peak score, its phase and offset, the sum of all its scores (38 bits) and the number
of scores ``H``. Hypotheses are taken in the order quarter, offset, cell, each ascending, and the peak moves only to a
strictly greater score. Once a code's last score is in, the CFAR divides to find the code's peak-to-mean ratio in
units of 1/16:

``Q = floor(16 x H x peak / sum)``, or 0 when the sum is 0

``Q`` is at most ``16 x H``, so 14 bits hold it. A code passes when ``Q > THRESHOLD``, ``peak >= PEAK_FLOOR`` and,
from release 1.4, the two fold magnitudes at its peak are balanced: neither is more than ``BALANCE = 2`` times the
other (``m_A <= 2 m_B`` and ``m_B <= 2 m_A``). A silent input passes no code.

The statistic unit computes the balance bit from the two magnitudes that it holds for each score and hands it on in
step with the score. The CFAR keeps the bit beside each lane's peak, moves it with the peak, and takes it with the
code's peak when the quarters are merged. The bit is clear while the peak is zero.

The sweep decides only for the code with the highest ``Q`` (the lower code index on a tie), only if that code passes,
and only if its ``Q`` is more than 1.5 times the highest ``Q`` of the other 23 codes (``2 x Q_top > 3 x Q_next``).
It then reports code, PRF, phase, offset, peak and ``H``; otherwise it reports that no decision was made.
THRESHOLD and PEAK_FLOOR are sampled at the start of each sweep.

The ratio, the margin and the balance are there because of preambles that begin inside a pair. When fold A holds no
preamble or only its first chips, every score is fold-A noise times a fold-B sum. The peak then lands where the noise
is largest next to the fold-B sum, mostly at the right code's neighbouring offset (the pulse's second sample) and
sometimes on a code whose periodic cross-correlation with the true code is large. Such a sweep must decide nothing and
leave the decision to the next one, which sees two full folds. A preamble in both folds gives equal magnitudes up to
noise, while a wrong peak of this kind has a fold-A magnitude of a few hundredths to about half of fold B's, which the
balance test rejects.

.. list-table:: First sweeps over arrival time in the reference model (run record R17: all codes at amplitudes 8, 15 and 2.25 at F 1 and at amplitude 8 at F 2, F 8 and 40 ppm, both modes, arrivals every 16 x F samples, four noise draws, 110,016 sweeps)
   :header-rows: 1

   * - Rule
     - Wrong decisions
     - Right, at a pair's start
     - Right, over all arrivals
   * - Q with margin 1.5 (release 1.3)
     - 1,352 (107 code, 25 PRF, 1,220 phase or offset)
     - every one
     - 65,677
   * - Q with margin 1.5 and balance (release 1.4)
     - 1 (phase or offset)
     - every one
     - 27,893

The one wrong decision that remains comes from a preamble at amplitude 2.25 that starts 0.43 of the way into the
pair, whose fold-A magnitude at the neighbouring offset is 0.56 of fold B's. BALANCE was chosen on two of the four
noise draws; the remaining decision was found on the other two. The balance rule leaves almost every preamble that
starts after about the middle of frame 0 to the next sweep, which decides it correctly, so the latency for those
arrivals is the worst case over arrival time below. At amplitude 2.25 (the lowest at which every code is decided when
the preamble fills the pair) 140 of 27,648 arrivals are decided by neither of the first two sweeps, under either rule,
because that amplitude is at the edge of detection.

Sweep length
~~~~~~~~~~~~

A sweep takes ``ceil(8 / LANES) x D31 x 31 + ceil(64 / LANES) x D127 x 127`` cycles of passes, followed by a fixed tail
of ``T_TAIL = 64`` cycles for the last unload, the statistic and the CFAR. It is counted in clk_core cycles from its
first fold read to the cycle its result is ready, and it is the same for every sweep, mode and array size.

.. list-table::
   :header-rows: 1

   * - LANES
     - N_CORR
     - Full rate
     - Listen
     - Full rate scaled to 128
     - Listen scaled to 128
   * - 3
     - 96
     - 2,976 + 22,352 + 64 = 25,392
     - 1,488 + 11,176 + 64 = 12,728
     - 19,044
     - 9,546
   * - 4
     - 128
     - 1,984 + 16,256 + 64 = 18,304
     - 992 + 8,128 + 64 = 9,184
     - 18,304
     - 9,184
   * - 5
     - 160
     - 1,984 + 13,208 + 64 = 15,256
     - 992 + 6,604 + 64 = 7,660
     - 19,070
     - 9,575

The scaled figures must stay under 19,100 and 9,600 cycles, which the tail of 64 leaves 30 and 25 cycles of room at
160 correlators.

Array size
~~~~~~~~~~

The first synthesis at 128 correlators gave 64,925 cells (18,850 registers), 67,705 once placed. At 96 it gave 51,347.
96 correlators therefore come nearest the planned 50,000 cells as placed, and ``PCC_LANES`` is 3. The array builds at
3, 4 and 5 lanes, and the reference model and the search unit's own checks agree at each.

Buffer rotation
~~~~~~~~~~~~~~~

Each PRF has three buffers; buffer ``i`` of both PRFs is used together, so one rotation serves both. The engine writes
the buffer that no sweep holds. At each frame end:

- with no sweep holding buffers, the written fold becomes the newest complete fold, the one before it (if complete and
  consecutive) the second newest, and the engine moves to the third buffer;
- while a sweep holds two buffers, the fold just written is lost and the engine starts the same buffer again, so that it
  always holds the newest fold.

A sweep starts as soon as two consecutive complete folds exist that no sweep has read, once the last write of the newer
one is done. It holds both buffers of both PRFs until its last read, and then releases them. A restart discards every
fold and drops the sweep in progress without a result.

Decision latency
~~~~~~~~~~~~~~~~

The latency is counted from the start of the first of the two frames that the sweep decides on. With F = 1 a frame is
1.0176 us, so the pair is complete after 2.035 us. The sweep starts about 60 clk_core cycles later (the last write of
the fold, and 48 cycles of shadow loads for the first task), and its length follows. The latency ends in the clk_core
cycle in which the sweep's result is ready. DECIDED, RESULT and ``wake`` follow at the fourth clk_reg edge after that
cycle, or at the fifth if the result's toggle reaches the register side inside the setup window of the first.

.. list-table:: Decision latency in symbol periods (1.0176 us), reference model, T_TAIL 64, start delay 60 cycles
   :header-rows: 1

   * - N_CORR
     - Full rate
     - Listen
     - Worst over arrival, full rate
     - Worst over arrival, listen
   * - 96
     - 25.6
     - 27.2
     - 50.6
     - 54.2
   * - 128
     - 19.0
     - 20.2
     - 37.0
     - 40.2
   * - 160
     - 16.2
     - 17.2
     - 32.2
     - 34.2

At the chosen 96 correlators the listen-mode decision takes 27.2 symbol periods, 0.2 over the 27 that the requirements
give for the planned 128, which they accept for the smaller array with its slower sweep. A preamble that starts after
about the middle of frame 0 of a pair is left to the next sweep by the balance test (CFAR), so the worst case over
arrival time is two sweeps, which the reference model shows for every arrival that it decides (R17).

Restart
~~~~~~~

The fold restarts, and the sweep in progress is dropped, on any of these:

- a FIFO word marked as following lost sample time (a gap in ``adc_valid``, a word dropped at a full FIFO, or the first
  word after an ingress or core reset);
- a completed switch of the core clock;
- a change of FOLD_SYMBOLS.

Pipeline and budgets at SS, 0.63 V, 100 C
-----------------------------------------

.. list-table::
   :header-rows: 1

   * - Path
     - Cycles
     - Budget
   * - fold read address to SRAM
     - 1
     - 943 ps
   * - SRAM clock to output (218 ps and 10% derate), buffer and bin select, root register
     - 1
     - about 400 ps
   * - root to lane stage, lane stage to group stage (8 cells), group stage to accumulator
     - 3
     - at most 100 um of wire a stage
   * - fold address to accumulate
     - 5
     - the same for every cell
   * - chip select and 14-bit add loop
     - 1
     - about 450 ps with scan flop, OCV and uncertainty
   * - magnitudes and product
     - 4
     - absolute values, magnitudes, two partial products, their sum

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup uncertainty
   * - clk_pll
     - port ``clk_pll``
     - 0.943 ns
     - 28 ps
   * - clk_adc
     - port ``clk_adc``
     - 2.003 ns
     - 60 ps
   * - clk_core
     - output of the core clock selector
     - as its master
     - as its master
   * - clk_reg
     - port ``clk_reg``
     - 10 ns
     - 300 ps
   * - scan_clk
     - port ``scan_clk``
     - 10 ns
     - 300 ps

Hold uncertainty is 8 ps on every clock.

The core clock selector is three clock gates, on clk_pll, clk_adc and scan_clk, into one OR3. The enable of the clk_pll
gate is a register clocked by clk_pll and that of the clk_adc gate a register clocked by clk_adc. Each is set only after
the other side's enable, synchronized into its own domain, has been seen low, so that one gate always stops before the
other starts and the switch is glitch-free. The scan_clk gate is enabled by ``scan_mode``, and ``scan_mode`` clears both
functional enables asynchronously; a clock gate's latch turns an enable that falls while its clock is low into no
pulse at all. The selector registers are reset by the core reset only. The clk_adc enable resets to on, so that clk_core
runs during and after a core reset in listen mode. The mode requested by the register port reaches both sides through
synchronizers, and a switch in either direction needs clk_pll running.

The ingress clock and the register clock each pass a test mux that selects scan_clk in scan mode, so that every scan
flop shifts on scan_clk.

.. list-table::
   :header-rows: 1

   * - Mode
     - clk_core master
     - Clocks defined
     - Held by case analysis
   * - func
     - clk_pll
     - clk_pll, clk_adc, clk_reg, clk_core
     - ``scan_mode`` 0, ``scan_en`` 0, selector on clk_pll
   * - listen
     - clk_adc
     - clk_adc, clk_pll (selector registers only), clk_reg, clk_core
     - ``scan_mode`` 0, ``scan_en`` 0, selector on clk_adc
   * - shift
     - scan_clk
     - scan_clk, clk_core, and clk_pll and clk_adc for the selector registers
     - ``scan_mode`` 1

In shift, ``scan_en`` is a timed input on scan_clk, so the enable net, shift paths and capture paths are timed at 10 ns.
The flow's own SDC leaves ``scan_en`` free, and the flow repairs hold in the shift mode as well, so that the chain hops
between the register root (about 120 ps of insertion) and the clk_core tree are repaired where shift needs it. The
ingress root is balanced with the clk_core tree, because clk_adc reaches both. In func and listen the scan ports' paths
to and from the chain ends are bounded by one scan_clk period with ``set_max_delay -ignore_clock_latency`` and keep their
hold checks, because the flops' scan-input checks in Liberty do not depend on ``scan_en``. In listen mode the clk_adc
gate passes clk_adc without inversion, so every rising edge of clk_core is a rising edge of clk_adc, at the same time in
the RTL. The FIFO paths from clk_adc to clk_core are therefore timed as synchronous 2.0 ns paths.

Clock gating
~~~~~~~~~~~~

Synthesis turns the load enables of the registers into clock gates (ICG), one gate for each set of 8 to 64 bits that
share an enable: two in each correlator cell, for its sums and its results, and gates in the CFAR, the sweep, the
fold engine, the statistic units, the core configuration, the FIFO words (on the ingress clock) and the register
port (on the register clock). A set of fewer than 8 bits keeps its multiplexer. The selector's own registers, its
three gates and the SRAM clocks are never gated. Every enable comes from registers, and none is held by case analysis
in any mode. The registers with a reset take it synchronously inside their load condition, so their gate is open
while the synchronized reset is active; the correlator cell's enables, whose registers have no reset, name the reset
too. The test enable of every gate is ``scan_en``, so every gate is open in shift and the chains are those of the
ungated design; the stitcher counts a gated register in the domain of the clock ahead of its gate.

The gates stand at the leaf level of the tree. The tree builder takes each gate's clock pin as a sink and builds
nothing behind a gate, and each gate is sized by its load (ICGx8DC in SLVT for 33 to 64 registers, ICGx5 and ICGx3
for fewer), so that it drives its registers as a leaf buffer would. A gate whose registers spread over more than 30
um is split by place into copies on the same clock and enables, and every gate stands at the centre of its registers. A gated register is later than an ungated one by
about a gate's delay, which the 80 ps of skew hold. The measures count registers and SRAM clock pins as the sinks and
report the gates' clock pins apart.

The insertion budget of clk_core, from either source port to any sink, is 350 ps: selector 50, trunk 90, tree 180 and
30 of margin, with 80 ps of skew. The trunk and the tree are built as one tree from the selector's output, so only the
selector's share and the total can be measured. The selector and the whole tree use SLVT cells, but for the AND3 of
the duty balance below, and the tree above its leaves routes on M5 to M7 at double spacing.

At full rate a clk_pll half period is 471.5 ps, so the selector may distort the duty cycle by at most 1.5 ps before a
clk_core phase falls under the 470 ps that the requirements set. clk_core is defined at the selector output, so the
phase is held there. The OR3x4 first placed fell about 30 ps later than it rose at SS, because an OR3 output falls
through three series p-transistors (45 ps against a 20.5 ps rise) and the buffers ahead of it also fall more slowly.
An AND3 (RVT) with two inputs tied high therefore stands ahead of the OR3's clk_pll input, because its own slow edge
is the rise, and the clk_pll gate and the OR3 are sized (ICGx2, OR3x1) so that both phases at the selector output
stay above 470 ps at every corner. These three cells, the other two gates, the tree's first buffer after the OR3 and the clk_pll trunk ahead of the
selector (a BUFx24 at the port, a BUFx12f at the selector and a BUFx4 to the selector's own flops) keep the cells
and places that the phase was measured on at release 1.0, and are kept from resizing. The
tree below the selector narrows the low phase by a few picoseconds more on the way to the registers, which their own
pulse-width checks cover.

The AND3 takes about 38 ps at SS, so clk_pll reaches the selector output about 150 ps after its port, against the 140
ps (trunk 90, selector 50) of the budget, and the tree takes about 160 ps of its 180.

A core reset at full rate clears the clk_pll enable and sets the clk_adc enable at once, so the clk_core phase in
which it falls can end early, at the next clk_adc edge. This is the one exception to the break-before-make order. It
can only happen while ``rst_core_n`` is low, when every clk_core register is either held in reset, which the
synchronized reset reasserts on each following clk_adc edge, or is loaded before use.

Resets and crossings
--------------------

``rst_adc_n``, ``rst_core_n`` and ``rst_reg_n`` are asserted asynchronously and released through a reset synchronizer
in their own domain. Only the reset synchronizers and the clock selector registers have an asynchronous reset, because
no ASAP7 scan flop has one, and these 23 flops are left out of the scan chains, as are the eight synchronizer flops of
the selector that run on clk_pll and clk_adc alone and the nine flops that releases 1.5 and 1.6 add (below). Control registers,
the toggles of the crossings among them, reset synchronously; datapath registers that are loaded before use have no
reset.

Crossings use three schemes:

- two-flop synchronizers for single bits, the FIFO's Gray pointers and the toggles of held data;
- qualified data: FIFO words, configuration and results are held stable in registers while a synchronized toggle
  announces them;
- reset synchronizers.

Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` of one period of the faster clock, with
``set_false_path -hold``.

A reset of either FIFO side empties the whole FIFO: each side's reset, synchronized into the other side, clears that
side's pointer. Each side's reset also reaches the receiving side of every toggle crossing, so the receiver follows the
sender's toggle without raising an event while either side is in reset. The register side sends the whole configuration
after its own reset and after each core reset, once both are out of reset.

A reset synchronizer's output falls as the reset input falls, at any time against its clock. A register that such an
output of another domain's reset clears is cleared cleanly at the next edge, but a register that it only masks (a load
enable, an event) would take the old or the new value bit by bit when the fall meets the register's setup window.
Logic of that kind takes the other domain's reset from a seen copy instead, a second two-flop synchronizer in its own
clock behind the reset synchronizer, which changes only at a clock edge. The register side takes its own reset in the
same way:

.. list-table::
   :header-rows: 1

   * - Seen copy
     - Clock
     - Masks
     - Cleared by the reset synchronizer itself
   * - ``u_rst_core_reg_seen``
     - clk_reg
     - the configuration send, the result event and the result toggle's stages
     - nothing
   * - ``u_rst_reg_core_seen``
     - clk_core
     - the configuration load
     - nothing
   * - ``u_rst_core_adc_seen``
     - clk_adc
     - the FIFO write and the lost mark
     - the FIFO's write pointer and its read pointer synchronizer
   * - ``u_rst_reg_seen``
     - clk_reg
     - the whole register side, as its synchronous reset
     - nothing

A seen copy starts two or three edges after the reset input falls and ends two edges after the reset synchronizer's
output rises, four edges after the reset input rises. A register that it masks therefore takes a whole event, a whole
configuration or a whole FIFO word, or none. Words that the ingress writes after the core reset falls and before the
FIFO write follows it are never read, because the cleared pointer writes their slots again before the read side,
itself cleared by the core reset, reaches them.

The core's configuration load is masked by the register reset's seen copy alone. A mask that also took the
synchronizer's output would fall between clock edges when a second ``rst_reg_n`` pulse comes while the seen copy of a
first one is still low, and the configuration's clock gates would resolve apart. With the seen copy alone, a resend
that reached the core while clk_core was stopped (listen mode with clk_adc stopped) would be followed without a load,
because its change reaches the compare at the third clk_core edge after the restart, while the seen copy is low. A
register reset while clk_adc is stopped can also leave the register side's send toggle equal to the core's
acknowledge while the core still holds an older change, so the resend's registers change under a pending load.
clk_adc must therefore run from the fall of ``rst_reg_n`` until the register side has resent the configuration, as
the integration notes require.

In the ingress and the core a reset synchronizer's output is used directly, also as a mask of registers that it does
not clear. Every register that it reaches is cleared again at the next edge or loaded again before its value is used,
and what leaves the domain in the cycle of the fall is a single bit (the mode request) or is taken only by logic that
the same reset holds at that time: the result toggle, whose compare the register side masks with ``u_rst_core_reg_seen``,
and the FIFO pointers (below). The register side's acknowledge, read data, ``wake`` and configuration send leave their
domain at the edge at which they are computed, so the register side takes its own reset from ``u_rst_reg_seen``. It
enters reset at the third clk_reg edge after ``rst_reg_n`` falls, or the fourth if the fall meets the first edge's
window, and leaves it at the fourth edge after ``rst_reg_n`` rises. Until it enters reset it answers requests and
sends configurations as usual, each whole (interface specification, Resets).

A sending side clears its pointer or toggle at the first edge of its own clock in reset, while the receiving side's
view of that reset can end soon after the reset input rises. Each receiver covers the sender's first edge in reset:

- The core clears its result toggle within a clk_core cycle of the reset input's fall, which can be as early as the
  register side's reset synchronizer sees it, and the seen copy follows two or three clk_reg edges later. The
  register side's result toggle therefore passes three stages, which the seen copy clears together with the seen
  toggle, so the toggle reaches the compare no earlier than the mask takes effect, every stage and the core's toggle
  are 0 once the mask has held for an edge, and the change is never counted as a sweep.
- The write side's pointer clear falls between clk_adc edges, so the pointer can be mixed after the first clk_adc edge
  of either reset and is clear from the second, 2.0 ns after the fall at most. The FIFO's read side stays clear for
  two more clk_core edges after its view of either reset ends (four clk_core edges after the reset input rises in
  all, 3.8 ns at full rate), so it never takes the old or a mixed write pointer.
- The write side's view of ``rst_core_n`` lasts two clk_adc cycles, which covers the read side's first clk_core edge.
- The core's mask of ``rst_reg_n`` can end before the register side enters reset, so a short register reset can make
  the core take the configuration that it was last sent once more, which changes nothing, because the send registers
  change only at a clk_reg edge and only while the send toggle matches the core's acknowledge, and the core has
  acknowledged every change when clk_adc runs.

With the seen copies and these four measures, any reset pulse that the synchronizers see takes the block through the
reset as the interface specification states, and the minimum pulses there come from the kit's pulse-width limits
alone.

Floorplan
---------

The core is a 1.3:1 rectangle sized for 47% utilization (cells, taps and macros over the core) from the synthesized
area after scan insertion. A keep-out of 20 x 24 um for the PLL sits at the southeast corner of the core, with a
placement blockage and routing blockages on M1 to M4.

The six SRAMs (16.72 x 42.0 um each) stand in two columns of three in the west third, with their pin edges facing a
shared channel: the length-31 column, mirrored, on the west and the length-127 column on the east. The fold engine,
the buffer select and the broadcast root sit in that channel, and the ingress and FIFO between the west pins and the
first column. The lanes fill the east two thirds as horizontal bands, lane 0 at the top and the last lane at the bottom,
shortened by the keep-out. The statistic units sit at the unload ends of the lanes, and the CFAR and registers near the
north edge. The core clock selector sits at the centroid of the clk_core sinks.

Pins: the ADC interface on the west edge, clk_pll on the south edge beside the keep-out, and the register port, wake,
``rst_core_n`` and scan on the north edge. Signals route on M2 to M7 and reach the cells' M1 pins through V1, as the
kit's stock blocks do, and clock trunks route on M5 to M7. The SRAMs block M1 to M4, so signals cross them on M5 to
M7.

The power grid has M1 and M2 rails, straps on M5 and M6, straps over the SRAMs' M4 supply pins, and vertical M7 straps
every 40 um that are the block's supply pins, because the abstract obstructs M7 over the whole block for its own
wires. Its static drop depends on where the chip grid feeds it. The sign-off feeds each M7 strap where a chip grid of
horizontal M8 straps every 20 um crosses it (40 points a net), and the integration notes require that grid. The M7
and M5 straps carry the current vertically between the M8 straps, so the pitch of the chip grid sets most of the drop:
with M8 straps every 40 um the drop is 3.49%, over the 3% limit. Release 1.3 adds M7 straps between them, so that a
grid every 40 um meets the limit (section Metal-only ECO of release 1.3).

Functional ECO of release 1.2
-----------------------------

Release 1.2 is release 1.1's routed layout with the two reset fixes above, built as a functional ECO. The RTL, the
testbench and release 1.1's flow stay as released, so make rebuilds release 1.1's database from this checkout, and the
ECO stage starts only if the rebuilt ECO DEF has the MD5 of release 1.1's release run. The RTL and bench changes are
patches in eco/, which make applies to a copy. The patched RTL is synthesized by the same script, and the ECO copies
the next-state and reset logic of the changed and added registers from that netlist into the base database, by the
registers' names.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers
     - Logic
   * - register side's result synchronizer held during the core reset
     - ``u_regs.u_held_sync`` stage 1 and 2
     - an AND of the toggle and the core reset before stage 1, a NOR of stage 1 and the core reset before stage 2
   * - FIFO read side's reset held two more edges
     - ``u_fifo.u_rd_peer_hold`` stage 1 and 2 (new)
     - two reset-synchronizer flops with their tie and inverters, between the core side's view of ``rst_adc_n`` and
       the read side's clear

The planned size of the patch is at most 12 cells added (the gates of both changes, the two flops and up to two hold
buffers), 6 cells removed, 24 nets routed again, and no base cell moved or resized. The new flops are reset
synchronizer flops without a scan twin, so the scan chains do not change; they take their clock from the leaf of the
synchronizer that they extend. The selector, its AND3, the tree's first buffer and the clk_pll trunk keep their cells
and places. signoff/pcc_1_2.toml signs the ECO off with the block's limits, a frozen table that starts at release
1.1's ECO DEF, and goals on the frozen figures.

Metal-only ECO of release 1.3
-----------------------------

Release 1.3 lets the chip feed the block from horizontal M8 straps of each net every 40 um at any position, instead of
every 20 um. It is release 1.2's routed layout with supply metal added on M7 and V6 only: no cell is added, removed,
moved or resized and no signal or clock wire moves.

The chip's M8 rows of each net cross the M7 straps, which run from the core's south edge at y = 3.24 um to its north
edge at y = 154.14 um, at one of any 40 um positions. A position is the distance p of the first row above the straps'
south end (0 <= p < 40 um): p near 0 gives four crossing rows and an unfed north end of about 31 um, p just under 40
gives three rows and an unfed south end of almost 40 um. On release 1.2's layout the drop is 3.02% to 3.59% at p =
0, 10, 20, 30, 35 and 39 um, over the limit at every one (run record R15).

Split of the worst point's drop at p = 35 um (VDD, 25.1 mV at a clock buffer over the SRAM channel, fed from the
strap at x = 60.24 um, along the path of largest current-weighted resistance):

.. list-table::
   :header-rows: 1

   * - Part
     - Drop (mV)
     - Share
   * - M7 straps
     - 20.79
     - 82%
   * - M2 rails
     - 2.10
     - 8%
   * - M6 straps
     - 1.70
     - 7%
   * - V2 to V6 cuts, M1 and M5
     - 0.67
     - 3%

VSS splits the same way (82% in M7, 2.54 mV in M1). The M8 pitch moves the M7 part alone: it sets how far a strap
carries a 40 um column's current to its unfed ends. The lower layers carry current across at most half of the 5.4 um
strap pitch, whatever the chip grid.

The M7 part falls with the number of straps of each net that share a column's current. A strap of 0.288 um
(1.392 ohm/um) that gives 20.8 mV over the current-weighted 14.5 um of its path carries about 1.03 mA. With two more
straps of each net in every 40 um column, at its thirds, the M7 part falls to a third, 6.9 mV, or about 8.3 mV if a
tenth of the M6 straps that the new straps cross cannot be reached because signal wires lie in the way. The whole
drop is then about 12.8 mV (1.8%). One more strap per column gives about 16.4 mV (2.3%), with little margin for
the pieces that cannot be full-height, so the change uses two. The kit allows M7 widths up to 0.544 um, but only
the 0.288 um power via has a rule, so the new straps are 0.288 um wide like the existing ones.

Over the logic, M7 carries signal wires across the whole height, so no full-height corridor exists there. The ECO
(flow/pcc/eco_1_3.tcl, ``make eco-1-3``) places each new strap as pieces on M7 tracks within 2 um of its line, where
no signal wire lies within 0.080 um, no clock wire within 0.300 um and no supply shape within 0.096 um, each piece
reaching from one M6 strap of its net to another, and joins each piece to every M6 strap of its net that it crosses
with a full via array of the power via rule. The new pieces are part of the VDD and VSS pins.

signoff/pcc_1_3.toml signs the ECO off with the block's limits, a frozen table that starts at release 1.2's ECO DEF
and keeps the ports, netlist, clock tree, placement, pins, pin order, outline and M1 to M5 with their cuts, and goals
of no cell added, removed, resized or moved and at most two nets routed again (VDD and VSS, which the frozen check
counts because the new V6 arrays change them on M6). Its feed is the 40 um grid at p = 35 um, the worst position of
the trial. The integration notes fix no position rule, because the drop is under the limit at every position run.

Functional ECO of release 1.4
-----------------------------

Release 1.4 adds the balance test of the CFAR to release 1.3's routed layout as a functional ECO. The RTL, the
testbench and the flows of releases 1.1 to 1.3 stay as released, so make rebuilds release 1.3's layout from this
checkout, and the ECO stage (``make eco-1-4``) starts only if release 1.3's ECO DEF has the MD5 of release 1.3's
release run. The RTL and bench changes are eco/rtl_1_4.patch and eco/bench_1_4.patch, applied with release 1.2's
patches to a copy in build/eco_1_4/, with the bench cases that the reference model gives under the release 1.4 rule.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
   * - statistic, each lane
     - ``balanced_early``, ``score_balanced`` (new, every cycle)
     - two comparisons of one magnitude with the other doubled
   * - CFAR, each lane
     - ``balanced`` (new, with the peak), ``hand_balanced`` (new, with the hand-on registers)
     - a multiplexer with the peak's
   * - CFAR
     - ``open_balanced`` (new, with ``open_peak``), ``top_passed`` (changed)
     - the pass test with the bit

flow/pcc/eco_1_4_cone.tcl takes the patched netlist's cones of the 13 new registers and ``top_passed`` back to
registers and clock gates, and flow/pcc/eco_1_4.tcl builds them in the base database. A gate of the patched netlist
is realized by a base gate or net with the same function on the same signals where one exists, found by simulating
both netlists from 1,024 random register states, and otherwise as a new cell. A new register behind a clock gate takes
the gated clock of the base gate whose enable has the same signature (the hand-on registers' gates for
``hand_balanced``, ``open_peak``'s gate for ``open_balanced``); the others take the leaf of their nearest ungated
clk_core register. The statistic unit's magnitude registers feed the block's worst setup path, into the partial
products, so the comparators read each magnitude through a buffer of their own beside the net's driver, and new cells
on paths under the layout's worst slack take their cell's SLVT flavour. Base cells stay locked, fill comes out only
around the new sites, and only the nets whose pins change are routed again.

The new registers are scan flops, each placed in a chain after the nearest clk_core flop, ahead of any domain change,
and flops of the layout move between neighbouring chains until every chain holds 1,845. The selector, its AND3, the
tree's first buffer and the clk_pll trunk keep their cells and places.

The planned size, from the patched netlist against the layout before the first trial, was 304 cells added (13 flops,
194 gates, 84 magnitude buffers and up to 13 hold buffers), 5 removed (the old pass test, read by ``top_passed``
alone) and 573 nets routed again. The plan did not count the flops of the layout that change chains to keep the
lengths equal, three nets each, so the goal on nets was set to 624 once the trials showed 17 such moves.
signoff/pcc_1_4.toml signs the ECO off with the block's limits, a frozen table that starts at release 1.3's ECO DEF
and keeps the placement, ports, pins, pin order, outline and clock tree with the new clock sinks and the removed gates
under except, the 40 um chip grid's feed, and goals on the frozen figures.

Functional ECO of release 1.5
-----------------------------

Release 1.5 adds the seen copies of other domains' resets and the result toggle's third stage (Resets and crossings)
to release 1.4's routed layout as a functional ECO. Releases 1.1 to 1.4 stay as released, so make rebuilds release
1.4's layout from this checkout, and the ECO stage (``make eco-1-5``) starts only if release 1.4's ECO DEF has the MD5
of release 1.4's release run. The RTL change is eco/rtl_1_5.patch, applied after the patches of releases 1.2 and 1.4
to a copy in build/eco_1_5/. The bench is release 1.4's, reading the cases from that copy (eco/bench_1_5.patch).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
   * - clocks
     - ``u_rst_core_reg_seen``, ``u_rst_reg_core_seen``, ``u_rst_core_adc_seen`` (new, two stages each)
     - an inverter before each stage, and an AND of the inverted outputs of ``u_rst_reg_core`` and its seen copy for
       the configuration load
   * - register side
     - ``held_late`` (new), ``held_seen`` (changed)
     - a NOR of each one's input and the seen core reset
   * - ingress
     - ``lost`` (changed)
     - its next state with the seen core reset
   * - loads moved
     - the send, event and result toggle logic of the register side, the core's configuration load and the FIFO write
     - from the reset synchronizers' outputs to the seen copies, and from the second stage of the result toggle to the
       third

flow/pcc/eco_1_5_cone.tcl takes the patched netlist's cones of the seven new registers, ``held_seen`` and ``lost``
back to registers, and flow/pcc/eco_1_5.tcl builds them in the base database by the method of release 1.2 (a base
gate with the same cell on the same nets serves again), after moving the loads above. The FIFO's write pointer keeps
the ingress reset synchronizer's own output, so of that output only the gate of the FIFO write moves, the one that
also reads the ingress's valid register. In the layout the lost mark shares a gate with the pointer's clear, so it
takes a new cone, and the three gates of its old one go. Each new flop takes the clock leaf of the base register that
feeds it. The seven new flops are left out of the scan chains, as the reset synchronizers are, so the chains stay
release 1.4's eight of 1,845. Base cells stay locked, fill comes out only around the new sites, and only the nets whose
pins change are routed again.

The whole trial added 21 cells (7 flops and 14 gates, 7 more gates of the lost mark's cone served by the layout),
removed 3 and routed 39 nets again, with no hold buffer and no new SLVT cell. The frozen check counts 45 nets: the 39,
the 3 nets of the removed gates and 3 neighbours that the router moved. signoff/pcc_1_5.toml signs the ECO off with the
block's limits, a frozen table that starts at release 1.4's ECO DEF and keeps the placement, ports, pins, pin order,
outline and clock tree with the new clock sinks and the removed gates under except, the 40 um chip grid's feed, and
goals of those figures.

Functional ECO of release 1.6
-----------------------------

Release 1.6 adds the register side's second reset synchronizer ``u_rst_reg_seen``, clears the FIFO read side's hold
by the core reset too, and masks the core's configuration load by the seen copy of the register reset alone (Resets
and crossings), on release 1.5's routed layout as a functional ECO. Releases 1.1 to 1.5
stay as released, so make rebuilds release 1.5's layout from this checkout, and the ECO stage (``make eco-1-6``) starts
only if release 1.5's ECO DEF has the MD5 of release 1.5's release run. The RTL change is eco/rtl_1_6.patch, applied
after the patches of releases 1.2, 1.4 and 1.5 to a copy in build/eco_1_6/. eco/bench_1_6.patch points the bench at
that copy's cases and moves its register reset checks to the new edges: ``reg_ack`` and ``wake`` low from the fourth
clk_reg edge with ``rst_reg_n`` low, and the first request after the reset acknowledged in the cycle after the fifth
edge after the rise.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic
   * - clocks
     - ``u_rst_reg_seen`` (new, two stages)
     - an inverter before each stage
   * - FIFO
     - ``u_rd_peer_hold`` (changed asynchronous clear)
     - a NOR of the inverted outputs of ``u_rst_adc_core`` and ``u_rst_core`` in place of release 1.2's inverter of
       ``u_rst_adc_core``
   * - core configuration
     - none
     - the load reads the inverted output of ``u_rst_reg_core_seen`` in place of release 1.5's AND of it and
       ``u_rst_reg_core``'s, which goes
   * - loads moved
     - every load of ``u_rst_reg``'s output, all in the register side
     - to ``u_rst_reg_seen``'s output

flow/pcc/eco_1_6_cone.tcl takes the patched netlist's cones of the two new flops back to registers, and
flow/pcc/eco_1_6.tcl builds them in the base database by the method of release 1.2 after moving the loads, clocks each
new flop from the leaf of ``u_rst_reg``, adds the NOR of the FIFO hold, and moves the load of release 1.5's mask gate
to the seen copy. The two new flops are left out of the scan
chains, as the reset synchronizers are, so the chains stay release 1.5's eight of 1,845. Base cells stay locked, fill
comes out only around the new sites, and only the nets whose pins change are routed again.

The goals were set before the first trial from the planned change: at most 8 cells added (the 2 flops, their 2
inverters, the NOR and up to 3 hold buffers), 2 removed and 16 nets routed again. The mask change came after the first
trial, from the review of the change, and stays within them: the final trial added 5 cells with no hold buffer and no
new SLVT cell, removed release 1.2's inverter and release 1.5's mask gate, and routed 11 nets again.
signoff/pcc_1_6.toml signs the ECO off with the block's limits, a frozen table that starts at release 1.5's ECO DEF and
keeps the placement, ports, pins, pin order, outline and clock tree with the two new clock sinks and the two removed
gates under except, the 40 um chip grid's feed, and those goals.
