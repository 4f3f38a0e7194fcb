Run records
===========

These are the runs of the partition ``xseq_tile`` with ORFS on ASAP7, at 8 threads.
Setup is at SS with 5% OCV and 27 ps uncertainty, and hold is at FF. Up to
tile-cts-trial the figures are the flow's, on placement parasitics and ideal clocks,
and the overflow is the global placer's congestion estimate. The routed runs
(``tile-route-*``) give sign-off's slack on the extracted final database, global
routing's overflow and the detailed router's violation count; tile-route-first's TNS
is the flow's. Cells are logic cells, taps and fill aside.

================= ============= ======== ======== ========= ============== ===== =========== =============
run               stage reached WNS (ps) TNS (ps) hold (ps) overflow       DRC   area (um2)  cells
================= ============= ======== ======== ========= ============== ===== =========== =============
tile-synth-rows   synthesis                                                      3,039-3,755 23,377-28,192
tile-place-guess  placement     -82.1    -42,372  +3.0      0.39, 7 tiles        3,573       24,353
tile-place-fixed  placement     -19.3    -49.7    +3.1      0.14, 5 tiles        3,640       25,336
tile-grid-v6      floorplan                                                V6: 0
tile-place-rows20 placement     -25.2    -85.9    +3.2      1.25, 22 tiles       3,884       26,163
tile-grid-ir      placement                                                      3,884       26,163
tile-cts-trial    clock tree    -71.1    -9,105   -53.5                          4,115
tile-checks-fail  checks only
tile-route-first  GDS           -35.7    -267     +4.3      0              0     4,126       
tile-route-r2     GDS           -14.3                                      0                 
tile-route-r3     GDS           -11.7             +3.2      0              0     4,141       22,843
tile-route-r4     GDS           -6.2     -12.0    +0.7      0              0     4,115       22,843
tile-route-r5     GDS           +3.7     0        +4.0      0              0     4,121       22,843
release-r1        GDS           +2.5     0        +2.2      0              0     4,146       
release-r2        GDS           +2.5     0        +2.2      0              0     4,146       
================= ============= ======== ======== ========= ============== ===== =========== =============

The first two placements are at 16 rows and the others at 20. From an empty build
folder, ``make ci-tile-place`` took 9 minutes 9 seconds at 8 threads. The run
tile-grid-ir chose the strap pitch from an early drop estimate (0.40% worst at 0.5
toggles a cycle), and tile-grid-v6 the width of the M7 straps.

The top ``xseq_top`` is placed on the partition's placed views with ORFS at 4 threads.
Its setup figures are at SS with 5% OCV, ideal clocks and placement parasitics, and
the partitions are timed by their slow view.

================= ============= ======== ======== ========= ============== ===== =========== =============
run               stage reached WNS (ps) TNS (ps) hold (ps) overflow       DRC   area (um2)  cells
================= ============= ======== ======== ========= ============== ===== =========== =============
top_synth         synthesis                                                      1,311       9,036
top_place         placement     -421.7   -18,093                                             12,760
top_reset_copies  placement     -42.6    -160.2                                  1,584       12,834
top_ir_early      placement                                                                  
top_scan          placement     -68.4    -324.5                                  1,584       12,834
top_scan5         placement     0        0        -11.1                          1,694       10,425
top-clock-port    global route  +0.9     0        -29.8     17
top-clock-folded  detail route  +2.8     0        +5.0      0              17
top-route         GDS           -75.0                       0              2
top-route-r2      detail route  +1.5     0        +5.0      0              29735
top-enables-free  global route                    455
top-route-r3      detail route  +2.4     0        +5.0      0              30856
top-route-r4      GDS           -141.3            -19.8     0              0     2,216
top-route-r5      global route  +6.5     0        +15.0     0
top-route-r6      GDS           -109.1            -25.4     0              0
top-eco-1         detail route  +6.0     0        -2.7
top-eco-2         detail route  -4.5              +8.3
top-eco-3         GDS           +1.6     0        +7.0      0              0     2,480
top-route-r7      GDS           -92.6             -45.3     0              0
top-eco-4         GDS           -21.6    -5,468   -1.2      0              0     2,858
top-eco-5         GDS           +8.2     0        +1.5      0              0     2,858
release-r1        GDS           -11.0    -88      -0.26     0              0     2,858
release-r2        GDS           -21.1             -19.9     0              1     2,774
top-eco-lead      GDS           -8.9              +2.9      0
================= ============= ======== ======== ========= ============== ===== =========== =============

top_place is the first placement on the 16-row partition. top_reset_copies is the same
flow at 20 rows after the core reset was split into a copy for each partition, for the
distributor and for the status snapshot (run record top_reset_copies). Its area and
cells are the spine's standard cells; the spine is at 53.6% with the four SRAMs.
top_scan adds the top's own scan chains (run record top_scan); its misses are the
functional-mode paths from ``scan_in`` into the partitions and one reset copy. top_scan5
gives the top a fifth chain and places each partition's scan ports beside it, and no
setup endpoint fails. From top-clock-port on, the top is built on the routed
partition's views; setup and hold are the tree stage's figures after its repair, on
estimated wires (top-route's -75.0 ps is the flow's final report), overflow is
global routing's, and DRC is the detailed router's count (unroutable pins for
top-clock-folded, and the count after the first pass for top-route-r2 and
top-route-r3). Its area and cells count the standard cells whose origin lies in
the spine. top-enables-free was stopped at global routing (its hold column is the
tree stage's count of hold buffers). top-route-r4, signed off, gives sign-off's slack on the
extracted final database (setup at SS, hold at FF), the detailed router's final
count, and sign-off's cell area of the top's own cells. top-route-r5 gives our own
report on global-routing parasitics, and top-route-r6 sign-off's slack on its final
database. The ECO runs give the ECO's own report on extracted parasitics before its
routing (top-eco-1 and top-eco-2 were stopped in detailed routing), and top-eco-3
sign-off's figures on its final database. top-route-r7 and top-eco-4 are built on the
partition views with slew budgets and derate (run record top-route-r7):
top-route-r7's figures are the ECO's extraction of its final database, and
top-eco-4's sign-off's on its final database, TNS at SS included. top-eco-5 is
the ECO again on top-route-r7, with hold delay cells ahead of the partition pins'
drivers and the partitions' clock branches balanced by threshold voltage (run
record top-eco-5); its figures are sign-off's, which printed SIGNOFF PASS.
release-r1 is ``make signoff`` from an empty build folder with the clock trees of
run record release-r1, at 8 threads for the partition and 12 for the top; its
figures are sign-off's, and the top's printed SIGNOFF FAIL. release-r2 is the same
from commit 7b20401 (run record release-r2): its partition came out as release-r1's,
and its top's figures are sign-off's (SIGNOFF FAIL, one DRC marker). top-eco-lead
is the ECO again on release-r2's flow database with the top balanced 27 ps after
the partitions (run record release-r2); its figures are sign-off's timing group
alone, without the rest of sign-off.
