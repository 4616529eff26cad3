Constraint check of the placed partition
========================================

The early sign-off run on the placed DEF of ``fe00181`` judged the
constraints in both modes with ideal clocks. It failed the constrained group
on ``part_id``, which the constraints then cut with a setup false path:

.. code-block:: text

   FAIL  constrained  18 of 19 items passed
           fail inputs: 2 inputs are cut in every mode (give an asynchronous one a set_max_delay): part_id[0], part_id[1]

``part_id`` is tied to a constant at the top, so no single-cycle path from
it is real. Timed as a channel input with 470 ps of outside delay it missed
by 365 ps, through about 770 ps of logic into the neighbour exchange
(``u_nbr_xchg.higher_value[13]``), so it can't simply be timed either.

Fix: a maximum delay of two periods (1882 ps, clock latency ignored) from
``part_id``, and a hold false path. The longest path from it arrives at
1240 ps.

.. list-table::
   :header-rows: 1

   * - Constraint on part_id
     - constrained
     - exceptions
     - placed WNS
   * - ``set_false_path -setup``
     - FAIL (2 inputs cut)
     - PASS
     - +21.2 ps
   * - ``set_max_delay 1882`` and ``set_false_path -hold``
     - PASS
     - PASS
     - +15.8 ps

The sdc group still fails in shift mode only, because the configuration's
shift port entry names no driver and no load (``driver/shift``,
``load/shift``). The constraints give both, as in func mode.
