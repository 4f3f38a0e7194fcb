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

Detailed routing (27 minutes 42 seconds at 8 threads, with CI running beside it
for part of the time) read 9,985 violations after its first pass, then 2,050,
1,467, 116, 10, 3, 3 and 0. The whole flow took 41 minutes from synthesis to the
GDS merge.

Sign-off (``signoff run signoff/xseq_top.toml``, 36 minutes at 8 jobs) on this
run:

.. code-block:: text

   SIGNOFF FAIL xseq_top (not signed off): 21 passed; failed: gatesim, crossings, routing, drc, lvs, slack, clocks, electrical, record

with setup -141 ps at SS, hold -19.8 ps at FF, 104.86 mW at the peak workload,
2,216 um2 of the top's own cells and 344,760 um of wire. What failed, with its
cause where it is known:

- slack: setup -141 ps at SS on the reset copy into partition 0, whose route runs
  about 290 um from the spine; hold -8 ps at TT and -20 ps at FF on bank responses
  and descriptor words into the partitions (1,040 endpoints at FF). The flow's last
  hold repair is the tree stage's, on estimated wires.
- electrical: about 95 drivers of descriptor and slot nets to partitions 0 and 7
  (inverters x3 and x4 on about 290 um) at up to 409 ps of slew against 320, and
  the 14 copies of the TAP's snapshot clock gate at 692 ps on SE.
- clocks: ``tck`` has no tree (119 ps of slew at TT on the TAP's registers against
  60), and one descriptor link register stands 63 ps from the port registers' mean
  at SS against 44.4.
- routing, LVS and DRC: the lane and ingress port pins on M4 at the east edge
  overlap the SRAMs' M4 supply pins, which run to 0.02 um inside the core (86
  shorts, 31 'M4 may not bend'); 254 M6 shapes wider than 640 nm and 33 V7
  enclosures over SRAM 0, in the SRAM grid's via stacks.
- crossings: no entry was listed; the entries since written pass (``--only
  crossings``, 7 of 7).
- gatesim: every top test fails in both netlists on the bench's reference model,
  whose TAP captured 0000 where the netlist's captured 0001; cause not found.
- record: the top had no row yet.

With the crossing entries written and the other failures listed in
``signoff/pending``, a second run (``--record``, 40 minutes) printed:

.. code-block:: text

   SIGNOFF OPEN xseq_top (not signed off): 22 passed; open: gatesim, routing, drc, lvs, slack, clocks, electrical

The project's own checks on the final database: scan shift through all 69
chains passes; the floorplan and scan check passes but for 51 logic cells that the
legalizing after the tree and repair moved out of the spine into the bays (the
placement regions are released after detailed placement); the drop report reads
0.561% on VDD and 0.567% on VSS at the top (share 2.0%), and 1.106% and 1.108% for
both levels added at 1.25 times the peak (limit 3%). Flat timing (partitions as
netlists with their SPEF) reads setup -269.8 ps at SS in partition 0 (worst on
its descriptor queue's registers) and -26.8 ps at FF (its prefetch rows), hold +9.8 ps at SS and -26.2 ps at FF;
the bank port (review finding B2) meets setup at both corners (+23.9 ps and +73.5
ps at SS) and hold at SS (+10.5 ps), and misses hold at FF on bank responses into
the partitions by 23.5 ps. The script also counts 88 clock-tree dummy loads of the top
and the partitions as drivers without parasitics, and fails on them; the
partition's seven have no net on their output, which was checked on its final
database.
