Top pins of release 3.0
=======================

After the first sign-off of the 3.0 layout (run signoff_dev_01), the top's
abstract was compared with that of release 2.1 pin by pin. The outline
and the partition's abstract were the same, but 344 of the top's 461
signal pins had moved, by 3.0 um on average and 32.2 um at most, and the
order along both edges differed:

.. code-block:: text

   size ('544.05', '108.81') ('544.05', '108.81')
   pins 463 463
   differing pins 344 ['axi_wdata[1]', 'meas_data[13]', 'axi_wdata[29]', ...]
   axi_arvalid [('M5', ' 263.04 0 263.064 0.084')] [('M5', ' 263.712 0 263.736 0.084')]

The floorplan placed the pins by connectivity within each edge's region,
so a new netlist moves them. The plan keeps the pin order and edges, and
the SoC's wiring to the tracker should not change between the grades.

Fix: the floorplan places every signal pin where the routed 2.0 top has it
(``flow/dd_tracker/pins.txt``, written by ``scripts/pin_table.py`` from the
2.0 top as commit 040f91a rebuilds it, whose pins release 2.1 kept), and
stops on a port without a row or a row without a port. The top's
floorplan check holds the placed pins to the table, and ``make
top-check-pins-fault`` shows it fail on a copy with ``axi_arvalid`` moved by
one M5 track.

.. list-table::
   :header-rows: 1

   * - Top
     - Pins as in 2.1
     - Router setup SS
     - Router hold FF
     - Flat setup, 1.25 GHz
     - Flat hold FF
     - Flat groups, 1.25 GHz
   * - pins placed by connectivity
     - 117 of 461
     - +15.3 ps
     - +8.8 ps
     - +4.1 ps
     - +0.8 ps
     - +97.9 and +82.3 ps
   * - pins as released
     - 461 of 461
     - +58.7 ps
     - +7.6 ps
     - +4.1 ps
     - +7.6 ps
     - +121.1 and +96.0 ps

The flat setup figure is the partition's own path in both. With the pins
as released, the top's abstract equals release 2.1's in its size and every
pin, and differs only in its obstructions, which now cover the SLVT implant
layers (``SLVTN``, ``SLVTP``) over the whole die as well. The worst
flat hold paths at FF are now +7.6 ps (the scan link between two spare
flops of the top), +8.6 ps (``rst_n``) and +9.1 ps (``scan_in[7]``), where
``scan_in[4]`` had +0.8 ps before. The sign-off of the changed top is
run signoff_clean_08.
