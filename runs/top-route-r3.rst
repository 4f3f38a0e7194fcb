Top run r3: test enable trees, and the strip beside SRAM 1
=========================================================

The top with the buffer trees of ``scan_en`` and ``test_mode`` (``enable_tree.tcl``:
2,457 sinks of the scan enable on 131 leaf and 26 trunk buffers; nine of the test
mode on nine of each), on the views of run tile-route-r5 rebuilt in this session,
at 8 threads. Legalization was as before (average displacement 1.6 um), global
routing ended with no overflow, and the tree stage read setup +2.4 ps and hold
+5.0 ps after 207 hold buffers.

Detailed routing read 30,856 violations after its first pass, then 23,370, 23,624,
21,213 and 20,705 after four optimization passes (about 10 to 20 minutes each), as
slowly as run top-route-r2. A routing of the same global route stopped after its
first optimization pass wrote its violations: 23,370, of which 15,516 lie in the
strip between the partition column and the SRAMs (x 64 to 74.6 um) at y 400 to
480 um, beside SRAM 1, and most of the rest in the same strip at the spine's two
ends; 19 in 20 are on M2 to M5 and 2,487 name a supply net as one side.

Cause: the global placer counts only its own group's fixed cells inside a region.
The four SRAMs stood in the spine's region but not in its group, so it took their
2,809 um2 for free space (its log: fixed instances area 0 in region spine) and put
cells on them. The legalizer moved those into the nearest rows, the strip beside
each SRAM, where bins of 4 by 10 um stood at up to 131% of their area after the
placer and the router found no room.

Fix: the SRAMs join the spine's group ahead of global placement (``place.tcl``), in
run top-route-r4. This run was stopped after its fourth optimization pass.
