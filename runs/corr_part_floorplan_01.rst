Partition keep-outs beside the memory pins
==========================================

The memories have all their pins on the master's left edge, so the first
floorplan gave each macro an instance halo of 4.32 um on the pin side and
1.08 um elsewhere. The rows came out cut the wrong way: R0 macros had the
narrow margin on their pin side and MY macros on their back.

.. code-block:: text

   u_map_accum.u_bank_high.u_macro R0 west gap 1080 east gap 11620
   u_spectrum_buf.u_ram.u_macro    MY west gap 4320 east gap 1090

A halo box keeps its lower x at or below its upper x, so a left margin
larger than the right one can't be stated. Pin-side placement blockages
were tried next. Placement itself obeyed them, but the tap and end-cap cells
of the cut rows stood under the blockages, and the placement check failed:

.. code-block:: text

   [WARNING DPL-9532] 699 of them are fixed and lie under a placement blockage
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Fix: every macro gets the pin side's 4.32 um halo on both sides, and the
macro backs are put where the extra margin costs nothing. The outer macros
stand flush with the core edges, the two back-to-back macros (high map bank
and spectrum buffer) stand 1.08 um apart, and the spectrum buffer's pins face
a 5.4 um channel without rows. The two facing pairs enclose pockets of rows
for their logic.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Placement check
     - Keep-outs
   * - one-sided halos
     - pass, but pin sides of R0 macros at 1.08 um
     - wrong side
   * - pin-side blockages
     - DPL-0033, 699 taps under blockages
     - right side
   * - even halos, backs abutted
     - pass
     - 4.32 um on every pin edge

The floorplan check (``scripts/check_floorplan.py``) now tests that no cell
but a tap lies inside a macro's keep-out.
