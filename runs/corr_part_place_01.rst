First placement of the partition
================================

The first timing-driven placement of the whole partition, with scan flops
stitched and ideal clocks, missed setup by 30.5 ps at SS with 5% derates and
30 ps of uncertainty. Every failing end lay in the second pair's twiddle
multiplier:

.. code-block:: text

   Startpoint: u_fft256.pair[2].stage.twiddle.multiply.rom.real_part[2]$_DFF_P_
   Endpoint: u_fft256.pair[2].stage.twiddle.multiply.imag_real_low[16]$_DFF_P_
      29   16.6  105.2   69.6  237.4 ^ _32088_/Y (OR2x2_ASAP7_75t_L)
       3    3.0  147.0  155.9  561.9 v _34833_/SN (FAx1_ASAP7_75t_R)
                             -30.5   slack (VIOLATED)

The path has 16 cells: a partial-product select of fan-out 29, then a chain
of full adders. Synthesis had met the clock by its own estimate with 0 ps to
spare, and placement added the wire load of the fan-out and the slow slews
of the FAx1 cells. The RTL path is within its budget, so nothing was changed
there.

Fix: synthesis builds register paths 5% longer than the constraints, which
leaves that much for placement. Cell area grew 0.6%.

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesis margin
     - WNS
     - TNS
     - Placed utilization
   * - corr_part_place_01
     - none
     - -30.5 ps
     - -103.5 ps
     - 54.99%
   * - corr_part_place_02
     - 5%
     - +7.7 ps
     - 0
     - 54.87%

Hold (-9 ps) is with ideal clocks and is left to repair after the clock
tree. Neither run was routed.
