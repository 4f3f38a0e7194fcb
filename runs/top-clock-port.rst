Top on the routed partition: balancing buffers at the clock port
================================================================

The first top built on the routed partition's views (run tile-route-r4), from
synthesis with ``make final-top`` at 8 threads. The partitions' own clock tree (25
buffers, repeaters every 80 um along the column) reached their pins at about
364 ps at SS, and their registers 169 ps later (the view's clock tree path). The
top's register tree reached its registers at 294 ps, so 11 BUFx24 stages went in
at the clock port:

.. code-block:: text

   [INFO FLW-0952] Top registers at 293.7 ps, partition registers at 546.8 ps before balancing.
   [INFO FLW-0953] Top registers at 533.7 ps, partition registers at 532.8 ps after 11 balancing stages.

The tree stage's repair then met setup (+0.9 ps) but stopped on hold:

.. code-block:: text

   [INFO RSZ-0046] Found 2903 endpoints with hold violations.
       final |       0 |     248 |            0 |    +0.1% | -29.830 | -40309.973 | u_tile7/bank_rsp_data[129]
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Diagnosis, from the hold path into ``u_tile7/bank_rsp_data[129]`` at FF with the
mode's constraints after the tree: the partition's clock pin came at 335 ps at FF
against 394 ps at SS, and the balancing chain gave 154 ps at FF against 280 ps at
SS. The partitions' branch is mostly wire, whose delay hardly changes between
corners, and the balancing chain is all buffers, whose delay nearly halves. The
partitions' port flops therefore came about 120 ps after the top's reference
register at FF, and every path into a partition (bank responses, descriptor
words, slot and reset) needed about 60 ps of hold delay. The descriptor words
into tiles 3 and 4 read -67 ps.

Global routing then left 17 gcell edges over, at SRAM 1's west edge, and the
flow's incremental global routing after its slew repair ran for more than 20
minutes without ending. The run was stopped there.

Fixes, in run top-clock-folded: folded balancing stages that drive wires as long
as a stage of the partitions' branch, and slew repair before global routing.
