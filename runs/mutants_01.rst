Surviving mutants
=================

The mutant checks of both levels pass their bars, but the whole runs of
corr_part_signoff_04 and dd_tracker_signoff_02 left survivors. Each was
traced to the behaviour that it changes, to find a check that the
specification supports.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Outcome
   * - 109
     - ``reads_done`` in ``rtl/peak_track.sv`` (line 151) set at once, so
       the record leaves one cycle after the neighbour exchange without
       waiting for the partition's own reads
     - Killed by the new bench of the partition alone
       (``tb/corr_part_exchange_tb.sv``, runs ``+part=0 +seed=1`` and
       ``+part=3 +seed=2``), whose neighbours answer in the next cycle,
       which the interface manual allows and the top never does. It fails
       with ``dwell 0: record`` on the mutant and passes on the RTL. In the
       clean run of ``make signoff`` the partition's checks read 30 of 30
       and 19 of 20.
   * - 97
     - reset value of ``even`` in the first FFT stage's paired delay line
       (``rtl/fft_delay_sram_paired.sv``, line 21) inverted
     - Not killed. The row counters run one cycle ahead, but the delay stays
       128 cycles, so only stale rows in the first 126 cycles after a reset
       differ, and no transform frame reads them. A co-simulation of the
       FFT against the mutant (5 seeds, 300 resets each, random SRAM
       contents) gave no difference in 3,600 output frames. Sign-off's proof
       left it undecided.

Top
---

Only the top's bench runs against the top's mutants. None of these seven
was found to change a port of the tracker under stimulus that the
interface manual allows, so no check was added. The evidence is of three
kinds, as the table says: a co-simulation of the module against its
mutant, a probe of all bench runs in a scratch copy, or reading the code.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no port shows it
   * - 6
     - bit 6 of an FFT stage's count inverted (``rtl/fft_butterfly.sv``,
       line 43)
     - In that stage the bit feeds only the compare with 32 and the counter,
       and every start clears the count, so both hit 32 in the same cycles.
       Co-simulation over 3 seeds of 2 million cycles showed no difference
       after the delay line is flushed.
   * - 8
     - ``block_overrun_set`` loses its reset (``rtl/bcast_seq.sv``, line 99)
     - Its input is 0 from the second reset cycle, and its only reader is
       held in reset by the same reset. It shows only for a reset of one
       cycle, against the manual's 32. Co-simulation with resets of 2 to 40
       cycles showed no difference out of reset.
   * - 16
     - ``axi_edges_seen`` bit 0 forced to 1 (``rtl/reset_ctrl.sv``, line 54)
     - The AXI domain's reset stretch falls from 4 to 2 edges, but the slave
       takes 3 more edges before it raises ready, so the manual's 4 edges in
       reset still hold. A trace of the mutant showed the first AWREADY at
       the sixth AXI edge.
   * - 18
     - the mixer's valid pipe loses its reset (``rtl/quarter_mixer.sv``,
       line 31)
     - The pipe follows ``sample_valid`` during reset, and no block is sent
       after a reset until 256 new samples arrive. A probe of all bench runs
       saw no sample reach the mixer in reset.
   * - 91
     - ``reads_done`` condition inverted (``rtl/peak_track.sv``, line 161)
     - The record waits for the exchange instead of the partition's own
       reads, and at the top the reads always end 2 cycles first. A probe of
       the exchange, map-edge and workload runs gave that margin in every
       dwell.
   * - 96
     - ``read_pending`` set on the AXI edge (``rtl/reg_file.sv``, line 247)
     - Every register read is answered one AXI cycle later. The manual gives
       no read latency, and the ordering cases were read in the code.
   * - 110
     - ``nxi_value_out`` updated in every cycle (``rtl/nbr_xchg.sv``,
       line 174)
     - The value changes only while its valid is low, and no reader takes it
       then. This was read in the code.

No formal proof was run for any of them. They stay listed here as
survivors of the bench.
