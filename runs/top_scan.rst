Top scan insertion
==================

The top's own logic now has five chains, ``scan_in[64..68]`` to ``scan_out[64..68]``,
beside the partitions' 64, which pass through the top untouched. The first run had four,
on ports 64 to 67, and the fifth came with run top_scan5. ``flow/xseq_top/scan.tcl``
runs twice. Before the floorplan it swaps every flop on ``clk`` for an SDFH scan flop with
SE on ``scan_en``, so that the spine is sized for the larger cells. After global placement
it stitches the chains by location with the partition's procs. All 14 clock gates already
had SE on ``scan_en``, so none was rewired.

============================= ======= =====================================================
flops left out                count   reason
============================= ======= =====================================================
``u_tap`` on ``tck``          266     test clock domain with asynchronous ``trst_n``, tested
                                      through the TAP itself
``u_reset_sync.sync_first``,  2       asynchronous reset, and ASAP7 has no scan flop with one.
``u_reset_sync.sync_second``          In ``test_mode`` the core reset comes around them.
============================= ======= =====================================================

The other 2,435 flops are scanned, 241 of them in ``u_tap`` (the core side of its
crossings and the 224-bit snapshot). The three synchronizer first stages on ``clk`` sit
inside chains 64 and 65, and no chain ends on one.

Chains
------

The spine is 27 um wide and 316 um tall, so each chain takes a band of its height and runs
north along the band's east half and back south along its west half. The partition's order,
across the band and back, gave 26.8 mm of chain wire in the spine (8.5 mm in each of the two
middle chains). Along the band it is 6.1 mm for four chains and 7.0 mm for five. The
partitions' scan ports sit on the east edge level with their partition pins, at most
3.07 um away, and the top's own ten at y = 362 to 365 um. In the first run all 136 sat
together at y = 399 to 418 um. The table gives the five chains of run top_scan5.

===== ====== ============== =========== ===================================================
chain flops  band y (um)    wire (um)   last flop
===== ====== ============== =========== ===================================================
64    487    323 to 387     1,443       ``u_slot_timer.g_tile[2].tile_count[0]``
65    487    371 to 431     1,790       ``u_slot_timer.g_tile[2].tile_active``
66    487    430 to 479     1,190       ``u_desc_distributor.g_link[3].link_data[93]``
67    487    479 to 577     1,259       ``u_desc_distributor.desc_flush[5]``
68    487    576 to 639     1,358       ``u_desc_distributor.g_link[5].link_data[92]``
===== ====== ============== =========== ===================================================

The four chains of the first run held 608 and 609 flops, 9 more than the 600 of the plan
(section Scan) and of the integration notes (section Scan), because 2,435 flops do not
fit four chains of 600. The flow warns in that case and stitches them anyway::

    [WARNING FLW-0921] 2435 scan flops need chains of 609, beyond the limit of 600.

Five chains of 487 meet the limit.

Timing
------

The first placement with scan flops lost 180 ps on the distributor's reset::

    Startpoint: u_reset_sync.distributor_rst_n$_DFF_P_
    Endpoint: u_desc_distributor.g_holding[3].held[36]$_SDFF_PN0_
      57.03   57.03 v u_reset_sync.distributor_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
      31.39   88.45 v wire4782/Y (BUFx6f_ASAP7_75t_L)
      ...
      41.81  913.83 ^ _13474_/Y (AND2x2_ASAP7_75t_R)
                    -81.33   slack (VIOLATED)

Without scan, repair had sized the reset pipeline flops up to DFFHQNx3 (all twelve of
them, and two in ``u_mbist``), and the same endpoints had 99 ps of slack. SDF cells are
on the dont-use list, so repair could not size the scan flops and instead put nine buffers
in a row behind the x1 flop. The swap now gives the twelve reset flops SDFHx3 directly,
and no reset endpoint fails. The SDFH setup also costs every endpoint about 12 ps.

The table gives SS with 5% OCV, ideal clocks and placement parasitics, from
``3_detailed_place.rpt`` and the same session with all failing endpoints listed. The run
without scan is the committed flow rebuilt beside it (variant ``noscan``), and it matches
top_reset_copies exactly.

================================ ======== ========= ========= ============================
run                              WNS (ps) TNS (ps)  hold (ps) failing endpoints
================================ ======== ========= ========= ============================
without scan                     -42.6    -160.2    -15.5     7 (6 scan_in, 1 tile reset)
scan, chains across the band     -81.3    -3,816.2  -10.2     73 (65 distributor reset)
scan, chains along the band      -81.8    -3,789.9  -10.8     73 (65 distributor reset)
scan, reset flops at x3          -68.4    -324.5    -11.3     9 (8 scan_in, 1 tile reset)
top_scan5                        0        0         -11.1     0, worst slack +54.4
================================ ======== ========= ========= ============================

With the reset flops at x3, what failed was the functional-mode timing from the top's
``scan_in`` ports to the partitions' scan inputs (worst ``u_tile7/scan_in[7]``), which
failed before scan too, and one tile reset copy. In top_scan5 the partitions' scan ports
stand beside their partitions, and no setup endpoint fails (run record top_scan5). In
the x3 run the top's own chains meet both modes: ``scan_in[64..67]`` have 366 ps or
more of slack in functional mode and ``scan_out[64..67]`` 298 ps or more. Shift mode has
no setup failure, and the worst hold on an SI pin is +15.5 ps. Hold figures are the SRAM
inputs in both cases. The spine is 14 um taller and at 53.1% (1,786 um2 of cells, 888 um2 of them scan
flops, and 2,809 um2 of SRAM in 8,646 um2), against 53.3% before.

Scan shift
----------

``scripts/scan_shift/run.sh top`` on this placement and the partition's placed database::

    scan_trace: xseq_top: 31051 scan flops, 31051 on chains, 268 flops without scan
    chain 64  length  608  inversions  608  non-inverting  pass
    chain 67  length  609  inversions  609  inverting      pass
    68 of 68 chains pass
    SCAN SHIFT PASS top

The simulation took 7.5 minutes. On top_scan5 it passes all 69 chains (run record
top_scan5). Not run on the first placement: the faulted variants (``run.sh --bad top``),
clock tree and routing with the chains, the early sign-off on this database, and the
partition flow after the shared scan procs gained their optional arguments (its calls
keep the old defaults).
