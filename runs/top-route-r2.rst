Top run r2: repair ahead of global routing, and what it cannot carry
====================================================================

The top with the fixes from run top-route (fourteen SRAM strap pairs, the
partition's GDS in the merge, the top's registers 10 ps after the partitions'),
on the views of run tile-route-r5, at 8 threads.

Tree stage (estimated wires):

.. code-block:: text

   [INFO FLW-0953] Top registers at 581.3 ps, partition registers at 562.0 ps after 6 balancing stages, 5 of them folded.
       final |       0 |     106 |            0 |    +0.1% |   5.004 |   0.000 | u_desc_distributor.g_holding[0].held[16]$_SDFF_PN0_/SI

Setup +1.5 ps and hold +5.0 ps after repair, with 106 hold buffers.

With the flow's repair after global routing switched back on, its incremental
global routing, on a route with no overflow, sat in ``mazeRouteMSMD`` under
``GlobalRouter::endIncremental`` for 17 minutes and was stopped. The repair after
global routing is skipped again (``SKIP_INCREMENTAL_REPAIR``), and slew repair runs on
placement parasitics before global routing. Three variants of that repair were
tried, each to the end of global routing:

================================================ ========= ============================
repair ahead of global routing                   buffers   global routing overflow
================================================ ========= ============================
repairs, and repeaters on wires over 150 um      1,378     146 edges, GRT-0116
repairs, and repeaters on wires over 250 um      817       151 edges, GRT-0116
repairs with scan_en and test_mode case lifted   202       150 edges, GRT-0116
repairs only                                                0 edges
================================================ ========= ============================

The overflow stood at SRAM 1's pin edge (x 60 to 80 um, y 400 to 450 um), on its
read data nets. So the repair stays as it was, and the two misses it leaves are
listed: the reset net of partition 0 (290 um from its driver, 1,021 ps of slew once
routed in run top-route) and the scan enable's 2,540-pin net, which the flow never
buffers since its functional mode holds it at 0.

Detailed routing started from no overflow and read 29,735 violations after its
first pass (13 minutes at 8 threads), against 10,171 in run top-route.

The same flow, rerun from an empty build folder on the rebuilt partition views,
gave the same first pass (29,735) and then 22,795 and 22,523 violations after its
first and second optimization passes (about 9 minutes each, with a second top run
beside it), and was stopped there in favour of run top-route-r3. Routed once more
from the tree stage of top-route-r3 without the repair ahead of global routing, the
first pass read 29,382: that repair is not what makes the first pass three times
top-route's.
