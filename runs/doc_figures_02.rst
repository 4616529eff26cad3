Code store window and ``nco_valid`` latency in the interface manual
===================================================================

Two statements of the interface manual, in *AXI transfers* and *NCO words*,
gave a figure that the design does not keep in every case. Both were
checked against the RTL of commit fb34f48, which is the RTL of release 4.1,
before the new wording was written, by reading the units concerned and by
probe simulations of the top, kept outside the project. No design file
changed.

Read: ``reg_file`` (a read starts only when no write is pending or waiting
for the code store, and the code store access is given to a waiting write
first), ``code_store`` (an access is granted only while ``code_busy`` is
low and holds the port for four cycles), ``bcast_seq`` (``code_busy`` from
the gap's last 8 beats through the code passes; map reads go out on idle
and gap beats), ``map_reader`` (one map read in the whole tracker, lowest
priority at the map's read port), ``peak_chain`` (forwarded read data goes
first, then the partition's own read data, then the peak record, one beat
a cycle) and ``peak_merge``.

Probe
-----

A bench of the top alone, built from ``rtl/``, ``macros/`` and
``tests/models/``, with samples 21 cycles apart except where other gaps are given,
the reset values of the registers (``DWELL`` = 0 unless given), no map
hold, and a master that keeps ``axi_bready`` and ``axi_rready`` high.
Offsets count rising edges of ``clk`` after the one that takes a block's
completing sample: an access is accepted at the edge of its AW or AR
handshake, answered at the first ``axi_aclk`` edge with ``axi_bvalid`` or
``axi_rvalid`` high, and ``nco_valid`` is at the edge that takes it. These
are the offsets in which the manual gives its figures. Each setting ran twice, with the sample
stream one cycle apart, so that both phases of ``axi_aclk`` against the
completing sample were seen. The simulation is of the RTL, whose cycle
counts do not depend on the grade.

Code store window
-----------------

934 settings, one block each, in both phases: 1,868 blocks. Accesses were
presented 540 to 600 cycles after the completing sample, mostly one cycle
apart, and reads from 1,500 to 2,640 behind a write that waits, to code
store words ``0x1004`` (read) and ``0x1408`` (write), to ``SEGMENT``
(register write), to ``ID`` and ``STATUS`` (register reads) and to the map.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Served before the passes when accepted at
     - Waits for the passes' end when accepted at
   * - code store read or write alone
     - 571 or earlier
     - 572 or later (answered at 2,639 or 2,640)
   * - code store read with a code store write in the same AXI cycle
     - 565 or earlier
     - 566 or later
   * - code store read one AXI cycle after a code store write
     - 567 or earlier (write at 565)
     - 568 or later (write at 566)
   * - code store read two AXI cycles after a code store write
     - 569 or earlier (write at 565)
     - 570 or later (write at 566)
   * - code store read three to five AXI cycles after a code store write
     - 571 or earlier
     - 572 or later
   * - code store read with a register write in the same AXI cycle
     - 570 or earlier
     - 571 or later
   * - code store read one or two AXI cycles after a register write
     - 571 or earlier
     - 572 or later
   * - code store write one AXI cycle after a code store read
     - 568 or earlier (read at 566)
     - 569 or later (read at 567)
   * - code store write two AXI cycles after a code store read
     - 570 or earlier (read at 566)
     - 571 or later (read at 567)
   * - code store write three or four AXI cycles after a code store read
     - 571 or earlier
     - 572 or later

The write of a pair is served by 583 whenever it is accepted up to 571 and
no code store read was accepted from 567 on in an earlier AXI cycle. A code
store write accepted at 604 or 605 waits for the passes, and a read
accepted behind it at 1,504 to 2,635 waits with it whatever its address: a
register read is answered at 2,640 or 2,641, a code store read at 2,645 to
2,647 and a map read at 2,658 or 2,659. A register read accepted behind a
code store write that is served before the passes is answered after that
write, by 585.

``nco_valid``
-------------

Dwells of one block, one map read to cell (bin 0, lag 5) of partition 0, 1,
2 or 3 per dwell, and the next block completing D cycles after the dwell's
last one:

* D = 2,620 to 2,691, one cycle apart (2,624 or less drops the block), read
  presented 2,850 to 2,958 cycles after the completing sample, 3 apart:
  10,656 dwells;
* D = 2,600, 2,625 to 2,660 in 5s, 2,670, 2,688 and 3,100, read presented
  2,840 to 2,990, one apart: 7,248 dwells; and D = 2,600, 2,625, 2,650,
  2,688 and 3,100, read presented 1,900 to 3,269, 37 apart: 760 dwells;

in both phases, 37,328 dwells in all. Three further runs drew samples 20 or
21 cycles apart and map reads to random cells back to back, with 0 to 11
cycles between a response and the next read: 561 and 557 dwells of one
block (about 90,000 reads each) and 270 dwells of four blocks (``DWELL`` =
3).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - ``nco_valid`` at 2,953
     - ``nco_valid`` at 2,954
   * - one read per dwell, 37,328 dwells
     - 36,468
     - 860
   * - random reads, 561, 557 and 270 dwells
     - 518, 519 and 255
     - 43, 38 and 15

No dwell gave another offset. In every delayed dwell the map read's data
was sent on a return chain in the cycle of a peak record: by an outer
partition in the cycle of its own record (its record then reaches the
inner partition a cycle late, and the inner partition's record follows a
cycle late), or by an inner partition, its own or forwarded, in the cycle of
its record. Each such read delayed the words, and no other did. The
delaying reads were answered 2,943 (outer partitions, one phase), 2,944 or
2,945 cycles after the completing sample; reads answered at those offsets
whose data took another cycle did not delay the words. Reads answered
outside 2,943 to 2,945, from 2,648 to 5,341, never did. With ``DWELL`` = 3
the offsets count from the dwell's last block and are the same.

Lines of the probe runs, trimmed (offsets as the probe prints them, one
edge before those above for ``nco_valid``, two for an answer):

.. code-block:: text

   RC q=0 kind=0 rel=2935
   RC q=3 kind=0 rel=2935
   RC q=1 kind=0 rel=2938
   RC q=2 kind=0 rel=2938
   PV rel=2940
   NCO rel=2952 t=0
   AR t=4 acc=584 addr=1004 dacc=584
   CB 0 rel=2630
   R t=4 ans=2638 resp=0 dans=2638

The probes were written for this check and are not part of the project.
Not checked: gate-level netlists, a master that holds ``axi_rready`` low
(the rule names the answer's first ``axi_aclk`` edge, which the master does
not move), map hold, and code store accesses with a map read or register
read ahead of the write.
