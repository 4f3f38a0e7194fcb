Partition run r5: SLVT clock gates, and a threshold swap after routing
=====================================================================

Two changes after run tile-route-r4, which missed setup by 6.2 ps on two paths.

SLVT clock gates. The split gates are ICGx5_ASAP7_75t_SL. Its enable setup time at
SS is 39 ps against the LVT gate's 46. The trial in its own flow variant (from the
tree stage on, at 8 threads) read, at sign-off:

.. code-block:: text

   FAIL  slack   setup/func/SS: -0.000811 ns (at least 0), slot_active to
                 g_walker[0].u_walker.request$_SDFF_PN0_/D; 1 of 7327 endpoints miss

Hold rose from +0.7 to +4.0 ps, and the gate enable paths passed.

Threshold swap. A trial ECO on the routed database (``repair_timing`` with sizing and
pin swaps on the flow's extraction, then incremental global and detailed routing)
gained only 2.5 ps, and its detailed routing, run in the same session after
``global_route -end_incremental``, stood at 634,481 violations at 60% of its first
pass. It was stopped and dropped. A second attempt extracted the wires in the fill
stage's own session: the stage then wrote the database with its wires rewritten by
the extraction, and sign-off counted 397 to 6,484 violations a rule and 9 wires
missing from the GDS. The stage now chooses in a session of its own
(``vt_swap_select.tcl``) and swaps in the fill stage (``vt_swap.tcl``). The SLVT twin
of a register has its footprint and pins, so no wire moves:

.. code-block:: text

   vt swap: g_walker\[0\].u_walker.request$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) ends a path with 4.84 ps at SS
   vt swap: 1 registers swapped to SLVT

The SDFHx1's setup time for a falling D at SS is 16 ps in SLVT against 19 in LVT.

Sign-off (``signoff run signoff/xseq_tile.toml``, 8 minutes at 6 jobs) passed every
check but the record, which needed its first ``--record`` run:

=========================== ================ ================ ================
figure                      tile-route-r4    SLVT gates       tile-route-r5
=========================== ================ ================ ================
setup WNS at SS (sign-off)  -6.2 ps          -0.8 ps          +3.7 ps
failing setup endpoints     2                1                0
hold WNS (sign-off, FF)     +0.7 ps          +4.0 ps          +4.0 ps
cells (logic)               22,843           22,843           22,843
cell area                   4,115 um2        4,121 um2        4,121 um2
wire length                 151.0 mm         151.8 mm         151.8 mm
power at the workload       10.71 mW         10.85 mW         10.85 mW
drop, worst rail            0.319%           0.324%           0.324%
clock insertion at SS                                         170 ps
clock skew at SS                                              26.7 ps
=========================== ================ ================ ================
