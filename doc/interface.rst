Interface of the delay-Doppler tracker
======================================

This manual gives what is seen at the ports and registers of the top
``dd_tracker`` and of the partition ``corr_part``. Together with the numeric
definitions in the specification (*Delay-Doppler tracker specification*,
sections *Arithmetic* and *Block schedule*) it is enough to write a
testbench and a reference model. All numbers are decimal unless written as
``0x``. Bit fields are written high bit first.

Top ports
---------

All signals are synchronous to the rising edge of ``clk`` unless the table
says otherwise. The AXI4-Lite ports are synchronous to ``axi_aclk``, which is
``clk`` divided by two.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - south, centre
     - Core clock, 1.0625 GHz (941 ps) or, in the 1.25 GHz grade, 1.25 GHz
       (800 ps) in operation, 200 MHz in scan shift.
   * - ``por_n``
     - in
     - 1
     - south
     - Power-on reset, active low, synchronous to ``clk``. Common to the four
       trackers of the SoC. Resets everything, including the phase of the AXI
       clock divider.
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, active low, synchronous to ``clk``.
   * - ``axi_rst_n``
     - in
     - 1
     - south
     - AXI domain reset, active low, synchronous to ``axi_aclk``.
   * - ``sample_i``, ``sample_q``
     - in
     - 8 each
     - north
     - Sample, two's complement.
   * - ``sample_valid``
     - in
     - 1
     - north
     - One cycle per sample. Samples are at least 20 cycles apart in
       operation.
   * - ``nco_carrier_freq``
     - out
     - 32
     - north
     - Carrier NCO frequency word (see *NCO words*).
   * - ``nco_code_freq``
     - out
     - 32
     - north
     - Code NCO frequency word.
   * - ``nco_code_phase``
     - out
     - 16
     - north
     - Code NCO phase word.
   * - ``nco_valid``
     - out
     - 1
     - north
     - One-cycle pulse. The three words are valid in that cycle and stay
       unchanged until the next pulse.
   * - ``meas_data``
     - out
     - 128
     - south
     - Measurement (see *Measurement*).
   * - ``meas_valid``, ``meas_ready``
     - out, in
     - 1 each
     - south
     - Valid/ready handshake. A transfer happens in a cycle where both are
       high. ``meas_data`` is stable while ``meas_valid`` is high.
   * - ``axi_aclk``
     - out
     - 1
     - south, beside ``clk``
     - AXI clock, ``clk`` divided by two, forwarded to the control fabric.
   * - ``axi_awaddr``, ``axi_araddr``
     - in
     - 16 each
     - south
     - Byte address. Bits 1 and 0 are ignored.
   * - ``axi_awvalid``, ``axi_awready``, ``axi_wvalid``, ``axi_wready``,
       ``axi_bvalid``, ``axi_bready``, ``axi_arvalid``, ``axi_arready``,
       ``axi_rvalid``, ``axi_rready``
     - in/out
     - 1 each
     - south
     - AXI4-Lite handshakes (valids of the master and readies of the
       response channels are inputs).
   * - ``axi_wdata``, ``axi_wstrb``
     - in
     - 32, 4
     - south
     - Write data and byte strobes.
   * - ``axi_bresp``, ``axi_rresp``
     - out
     - 2 each
     - south
     - ``00`` OKAY, ``10`` SLVERR.
   * - ``axi_rdata``
     - out
     - 32
     - south
     - Read data.
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - south
     - Both low in operation, both high in scan shift.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 56 each
     - south
     - Scan chains. Bits 7 to 0 are the top's own chains, bits 8 + 12q to
       19 + 12q are the chains of partition ``u_corr<q>``. ``scan_out`` is
       low in operation.

Resets
------

Every reset is synchronous and active low. A reset must be held low for at
least the minimum length below, counted in ``clk`` cycles, so that every
pipeline stage, including the reset's own retiming stages and those to the
outer partitions, sees it.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it resets
   * - ``por_n``
     - 32 cycles
     - Everything: core domain, AXI domain and the clock divider.
   * - ``rst_n``
     - 32 cycles
     - The core domain of the top and of the four partitions. The divider and
       ``axi_aclk`` keep running and the AXI domain keeps its state.
   * - ``axi_rst_n``
     - 16 cycles (8 AXI cycles)
     - The AXI domain alone. Configuration, the code store and tracking are
       unchanged.

During and after each reset the tracker behaves as follows.

* ``sample_valid`` is ignored exactly in the cycles in which ``rst_n`` is
  low, so a sample may come in the first cycle in which it is high.
  ``meas_valid`` and ``nco_valid`` are low from the fourth rising edge of
  ``clk`` at which ``rst_n`` is low. ``axi_awready`` and ``axi_arready`` are
  low from the sixth such edge until at most 8 cycles after ``rst_n`` rises.
  An AXI transfer that was accepted before the core reset and has not been
  answered is answered with SLVERR (read data 0) once the core reset is
  seen. A code store write answered so may or may not have been done. All
  registers return to their reset values, the code store keeps its
  contents, the map keeps stale contents, and the tracker starts again with
  an empty sample ring (the first block needs 256 new samples).
* The AXI outputs ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
  ``axi_arready`` and ``axi_rvalid`` are low from the third rising edge of
  ``axi_aclk`` at which ``axi_rst_n`` is low, and the master keeps its
  valids low while ``axi_rst_n`` is low. The reset is stretched so that the
  AXI domain sees at least 4 of its own edges in reset. A transfer accepted
  before ``axi_rst_n`` falls is carried out (a write is done), and its
  response is discarded. After the reset, ``axi_awready`` stays low until
  the core has finished a write of before the reset, and ``axi_arready`` a
  read of before the reset, so a transfer accepted after the reset always
  gets its own response.
* A low ``por_n`` acts as ``rst_n`` and ``axi_rst_n`` together. The divider
  keeps running while ``por_n`` is low, so the AXI domain is reset on edges
  of ``axi_aclk`` whatever state the tracker powers up in. Its phase is then
  set so that the first rising edge of ``axi_aclk`` after ``por_n`` rises
  comes on the second rising edge of ``clk`` after the release, and none
  comes on the first.
* The first AXI transfer or measurement handshake may come in the first
  cycle after the ready signal concerned is high again.

Register map
------------

Registers are 32 bits wide, at byte offsets in the AXI address space.
Unlisted bits read as 0 and ignore writes. Writes honour ``axi_wstrb`` bytes.
A write to a read-only register is ignored with OKAY. An access to an
address outside every region below, or a write to the map region, is
answered with SLVERR, and reads then return 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x0000``
     - ``ID``
     - RO
     - ``0x0DD70002``
     - Design identifier. Release 2.1 reads ``0x0DD70002``; releases 1.0,
       1.1 and 2.0 read ``0x0DD70001``.
   * - ``0x0004``
     - ``CONTROL``
     - RW
     - ``0x00000A00``
     - [0] ``MAP_HOLD``. [11:8] ``AIDING_SHIFT``.
   * - ``0x0008``
     - ``DWELL``
     - RW
     - 0
     - [3:0] ``DWELL_M1``, the dwell length in blocks minus one.
   * - ``0x000C``
     - ``SCALE``
     - RW
     - ``0x00000807``
     - [3:0] ``PROD_SHIFT``. [12:8] ``MAG_SHIFT``.
   * - ``0x0010``
     - ``SEGMENT``
     - RW
     - 0
     - [1:0] ``SEGMENT_OFFSET``.
   * - ``0x0014``
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] ``HELD`` (RO): the map is held and complete, and no block is
       being broadcast. [1]
       ``SAMPLE_OVERRUN`` (write 1 to clear): a sample was dropped. [2]
       ``BLOCK_OVERRUN`` (write 1 to clear): a block was dropped. [3]
       ``MEAS_LOST`` (write 1 to clear): a measurement was lost at
       ``meas_*``. [4] ``PEAK_SAT`` (write 1 to clear, release 2.1): a
       measurement was formed whose peak cell is saturated (measurement bit
       116), whether it was then delivered or lost.
   * - ``0x0018``
     - ``BLOCK_COUNT``
     - RO
     - 0
     - [15:0] blocks completed since reset, which is also the number of the
       next block.
   * - ``0x001C``
     - ``HELD_COUNT``
     - RO
     - 0
     - [15:0] blocks completed while the map was held.
   * - ``0x0020``
     - ``MEAS_COUNT``
     - RO
     - 0
     - [15:0] measurements formed. [31:16] measurements lost at
       ``meas_*``, up to 65,535.
   * - ``0x0024``
     - ``MAP_COUNT``
     - RO
     - 0
     - [15:0] blocks whose last code beat has been broadcast.
   * - ``0x0028``
     - ``CARRIER``
     - RO
     - 0
     - Carrier word in force (the last issued ``nco_carrier_freq``).
   * - ``0x002C``
     - ``CODE_PHASE``
     - RO
     - 0
     - [15:0] code phase word in force.

Counters wrap, except ``MEAS_COUNT[31:16]``, which stops at 65,535 and
holds that value until a core reset. A write to ``CONTROL``, ``DWELL``, ``SCALE`` or ``SEGMENT``
applies to every block header that the top builds after the write's
response, and ``AIDING_SHIFT`` to the NCO words issued after it. A header
built or NCO words issued while the write is in progress can take the old
or the new value. A change of ``DWELL`` takes effect at the next dwell start.

Each of ``STATUS[4:1]`` is set by the event that it reports and cleared
by a write to ``STATUS`` with ``axi_wstrb[0]`` high and a 1 in its bit. The
write takes effect in the core cycle in which the core serves it. An event
in that cycle or later leaves its flag set, and an earlier one is cleared
with it. The number of core cycles from the AXI write to that cycle depends
on the AXI clock's phase and on accesses still in progress, so it is not
fixed at the ports. A flag that was already set when firmware read it can
therefore be cleared together with a later event, which then shows only in
``MEAS_COUNT`` (or, once that count has stopped, as a gap in ``SEQ``).
Writing 0 to a bit leaves it as it is. ``rst_n`` and ``por_n`` clear the
flags, and ``axi_rst_n`` leaves them as they are. ``MEAS_LOST`` is set in
the cycle in which ``MEAS_COUNT[31:16]`` counts the loss, and on every later
loss, also once the count has stopped at 65,535. ``PEAK_SAT`` is set in
the core cycle in which a measurement is formed with ``PEAK_SAT`` (bit 116)
set, the cycle in which ``MEAS_COUNT[15:0]`` counts it, whether that
measurement then leaves at ``meas_*`` or is lost. No counter backs
``PEAK_SAT``: a saturated measurement formed between firmware's read of
``STATUS`` and its clearing write is cleared with the earlier one and shows
only in bit 116 of that measurement.

Firmware tells release 2.1 from earlier releases by ``ID``: ``STATUS[4]``
exists where ``ID`` reads ``0x0DD70002``. In releases 1.0 to 2.0,
``STATUS[4]`` reads 0 and ignores writes.

The code store occupies ``0x1000`` to ``0x1FFF``. The word at
``0x1000 + 1024 s + 4 k`` holds bin k of the spectrum of code segment s,
with the real part in bits [15:0] and the imaginary part in bits [31:16],
two's complement. Firmware loads the complex conjugate of each segment's
256-point spectrum, so the words are used as written. Reads return the
stored word.

The map occupies ``0x4000`` to ``0x7FFF`` and is read-only. The word at
``0x4000 + 4 (1024 q + 128 b + l)`` returns in bits [15:0] the cell of
partition q, bin b, lag l, and 0 in bits [31:16].

AXI transfers
-------------

The slave takes a write when ``axi_awvalid`` and ``axi_wvalid`` are both
high, and raises ``axi_awready`` and ``axi_wready`` together for one cycle.
It holds at most one write and one read in progress. ``axi_awready`` stays
low until the write's response has been taken, and ``axi_arready`` likewise
for reads. Responses come in order of acceptance within each channel.

Where requests meet on one address or resource, the outcome is as follows.

* When a write and a read are accepted in the same AXI cycle, the core
  serves the write first, so the read returns the new value. The core
  serves a waiting write before a waiting read, whatever their addresses.
* The code store is read for every code beat of a block's 8 passes, which
  follow each other without a gap. An AXI access to the code store waits
  for a cycle outside the passes. A write whose response has been sent
  therefore applies to every block whose code passes start after it, and
  never changes part of a block. The code store takes no AXI access from
  575 to 2,630 cycles after the rising edge of ``clk`` that takes a block's
  completing sample, so a code store access accepted up to 571 cycles after
  that edge is served before the passes, and one accepted later waits for
  their end. As the core serves a waiting write first and the code store
  one access at a time, a code store read accepted up to 571 also waits
  when a code store write was accepted from 566 on, in the read's AXI cycle
  or an earlier one, or a write to any other address (a register, the map
  region or an address outside every region) at 571 in the read's AXI
  cycle, and a code store write accepted up to 571 also waits when a code
  store read was accepted from 567 on in an earlier AXI cycle. A read of
  any address accepted while a code store write waits for the passes waits
  with it.
* A map read is served on a free cycle of the map's read port in the
  partition concerned, and returns the cell as it was then. Outside a hold, cells are still being accumulated and a full
  readout can mix two dwells. Under a hold (``STATUS.HELD`` = 1) no cell is
  written and a readout is consistent.
* Under a hold, held blocks are not broadcast, so every broadcast cycle is
  free for read requests, and a map read is answered within 24 cycles of
  its accept.
* Map reads outside a hold wait for a broadcast cycle that carries no
  header, samples or code. A map read accepted from 580 cycles after the
  rising edge of ``clk`` that takes a block's completing sample until the
  block's code passes end, 2,630 cycles after that edge, with no write
  accepted in its AXI cycle or waiting, has missed the block's gap and
  waits for the end of the passes. When the next block completes 2,625
  cycles after that edge, its header follows the last code beat, and the
  read also waits for that header and its 256 sample beats, up to the next
  block's gap; when it completes later, the first idle cycle after the
  passes carries the read. A map read outside a hold is therefore answered
  within 2,330 cycles of its accept; the longest waits are those of reads
  accepted at 580 and 581, in the two phases of ``axi_aclk``, and answered
  at 2,910 and 2,911. It is answered within 2,332 cycles when a write to an
  address outside the code store is accepted in its AXI cycle, which the
  core serves first (a read accepted at 579), and within 2,338 when it
  waits with a code store write (a read accepted at 572 or 573 with the
  write in its AXI cycle). These waits, like the 24 cycles under a hold,
  are counted in cycles of ``clk`` from the edge that accepts the read to
  the edge that transfers its response, with ``axi_rready`` high.

Measurement
-----------

One measurement is formed at the end of each dwell. It is offered on
``meas_*`` with valid/ready. The top has the output register and one holding
register. A measurement is formed in the cycle of its ``nco_valid`` pulse,
and is lost if both registers are full in that cycle, also when the output
register is taken in it. It is counted in
``MEAS_COUNT[31:16]`` and sets ``STATUS.MEAS_LOST``. Its sequence number is
still used, so the next measurement formed after the loss carries a ``SEQ``
that skips the lost ones (modulo 1,024, so a run of 1,024 losses shows no
gap).
Measurements leave in the order formed. After each transfer ``meas_valid``
is low for one cycle before the held measurement is offered.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - [15:0]
     - ``BLOCK``
     - Number of the dwell's last block.
   * - [31:16]
     - ``PEAK``
     - Value of the peak cell.
   * - [38:32]
     - ``LAG``
     - Lag of the peak, 0 to 127.
   * - [43:39]
     - ``BIN``
     - Doppler bin of the peak over the whole map, 8 q + b, 0 to 31.
   * - [52:44]
     - ``LAG_OFFSET``
     - Interpolated lag offset, two's complement, in 1/256 lag.
   * - [61:53]
     - ``BIN_OFFSET``
     - Interpolated Doppler offset, two's complement, in 1/256 bin.
   * - [62]
     - ``LAG_FLAG``
     - The lag offset was forced to zero.
   * - [63]
     - ``BIN_FLAG``
     - The Doppler offset was forced to zero.
   * - [95:64]
     - ``CARRIER``
     - Carrier word in force during the dwell.
   * - [111:96]
     - ``CODE_PHASE``
     - Code phase word in force during the dwell.
   * - [115:112]
     - ``DWELL_M1``
     - Dwell length minus one.
   * - [116]
     - ``PEAK_SAT``
     - The peak cell is saturated (65,535).
   * - [117]
     - ``RESTART``
     - The predictor had fewer than three equally spaced measurements and
       held its rates.
   * - [127:118]
     - ``SEQ``
     - Sequence number of the measurement, counting lost ones, modulo 1,024,
       0 for the first measurement formed after a core reset.

NCO words
---------

``nco_carrier_freq`` is the carrier frequency in units of the sample rate
divided by 2\ :sup:`32`, so one Doppler bin of the 256-point transform is
2\ :sup:`24`. ``nco_code_phase`` is the code phase in 1/256 sample.
``nco_code_freq`` is the carrier-aided code frequency word,
``nco_carrier_freq`` shifted right arithmetically by ``AIDING_SHIFT``. The
words are issued once per dwell, with ``nco_valid``, 2,953 cycles after the
rising edge of ``clk`` that takes the sample completing the dwell's last
block, or 2,954 when a partition sends map read data on its return chain in
the cycle in which it would send its peak record, and the record one cycle
later. Only a map read answered 2,943 to 2,945 cycles after that edge does
so, and no map read delays the words by more than one cycle. The
down-converter applies them to the samples that follow the ``nco_valid``
cycle. After a reset all three words are 0.

Partition ports
---------------

Names are those of a partition in R0, whose inner edge (toward the centre)
is west. ``u_corr0`` and ``u_corr1`` are placed mirrored, so their inner edge
faces east.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge (R0)
     - Description
   * - ``clk``
     - in
     - 1
     - south, midpoint
     - H-tree tap.
   * - ``rst_n``
     - in
     - 1
     - south
     - Core reset, already retimed at the top.
   * - ``part_id``
     - in
     - 2
     - south
     - Partition number q, tied at the top.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 12, 12
     - south
     - Scan.
   * - ``bc_in_data``
     - in
     - 40
     - west
     - Broadcast beat from the centre side.
   * - ``bc_out_data``
     - out
     - 40
     - east
     - The same beat, two cycles later.
   * - ``rc_in_valid``, ``rc_in_kind``, ``rc_in_data``
     - in
     - 1, 1, 92
     - east
     - Return chain from the outer partition.
   * - ``rc_out_valid``, ``rc_out_kind``, ``rc_out_data``
     - out
     - 1, 1, 92
     - west
     - Return chain toward the centre.
   * - ``nxi_lag_out_valid``, ``nxi_lag_out``
     - out
     - 1, 7
     - west
     - Lag request to the inner-side neighbour.
   * - ``nxi_lag_in_valid``, ``nxi_lag_in``
     - in
     - 1, 7
     - west
     - Lag request from the inner-side neighbour.
   * - ``nxi_value_out_valid``, ``nxi_value_out``
     - out
     - 1, 16
     - west
     - Answer to the inner-side neighbour.
   * - ``nxi_value_in_valid``, ``nxi_value_in``
     - in
     - 1, 16
     - west
     - Answer from the inner-side neighbour.
   * - ``nxo_*``
     - as ``nxi_*``
     -
     - east
     - The same four groups toward the outer-side neighbour.

Every partition port is driven by a flip-flop next to the pin and every input
is captured by a flip-flop next to the pin, except ``clk``, ``part_id`` and
the scan ports.

Broadcast beat
--------------

``bc_in_data[39:37]`` is the beat type and ``[36:0]`` its payload. Unused
payload bits are 0.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Payload
   * - 0
     - idle
     - none
   * - 1
     - header
     - [15:0] block number. [16] ``WRITE``: cells of this block are
       written. [17] ``FIRST``: the first block of a dwell, written without
       adding. [18] ``LAST``: the last block of a dwell, whose peak is
       reported. [22:19] ``PROD_SHIFT``. [27:23] ``MAG_SHIFT``.
   * - 2
     - sample
     - [7:0] I, [15:8] Q.
   * - 3
     - code
     - [15:0] real, [31:16] imaginary part of the code bin.
   * - 4
     - read
     - [6:0] lag, [9:7] bin, [11:10] partition.

Types 5 to 7 are not used. A block is sent as one header, 256 sample beats
in consecutive cycles (oldest sample first), exactly 320 other beats, then
2,048 code beats in consecutive cycles (8 passes of bins 0 to 255). Idle or
read beats fill every other cycle. The next block's header may follow the
last code beat directly. ``LAST`` is only set together with ``WRITE``.

Return chain
------------

A beat is valid for one cycle. ``rc_*_kind`` is 0 for a peak record and 1
for map read data.

.. list-table::
   :header-rows: 1

   * - Bits of a peak record
     - Field
   * - [15:0]
     - Peak value
   * - [22:16]
     - Lag
   * - [25:23]
     - Bin within the partition
   * - [27:26]
     - Partition
   * - [43:28]
     - Cell at lag - 1 (0 where absent)
   * - [59:44]
     - Cell at lag + 1 (0 where absent)
   * - [75:60]
     - Cell at the next lower Doppler bin (0 where absent)
   * - [91:76]
     - Cell at the next higher Doppler bin (0 where absent)

Read data carries the cell in bits [15:0] and 0 in bits [91:16]. Each
partition sends one peak record for each dwell, the larger of its own peak
and the record from its outer side, so the top receives two records, one
from ``u_corr1`` and one from ``u_corr2``. Outer partitions receive their
``rc_in_*`` tied low.

Neighbour exchange
------------------

When a partition has written the last cell of a block whose header had
``LAST`` set, it sends its peak lag on both sides (``nx*_lag_out_valid``
high for one cycle). A partition that receives a lag answers, once its own
last cell is written, with the cell of its edge bin at that lag: bin 0 to
the neighbour at the lower Doppler side and bin 7 to the one at the higher
side (``nx*_value_out_valid`` high for one cycle). For ``part_id`` 2 and 3
the inner side is the lower one, and for ``part_id`` 0 and 1 the inner side
is the higher one. ``u_corr0`` expects nothing on its lower side and
``u_corr3`` nothing on its higher side. Their outer ``nxo_*`` inputs are
tied low. The inner sides of ``u_corr1`` and ``u_corr2`` are joined through one
register in each direction at the top.

Changes from release 1.0
------------------------

Release 1.1 changes two register fields and nothing else at the ports.
Release 2.0 has exactly the registers of release 1.1, and its ports,
clocks and budgets are those of release 1.1. Release 2.1 changes two
registers of release 2.0, ``STATUS[4]`` and ``ID``, and nothing else: its
ports, clocks, budgets and every other register and address are those of
release 2.0, and every address outside the register region still reads 0
with SLVERR.
Release 3.0 has exactly the ports, registers and addresses of release 2.1,
and ``ID`` still reads ``0x0DD70002``. It adds the 1.25 GHz grade, in which
``clk`` runs at 800 ps and ``axi_aclk`` at 1,600 ps with the grade's port
budgets (*Delay-Doppler tracker specification*, section *Speed grades*).
Every figure in cycles is the same in both grades.

.. list-table::
   :header-rows: 1

   * - Field
     - Release 1.0
     - Releases 1.1 and 2.0
   * - ``STATUS[3]``
     - Reads 0, writes are ignored.
     - ``MEAS_LOST``, write 1 to clear, reset 0.
   * - ``MEAS_COUNT[31:16]``
     - Wraps from 65,535 to 0.
     - Stops at 65,535.

.. list-table::
   :header-rows: 1

   * - Field
     - Releases 1.0 to 2.0
     - Release 2.1
   * - ``STATUS[4]``
     - Reads 0, writes are ignored.
     - ``PEAK_SAT``, write 1 to clear, reset 0.
   * - ``ID``
     - ``0x0DD70001``
     - ``0x0DD70002``
