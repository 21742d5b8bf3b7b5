Carnarvon-ACE plan
==================

Carnarvon-ACE is the E6 authenticated-code acquisition engine of a Galileo
commercial-service timing receiver. It captures a snapshot of 4-bit I/Q
baseband, builds the encrypted E6-C pilot and E6-B data codes of up to 16
satellites from an AES-128 counter-mode keystream, and searches code phase
and Doppler by FFT correlation. Hits leave on a 64-bit valid/ready port. The
engine is one flat level, ``ace``, in sky130 (``sky130_fd_sc_hd`` and the
kit's SRAM macros) at a 102.3 MHz core clock. The ports and registers are
specified in the interface document. This page gives the units, their
arithmetic and schedules, the memories, clocks and resets, and the floorplan.

Data flow
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Job
   * - ``fe_capture``
     - ``fe_clk``
     - capture flops beside the pins, sample register, FIFO write side
   * - ``sample_fifo``
     - both
     - 16 x 8-bit register FIFO with Gray pointers
   * - ``carrier``
     - ``core_clk``
     - carrier NCO, complex mix, sum of 4, requantization to 4-bit I/Q
   * - ``snapshot``
     - ``core_clk``
     - ping-pong control, block tag, sample-arrival watchdog
   * - ``regs``
     - ``reg_clk``, ``core_clk``
     - handshake and crossing, register file, key store
   * - ``cipher``
     - ``core_clk``
     - iterative AES-128 in counter mode
   * - ``code_builder``
     - ``core_clk``
     - segment starts, cipher jobs, keystream to code chunks
   * - ``sequencer``
     - ``core_clk``
     - snapshot schedule, hypothesis queue, pilot search, data confirmation, hits
   * - ``result_port``
     - ``core_clk``
     - 4-entry result queue, registered valid/ready output
   * - ``lane`` (x ``LANES``)
     - ``core_clk``
     - radix-2 FFT correlator with its own two working banks
   * - ``trk_feedthrough``
     - ``trk_clk``
     - two register stages, 144 bits

A snapshot runs as follows. Capture fills one half of the ping-pong with
1,024 decimated samples (100.1 us) and records ``tag_time`` at its first
sample. From that tag the code builder computes each enabled satellite's
segment start, the cipher produces the keystream, and the builder writes one
code chunk of 16 satellites x 2 codes x 256 chips. When the block is
complete, and the other half's search has ended, the halves swap. Lane 0
transforms the new block into its 1,024-point spectrum, and the sequencer
then hands out hypotheses (satellite, code, Doppler bin) to free lanes. A
pilot peak at or above its threshold queues a data hypothesis at the same
bin, and a data peak within one lag of the pilot lag makes a hit. Meanwhile
the other half captures the next block and the builder makes its chunk.

Capture and carrier removal
---------------------------

The rising edge of ``fe_clk`` captures I[3:0] and the falling edge Q[3:0].
At the next rising edge the pair is written into the sample register as
{I, Q} and then into the FIFO. The carrier unit reads one sample whenever
the FIFO is not empty, so it takes 40.92 MSa/s, one sample every 2.5
``core_clk`` cycles on average.

Arithmetic, per input sample n of a block (n counts from 0 at the first
sample read after capture of the block is armed):

* Phase: phi(n) = n x CARRIER_STEP modulo 2^32, so the NCO restarts at 0 for
  each block. The table index is k = phi[31:27].
* Table: c(k) = round(31 cos(2 pi k / 32)) and s(k) = round(31 sin(2 pi k
  / 32)), 6-bit signed.
* Mix: mI = I c + Q s and mQ = Q c - I s, which is (I + jQ) e^(-j phi).
* Sum of 4: samples 4m to 4m+3 give AI(m) and AQ(m).
* Requantization: each of AI and AQ is divided by 2^qshift, rounded half to
  even, and saturated to -7..7. With qshift = 0 it is only saturated.

Decimated sample m is the byte {I[3:0], Q[3:0]} written at address m of the
half being captured (10.23 MSa/s, two samples a chip).

The sample read in the cycle of the arm is sample 0, and older samples
still in the pipeline, a partial group of four among them, are dropped. A
change of CARRIER_STEP takes effect from the next sample, and the phase
keeps accumulating from where it is. qshift applies when a group of four
is requantized.

Snapshot and ping-pong
----------------------

Each half is free, capturing, full or searching. With CTRL.run set, capture
takes a free half, arms the carrier, and latches ``tag_time`` on the edge at
which it writes decimated sample 0. The block is complete at sample 1,023
and then takes the next snapshot number (blocks count from 0 after reset).
A full half starts its search as soon as no search is running and its chunk
is built. When a search ends its half becomes free.

Watchdog: while a half is capturing, 32 ``core_clk`` cycles without a FIFO
sample discard the block, set STATUS.fe_lost and re-arm capture of the same
half, which takes a new tag at its next sample 0. A ``fe_rst_n`` does the
same without setting the flag. Clearing CTRL.run stops capture at once and
discards a partial block, and a search that runs goes on to its end.

Capture alternates halves after each complete block. A block that
completes while the other half is still searched waits full, capture
stops until that search ends, and blocks are searched in capture order. A
discarded block re-arms the same half and takes no snapshot number. The
watchdog counts only after the armed block's first sample, so a silent
front end sets fe_lost once and capture then waits armed. A discard in the
cycle of sample 1,023 wins. The code builder takes one chunk at a time, and
a tag that arrives while it still builds the other half's chunk waits
(about 9,500 of the 10,240 cycles of a block are needed, so this does not
happen at the nominal rates). A discard abandons the chunk that the
builder is making for that half, and the builder then builds the chunk of
the half's new tag.

Code segments
-------------

The E6 codes of this engine are keystream: chip j of counter block b of code
k (0 pilot, 1 data) of satellite s in millisecond m is bit 127-j of
AES-128 under the satellite's key of the 128-bit counter block

  {8'(s), 8'(k), 2'b00, m[29:0], 16'(b), 64'd0}

(byte 0 of the AES input is bits 127:120). A chip bit of 0 is +1 and 1 is
-1. A code period has 5,115 chips, so blocks 0 to 38 give 128 chips and
block 39 gives chips 4,992 to 5,114, only its first 123 bits.

Segment start of satellite s, from the tag (ms M, chip C, tick t) and
DELAYs (ms Dm, chips Dc):

1. c = C - Dc and m = M - Dm (modulo 2^30). If c < 0, then c = c + 5,115
   and m = m - 1.
2. If t is not 0, c = c + 1, and if c = 5,115, then c = 0 and m = m + 1.
3. b = ceil(c / 128). If b = 40, then b = 0 and m = m + 1.

The segment is the 256 chips that start at chip 128 b of millisecond m.
Chip i of the segment is chip q = 128 b + i of millisecond m if q < 5,115,
else chip q - 5,115 of millisecond m + 1. A segment from block 38 or 39
therefore needs five chips of a third counter block, so the cipher always
makes three blocks a code: (m, b), (m, b+1), (m, b+2), where an index of
40 or 41 stands for block 0 or 1 of millisecond m + 1.

Keystream and chunk layout
~~~~~~~~~~~~~~~~~~~~~~~~~~

The satellites are taken in two groups of eight (group g = s[3]). Group g's
keystream sits in keystream macro g, so the cipher fills one while the
builder reads the other. A block's ciphertext takes 4 words, word w holding
bits 127-32w down to 96-32w, and block j (0 to 2) of code k of satellite s
starts at word 4 (6 (s mod 8) + 3 k + j). A group takes 192 words.

A code chunk is one 256 x 32 macro. Word {s[3:0], k, w[2:0]} holds chips
32w to 32w+31 of the segment, chip 32w + i at bit i. Chunk macro h belongs
to ping-pong half h. A disabled satellite gets no cipher job and its chunk
words are not written.

Cipher
~~~~~~

The cipher is iterative AES-128 (FIPS-197) at two cycles a round, with the
round keys made on the fly from the latched cipher key. A job is one
satellite: the cipher latches the key once and makes the six blocks (pilot
then data, three each) back to back, about 6 x 22 cycles. Sixteen
satellites take about 2,200 cycles and the builder about 8,400 (one chip a
cycle), so a chunk is ready about 9,500 cycles after the tag, before the
block's 10,240-cycle capture ends.

Correlation lane
----------------

A lane holds 1,024 complex words of 16-bit I and Q in two 512 x 32 banks.
Word index i (0 to 1,023) sits in bank parity(i) at address i[9:1], so the
two operands of every radix-2 butterfly, which differ in one index bit, lie
in different banks. Each bank reads on port 1 and writes on port 0, so a
lane reads two words and writes two words every cycle.

Notation used below:

* sat16(x) clamps x to -32,768..32,767.
* rhe(x, k) is x / 2^k rounded half to even, an integer.
* cmul(a, w) = (sat16(rhe(ar wr - ai wi, 15)), sat16(rhe(ar wi + ai wr, 15)))
  with full-precision products.
* cmulc(a, w) = a times the conjugate of w, the same way:
  (sat16(rhe(ar wr + ai wi, 15)), sat16(rhe(ai wr - ar wi, 15))).
* W[e] = (round(32,767 cos(2 pi e / 1024)), round(-32,767 sin(2 pi e /
  1024))) for e = 0..511, rounded half to even. A twiddle of index 0 is
  exactly 1 and is never multiplied.
* rev(p) reverses the 10 bits of p.

Block floating point
~~~~~~~~~~~~~~~~~~~~

Each stage records m, the largest of max(\|re\|, \|im\|) over every word that
it writes. The next stage halves (halve = 1) only if m >= 16,384. Stage 1
of the spectrum transform and stage 1 of a hypothesis never halve. Stage
11, the first stage of the inverse transform, halves on the maximum of the
Doppler products like any other stage. Halving divides each component of
the butterfly's sums by 2 with rhe( , 1), and every sum is then saturated
with sat16. The exponent of a transform is the number of its halving
stages.

Forward transform (decimation in frequency)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Stage s = 1..10 has span h = 2^(10-s). For each pair (i, i+h) with
i mod 2h < h, and e = (i mod h) 2^(s-1):

* u = a + b and v = a - b, halved if the stage halves, then sat16.
* a' = u and b' = (e = 0) ? v : cmul(v, W[e]).

Results are written back in place, so the output lies in bit-reversed
order: X[k] at index rev(k).

Spectrum transform (lane 0, once a snapshot): the input is x[i] = (1,024 I_i,
1,024 Q_i) for decimated sample i. Stage 1 reads samples j and j+512 through
the two ports of the half. Stages 1 to 9 write to lane 0's banks and stage 10
writes S[k] to the spectrum macros in natural order: S[k] for k < 512 at
address k of spectrum macro 0, and S[k+512] at address k of spectrum macro
1. Stage 10's pair at indices (p, p+1) holds (rev(p), rev(p) + 512), one
word for each macro at one address. The spectrum's exponent eS goes with it.

Code transform (every hypothesis): x[i] = (+8,192, 0) for chip bit 0 and
(-8,192, 0) for chip bit 1 of segment chip i >> 1, for i < 512, and 0 for i
>= 512. Stage 1 therefore reads no bank: a' = x[i] and b' = cmul(x[i],
W[i]), for i = 0..511. Stages 2 to 10 follow the rule above.

Doppler product. At stage 10 the pair (p, p+1) holds C[k] and C[k+512]
with k = rev(p). For Doppler bin d (-32..31) both are replaced by

  P[k] = cmulc(S[(k + d) mod 1024], C[k])

and likewise P[k+512], so S[(k+d) mod 1024] and S[(k+512+d) mod 1024] come
from the two spectrum macros at one address, (k + d) mod 512. The maximum
that decides stage 11's halving is taken over the products.

Inverse transform (decimation in time)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The products lie in bit-reversed order, which is the order that this
transform wants. Stage t = 1..10 (stage 10 + t of the hypothesis) has span
h = 2^(t-1). For each pair (i, i+h) with i mod 2h < h, and e = (i mod h)
2^(10-t):

* c = (e = 0) ? b : cmulc(b, W[e]).
* u = a + c and v = a - c, halved if the stage halves, then sat16.
* a' = u and b' = v.

The output is r[n] in natural order without the 1/N factor. Of the last
stage only u = r[j] for j = 0..511 is used, and it is not written back: it
goes straight to the peak list.

Peak list
~~~~~~~~~

mag(r) = max(\|re\|, \|im\|) + (min(\|re\|, \|im\|) >> 1), a 16-bit unsigned
value. For j = 0..511 in order the lane adds mag(r[j]) into a 25-bit sum and
inserts (mag, j) into a list of the four strongest lags. A new lag enters
only if its magnitude is strictly greater than the fourth entry's and is
placed after every entry of equal magnitude, so an earlier lag wins a tie.
The list starts as four entries of magnitude 0 and lag 0.

The hypothesis exponent is eH = eS plus the halving stages 2 to 20, a 5-bit
value.

Lane schedule
~~~~~~~~~~~~~

A lane reads the eight chunk words of its code (round robin between lanes,
on the chunk macro's port 0), then runs 20 stages of 512 butterflies, one a
cycle. Between stages the pipeline drains, because a stage reads what the
one before wrote. The spectrum is read during stage 10 only. A lane holds
two complex multipliers (four 16 x 16 multipliers each): in stages with
twiddles only the first works, and in stage 10, whose twiddles are all 1,
the two form P[k] and P[k+512] in the same cycle. No hypothesis of a
snapshot is issued before lane 0 has written the whole spectrum, so a
stage 10 never reads a spectrum that is still being written.

.. list-table::
   :header-rows: 1

   * - Item
     - Cycles
   * - chunk words
     - about 12
   * - 20 stages x 512 butterflies
     - 10,240
   * - 19 drains of 12 cycles
     - 228
   * - start and finish, peak list
     - about 30
   * - total, limit 12,000
     - about 10,500 (lane unit test: 10,496 to 10,501)

At ``LANES`` = 3, lanes 1 and 2 share spectrum port 1 stage by stage. A
lane that finds the port taken waits for at most one stage 10 (about 525
cycles), so its worst hypothesis stays near 11,050 cycles. A hypothesis is
counted from the cycle at which the lane takes it to the cycle at which its
result is offered to the sequencer, and HYP_CYCLES keeps the longest. The
spectrum transform takes about 5,300 cycles after each swap.

Search
------

For a snapshot the sequencer issues pilot hypotheses in order of satellite
(enabled ones, ascending), then bin (DOPPLER.first plus 0 to count-1, in
6-bit two's complement). A free lane takes the next hypothesis, and when
several are free the lowest-numbered takes it first. Data hypotheses wait
in a 4-entry queue and go before any further pilot. A pilot is issued only
while queued data hypotheses plus pilots in flight number fewer than four,
so the queue never overflows.

Decisions, with sum the 25-bit magnitude sum of the hypothesis:

* Pilot detection: sum is not 0 and peak 0 magnitude x 8,192 >=
  THRESHOLD.pilot x sum, so the threshold is in sixteenths of the mean of
  the 512 magnitudes. A block of zeros (an idle front end, or a qshift too
  large for the input) gives sum 0 and never detects.
* Hit: the data hypothesis's sum is not 0, and the first entry of its list
  (in list order) whose magnitude x 8,192 >= THRESHOLD.data x sum and whose
  lag lies within one of the pilot lag.

The pilot lag is the lag of the pilot's entry 0. "Within one" means that the
two lags differ by at most 1 as plain numbers, so lags 0 and 511 are not
neighbours. Each bin decides on its own, and a strong satellite can
therefore hit in two or three adjacent bins of one snapshot.

A hit becomes a result word (interface document). While the result queue is
full the sequencer holds the finishing lane, which waits with its result.
The search ends when every pilot has been issued, no data hypothesis waits
and every lane is idle. SAT_ENABLE (the copy that the block's chunk was
built with), DOPPLER and THRESHOLD are latched when the search starts. With
no satellite enabled the spectrum transform still runs and the search then
ends. The limit of four on queued data hypotheses plus pilots in flight
never binds at one to three lanes, because data hypotheses go first, so a
pilot leaves only with the queue empty and a lane free.

Rounding and the threshold
~~~~~~~~~~~~~~~~~~~~~~~~~~

Fixed halving in all 20 stages would leave correlation noise near 0.2 LSB
while a round-half-up bias builds to 2.5 LSB at lag 0, so every hypothesis
would peak there. Block floating point keeps the noise at several LSB, and
round half to even has no bias. Because the decision compares the peak with
the mean magnitude of the same hypothesis, it does not depend on the
exponent.

The default thresholds come from the bit-exact model. The study script
(``model/threshold_study.py``, default seed 7) passes front-end noise of
2.0 LSB rms per component through the carrier unit (qshift 6, a random
CARRIER_STEP) and correlates 200 blocks with 20 random codes at random bins
each. The statistic is peak x 8,192 / sum, the unit of THRESHOLD, so 16 is
the mean. Its 4,000 noise-only hypotheses gave:

.. list-table::
   :header-rows: 1

   * - Quantile
     - 0.5
     - 0.9
     - 0.99
     - 0.999
     - largest
   * - statistic
     - 46.2
     - 52.6
     - 59.0
     - 65.9
     - 66.8

Nine of the 4,000 reached 0x40 and none reached 0x44. Lower rates are
extrapolated. Over the 1,024,000 lag magnitudes of a further 2,000
hypotheses, the share of single lags at or above t follows exp(a - b t^2)
(measured 8.7e-4, 7.7e-5 and 3.9e-6 at 0x30, 0x38 and 0x40, fitted 8.9e-4,
7.3e-5 and 4.1e-6). A hypothesis behaves like about 400 independent lags,
the count that reproduces the measured 0.99 quantile. A false hit needs a
false pilot and then one of the three data lags next to the pilot lag at or
above the data threshold, from an independent code.

.. list-table::
   :header-rows: 1

   * - Pilot
     - Data
     - False pilots a pilot hypothesis
     - False hits a pilot hypothesis
   * - 0x40
     - 0x40
     - 1.6e-3 (2.3e-3 measured)
     - 1.9e-8
   * - 0x44
     - 0x38
     - 3.3e-4
     - 7.2e-8
   * - 0x44
     - 0x40
     - 3.3e-4
     - 4.0e-9
   * - 0x48
     - 0x40
     - 6.1e-5
     - 7.4e-10

We require at most 1e-3 false pilots, since each costs a data hypothesis,
and at most 1e-8 false hits a pilot hypothesis. At ``LANES`` = 3 the engine
runs about 29,000 hypotheses a second, so 1e-8 is one false hit in about an
hour of continuous search. The reset value of THRESHOLD is therefore
0x4044: pilot 0x44 (4.25 times the mean) and data 0x40 (4.0 times the
mean). Against 0x40 the pilot threshold costs about 0.5 dB of sensitivity
(the ratio 4.25 / 4.0).
The statistic hardly depends on the input level. At 1.0 and 3.5 LSB rms
(``--blocks 50 --lag-blocks 30 --sigma``) the 0.99 quantile was 59.4 and
58.8. At 1.0 LSB the measured single-lag share at 0x40 was 1.3e-5, three
times the fit, which puts the false-hit rate near 1.5e-8 there. The
rates above therefore hold for front-end noise of 2 LSB rms or more, the
level that qshift 6 assumes. A host that runs the front end at a lower
level raises the pilot threshold to 0x48 (7.4e-10 on the fit).

The same run checks the rounding on weak signals. With one weak code per
block (0.25 and 0.35 LSB at the pins, random lag and bin, 200 blocks each)
the matched hypothesis peaked within one lag of the code in 97% and 100% of
the blocks and never at lag 0 (median statistic 71.1 and 94.9). Of the
noise-only hypotheses 6 in 4,000 peaked at lag 0, against 7.8 for a uniform
lag, and of 200 hypotheses of absent codes in weak-signal blocks none did.
The rejected arithmetic, every stage halved with round half up, put 68% of
the absent codes' peaks and 49% and 20% of the matched peaks at lag 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Port 0 (rw)
     - Port 1 (r)
   * - ping-pong
     - ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - 2
     - capture writes, lane 0 reads samples j
     - lane 0 reads samples j+512
   * - keystream
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - cipher writes, builder reads
     - unused
   * - code chunks
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 2
     - builder writes, lanes read (round robin)
     - unused
   * - spectrum
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2
     - lane 0 writes and reads
     - lane 1 reads (lanes 1 and 2 at ``LANES`` = 3)
   * - lane banks
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 2 a lane
     - butterfly writes
     - butterfly reads

Every macro sits behind a wrapper. An address presented in cycle t is
latched by the macro at the end of that cycle, its data arrive after the
falling edge and are registered beside the macro, so read data are valid in
cycle t+2. In ``test_mode`` every chip select is held inactive, and unused
port-1 inputs are tied off beside their pins.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Tree
   * - ``core_clk``
     - 9.775 ns
     - 0.294 ns
     - north pin, an inverting trunk to an H-tree, clock gates copied beside their registers, SRAM clock pins on the same tree (see below)
   * - ``fe_clk``
     - 24.438 ns
     - 0.37 ns a half period
     - a buffer and an inverter beside the pins to the capture flops, and a branch of its own to the FIFO write side
   * - ``trk_clk``
     - 12.219 ns
     - 0.367 ns
     - west pin through repeaters to a mux among both stages in the middle of the upper band, then the tree builder
   * - ``reg_clk``
     - 20.000 ns
     - 0.600 ns
     - from the east pin to a mux among the register port's flops
   * - ``scan_clk``
     - 40.000 ns
     - 1.200 ns
     - to the clock mux at each functional root, with delay cells in front of the ``core_clk`` mux (the core registers to the mean arrival of the others), the register port's mux (its registers to that mean) and the ``fe_clk`` mux (the capture flops 0.9 ns before it), put in after the last repair; on the 3,060 x 2,040 um outline also in front of the ``trk_clk`` mux (its registers to the mean)

Hold uncertainty is 0.05 ns on every clock. In ``func`` the four functional
clocks are asynchronous to each other. In ``shift``, ``test_mode`` selects
``scan_clk`` at every root through a clock mux, and ``scan_en`` opens every
clock gate.

Clock trees as built
~~~~~~~~~~~~~~~~~~~~

Figures are those of r120 (commit 1ab7546) at ss_100C_1v60 on sign-off's
extraction, from the project's clock check and the tree report (``make
clock-tree-report``); the run record r56 to r62 gives the budget and the
attempts on release 1.2's die, where the insertion was 4.438 ns and the
skew 0.521 ns (r62), the run record r93 and r94 the root mux, the run
record r104 to r112 the node places and the routed balance, and the run
record r113 to r120 the inverting root mux and the H-tree's depth.

* ``core_clk``: an inverting ``mux2i_4`` at the north pin, a ``clkinv_8``
  trunk down to the middle of the die, an H-tree of depth 3 over the box of
  the branches, with up to three inverters a part, whose nodes stand off
  the macros in columns from which their wires pass between them, then
  ``clkinv_16`` branches built from the leaves up, then the leaves (eight
  stages below the trunk, 420 cells). Each clock gate whose registers
  spread over more than one leaf is copied beside them (64 gates, 2,313
  copies on r120), so the gate is the leaf and drives up to 12 registers;
  where a copy's registers lie far apart, a ``clkbuf_8`` among them takes
  them. The gate of the register port's command copy is on ``reg_clk`` and
  stays whole. Ungated registers have ``clkbuf_16`` leaves. Delay cells in
  front of early branches balance the tree. The 24 SRAM clock pins in use
  are leaf loads of the same tree and sit at the balance's one target.
  Insertion 3.876 ns against 4.0, skew 0.402 ns against 0.6. The latest
  sink of each group of registers takes 0.21 ns in the mux, 2.1 to 2.8 ns
  in the inverters, up to 0.31 ns in buffers, 0.28 to 0.52 ns in the gate
  and 0.29 to 0.72 ns in delay cells. The mux is the RTL's ``mux2_4``
  until the tree is built; as a ``mux2_8``, which release 1.5 put there
  after routing, it took 0.40 ns (r113), and its inversion costs no stage,
  since the tree's parity takes it up.
* ``trk_clk``: from the west pin through repeaters to the mux, which stands
  among the feedthrough's two stages in the middle of the upper band, then
  the tree builder; skew 0.039 ns.
* ``fe_clk``: a ``clkbuf_8`` and a ``clkinv_8`` beside the mux drive the
  capture flops (insertion 0.753 ns at most against 2.0), and a local tree
  the other 156 sinks.
* ``reg_clk``: from the east pin through repeaters to the mux among the
  register port's flops, and a small tree of our own.
* ``scan_clk``: from its north pin to each mux's scan input; in ``shift``
  sign-off's port skew is 0.586 ns against 1.2.

The block is one flat level with no hardened partition inside it, so
every path is timed once, from the routed layout of the whole block and
its own extraction. Flat timing across a hierarchy, which compares a
partition's timing views with the paths through it at the level above, has
nothing to compare here and is not run.

Crossings
~~~~~~~~~

* Sample FIFO: Gray pointers through two-flop synchronizers each way.
* Register handshake: ``reg_req`` into ``core_clk`` and the acknowledge
  back into ``reg_clk``, each through two flops. The command (write
  enable, address, write data) is copied into ``reg_clk`` flops at the
  edge that takes the request, no later than the edge at which the request
  flop rises, and held there until the next request or three ``reg_clk``
  edges after ``reg_req`` falls; it and the read data are sampled after
  the synchronized edge.
* Resets: each taken through two flops on the clock of the logic that it
  clears (see Resets below).

Resets
~~~~~~

No register may take a reset's assertion between two edges of its own
clock when registers of another reset read what that assertion changes,
because some of them would then take the event a cycle apart from the
others (review DR33). So the ``core_clk`` logic takes every reset as a
level through a two-flop synchronizer on ``core_clk``. The core reset's
synchronizer has its own clear tied off, and those of ``fe_rst_n`` and
``reg_rst_n`` are cleared by the core reset, so the core logic is cleared
right after a ``core_clk`` edge, from the second edge after ``core_rst_n``
falls. The result port takes the same reset as a synchronous clear, so
``res_valid`` and the queue's pointers change only on an edge (review
DR32). In ``test_mode`` every reset comes straight from its pin through a
mux after the synchronizer, so shifting a 0 through a synchronizer never
resets logic.

``fe_rst_n`` stops the sample register through a level synchronizer on
``fe_clk`` and leaves the FIFO's pointers alone, which the core reset
alone clears. The FIFO's entries have no reset. A core reset can catch a
write to an entry halfway, but it clears both pointers, so such an entry is
never read. While the synchronized ``fe_rst_n`` is high on ``core_clk``,
the read side shows the carrier an empty FIFO and pops every entry, one a
cycle, so both pointers move only in Gray steps and neither synchronizer
ever sees a pointer jump. The ``reg_clk`` side of the handshake keeps its
asynchronous clear, while the acknowledge synchronizer and the flop that
opens the gate of ``reg_rdata`` have no reset, so that gate never sees a
reset between edges. The copy of the command has no reset either: its
clock gate opens at the edge that sees ``reg_req`` high after one that saw
it low, which takes a request, and otherwise only once ``reg_req`` has been
low at the last three ``reg_clk`` edges, a history kept in three flops
without reset. No reset changes the copy or its enable, and a request
raised one or two edges after a reset has cleared ``reg_ack`` still
carries its own command. Every reset clears the core's acknowledge within a few
``core_clk`` cycles, long before the ``reg_clk`` side leaves its reset.

.. list-table::
   :header-rows: 1

   * - Logic
     - Cleared by
   * - ``core_clk`` logic, the FIFO read side and the result port included
     - ``core_rst_n``, synchronized to ``core_clk`` as a level
   * - the same, the block being captured and the FIFO's entries
     - ``fe_rst_n``, synchronized to ``core_clk`` as a level (a discard and a drain)
   * - the core side of the handshake
     - ``reg_rst_n``, synchronized to ``core_clk`` as a level (a synchronous clear)
   * - sample register and FIFO write side (``fe_clk``)
     - ``core_rst_n`` at once, released on ``fe_clk``, and ``fe_rst_n`` synchronized to ``fe_clk`` as a level (the sample register alone)
   * - handshake, ``reg_clk`` side (``reg_req`` flop, ``reg_ack``)
     - ``reg_rst_n`` or ``core_rst_n`` at once, released on ``reg_clk``

The 200 ns minimum of every reset covers 8 ``fe_clk`` cycles, the longest
chain of two synchronizers and two clear flops.

Size
----

The first synthesis counted 36,182 cells at ``LANES`` = 1, 49,949 at 2 and
63,304 at 3 (run record r01). Three lanes come nearest the 82,000 cells
that the specification plans, so ``LANES`` is 3. The count is still 23%
under that estimate, because a lane takes 11,600 cells against the 27,000
estimated (radix-4 Booth multipliers and a twiddle table that reduces well),
so the planned size is corrected to about 63,000 cells and 14 macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Cells (r01)
   * - lane, each of 3
     - 11,590
   * - cipher
     - 10,629
   * - regs (key store included)
     - 5,269
   * - sequencer, code_builder, carrier, result_port, snapshot, sample_fifo
     - 6,955
   * - trk_feedthrough, fe_capture
     - 307
   * - port multiplexers and clocking at the top
     - about 4,700

Floorplan
---------

Release 1.3 stands on the least outline of the channel plan below,
3,060 x 2,040 um with the ping-pong in the north row
(``pingpong_north_3060.tcl``). Releases 1.0 to 1.2 stood on the outline
that this section describes first, 3,300 x 2,200 um. There the macros stand
in three tiers with logic bands between them, as the file
``flow/arrangements/tiers.tcl`` places them over the outline that
``tiers_3300.tcl`` gives. Each lane's banks face their read port (port 1)
toward the middle band, where the lanes' datapaths sit, and their write
port (port 0) toward the outer band or channel, where the write registers
sit.

.. list-table::
   :header-rows: 1

   * - From north
     - Height (um)
     - Contents
   * - north row
     - 397.5, 8 um from the edge
     - keystream pair in the west, code chunk pair in the east, all R0 with
       port 0 down and the unused port 1 to the edge; a 1,291 um logic column
       between the pairs holds the north pins and the ``core_clk`` root
   * - upper band
     - 230.7
     - cipher, code builder, register side of the keystream and chunks,
       the write registers of lanes 1 and 2, the feedthrough from its west
       pins to its east pins
   * - upper tier
     - 416.5
     - lane 1 banks in the west half, lane 2 banks in the east half, MX with
       port 1 down
   * - middle band
     - 653.8
     - the three lanes' datapaths, sequencer, result port, snapshot,
       carrier; the ping-pong pair side by side west of the centre; result,
       tag and register pins on the sides
   * - south tier
     - 416.5
     - lane 0 banks (R0, port 1 up) in the west, the spectrum pair (MX,
       port 0 up to lane 0, port 1 down) in the east
   * - south channel
     - 76.9
     - lane 0 write registers, spectrum port 1, ``fe_clk`` pins and the
       capture flops

The sizes follow from the outline. Of the core's 2,200 um height, the three
rows take 1,230.6 um and the north row's tie-off margin 8 um, which leaves
961.4 um. The south channel takes 8% of it, the upper band 24% and the
middle band the rest. Both wide tiers hold four 683.1 um macros with five
equal gaps of 113.5 um, which also carry the W and E face pins (address,
clock and select) of their neighbours. The ping-pong halves stand 40 um
apart with their right edge 40 um west of the centre, and are centred in
the middle band's height, so 103.7 um channels lie above and below them.
Soft blockages keep the placer out of gaps under 60 um wide beside a
macro. The insets between a wide macro and the west or east core edge have
no rows, so they carry wires alone.

We tried the outline that the specification's 55% asks for (2,820 x 1,880
um) with three arrangements and two larger outlines before this one (run
record r27 to r31). The channel traffic of the ten dual-port macros, not
the cell area, sets the outline: at 2,820 um one tier must hold four 32x512
macros 17.5 um apart, and each of those arrangements left 30 to 39% of the
die over the router's capacity. 3,300 x 2,200 um is the least outline tried
that routes, which leaves the cells at about 26% of the core less the
macros after placement (review DR18). Placement therefore aims at a density
of 0.38, since at 0.62 the cells packed into the centre and crowded its
channels.

Pins follow the tiers. The feedthrough enters and leaves in the upper band,
the result port, time tag and register port sit on the middle band's
sides, the ``core_clk``, reset and scan pins in the middle of the north
column, and ``fe_clk`` with ``fe_data`` in the middle of the south edge,
where the capture flops are placed beside them in the south channel.
The pin order document gives the order on every edge.

Channel plan
~~~~~~~~~~~~

Release 1.2 stands on the outline above. For a smaller one we size the bands
and gaps from the traffic that must cross them, rather than by shares of
the height. The 14 macros cover 3.45 mm2 and block met1 to met4, so every wire between
them runs in a band or a gap. We size the bands and gaps from the nets that
must cross them. A vertical cut through a macro column crosses the bands,
and the nets with pins on both sides of it must pass east-west through one
of them. A horizontal cut through a tier crosses its gaps, and the nets with
pins above and below must pass north-south through one of them.
``make channel-cuts`` counts these crossings on the placement with its clock
trees, nearest each net's pins, and also on the flow's global route of that
placement.

Supply is met2 to met4 less the met4 stripes. North-south through a gap that
is met2 and met4, 3.15 tracks/um. East-west through a band only met3 runs,
1.47 tracks/um, but the router also uses met1: on r62, which routed with no
overflow, half of all east-west crossings were on met1, and the fullest band
cut (the ping-pong's lower channel, 335 nets in 105.5 um) used 63% of its
met1 tracks. With met1 at that share and 10% spare at each cut, a band
carries 2.99 nets/um and a gap 2.84 nets/um. Where the route finished (r62,
r65, r66), the counted crossings and the routed ones agree within 4%.

The demand measured on r62 sets the heights:

.. list-table::
   :header-rows: 1

   * - Cut
     - Nets
     - Size at the plan's density (um)
   * - south channel, east-west
     - 108
     - 36; 77.4 kept, because the capture flops and the ``fe_clk`` tree need
       free rows within 60 um of the south pins (40 um failed on the first
       tries of r64 and r65)
   * - upper band, east-west
     - 645
     - 216
   * - middle band, east-west
     - 832
     - 278
   * - ping-pong's lower and upper channels, if it stays in the band
     - 335 and 177
     - 112 and 59

With the ping-pong in the middle band, its column stacks the north row, both
tiers and the ping-pong (1,685 um of macros) and needs 1,685 + 216 + 112 +
59 + 77.4 = 2,149 um, so a 3:2 outline is at least 3,224 x 2,149 um
(``tiers_sized_3224.tcl``, r65). In the north row the ping-pong is 49 um
taller than its neighbours and stands 40 um from the edge, so the stack is
40 + 446.5 + 2 x 416.5 = 1,319.5 um of macros, and the height needed falls
to 1,319.5 + 216 + 278 + 77.4 = 1,891 um. The width then decides. The tiers' gaps then set the
outline. On r64 (3,000 x 2,000 um, gaps of 71, 79 and 67.6 um) the flow's
global route overflowed on 3,011 gcell edges in the south tier's gaps, where
303 and 253 nets crossed, and the router counted 1,036 nets across that
tier against 958 tracks. From r64's crossings the gaps are:

.. list-table::
   :header-rows: 1

   * - Gap, west to east
     - South tier (nets)
     - Upper tier (nets)
     - Width (um)
   * - west inset
     - 3
     - 34
     - 25, for the outer macros' side pins
   * - gap 1
     - 185
     - 221
     - 78
   * - gap 2, beside the south pins
     - 303
     - 220
     - 107
   * - gap 3
     - 253
     - 223
     - 89
   * - east inset
     - 11
     - 1
     - 28.6, the remainder

Four 683.1 um macros and these gaps take 3,056 um, so the least outline that
the plan allows is 3,060 x 2,040 um (``pingpong_north_3060.tcl``), and gap 2
of the south tier is the cut that sets it. The north row
takes 2,919.8 um of macros, insets and pair gaps, which leaves 20 um on each
side of the ping-pong and its 40 um centre gap at 3,000 um and more at 3,060.
The middle band takes the height left over (425 um), well above its 278 um
of demand. At this outline the die would be 3,080.6 x 2,061.8 um (6.35
mm2) against the goal of 5.41 mm2, with the cells at 37.2% of the core less
the macros after placement (r71) against the specification's 55%. The
specification's outline of 2,820 x 1,880 um would leave 17.5 um gaps for up
to 303 crossings, six times their tracks.

That outline routes. The flow's global route left no gcell edge over in r66
and r74, and the detailed route ended with no violation. Its gaps are kept
for wires (``channel_gap``, because open they took part of a lane's
multiplier, r66), and both feedthrough stages stand in the middle of the
upper band with the ``trk_clk`` mux among them (``feedthrough_middle``):
beside their own pins the ``trk_clk`` tree spanned the die, and with the mux
at the west pin ``scan_clk`` reached the feedthrough 2 mm late in the shift
mode, and the hold cells on ``trk_in`` cost func setup (r69 to r73). Its
``core_clk`` tree is shorter than on release 1.2's die: 3.878 ns insertion
and 0.394 ns skew on sign-off's extraction of r75, against 4.438 and 0.521
ns on r62. On r75 setup, hold, slew and capacitance passed at sign-off, and
six clock pins at 183.0 ps at tt (150 allowed) were left: gate copies whose
two or three registers lie up to 322 um apart. The repair stage now puts a
``clkbuf_8`` among such registers where the copy's routed leaf exceeds
0.040 pF, and on r80 sign-off's clocks, slack and electrical groups passed
(slowest clock pin 144.9 ps at tt), with ``core_clk`` at 3.889 ns insertion
and 0.396 ns skew on sign-off's extraction (run record r76 to r80).
Release 1.3 is built on this outline.

Power grid
----------

The grid uses met1 rails, met4 stripes over every standard-cell region
(the bands, the channels and the north column), met5 straps across
the die and a macro grid that joins met5 to each SRAM's met4 rings. The
supplies enter as met5 pins where the straps meet the west and east edges,
and static IR drop is judged from those points with the workload's logic
power plus 8 mW on every SRAM, within 3% of the supply on each rail. The
stripes and straps follow from their pitch over whatever core the
arrangement gives, so the grid is derived again with the outline; only the
IR check's feed points in the sign-off configuration are written by
``make supply-points`` from the final layout (east edge at x = 3,079.82 um
since release 1.3). On r120 (release 1.6) the block drew 287.9 mW on the
workload and the IR drop was 0.655% (11.8 mV) on VDD and 0.608% on VSS,
against 286.6 mW and 0.723% on release 1.2's larger die (r62).
