Where the top's hold buffers sit
================================

Release 4.0's top carries 2,732 hold buffers, 8.2% of its own cell area
(limit 10%), where release 3.0's carried 2.0%. This run traced where they
sit on the routed top of run signoff_clean_11 (commit ``bedd639``; the
netlist is the same file as run signoff_clean_10's). It reads the layout's
logs and the flat netlist with ``scripts/hold_buffers.py``, which follows
each chain of hold buffers from the cell or port that drives it to the
pins that it reaches and counts the buffers by driver and endpoint. The
script stops on a netlist that it can't read, and was seen to do so on an
empty file and, before it skipped the port list, on the module's first
statement. No change to the layout came of it.

When they came
--------------

.. code-block:: text

   build/dd_tracker/6_cts.log:    Found 674 endpoints with hold violations.  (worst -48.9 ps, u_sample_intake.pin_i[7]/D)
                                  Inserted 1077 hold buffers.
   build/dd_tracker/6_route.log:  Found 203 endpoints with hold violations.  (worst -9.0 ps, u_nbr_relay.to_east_value[9]/D)
                                  Inserted 1650 hold buffers.

Both steps repair hold at FF with ``-hold_margin 10`` (ps) on top of the
constraints' 8 ps of hold uncertainty. The tree step's buffers are named
``hold2155`` to ``hold3231`` in the routed database, and the 1,655 named
above ``hold3231`` came after global routing (1,650 in the last repair
and 5 in the setup repair's own hold step). The step after global routing
thus added more buffers than the tree step. Its log counts the 203
endpoints below 0 ps (-9.0 ps at worst), but the repair works on every
endpoint below its 10 ps margin: the 1,655 buffers stand in front of 1,068
endpoint pins (``--above 3231``). For comparison, the partition's route
step counted 8 endpoints below 0 ps and added 200 buffers.

Where they sit
--------------

All 2,732 (``python3 scripts/hold_buffers.py build/dd_tracker/final.v``):

.. code-block:: text

   2732 hold buffers in 1329 chains of build/dd_tracker/final.v
   1377 endpoint pins lie behind the counted buffers
    buffers   pins  endpoint unit and pin
        569    192  u_peak_merge, flop D
        344    125  u_code_store, SRAM pin wd_in
        207     71  u_reg_file, flop D
        206    143  u_bcast_seq, flop SI
        198     50  u_nbr_relay, flop D
        186     67  u_axi_slave, flop D
        135    110  u_track_predict, flop SI
         87     80  u_peak_interp, flop SI
         74     43  u_meas_out, flop SI
         71     17  u_sample_intake, flop D
         58     26  u_sample_ring, SRAM pin wd_in
         54     38  u_reg_file, flop SI

The 1,655 added after global routing (``--above 3231``; 1,068 endpoint
pins lie behind them):

.. code-block:: text

    buffers  driver and endpoint
        288  partition pin rc_out_data (u_corr1) -> u_peak_merge, flop D
        190  AO32x1_ASAP7_75t_R Y (top logic) -> u_reg_file, flop D
        148  partition pin rc_out_data (u_corr2) -> u_peak_merge, flop D
         75  AO32x1_ASAP7_75t_R Y (top logic) -> u_axi_slave, flop D
         75  partition pin nxi_value_out (u_corr1) -> u_nbr_relay, flop D
         47  partition pin nxi_value_out (u_corr2) -> u_nbr_relay, flop D
         43  flop QN (u_track_predict) -> u_bcast_seq, flop SI
         33  flop QN (u_peak_interp) -> u_bcast_seq, flop SI
         28  partition pin nxi_lag_out (u_corr1) -> u_nbr_relay, flop D

Reading
-------

* The largest group is the return chain from the two inner partitions
  into the peak merge, which release 4.0 gates, and their neighbour
  outputs into the neighbour relay: 583 buffers after global routing,
  about 2.5 to a pin. At FF the partition's view gives ``rc_out_data``
  a shortest clock-to-output of 163.9 ps from its ``clk`` pin, which the
  top's tree reaches at 65.0 ps, so the data leave the partition at about
  229 ps; the peak merge's flops are clocked at 195.3 to 211.2 ps (median
  198.0 ps), and with 8 ps of uncertainty and the repair's 10 ps of margin
  a short path there has little room. These figures are from one session
  of the router at FF on the routed top; release 3.0's were not measured
  in the same way, so how much of the growth the gates make is not known.
* The register file's and the AXI slave's ``D`` pins are fed by the
  read-data multiplexers (``AO32x1``).
* The SRAM inputs take 464 buffers (the code store's 366, most of them on
  write data and from the tree step; the sample ring's 98). Each macro
  clock stands behind its strong gate and a BUFx12f, which hang on the
  register tree (the design review's H2).
* 763 buffers sit on scan paths (``SI``) between units. The top's
  chains are stitched by location and do not visit each gate's registers
  in one run, as the partition's do.

Trials
------

Two trials (run hold_trial_01) reran the top's tree and route steps (``make THREADS=4
PART_STAGE=6_route top-cts top-route``) side by side in scratch copies of
the build of run signoff_clean_11, each with one change to both steps'
hold repair, and were judged on the router's own figures after detailed
routing. Neither change is in the project: release 4.0's layout stays as
signed off.

* A: the kit's hold buffers ``HB1xp67`` to ``HB4xp67`` (RVT) freed for the
  hold repair alone (``unset_dont_use`` before ``repair_timing -hold`` and
  ``set_dont_use`` after it), where the layout steps bar every ``xp``
  size.
* B: the repair's hold margin at 5 ps in place of 10 ps.

.. list-table:: Hold buffers of the routed top, and the router's slacks (ps)
   :header-rows: 1

   * - Run
     - Hold cells
     - Hold area (um2)
     - Inserted at the tree / after global routing
     - Setup func SS
     - Hold func FF
     - Hold shift FF
     - Routing violations
   * - Release 4.0 (run signoff_clean_11)
     - 2,732 (BUFx2 1,705, BUFx4 1,026)
     - 229.1
     - 1,077 / 1,651
     - +8.6
     - +11.7
     - +11.4
     - 0
   * - A, hold cells freed
     - 2,566 (HB1xp67 2,044, HB2xp67 250, HB3xp67 181, HB4xp67 46, BUFx2 45)
     - 161.2
     - 799 / 1,760
     - +26.9
     - +10.7
     - +11.5
     - 0
   * - B, margin 5 ps
     - 2,720 (BUFx2 1,704, BUFx4 1,012)
     - 227.9
     - 1,069 / 1,647
     - +7.4
     - +11.3
     - +9.6
     - 0

Trial A takes 68 um2 of hold cells out, which would bring the top's share
from 8.2% to about 5.9% of its cell area, with 18 ps more setup slack on the
router and no routing violation; the design area fell from 48,178 to
48,115 um2. Trial B changes almost nothing, so the margin is not what makes
the count. Neither trial was signed off, and trial A's cells were not
judged against the reason the layout steps bar the ``xp`` sizes (their
pins crowd the rows). Trial A is a candidate for the next base-layer
release.

Not done: the same trace on release 3.0's top, and the clock arrivals
behind each group at the step after global routing. The figure stays within
its 10% limit and is listed as open in the README.
