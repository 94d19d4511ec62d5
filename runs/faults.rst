Faults outside the sign-off draw
================================

One-line faults that the sign-off mutation check does not draw, the case that shows each at the
ports, and the runs that show it. Each fault is a patch in tests/faults, named by a ``[[fault]]``
entry of both sign-off configurations, so sign-off's faults check (in ``make ci`` too) plants it
in a copy and fails unless the named bench run fails. The runs below were made by hand before
that entry existed. Each is ``signoff run signoff/NAME.toml --only design,bench
-j 4`` on a scratch copy of the checkout with the one line changed, the ECO revision's after
``make eco-rtl`` in that copy. The same runs on the RTL as it stands pass (``make ci-rtl``).

.. list-table::
   :header-rows: 1

   * - Fault
     - What shows it
     - Runs
   * - rtl/estimator_weight.sv, stage 22 of the weight lane: ``real_negative`` taken from
       ``real_product[PRODUCT_WIDTH-0]``, one bit above the 34-bit product, instead of its sign
       bit ``PRODUCT_WIDTH-1``
     - The select reads X, which the testbench's two-state simulation takes as 0.
       ``real_negative`` is used only when a weight's real part does not fit its window, where
       it picks -32,768 or +32,767, so the fault shows only where a real part clamps at the
       negative limit. The ``numeric`` case ends with a sequence whose response at the channel
       null is negative on the real axis, so the real parts of the weights at bins 39 to 41
       clamp at -32,768. Its model check asserts a negative real clamp in that weight pass and a
       positive one in the pass before, in bins that the data blocks after each carry, and fails
       when the last sequence's null is made positive (second tap at 0.98 instead of 1.02).
     - base and ECO revision: bench fails in run ``test=numeric`` alone, "mismatch in cycle
       6419" (the first output beat of the first data block after that sequence). With
       ``real_negative`` tied to 1 instead, the base bench fails in ``test=numeric`` at cycle
       2477, on the positive clamps, with and without the new sequence. Sign-off's faults check
       with the ``[[fault]]`` entries: caught in both configurations at cycle 6419
       (runs/signoff/rebuild_31762e1.txt).
