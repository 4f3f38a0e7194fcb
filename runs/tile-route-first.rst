First routed partition and its first sign-off run
=================================================

The partition went from the split-gate tree (run tile-cts-split) through global
and detailed routing to GDS with the stock stages at 8 threads. Global routing
had no overflow (M2 48%, M3 53%, M4 17%, M5 16%, M6 under 1%), and the
detailed router reached 0 violations in its seventh pass, after 20 minutes and
10.8 GB. The flow's final report gave WNS -27.5 ps and TNS -267 ps at SS.

The sign-off run on this database (``signoff run signoff/xseq_tile.toml``,
9 minutes at 6 jobs) passed 24 checks, among them DRC, LVS, routing, clocks,
equivalence, the gate-level bench, IR and coverage, and failed four:

.. code-block:: text

   FAIL  structure    fail unread_input: 11 unread inputs not listed under [[allow]]
                      what = "unread_input": desc_data[118], ... and 6 more
   FAIL  electrical   fail slew/func/SS: 165 pins over; worst
                      g_walker[0].u_walker.u_position_gate.u_icg_5/SE 0.2959 ns (at most 0.15)
                      fail fanout/func/SS: 13 pins over; worst clkbuf_leaf_13_clk_regs/Y 26 (at most 24)
   FAIL  slack        fail setup/func/SS: -0.03569 ns (at least 0), slot_active to
                      g_walker[3].u_walker.distance[16]$_SDFF_PN0_/D; 177 of 7327 endpoints miss
   ERROR record       runs/signoff.csv has no row for xseq_tile

Causes and fixes, all in the next run (tile-route-r2):

- The unread inputs are the reserved descriptor bits 127:118 and ``test_mode``,
  which only the top's reset synchronizer reads. They are listed under
  ``[[allow]]`` with that reason.
- The scan enable and clock enable nets of the split clock gates were not
  buffered again after the split, so a BUFx2 drove 25 loads. The tree stage now
  runs ``repair_design`` right after the split. Other slew misses were 5 to 10%
  over on extracted wires that the estimates had kept under 150 ps, so repair
  now works with a slew margin of 30% and a capacitance margin of 20%.
- The tree builder's leaf buffers drove up to 26 registers against the SDC's
  fanout limit of 24. The clusters are now at most 20 sinks.
- The setup misses all start at ``slot_active``, whose 11 levels of walker logic
  take 275 ps against a share of 300 ps less 27 ps of uncertainty, 23 ps of setup
  time and 23 ps of clock OCV. The placed top reached every partition's
  ``slot_active`` with 98 ps to spare, so the slot inputs now keep 350 ps inside
  the partition (doc/plan.rst, Partition ports).

=========================== =================
figure                      tile-route-first
=========================== =================
setup WNS at SS (sign-off)  -35.7 ps
failing setup endpoints     177
hold WNS (sign-off)         +4.3 ps
detailed route violations   0
cell area                   4,126 um2
wire length                 153,930 um
power at the workload       11.04 mW
=========================== =================
