Partition run r2: slot inputs at 350 ps, split gates rebuffered
===============================================================

The second routed partition carried the fixes listed in the record of run
tile-route-first: slot inputs with 350 ps inside the partition, the split clock
gates' enables rebuffered, repair with slew and capacitance margins of 30% and
20%, leaf clusters of 20, and the reserved descriptor bits and ``test_mode``
allowed as unread.

The slot-active misses were gone. Sign-off failed on two items:

- Setup at SS: -14.3 ps on 227 endpoints, all from ``rst_n``, which still had the
  300 ps share of the other inputs while its fan-out reaches every walker and the
  prefetch clock gates.
- Clock slew at typical: 69.7 ps on one register left on a branch net of the tree
  (the limit is 60 ps), driven by a clock buffer that also drove a leaf cluster.

Fixes, in run tile-route-r3: ``rst_n`` gets the 350 ps of the slot inputs
(doc/plan.rst, Partition ports), and every register still on a branch net after
the tree gets a leaf buffer of its own (``buffer_branch_registers`` in
``flow/lib/clock_gates.tcl``).
