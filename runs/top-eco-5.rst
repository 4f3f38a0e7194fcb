Run top-eco-5: the ECO with the partitions' clock branches balanced
====================================================================

Why
---

On run top-eco-4 the top's sign-off failed on slack (setup -21.6 ps at SS on bank
responses into partition 5, 782 endpoints; hold -1.2 ps at FF on one reset-copy
path) and on electrical (135 bank response pins of partitions 0 to 2 at up to
27.5 ps of slew against the views' 20 ps budget).

Diagnosis
---------

Sign-off's worst setup and hold on paths into each partition of run top-eco-4
(``build/signoff/xseq_top/timing/func/*/sta.tsv``, worst endpoint per partition):

.. code-block:: text

   partition   setup at SS   hold at FF   (ps)
   u_tile0       +2.0          +3.7
   u_tile1       +2.0          +3.7
   u_tile2       -2.4          +9.0
   u_tile3       -0.9         +12.3
   u_tile4      -20.3         +28.2
   u_tile5      -21.6         +25.8
   u_tile6      -13.0         +16.8
   u_tile7      -17.9         +25.2

Partitions that missed setup had hold to spare, and the two with the least hold met
setup: the partitions' clock pins were skewed, not short of window. Extracted as
sign-off extracts (mean of early and late arrival), the clock pins stood at 352.9
(``u_tile4``) to 392.2 ps (``u_tile0``, ``u_tile1``) at SS and 231.5 to 265.0 ps at
FF. The partitions' binary tree is built symmetric, and the ECO's full routing had
put this 39 ps between its branches.

The 135 slew violations were all at pins driven by the ECO's hold delay cells
(``hold_eco_*``, HB1xp67), which the ECO places at a partition's pin: the delay
cell drives weakly (26 ps of output slew into 1.44 fF at SS in its SLVT flavour,
from the library's table).

Probes on top-eco-4's final database, with its extraction:

- Each buffer of the partitions' tree swapped alone to RVT or SLVT: RVT adds 8.6 to
  12.6 ps at SS and 3.3 to 5.8 ps at FF to the partitions below it, SLVT takes off
  4.4 to 7.0 ps at SS and 1.3 to 2.7 ps at FF. A later branch thus gains about twice
  as much setup as it loses hold.
- A buffer inserted at a partition's clock pin adds 20.8 (BUFx6f) to 44.3 ps
  (BUFx4, RVT) at SS, but needs placement and routing again.

Fix
---

- ``flow/xseq_top/eco.tcl``: a hold delay cell for a partition's pin goes ahead of
  the pin's driver, where that driver has no other load (FLW-0989).
- ``flow/xseq_top/eco_skew.tcl``, a new last ECO step after ``eco_vt.tcl``: each
  buffer of the partitions' tree takes the flavour that puts every partition in the
  middle of its window. It measures each buffer's other flavours alone on the worst
  setup at SS and hold at FF of the paths into and out of each partition, chooses
  greedily on the sum of those effects (worst partition first, margins counted up to
  8 ps), and measures the result; a second round follows only where the measurement
  and the sum differ by 1 ps or more. Hold misses inside the top under 1 ps then take
  a slower flavour on their data path where setup at SS keeps 10 ps. No cell changes
  beyond its flavour (checked, FLW-0999).

Run
---

``make final-top`` at 8 threads: the flow's database of run top-route-r7 was up to
date, so only the ECO ran again.

.. code-block:: text

   ECO extracted:  worst slack max -92.56, min -45.32
   [INFO FLW-0972] 3 balancing stages added; partitions' registers at 536.0 ps at SS and 364.4 ps at FF, top's at 520.6 and 352.1 ps.
   [INFO FLW-0989] 247 of them at partitions' pins ahead of the pin's driver.
   ECO repaired:   worst slack max 0.51, min -15.89, no slew violation
   detailed route: 14,075 violations after the first pass, 0 after the tenth
   ECO routed:     worst slack max -24.30, min 1.51
   [INFO FLW-0980] 0 drivers over the slew limit moved to a faster flavour.
   [INFO FLW-0983] 1851 cells on paths that miss setup moved to a faster flavour.
   ECO swapped:    worst slack max -23.63, min -1.29

``eco_skew.tcl`` (session figures, setup at SS and hold at FF, ps):

.. code-block:: text

   before:  u_tile0 setup in 1.3, hold in 3.7 ... u_tile5 setup in -23.6, hold in 25.3
   Round 0: clkbuf_tile_0, clkbuf_tile_13, clkbuf_tile_16 to RVT; clkbuf_tile_6, clkbuf_tile_23 to SLVT
   Round 0: predicted score 2261.2, measured 2260.9
     u_tile0 setup in 6.5, hold in 2.3, setup out 22.8, hold out 57.7
     u_tile1 setup in 5.9, hold in 2.2, setup out 66.4, hold out 40.9
     u_tile2 setup in 7.5, hold in 4.9, setup out 95.4, hold out 33.2
     u_tile3 setup in 8.1, hold in 7.9, setup out 98.2, hold out 28.9
     u_tile4 setup in 8.4, hold in 13.9, setup out 99.1, hold out 19.8
     u_tile5 setup in 7.2, hold in 11.5, setup out 95.2, hold out 20.3
     u_tile6 setup in 9.9, hold in 5.4, setup out 17.4, hold out 24.9
     u_tile7 setup in 10.8, hold in 11.2, setup out 22.1, hold out 42.0
   [INFO FLW-0997] Hold at u_desc_distributor.g_link[6].link_data[9]$_SDFF_PN0_/D: 4.4 ps at FF.
   [INFO FLW-0997] Hold at u_desc_distributor.g_link[6].link_data[51]$_SDFF_PN0_/D: 5.5 ps at FF.
   ECO balanced:   worst slack max 5.90, min 1.51

``make clock-report-top TOP_CLOCK_STAGE=6_final``: partition clock pins 410.6 to
422.1 ps at SS (were 376 to 417) and 259.9 to 282.3 ps at FF; port registers 545.4
to 592.0 ps at SS, mean 567.9.

Results
-------

``signoff run signoff/xseq_top.toml`` (all groups, -j 8, ``--record``), with the two
rows of ``signoff/pending`` removed beforehand:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   figures: bench_lane_gbps=1153.2 synth_cells=10570 die_area_um2=88149 core_area_um2=87665 cell_area_um2=2857.7 wire_length_um=3.6296e+05 power_mw=106.02 period_ns=0.888 setup_slack_ns=0.008228 hold_slack_ns=0.001505 timed_endpoints=21025 exceptions=12 excepted_endpoints=1092 max_delays_ns=10.888
   SIGNOFF PASS xseq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst setup +8.2 ps at SS (``bank_rsp_data[317]`` to ``u_tile1/bank_rsp_data[61]``),
hold +1.5 ps at FF (into SRAM 3's write data), the pin nearest its slew limit
``u_tile2/bank_rsp_data[196]`` at 15.9 ps (budget 20), port register skew 34.3 ps at SS (limit 44.4).

The project's own checks on the final database:

.. code-block:: text

   scripts/flat_timing/run.sh (SS and FF, both netlists and sign-off's SPEF)
   === ss   setup worst 12.2 ps, hold worst 23.3 ps
            bank_rsp_data to partition flops, setup 14.6 ps, hold 29.6 ps
            partition flops to bank_req, setup 81.0 ps, hold 109.8 ps
   === ff   setup worst 111.4 ps, hold worst 1.5 ps
            bank_rsp_data to partition flops, setup 111.4 ps, hold 3.5 ps
            partition flops to bank_req, setup 190.3 ps, hold 31.4 ps
   FLAT TIMING PASS
   scripts/scan_shift/run.sh top: 69 of 69 chains pass, SCAN SHIFT PASS top
   make check-top-floorplan (later stage): FLOORPLAN CHECK PASSED, SLVT 17.6%, spine 56.8%
   scripts/ir_report/run.sh: VDD 1.106%, VSS 1.108% at 1.25 times the peak, IR REPORT PASS

Left open: the bank responses' hold at FF keeps 2.2 ps into partition 1 (the ECO's
session) and 3.5 ps in flat timing; the window between setup and hold on the bank port is
what the split clock leaves (review finding B2), and the balance puts the partitions
in it rather than widening it.
