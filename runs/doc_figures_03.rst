Code store window in the interface manual: writes outside the code store
=========================================================================

The sentence of the interface manual's *AXI transfers* on the code store
window named a register write at 571 in a code store read's AXI cycle as
one that pushes the read into the passes. A write to the map region or to
an address outside every region does the same. The sentence was checked
against the RTL of commit 84c9053, which is the RTL of release 4.1, by
reading ``reg_file`` and by a probe simulation of the top, kept outside the
project. No design file changed.

Read: ``reg_file``. Every write that is not a code store write holds
``write_pending`` for one cycle after its accept, whatever its address; the
write's ``SLVERR`` is formed in that cycle. A read starts only when no
write is pending or waiting for the code store, so a code store read
accepted with any such write starts a cycle late, and at 571 that cycle is
past the code store's last free cycle before the passes. A write accepted
in an earlier AXI cycle has left ``write_pending`` before the read's
accept. Only one write and one read are in progress at a time. A read
other than a code store read does not hold the code store's port, so it
cannot delay a code store write.

Probe
-----

The bench of the top alone of run doc_figures_02, built from ``rtl/``,
``macros/`` and ``tests/models/``, with samples 21 cycles apart, a dwell
of one block, the reset values of the registers, no map hold and a master
that keeps ``axi_bready`` and ``axi_rready`` high. Offsets count rising
edges of ``clk`` after the one that takes a block's completing sample, as
in the manual: an access is accepted at the edge of its AW or AR
handshake and answered at the first ``axi_aclk`` edge with ``axi_bvalid``
or ``axi_rvalid`` high. 630 settings of one block each, with accepts from
564 to 585, ran in both phases of ``axi_aclk`` against the completing
sample: 1,260 blocks. Every access was answered.

Writes went to outside addresses ``0x0030``, ``0x003C`` (register words
above the last register), ``0x0100``, ``0x01FC``, ``0x0800``, ``0x2000``,
``0x3FFC``, ``0x8000`` and ``0xFFFC``, to map addresses ``0x4000``,
``0x5070`` and ``0x7FFC``, to ``SEGMENT`` (``0x0010``) and to code store
word ``0x1408``; reads to code store word ``0x1004``, to ``ID``
(``0x0000``), to the map (``0x4000``) and to ``0x0100``. Every write
outside the registers and the code store and every read outside every
region was answered ``SLVERR``, and every other access ``OKAY``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Access
     - Served before the passes when accepted at
     - Waits for the passes' end when accepted at
   * - code store read alone
     - 571 or earlier
     - 572 or later
   * - code store read with a write to any of the 9 outside addresses,
       any of the 3 map addresses or ``SEGMENT`` in the same AXI cycle
     - 570 or earlier
     - 571 or later (answered at 2,639)
   * - code store read with a code store write in the same AXI cycle
     - 565 or earlier
     - 566 or later
   * - code store read one or two AXI cycles after a write to ``0x0100``,
       ``0x5070`` or ``SEGMENT``
     - 571 or earlier
     - 572 or later
   * - code store write one or two AXI cycles after a read of ``ID``, the
       map or ``0x0100``
     - 571 or earlier
     - 572 or later
   * - code store write with a read of ``ID``, the map or ``0x0100`` in
       the same AXI cycle
     - 571 or earlier
     - 572 or later

In the last case the read is answered after the write: by 583 for ``ID``
and ``0x0100``, by 601 for the map, when the write is served before the
passes, and with or after the write's response, at 2,640 to 2,659, when
it waits. A map read accepted one or two AXI cycles ahead of a code store
write was answered by 595 in the settings above; one accepted later
waited for a broadcast cycle free of code, as the manual says.

No write outside the code store changes the figures of the sentence other
than at 571 in the read's own AXI cycle, and no read outside the code store
changes a code store write's figures. The sentence now names every write
outside the code store.

Lines of the probe run for a write to ``0x0100`` with a code store read,
accepted at 565 and at 571, trimmed to the access lines and their fields
(offsets as the probe prints them, two edges before those above for an
answer; ``RS`` is the read's start in the core and ``CB`` the code store's
busy flag):

.. code-block:: text

   AW t=0 acc=565 par=1
   AR t=0 acc=565 addr=1004
   RS rel=567
   B t=0 ans=569 resp=2
   CB 1 rel=574
   R t=0 ans=575 resp=0
   AW t=6 acc=571 par=1
   AR t=6 acc=571 addr=1004
   RS rel=573
   CB 1 rel=574
   B t=6 ans=575 resp=2
   CB 0 rel=2630
   R t=6 ans=2637 resp=0

The probe was written for this check and is not part of the project.
Not checked: gate-level netlists, a master that holds ``axi_bready`` or
``axi_rready`` low, map hold, writes with strobes other than all four
bytes, and pairs with accepts outside 564 to 585.
