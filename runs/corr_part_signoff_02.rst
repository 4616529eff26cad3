Third whole sign-off of the partition
=====================================

The partition's layout of ``cbdaa9f`` (port and scan output buffers, wide M5
straps) was signed off again at ``0e2b111``, whose RTL differs from that
layout's only in assertion windows, so its synthesized netlist is the same
file. Two causes of the earlier gate-level failures were in the simulation's
start, not in the layout:

* The bench judged the AXI port from the first cycle, and a random start left
  ``axi_bvalid`` high before the power-on reset reached the AXI domain. The
  bench now judges it only after the first reset has acted.
* The RTL assertions (spectrum buffer, frame tags, code store, sample ring,
  predictor spacing) fired in the first cycles, where a partition's retimed
  reset can read high from a random start. Each now checks only once its
  reset has been released for eight cycles.

Every check passed but one, which failed only because its pending row had
nothing left under it:

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 1069 s
           fail pending/*: nothing fails under the pending row corr_part:gatesim:*: remove the row
   PASS  ir           2 of 2 items passed, 1283 s
   figures: ... power_mw=49.727 period_ns=0.941 setup_slack_ns=0.018254 hold_slack_ns=0.007097
   SIGNOFF FAIL corr_part (not signed off): 26 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (``2bac7b0``)
     - This run
   * - Setup slack
     - +13.8 ps
     - +18.3 ps
   * - Hold slack
     - +10.3 ps
     - +7.1 ps
   * - Gate-level runs passing
     - 0 of 24
     - 24 of 24
   * - Static IR drop, VDD and VSS
     - passed, within 1.5%
     - 0.74% and 0.62%, fed at 250 and 255 landing points
   * - Power at SS, workload window
     - not recorded here
     - 49.7 mW, an estimate since the memories' views are typical only

The row was removed afterwards. The top's sign-off then found an M4 width
fault (M4.W.3) in the partition's grid vias in windows that this run's DRC
did not sample, so the grid is being changed and the partition is not signed
off on this layout.
