Timing ECO
==========

The first full sign-off run missed setup by 8.1 ps on five equalizer multiplier paths, hold by
1.1 ps on three endpoints, the 320 ps slew limit on 57 pins, and the port-register clock window
on two scan chain heads (run record "First full pass"). The ECO stage works on the routed
database, and three versions of it were run.

Runs
----

The first version repaired with new buffers, moved the two late chain heads, and routed only the
changed nets. Its repair stopped once on RSZ-0074 ("Failed to build tree from global routes")
when setup repair rebuffered a routed net, so setup repair was held to swaps and sizing. Its
detailed route then read guides for every net, not only the 240 that were changed, and routed
them all again over the old wires. It peaked at 43 GB and ended with DRT-0206 and 14,699 broken
nets, so nothing was written.

The second version took every signal wire out after the same repair and routed the block again
from a fresh global route (0 DRC violations, 41 minutes). The new wiring lost what the repair
had won::

    before the ECO    setup -8.1 ps   TNS -28.6 ps    hold -1.1 ps
    after rerouting   setup -15.4 ps  TNS -125.4 ps   hold -7.2 ps

The flow's own extraction read exactly sign-off's figures before the ECO, so these were taken
as what sign-off would see, and the database was not used.

The third version, which is the stage now, changes only threshold-voltage flavors. The three
flavors share their layouts, so no pin or wire moves and the routed database keeps its routes.
Every cell on a path within 5 ps of failing setup goes one flavor faster, and the driver of
every pin over the slew limit goes to SLVT. OpenROAD's own swap (``repair_timing -sequence
vt_swap``) stopped with a segmentation fault on this database, and a loop that slowed cells on
short paths for hold aborted inside the timer, so both are written out in the stage's own Tcl
and hold is not repaired yet.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (flow extraction, both corners)
     - Before
     - After
   * - setup WNS
     - -8.1 ps
     - +5.3 ps
   * - setup TNS
     - -28.6 ps
     - 0
   * - hold WNS
     - -1.1 ps
     - -1.1 ps
   * - cells swapped
     - n/a
     - 88 (86 on setup paths, and 2 of the 5 slew drivers, the other 3 being SLVT already)

The second full sign-off run on this database (runs/signoff/second_pass.txt) gave setup +5.3 ps
at SS, so setup is met. Slew misses fell from 57 to 35 pins at SS (worst 357.3 ps to 346.9 ps),
because the wide nets need buffers, not a faster driver. Hold, the chain heads and the rtl proof
are unchanged, and all four stand in signoff/pending. That run also carried a [[retimed]]
list of the registers that the rtl proof could not pair. It did not change the verdict (4,703
registers still differ), so the list was taken out again.

Not done: the two chain heads outside the port-register window need their SI pins rewired and
those nets routed again, which the incremental route could not do here. The hold misses need a
buffer or a slower cell each. Both wait for an ECO round that routes only the changed nets.
