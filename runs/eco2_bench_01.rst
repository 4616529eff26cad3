Release 2.1 testbench: STATUS.PEAK_SAT and ID
=============================================

Release 2.1 adds ``STATUS[4]`` ``PEAK_SAT`` and changes ``ID`` to
``0x0DD70002`` (*Interface of the delay-Doppler tracker*, sections *Register
map* and *Changes from release 1.0*). The tests below were written from that
manual. The RTL change (``eco/rtl.patch``) was read only after the tests
passed, to write the faults on its lines and to take the port name of the
register file's new event input for the unit bench.

The change's tests are patches on the locked sources, applied by ``make
eco-src`` to ``build/eco2/``:

.. list-table::
   :header-rows: 1

   * - Patch
     - Contents
   * - ``eco/model.patch``
     - ``PEAK_SAT`` in the reference model, set as a saturated measurement
       is formed, delivered or lost, with the clear and reset rules of
       ``STATUS[3:1]``. ``ID`` reads ``0x0DD70002``. The model refuses a
       ``STATUS`` read or a clear of bit 4 within 12 samples of a saturated
       measurement, where the port order is not fixed. Model tests and the
       saturation case's new steps are included.
   * - ``eco/bench.patch``
     - The clearing-write probes of ``MEAS_LOST`` also place ``PEAK_SAT``
       clears around saturated measurements, with the formed count in
       place of the lost count (operation ``0x1A``).
   * - ``eco/cases.patch``
     - The generated cases, written by ``scripts/eco2_cases.sh``.
   * - ``eco/tests.patch``
     - The ``STATUS`` flag unit bench with ``PEAK_SAT`` and ``ID``, and the
       four-state check's bench, which reads ``ID`` as ``0x0DD70002`` on
       the 2.1 copy (added later for ``make eco-x-check``).

The design description ``designs/dd_tracker_eco2.json`` keeps its twelve
runs and adds ``+cases=build/eco2/tests/cases/`` to each, so that the
patched bench reads the patched cases. No run was added and no
``extra_bench`` is used.

Coverage of the rules
---------------------

The saturation run carries the new steps. Its first part keeps the three
saturated 16-block dwells of release 2.0. The second part uses one-block
dwells after a core reset, with strong windows (amplitude 100) that
saturate the peak and weak ones (amplitude 40) that do not, at
``PROD_SHIFT`` 2 and ``MAG_SHIFT`` 2.

.. list-table::
   :header-rows: 1

   * - Rule
     - Top bench (run saturation unless named)
     - Unit bench
     - Faults caught
   * - A saturated measurement that leaves sets ``PEAK_SAT``
     - ``STATUS`` reads ``0x10`` after blocks 15, 20 and each probe dwell
     - event pulse
     - ``flag_never_set``, ``wrong_status_bit``
   * - A saturated measurement that is lost sets it
     - block 16 lost with ``meas_ready`` low, ``STATUS`` reads ``0x18``
     - none
     - ``set_on_delivery``
   * - An unsaturated measurement does not set it
     - blocks 0 to 12, delivered and lost (``STATUS`` ``0x00``, then
       ``0x08``), and every ``STATUS`` read of workload, hold_readout and
       backpressure
     - none
     - ``set_ignores_bit116``, ``set_wrong_meas_bit``
   * - A write with ``axi_wstrb[0]`` and bit 4 clears it
     - strobe ``0x1`` and ``0xF``, each flag bit cleared alone
     - strobe ``0x1`` and ``0xF``
     - ``never_cleared``
   * - Writing 0 leaves it
     - data 0, ``0xFFFFFFEF``, bit 4 without strobe 0, bit 4 to
       ``CONTROL``, ``DWELL``, ``SCALE``, ``SEGMENT``, ``ID`` and
       ``MEAS_COUNT``, and all ones to six unmapped words
     - the same to ``CONTROL``, ``DWELL``, ``ID`` and ``MEAS_COUNT``, and
       all ones to six unmapped words
     - ``clear_ignores_data``, ``clear_wrong_data_bit``,
       ``clear_ignores_strobe``, ``write_low_bits``
   * - An event in the clearing cycle leaves it set
     - 13 probes one core cycle apart
     - events from 3 cycles before to 3 after the serving cycle
     - ``clear_wins`` (both benches)
   * - An event between a read and the clear is cleared with it (E5)
     - block 53: ``STATUS`` reads ``0x10`` before it is formed, the clear
       after it leaves ``0x00``, and its bit 116 is checked in the
       measurement
     - events before the serving cycle
     - ``clear_wins`` for the boundary
   * - ``rst_n`` clears it
     - core reset in traffic with the flag set
     - reset with an event inside it
     - ``no_reset`` (both benches)
   * - ``por_n`` clears it
     - power-on reset alone in traffic with the flag set
     - none
     - ``no_reset`` (by the core reset first)
   * - ``axi_rst_n`` leaves it
     - AXI reset in traffic, ``STATUS`` reads ``0x10`` after it
     - none
     - none
   * - ``ID`` reads ``0x0DD70002``
     - saturation, hold_readout, reset_core, reset_axi, reset_power,
       reset_sweep and backpressure
     - one read
     - ``id_unchanged``
   * - Unmapped words read 0 with SLVERR while the flag is set
     - every word from ``0x0030`` to ``0x00FC``, the aliases of ``ID``
       and ``STATUS`` on address bits 8 to 11, 13 and 15, and
       ``0x0FC0``, ``0x0FD4``, ``0x0FFC``, ``0x3FD4``, ``0xFFD4``
     - every unmapped word below ``0x10000``, data and error
     - ``read_low_bits`` (unit only)

The probes gave one clearing write in the cycle of the saturated
measurement, which is what the check needs::

   saturated measurement probe, line 1220: write taken 2952 cycles after sample 13619, read counts 2 lost 13 formed, then PEAK_SAT 1
   saturated measurement probes: writes up to 2951 cycles after the sample come before the saturated measurement, from 2953 after it clear PEAK_SAT

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Figures
   * - ``signoff run signoff/dd_tracker_eco2.toml --only lock,design,bench``
       (``build/so_bench``)
     - PASS, 12 of 12 runs
     - bench check 18 s, simulation 10.7 s of the 40 s allowed,
       ``bench_block_cycles`` 2688
   * - ``signoff ... --only faults`` (``build/so_faults``)
     - PASS, 17 of 17 caught
     - 233 s
   * - ``signoff ... --only coverage,mutants`` (``build/so_mutants``)
     - PASS
     - lines 99.9% (1,394 of 1,396), branches 98.8% (650 of 658),
       mutants 26 of 30 and 17 of 20 in control logic, 613 s
   * - ``make eco-unit``
     - PASS, ``meas_out`` and ``status_flag``
     -
   * - ``make eco-cases-check``
     - PASS
     - the model tests pass, and the patch and the copy's cases are the
       generator's output

The check of the generated cases was seen to fail on a changed
``eco/cases.patch`` and on a changed case file in ``build/eco2``, and the
model tests were seen to fail with the flag never set and with the old
``ID``.

Before and after
----------------

Both rows are the twelve runs on the patched RTL, built with Verilator as
``tests/run_bench.sh`` builds them.

.. list-table::
   :header-rows: 1

   * - Bench and cases
     - Runs passed
     - Failures
   * - Release 2.0 bench and cases
     - 5 of 12
     - hold_readout, reset_core, reset_axi, both reset_power runs,
       reset_sweep and backpressure, every error on an ``ID`` read
       (``0x0DD70002`` against ``0x0DD70001``)
   * - Release 2.1 patches
     - 12 of 12
     - none. The saturation run takes 2.0 s against 1.2 s, and all runs
       10.4 s

Faults
------

Each fault is a patch on ``build/eco2`` in ``tests/faults/eco2_*.patch``
and a ``[[fault]]`` row of ``signoff/dd_tracker_eco2.toml``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``flag_never_set``, ``set_on_delivery``, ``clear_ignores_data``,
       ``clear_wrong_data_bit``, ``clear_ignores_strobe``,
       ``never_cleared``, ``clear_wins``, ``no_reset``,
       ``wrong_status_bit``, ``write_low_bits``
     - bench, run saturation
   * - ``set_ignores_bit116``, ``set_wrong_meas_bit``
     - bench, run workload first (also hold_readout, saturation and
       backpressure)
   * - ``id_unchanged``
     - bench, run hold_readout first (eight runs fail)
   * - ``read_low_bits``, and ``clear_wins``, ``no_reset`` and
       ``write_low_bits`` again
     - ``make eco-unit``, ``FAIL status_flag``

The seven survivors of the drawn mutants (6, 8, 16, 18, 91, 96 and 110)
are those of release 2.0, traced in the run record *Surviving mutants*.
Mutant 96 now sits on line 255 of the register file, moved by the added
lines. No mutant of the draw fell on a line of the change, which the faults
above cover instead.

Misses and limits
-----------------

``read_low_bits`` passes every run of the top bench. The AXI slave drives
``axi_rdata`` to 0 with every SLVERR, so read data of an unmapped word
never reaches the ports, and no top-level test can catch this fault. The
unit bench catches it at the register file.

The top bench reaches the clearing cycle only through its probes. These
place the writes from the NCO delay learned on the dwell before, and the
check fails, rather than passing, if the writes stop reaching both sides of
the measurement. The unit bench places the event in the exact cycle.

No fault stands for ``axi_rst_n``, since the register file has no AXI reset
input and no line of the change touches one. The rule is checked by one
read after an AXI reset. ``por_n`` alone is checked by the top bench only,
and its fault (``no_reset``) is caught earlier by the core reset.

Gate-level simulation, the layout and the timing checks of release 2.1
were not run here.
