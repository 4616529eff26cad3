Flat timing on the sign-off's extraction
========================================

Release 3.0 listed that flat setup at 1.25 GHz reads +4.1 ps on the
partition's first twiddle multiplier, where the partition's own sign-off
reads +11.5 ps for the same path, and that the difference was not looked
into. This run found its cause: the two figures rest on two extractions of
the same layout. The flat check reads the router's extraction
(``6_route.spef`` of each level, written by the routing stage), and each
sign-off run extracts the layout again with OpenRCX and the kit's rules,
after setting the resistance of each cut layer. The router's extraction
gives each net about 10% more capacitance.

Runs
----

In a clean clone of commit ``dec7100``, which adds ``make
flat-timing-signoff-rc`` and ``scripts/spef_caps.py`` and changes no design
or flow step, on the build of run signoff_clean_09 (release commit
``4d5ceec``, the same layouts and sign-off parasitics), four threads a
session, 1.2 minutes:

.. code-block:: text

   make flat-timing-signoff-rc
   flat func SS: setup WNS +10.8 ps TNS 0.0 ps, hold WNS +9.5 ps TNS 0.0 ps, ... (GRADE=1250)
   flat func FF: setup WNS +207.5 ps TNS 0.0 ps, hold WNS +7.4 ps TNS 0.0 ps, ... top-partition +20.4 ps ... worst top>u_corr1
   flat func SS: group register_read setup +126.7 ps over 174 endpoints (least 20.0 ps)
   flat func SS: group measurement_formation setup +98.8 ps over 828 endpoints (least 20.0 ps)
   flat func SS: setup WNS +135.8 ps TNS 0.0 ps, hold WNS +9.5 ps TNS 0.0 ps, ... (GRADE=1062)
   flat-timing PASS   (both grades)
   net capacitance, the router's extraction against corr_part_1250's: nets 29859 and 29859, compared 7385 of at least 0.5 fF: ratio median 1.092 mean 1.099, sum 18388.8 fF and 20056.3 fF
   net capacitance, the router's extraction against dd_tracker_1250's: nets 19024 and 19028, compared 6283 of at least 0.5 fF: ratio median 1.104 mean 1.112, sum 12650.6 fF and 13785.0 fF

Over every net of at least 0.01 fF the router's extraction is 10.5% higher
in sum on the partition (22,240 against 24,571 fF) and 10.5% on the top
(14,786 against 16,335 fF), with median ratios of 1.141 and 1.153, so short
nets differ most. The sign-off's extraction of each grade gives the same
capacitances, and its SS and FF files are the same, which the target
checks, since it reads the SS file at both corners.

.. list-table:: Flat timing of release 3.0's layouts on each extraction
   :header-rows: 1

   * - Figure
     - Router's extraction (run signoff_clean_09)
     - Sign-off's extraction (this run)
   * - Setup, 1.25 GHz, SS
     - +4.1 ps
     - +10.8 ps
   * - Setup, 1.0625 GHz, SS
     - +135.4 ps
     - +135.8 ps
   * - Hold, both grades, FF
     - +7.6 ps
     - +7.4 ps
   * - Hold on cross-partition paths, FF
     - +19.7 ps (top to ``u_corr0``)
     - +20.4 ps (top to ``u_corr1``)
   * - Register read, setup at SS, 1.25 GHz
     - +121.1 ps
     - +126.7 ps
   * - Measurement formation, setup at SS, 1.25 GHz
     - +96.0 ps
     - +98.8 ps

The path
--------

The worst flat setup path is the same on both extractions, from
``twiddle.multiply.rom.imag_part[1]`` to ``real_imag_low[12]`` of the first
FFT pair, in ``u_corr3`` on the router's extraction and ``u_corr2`` on the
sign-off's. Read from the three reports at SS in the 1.25 GHz grade:

.. list-table::
   :header-rows: 1

   * - Report
     - Launch clock
     - Data path
     - Capture clock with CRPR
     - Setup time
     - Slack
   * - Partition's sign-off (``corr_part_1250``)
     - 182.5 ps
     - 695.6 ps
     - 152.8 ps
     - 33.3 ps
     - +11.5 ps
   * - Flat, router's extraction
     - 284.9 ps
     - 703.3 ps
     - 255.3 ps
     - 33.1 ps
     - +4.1 ps
   * - Flat, sign-off's extraction
     - 284.7 ps
     - 696.3 ps
     - 255.1 ps
     - 33.2 ps
     - +10.8 ps

The skew between launch and capture is 29.7 ps alone and 29.6 ps flat, so
the H-tree adds nothing to the path. The router's extraction puts 2 to 3%
more load on each net of the path (18.5 against 18.0 fF at the ``OR2x2``
of fanout 25), and the data path is 7.0 ps longer. The 0.7 ps of data path left between the
partition's sign-off and flat on the same extraction was not traced.

What it means
-------------

The routing stages and the flat check judge setup on the heavier of the two
extractions, so their setup figures are the more pessimistic, and the
sign-off's extraction gives 6.7 ps more at the worst path. Hold moves the
other way: the worst flat hold at FF is 0.2 ps less on the sign-off's
extraction (+7.4 against +7.6 ps), and still passes. Which extraction is
nearer to silicon was not judged; the sign-off's is the one that signs off.
``make signoff`` keeps its flat check on the router's extraction, and
``make flat-timing-signoff-rc`` gives the same check on the sign-off's,
once ``make signoff`` has run.

Bad inputs
----------

The target stopped with ``SIGNOFF_OUT`` on a missing folder (``SS.spef is
missing: run make signoff first``) and on a folder whose FF file differed
from its SS file (``FF.spef differs from SS.spef``).
``scripts/spef_caps.py`` stopped on a copy of the router's SPEF whose first
``*D_NET`` line had ``x`` for its capacitance (``cannot read the net
capacitance``) and on an empty file (``no net found``).

CI
--

CI (``.ci/run``) passed 20 of 20 steps in a clean clone of ``09cb3e1``,
which adds this record to ``dec7100``, with an empty home folder, alone on
the machine, in 14.3 minutes.
