Top trial: the flow's SDC with the test enables free
====================================================

The top as in run top-route-r2, on the views of run tile-route-r5 rebuilt in this
session, but with the flow timing a copy of the functional mode without its case
analysis on ``scan_en`` and ``test_mode`` (a budget of 600 ps for each), as the
partition's flow does. The aim was a buffer tree on the scan enable, which the
functional mode's case analysis keeps the flow's port buffering and repair from
building.

Repair at placement inserted 1,190 buffers (1,121 with the case analysis). Detailed
placement then stopped:

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_tap.snapshot\[89\]$_SDFF_PN0_.

The flop stood at (66.7, 410.7) um, in the 10.6 um strip between the partition
column and SRAM 1, where global placement left bins of 4 by 10 um at 130% of their
area in both runs. With the legalizer's reach raised to 1,000 by 300 um it legalized,
but moved 5,636 cells by more than 20 um (average 11.8 um, against 1.6 um with the
case analysis) and left 572,206 um of half-perimeter wire against 341,491 um. The
tree stage then read -649 ps on the enable into partition 7 (its 600 ps budget at the
top and the partition's own 600 ps inside it do not fit one cycle) and inserted 455
hold buffers. The trial was stopped at global routing.

Decision: the flow keeps the functional mode's case analysis, and the enables get
trees of their own, built on the global placement (``flow/xseq_top/enable_tree.tcl``,
run top-route-r3).
