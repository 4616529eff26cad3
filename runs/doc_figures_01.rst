Port figures of the interface manual and specification
======================================================

Nineteen statements of the interface manual and the specification were
either false of the design or left a rule to be guessed at the ports. Each
figure was checked against the RTL of commit 1e87d6e before it was written,
by reading the units concerned and, where a cycle count was involved, by
two probe simulations kept outside the project: the locked testbench with a
monitor bound into the top (cases workload, hold_readout, reset_core and
reset_axi, 1.25 GHz grade, seed 1), and a small bench of the top that
starts a write and a read and lowers ``rst_n`` at 40 offsets against the
AXI phase. No design file changed.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Statement now written
     - Checked by
     - Result
   * - AXI outputs low from the third ``axi_aclk`` edge at which ``axi_rst_n`` is low
     - reading ``reset_ctrl`` (pin stage on ``axi_clk``, stretch register on ``clk``) and ``axi_slave``
     - as stated
   * - after ``axi_rst_n``, AWREADY waits for a write of before the reset, ARREADY for a read
     - reading ``axi_slave`` (``core_write_busy``, ``core_read_busy``)
     - as stated; design review row R5 says the same
   * - ``nco_code_phase`` spans 256 samples
     - reading ``track_predict`` (16-bit word in 1/256 sample)
     - as stated
   * - ``meas_valid``, ``nco_valid`` low from the fourth ``clk`` edge at which ``rst_n`` is low, the AXI readies from the sixth
     - reading the retiming (pin stage, ``core_rst_n``, unit registers) and the small bench
     - the readies were stated as low from the fifth; the bench saw an AW and an AR handshake at the fifth edge in one AXI phase, so the manual gives the sixth
   * - ``sample_valid`` ignored exactly while ``rst_n`` is low
     - reading ``sample_intake`` (two stages ahead of the reset check)
     - as stated
   * - a code store write answered with SLVERR on a core reset may or may not be done
     - reading ``reg_file`` (write done, then the reset before the response)
     - as stated
   * - a transfer accepted before ``axi_rst_n`` falls is carried out
     - reading ``axi_slave`` (request issued at the accepting edge) and ``reset_ctrl``
     - as stated
   * - header built 5 cycles after the edge that takes the completing sample
     - probe, 72 blocks
     - 5 in every block
   * - dropped at 2,624 cycles or less, kept at 2,625 or more
     - reading ``bcast_seq`` (accept in ``IDLE`` or on the last code beat) with the probe's broadcast timing
     - as stated; no case drops a block, so the boundary was not simulated
   * - a dropped block counts toward the settling blocks
     - reading ``bcast_seq`` (``settle_count`` counts every ``block_done``)
     - as stated
   * - a block that completes under the hold is held, never dropped
     - reading ``bcast_seq`` (``drop`` excludes ``hold_now``)
     - as stated
   * - code store busy from 575 to 2,630 cycles after the completing sample's edge
     - probe, 48 blocks (``code_busy`` rises in the cycle ending at +575, falls after +2,630) and the request pipeline of ``reg_file`` and ``code_store``
     - as stated; accepts at +571 and +573 were not simulated
   * - a waiting write is served before a waiting read, whatever the addresses
     - reading ``reg_file`` (``read_start`` waits on ``write_pending`` and ``write_code_wait``)
     - as stated
   * - map read under a hold answered within 24 cycles of its accept
     - probe, case hold_readout, 4,096 reads
     - 2,048 in 20 cycles and 2,048 in 24
   * - ``nco_valid`` 2,953 cycles after the edge that takes the sample completing the dwell's last block
     - probe, case workload, 10 dwells
     - 2,953 in every dwell
   * - ``AIDING_SHIFT`` applies to the words issued after the write's response
     - reading ``track_predict`` (the shift is taken at the edge that raises ``nco_valid``)
     - as stated
   * - a measurement is formed in its ``nco_valid`` cycle and lost with both registers full, also when the output leaves
     - reading ``track_predict`` and ``meas_out``
     - as stated
   * - ``meas_valid`` low for one cycle after each transfer
     - reading ``meas_out``
     - as stated
   * - ``SEQ`` 0 for the first measurement after a core reset
     - reading ``meas_out`` (``formed`` reset to 0)
     - as stated

Lines from the probe runs, trimmed:

.. code-block:: text

   PROBE accept block 0 at +5
   PROBE code_busy 1 from cycle +575
   PROBE code_busy 0 from cycle +2631
   PROBE nco_valid at +2953 after the dwell's last block edge
   PROBE map read 4000 accept to response 24 cycles, held 1
   latest clk edge of rst_n low with an AW handshake: 5, AR handshake: 5

The probes were written for this check and are not part of the project.
Not checked: the drop boundary and the code store window's edges in
simulation, and the 1.0625 GHz grade, whose cycle counts are the same RTL's.
