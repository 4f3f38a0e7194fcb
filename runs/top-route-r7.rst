Run top-route-r7 and its ECO top-eco-4: the top on honest partition views
=========================================================================

Why
---

Flat timing on run top-eco-3 (``scripts/flat_timing/run.sh``, the top and its
eight partitions linked as netlists with sign-off's SPEF) missed where sign-off on
the partition's views passed:

.. code-block:: text

   === ss
   setup  worst     -29.0 ps  TNS    -29586.3 ps
   u_tile6/u_queue.load_desc[97]$_SDFF_PN0_/D ... -29.05 (VIOLATED)
   === ff
   hold   worst     -15.5 ps  TNS     -8313.6 ps
   u_tile0/u_xbar.return_data[192]$_SDFF_PN0_/D ... -15.49 (VIOLATED)

Diagnosis
---------

Three causes were found by reading the paths and probing the views.

- The hold miss was the check's own: linked flat, the SDC's reference register for
  the port budgets was chosen from every register, the partitions' too, whose mean
  arrival came 53 ps before the top's own at FF (328 against 381.7 ps). Sign-off
  takes the top's own registers. With the flat check taking them too, the same
  database read +12.4 ps of hold at FF on bank responses, and -12.3 ps of setup at
  SS on them.
- The setup miss inside partition 6 came from slew at the partition's pins. The
  top reached ``u_tile6/rst_n`` through 200 um of wire with 204 ps of slew at SS,
  and 3,344 partition inputs had up to 457 ps (``u_tile1/slot_count[5]``), since
  the views gave their pins no limit. The views' setup and hold times are scalars
  that ``write_timing_model`` writes for one input slew, here none: ``rst_n``'s
  setup time was 156 ps in the view, and 204 ps at the slew that the top delivered.
- The views left the partition's 5% on-chip variation out. Written with and without
  ``set_timing_derate``, ``write_timing_model`` gave the same values to the last
  digit, so bank responses' setup read 14 ps better on the views than flat.

Fix
---

- ``flow/xseq_tile/abstract.tcl`` gives each input a slew budget, written into the
  view as its ``max_transition``: 20 ps on the bank responses and 80 ps on the other
  inputs. The setup and hold times are measured by the timer with the derate, as the
  period less each input's setup slack and as its negated hold slack, with every
  input timed from the clock's edge at the pin (``views.sdc``): setup at the budget,
  hold at no slew. The model writer's own values are checked against the timer's
  without the derate, on every view:

  .. code-block:: text

     [INFO FLW-0973] View slow: slew budgets on 415 inputs, 1616 setup and hold times with the derate; the model's own were within 0.000 ps of the timer's.

  The check fails when the derate is left on for the nominal measurement (a copy of
  the script without the four lines that set it to 1.0, slow corner; the view was
  left as it was):

  .. code-block:: text

     [ERROR FLW-0971] The timer's nominal hold time for a rise at desc_flush, 67.677 ps, differs from the model's 55.916 ps.

  ``bank_rsp_data[248]`` went from -24.6 to -4.9 ps of setup and from 61.1 to
  73.9 ps of hold at SS; ``rst_n`` from 155.2 to 193.3 ps of setup.
- The flat check names the top's reference register itself (``top_reference`` in
  ``ports.sdc``).
- Clock gate copies are halved until their registers spread over at most 40 um
  (``TOP_CLOCK_GATE_SPAN``), for the 61.8 ps of clock slew at TT on run top-eco-3.
- The top's registers are balanced to 8 ps before the partitions' at SS
  (``TOP_CLOCK_LEAD`` = -8, was 10), for the bank responses' setup.

Run
---

``make final-top`` from the floorplan on, at 8 threads, started 08:15 and ended
11:29 beside a CI test from a clean clone. Placement repair inserted 4,406 buffers
in 2,104 nets, and placement read partition pin slews of 60 ps or less and 16 ps on
bank responses. The tree stage added 5 gate copies for span
(``FLW-0966``) and left the top 3 ps before the partitions at SS. Global routing had
no overflow (401,111 um). The flow's repair after global routing ended at -1.4 ps of
setup on ``u_tile5/bank_rsp_data[196]``. Detailed routing went from 14,057
violations to 0.

The ECO, extracted as sign-off extracts:

.. code-block:: text

   ECO extracted:  worst slack max -92.56, min -45.32
   [INFO FLW-0972] 3 balancing stages added; partitions' registers at 536.0 ps at SS and 364.4 ps at FF, top's at 520.6 and 352.1 ps.
   ECO repaired:   worst slack max 0.51, min -15.89 (61 hold buffers, 247 delay cells)
   detailed route: 14,300 violations after the first pass, 0 after the ninth
   ECO routed:     worst slack max -24.06, min 3.53
   [INFO FLW-0980] 465 drivers over the slew limit moved to a faster flavour.
   [INFO FLW-0983] 1448 cells on paths that miss setup moved to a faster flavour.
   final:          worst slack max -24.06, min -1.22

Routing again moved the bank responses' setup from +0.5 to -24 ps, and the
threshold-voltage step could not mend it: the top's part of the worst path is two
port buffers (35 ps), and the rest is the clock split between the top's reference
register and partition 5's port flops.

Results
-------

``signoff run signoff/xseq_top.toml`` (all groups, -j 8, ``--record``):

.. code-block:: text

   FAIL  slack        39 of 42 items passed
         fail setup/func/SS: -0.021556 ns (at least 0), bank_rsp_data[1476] to u_tile5/bank_rsp_data[196]; 782 of 8759 endpoints miss, by 5.468 ns in all
         fail hold/func/FF: -0.00122 ns (at least 0), u_reset_sync.g_tile[6].tile_copy$_DFF_P_/QN to u_desc_distributor.g_link[6].link_data[9]$_SDFF_PN0_/D; 1 of 8752 endpoints miss
   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 135 pins over; worst u_tile0/bank_rsp_data[196] 0.02745 ns (at most 0.02)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row xseq_top:clocks: remove the row
   figures: cell_area_um2=2857.7 wire_length_um=3.6287e+05 power_mw=106.01 setup_slack_ns=-0.021556 hold_slack_ns=-0.00122
   SIGNOFF FAIL xseq_top (not signed off): 26 passed; failed: slack, clocks, electrical

Clock slew now passes at every corner; the ``clocks`` row failed only because its
pending row was stale. With the pending rows brought up to date (slack and
electrical in, clocks out), ``signoff run --only slack,electrical,clocks`` into
``build/signoff/top-eco4-quick`` reads both as open and clocks as passed.

Flat timing (``scripts/flat_timing/run.sh``, sign-off's SPEF):

.. code-block:: text

   === ss
   port budgets against clk: the top's own 2441 rising-edge registers at 542.7 ps on average, reference u_sram0.port_data[18]$_SDFFE_PN0P_/CLK at 542.5 ps
   setup  worst     -14.7 ps  TNS     -1657.6 ps
   bank_rsp_data to partition flops, setup     -14.8 ps
   partition flops to bank_req,      setup      86.2 ps
   === ff
   hold   worst      -1.2 ps  TNS        -2.6 ps
   bank_rsp_data to partition flops, hold        3.0 ps
   partition flops to bank_req,      hold       20.9 ps

The views now read bank responses 7 ps worse than flat timing (-21.6 against
-14.7 ps), as worst-case scalars should, where they read 14 ps better before. The
partition-internal miss of top-eco-3 is gone. Scan shift passes through every chain
(69 of 69), the floorplan and scan rules pass (SLVT 17.8% of 20,893 logic cells),
and the drop per rail at 1.25 times the peak is 1.106% (VDD) and 1.108% (VSS).

Left open
---------

- Bank responses miss setup at SS by 21.6 ps on the views and 14.7 ps flat (review
  finding B2). The top's reference registers and the partitions' port flops share
  only the clock port, so the 5% derate falls on two branches of 350 to 600 ps.
  Moving the balance by a lead has reached its end: hold at FF on the same ports
  has 3.0 ps. The next step is a clock structure in which the top's tree hangs off
  the partitions' trunk, so that most of both branches is shared.
- 135 bank response pins see up to 27.5 ps of slew against their 20 ps budget.
- One copy of the TAP's snapshot clock gate (``u_tap.u_snapshot_gate.u_icg_4``)
  sees 219.6 ps of slew at its clock input at SS (found by the project's clock
  report and a probe of all gate inputs); its registers' clock pins pass sign-off's
  limit.
