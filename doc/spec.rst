Delay-Doppler tracker specification
===================================

The tracker correlates each block of 128 new samples of one inter-satellite
link against a 128-chip code segment, over 128 code lags and 32 Doppler bins.
It finds the correlation peak of each dwell, refines it by parabolic
interpolation, and steers the link's carrier and code NCOs with a
second-order predictor. It is built in ASAP7 as a top ``dd_tracker`` and
four copies of one hardened partition ``corr_part``. One layout serves two
speed grades, 1.0625 GHz (941 ps) and 1.25 GHz (800 ps), as given in
*Speed grades*. The ports, registers and beat formats are given in
*Interface of the delay-Doppler tracker*.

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
(``BLOCK_OVERRUN``). A block is dropped when it completes 2,624 cycles or
less after the previous block that was broadcast, and kept at 2,625 or
more. The top builds a block's header 5 cycles after the rising edge of
``clk`` that takes the block's completing sample.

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
  blocks that follow the last block of a dwell are settling blocks, and a
  dropped block counts toward them. Their windows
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
not broadcast, so the broadcast is free for map reads. A block that
completes under the hold is held, never dropped. ``STATUS.HELD`` is 1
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
``nco_code_phase`` spans 256 samples, so a delay that drifts past +-128
samples is followed only with a code of period 256 samples (segments 2
and 3 equal to 0 and 1).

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
but hold delay cells and spare cells, and at most 12 um wide.

Samples and NCO words use the north edge, and the AXI4-Lite port, the
measurement port, the resets, scan and the clock use the south edge, with
``clk`` at its centre and ``axi_aclk`` beside it. In the centre region the
sample ring and the code store stand side by side, with the code store
against the partitions' north edge and the ring, mirrored to face it,
centred on the die's horizontal middle line. The sample intake and NCO
registers lie toward the north and the AXI slave, measurement output,
divider and clock root toward the south.

The top's signal pins stand where releases 2.0 and 2.1 put them, from a
table of that layout (``flow/dd_tracker/pins.txt``), so the SoC's wiring is
the same for every release and grade. The partition's pins come from its
own floorplan script and are those of release 2.1.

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

Spare cells and fill
~~~~~~~~~~~~~~~~~~~~

Both levels hold spare cells, so that a change after base-layer tape-out
can be made in metal alone. They stand in clusters of 13 LVT cells (RVT
up to release 2.1), with the cells that small changes need: two
``INVx1``, one ``BUFx2``, two ``NAND2xp5``, two ``NOR2xp33``, one each of
``AOI21xp5``, ``OAI21xp5``, ``AO22x1`` and ``XOR2xp5``, one scan flop
``SDFHx1`` and one ``TIELOx1``.
A cluster takes two rows and is 2.32 um wide. The flop, the XOR2 and the
AO22 stand in the lower row and the rest in the upper one. The cells of a
cluster take 1.21 um\ :sup:`2`.

Each spare cell is named ``spare_<NN>_<clock>_<cell>``. NN numbers the
cluster, the clock is ``clk`` or ``axi_clk`` (the clock of the cluster's
flop), and the cell is one of ``inv0``, ``inv1``, ``buf``, ``nand0``,
``nand1``, ``nor0``, ``nor1``, ``aoi21``, ``oai21``, ``ao22``, ``xor2``,
``flop`` and ``tie``. Every input of the logic cells and the flop's D are
on the cluster's tie net ``spare_<NN>_<clock>_low``, which the TIELO
drives, and the logic outputs are left open. The flop's SE is on the
partition's or the top's scan enable, its SI and QN are links of a scan
chain, and its clock pin is on the clock of its name. A ``clk`` flop is
hung on the nearest leaf of the core tree by the tree builder, and an
``axi_clk`` flop is clocked behind the AXI clock gate. The logic cells and
the tie nets are dont_touch. The flop is not, because scan and the clock
tree connect it. Every spare cell is fixed.

One script places the clusters at both levels. In the partition it runs in
the floorplan step, after the outline, macros, taps and pins and before
global placement. In the top it runs in the reserve step, after the H-tree
keep-outs and branch buffer sites and before scan and global placement. It
lays a staggered grid over a region, with alternate rows offset by half a
pitch, and moves each point to the nearest free spot within half a pitch.
Free spots are found by query of the rows, the macro halos, the placement
blockages (the H-tree keep-outs and branch buffer sites) and the cells
already placed. A point without a free spot is dropped.

The reach of a cell is the Manhattan distance from its centre to the
nearest point of a cluster's box, where the wire of a change ends. The
plan holds it within 15 um in the partition, the top's centre region and
each channel. The figures below come from run signoff_clean_05, the clean
``make signoff`` of release 2.0.

.. list-table:: Spare cells of the partition (run signoff_clean_05)
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Area
     - release 1.1 routed at 56.6% utilization against the share check's
       upper bound of 57% (54 +- 3%)
     - 0.3% of the 10,403 um\ :sup:`2` core at most, 31.2 um\ :sup:`2`
   * - Clusters
     - 31.2 um\ :sup:`2` at 1.21 um\ :sup:`2` a cluster gives 25 at most,
       and the plan takes 24
     - 24 clusters, 312 cells, 24 flops, 29.0 um\ :sup:`2` (0.28%)
   * - Grid
     - the plan's 27:13 aspect, at the largest pitch that still finds 24
       free spots
     - 30.32 x 14.60 um
   * - Reach
     - measured on the placed and on the routed partition
     - 20.79 um at worst, 314 cells beyond 15 um

The outline stays at 111.618 x 97.2 um, with 54.0% utilization at the
floorplan before the spares. The outer columns of the grid stand at the
west and east edges, in the pin regions, on alternate grid rows. Every
spare flop of the partition is on ``clk``, and the four copies, the
mirrored pair included, carry the same spares.

The reach misses 15 um. The plan's estimate of about 13 um is the reach
inside a staggered grid of 27 by 13 um, a quarter of the column pitch
plus half the row pitch. At the core's edges and in the pockets between
the macros the nearest cluster is half a column pitch plus half a row
pitch away, about 20 um. The worst cell, ``input950`` at (77.95, 1.22) um,
lies at the south edge between two columns. A search that placed 24
clusters freely over the placed cells found no arrangement under about
16 um. A reach of 15 um over this floorplan needs about 40 clusters, 0.47%
of the core, which would take the routed utilization over 57%. The area
cap is therefore kept, and the reach stands as a listed miss of the spare
check up to 21.5 um. The check prints it as ``LISTED MISS`` on every run,
and fails if the reach grows past 21.5 um, or once it meets 15 um, since
the listing must then be removed.

The top has no utilization target. Its clusters cover three kinds of
region.

.. list-table:: Spare cells of the top (run signoff_clean_05)
   :header-rows: 1

   * - Region
     - Grid
     - Clusters
     - Worst reach
   * - Centre
     - staggered, 18 x 11 um
     - 37
     - 12.42 um
   * - Channels
     - beside the pins that face the channel, alternating between its two
       sides on a 12 um pitch, and above them one column up the middle on
       a 22 um pitch
     - 14
     - 9.32 um west, 10.96 um east
   * - Margins
     - one row on a 24 um pitch
     - 28
     - reported, not judged
   * - All
     -
     - 79 clusters, 1,027 cells, 79 flops
     -

Every signal between partitions is registered inside the partitions and
none in the channels, so a change on such a link is made beside a
partition's receiving pins. The channel clusters alternate between the two
partitions' sides for that reason, beside the pins of the broadcast, the
return chain and the neighbour exchange, and clear of the H-tree branch
buffers. The margins lie south of the partitions and west
and east of the partition row. They take the top's logic that spills out
of the centre, about 1,000 cells south of the partitions beside the
centre, and the partitions' port buffers. Their reach is reported and not
judged. It is worst, at 59.8 um, in the strip north of the partitions,
where four repair buffers have no cluster nearby.

The AXI region spans the x range of the ``axi_*`` pins, up to 20 um from
the south edge of the core. Its clusters alternate between ``clk`` and
``axi_clk``, so that a change in the AXI slave has a flop of either clock
at hand. This gives two ``axi_clk`` spare flops, both on the AXI chain
(chain 7, 119 flops), and 77 spare flops on ``clk``. The clocks alternate
row by row from the south, so one ``axi_clk`` cluster stands in the row
nearest the AXI registers. AXI insertion is 316.4 ps at SS and 176.2 ps at
FF, within the 420 ps
limit for AXI flops.

The spare flops join the chains, which keep at most 500 flops and their
ports. The partition's 12 chains hold 5,934 flops, 494 or 495 a chain. The
top's seven core-clock chains hold 499 flops, six of them, and 498, and
that limit bounds the top's ``clk`` spare flops at about 80. The spare
flops outside the centre go first in their chain, in one sweep from the
farthest toward the centre, each to its nearest neighbour, which keeps
their chain links short.

A metal-only change that uses a spare gate cuts the gate's inputs from the
tie net, wires them to the new logic and takes the gate's output to the
load. A change that uses the spare flop rewires D from the tie net to the
new logic and takes QN to its load. QN is inverted, as on every
``SDFHx1``. It stays the flop's chain link, so the chain and the scan test
keep the flop, and its clock and scan enable need no change. The spare
flop has no reset, so a change that needs one gates D with the level's
synchronous reset through a spare gate.

The spare check reads the layout and fails where:

* the reach exceeds 15 um in the partition, the top's centre or either
  channel,
* a spare input is not on its cluster's TIELO, or a TIELO drives a pin
  outside its cluster,
* a spare output has a load, the flop's chain link aside,
* a spare cell is not fixed, or has moved since the step that placed it,
* a spare flop's clock, traced through buffers and inverters to the
  ``clk`` port or the AXI clock gate, is not the clock of its name, the
  flop is off its chain, or its SE is off the scan enable,
* a cluster does not hold its 13 cells, or the partition does not hold 24
  clusters or the top 79, or the AXI region's clusters do not alternate
  between the two clocks,
* a chain holds more than 500 flops.

It prints the clusters, cells and flops of each level and the length of
every chain. CI runs it on the placed partition, and ``make signoff`` on
both routed levels. The equivalence check of the placed partition against
its RTL first checks that every spare output is open and that every tie
net reaches spare inputs alone. It then takes the spare cells out of the
netlist and joins each spare flop's chain link across it, since the spare
flops otherwise have no counterpart in the RTL and the check cannot
conclude. The sign-off's own equivalence check passes with the spares in.

Fill is laid in one filler placement before detailed routing, because a
decap cell put in after routing can break the spacing to the wires. The
widest cell goes first. RVT decap cells (``DECAPx10``, ``DECAPx6``,
``DECAPx4``, ``DECAPx2`` and ``DECAPx1``) fill every gap that takes one,
and fillers fill the rest. The partition holds
14,659 decap cells (2,786 um\ :sup:`2`) and 32,405 fillers, 47,064 fill
cells and 3,602 um\ :sup:`2` in all. The top holds 28,627 decap cells
(7,809 um\ :sup:`2`) and 21,692 fillers, 50,319 fill cells and
8,364 um\ :sup:`2` in all (run signoff_clean_05).
The IR analysis is static, so no benefit of the decaps is claimed. Decaps
have no timing or power view. The netlists leave them out, as they leave
out the fillers, while the layout and the sign-off's LVS and DRC see them.

Fill is not a functional cell. The share check reads utilization as the
functional cells, spares, taps and macros over the core, and takes the
SLVT share, the hold-buffer share and the cell counts over the functional
cells alone. Spares and fill are reported beside them. The partition's
routed utilization is 56.8% (run signoff_clean_05). With
the fill counted as functional cells the check reads 91.4% and fails,
which its fault run requires.

Clocking
--------

``clk`` enters at the centre of the south edge. A scripted H-tree on M6 and
M7 takes it from a root buffer above the pin to a branch buffer midway
between the clock pins of each pair of partitions, and from there to the
four partition clock pins, with equal cell types on each level and equal
wire lengths from the root to each tap, within 2%. The reserve step plans
the corridors of the root net (a riser on M7 from the root, the trunk on
M6 and a riser on M7 to each branch buffer) and clears the grid's via
stacks from them, and before detailed routing the route step replaces the
root net's global routing guides with these corridors, so the detailed
route cannot take the trunk round the stacks. The top's own registers
are clocked from the root by the clock tree builder, balanced to the
partitions' insertion delay.

The AXI clock ``axi_clk`` is the output of the clock gate in ``clk_div2``,
whose enable toggles every core cycle outside the release of the power-on
reset, so it pulses on every second edge of ``clk``. It is forwarded to the port ``axi_aclk``. Both clocks share the
tree up to that gate, so paths between them are single-cycle paths of one
core period. The divider runs through every reset, the power-on reset
included, so the AXI domain takes its reset on its own edges from any
power-up state. It takes its phase from the power-on reset alone: in the
first cycle in which ``por_n`` is high, ``por_n`` holds the gate's enable
low, so the gate blocks the first rising edge of ``clk`` after the release
and passes the second. In scan shift the gate's test
enable passes ``clk``.

Clock gating
------------

Every register resets synchronously, and most units work in bursts that
the block schedule bounds, so the clock of each such unit is gated while
it is idle. A gate is the wrapper ``clock_gate`` around the kit's
integrated gate, which latches its enable while the clock is low and
passes the next rising edge when the latched enable or the test enable is
high. Gated clocks are the same clocks as ``clk`` and ``axi_clk``: no clock
is generated at a gate, and the timing of each enable is checked as a
clock-gating check.

Each unit gate's enable is a flop on the free clock, loaded one cycle ahead
from a register of the unit or of the unit that feeds it (a valid pipeline,
a request register or a count of the cycles left in a frame), and ORed with
the inverted synchronous reset of the unit, so that the gate is open in
every cycle of a reset. The test enable of every gate is ``scan_en``, so
that every register shifts in scan; the AXI divider's gate keeps
``test_mode``. Registers that capture a port or a handshake whose first
transfer can come in any cycle stay on the free clock, and gating starts
at the registers behind them.

.. list-table:: Unit gates of the partition
   :header-rows: 1

   * - Gate
     - Registers
     - Open
   * - ``u_fft256.pair[s].stage.gated.u_pair_clock_gate``, stage pairs 0
       to 2
     - The pair's butterflies, twiddle multiplier and delay lines, with
       their row counters
     - From the cycle of the pair's frame start through the cycle after its
       last output (latency plus 257 cycles; frames that follow at once keep
       it open)
   * - ``u_code_mult.u_product_clock_gate``
     - The whole product pipeline
     - From the first code beat through 9 cycles after the last
   * - ``u_quarter_mixer.u_mixer_clock_gate``
     - The whole mixer
     - From the first sample beat through 9 cycles after the last
   * - ``u_map_accum.u_stage_odd_clock_gate``, ``u_stage_even_clock_gate``
     - Stages 1 and 3, and stages 2 and 4 with the write data and mask
     - In the cycles that load those stages
   * - ``u_map_accum.u_read_cells_clock_gate``
     - The map's read register ``read_cells``
     - In each cycle after a read of either bank, when the read data
       arrives, whichever unit asked for it
   * - ``u_nbr_xchg.u_exchange_clock_gate``
     - Everything behind the pin registers
     - For the own peak, each lag or value that arrives, and each read and
       its return
   * - ``u_peak_chain.u_chain_clock_gate``, ``u_own_record_clock_gate``,
       ``u_outer_record_clock_gate``
     - The chain's pending flags and output, and each record
     - For each record, read data or chain transfer, and while a send is
       pending

.. list-table:: Unit gates of the top
   :header-rows: 1

   * - Gate
     - Registers
     - Open
   * - ``u_sample_intake.u_intake_clock_gate``
     - Everything behind the two pin stages
     - For each sample, while the queue holds one, and for a block's
       completion
   * - ``u_bcast_seq.u_block_clock_gate``
     - Block decisions, header, segment and payload registers
     - For each block completion and header, and for each map read
   * - ``u_reg_file.u_access_clock_gate``
     - Access slots, results and response registers
     - For each register access from the cycle before the core takes it
       until its response is formed
   * - ``u_peak_merge.u_merge_clock_gate``
     - The merged record
     - When both records are in, and one cycle more
   * - ``u_peak_interp.u_interp_clock_gate``
     - Both axes and both dividers
     - From ``peak_valid`` through the result
   * - ``u_track_predict.u_predict_clock_gate``
     - The predictor and the NCO words
     - From the interpolated result through ``nco_valid``
   * - ``u_meas_out.u_meas_clock_gate``
     - The measurement and holding registers and counts
     - While a measurement is formed and in each cycle after the output
       register was full

Each SRAM wrapper gates every macro clock by its own access enable: the
single-port macros' clock by the chip enable, the two-port macros' read
clock by the read enable and their write clock by the write enable. The
map accumulator reads only the bank that holds the cell it needs. A macro
clock pin loads 25 fF with a 227 ps transition limit, so the macro gates
use the strong cell ``ICGx4``, and the clock tree step puts a BUFx12f at
every macro clock pin behind its gate and drives the gate from the point of
the register tree whose arrival, with the gate and buffer, is nearest to
the registers around it. The delay line of the FFT's first stage pair that
is read and written in every cycle has no gate of its own and takes the
pair's clock.

A gate costs its cell, its enable flop and the root of a tree of its own,
and the tree builder pads every other branch to the deepest gated tree. So
the last stage pair (149 flops, idle 14% of a block), the map reader (13
flops) and the peak tracker, whose registers sit behind the gates that
synthesis adds on their enables, run on the free clock.

Synthesis adds gates (``ICGx1``) on enable registers where eight bits or
more share one enable, in place of their hold multiplexers, and writes the
hints by which equivalence is proved. Their test enables are joined to
``scan_en`` in the layout's scan stage.

The clock tree builder balances the branches behind the gates against the
free registers. At the top, where only listed nets get a tree, the trees
behind the gates are built first, innermost first, and the taps' trees
last, so that each is balanced against the delay behind the gates that it
reaches. Scan chains visit the registers of one gate in one run, so that
few shift paths cross from one branch to another.

A gate held open changes only power, which the testbench cannot see. The
gating check (``make gating-check``) runs the sustained workload and
counts, for each gate, the cycles in which it passed the clock in the
steady window, against the cycles that its unit's work allows, from the
table ``tests/gating/bounds.txt``.

Speed grades
------------

The tracker serves two speed grades of the SoC from the same masks. The
1.25 GHz grade runs ``clk`` at 800 ps and the 1.0625 GHz grade at 941 ps.
Every figure in cycles is the same in both. At one sample every 21 cycles
the 1.25 GHz grade keeps up with 59 Msample/s, against 50 Msample/s at
1.0625 GHz. The function, the register map and ``ID`` (``0x0DD70002``)
do not depend on the grade, which is the SoC's part number and not a
register.

.. list-table:: Clocks and port budgets in func mode
   :header-rows: 1

   * - Clock or ports
     - Reference
     - 1.25 GHz (ps)
     - 1.0625 GHz (ps)
   * - ``clk`` period
     -
     - 800
     - 941
   * - ``axi_clk`` and ``axi_aclk`` period
     -
     - 1,600
     - 1,882
   * - ``sample_*`` in, ``nco_*`` out
     - ``clk``, mean register arrival
     - 319
     - 375
   * - ``meas_*`` in and out
     - ``clk``, mean register arrival
     - 438
     - 515
   * - ``axi_*`` in and out, ``axi_rst_n`` among them
     - ``axi_aclk`` at its pin
     - 799
     - 940
   * - Other ports (``por_n``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``), in and out
     - ``clk``, mean register arrival
     - 400
     - 470
   * - Partition ports, in and out, at every edge
     - partition's ``clk``, mean register arrival
     - 400
     - 470

Scan shift is the same in both grades. ``clk`` runs at 200 MHz, and every
data port has 1,000 ps each way.

Each budget of the top keeps its share of the period, because the
down-converter and the control fabric of the faster part are retimed with
it. Every partition port has a flop beside its pin, as does the other side
of the channel, and each side has half the period in both grades. Pin
positions are symmetric, and one set of budgets serves both orientations.
Every period and budget of the 1.25 GHz grade is shorter than its
counterpart at 1.0625 GHz. Each level therefore has one layout, built to the
1.25 GHz constraints and signed off in both grades, in four configurations.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Level
     - Limits
     - Partition run that the top reads
   * - ``corr_part_1250``
     - partition
     - 1.25 GHz grade
     -
   * - ``corr_part``
     - partition
     - 1.0625 GHz grade
     -
   * - ``dd_tracker_1250``
     - top
     - 1.25 GHz grade
     - ``corr_part_1250``
   * - ``dd_tracker``
     - top
     - 1.0625 GHz grade
     - ``corr_part``

The func constraints take the grade from ``GRADE`` (1250 or 1062), which
each configuration sets. The partition's runs come before the tops', and
each top's ``corr_part`` macro names the report of the partition run of its
own grade, so that the top's ``levels`` item and the partitions' power come
from that grade. Flat timing of both levels, in both modes at SS and FF
with hold on every path between levels, is run in both grades. The other
project checks judge the one layout and run once, except the bump
currents, which are read from the top's IR run of each grade. Every other
limit of this specification holds in both grades, with the same
uncertainty, derates and corners.

The speed comes first from the threshold voltage (Vt) of the cells, then
from useful skew. The partition's synthesis is held to the area of its
941 ps netlist. The RTL changes only where a path cannot close by these
means, and such a change keeps every cycle count of the bench and is
listed with its timing report in *Design review*.

Paths at 800 ps
~~~~~~~~~~~~~~~

The SRAM reads are registered at the macro and keep about 460 ps of slack
at 800 ps. The paths of release 2.1 that fail at 800 ps are, in the
partition, the twiddle multiplies of the FFT's stage pairs, ``code_mult``
fed from the spectrum buffer's read registers, the map's squarers and the
quarter mixer, and at the top the interpolation dividers and the register
read path. The top synthesized against 800 ps meets them before the Vt
stage. The partition's 941 ps netlist placed at 800 ps reads -38.1 ps of
worst setup slack and -2,674 ps of total at SS with ideal clocks, and its
endpoints under the Vt stage's 15 ps target lie in four units (run
corr_part_trial_01).

.. list-table::
   :header-rows: 1

   * - Unit
     - Endpoints under 15 ps
   * - ``u_fft256``
     - 212
   * - ``u_code_mult``
     - 71
   * - ``u_map_accum``
     - 37
   * - ``u_quarter_mixer``
     - 28

Threshold voltage
~~~~~~~~~~~~~~~~~

Synthesis maps to RVT and LVT cells. SLVT cells come from the Vt stage
alone (``flow/common/vt_stage.tcl``). Every other repair step has them under
dont_use, which leaves their share to the stage. The stage takes the setup
paths under its target slack at SS and swaps their cells from RVT to LVT,
in up to 6 rounds, then from LVT to SLVT in up to 10 rounds, timing the
design again after each. ASAP7's Vt flavours share footprints, so a swap
moves no cell and costs no area. A swap's expected recovery on a path is
the cell's stage delay there times 0.22 from RVT to LVT and 0.18 from LVT
to SLVT (medians of the kit's SS tables). Each round swaps the cell with
the most expected recovery over the paths that still fall short of the
target, then the next, until every path's shortfall is covered. SLVT stops
at 20% of a level's functional cells, which leaves room below the 25% limit
for later repair. Launch flops keep their flavour, and a swap that fails
stops the stage.

Clock tree cells, clock gates and spare cells keep their flavour. The
H-tree and both levels' clock trees are built of LVT buffers, and the
spare cells are LVT from release 3.0.

.. list-table:: Where the Vt stage runs
   :header-rows: 1

   * - Level
     - Step
     - Target (ps)
     - Then
   * - Partition
     - placement, after legalization, on estimated parasitics
     - 15
     - the clock tree
   * - Partition
     - clock tree, on the built tree, timed at SS
     - 10
     - setup repair of the failing paths alone, then hold repair with
       10 ps of margin
   * - Top
     - placement, after electrical repair
     - 30
     - setup repair
   * - Top
     - clock tree, after electrical repair, timed at SS
     - 25
     - the same stage on the paths to output ports only
   * - Top
     - clock tree, paths to output ports
     - 105
     - setup repair, then hold repair with 10 ps of margin

The targets leave margin for the clock tree and the routes. The top's 30 ps
at placement keeps the register read path and the measurement formation
above their 20 ps after both. Hold is repaired after the stage, because a
faster launch flop shortens hold paths (the top's worst hold at FF was
+9.1 ps in release 2.1). Flat timing counts the output budgets from the
mean arrival of every register of ``clk``, the partitions' included, which
lies about 75 ps ahead of the mean over the top's own registers that the
top's stages measure, so the paths to output ports get 80 ps more target.
The partition's global placement keeps its own
timing repairs virtual, since at 800 ps they would add buffer area that the
utilization limit does not leave, and its setup repair after the tree and
the routes changes the failing paths alone, since a repair of every path
resizes cells for area and undoes the stage's swaps. Each run of the stage
writes ``vt_place.txt``, ``vt_cts.txt`` or ``vt_cts_outputs.txt`` in its
level's reports, with the cells of each flavour, the worst and total slack
and the endpoints under the target and failing by unit, before and after
(run vt_stage_01).

.. list-table:: Vt of the functional cells, routed
   :header-rows: 1

   * - Level
     - RVT, LVT and SLVT
   * - Partition
     - 70.6%, 19.2% and 10.3% of 26,983 cells
   * - Top
     - 79.6%, 20.4% and 0% of 17,666 cells
   * - Die, SLVT
     - 8.8% of 125,598 cells

Synthesis
~~~~~~~~~

The partition's netlist is synthesized against the 941 ps constraints
(``CORR_SYNTH_GRADE`` 1062), and its layout is built and timed at 800 ps.
This holds the partition to the cell area of the 941 ps netlist, which the
utilization of 54 +- 3% at the floorplan and routed requires. Against the
800 ps constraints synthesis adds 3.5% of cell area, and that netlist placed
at 800 ps on the frozen core is already over 57% before the clock tree.

.. list-table:: Partition netlists (runs corr_part_trial_01 and corr_part_layout_1250_01)
   :header-rows: 1

   * - Synthesized against
     - Cells
     - Area (um\ :sup:`2`, macros included)
     - Utilization placed, before the clock tree
   * - 941 ps
     - 24,906
     - 5,118.5
     - 55.46%, placed at 941 ps
   * - 800 ps
     - 26,866
     - 5,298.6
     - 57.04%, placed at 800 ps

Cells and areas are synthesis's own figures. Synthesis for area, synthesis
without the layout estimate's 5% margin and synthesis with LVT alone also
stayed above the 941 ps netlist's area, at 5,307, 5,266 and
5,204 um\ :sup:`2`. The top has no utilization limit, and its netlist is
synthesized against the 800 ps constraints.

Useful skew
~~~~~~~~~~~

Where a path cannot close by the Vt stage, its capture registers may be
clocked later, within the skew limit of 100 ps over both clocks and the
insertion limits, and every such offset is written down with the paths
that need it. Hold at FF is repaired after the offsets. Release 3.0 needs
none: every path of both levels closes by the Vt stage and the repair of
failing paths, so both trees are balanced as in release 2.1.

Register read path and measurement formation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can use spare cells but cannot change the Vt of the
cells around them, and the release 2.1 change cost 17 ps of setup on the
register read path. In the 1.25 GHz grade the register read path and the
measurement formation must keep at least 20 ps of setup at SS in flat
timing. The groups are given by the names of the top's registers.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
   * - ``register_read``
     - ``u_reg_file.read_*``
   * - ``measurement_formation``
     - ``u_track_predict.measurement*``, ``u_meas_out.*``,
       ``u_reg_file.status_*``

``make flat-timing-grades`` fails where either group has less in the
1.25 GHz grade. In the 1.0625 GHz grade both are held to 0 ps like every
other path.

Power of the two grades
~~~~~~~~~~~~~~~~~~~~~~~

LVT and SLVT raise leakage, and the shorter period raises dynamic power by
about 18%. The 1.25 GHz grade's power and IR drop are taken with the
bench's activity at 800 ps, over the workload's steady window at both
levels, and the top counts each partition with the power of the partition
run of its own grade. The figures are estimates, because they rest on the
SRAMs' typical-only views, which charge every edge of a macro clock pin.
The 1.25 GHz grade holds the power goals of release 4.0.

.. list-table:: Power and static IR drop at SS, 4.0 layout (run signoff_clean_10)
   :header-rows: 1

   * - Figure
     - 1.25 GHz
     - 1.0625 GHz
     - 1.25 GHz, 3.0 layout
   * - Power of one partition, goal 44.0 mW
     - 37.83 mW
     - 33.42 mW
     - 57.78 mW
   * - Its standard cells, goal 17.0 mW
     - 16.28 mW
     - 13.89 mW
     - 19.30 mW
   * - Power of the top's own standard cells, goal 4.0 mW
     - 2.88 mW
     - 2.46 mW
     - 6.86 mW
   * - Power of the tracker, goal 185 mW
     - 160.5 mW
     - 142.0 mW
     - 248.0 mW
   * - IR drop of the partition, worst rail, share 1.0%
     - 0.36%
     - 0.31%
     - 0.37%
   * - IR drop of the top, worst rail, share 2.0%
     - 0.96%
     - 0.85%
     - 1.46%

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
       2.16 um over the code store and every 1.08 um over the sample ring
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

The ring then stood at the north edge of the centre region. It now sits on
the die's middle line, between the centre column's VDD bump in the north
row and its VSS bump in the south row, and its M5 straps are 1.08 um apart
in place of 2.16 um, with their cuts and one-cut stacks to M8. The code
store, every M8 and M9 strap and the partitions' landing points are
unchanged. On release 1.1's layout this takes the top's own worst drop on
VSS from 5.67 mV (0.90%) to 4.23 mV (0.67%), at the clock buffers beside
the ring's west edge, and on VDD from 3.45 to 3.60 mV (0.57%), in run
dd_tracker_ir_03. Both stay over the planned 0.5%. On VSS the cause is
that the centre's only VSS bump lies in the south row. The move cost
setup in the flow's own timing on that layout, from +61.1 to +26.5 ps. On
release 2.0's layout the top's own cells take 3.86 mV (0.61%) on VSS at the
ring and 4.42 mV (0.70%) on VDD at a core clock leaf buffer beside it, and
the top's sign-off reads setup +47.1 ps (run signoff_clean_05). The drops
in this section are estimates, because they rest on the SRAMs'
typical-only views.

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
     - 30 cycles, 31 when map read data takes a peak record's cycle on
       the return chain, against 40
   * - Block period
     - header, 256 samples, gap of 320 and 2,048 code beats, against 128
       samples at one every 21 cycles
     - 2,625 against 2,688 cycles

Cell counts
~~~~~~~~~~~

Cells are counted without tap cells, spare cells and fill, and the top's
count holds only its own cells.

.. list-table::
   :header-rows: 1

   * - Level
     - Estimate
     - Measured
     - Ceiling
   * - Partition
     - 26,000
     - 24,901 synthesized, 26,291 placed
     - 52,000
   * - Top
     - 14,000
     - 12,610 synthesized, 14,565 placed
     - 28,000

The measured counts are those of run signoff_clean_05. Synthesized counts
leave out buffers and ties, and placed counts include the scan and repair
cells of placement. The estimates give 118,000 cells for the tracker, and
the placed design has 119,729. The sign-off's synthesized netlists also
hold the spare cells, 312 in the partition and 1,027 at the top. The ceiling is the largest planned size of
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
       landing points (run signoff_clean_05)
   * - Top
     - 2.0%
     - 1.28% on VDD and 1.26% on VSS, fed at the bumps with every partition
       loaded (run signoff_clean_05)

The shares were first 1.5% each. They were re-split together, the
partition's to 1.0% and the top's to 2.0%, so they still add to 3% per
rail. The top takes the larger share because it carries the partitions'
current as well as its own from its bumps, about 213 mW at SS in all. That
is four partitions at 49.8 mW each and 14.7 mW of the top's own, 213.9 mW
in the top's run (signoff_clean_05). The drops of the two levels add at
most to 1.47% on VDD and 1.59% on VSS. Release 1.1 read 1.26% on VDD and
1.35% on VSS at the top, before the sample ring moved to the middle line
(see *Top grid*). The top's own cells take 0.70% of the drop on VDD and
0.61% on VSS, over the 0.5% planned for them (run dd_tracker_ir_03). The
drops and powers here are estimates, because they rest on the SRAMs'
typical-only views.

Release 1.1 change
------------------

Release 1.1 changed two register fields of the top, which *Interface of the
delay-Doppler tracker* gives in *Changes from release 1.0*. The lost count
in ``meas_out`` stops at 65,535, and ``reg_file`` has the flag
``STATUS.MEAS_LOST``, which a lost measurement sets. Release 1.1 was built
as a functional ECO on the routed top of release 1.0, with the change held
as patches on a copy of the released sources. Releases 1.0 and 1.1 are
rebuilt at commit 719cac9 by that commit's own ``make signoff`` (run
signoff_clean_04). From release 2.0 on the change is part of the RTL, the
model, the testbench and the cases, and both levels are laid out anew with
the function of release 1.1.

Release 2.1 change
------------------

Release 2.1 adds ``STATUS.PEAK_SAT`` and raises ``ID`` to ``0x0DD70002``, as
*Interface of the delay-Doppler tracker* gives in *Changes from release 1.0*.
It is made in metal alone on the routed top of release 2.0. The base layers
are those of release 2.0: the same cells in the same places, fill included.
The partition, its views and its four placements are those of release 2.0.

Function
~~~~~~~~

The flag is set by the formation strobe of ``track_predict``
(``measurement_valid``) while bit 116 of the measurement is set, and it is
cleared by the ``STATUS`` clear decode of ``reg_file`` with write data bit
4. Its next state is the same as that of the other ``STATUS`` flags,

``next = core_rst_n & (set | flag & ~(status_clear & write_data[4]))``,

so the reset is synchronous. The flag's register is a spare ``SDFHx1``,
which stores the flag and gives its complement on ``QN``. ``STATUS`` bit 4 of
the read data is the flag at word address 5 inside the register region,
and the two ``ID`` bits change at word address 0. Every other address reads
as before, so the unmapped words around the register region still read 0.

Mapping
~~~~~~~

``scripts/eco_map.py`` reads the 2.0 top's netlist and placement, finds the
nets that the change joins by their function, and maps the logic onto the
cell types of the spare clusters. A net is matched by simulating the 2.0
netlist on 4,096 vectors that favour addresses inside the register region,
and each matched net is then proved equal to its function over every state
of the registers in its cone (up to 22 registers), or taken where an
inverter drives the net that it must complement. A net that runs above M5
is not taken, since the change routes below M6. The map places its three
groups of gates on the centre's clusters for the least wire.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Joins
   * - Flag
     - flop, NOR2, AOI21, AO22 of cluster 36
     - ``measurement_valid`` and ``measurement[116]`` (their ``QN``),
       the ``STATUS`` clear decode, ``write_slot_data[4]``, ``core_rst_n``
   * - ``STATUS`` bit 4
     - NAND2, NOR2, INV, OAI21 of cluster 46
     - address bits [1:0] = 1 and [3:2] = 1, the read of the register
       region, and the inverted next state of ``read_result[4]``
   * - ``ID`` bits 0 and 1
     - 2 NAND2, 2 INV of cluster 36
     - the ``ID`` read decode and the next states of ``read_result[0]``
       and ``read_result[1]``

The 2.0 netlist already holds every decode that the change needs, so it
takes 11 gates and the flop of two clusters, fewer than the 16 to 23 gates
that were planned for the case where the address decode had to be built.
No ``TIEHI`` is needed. The read of ``STATUS`` bit 4 takes the place of the
inverter before ``read_result[4]``, whose path is the slowest of the read,
so the spare ``OAI21`` stands where the inverter stood in the path. Spare
inputs that the change does not use stay on their cluster's ``TIELO``, and
the flop keeps its clock, chain position, scan input and scan enable. Only
its D input changes, and its ``QN`` gains two loads beside the chain link,
the flag's own next state and the read of ``STATUS`` bit 4.

Masks and method
~~~~~~~~~~~~~~~~

The stage runs in three steps in ``flow/dd_tracker``, each saving a
database.

#. ``eco2.tcl`` starts only on a rebuild whose layouts equal those of
   release 2.0 (``make eco-start-check`` compares the release's digests of
   both levels' DEF and of their GDS layer by layer). It connects the spare
   cells as the map gives, and takes out the branch of wire that led to each
   pin leaving a net. Only wire in M1 to M5 may go, the rest must still join
   every pin that stays, and no drawn shape may touch a pin that left. It
   then writes the list of changed nets, and stops if one of them runs above
   M5.
#. ``eco2_route.tcl`` opens the rewired top as a scratch session in which
   every net but those that gain a pin holds its wire as special wiring.
   The router then routes only the new connections, on M1 to M5, as
   branches from the pins and segments of those nets. Each net's old wire
   must still be covered, and the new wire must lie in M1 to M5 and V1 to
   V4.
#. ``eco2_splice.tcl`` writes the new wire after the old in the rewired
   top, stops on any wiring fault or routing violation, and writes the
   2.1 top's database, DEF and netlist, its parasitics and its timing.

M6 to M9 and the vias from V5 up, and with them the H-tree, the top's upper
routing and the power grid, are those of release 2.0. The XOR of the 2.0 and
2.1 GDS by layer lists the changed masks for the hand-off and fails on any
layer outside M1 to M5 and V1 to V4.

Frozen checks
~~~~~~~~~~~~~

The 2.1 top has its own sign-off configuration, ``dd_tracker_eco2``, with
the top's limits. Its ``[frozen]`` table compares the 2.1 top with the 2.0
routed top and keeps the base layers, ports, pins, pin order, outline, and
the wires, vias and fill of M6 to M9 and V5 to V9. Its goals allow no cell
added, removed, moved or resized, and at most as many rerouted nets as the
stage listed before routing (``make eco-goal-check`` holds the goal to that
list).
