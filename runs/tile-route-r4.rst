Partition run r4: repair aims 10 ps past zero
=============================================

The partition from synthesis to GDS with every repair of the flow aiming 10 ps past
zero (``SETUP_SLACK_MARGIN`` = 10), all else as in run tile-route-r3. From an empty
build folder, ``make abstract-tile`` took 36 minutes at 8 threads on this machine
(detailed routing 17 minutes, 0 violations).

After the tree's repair the flow read WNS -1.56 ps on 3 endpoints, after global
routing -6.96 ps on 11, and in its final report -1.05 ps and TNS -1.86 ps.

Sign-off (``signoff run signoff/xseq_tile.toml``, 6 minutes 38 seconds at 8 jobs)
passed 26 checks and failed two:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.006169 ns (at least 0), desc_flush to
                 u_queue.u_second_gate.u_icg_7/ENA; 2 of 7327 endpoints miss,
                 by 0.01201 ns in all (the same in mode shift)
   ERROR record  runs/signoff.csv has no row for xseq_tile

The two paths:

- ``desc_flush`` to the enable of a clock gate of the descriptor queue: four gates
  and three buffers, 193 ps from the pin, against a gate clocked 65 ps ahead of the
  reference register and an ICGx5 (LVT) setup time of 48 ps.
- ``slot_active`` to ``g_walker[0].u_walker.request``: eleven gates, 284 ps, into a
  register clocked 40 ps ahead of the reference register.

The flow's own extraction read these paths 5 ps better than sign-off did. A trial
ECO on the routed database (resizing and pin swaps only, on the flow's extraction)
gained 2.5 ps and was not kept: it cannot close the second path.

=========================== ================
figure                      tile-route-r4
=========================== ================
setup WNS at SS (sign-off)  -6.2 ps
failing setup endpoints     2
hold WNS (sign-off, FF)     +0.7 ps
cells (logic)               22,843
cell area                   4,115 um2
utilization                 62.2%
wire length                 151.0 mm
power at the workload       10.71 mW
drop, VDD and VSS           0.319% and 0.318%
=========================== ================
