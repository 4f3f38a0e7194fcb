Partition run r3: reset at 350 ps, branch registers rebuffered
==============================================================

The third routed partition, with the fixes from run tile-route-r2. The flow's
final report gave WNS -7.5 ps and TNS -58 ps at SS. The clock tree reached the
registers at about 166 ps at SS, with 27 ps between the first and last register
of a group, and the clock gates about 42 ps ahead of their registers. The
gated clock pins' slew stayed within 70 ps at SS.

Sign-off (``signoff run signoff/xseq_tile.toml``, 8 minutes) passed 26 checks,
among them DRC, LVS, equivalence, the gate-level bench, coverage, mutants, IR,
clocks and electrical, and failed two:

.. code-block:: text

   FAIL  slack   setup/func/SS: -11.7 ps on 112 endpoints, from rst_n to the
                 enables of the prefetch clock gates
   ERROR record  runs/signoff.csv has no row for xseq_tile

The clock gates are clocked about 59 ps ahead of the registers that launch
their enables, and an ICGx5's setup time at SS is 52.6 ps, so the reset's paths
to the gate enables have about 110 ps less than the paths to registers. The
flow's repair stopped at -7.5 ps, since it aimed at zero and the extracted
wires then cost another 4 ps.

Fix, in run tile-route-r4: every repair of the flow aims 10 ps past zero
(``SETUP_SLACK_MARGIN`` = 10).

=========================== ================ ============
figure                      tile-route-r2    tile-route-r3
=========================== ================ ============
setup WNS at SS (sign-off)  -14.3 ps         -11.7 ps
failing setup endpoints     227              112
hold WNS (sign-off)                          +3.2 ps
cells (final)                                22,843
cell area                                    4,141 um2
wire length                                  152.5 mm
power at the workload                        10.88 mW
=========================== ================ ============
