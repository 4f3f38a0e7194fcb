Run release-r2: make signoff with the calibrated clock balance
===============================================================

Why
---

On release-r1 every partition's bank port window (setup at SS plus hold at FF on
its bank responses) came out between -6.3 and +5.1 ps, and the top missed setup by
11.0 ps. Sign-off's extraction of that run showed two causes that we could act on.
The tree stage had estimated clock wires with the platform's 51 ohm/um, so the
routed top came 55 ps ahead of the partitions and the ECO closed that with three
plain stages, whose delay at FF is 0.61 of their delay at SS against 0.71 to 0.74
for a folded stage. And partitions 0 and 6 could not be clocked later for their
bank responses, because their ``tile_idle`` path to the slot timer kept only 33.6
and 40.5 ps of setup. Commit 7b20401 estimates clock wires as M6, balances the
estimate 22 ps late (release-r1's error), folds every stage while the gap is over
45 ps, repairs the ECO's setup with a 1.17 late derate on the partitions, and keeps
the last step's hold swaps off drivers whose partition pin would pass 19 ps of slew.

The tree stage was first run alone on release-r1's placement. It added 7 stages,
5 folded, against 6 and 3 before.

How it ran
----------

``make signoff`` on a clean clone of commit 7b20401 with no build folder, at 8
threads for the partition and 12 for the top, with both sign-off runs recording
their figures in the clone's ``runs/signoff.csv``. It started at 00:59 and took 3 hours
17 minutes.

.. code-block:: text

   --- pass: xseq_tile to GDS and its views (2276 s)
   --- pass: xseq_top synthesized netlist (17 s)
   --- pass: xseq_top to GDS, with the ECO on extracted parasitics (5345 s)
   --- pass: signoff xseq_tile (1003 s)
   --- pass: xseq_tile checks (92 s)
   --- pass: four-state reset simulation (2 s)
   --- FAIL: signoff xseq_top (3470 s)
   --- pass: xseq_top floorplan and scan checks, placed and final, and a bad top (51 s)
   --- pass: scan shift simulation of xseq_top, placed, final and broken (2964 s)
   --- pass: clock trees of xseq_top, and the ECO's last step repeated (1398 s)
   --- pass: drop per rail at the peak workload, both levels
   --- pass: drop report fails on a bad input
   --- FAIL: flat timing across the hierarchy
   11 passed, 2 failed in 197 minutes

The partition's flow, views and sign-off are unchanged from release-r1 and gave
the same figures: ``SIGNOFF PASS xseq_tile: 27 passed``, setup +2.5 ps at SS, hold
+2.2 ps at FF, 11.748 mW.

Top
---

The tree stage on estimates, and the ECO on sign-off's extraction of the routed
block (all at SS unless marked):

.. code-block:: text

   [INFO FLW-0952] Top registers at 244.3 ps, partition registers at 489.6 ps before balancing.
   [INFO FLW-0953] Top registers at 516.2 ps, partition registers at 490.2 ps after 7 balancing stages, 5 of them folded.
   [INFO FLW-0957] At FF: top registers at 338.8 ps, partition registers at 326.2 ps.
   [INFO FLW-0971] Partitions' registers at 531.1 ps at SS and 364.7 ps at FF, top's at 558.2 and 383.7 ps.
   [INFO FLW-0972] 2 balancing stages added; partitions' registers at 565.6 ps at SS and 381.5 ps at FF, top's at 558.2 and 383.7 ps.

With five folded stages the M6 estimate and the extraction agreed within 1 ps
(the top 26 ps after the partitions estimated, 27 ps extracted), so the 22 ps
offset taken from release-r1 put the top 35 ps past its target, and the ECO
balanced it with two stages on the partitions' side. Their delay at FF is half
their delay at SS, so they widened every window. Before the last step the windows
were between -1.1 and +11.0 ps on the bank responses, against -29 to -24 ps at the
same point of release-r1.

The ECO's slew repair then broke partition 7. It ran with the hold buffers already
allowed, and buffered the one net over its limit, the reset into partition 7, with
an HB1xp67:

.. code-block:: text

   u_reset_sync.g_tile[7].tile_copy$_DFF_P_/QN to u_tile7/rst_n
     wire11268/Y (HB1xp67_ASAP7_75t_SL)   slew 184.3   delay 141.1
     slack -52.05 (ECO's extraction, SS)

The last step chose its flavours mostly for that path: it moved 13 of the
partitions' 25 tree buffers to SL and 5 to R, every window fell by about 10 ps, and partitions 6 and 7
ended up to 50 ps later than the others. Sign-off on the final database:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_tile7/rst_n 0.185 ns (at most 0.08)
   OPEN  slack        35 of 42 items passed
         fail setup/func/SS: -0.021096 ns (at least 0), u_reset_sync.g_tile[7].tile_copy$_DFF_P_/QN to u_tile7/rst_n; 10 of 8759 endpoints miss
         fail hold/func/FF: -0.019873 ns (at least 0), bank_rsp_data[1981] to u_tile7/bank_rsp_data[189]; 631 of 8752 endpoints miss, by 6.3 ns in all
         fail hold/func/SS: -0.007924 ns (at least 0), scan_in[59] to u_tile7/scan_in[3]; 26 of 8752 endpoints miss
   FAIL  routing      5 of 6 items passed
         fail rules/Corner_Spacing/M3: 1 in build/signoff/xseq_top/routing/violations.txt: _03218_ and scan_en_tree_leaf_99_net at 77.031 637.230 um
   FAIL  drc          3 of 4 items passed
         fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (77.03, 637.23) in xseq_top
   FAIL  record       0 of 1 items passed
         fail pending/*: nothing fails under the pending row xseq_top:record: remove the row
   SIGNOFF FAIL xseq_top (not signed off): 25 passed; failed: routing, drc, record; open: slack, electrical

The ECO's own router had ended at 0 violations after its ninth pass (12,585
after the first). The M3 corner-spacing marker is the first DRC miss of the top;
its cause was not looked into.

Bank port windows on sign-off's extraction, one corner a session, worst slack of
each partition's bank responses (ps):

.. code-block:: text

   partition   setup SS   hold FF   window   clock pin SS   clock pin FF
   u_tile0       -1.1       -3.9     -5.0       414.7          287.9
   u_tile1       -4.1       -4.2     -8.3       415.2          288.3
   u_tile2       +3.4       +0.2     +3.6       415.2          284.1
   u_tile3       +2.4       -0.1     +2.3       414.4          283.4
   u_tile4      +24.3       -7.3    +17.0       430.4          287.5
   u_tile5      +20.1      -10.9     +9.2       434.0          291.1
   u_tile6      +40.0      -17.9    +22.1       461.6          306.0
   u_tile7      +43.8      -19.9    +23.9       465.9          306.6

The top's mean register arrival, which the port budgets count from, was 559.0 ps
at SS and 384.4 ps at FF. The bank requests kept +54 to +106 ps of setup and +57
to +77 ps of hold. The partitions that the last step made late (6 and 7, with
R-flavour buffers) have the widest windows: a later, more buffer-heavy partition
branch gains setup at SS faster than it loses hold at FF.

Flat timing (``scripts/flat_timing/run.sh``, the partitions as netlists on
sign-off's extraction) failed: setup -23.5 ps at SS inside partition 7 (prefetch
rows behind its slow reset), hold -6.7 ps at SS inside partition 7 and -20.4 ps at
FF on bank responses into it. Its bank port by partition (ps):

.. code-block:: text

   partition   responses           requests            clock at the flop
               setup SS  hold FF   setup SS  hold FF   SS      FF
   u_tile0       +6.8      -5.3     +101.0    +54.9     596.3   402.9
   u_tile1       +3.8      -5.6     +100.3    +55.1     596.9   403.3
   u_tile2      +10.9      -0.4     +100.9    +50.8     601.5   407.4
   u_tile3       +9.8      -0.7     +101.7    +50.1     600.7   406.7
   u_tile4      +32.3      -8.4      +85.8    +54.0     613.2   403.1
   u_tile5      +27.8     -12.0      +81.8    +57.4     619.5   415.0
   u_tile6      +47.7     -19.0      +54.3    +70.2     643.0   420.7
   u_tile7      +51.2     -20.4      +50.1    +70.0     646.9   421.2

The port budgets count from the top's register nearest its mean arrival, 558.9 ps
at SS and 384.4 ps at FF. As on release-r1, flat timing reads each window 6 to 8 ps
wider than sign-off on the views. On these latencies the 5% OCV takes about
0.05 x (559 + 597) = 58 ps at SS and 0.05 x (384 + 403) = 39 ps at FF from the
window of partition 0, an estimate from the latencies.

The ECO again, with hold buffers for hold repair only
-----------------------------------------------------

Commit 42ef40c allows the hold buffers only for hold repair. The ECO was run again
on this run's flow database with that script (``/var/cache`` scratch, 8 threads,
not ``make signoff``). The reset net got a plain buffer, and no driver was over
its slew limit after the ECO's routing. The last step's margins, in its own
extraction (ps):

.. code-block:: text

              before the last step          after it
   partition  setup in  hold in  window     setup in  hold in  window
   u_tile0      15.2     -12.9     2.3        -0.2     -6.9     -7.1
   u_tile1      12.1     -13.1    -1.0        -3.3     -7.0    -10.3
   u_tile2      13.6      -5.7     7.9         4.5     -3.6      0.9
   u_tile3      12.9      -6.2     6.7         3.8     -4.1     -0.3
   u_tile4      15.4      -4.3    11.1        -0.1      1.7      1.6
   u_tile5      11.8      -8.5     3.3        -3.7     -2.4     -6.1
   u_tile6      14.2     -10.0     4.2        -0.6     -4.1     -4.7
   u_tile7       2.9      -9.6    -6.7        -6.8     -5.9    -12.7

With the partitions late against the top, the last step can only speed their
branch up, and each step toward the middle of a window costs the window about as
much again. On release-r1 the partitions started early, and moving them later with
slower flavours widened the windows by about 20 ps. This database was not signed
off.

The ECO with the partitions left early
--------------------------------------

The ECO was run a third time on the same flow database (8 threads), with the
hold-buffer fix and ``TOP_CLOCK_LEAD=27``, so that it added no stage and left the
top 27 ps after the partitions. The last step then started with the partitions
early and moved them later with slower flavours:

.. code-block:: text

              before the last step          after it
   partition  setup in  hold in  window     setup in  hold in  window
   u_tile0     -26.5      17.1    -9.4         5.1      2.4      7.5
   u_tile1     -24.8      16.4    -8.4         6.9      1.7      8.6
   u_tile2     -24.4      21.4    -3.0         7.2      6.7     13.9
   u_tile3     -25.7      22.9    -2.8         5.9      8.1     14.0
   u_tile4     -32.6      29.3    -3.3         4.1     11.4     15.5
   u_tile5     -28.6      25.0    -3.6         8.8      6.5     15.3
   u_tile6     -28.5      19.6    -8.9         0.9      5.2      6.1
   u_tile7     -43.8      21.2   -22.6        -8.9      4.5     -4.4

Seven partitions end with windows of +6.1 to +15.5 ps. Partition 7 ends at -4.4 ps,
with its setup out (the ``tile_idle`` path to the slot timer) at -7.3 ps, which
stopped the step from clocking it later. Sign-off's timing and electrical groups
alone (``--only slack,electrical``, so no sign-off) on this database:

.. code-block:: text

   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.008937 ns (at least 0), u_reset_sync.g_tile[7].tile_copy$_DFF_P_/QN to u_tile7/rst_n; 2 of 8759 endpoints miss
   figures: period_ns=0.888 setup_slack_ns=-0.008937 hold_slack_ns=0.00291

Every bank port met setup at SS and hold at FF, and no pin was over its slew limit
(the electrical group failed only on the stale pending row). The one miss is the
reset into partition 7, the partition farthest from the reset copies, whose
``tile_idle`` path also held it back. ``TOP_CLOCK_LEAD`` is now 27 and the
estimate's offset 0 (release-r2's tree), so that the next ``make signoff`` builds
this state from the start. The rest of sign-off was not run on this database.

Checked and not checked
-----------------------

- Floorplan and scan rules passed on the top's placed and final databases, and the
  broken top failed on every broken item. The top's scan shift passed on the placed
  and final databases (69 of 69 chains) and failed on the broken chain (68 of 69).
- The ECO's last step, repeated on its own input at 12 threads, matched: ``REPEAT
  PASS: 154 lines alike, 18 swaps``.
- Worst clock net slew: 76.5 ps at SS at the top (``clknet_test_2``) and 69.8 ps in
  the partition, against 80 ps. The top's registers behind clock gates stood at
  610.3 ps mean at SS and the free ones at 576.1 ps.
- Drop per rail: 1.168% (VDD) and 1.101% (VSS) for both levels at 1.25 times the
  peak, and the report failed on its bad input.
- The top's SLVT share is 15.6% of its cells (2,939 of 18,849 in the final
  netlist), where release-r1's last step had taken it to 24.5%.
- Power at the peak workload 113.37 mW, cell area 2,773.8 um2, wire 357,950 um.
- The top's figures in the clone's ``runs/signoff.csv`` are not committed, since it
  does not sign off.
