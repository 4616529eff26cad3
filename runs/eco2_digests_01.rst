Release digests and changed masks for release 2.1
=================================================

Release 2.1 is a metal-only change of the 2.0 top, so its ECO stage must
start from a routed top that make rebuilds equal to the release, and its
result may differ from 2.0 only on M1 to M5 and V1 to V4. This run made
the release digests that the start check compares against, and tried both
checks on release 2.0's layouts and on faulty copies of them. Every command
ran with at most 4 threads, pinned to 4 cores.

Digests
-------

A DEF is hashed whole. The routed DEFs of both levels were read for a
date, host or tool-version line and carry none (``VERSION 5.8`` is the
DEF syntax), and the DEFs of the release build and of a later rebuild are
the same byte for byte, so no line is left out. The GDS files of the two
builds differ from byte 18 on, in the library's modification and access
dates, so a GDS is hashed by its content: one digest per layer and
datatype over the shapes of every cell, and one over the hierarchy (the
database unit, the cells, and each placement with its transformation and
its instance name property). Every line is sorted before hashing.

``make release-digests DIGEST_BUILD=<release build>`` wrote
``flow/dd_tracker/release_2_0.digests`` from the layouts as built for
release 2.0 at commit ``73bd109``, and a second run wrote the same file.

.. list-table::
   :header-rows: 1

   * - Level
     - DEF
     - GDS hierarchy
     - GDS layers
     - Digests
   * - ``corr_part``
     - 1
     - 1
     - 33
     - 35
   * - ``dd_tracker``
     - 1
     - 1
     - 43
     - 45

``build/`` of this work tree held copies of the final DEF and GDS of both
levels from the later rebuild of release 2.0, and ``make eco-start-check``
passed on them::

   layout-digest PASS: 80 digests of 4 files equal flow/dd_tracker/release_2_0.digests
   eco-start-check PASS: the layouts in build are those of release 2.0

A copy of the partition's GDS written again by KLayout with its shapes and
placements in reverse order and another library name gave the same
digests.

Changed masks
-------------

``make eco-masks`` XORs the merged GDS of the 2.0 top against that of 2.1,
layer by layer over the flattened content of the top cell, and compares the
labels of each layer by text and position. The layers' names come from the
kit's KLayout layer properties, and the technology's layer map names the
die area (235/0). A layer may differ when its name starts with M1 to M5 or
V1 to V4, in any datatype. Flat regions took 10 minutes (597 s, 3.4 GB) for
the 2.0 top against itself. Deep regions, which compare each cell once,
took 96 s. An explicit merge of a deep region took 61 s on V0 alone, so
both sides are read with merged semantics instead. On a copy with a box
added in a library cell, the deep and the tiled flat XOR gave the same area.

The 2.1 GDS does not exist yet, so ``make eco-masks`` with its defaults
stops on the missing ``build/dd_tracker_eco2/final.gds``. The release
top against the rebuilt one, and the rebuilt one against a copy with a box
each on M3 and V2 and a label on M4, gave:

.. code-block:: text

   mask-xor PASS: 0 of 43 layers differ, none outside M1 to M5 and V1 to V4 (96 s)

   25/0     V2 drawing             0.000576       0  yes
   30/0     M3 drawing             0.010272       0  yes
   40/2     M4 label               0.000000       1  yes
   mask-xor PASS: 3 of 43 layers differ, none outside M1 to M5 and V1 to V4 (109 s)

A file that is not GDS stops the check with ``mask-xor: ERROR:
build/scratch/bad.gds can't be read: Stream has unknown format``.

Faults
------

``make eco-start-check-fault`` copies the build, moves the first placed
component of the top's DEF by one site (54 nm) and runs the start check on
the copy. It passes only when the check fails and names the top's DEF.

.. code-block:: text

   moved:     - FILLER_0_10012 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 541242 540 ) N ;
   layout-digest: dd_tracker final.def differs
   layout-digest FAIL: 1 of 80 digests differ from flow/dd_tracker/release_2_0.digests
   eco-start-check FAIL: the layouts in build/digest_fault are not those of release 2.0
   eco-start-check-fault PASS: the check stopped on the moved component and named dd_tracker final.def

``make mask-xor-fault`` writes a copy of the 2.0 top with a 1 um box on M6
(60/0) in the top cell at (100, 50) um. It passes only when the XOR check
fails and names M6.

.. code-block:: text

   60/0     M6 drawing             0.737395       0  NO
   mask-xor FAIL: layers outside M1 to M5 and V1 to V4 differ: 60/0 M6 drawing (99 s)
   mask-xor-fault PASS: the XOR check stopped on the shape added on M6 and named it

The same M6 copy in place of the top's GDS made the start check name the
layer: ``layout-digest: dd_tracker final.gds layer 60/0 (M6 drawing)
differs``.

Times
-----

.. list-table::
   :header-rows: 1

   * - Target
     - Wall time
   * - ``make release-digests``
     - 15 s
   * - ``make eco-start-check``
     - 15 s
   * - ``make eco-start-check-fault``
     - 17 s
   * - ``make eco-masks``, 2.0 top against itself
     - 96 s, 0.94 GB
   * - ``make mask-xor-fault``
     - 102 s

Open
----

* No ECO stage is on this branch yet, so the start check is not a
  prerequisite of one. The check builds nothing and reads the layouts as
  they stand.
* ``build/`` was not rebuilt in this run. The start check passed on copies
  of a rebuild made earlier, not on a rebuild at this branch's head.
* The moved component of the start fault is a decap cell, the first placed
  component in the DEF, and only its DEF changed.
* The sort makes the GDS digests independent of cell order, but the
  rewritten copy kept the cells in their order, so no test changed it.
* Labels are compared by text and position, not by orientation or size.
* The XOR ran on about one core although the deep store was given 4
  threads.
