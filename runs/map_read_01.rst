Map reads outside a hold at the top's ports
============================================

The locked bench reads the map only under a hold, when no block is
broadcast, so no map read of it meets a header, samples or code. A fault
in the map reads' broadcast slot of ``bcast_seq`` (reads taken on every
broadcast cycle but the gap's) passed every test of CI. A unit bench of
map reads outside a hold, ``tests/unit/map_read_tb.sv``, was added to
``make unit`` at commit e2dba9e. The RTL is release 4.1's: ``rtl/``,
``macros/``, ``tb/``, ``model/`` and ``tests/cases/`` equal those of
5a0d4d7. No design file changed.

The bench
---------

Stimulus and checks are at the ports of the top alone, in two-state
simulation of ``rtl/`` with the macro models. The code store holds the same
words in all four segments, the samples repeat every 128 and come 21
cycles apart, ``DWELL`` is 0 and ``SCALE`` is 0, so every block gives the
same map, every written block writes each cell with the value it already
holds, and a cell reads the same at any time once the first written blocks
have passed. From block 8 on, one map read is accepted in each block at an
offset from the rising edge of ``clk`` that takes the block's completing
sample. 40 offsets from -60 to 2,640 run twice; one sample comes a cycle
late between the passes, so the first pass accepts on even offsets and the
second on odd ones. Cells spread over the four partitions, the eight bins
and the lags.

Each read must be answered OKAY with 0 in bits 31:16, at most 22 cycles
after the first broadcast cycle that carries no header, samples or code,
counted from 2 cycles after its accept (the specification's block
schedule: header 5 cycles after the completing edge, 256 sample beats,
320 gap beats, 2,048 code beats); for a read that finds the broadcast
free this is the hold's 24 cycles from the accept. At the end a hold is
set, and each cell is read again once ``STATUS.HELD`` is 1: every read
under the hold must be answered within 24 cycles, and every read made
while blocks streamed must equal it. A read not answered within 4,000
cycles fails the run.

Results at e2dba9e (``make unit``: the four benches in 41 s; this bench
builds in 9 to 11 s and runs in 2 s):

.. list-table::
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - Accept in
     - Reads
     - Accepts (cycles after the completing edge)
     - Wait (accept to response)
     - Response (cycles after the completing edge)
   * - idle cycles before the header
     - 11
     - -60 to 2
     - 18 to 22
     - -38 to 23
   * - header and samples
     - 19
     - 3 to 259
     - 20 to 276
     - 278 to 283
   * - gap
     - 28
     - 260 to 573
     - 18 to 22
     - 282 to 595
   * - code passes
     - 16
     - 580 to 2,621
     - 30 to 2,066
     - 2,646 to 2,651
   * - idle cycles after the code passes
     - 6
     - 2,628 to 2,641
     - 18 to 22
     - 2,646 to 2,663

Every read was answered OKAY and equalled its cell under the hold; 80 of
80 cells read nonzero, from ``0x006A`` to ``0x6565``. The bound held with 1
to 6 cycles to spare. PASS map_read.

Faults
------

The fault of the issue, ``tests/faults/map_read_taken_outside_gap.patch``,
is a ``[[fault]]`` row of the top's configuration that runs ``make unit
UNIT_BENCHES=map_read`` and expects ``FAIL map_read``. On it the bench
fails at read 6: accepted 4 cycles after the completing edge, taken in the
header and never carried, not answered within 4,000 cycles. ``signoff run
signoff/dd_tracker.toml --only faults`` at e2dba9e: 27 of 27 items passed
in 232 s, the new one with "the command exited with 2 and printed 'FAIL
map_read'".

Three more changes of the same line were tried once on a copy and are not
kept as faults: reads taken in idle cycles alone (read 6 answered 2,362
cycles late, in the idle cycles after the code passes), in the gap alone
(read 0, before the header, 318 cycles late) and in idle, gap and code
cycles (read 29, accepted at 580, never answered). The bench failed on
each.

Probe: blocks back to back
--------------------------

A copy of the bench kept outside the project drove sample n at
``n * 2625 / 128`` cycles (rounded down) from the start, 20 or 21 cycles
apart, so every block completes exactly 2,625 cycles after the one before,
the shortest period at which a block is kept. No idle cycle then parts two
broadcasts. All 80 reads were answered OKAY with their cells' values, but
a read waiting in the code passes waited on through the next block's
header and samples: a read accepted at 581 waited 2,322 cycles, at 590
2,314 cycles, where at blocks 2,688 cycles apart the wait ends with the
code passes (2,066 at most above). The interface manual's *AXI transfers*
then bounded the wait by the code passes alone; run map_read_02 measured
the longest wait, which the manual now gives.

Not checked
-----------

Blocks closer than 2,688 cycles in the committed bench; dwells of more than
one block, whose cells change while they accumulate; a master that holds
``axi_rready`` low; a map read in progress when a hold is set or cleared,
or across an AXI or core reset (the top's smoke test has two such cases
but is not in ``make unit`` or CI); gate-level netlists.
