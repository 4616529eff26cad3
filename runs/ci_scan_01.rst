Scan shift check: the simulator's build verilated the partition twice
=====================================================================

CI on commit ``b3044fb`` failed one step of 20, the scan shift check
(``make scan-check``), 1,652 seconds into the run: the build of the scan
bench stopped with compiler errors in the partition's model. Run again on
the build of run signoff_clean_08 in the working folder, the same step
failed the same way, with ``Vcorr_part___024root.h`` cut off in a comment
(``unterminated comment``, ``unterminated #ifndef``).

The build log named the cause: the partition's block was verilated twice,
at the same time, into the same folder (two reports of 34.9 MB in 41 C++
files). The simulator's hierarchical makefile lists the block's model
makefile and its wrapper as two targets of one rule, and with ``-j 4``
make runs that rule once for each target. Whether the compiler then reads
a half-written header depends on timing, so the step had passed in the
clean clones of runs release_05 and signoff_clean_08.

The check now verilates without building, which runs the block's and the
bench's verilation one after the other, and then compiles the C++ with
``-j 4``. It also fails unless the log shows exactly two verilations with
output, the block's and the bench's.

.. code-block:: text

   # the old build command, run again on the same netlists
   - Verilator: Built from 10.593 MB sources in 565 modules, into 34.929 MB in 41 C++ files needing 0.006 MB
   - Verilator: Built from 10.593 MB sources in 565 modules, into 34.929 MB in 41 C++ files needing 0.006 MB
   count=3 -> guard-fail (this time the compile happened to pass)

   # the new build
   scan shift PASS: 68 of 68 chains shifted (12 partition, 56 top with the partitions flat), 27348 flops, longest chain 499
   real 2m0.957s

The new build took 2.0 minutes, against 1.7 before, since the two
verilations no longer overlap.
