Top run r4: the SRAMs in the spine's placement group
====================================================

Run top-route-r3 with the four SRAMs in the spine's group ahead of global placement
(``place.tcl``), at 8 threads.

The placer read 2,820 um2 of fixed area in the spine (0 before). On the same map of
4 by 10 um bins as in run top-route-r3, the densest bin beside the SRAMs fell from
131% to 84%, and the gaps between the SRAMs took cells. Legalized half-perimeter
wire fell from 344,687 to 320,670 um, and global routing's demand from 674,037 to
598,910, with no overflow. The tree stage read:

.. code-block:: text

   [INFO FLW-0953] Top registers at 582.6 ps, partition registers at 562.0 ps after 6 balancing stages, 5 of them folded.

with setup at +0.3 ps and hold at +5.1 ps after 216 hold buffers (estimated wires).
The first pass of detailed routing stood at 7,397 violations at 40%, against 27,000
at the same point in run top-route-r3.
