Top's own drop in the 1.25 GHz grade
====================================

Release 2.0's top took 0.70% of drop on VDD and 0.61% on VSS of its own
(run dd_tracker_ir_03), against the 0.5% that the plan gives the top's own
cells inside the top's 2.0%. This run measures the same on release 3.0's
top in the 1.25 GHz grade, where the top draws more of its own at 800 ps.

The layout is that of run signoff_clean_08 (commit ``d9f8741``), in that
run's clone. ``signoff run --only power,ir`` ran on a copy of
``dd_tracker_1250``'s configuration whose ``corr_part`` macro names a copy
of the partition's run report with its power set to 0.001 mW, so that only
the top's own cells and SRAMs draw current. The bench's workload at 800 ps
gives the activity, as in the sign-off. The figures are estimates, since
the SRAMs have typical-only views.

.. code-block:: text

   PASS  power        3 of 3 items passed, 150 s
           note: each corr_part counts with the 0.001 mW of its own run
   PASS  ir           2 of 2 items passed, 856 s
   figures: power_mw=16.743
   own      drop/VDD: 0.86603 % (at most 2), 5.46 mV at clkbuf_3_1_0_clk_core (275.724, 41.31)
   own      drop/VSS: 0.72841 % (at most 2), 4.59 mV at clkbuf_leaf_29_clk_core (256.554, 42.12)
   loaded   drop/VDD: 1.459 % (at most 2), 9.19 mV at u_corr3 (483.132, 57.24)      (signoff_clean_08)
   loaded   drop/VSS: 1.4562 % (at most 2), 9.17 mV at u_corr0 (60.318, 57.24)      (signoff_clean_08)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, 1.0625 GHz (dd_tracker_ir_03)
     - Release 3.0, 1.25 GHz (this run)
   * - top's own power at SS
     - 14.7 mW (release 2.1)
     - 16.7 mW
   * - top's own part, VDD
     - 0.70% (4.42 mV) at ``clkbuf_leaf_60_clk_core``
     - 0.87% (5.46 mV) at ``clkbuf_3_1_0_clk_core``
   * - top's own part, VSS
     - 0.61% (3.86 mV) at the sample ring SRAM
     - 0.73% (4.59 mV) at ``clkbuf_leaf_29_clk_core``
   * - whole top, worst rail
     - 1.28%
     - 1.46%

The worst points of the own run are core clock buffers of the centre
region, between the code store and the sample ring, as in release 2.0;
the top's own part rises with its power (16.7 against 14.7 mW) and with the
clock buffers' current at 800 ps. It stays over the planned 0.5% on both
rails, and the whole top keeps 0.54% of margin to its 2.0% limit. The maps
were not binned, and nothing was changed: the plan's 0.5% is a budget of
the plan, not a limit of the specification. The drop is static only.
