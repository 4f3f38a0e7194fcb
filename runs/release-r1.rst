Run release-r1: make signoff from an empty build folder
=======================================================

Why
---

Both levels had signed off, the top on an ECO rerun of an older flow database
(top-eco-5). The sign-off of record has to come from one ``make signoff`` on a clean
checkout. The same run carries three changes to the clock trees: every clock net is
now held to 80 ps of slew at SS by the SDC (``set_max_transition -clock_path``),
the top's trees above the leaf buffers are a binary tree along the spine for
``clk`` and ``tck``, and the partition's leaf clusters hold at most 10 registers.
On top-eco-5 one first-level buffer of the top's H-tree drove 13 leaf buffers over
half the spine with up to 261 ps of slew at SS.

How it ran
----------

A clean clone of commit acf2149 with no build folder, on this machine, with
``make signoff`` at the flow's pinned thread counts (8 for the partition, 12 for
the top). The partition and the top's synthesized netlist ran side by side, then
the top's flow beside the partition's sign-off and checks, then the top's sign-off
beside its own checks.

.. code-block:: text

   --- pass: xseq_tile to GDS and its views (2624 s)
   --- pass: xseq_top synthesized netlist (15 s)
   --- pass: xseq_top to GDS, with the ECO on extracted parasitics (6614 s)
   --- FAIL: signoff xseq_tile (1199 s)            only the record item: power 11.748 mW, recorded 10.847
   --- pass: xseq_tile checks (96 s)
   --- pass: four-state reset simulation (2 s)
   --- pass: clock trees of xseq_top, and the ECO's last step repeated (1023 s)
   --- pass: xseq_top floorplan and scan checks, placed and final, and a bad top (58 s)

The partition's sign-off was then run again on the same build with ``--record``,
which printed ``SIGNOFF PASS xseq_tile: 27 passed`` and wrote its figures into
``runs/signoff.csv``.

Partition
---------

=============================== ============== ==============
figure                          tile-route-r5  release-r1
=============================== ============== ==============
setup at SS (ps)                +3.7           +2.5
hold at FF (ps)                 +4.0           +2.2
power at the peak workload (mW) 10.85          11.75
cell area (um2)                 4,121          4,146
wire (um)                       151,806        152,995
worst clock net slew, SS (ps)   82.5 (est.)    69.8
register clock insertion, SS    156 mean       162.3 mean, 39.1 spread
view's clock insertion, SS (ps) 164.1          174.9
SLVT share                      11.4%          12.1%
=============================== ============== ==============

The 82.5 ps for tile-route-r5's tree is from a rebuild with leaf clusters of 20 in
this session, on placement parasitics. Clusters of 10 give the H-tree a third level
and about 8% more power, all in the clock tree.

Top
---

The tree stage replaced the tree builder's 16 buffers above the leaves of ``clk``
with 16 along the spine (4 levels, 62 sinks over 307.8 um) and the 5 of ``tck``
with 14. Before balancing the top's registers stood at 273.6 ps and the partitions'
at 538.3 ps at SS, and six balancing stages (three folded) closed that.

The flow routed to 0 violations (12,461 after the first pass), the ECO found the
top's registers 55 ps ahead of the partitions' at SS on extracted wires and added
three balancing stages, and its routing ended at 0 violations after the eighth
pass. Sign-off on the final database:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_tile4/bank_rsp_data[67] 0.02046 ns (at most 0.02)
   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.011038 ns (at least 0), bank_rsp_data[74] to u_tile0/bank_rsp_data[74]; 23 of 8759 endpoints miss, by 0.08824 ns in all
         fail hold/func/FF: -0.00026 ns (at least 0), bank_rsp_data[1151] to u_tile4/bank_rsp_data[127]; 1 of 8752 endpoints miss, by 0.00026 ns in all
   FAIL  record       14 of 16 items passed
   SIGNOFF FAIL xseq_top (not signed off): 27 passed; failed: slack, electrical, record

=============================== ============== ==============
figure                          top-eco-5      release-r1
=============================== ============== ==============
setup at SS (ps)                +8.2           -11.0
hold at FF (ps)                 +1.5           -0.26
worst partition pin slew (ps)   15.9           20.46
power at the peak workload (mW) 106.02         113.74
cell area (um2)                 2,857.7        2,858.2
wire (um)                       362,957        357,160
worst clock net slew, SS (ps)   261            76.9
partition clock pins, SS (ps)   410.6-422.1    416.4-430.6
port registers, SS (ps)         545.4-592.0    563.8-610.0
SLVT share                      17.6%          24.5%
drop, both levels at 1.25x      1.106/1.108%   1.168/1.101%
=============================== ============== ==============

The power rises mostly with the partitions' clock trees (0.9 mW each). Every other sign-off
group passed, the bench, coverage, mutants, LVS, DRC, equivalence and gate-level
simulation included.

Diagnosis
---------

The misses are all on the bank port, where the top's reference registers and the
partitions' port flops share only the clock port. The worst setup and hold on each
partition's bank responses, measured in the ECO's session on its final database
after the balancing step (``worst`` paths, extracted wires):

.. code-block:: text

   partition   setup at SS   hold at FF   window   clock pin at SS (ps)
   u_tile0       -11.3          +5.0        -6.3       416.4
   u_tile1        -2.6          +1.4        -1.2       426.9
   u_tile2        +6.0          -0.9        +5.1       430.6
   u_tile3        -0.6          +3.5        +2.9       422.6
   u_tile4        +1.2          -1.2         0.0       430.3
   u_tile5        +2.7          +1.0        +3.7       425.6
   u_tile6       -10.1          +4.8        -5.3       417.8
   u_tile7        -2.3          +1.8        -0.5       427.2

Before the balancing step every partition missed setup by 44 to 52 ps with 18 to
28 ps of hold. The step swapped 14 of the partitions' 25 tree buffers and left the
windows above. Where a window is negative no shift of that partition's clock
closes it. On top-eco-5 the worst setup and hold were +8.2 and +1.5 ps, so every
window was at least +9.7 ps. What changed, as measured:

- The ECO's balancing ended with the top's registers 1.8 ps after the partitions'
  at SS, where its target is 8 ps before (the third stage overshot the 12 ps band).
- The top's registers sit behind the column tree (273.6 ps at SS before balancing)
  and six balancing stages, three folded. They came 14.4 ps ahead of the partitions' at FF with SS balanced
  (526.9 and 345.4 ps against 525.1 and 359.8 ps in the ECO), so the top's branch
  speeds up more from SS to FF than the partitions' wire-heavy branch.
- The registers behind clock gates are clocked at 606.4 ps mean at SS and the free
  registers at 571.8 ps. The tree builder had put the free registers on a subtree
  of their own (``clk_regs``) behind one more buffer, and the column tree takes
  that subtree's leaf buffers and the gates on the same nodes.
- The partition's views moved little. On the same top database the views of
  partition tree clusters of 20 (built in this session) read 6 to 11 ps worse on
  every partition than release-r1's own, because the top was balanced to the new
  views' clock insertion (174.9 ps against 164.1).

Flat timing (``scripts/flat_timing/run.sh``, the eight partitions as netlists on
sign-off's extracted wires) reads the same window per partition. The port budgets
count from the top's register nearest its mean arrival, 555.5 ps at SS and 370.7 ps
at FF. Setup and hold are in ps, and the last column is the clock at the partition
flop that ends the worst response path:

.. code-block:: text

   partition   responses           requests            clock at the flop (ps)
               setup SS  hold FF   setup SS  hold FF   SS      FF
   u_tile0       -4.3      +5.5      +94.8    +53.6     601.8   398.2
   u_tile1       +4.8      +2.0      +83.6    +57.4     613.7   402.7
   u_tile2      +13.4      -0.3      +79.9    +57.2     616.5   402.3
   u_tile3       +6.6      +4.2      +88.1    +50.6     608.2   395.0
   u_tile4       +8.3      -0.7      +80.6    +59.0     615.9   404.3
   u_tile5       +9.7      +1.6      +85.3    +55.3     611.0   400.0
   u_tile6       -3.4      +5.5      +93.7    +54.0     602.8   397.6
   u_tile7       +4.9      +2.7      +83.5    +57.5     613.8   403.8

The two branches share only the clock port, so the 5% OCV falls on both whole
latencies: for partition 0 at SS about 0.05 x (555.5 + 601.8) = 58 ps of the
cycle, an estimate from the latencies, not a separate run. Flat timing also
misses setup inside the top by 12.5 ps at SS (``u_slot_timer``'s ``tile_active``
of partition 2) and 2.7 ps (``u_ingress_decoder``), which sign-off's run on the
partitions' views does not show.

Which of these cost the window, and by how much, was not separated in this run.
A fix belongs in the tree stage: a wire share in the top's branch like the
partitions', and the gated and free registers balanced on the column tree.

Checked and not checked
-----------------------

- ``make signoff`` printed ``9 passed, 4 failed in 208 minutes``. The failures:
  the partition's sign-off on its record item alone (passed with ``--record``),
  the top's sign-off (above), flat timing (setup -12.5 ps at SS, hold -0.7 ps at
  FF), and the top's scan shift step.
- The scan shift step failed through the script, not the design: at acf2149 it
  negated the broken-chain run, which passes when every fault is caught, so the
  ``&&`` chain stopped before the final top. The placed top passed 69 of 69 and
  every fault was caught. ``scripts/scan_shift/run.sh top`` on the final
  databases, run by hand on the same build, printed ``69 of 69 chains pass`` and
  ``SCAN SHIFT PASS top`` (no stitch report in the ECO's variant, so flop order was
  not compared). The script is mended at a later commit and has not run again.
- The ECO's last step ran twice on the same input at 12 threads: ``REPEAT PASS: 84
  lines alike, 14 swaps``, with the same margins, hold mends and timing summary.
  ``scripts/eco_repeat.sh`` fails on a copy of the second log with one swap
  changed to another flavour (``REPEAT FAIL: the runs differ``) and on a missing
  log.
  The Tcl error seen once before did not recur; its cause was not found, and the
  step now stops with FLW-0988 naming its step and state should it happen again.
- Clock reports (``make clock-report-tile`` and ``clock-report-top`` on the final
  databases): worst clock net 69.8 ps at SS in the partition and 76.9 ps at SS in
  the top (``clknet_test_2``, on ``tck``'s column tree), against the 80 ps limit.
  Sign-off's electrical check passed the clock nets at both levels.
- Floorplan and scan rules passed on both levels' placed and final databases, and
  the broken top failed on every broken item. The four-state reset simulation and
  the drop report passed (1.168% and 1.101% at 1.25 times the peak).
- Not run: the top's sign-off with ``--record``, since it fails. The bench and
  model changes of the later commits ran in CI (bench, coverage and mutants at
  both levels) but not in this build.
