Ezhou-XSEQ integration
======================

Ezhou-XSEQ is delivered as one hard block, ``xseq_top``, that serves eight
tiles. The chip places 184 copies, each with its west edge against the
memories of its eight tiles and its east edge towards the exchange. Inside,
eight copies of the partition ``xseq_tile`` stand in one column, tile 0 at the
south, and a spine to their east holds the top's logic and its four program
SRAMs. The block has one supply, one core clock and a test clock, and all of
its pins are on its west and east edges.

The behaviour at every port is specified in *Ezhou-XSEQ interface*. The
sizes, budgets and floorplan behind these notes are derived in
*Ezhou-XSEQ plan*.

Outline and layers
------------------

The block is 91.584 um wide and 962.496 um tall. Signals use M1 to M7, and M8
and M9 carry the block's own power grid. The chip routes nothing over the block.

Pins
----

============= ============================================= ===================================================
edge          ports                                         order
============= ============================================= ===================================================
west          ``bank_req_valid``, ``bank_req_addr``,        by tile, tile 0 at the south, each tile's 316 pins
              ``bank_rsp_data``                             beside its partition. Data pins by bit index, bits
                                                            0 to 31 below the partition's middle and 32 to 63
                                                            above it. Request address and valid pins at the
                                                            middle
east          ``lane_valid``, ``lane_data``, ``lane_tag``,  by tile, beside each partition, data pins by bit
              ``lane_parity``, ``scan_in`` and ``scan_out`` index. Scan ports 8t to 8t+7 level with tile
              0 to 63                                       t's scan pins
east, middle  ``ingress_valid``, ``ingress_data``,          beside the spine
              ``sync_start``, ``sync_done``,
              ``status_error``, ``clk``, ``rst_n``, test
              ports and ``scan_in`` and ``scan_out`` 64 to
              68
============= ============================================= ===================================================

The index of a tile, bank, lane and scan chain within each bus is given in
*Ezhou-XSEQ interface*, section Top, Ports. The LEF gives each pin's
position and layer.

Port timing
-----------

The port delays below are those of the functional constraints. They count
from the mean clock arrival at the block's registers. The chip's clock tree
must therefore clock the tile memories' and the exchange's registers at the
same time as the block's own. The block's insertion delay from ``clk`` to its registers is
in its Liberty views. Every minimum delay is 0 ps.

============================================== ====== ========== =====================================
ports                                          dir    clock      delay outside the block
============================================== ====== ========== =====================================
``bank_req_valid``, ``bank_req_addr``          out    ``clk``    578 ps
``bank_rsp_data``                              in     ``clk``    578 ps
``lane_valid``, ``lane_data``, ``lane_tag``,   out    ``clk``    400 ps
``lane_parity``
``ingress_valid``, ``ingress_data``            in     ``clk``    445 ps
``sync_start``                                 in     ``clk``    444 ps
``sync_done``, ``status_error``                out    ``clk``    444 ps
``tms``, ``tdi``                               in     ``tck``    20 ns
``tdo``                                        out    ``tck``    10 ns
============================================== ====== ========== =====================================

The views are timed with ``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on
every output. A chip driver or load outside that is not covered by them.

The tile memory must answer a request in the cycle after it. A request on
``bank_req_valid`` and ``bank_req_addr`` in cycle q needs its data on
``bank_rsp_data`` in cycle q+1, and the block captures the data at the end of
that cycle. There is no stall and no acknowledge. In a cycle that answers no
request the data is ignored. The lanes have no backpressure, and the exchange
must take every lane in every cycle.

Clocks
------

======= =========== =========== ========== ===================================
clock   pin         functional  shift      source
======= =========== =========== ========== ===================================
core    ``clk``     888 ps      10 ns      chip core clock
test    ``tck``     40 ns       40 ns      chip test clock, asynchronous to
                                           the core clock
======= =========== =========== ========== ===================================

Both clocks enter on the east edge beside the spine, ``clk`` at its middle.
Inside, the top's tree delivers ``clk`` to the eight partitions at their own
insertion delay, and the chip sees one clock pin with one insertion delay.

Resets
------

``rst_n`` is asynchronous and active low. It passes a two-flop synchronizer
and two pipeline flops, after which every flop behind it resets
synchronously. ``clk`` must therefore run while ``rst_n`` is low, and
``rst_n`` must stay low for at least five ``clk`` cycles, so that the reset
passes those four flops and then acts on every flop. The core logic and all
eight tiles leave reset together. The program SRAMs keep their contents, but
every program is marked unloaded, and the chip must send COMMIT before the next
exchange. In ``test_mode`` the synchronizer is bypassed and the tester
controls the reset directly through ``rst_n``.

``trst_n`` is asynchronous and active low and resets the test access port
alone. It has no synchronizer, so it must be released while ``tck`` is stopped.
No flop of the port then loads near the release. The port's copy of
BIST_STATUS loads on any rising ``tck`` edge at which the core's status has
moved, whatever the TAP's state, so a release near a running ``tck`` edge can
leave it wrong for a few ``tck`` cycles.

Scan
----

====== =========== ============= ===================================================
mode   ``scan_en`` ``test_mode`` use
====== =========== ============= ===================================================
func   0           0             normal operation
shift  1           1             scan load and unload, ``clk`` at 10 ns
====== =========== ============= ===================================================

The block is full scan and has 69 chains, eight for each partition and five
for the top's own logic, each of at most 600 flops. A full load therefore
takes at most 600 shift cycles, or 6 us. Every clock gate opens while ``scan_en`` is
high. Only the two modes above are timed.

Power
-----

The block has one supply, VDD and VSS. The package's bump array covers the
whole block at a 50 um pitch, with VDD and VSS alternating in a checkerboard,
and the bumps land on the block's M9 straps. The block owns M8 and M9. The
partitions' supply pins are M7 straps inside the block, which the top's M8
straps reach. The chip connects only at the bumps.

The M9 straps lie under the bump columns, and the IR analysis takes its
sources under each bump's pad. The block must therefore be placed so that the
package's array falls on the bump positions of its own analysis, with the
same rail at each position.

The static drop within the block, from the bumps to the cells, is at most
2.4% of the supply at the peak workload, which is 3% at 1.25 times the peak
power. The package and everything above the bumps are outside that budget.
The peak-workload power of the block, and the worst drop per rail with its
location, come from the sign-off IR runs and are in the run records.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

=========== ======================================================================
view        contents
=========== ======================================================================
GDS         the full layout of ``xseq_top``, partitions included
LEF         the abstract: outline, pins with their layers, and obstructions
Liberty     a timing model for each corner, SS (0.63 V, 100 C), TT (0.70 V,
            25 C) and FF (0.77 V, 0 C), each written in a session of its own
Netlist     Verilog of ``xseq_top`` with the eight ``xseq_tile`` instances, after
            scan insertion
SPEF        parasitics of the top and of the partition
SDC         one file for each mode, ``func`` and ``shift``
=========== ======================================================================

Because the SRAM model has a typical view only, every timing figure that rests
on it, the Liberty arcs through the SRAMs included, is an estimate.

Programs and configuration
--------------------------

The chip loads the send programs in-band, as configuration packets on the
ingress. A packet is a header word and its payload on consecutive cycles with
``ingress_valid`` high, and packets are separated by at least one idle
cycle. PROGRAM_WRITE writes a tile's program words, COMMIT marks the tile
loaded with its descriptor count, and CLEAR_STATUS clears the top's counts. A
descriptor is 128 bits, held in two program words, and each tile has room for
64 descriptors. The header and descriptor fields are given in
*Ezhou-XSEQ interface*, sections Configuration packets and Descriptor.

A superstep then runs as follows:

#. The chip writes each tile's program and sends COMMIT. The top hands the
   first descriptors to the tiles at once, ahead of the exchange.
#. The chip raises ``sync_start`` for one cycle. Lane slot 0 comes a fixed
   number of cycles later, as stated in *Ezhou-XSEQ interface*, section
   Exchange and slot timer.
#. ``sync_done`` pulses when every tile has sent its last word. The next
   exchange can start from the same programs without reloading them.

The ingress cannot be stalled, and configuration that cannot be applied is
dropped and counted. A program word is dropped while either tile of its SRAM
(tiles 2k and 2k+1 share SRAM k) is in an exchange, and a COMMIT while its own
tile is. Both are dropped during BIST. The compiler must list the descriptors of each lane in slot
order, with no two claiming one slot and none passing slot 65535. Otherwise
the tile rejects them and counts them. To keep both lanes full at peak, the
descriptors of a tile must average at least eight words, because a tile
receives at most one descriptor every four cycles.

Memory BIST is started and read through the test access port (BIST_CTRL and
BIST_STATUS). A start is accepted only while no exchange runs and the ingress
is between packets. BIST overwrites the programs, and the chip must load them
again afterwards.
