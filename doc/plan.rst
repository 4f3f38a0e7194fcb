Ezhou-XSEQ plan
===============

Ezhou-XSEQ is the exchange-send gather sequencer for eight tiles of a
bulk-synchronous AI processor. In each superstep a tile sends data from its own
memory to the exchange on two 64-bit lanes, in cycles that the compiler has
scheduled. The block walks the tile's compiled send descriptors, reads the
words from the tile memory's four 64-bit banks and puts every word on its lane
in exactly the cycle that the program assigns. The chip has 1,472 tiles and
carries 184 copies of the block. We build it in ASAP7 for a core clock of
1.125 GHz (888 ps) at the slow corner (SS, 0.63 V, 100 C).

What is seen at the ports and in the registers, cycle by cycle, is fixed in
*Ezhou-XSEQ interface*. This plan gives the structure behind it and derives the
sizes, budgets and floorplan from the data flow.

Levels
------

The block is eight identical partitions under one top. The partition is
hardened once and placed eight times. Its RTL stays in the top's design and is
instantiated with no parameter override.

========= ============== ====================== ======================== ========================================
level     module         instances              cell estimate            contents
========= ============== ====================== ======================== ========================================
partition ``xseq_tile``  ``u_tile0`` to         26,000 each              one tile's walkers, arbiter, crossbar,
                         ``u_tile7``                                     prefetch rows, emitter and queue
top       ``xseq_top``   1                      16,000, plus four SRAMs  program SRAMs, configuration decoder,
                                                                         distributor, slot timer, BIST and TAP
========= ============== ====================== ======================== ========================================

The sizing parameter is ``PREFETCH_ROWS`` in the partition package. Each lane
owns half of the rows, and the value must be even. Any value from 8 to 24 is
acceptable, and 16 is planned. A step of two rows adds one row to each lane,
which is 144 flops (64 data bits, 7 tag bits and a valid bit a row) with their
write and read multiplexers. The value is set once, after the first synthesis
of the whole partition, to the even value whose cell count comes nearest
26,000. Synthesis gave 23,377 cells at 12 rows, 25,438 at 16, 26,275 at 20
and 28,192 at 24 (run tile-synth-rows), so ``PREFETCH_ROWS`` is 20 and R is
10. The examples below keep R = 8 where that makes the arithmetic easier.

In this document R is ``PREFETCH_ROWS``/2, the number of rows of one lane (8 in
the planned size), and T(s) is the cycle in which lane slot s is on the lane
ports.

Partition
---------

Units
~~~~~

=============================== =========== ======================================================
module                          instances   job
=============================== =========== ======================================================
``xseq_desc_queue``             1           accept descriptors from the link, check them and load
                                            them into free walkers
``xseq_walker``                 4           run one descriptor, one word address a cycle at most
``xseq_bank_arbiter``           1           grant each bank to one walker a cycle, round robin
``xseq_return_xbar``            1           steer each bank's returning word to its row or lane
``xseq_prefetch``               1           ``PREFETCH_ROWS`` rows of 64 bits in flops, each with
                                            its tag and valid bit, half for each lane
``xseq_slot_emitter``           1           drive each lane's word, tag and parity in its slot
=============================== =========== ======================================================

Pipeline
~~~~~~~~

The bank port is a request and response link with a fixed latency of two
cycles from the request flops to the response flops. A walker therefore knows
at grant time exactly when its word will come back. The table counts from the
cycle c in which a walker's address register holds the word address.

===== ==================================================================== ===============
cycle held in flops, or done in this cycle                                 unit
===== ==================================================================== ===============
c     address register. Bank decode, arbitration and grant                 walker, arbiter
c+1   bank request flops drive ``bank_req_valid`` and ``bank_req_addr``    arbiter
c+2   the tile memory drives ``bank_rsp_data``                             (outside)
c+3   bank response flops. The crossbar steers the word to its row, or to  return crossbar
      the lane flops if its slot is next (the bypass)
c+4   prefetch row                                                         prefetch rows
c+5   lane flops drive the word, its tag and its parity                    slot emitter
===== ==================================================================== ===============

A word waits in its row until its slot. Without bank conflicts it takes five
cycles from its walker's address to the lane, against the seven that the
compiler allows. The time base of the interface specification fixes the number
of stages, and a stage that timing may need later cannot be added without
changing that specification.

Two paths must close in one cycle at SS without retiming. The first is the
grant loop (address register, bank decode, arbitration and next-address
select), which we estimate at about 500 ps. The loop cannot be pipelined,
because a losing walker must know that it lost before its next address
issues. The
second is the bypass (response flops, crossbar and lane flop select).

Issue window
~~~~~~~~~~~~

The word for slot s of a lane lives in row s mod R of that lane. Its window
opens when the issue count reaches s, and it closes R cycles later, which gives
R+1 grant cycles. Take R = 8 and slot 20 of lane 0, which lives in row 4 and
is on the lane at T(20).

- A grant in the first cycle of the window, T(20)-12, puts the word in the
  response flops in T(20)-9. It is written into row 4 at the end of that cycle,
  the same edge at which slot 12, the row's previous owner, is loaded into the
  lane flops. The new word and its valid bit are kept.
- A grant in the last cycle, T(20)-4, puts the word in the response flops in
  T(20)-1, too late to pass through the row. The emitter loads it straight into
  the lane flops instead. The bypassed word never writes its row, because the
  word of slot 28 may be written into row 4 at the same edge. The bypass is
  chosen by the full slot number for the same reason.

A walker that loses arbitration on a word keeps the word and requests again.
A lane therefore absorbs R cycles of bank-conflict slip (8 in the planned size)
with no underrun, where it would absorb only R-1 without the bypass. A word
that loses in all R+1 cycles of its window would be late. Its walker skips it,
counts an underrun and goes on with its next word. Because a late word is never
requested, it cannot take grants from walkers whose programs are correct, and
it can never return to a row that a later slot owns.

Time base and lead
~~~~~~~~~~~~~~~~~~

Walkers hold their first descriptors before the exchange starts, and the top
broadcasts a slot count that runs ahead of the lane slot. The tile registers
the count once, and its issue count lags the broadcast count by a cycle. With d0
the first cycle of the exchange (broadcast count 0), the window of slot s opens
in d0+s+1 and its last grant is in d0+s+R+1. Four cycles later (request flops,
memory, response flops, lane flops) the word is on the lane, so
T(s) = d0+s+R+5. A program that starts at slot 0 therefore needs no early
grant. The top takes three cycles from ``sync_start`` to d0, and lane slot 0
comes R+8 cycles after the cycle of ``sync_start`` (16 in the planned size).

The lane slot is 16 bits and a descriptor that would pass slot 65535 is
rejected. The broadcast count must still reach 65535 + R + 5 (65552 at most)
before the last slot leaves. ``slot_count`` is therefore 17 bits wide and never
wraps inside an exchange.

Throughput
~~~~~~~~~~

Two lanes of 64 bits at 1.125 GHz carry 144 Gb/s a tile and 1,152 Gb/s for the
block. The limits are 1,150 Gb/s for the block and an eighth of that,
143.75 Gb/s, for a tile. At 1.125 GHz the peak workload could leave at
most one slot in 576 empty over its measured window. The bench measures at its
own period of 888 ps, where two full lanes give 144.1 Gb/s and one slot in 366
may be empty.

At peak, two words a cycle come from four banks. Half the bank slots are then
used, and the window absorbs the conflicts. Each tile receives one descriptor
every four cycles, and both lanes stay full only if descriptors average at
least eight words.

Top
---

=========================== =========== ================================================================
module                      instances   job
=========================== =========== ================================================================
``xseq_ingress_decoder``    1           parse configuration packets on the 64-bit ingress and write
                                        program words and control registers
``xseq_sram``               4           single-port 256x64 program SRAM (``fakeram_256x64``)
``xseq_desc_distributor``   1           read each tile's descriptors and send them over its 128-bit
                                        valid/ready link, one beat a descriptor
``xseq_slot_timer``         1           start an exchange on ``sync_start``, broadcast the slot count,
                                        raise ``sync_done`` when every tile has finished
``xseq_mbist``              1           March C- on all four SRAMs at the core clock
``xseq_tap``                1           IEEE 1149.1 test access port on ``tck``
=========================== =========== ================================================================

Eight tiles with 64 descriptors of two words each need 1,024 program words,
which fill four 256-word SRAMs exactly. SRAM k holds the programs of tiles 2k
and 2k+1. Its single port is shared in the fixed order BIST, configuration
write, distributor read. The distributor alternates between the two tiles of an
SRAM. At peak every SRAM is therefore read every cycle, with no spare read
cycle. A configuration write during an exchange of either tile is dropped and
counted, because the ingress cannot be stalled.

Every accepted program word unloads and flushes its tile, and COMMIT restarts
distribution from descriptor 0. A tile therefore never holds old and new
descriptors together, and a descriptor that was read half before a write is
discarded.

March C- takes ten operations a word (w0, r0 w1, r1 w0, r0 w1, r1 w0, r0), and
a run over 256 words takes 2,560 cycles, or 2.3 us. BIST and exchanges never run
together. Both start requests meet at one arbitration point in the core clock
domain, where ``sync_start`` wins a tie and the BIST start is refused and
reported.

Clocks and modes
----------------

========= =========== ========== =========================================
clock     source port period     relation
========= =========== ========== =========================================
core      ``clk``     888 ps     functional mode
core      ``clk``     10 ns      scan shift mode, same port
test      ``tck``     40 ns      top only, asynchronous to the core clock
========= =========== ========== =========================================

===== =========== ============= ======================================
mode  ``scan_en`` ``test_mode`` use
===== =========== ============= ======================================
func  0           0             normal operation
shift 1           1             scan load and unload at 100 MHz
===== =========== ============= ======================================

Every clock has a setup uncertainty of 27 ps and a hold uncertainty of 8 ps.
Each mode has its own constraints at each level, and both are timed at the SS
and FF corners with 5% OCV on cells and nets. The SRAM model has a typical view
only (218 ps clock to output). Sign-off derates it by 10%, and every figure
that rests on it is an estimate.

Every clock net at both levels, from the port through the tree's nodes,
repeaters and gate inputs to the sinks, is held to 80 ps of slew at SS
(``set_max_transition -clock_path``), so that sign-off's electrical check holds
the whole tree and not only the register clock pins. A register's clock-to-Q
grows with the slew of its clock. At SS a DFFHQNx2 into 1.44 fF takes 91.0 ps at
40 ps of clock slew, 101.4 ps at 80 ps and 116.2 ps at 160 ps. Up to 80 ps the
slew costs about a quarter of a picosecond of clock-to-Q per picosecond, and
beyond it more, read from a table that steps from 80 to 160 ps. The limit is
under a tenth of the period (88.8 ps). The clock reports print the worst slew on
any clock net at each level and corner.

The partition's clock pin is at mid-height on its east edge. Its tree ends at
the clock gates and the registers that no gate drives. Before the tree is
built, each clock gate is copied until every copy clocks at most 16 registers
that lie together, and each copy (an ICGx5) is placed among its registers and
drives them directly. A gate then sits only its own delay, about 40 ps, ahead
of the registers it clocks, which is all that its enable loses. The registers
are clocked at about 166 ps at SS with a spread of 27 ps (run tile-cts-split).
At the top, where some registers follow port data along the spine, a copy whose
registers spread over more than 40 um is also halved until none does: one copy of
the snapshot gate reached registers 35 um above and 45 um below it with 61.8 ps of
clock slew at TT, over sign-off's 60 (run top-eco-3).

The top's registers, clock gates and SRAMs are on one tree from ``clk`` at the
spine, and the TAP's registers on a tree of their own from ``tck``. The tree
builder clusters their sinks under leaf buffers, but its H-tree above them splits
its region across x and y in turn. On the spine, a column about 14 times as tall
as it is wide, it stopped after one level, and each of its two first-level
buffers drove 13 leaf buffers spread over half the spine with up to 261 ps of slew
at SS (run top-eco-5). For each clock port we therefore replace the builder's
buffers above the leaf buffers by a binary tree along the column. Its root stands
at the port, each node at the middle of its span, and each span is halved until it
is at most 48 um tall, with repeaters every 80 um on longer edges. Every sink is
then the same number of nodes from the port, and the edges of a level are equally
long. The SRAMs' clock pins join the nearest leaf of the register tree once it
is built. The eight partition clock pins, which stand in one column, get a
balanced binary tree of their own along the column, with repeaters every
80 um. Each partition's registers sit its insertion delay (the clock tree path
of its timing view, 170 ps at SS) behind its pin, so the top's tree or the
partitions' tree, whichever is earlier, gets buffers at the clock port until
both meet. Every partition's port flops are then clocked at the top's mean
register arrival. The partitions' branch and the top's reference registers share
only the clock port, and the branch is longer than planned, because the tree
has to reach the end partitions 480 um from the port. Its OCV comes out of the
bank port budget and out of the hold margins of every path into a partition.

The partitions' branch is mostly wire, whose delay changes little from SS to
FF, while a buffer's delay nearly halves. Balancing buffers placed side by side
at the port balanced SS only: at FF the partitions' registers came about 120 ps
after the top's, and hold repair at the tree stage stopped at -29.8 ps on the
bank responses and descriptor words into the partitions, with 248 buffers and
a TNS of -40 ns. The balancing stages now drive wires as long as a stage of the
partitions' branch, folded back and forth along the spine, until the gap is
under 45 ps, and one or two plain buffers close the rest. On sign-off's
extraction of run release-r1 a folded stage's delay at FF was 0.71 to 0.74 of its
delay at SS and a plain buffer's 0.61. Whatever the top's branch loses more than
the partitions' from SS to FF comes off every bank port window (setup at SS plus
hold at FF), so plain buffers are kept to the last few picoseconds. The
partitions' registers still come after the top's at FF. The top's registers were first balanced to 10 ps after
the partitions' at SS (runs top-clock-folded and top-route), on partition views
that left out the partition's own on-chip variation and input slew (see Partition
views below). Flat timing on run top-eco-3, with the top 3.6 ps after the
partitions at SS, read setup -12.3 ps at SS and hold +12.4 ps at FF on the bank
responses, so the top's registers were then balanced to 8 ps before the
partitions' at SS. The last step of the ECO (below) widens a partition's bank window
when it moves the partition later with slower flavours and narrows it when it moves
the partition earlier, so the top's registers are now balanced 27 ps after the
partitions' at SS, which leaves every partition early (run release-r2).

Sign-off holds every register at a top port to within 44 ps of the port
registers' mean arrival, and one chain's last flop, at its scan output, sat on a
short branch 63 ps early (run top-route-r4). Once the trees are balanced, each
port register more than 20 ps from the mean therefore moves to the clock net
within 30 um whose registers' mean arrival is nearest the mean. A free register
may move to any leaf of the register tree, and a gated one only to another copy
of its own gate, which shares its enables.

The tree stage balances on estimated wires, and extracted as sign-off extracts
them the top's registers came 48 ps ahead of the partitions' at SS, where the
estimate had them 19 ps after (run top-route-r6). The stages that drive long wires
read faster than estimated and the partitions' branch slower. With the platform's
clock wire (51 ohm/um) the error was 55 ps on run release-r1, and the ECO below
closed it with three plain buffers. The tree stage therefore estimates clock wires
as M6, measures both sides as sign-off places the port budgets (the middle of the
early and late arrival), and aims 22 ps later than the balance it wants, the error
that remained with M6 on release-r1's databases. On release-r2, with two more
folded stages, the estimate was within 1 ps of the extraction, so the top came
27 ps after the partitions and the ECO balanced it on the partitions' side. The final stage
of the top is an ECO on the routed block. It extracts the block with
sign-off's rules, adds short buffer stages at the root of the earlier side until
the top's registers stand within 12 ps of that balance at SS, and
repairs slew, setup (10 ps margin) and hold (8 ps). Setup is repaired with a late
derate of 1.17 on the partitions' own delays, so that paths out of the partitions
keep about 40 ps more than the margin. The last step below clocks partitions later
for their bank responses, and on release-r1 the partitions' ``tile_idle`` path
through the spine to the slot timer was the one that stopped it. Hold misses that repair leaves
on paths into the partitions get a delay cell where setup at SS has 40 ps to spare,
ahead of the pin's own driver: the delay cell drives weakly, and at the pin itself
it gave up to 27.5 ps of slew against the view's 20 ps budget (run top-eco-4).
The block is then routed again on fresh guides,
since the detailed router does not keep the wires of a routed net. That moves the
long nets' extracted slew and delay, so a last step extracts the routed result again
and mends what it finds by threshold voltage alone, which changes no layout: drivers
over the slew limit and cells on paths within 3 ps of missing setup take a faster
flavour, and a clock gate copy a faster or slower one for clock slew or a port
register's skew.

Routing the block again also moved the partitions' clock pins apart: after the
ECO's routing they stood 39 ps apart at SS and 34 ps at FF (run top-eco-4), and
the bank responses into partitions 4 and 5, clocked earliest, missed setup by
20 ps while their hold kept 26 to 28 ps at FF. Each partition's bank port has a
window between setup at SS and hold at FF, and a skew among the partitions moves
some of them out of it. A last step therefore gives each buffer of the
partitions' branch the flavour that puts every partition in the middle of its
window. It measures the effect of each buffer's other flavours alone, on the
worst setup at SS and hold at FF of the paths into and out of each partition,
chooses changes greedily on the sum of those effects, and measures the result.
A slower flavour adds about twice as much delay at SS as at FF, so a later branch
gains about twice as much setup as it loses hold. Like the earlier step, it
changes no layout. Hold misses left inside the top then take a slower flavour on
their data path where setup at SS keeps 10 ps and the partition pins that the cell
drives keep 1 ps of their 20 ps slew budget (a driver slowed there left one bank
response pin at 20.46 ps on release-r1). On run top-eco-5 it left the partitions' clock
pins 12 ps apart at SS, and the top signed off with +8.2 ps of setup at SS and
+1.5 ps of hold at FF; the bank port's window itself is not wider, and hold on
the bank responses keeps 3.5 ps at FF in flat timing.

Clock gates are ICG cells behind ``xseq_clock_gate``, with the test enable tied
to ``scan_en``. They are inferred at the register groups of the walkers, the
prefetch rows, the distributor and the BIST.

The only crossings are between ``tck`` and ``clk``, at the TAP's BIST request
and the status registers. Each goes through ``xseq_sync`` with its data held
stable while the synchronized flag moves. The constraints bound these paths
with a maximum delay that ignores clock latency and remove their hold check,
each with its reason.

Partition views
---------------

The top is built and signed off on the partition's Liberty views, one for each
corner, each written in a session of its own. The timer's model writer gives each
input a scalar setup and hold time at a single input slew, and leaves out the
partition's 5% on-chip variation. Flat timing on run top-eco-3 showed both: pins
that the top reached across the spine with up to 457 ps of slew at SS, such as the
reset into partition 6, missed setup by 29 ps inside the partition, and the bank
responses' setup read 14 ps worse than on the views. Each input therefore has a slew
budget, written into the view as its ``max_transition`` so that the top's repair and
sign-off hold it: 20 ps on the bank responses, whose timing is tightest, and 80 ps
on every other input. The setup times are measured by the timer with the derate at
the budget, and the hold times with the derate at no slew, each the worst case. The
model writer's own values must equal the timer's measured without the derate, which
checks the method on every view.

Flat timing times the port budgets from the register nearest the mean arrival of
the top's own registers, as the top's sign-off does. Linked flat, the mean over all
registers would count the partitions' registers too, whose mean came 53 ps before
the top's at FF.

Resets
------

=========== ============================== ==================================================
reset       at the top's port              inside
=========== ============================== ==================================================
``rst_n``   asynchronous, active low       two-flop synchronizer and two pipeline flops, then
                                           synchronous to ``clk`` in the top's core logic and
                                           every partition
``trst_n``  asynchronous, active low       the TAP alone
=========== ============================== ==================================================

Every flop in the partitions and in the top's core logic has a synchronous
reset, because ASAP7 has no scan flop with an asynchronous reset. Every
partition sees ``rst_n`` through the same number of flops, and the top's core
logic and all eight tiles leave reset in the same cycle. In ``test_mode`` the
synchronizer is bypassed so that scan controls the reset. What each reset does
alone, and which transfers are refused during reset, is specified in
*Ezhou-XSEQ interface*, section Reset.

Scan
----

Both levels are full scan. Every flop that can be scanned becomes an ASAP7 scan
flop (SDFH), and the chains are stitched by location after placement. Each
partition has eight chains, which the top brings straight out to its scan
ports, and the top has five chains of its own. With about 2,800 flops a
partition's chains hold about 350 flops each, against a limit of 600. The top
scans 2,435 flops, more than four chains of 600 can hold, so its five chains
take 487 each. No chain ends on a synchronizer's first stage.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is a rectangle twice as tall as wide at 58% utilization. Its size
is estimated from the cell count.

================================== =====================================
item                               estimate
================================== =====================================
scan flops, 2,800 at 0.36 um2      1,010 um2
other cells, 23,200 at 0.10 um2    2,320 um2
cell area                          3,300 um2
core at 58%                        5,700 um2
outline at 2:1                     53 um wide, 107 um tall
================================== =====================================

This outline is an estimate. The real one is set from the placed cell area of
the first full-size placement, scan flops included. At 20 rows the placed
cells took 3,884 um2, so the core is 57.78 by 115.56 um and the die 58.86 by
117.72 um at 58.2% (run tile-place-rows20).

The data path is bit-sliced across the height. Bit i of the four bank words
enters on the west edge, crosses the crossbar and the rows of its slice, and
leaves as bit i of both lanes on the east edge. The 256-to-128 steering thus
stays inside each slice, and the bank data pins and lane pins are ordered by
bit index. The control band (walkers, arbiter, descriptor queue, slot register,
and the row selects that run vertically to all slices) lies across the middle
of the height, with bits 0 to 31 below it and bits 32 to 63 above it. The bank
request address and valid pins sit on the west edge at the band, and the
descriptor and slot pins on the east edge at it.

Signal pins are on M4 and M6, the horizontal layers. A 107 um edge has 2,229
M4 tracks and 1,671 M6 tracks, and each edge uses about a tenth of them for
pins.

======= ================================================================ ======
edge    ports                                                            pins
======= ================================================================ ======
west    ``bank_req_valid``, ``bank_req_addr``, ``bank_rsp_data``         316
east    lanes (146), descriptor link and slot broadcast (149),           341
        status and counts (26), scan (18), ``clk`` and ``rst_n`` (2)
======= ================================================================ ======

Top floorplan
~~~~~~~~~~~~~

The eight partitions stack in one column at the west side of the top, tile 0
at the south. The pitch of the column is the partition's height plus a channel
of at most 10 um. Where such a channel makes the pitch a whole number of bump
pitches, it is chosen so, and every partition then sits at the same offset to
the bumps. That works for heights of 90 to 100 um (pitch 100 um) or 140 to
150 um (pitch 150 um), but not for the estimated 107 um. The height comes
first. We then take the least channel of at least 2.16 um that puts the pitch
on a 0.192 um grid, where the M4 (48 nm) and M6 (64 nm) tracks of both levels
coincide, so that every partition pin stays on a track of the top. For 107 um
that is a channel of 2.25 um and a column of 872 um. The bump offset then
differs between instances, and the top's IR analysis covers all eight.

West of the column a channel of about 5 um carries the 2,528 bank port
wires straight from the top's west edge to each partition, with a port buffer
on each. The top's west edge carries the bank ports in tile order, each beside
its partition.

East of the column lies the spine, which holds all of the top's standard cells
and the four SRAMs at 54% utilization. Port buffers, repair and the clock tree
add about 15% to the synthesized logic, which the spine's size allows for.

========================================== =====================================
item                                       estimate
========================================== =====================================
cells, 16,000 at 0.12 um2                  1,920 um2
cells with 15% growth                      2,210 um2
SRAMs, 4 of 16.72 by 42 um                 2,809 um2
spine at 54%                               9,300 um2
outline                                    26 um wide, 360 um tall
========================================== =====================================

The spine is centred on the column's height. The four SRAMs stand in one
column at its east side, in tile order and evenly spaced over its height, in
orientation R0 with their pins facing west towards the distributor. They stand
1 um (the row halo) inside the core's east edge. Their M4 supply bars run across
the whole macro, and with the SRAMs at the edge those bars came within 0.02 um of
the core's edge, under the east-edge port pins on M4 (86 shorts in run
top-route-r4). A spine
of the column's full height would sit near 20%, because the SRAM width sets
the spine's width. We keep it compact and set it from the measured area. The strips east of the column above and below the spine are
routing bays for lanes and descriptor links, with repeaters only.

The lanes and the partitions' scan chains run straight east from each
partition to the top's east edge, which carries them in tile order, each scan
port level with its partition pin. The ingress, sync, status, test, clock and
reset ports and the top's own scan ports follow at the spine. Over the SRAMs,
which block M1 to M4, these wires can only use M6, because M5 and M7 run north
to south. The top therefore keeps its M6 straps off the SRAMs. The lanes and
scan wires cross an SRAM at the density of the partition's east edge, 162 wires
in 107 um, which takes about 10% of the M6 tracks over it.

A strip of 1.7 um along the east edge takes the lane and scan port buffers of
the tiles above and below the spine. The die is then about 86 um wide (west channel,
partition, spine and strip) and 876 um tall on the estimated outline. On the
measured partition the die is 91.584 by 962.496 um, the partitions stand at a
pitch of 120 um with channels of 2.28 um, and the spine is at 53.6% (run
top_reset_copies).

Each cell is fenced into its region (spine, the two bays, the west channel) by a
placement group. The SRAMs belong to the spine's group too: the global placer counts
only a group's own fixed cells inside its region, and without them it placed cells
on the SRAMs, which the legalizer then packed into the 10.6 um strip between the
column and the SRAMs at up to 131% of its area, where detailed routing stalled at
about 20,000 violations (runs top-route-r3 and top-route-r4).

The test enables ``scan_en`` and ``test_mode`` are held constant in every mode
that is timed, so the flow's port buffering and repair leave their nets alone.
Each gets a tree of its own on the global placement: leaf buffers for groups of
at most 20 sinks in order of height and one beside each partition's pin, leaves
in stations of at most six within 40 um, and the stations' trunk buffers chained
north and south of the port's buffer, so that no trunk wire is longer than a
station's pitch. The clock gates are copied after the trees are built, and each
copy takes its enables from the original's nets, so a leaf that fed a split gate
then reaches across the spine (692 ps of slew on SE at the snapshot gate's copies
in run top-route-r4). Each leaf's sinks are therefore grouped again by height, and
each group after the first gets a leaf of its own on the nearest trunk buffer.

The legalizer treats a region as a fence for every cell outside its group, and the
clock and repair buffers that come after placement join no group. The regions are
therefore released after detailed placement, and each later legalization of our
own (after the gates are split, after the tree and its repair, and after the
repeaters ahead of global routing) puts them back for its run. Every cell returns
to the region it was placed in, and a new cell joins the region nearest to it.
Without that, the tree stage's legalization moved 51 of the spine's cells into the
bays (run top-route-r4). The flow's legalizations inside its repair after global
routing run without the regions.

The descriptor, slot and reset nets from the spine to partitions 0 and 7 run
about 290 um. The placement estimate saw no slew on them, but once routed their
drivers reached 409 ps, and the reset copy into partition 0 missed setup by
141 ps at SS (run top-route-r4). Ahead of global routing every wire over 200 um
gets repeaters, which land in the bays that it crosses (622 buffers in run
top-route-r6). The flow's repair after global routing then works on routed
parasitics, with a hold margin of 15 ps.

Timing budgets
--------------

Top ports
~~~~~~~~~

The limits give the delays outside the block at its ports, and the rest of
the cycle is shared between the top and the partition. A partition's port
flops and the top's reference registers share only the clock root, and 5% OCV
on the unshared branches of 250 to 300 ps costs about 27 ps. We take
uncertainty and clock OCV off first, then the 5% data derate, and split what
remains.

======================================== ============ ============
item                                     bank port    lanes
======================================== ============ ============
delay outside the block (limit)          578 ps       400 ps
left at the block edge                   310 ps       488 ps
setup uncertainty                        27 ps        27 ps
clock OCV on the unshared branches       27 ps        27 ps
left for data, derated                   256 ps       434 ps
left for data, nominal                   245 ps       413 ps
partition's share                        190 ps       250 ps
top's share                              55 ps        163 ps
======================================== ============ ============

On the bank port the top's share is the west channel's wire and port buffer,
and a port buffer alone takes 35 to 55 ps at SS. The partition's share is its
pin-to-flop path, including clock to output and its own port buffer. The bank
port has the same budget in both directions. On the lanes the top's share
covers only a port buffer and about 30 um across the spine or a routing bay,
and the partition gets the larger part. The ingress belongs to the top alone and
leaves 443 ps for its path to the decoder's first flops.

These shares hold only while the partition's port flops are clocked at the
top's mean register arrival. Flat timing across the hierarchy at SS and FF
confirms the split.

Partition ports
~~~~~~~~~~~~~~~

The partition is timed on its own with the same 27 ps uncertainty, and its
port delays count from the mean clock arrival at its registers. A port delay
therefore leaves the partition its share after the uncertainty.

.. code-block:: text

   port delay = period - uncertainty - share
   bank port:   888 ps - 27 ps - 190 ps = 671 ps

A delay of 888 - 190 = 698 ps would leave only 163 ps, because the partition's
own timing takes the uncertainty off again. Its timing also derates the path
by 5%. A share that the top's split counts as nominal is therefore held about
10 ps tighter inside the partition. We keep that difference as margin for the top's
channel. The clock OCV between the two levels stays in the top's budget, where
flat timing checks it.

The descriptor link, the slot broadcast, the reset and the status outputs run
between flops of the top and of the partition. Of the 888 ps, uncertainty and
clock OCV take 54 ps and the data derate about 40 ps. The partition keeps
300 ps and leaves the top about 490 ps for clock to output, a port buffer and
up to 300 um of buffered route from the spine through a routing bay to the
farthest tile.

The slot broadcast and the reset are the exception. ``slot_active`` decides every
walker's next distance through 11 levels of logic, which took 275 ps in the first
routed partition and missed its 300 ps share by 36 ps at sign-off, and ``rst_n``
reaches every register and clock gate enable through a buffer tree of about
100 ps. The top's slot timer and reset pipeline reached the farthest partition
with 50 to 100 ps to spare in the placed top, so the partition keeps 350 ps of
``slot_count``, ``slot_active`` and ``rst_n`` and the top 444 ps.

================================================= ======== ========= ==========
ports                                             share    input     output
================================================= ======== ========= ==========
``bank_rsp_data``, ``bank_req_*``                 190 ps   671 ps    671 ps
``lane_*``                                        250 ps             611 ps
``desc_valid``, ``desc_data``, ``desc_flush``     300 ps   561 ps
``slot_count``, ``slot_active``, ``rst_n``        350 ps   511 ps
``desc_ready``, ``tile_idle``, ``status_error``,  300 ps             561 ps
``underrun_count``, ``reject_count``
================================================= ======== ========= ==========

Minimum delays are 0 ps on every port. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 5 fF, at both levels. The scan
data ports are idle in functional mode and get the link's 300 ps there, and
4,000 ps of the 10 ns cycle in shift mode.

Power
-----

Grid
~~~~

Bumps sit on a 50 um array over the whole die, VDD and VSS alternating in a
checkerboard, and land on M9. The top owns M9 (vertical) and M8 (horizontal),
and nothing else runs on them. There are at least two M9 straps under every
bump column, and M8 straps cross the whole die. Over the SRAMs M8 is added,
because each SRAM draws 4 mW in 702 um2, or 5.7 W/mm2. The top's M8 straps
drop onto the partitions' supply pins and onto the spine's own grid. Over an
SRAM, M5 straps pick up its M4 supply bars and stack straight to M8, since the
lanes cross the SRAMs on M6. Each stack has five rows of cuts, so that its landing
on M6 stays 0.366 um tall. Stacks across the whole 1.6 um M8 strap left landings
1.536 um tall, against the 640 nm that the rules allow for M6 drawn across its
direction (254 at sign-off in run top-route-r4).

The partition's grid is the same in every instance. It has M1 and M2 rails
along the rows, M5 (vertical) and M6 (horizontal) straps, and M7 straps that
run the full height and are the partition's supply pins. Every M8 strap of the
top lands on every M7 strap of a partition, whatever the instance's offset to
the bumps. The partition still routes its signals on M1 to M6 with the grid in
place. Its strap pitch is set for the return crossbar and the prefetch rows.
Nearly every flop there toggles each cycle, and that is where power density is
highest and M5 and M6 tracks are scarcest.

IR drop
~~~~~~~

The static drop limit is 3% per rail at 1.25 times the peak-workload power.
The two levels' drops add, and the limit is shared between them. Sign-off
measures the drop at the peak workload itself. Static drop scales with power,
and each share is therefore divided by 1.25.

============================================= ===================== ==============
level                                         at 1.25 times peak    at peak
============================================= ===================== ==============
partition, from its M7 pins to its cells      0.5%                  0.4%
top, from the bumps to the partitions' pins   2.5%                  2.0%
and the top's own cells
both                                          3.0%                  2.4%
============================================= ===================== ==============

The top takes the larger share because the checkerboard gives each rail one
bump per 5,000 um2, twice the area of a grid with each rail's bumps at 50 um,
and the drop across the top's straps grows with that area. Sign-off's supply
sources are the M9 strap points under each bump's 16 um pad, written by a
script from the bump array, because one point a bump would overstate the drop.
An early drop map of the top at placement checks the split before routing.

The peak workload is a bench run at each level. Both lanes are filled every
cycle from conflict-free walks over random data, and at the top all eight
tiles do so while the program SRAMs are read every cycle. The power of that
run, and the worst drop per rail with its location, come from the sign-off IR
runs and are in the run records.

Verification
------------

The reference models and the benches are written from *Ezhou-XSEQ interface*.
``xseq_tile_tb`` drives the descriptor feed and slot broadcast and models the
tile memory with its two-cycle latency. ``xseq_top_tb`` drives configuration
packets, ``sync_start``, the TAP and all 32 bank ports. At each level one run
is the peak workload and prints ``FIGURE lane_gbps``, which is held to the
limits above. Two Murphi models (``make model``) check the descriptor link
with the bank port's messages and the partition pipeline (issue window,
bypass, skip of late words and row reuse). The faults found when this plan was
reviewed, and the run that covers each, are listed in
*Ezhou-XSEQ design review*.

Sign-off runs at both levels and checks the locked limits. Our own scripts
measure what it does not: utilization of the partition and of the spine, the
Vt mix (SLVT at most 25% of cells), clock skew and insertion, flat timing
across the hierarchy, scan shift through every chain, a four-state simulation
after reset, and the floorplan and scan rules.

RTL freeze
----------

The RTL is frozen at commit 9d228b2, the last change under ``rtl/`` (the top's
fifth scan chain). The clock trees, routing and the first sign-off runs of both
levels were made on it. From here on an RTL change needs a reason from a report,
a review finding or a failing test, named in its commit message, and CI checks
coverage at both levels together with the bench and the mutants.
