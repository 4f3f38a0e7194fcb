Top: first detailed routing to the end
======================================

``make final-top`` on the partition's views of run tile-route-r5, at 8 threads, with
the folded balancing stages (run top-clock-folded) and the SRAMs on the M4 track
grid. It took 51 minutes from synthesis to the GDS merge.

One run of this flow balanced the top's registers 5 ps ahead of the partitions' at
SS:

.. code-block:: text

   [INFO FLW-0953] Top registers at 557.1 ps, partition registers at 562.0 ps after 5 balancing stages, 5 of them folded.

and its tree stage's hold repair stopped at -3.9 ps on bank responses into the
partitions (TNS -147 ps, 325 buffers). In the trial of run top-clock-folded, with the
top's registers 13 ps after the partitions', it had met hold. The top's registers
are now balanced to 10 ps after the partitions' (``TOP_CLOCK_LEAD``). The tree stage
of the routed run below then read:

.. code-block:: text

   [INFO FLW-0953] Top registers at 569.6 ps, partition registers at 561.9 ps after 6 balancing stages, 5 of them folded.

with setup at +2.1 ps and hold at +5.0 ps after repair.

Global routing ended with no overflow. Detailed routing (25 minutes) went from
10,171 violations after its first pass to 2 after its eighth, and kept those two
to the end:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:lane_data[450]
       bbox = (91.0210, 366.8380) - (91.0750, 366.8480) on Layer M6

Both are lane ports on the east edge beside the via landings on M6 of the SRAM
grid's fifteenth strap pair, whose straps end 0.1 um from the ports. The SRAM grid
now has fourteen pairs.

The flow's final report read WNS -75 ps at SS, on the reset of partition 0: a
repair buffer's net to ``u_tile0/rst_n`` had a 1,021 ps slew and 339 ps of wire
once routed, which the repair on placement parasitics ahead of global routing had
not seen. The repair after global routing, skipped in this run, is back on, now
that global routing leaves no overflow for its incremental routing to labour on.

The GDS merge stopped: ``LEF Cell 'xseq_tile' has no matching GDS/OAS cell``. The
top now names the partition's GDS (``ADDITIONAL_GDS``).
