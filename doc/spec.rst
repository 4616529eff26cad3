Delay-Doppler tracker specification
===================================

The tracker correlates each block of 128 new samples of one inter-satellite
link against a 128-chip code segment, over 128 code lags and 32 Doppler bins.
It finds the correlation peak of each dwell, refines it by parabolic
interpolation, and steers the link's carrier and code NCOs with a
second-order predictor. It is built in ASAP7 at 1.0625 GHz (941 ps) as a top
``dd_tracker`` and four copies of one hardened partition ``corr_part``. The
ports, registers and beat formats are given in *Interface of the
delay-Doppler tracker*.

Operation
---------

Samples are written into a 256-entry ring. Each time 128 new samples have
arrived, a block is complete, and its window is the last 256 samples, oldest
first. The top broadcasts the window and then the conjugate spectrum of the
block's code segment, once for each of the 8 fine Doppler bins, to the four
partitions. Partition q mixes the window down by its quarter of the Doppler
range, transforms it with a 256-point FFT and keeps the spectrum. For each
fine bin d it multiplies the spectrum, shifted by d - 4 bins, by the code
spectrum, transforms the product back through the same FFT pipeline, and
accumulates the squared magnitude of lags 0 to 127 into its map slice of 8
bins by 128 lags. At the end of a dwell each partition finds its peak and
the peak's four neighbours, the peaks are reduced toward the centre, and the
top interpolates the peak, forms a measurement and issues new NCO words.

Block schedule
--------------

Blocks are numbered from 0 after a core reset. Block n is complete when
sample 256 + 128 n (counting from 1) has been written into the ring, so
the first block needs 256 samples. The code segment of block n is
``(n + SEGMENT_OFFSET) mod 4``.

The broadcast of a block takes one header beat, 256 sample beats, a gap of
320 beats and 2,048 code beats, 2,625 cycles in all. At one sample every 21
cycles a block completes every 2,688 cycles. A block that completes while
the broadcast of the previous one is still in its code passes cannot be
processed, because the ring is overwritten, and is dropped
(``BLOCK_OVERRUN``).

At a partition's FFT input the block occupies:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Forward frame, 256 samples
     - 256
   * - Gap H (FFT latency L, spectrum write, spectrum read and multiply)
     - 320
   * - Inverse frames, 8 passes of 256 bins
     - 2,048
   * - Total
     - 2,624

The FFT latency L, from a frame's first input to its first output, is at
most 290 cycles, so the last forward output is written to the spectrum
buffer before pass 0 reads its first bin, and the single-port spectrum
buffer never sees a read and a write in one cycle.

Each block is one of three kinds, given by the header:

* A written block (``WRITE`` = 1) has its cells accumulated. ``FIRST``
  marks the first block of a dwell, and ``LAST`` the last, after which the
  partitions find the peak.
* A settling block (``WRITE`` = 0) is processed but not written. The three
  blocks that follow the last block of a dwell are settling blocks. Their windows
  hold samples received under the NCO words in force before the update
  that the dwell causes, which is issued within 40 cycles of the dwell's
  last map write, before the window of the fourth block starts.
* A held block is not broadcast at all (see *Map hold*).

A dwell is ``DWELL_M1 + 1`` written blocks. It starts with the first block
that is neither settling nor held. The NCO words therefore never change
during a dwell, and the words in force when its first block's header is
built are those of every sample of the dwell.

Map hold
--------

While ``CONTROL.MAP_HOLD`` is 1 no dwell starts. A dwell in progress
finishes, its measurement is formed, and the map then keeps that dwell's
cells. Blocks that complete meanwhile are counted in ``HELD_COUNT``, and are
not broadcast, so the broadcast is free for map reads. ``STATUS.HELD`` is 1
while the hold is set, no dwell is in progress and no block is being
broadcast. A dwell is in progress from its first header until its
measurement is formed. A settling block that started before the
measurement still finishes its broadcast. Held blocks count toward
the three settling blocks. When the hold is cleared, the next block that is
not settling starts a dwell.

Arithmetic
----------

``W`` is the internal word length ``WORD_WIDTH``, 12 to 16 (14 as built).
A complex word has a real and an imaginary part of W bits each, two's
complement. ``>>`` is an arithmetic shift right. ``rnd(v, s)`` is
``(v + 2^(s-1)) >> s`` for s > 0. Every rounding in the datapath is of this
form (round half up).

Twiddle table
~~~~~~~~~~~~~

For k = 0 to 255, ``T[k]`` has the real part ``floor(cos(2 pi k / 256) 2^(W-2)
+ 1/2)`` and the imaginary part ``floor(-sin(2 pi k / 256) 2^(W-2) + 1/2)``.
The product of a complex word a with ``T[k]`` is
``(rnd(a.re t.re - a.im t.im, W-2), rnd(a.re t.im + a.im t.re, W-2))``.

Quarter mixer
~~~~~~~~~~~~~

Sample n of the window (n = 0 for the oldest) with parts i and q (8 bits)
is mixed by partition p with the offset ``m = 8 p - 12`` bins. With
``c = T[(m n) mod 256]``, the FFT input is
``(rnd(i c.re - q c.im, 7), rnd(i c.im + q c.re, 7))``.

Transform
~~~~~~~~~

The FFT is a radix-2\ :sup:`2` decimation-in-frequency transform of a
256-element frame, computed by four stage pairs s = 0 to 3. Pair s works
on consecutive blocks of ``M = 256 / 4^s`` elements, with ``Q = M / 4``.
Within a block, elements are indexed by position j = 0 to M - 1:

1. First butterfly: for j < M/2, ``u[j] = hb(x[j] + x[j + M/2])`` and
   ``u[j + M/2] = hb(x[j] - x[j + M/2])``, where ``hb(v) = rnd(v, 1)`` on
   each part. Both the sum and the difference are halved.
2. For 3Q <= j < 4Q, u[j] is multiplied by -j, which turns ``(re, im)``
   into ``(im, -re)`` exactly.
3. Second butterfly, within each half h = 0, 1 with base b = h M / 2: for
   j < Q, ``v[b + j] = hb(u[b + j] + u[b + j + Q])`` and
   ``v[b + j + Q] = hb(u[b + j] - u[b + j + Q])``.
4. For s < 3, the element at position ``g Q + n`` (quarter g, n < Q) is
   multiplied by ``T[(n r_g 4^s) mod 256]`` with ``r = (0, 2, 1, 3)``.

The result of pair 3 in stream order holds the transform at bit-reversed
index. The element at position p is X[k], with k the 8-bit reversal of p.
The transform is the DFT divided by 256, with every intermediate value
rounded as above. No intermediate value can overflow as long as each part
of every input lies within +-5 * 2^(W-4) and its modulus within
0.9 * 2^(W-1), which the mixer (modulus at most 127 sqrt(2) 2^(W-9)) and the
clamp of the code product ensure.

Code product
~~~~~~~~~~~~

In pass d (0 to 7) the k-th code beat carries ``C[k]``, and the partition
reads the spectrum at bin ``(k + d - 4) mod 256``. With
``sh = 8 + PROD_SHIFT``, the product ``P = X C`` (exact) is rounded by
``rnd(., sh)`` on each part and each part is then clamped to
``+-5 * 2^(W-4)``. The inverse frame's input is the conjugate of the
clamped product.

Magnitude and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~

The output at stream position p of an inverse frame is lag
``l = bitrev8(p)``. Only even p, for which l < 128, are used. The magnitude
is ``v = min((y.re^2 + y.im^2) >> MAG_SHIFT, 65535)``. For a written block,
cell (d, l) becomes v if the header had ``FIRST`` set, and
``min(cell + v, 65535)`` otherwise. A cell of 65,535 counts as saturated.

Peak and neighbours
~~~~~~~~~~~~~~~~~~~

After a block with ``LAST`` set, the peak of a partition is the cell of the
largest value, and of equal values the one of lowest bin and then lowest
lag. The four neighbours of a peak at (bin b, lag l) in partition q are the
cells at lag l - 1 and l + 1 in bin b, and at lag l in the next lower and
higher Doppler bins, where bin 0 of partition q has as lower neighbour bin 7
of partition q - 1, and bin 7 has as higher neighbour bin 0 of partition
q + 1. A neighbour at lag -1 or 128, below bin 0 of partition 0 or above
bin 7 of partition 3 is absent and carried as 0. Of two peak records the one
of larger value is kept, and of equal values the one of the lower partition.

Interpolation
~~~~~~~~~~~~~

On each axis, with the peak C and its neighbours L (lower) and R (higher),
the offset is ``sign(R - L) floor((2 N + D) / (2 D))`` in 1/256 of a lag or a
bin, with ``N = 128 |R - L|`` and ``D = 2 C - L - R``. Its magnitude is at
most 128. The offset is 0 and the axis flag is set where a neighbour is
absent, where C, L or R is saturated, or where D = 0.

Predictor
~~~~~~~~~

A measurement of a dwell ending with block t gives, modulo 2\ :sup:`32` and
2\ :sup:`16`:

* the carrier ``A = CARRIER + ((256 (BIN - 16) + BIN_OFFSET) << 16)``,
* the code phase ``Q = CODE_PHASE + 256 (LAG - 64) + LAG_OFFSET``,

with the words in force during the dwell. Both are measured from the centre
of the map (bin 16, lag 64), so the loop settles with the peak there and
both neighbours of the peak on each axis stay inside the map. The predictor
keeps the last three pairs (A0, Q0), (A1, Q1), (A2, Q2) with their block numbers t0, t1, t2,
oldest first, and the held rates Ra and Rq (0 after reset). A new
measurement is appended. If the history then holds three entries and
``t2 - t1 != t1 - t0`` (modulo 2\ :sup:`16`), the two older entries are
dropped. With three entries the prediction is ``A' = 3 A2 - 3 A1 + A0``,
``Q' = 3 Q2 - 3 Q1 + Q0``, and the held rates become ``Ra = A' - A2`` and
``Rq = Q' - Q2``. With fewer, the prediction is ``A' = A2 + Ra`` and
``Q' = Q2 + Rq``, and ``RESTART`` is set in the measurement. The NCO words
are then ``nco_carrier_freq = A'``, ``nco_code_phase = Q'`` and
``nco_code_freq = A' >> AIDING_SHIFT``, and they become the words in force.

The down-converter, for which the testbench stands in, removes the words in
force from the samples it delivers. It mixes the signal down by
``nco_carrier_freq`` in units of the sample rate divided by 2\ :sup:`32`,
with its phase carried on across updates, and advances it by
``nco_code_phase`` in 1/256 sample, both words read as two's complement. A
signal that would peak at bin 16 + f and lag d under words of 0 therefore
peaks at bin ``16 + f - nco_carrier_freq / 2^24`` and lag
``d - nco_code_phase / 256``, so A and Q measure f and d - 64 whatever the
words in force. The testbench applies a dwell's words from the window of the
fourth block after the dwell, later than the down-converter, which only the
settling blocks can see, and does not apply ``nco_code_freq``.

Top units
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``sample_intake``
     - Registers the sample port into a 16-entry FIFO, writes the ring when
       the broadcast is not reading it, with the 16-bit arrival index in the
       upper half of each word, counts blocks and flags overruns.
   * - ``sample_ring``
     - 256x32 single-port SRAM.
   * - ``code_store``
     - 256x128 single-port SRAM. Word k holds bin k of segments 0 to 3. AXI
       writes are read-modify-write outside the code passes.
   * - ``bcast_seq``
     - Decides each block's kind and flags, and sends the broadcast beats to
       ``u_corr1`` and ``u_corr2``.
   * - ``peak_merge``
     - Takes the two return chains, keeps the larger peak record, and passes
       read data to the AXI side.
   * - ``peak_interp``
     - Parabolic interpolation on both axes, with pipelined dividers.
   * - ``track_predict``
     - Second-order predictor and NCO words.
   * - ``meas_out``
     - Output and holding register of the measurement port.
   * - ``axi_slave``, ``reg_file``
     - AXI4-Lite slave in the AXI domain, registers and core-side access
       sequencing in the core domain.
   * - ``nbr_relay``
     - One register each way between the inner sides of ``u_corr1`` and
       ``u_corr2``.
   * - ``clk_div2``, ``reset_ctrl``
     - Divide-by-two clock enable and its clock gate, reset retiming and
       distribution.

Partition units
---------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``bcast_relay``
     - Registers the incoming beat at the inner edge and sends it again from
       a register at the outer edge.
   * - ``quarter_mixer``
     - Mixes each sample by the partition's offset.
   * - ``fft256``
     - Single-path delay-feedback pipeline, one element a cycle. The 128 and
       64 delay lines are in the two 64x64 two-port SRAMs (two elements a
       row for the 128 line), the shorter ones in flip-flops.
   * - ``spectrum_buf``
     - 256x32 single-port SRAM, written in natural order from the
       bit-reversed forward output.
   * - ``code_mult``
     - Shifted spectrum bin times code bin, rounded and clamped.
   * - ``map_accum``
     - Squared magnitude, scaling and read-add-write into the two 128x64
       two-port SRAMs. A word holds one lag of four bins (bins 0 to 3 in the
       first SRAM, 4 to 7 in the second), written with the bin's 16-bit
       mask.
   * - ``peak_track``
     - Running peak over the last block of a dwell, then reads of the peak's
       neighbours.
   * - ``nbr_xchg``
     - Neighbour exchange of lags and edge-bin cells.
   * - ``peak_chain``
     - Merges its own record with the outer one and drives the return chain.
   * - ``map_reader``
     - Serves map read requests on free cycles of the read port.

Floorplan
---------

The die has an aspect of 5:1 and lies between the down-converter on the
north side and the control fabric on the south side. The partitions stand
in one row, from west to east ``u_corr0`` and ``u_corr1`` (both mirrored
about the Y axis), the centre region, then ``u_corr2`` and ``u_corr3``. A
partition's inner edge therefore always faces the centre, and Doppler bins
rise from west to east, so Doppler neighbours are also physical neighbours.
The channels between the two partitions of a side are plain, with no logic
but hold delay cells, and at most 12 um wide.

Samples and NCO words use the north edge, and the AXI4-Lite port, the
measurement port, the resets, scan and the clock use the south edge, with
``clk`` at its centre and ``axi_aclk`` beside it. In the centre region the
sample ring and the code store stand side by side, the sample intake and
NCO registers toward the north and the AXI slave, measurement output,
divider and clock root toward the south.

Inside the partition the five SRAMs stand along the north edge in the order
of the data flow from the inner edge: the two map SRAMs, the spectrum buffer
and the two delay-line SRAMs. The broadcast enters and the return chain
leaves at the inner edge, the relayed broadcast leaves at the outer edge,
and ``clk`` is at the midpoint of the south edge. Pin positions are
symmetric about the partition's vertical centre line, so one abstract and
one set of port budgets serve both orientations.

Partitions route signals on M2 to M5 and carry their own grid up to M5. The
top routes signals up to M7 and builds the clock H-tree on M6 and M7. Power
comes down from M9 and M8 straps, with M8 straps over the partitions at a
pitch of 20 um or less, landing on the partitions' M5 straps through via
stacks (see *Top grid*).

Clocking
--------

``clk`` enters at the centre of the south edge. A scripted H-tree on M6 and
M7 takes it from a root buffer above the pin to a branch buffer midway
between the clock pins of each pair of partitions, and from there to the
four partition clock pins, with equal cell types on each level and equal
wire lengths from the root to each tap, within 2%. The top's own registers
are clocked from the root by the clock tree builder, balanced to the
partitions' insertion delay.

The AXI clock ``axi_clk`` is the output of the clock gate in ``clk_div2``,
whose enable toggles every core cycle, so it pulses on every second edge of
``clk``. It is forwarded to the port ``axi_aclk``. Both clocks share the
tree up to that gate, so paths between them are single-cycle paths of 941
ps. The divider runs through a core reset and takes its phase from the
power-on reset alone. In scan shift the gate's test enable passes ``clk``.

Power
-----

The SoC supplies the tracker from an area array of bumps over the die. The
top carries the current of every level from the bumps down to the
partitions' landing points.

Bump map
~~~~~~~~

The bumps stand on a 50 um pitch in eleven columns and two rows, centred on
the die. Positions are in die coordinates, with the origin at the die's
lower-left corner. Column k (0 to 10) is at x = 22 + 50 k um. The south row
(r = 0) is at y = 29.4 um and the north row (r = 1) at y = 79.4 um. VDD and
VSS alternate in both directions. The bump in column k and row r is VDD
where k + r is even and VSS where it is odd, which gives 11 bumps of each
net.

.. list-table:: Bump nets, by row and by column x (um)
   :header-rows: 1

   * - Row
     - 22
     - 72
     - 122
     - 172
     - 222
     - 272
     - 322
     - 372
     - 422
     - 472
     - 522
   * - North, y = 79.4
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - South, y = 29.4
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD

Each bump lands on the top's M9 straps under a 16 um square pad. The top's
IR analysis is fed only there, at points 2 um apart on every M9 piece of the
bump's net under its pad, which ``scripts/bump_sources.py`` writes into the
top's sign-off configuration from the routed layout.

Top grid
~~~~~~~~

The M8 and M9 straps carry power only, and the top keeps M6 and M7 for the
H-tree and its signals. The grid is sized for the partitions' current, which
the top carries from the bumps to their M5 supply pins.

.. list-table:: Current and drop budget of the top, per rail
   :header-rows: 1

   * - Figure
     - Value
   * - Power at SS, 0.63 V
     - 213 mW, four partitions at 49.8 mW and the top's own 14.4 mW
   * - Current
     - 339 mA, 30.8 mA a bump on average
   * - Heaviest bump
     - about 35 mA, over the middle of a partition
   * - Top's share
     - 2.0%, 12.6 mV
   * - Partitions' current
     - 1.5%, 9.5 mV
   * - Top's own cells, centre region
     - 0.5%, 3.2 mV

The farthest landing points are the outer corners of ``u_corr0`` and
``u_corr3``, about 80 um of strap path from a bump of their net (M8 in x and
M9 in y). A first plan with single 1.6 um straps on a 25 um pitch gave each
rail about 0.4 ohm over 35 um, so 3.1% over that path and 2.2% from the
heaviest bump's current alone. M8 and M9 therefore carry as much metal as
the deck allows, in sets of narrow pieces, because no wire may be wider than
2 um and a via stack under a piece wider than 640 nm breaks M6's width
limit. Each piece is 0.46 um wide, 0.11 um from the next.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Metal of each net
   * - M9, vertical
     - under every bump column a VDD set of 42 pieces (23.8 um) to the west of
       the column's centre line and a VSS set to the east, 1 um apart, so both
       nets pass under every bump
     - 39% of the width
   * - M8, horizontal
     - sets of 8 pieces (4.45 um) for each net, every 9.72 um (a tenth of the
       partition's height) from a quarter step above the partitions' bottom
       edge, VSS half a step above VDD, across the whole die
     - 38% of the height
   * - M5
     - the top's pairs of 0.12 um straps every 2.7 um, and 0.12 um straps every
       2.16 um over the SRAMs
     - 
   * - M1, M2
     - rails along the rows
     - 

At 0.401 ohm a square on M8 and M9, both sets give each net about 1.05 ohm a
square in either direction. Spread from a 16 um pad over the 5,400 um2 that
each bump serves, the heaviest bump drops about 6.6 mV (1.0%) across the
grid, within the partitions' 1.5%. The top's IR run gives 7.9 mV (1.25%) for
the partitions' part at worst (run dd_tracker_ir_01), and bump currents
from 24.1 mA in the centre column to 35.5 mA over the partitions (run
signoff_clean_02). With the top's M5 pairs every 5.4 um its own cells took
7.2 mV (1.15%) beside the code store. Every 2.7 um, they take 3.45 mV (0.55%)
on VDD and 5.67 mV (0.90%) on VSS, both at the sample ring SRAM, whose stacks
have one row of cuts (run dd_tracker_ir_02).

Every M8 piece lands on each of the partitions' M5 supply straps through a
via stack with up to six by five cuts, 4,000 landings for VDD and 4,080 for
VSS on each partition. The pitch divides the partition's height, so every
copy, mirrored or not, sees the same landings, and the partition's own IR
analysis is fed at exactly these points. Over the top's own logic and the
SRAMs each stack has one row of cuts, so its M6 and M7 pads leave routing
tracks between the pieces, and the H-tree's corridors hold no stack at all.
The sets continue to the die's edges, so the north edge of the centre
region, where the first grid's worst drop lay, has a VDD set above the
partitions' edge.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Partition core area
     - cells, taps and SRAMs (5,702 um\ :sup:`2`) at 54% utilization
     - 10,560 um\ :sup:`2`
   * - Partition outline
     - core at the aspect of the first estimate, with a 1.08 um margin and
       mirror-symmetric pin tracks
     - 111.618 x 97.2 um
   * - Die
     - four partitions, two channels of 10.8 um, the centre region and the
       south margin for the clock root and trunk, at 5:1
     - 544.05 x 108.81 um
   * - Partition area
     - frozen outline, 10,849 um\ :sup:`2`, held within about 0.1%
     - 10,838 to 10,860 um\ :sup:`2`
   * - Die area
     - frozen die, 59,198 um\ :sup:`2`, held within about 0.1%
     - 59,140 to 59,260 um\ :sup:`2`
   * - Centre region
     - die width less the partitions, the channels and the margins at the die's
       east and west edges
     - 66.26 um
   * - M8 pitch over the partitions
     - partition height divided into ten equal pitches, so every copy sees
       the same landings and each net lands 80 times on every M5 strap
     - 9.72 um
   * - Insertion to partition flops
     - H-tree 130 ps and partition tree 330 ps at most, against 595 ps
     - 460 ps at most
   * - Insertion to AXI flops
     - between partition insertion less 80 ps and 420 ps, so that the skew
       over both clocks stays within 100 ps
     - 380 to 420 ps
   * - Static IR drop
     - 3% per rail, split between the levels, each SRAM at 1.5 mW
     - 1.0% partition, 2.0% top
   * - Broadcast to the outer partitions
     - top launch, inner input, inner output, outer input
     - 3 cycles, against 5
   * - Last map write to ``nco_valid``
     - outer partition to its record on the chain 12, inner merge and
       record 3 more, top capture 1, top merge, interpolation and
       prediction 14
     - 30 cycles, against 40
   * - Block period
     - header, 256 samples, gap of 320 and 2,048 code beats, against 128
       samples at one every 21 cycles
     - 2,625 against 2,688 cycles

Cell counts
~~~~~~~~~~~

Cells are counted without tap cells, and the top's count holds only its own
cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Measured
     - Ceiling
   * - Partition
     - 26,000
     - 24,901 synthesized, 26,374 placed
     - 52,000
   * - Top
     - 14,000
     - 12,560 synthesized, 14,484 placed
     - 28,000

The measured counts are those of run signoff_clean_02. Synthesized counts
leave out buffers and ties, and placed counts include the scan and repair
cells of placement. The estimates give 118,000 cells for the tracker, and
the placed design has 119,980. The ceiling is the largest planned size of
a level. It is twice the estimate because synthesis settings
alone move the count by about half, and a ceiling close to the estimate
would then fail on a change of settings rather than of design.

Static IR drop
~~~~~~~~~~~~~~

Each rail may drop 3% of the supply from the bumps to any cell, and the
levels share it as follows.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
   * - Partition
     - 1.0%
     - 0.19% on VDD and 0.33% on VSS, fed at the top's 4,000 and 4,080
       landing points (run signoff_clean_02)
   * - Top
     - 2.0%
     - 1.26% on VDD and 1.35% on VSS, fed at the bumps with every partition
       loaded (run signoff_clean_02)

The shares were first 1.5% each. They were re-split together, the
partition's to 1.0% and the top's to 2.0%, so they still add to 3% per
rail. The top takes the larger share because it carries the partitions'
current as well as its own from its bumps, about 213 mW at SS in all. That
is four partitions at 49.8 mW each and 14.4 mW of the top's own, 213.7 mW
in the top's run (signoff_clean_02). The drops of the two levels add at
most to 1.45% on VDD and 1.68% on VSS. The drops and powers here are
estimates, because they rest on the SRAMs' typical-only views.

Release 1.1 ECO
---------------

Release 1.1 changes two register fields of the top, as *Interface of the
delay-Doppler tracker* gives them in *Changes from release 1.0*. The lost
count in ``meas_out`` stops at 65,535, and ``reg_file`` gets the flag
``STATUS.MEAS_LOST``, which ``meas_out``'s loss pulse sets. No port, no
partition and no other register changes. The change is made as a
functional ECO on the routed top of release 1.0, whose RTL, scripts and
database stay as they are. The RTL change and the changes to the model,
testbench and cases are patches in ``eco/``, which ``make eco-src`` applies
to a copy of the released sources.

The patched top is synthesized as release 1.0 was, and its netlist is the
reference of the ECO's equivalence check. Resynthesis changes the next
state of three groups of registers: ``lost[15:0]``, the new flag, and
``read_result[3]``, which takes ``STATUS`` on a register read. The ECO
stage does not copy those cones from the new netlist, because synthesis
rebuilds the whole counter and read mux. It adds each change to the
released cone instead.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells added
     - Released cells rewired
   * - Lost count stops at 65,535: the count's loads of ``losing`` (the
       losing flop's QN, behind its buffers) take QN or all ones
     - 3 OR5, 1 NOR3, 1 INV, 1 AO21
     - 4 pins of the count's logic
   * - ``MEAS_LOST``: set by ``losing``, cleared by ``STATUS``'s clear and
       write data bit 3, reset by the core reset, the clear and reset taken
       from the next-state gate of ``BLOCK_OVERRUN``
     - 1 SDFHx1, 1 INV, 1 AO21, 1 AOI21
     - none
   * - ``STATUS`` read: the flag ORed into ``read_result[3]``'s next state
       under a read start at address ``0x14``
     - 3 AND5, 1 NOR2, 1 AND3, 2 INV, 1 AO31
     - the D pin of ``read_result[3]``

That is 18 cells, none removed or resized. The new cells are placed from
the centre of the released pins that they connect to, and legalized with
every released cell locked, so no released cell moves. The flag is clocked
from the leaf of the nearest core flop (``status_block_overrun``) and put
into the nearest top chain of the core clock that has room, behind that
flop, so the chain grows from 488 to 489 flops. The buffers behind
``losing`` also carry a scan link, which stays on them, because a gate on
the link would corrupt shift when the count holds all ones. Only the nets
whose pins changed lose their wires before incremental global and detailed
routing, and fillers are removed before placement and laid again after
routing.

The ECO's sign-off configuration has the top's locked limits and a
``[frozen]`` table whose start is the released routed top and which keeps
its ports, pins, pin order, outline and placement. Its own targets are no
cell moved, at most 10 cells removed, at most 60 cells added and at most
200 nets rerouted.
