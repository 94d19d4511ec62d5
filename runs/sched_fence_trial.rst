Scheduler fence trial
=====================

The trial netlist's placement leaves the grant loop 22.4 ps of slack
against the 80 ps kept for the change order, and the placer puts
``sched`` at about (48, 171) um, north-west of the macro strip instead of
at mid-height beside it. We tried to pull it to mid-height with an
inclusive fence: a 45-um square just west of ``ref_ram`` holding the 1,271
``sched`` registers (only the registers keep the module's name in the
flat netlist), added at the end of the block's floorplan script.

Global placement stopped at once::

  [INFO GPL-0033] ---- Initialize Nesterov Region: sched_registers
  [WARNING GPL-0306] GPL component has no placed instances.
  [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being -nan.

The placer saw the region without any of its instances, so the group
set up before the scan flop swap and the port buffers does not reach
global placement in a form it uses. The fence is not in the flow. The
grant-loop margin stays open. The next attempts are to add the group in
the placement stage right before global placement, or to move the loop's
registers after global placement and legalize, and to shorten the loop
in ``sched`` itself; each must keep the RTL cycle-exact with the model.
