Partition clock tree with split clock gates
===========================================

The first tree (run tile-cts-trial) clocked the 34 clock gates about 130 ps ahead
of their registers, and every gate's enable lost that in its gating check. The
gates clocked 72 to 118 registers each, spread over the partition's height, so
the tree builder put a two-level BUFx24 tree under each ICGx1. With the 34 gates
as sinks of their own and an insertion delay to make up, the root tree also ran
deeper than the registers needed.

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_prefetch.g_row[13].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
                         80.0  968.0   clock network delay (propagated)
                        -68.7  872.3   library setup time
                               -52.8   slack (VIOLATED)

We made three changes, all in the tree stage (``flow/xseq_tile/pre_clock.tcl``,
``flow/lib/clock_gates.tcl``):

- Clock wires are estimated on M5 (19 ohm/um) in place of the platform's
  51 ohm/um, since the tree is routed on M4 to M6.
- Each gate is copied until every copy clocks at most 16 registers that lie
  together. The registers are halved along the wider side of their box, and
  each copy is placed at its group's centre. The copies are ICGx5 and share
  the gate's clock, enable and test enable.
- The tree is built for ``clk`` alone (``-clk_nets clk``), so it ends at the
  gates and the free registers, and each gate drives its 16 registers
  directly.

A gate driving 24 registers on an ICGx3 gave 114 ps of clock slew at SS, too
close to sign-off's 60 ps at typical, so the copies clock 16 on an ICGx5. The
figures are at SS with 5% OCV and placement parasitics, from
``make clock-report-tile`` and the tree stage's repair. Insertion is the mean
arrival at the registers' clock pins.

=========================== ============ ============ ============ ============
figure                      trial        M5 wires     split, x3,   split, x5,
                                                      24 + trees   16, direct
=========================== ============ ============ ============ ============
clock gates                 34           34           112          174
register insertion (ps)     233          229          202          167
register spread (ps)        84           34           27           25
gates ahead of mean (ps)    127          127          80           42
worst gated clock slew (ps)                           26           69
WNS after repair (ps)       -71.1        -58.9        -43.9        -31.1
failing endpoints           2,108        1,900        242          32
hold buffers                3,399        2,578        2,259        1,880
=========================== ============ ============ ============ ============

The remaining misses are the walkers' ``distance`` and ``late_skips`` registers,
reached from the ``slot_active`` port through 11 levels of logic that take
282 ps against the port's 300 ps budget less 29 ps of setup time.
