Longest wait of a map read outside a hold
=========================================

The interface manual's *AXI transfers* bounded the wait of a map read
outside a hold by one block's code passes. A probe in run map_read_01 saw a
longer wait when blocks complete 2,625 cycles apart. The wait was measured
against the RTL of commit a4dceeb, which is the RTL of release 4.1, by
reading ``bcast_seq`` and ``reg_file`` and by a probe simulation of the
top, kept outside the project. The manual's bullet was rewritten with the
figures below. No design file and no test changed.

Read
----

``bcast_seq`` takes a map read request only on an idle or a gap beat
(``map_read_taken``). A header beat is not free either. After the last
code beat the sequencer goes to the header, not to idle, when a block
completes in that cycle (``phase <= accept ? HEADER : IDLE``), which
happens when the block completes 2,625 cycles after the previous one, the
shortest period at which a block is kept. The next free beat is then the
next block's first gap beat, 2,887 cycles after the first block's
completing edge.

``reg_file`` starts a read only when no write is pending and no code store
write waits (``read_start``). Every write outside the code store holds
``write_pending`` for one cycle after its accept, so a read accepted with
it in the same AXI cycle starts a cycle late. A code store write that
waits for the passes holds every read accepted with it or after it until
the passes end, 2,630 cycles after the completing edge.

Probe
-----

A copy of the map read bench (``tests/unit/map_read_tb.sv``), built as
``make unit`` builds it (Verilator 5.046, ``rtl/``, ``macros/``,
``tests/models/``), with these changes:

* Samples: either the first 256 samples 21 cycles apart and then, in each
  block of 128, 65 gaps of 21 cycles followed by 63 gaps of 20, or sample
  n at n × 2,625 / 128 cycles rounded down. Both complete every block
  exactly 2,625 cycles after the one before, and none is dropped.
* Cells: 16 cells, in each of the four partitions bins 1 and 6 (the two
  banks of the map's read port) and lags 5 and 100.
* Dwells: ``DWELL_M1`` 0, 1, 2, 3, 4, 5, 7 and 15; no hold; ``SCALE`` 0;
  code and sample tables from 39 seeds of a fixed LFSR.
* Reads: one map read per block, presented so that it is accepted at a
  given offset from the rising edge of ``clk`` that takes the block's
  completing sample, with ``axi_rready`` high. Sweeps: every offset from
  572 to 622 for each cell; 576 to 585 for each cell in each dwell length;
  400 random offsets from 600 to 2,500; and offsets 556 to 600 with a
  write presented in the same AXI cycle as the read, one AXI cycle or more
  ahead of it, or one behind: to a code store word (its own value), to
  ``SCALE`` (0), to the map region, and to ``0xF000``, outside every
  region.
* Measures: from the edge that accepts the read to the edge that raises
  ``axi_rvalid``, and to the edge after it, which transfers the response.
  The manual counts the hold's 24 cycles to the transfer; the figures below
  are counted so.

52 runs, 11,730 reads outside a hold and 1,664 under a hold. Every read
was answered OKAY. With ``DWELL_M1`` 0 every read returned the value that
its cell read under a hold at the end of the run; with longer dwells a
cell changes while it accumulates and the values were not compared. Under
a hold the longest wait was 24 cycles to the transfer (22 to
``axi_rvalid``).

Results
-------

Offsets and times count edges of ``clk`` from the completing sample's edge.
A read accepted at an even offset is in one phase of ``axi_aclk`` against
that edge, at an odd offset in the other.

.. list-table::
   :header-rows: 1

   * - Case
     - Longest wait (cycles)
     - Accepted at
     - Answered at
   * - Map read alone
     - 2,330
     - 580 and 581
     - 2,910 and 2,911
   * - With a write outside the code store in its AXI cycle
     - 2,332
     - 579
     - 2,911
   * - With a code store write in its AXI cycle, waiting for the passes
     - 2,338
     - 572 and 573
     - 2,910 and 2,911
   * - With a code store write one AXI cycle ahead, waiting
     - 2,336
     - 574 and 575
     - 2,910 and 2,911

Details:

* Alone, a read accepted at 579 or earlier is taken in the gap and
  answered by 603; from 580 it waits for the next block's gap. Reads of
  partitions 1 and 2 were answered 4 cycles before those of partitions 0
  and 3. In the odd phase a read of partition 0 or 3 was answered at 2,909
  in some blocks and at 2,911 in others, the latter seen only with
  ``DWELL_M1`` of 1 or more; the cause of the two cycles was not traced.
  The even phase gave 2,910 in every run.
* The read accepted at 581 in run map_read_01 went to partition 1 and
  waited 2,322 cycles to ``axi_rvalid``, 2,324 to the transfer, as here.
* Reads accepted inside the passes (600 to 2,497 in the random sweep)
  were answered from 2,905 to 2,911.
* A register, map or outside write in the read's AXI cycle moves the last
  accept that is taken in the gap from 579 to 578 (answered by 604). A
  write in an earlier AXI cycle does not change the figures of a read
  alone.
* A code store write accepted from 572 waits for the passes, and a map
  read accepted with it waits too, answered at 2,910 or 2,911. A code
  store write accepted up to 571 is served before the passes; a map read
  in its AXI cycle was then answered by 601.

Manual
------

The bullet of *AXI transfers* now says that a map read waits for a cycle
free of header, samples and code, gives the 2,330 cycles with the worst
accepts in both phases of ``axi_aclk``, the 2,332 and 2,338 cycles of the
two cases with a write, and how the waits are counted. The comment of the
map read bench quotes the bullet as it now reads and says that the bench
counts to ``axi_rvalid``.

Not checked
-----------

Gate-level netlists; a master that holds ``axi_rready`` low; map reads
across a change of hold or a reset; block periods other than 2,625 cycles
(the bench of run map_read_01 covers 2,688); accepts outside the sweeps
above; writes with strobes other than all four bytes. The sweeps sample
the cells, dwell lengths and data, and are not a proof that no setting
waits longer.

The committed map read bench checks the hold's bound to the rise of
``axi_rvalid`` with 24 cycles, two more than the manual's bound counted
there; the check was not changed, since no test was to change.

The probe was written for this check and is not part of the project.
