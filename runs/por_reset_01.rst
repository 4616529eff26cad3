Power-on reset from an arbitrary register state
===============================================

The AXI domain could leave power-on reset unreset. At power-on every
register starts at an arbitrary value, and the divider of release 4.0 kept
``axi_aclk`` running into ``por_n`` only while its three-bit history of
``por_n`` was not 000. Where the history started at 000 (or at 100), the
gate passed at most one edge of ``axi_aclk``, before the reset controller
had driven the AXI domain's reset low on the second edge of ``clk`` that
sampled ``por_n`` low, and then stopped. No edge of the AXI domain met its
synchronous reset during ``por_n``, so the five AXI outputs kept their
power-up values through the reset and at the first ``axi_aclk`` edge after
the release. No register of the design has a known value at power-on until
``por_n`` has reached it, and any state in which the clock stops during
``por_n`` can be the power-up state, so no stop decision that rests on
registers can hold.

Fix
---

The divider now runs in every cycle, ``por_n`` low included, so the AXI
domain takes its reset on its own edges whatever the start state. The
first rising edge of ``axi_aclk`` after the release must still come on the
second rising edge of ``clk`` and none on the first (interface manual,
section *Resets*, and the locked testbench's power-on checks). The release
cycle is known only once ``por_n`` is high, so ``por_n`` itself holds the
gate's enable low in that cycle (``enable = phase && !(por_n &&
!por_seen)``), and the phase register is set so that the next edge passes.
A registered-only restart would leave the first edge after the release
depending on the phase that the divider had in the reset.

The change adds a path from the port ``por_n`` to the enable pin of the AXI
divider's clock gate, timed against the gate's own clock, which is earlier
than the port registers' by the AXI subtree's insertion.

Power-on bench
--------------

``tests/unit/run_por_reset.sh`` builds the whole top in two-state
simulation with random initial values and runs 256 seeds (``make unit``).
Each seed holds ``por_n`` low from the first edge for its 32-cycle minimum,
with ``rst_n`` and ``axi_rst_n`` high or low with it by the seed, and then
applies a second ``por_n`` in mid-transfer.

.. list-table::
   :header-rows: 1

   * - Divider
     - Seeds passed
     - Seeds with AXI outputs high in the reset or at the first edges after it
   * - Release 4.0 (commit bedd639)
     - 0 of 256
     - 31 of 256
   * - Commit 1e87d6e
     - 256 of 256
     - 0 of 256

Every seed of the released divider also fails the bench's check that
``axi_aclk`` keeps running while ``por_n`` is low. Lines from the run on the
released divider:

.. code-block:: text

   FAIL cycle 17 seed 16: AXI output high after 16 cycles of por_n low: axi_awready=1 axi_wready=1 axi_arready=1 axi_rvalid=1
   FAIL cycle 34 seed 16: axi_awready high with no write address offered
   FAIL cycle 17 seed 48: AXI output high after 16 cycles of por_n low: axi_bvalid=1 axi_arready=1
   FAIL cycle 34 seed 48: axi_bvalid high with no write accepted since the reset
   seeds run 256, passed 0, runs took 4 s
   FAIL por_reset

The locked testbench (``signoff run --only lock,design,bench``) and the
four-state check (``make x-check``) pass on the changed RTL.

Timing of the new path
----------------------

On the routed top of the working build at commit 1e87d6e, 1.25 GHz grade,
from the sign-off's timing (``--only timing``):

.. code-block:: text

   slack max setup func SS  0.053946  u_axi_clock_gate.small_cell.u_cell/ENA  por_n
   slack max setup func SS  0.084641  u_reset_ctrl.core_pin_stage$_SDFF_PP0_/D  por_n
   slack max setup func FF  0.200616  u_axi_clock_gate.small_cell.u_cell/ENA  por_n

A timing session on the same build read the gate's clock pin at 221.8 ps
against 344.9 ps for the mean register arrival at SS (142.9 and 200.8 ps
at FF), hold on the path at +86.5 ps at FF, and setup at +124.8 ps at SS
in the 1.0625 GHz grade. The sign-off's port-register window leaves clock
gates out, so no check reports that offset; the integration notes give it.

The timing group passed there (clocks, slack, sdc, constrained and
exceptions), with setup +22.0 ps and hold +8.8 ps over the level. What
was not run at this step: the whole sign-off, which the clean run of
release 4.1 (run signoff_clean_12) made.

Reading of the fix
------------------

The change was read by one reader who did not write it (design review
rows J1 to J4), with simulations of the divider, the gate and the reset
controller from all 65,536 start states of their registers, random
``por_n`` sequences over 400,000 cycles, and a four-state start. Every
start state passed with a 32-cycle ``por_n``, against 9,344 failing on
the released divider, and no two pulses of ``axi_aclk`` came closer than
two cycles. The findings were all of the documents: the three-cycle
period at about half of all releases, the unknown ``axi_aclk`` of a
four-state simulation during ``por_n``, the early clock of the new path,
and two ambiguous sentences; each was mended in the documents. Those
simulations were the reader's own and are not part of the project.
