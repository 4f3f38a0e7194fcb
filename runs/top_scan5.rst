Top scan with five chains and partition scan ports beside their partitions
==========================================================================

The top's 2,435 scan flops did not fit four chains of 600 (run top_scan), so the top
now has a fifth chain of its own on ``scan_in[68]`` and ``scan_out[68]``. Only the port
widths changed in the RTL, and the top bench passes as before (16 of 16 bench items,
``bench_lane_gbps`` 1153.2). The flow stitches five chains of 487::

    [INFO FLW-0916] Scan chain 64: 487 flops, ends on u_slot_timer.g_tile\[2\].tile_count\[0\]$_SDFF_PN0_.
    [INFO FLW-0916] Scan chain 68: 487 flops, ends on u_desc_distributor.g_link\[5\].link_data\[92\]$_SDFF_PN0_.

===== ====== ============== ===========
chain flops  band y (um)    wire (um)
===== ====== ============== ===========
64    487    323 to 387     1,443
65    487    371 to 431     1,790
66    487    430 to 479     1,190
67    487    479 to 577     1,259
68    487    576 to 639     1,358
===== ====== ============== ===========

Wire is the sum of the distances between successive flops, 7.0 mm in all against
6.1 mm for the four chains of top_scan.

Scan port timing
----------------

Eight of the nine endpoints that failed in top_scan were functional-mode paths from a
partition's ``scan_in`` port to its partition pin. All 136 scan ports sat together at
y = 399 to 418 um, so tile 7's port buffer drove about 490 um of wire::

    Startpoint: scan_in[63] (input port clocked by clk)
    Endpoint: u_tile7 (rising edge-triggered flip-flop clocked by clk)
         1   16.21   71.02   47.68  313.68 ^ scan_in[63] (in)
         1   74.31  200.03  107.20  420.88 ^ input2213/Y (BUFx3_ASAP7_75t_L)
                   1246.95  408.13  829.00 ^ u_tile7/scan_in[7] (xseq_tile)
                           -100.38  760.62   library setup time
                                    -68.39   slack (VIOLATED)

The input delay is 266 ps and the partition's slow view asks for 100 ps of setup at
its scan input, which leaves about 495 ps from the port to the pin, too little for the
partitions farthest from the spine. The partition chains need no logic of the top, so ``pins.tcl`` now
places ``scan_in[8t+k]`` and ``scan_out[8t+k]`` on the east edge level with tile t's
pin, on the first M4 track that no lane pin or earlier scan port holds, the same rule
as the spine ports. The farthest port is 3.07 um from its pin (``scan_out[7]``).
``place.tcl`` puts their port buffers in the bay or spine beside them, as for the
lanes. The top's own ten chain ports stay with the spine ports, now at y = 362 to
365 um. The same path is now::

    Pins: 128 partition scan ports level with their partition pins
         1    2.85   20.79    6.81  272.81 ^ scan_in[63] (in)
         1    3.32   24.89   30.10  302.92 ^ input2214/Y (BUFx2_ASAP7_75t_L)
                     25.03    1.09  304.00 ^ u_tile7/scan_in[7] (xseq_tile)
                                    456.61   slack (MET)

Every partition ``scan_in`` port has 456 ps or more of slack and every partition
``scan_out`` 690 ps or more. The top's own ports have 315 ps (``scan_in[68]``) and 267 ps
(``scan_out[68]``).

Tile reset copy
---------------

The ninth failure in top_scan was tile 0's reset copy at -2.5 ps. It meets in this run
with 54.4 ps and is now the worst setup endpoint::

    Startpoint: u_reset_sync.g_tile[0].tile_copy$_DFF_P_
     7   21.29  111.16  112.87  112.87 v u_reset_sync.g_tile[0].tile_copy$_DFF_P_/QN (SDFHx3_ASAP7_75t_L)
    20   14.06   84.37   94.01  206.89 ^ _11791_/Y (INVx4_ASAP7_75t_R)
    56   38.02   52.67   61.30  268.19 ^ load_slew4222/Y (BUFx16f_ASAP7_75t_R)
     2   52.59   37.93   70.14  338.33 ^ wire4221/Y (BUFx16f_ASAP7_75t_R)
               544.50  180.26  518.59 ^ u_tile0/rst_n (xseq_tile)
                      -288.03  572.97   library setup time
                                54.38   slack (MET)

The copy flop and its inverter stand in the spine at y = 401 and 347 um, and tile 0
lies below y = 120 um. We changed nothing on this path. The gain comes from repair's
buffering alone: the inverter drives 20 loads instead of 36, and no buffer sits ahead
of it. The last wire to the pin still takes 180 ps, so the margin depends on how
repair splits the load, and the path should be watched at clock tree and routing.

Results
-------

SS with 5% OCV, ideal clocks and placement parasitics, from ``3_detailed_place.rpt``
and a session on the same database. Both runs place on the same partition views.

================================ ======== ========= ========= ============================
run                              WNS (ps) TNS (ps)  hold (ps) failing endpoints
================================ ======== ========= ========= ============================
top_scan                         -68.4    -324.5    -11.3     9 (8 scan_in, 1 tile reset)
top_scan5                        0        0         -11.1     0, worst slack +54.4
================================ ======== ========= ========= ============================

Hold is at the SRAM inputs in both runs and is left for the clock tree stage. In
shift mode the worst setup slack is +669.4 ps and the worst hold on an SI pin is
+15.4 ps. The spine holds 1,694 um2 of standard cells (888 um2 of them scan flops) and
is at 52.1% with the SRAMs, counting each cell whose origin lies in the spine. The
same count gives 1,710 um2 and 52.3% on top_scan, because the scan port buffers of
the six partitions above and below the spine now stand in the bays. Synthesis through
placement took 4.5 minutes at 4 threads.

Scan shift
----------

``scripts/scan_shift/run.sh top`` on this placement and a copy of the partition's placed
database::

    scan_trace: xseq_top: 31051 scan flops, 31051 on chains, 268 flops without scan
    chain 64  length  487  inversions  487  inverting      pass
    chain 68  length  487  inversions  487  inverting      pass
    69 of 69 chains pass
    SCAN SHIFT PASS top

The partition chains hold 447 or 448 flops. The simulation took 5.5 minutes. The faulted
runs (``run.sh --bad top``) each fail as they must, in 25 minutes in all::

    fault cut fails the check, as it must
    fault swap fails the check, as it must
    fault enable fails the check, as it must
    fault gate fails the check, as it must
    SCAN SHIFT FAILS ON EVERY FAULT top

Not run: clock tree and routing with the new ports, the early sign-off and the drop
map on this database, the top's mutants and coverage after the port change, and the
partition's own flow, which this change does not touch. Tile 4's scan ports lie beside
``u_sram2`` (y = 499.8 to 541.8 um), which blocks M4, so their wires have to reach M6
within the 0.24 um between the SRAM and the die edge, as tile 4's M4 lane pins already
do. Only routing will show whether that works. The placed picture in
``doc/images/xseq_top_placed.png`` still shows the first scan run.
