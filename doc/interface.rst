Ezhou-XSEQ interface
====================

This document gives what is seen at the ports of ``xseq_tile`` and ``xseq_top``
and in the registers that the test access port reads, cycle by cycle. The
benches and the reference models are written from it. A cycle is one period of
``clk`` and a port value "in cycle c" is the value that the rising edge at the
end of cycle c samples. ``R`` is ``PREFETCH_ROWS / 2``, the number of prefetch
rows of one lane (8 in the planned size).

Partition ``xseq_tile``
-----------------------

Ports
~~~~~

All ports are synchronous to ``clk``. Vectors are little-endian, and bank ``b``
or lane ``l`` of a bus occupies the slice ``[W*b + W-1 : W*b]``.

================== ===== ===== ==========================================================
port               dir   bits  use
================== ===== ===== ==========================================================
clk                in    1     core clock
rst_n              in    1     synchronous reset, active low
bank_req_valid     out   4     read request to bank b
bank_req_addr      out   4x14  word address inside bank b (word address bits 15:2)
bank_rsp_data      in    4x64  read data of bank b, two cycles after its request
lane_valid         out   2     lane l carries a word in this cycle
lane_data          out   2x64  word of lane l
lane_tag           out   2x7   tag of the word's descriptor
lane_parity        out   2     even parity over lane_data and lane_tag of lane l
desc_valid         in    1     descriptor beat offered
desc_ready         out   1     descriptor beat accepted when both are high
desc_data          in    128   descriptor
desc_flush         in    1     discard queued and loaded descriptors
slot_count         in    17    issue count of the current exchange
slot_active        in    1     an exchange is running
tile_idle          out   1     nothing queued, loaded, in flight or held in a row
status_error       out   1     underrun or rejected descriptor since the counts cleared
underrun_count     out   16    words skipped since the exchange started (saturating)
reject_count       out   8     descriptors rejected since reset or flush (saturating)
scan_en            in    1     scan shift enable, and test enable of the clock gates
test_mode          in    1     scan test mode
scan_in            in    8     scan chain inputs
scan_out           out   8     scan chain outputs, tied low before scan insertion
================== ===== ===== ==========================================================

Every output is driven by a flip-flop, apart from ``scan_out`` after scan
insertion.

Descriptor
~~~~~~~~~~

A descriptor is 128 bits. In the program SRAMs, bits 63:0 are the even word and
bits 127:64 the odd word.

======== ============== ====================================================
bits     field          meaning
======== ============== ====================================================
15:0     base           tile memory word address of the first word
31:16    stride0        step of dimension 0, two's complement, in words
47:32    stride1        step of dimension 1
63:48    stride2        step of dimension 2
73:64    count0_m1      words in dimension 0, minus one (1 to 1024 words)
83:74    count1_m1      rows in dimension 1, minus one
93:84    count2_m1      planes in dimension 2, minus one
109:94   start_slot     lane slot of the first word
110      lane           lane 0 or 1
117:111  tag            tag sent with every word of the descriptor
127:118  reserved       ignored
======== ============== ====================================================

The descriptor has ``N = (count0_m1+1) * (count1_m1+1) * (count2_m1+1)``
words. Word ``k`` is sent in lane slot ``start_slot + k``. The address of word
``k`` with indices ``(i0, i1, i2)``, where ``i0`` runs fastest, is
``base + i0*stride0 + i1*stride1 + i2*stride2`` modulo 2^16. The low two bits
of the word address select the bank and bits 15:2 go out on
``bank_req_addr``.

Descriptor link and queue
~~~~~~~~~~~~~~~~~~~~~~~~~

A beat is transferred in every cycle in which ``rst_n``, ``desc_valid`` and
``desc_ready`` are all high. The queue holds two descriptors. Its occupancy
rises in the cycle after a beat is transferred and falls in the cycle after its
head is loaded or rejected. ``desc_ready`` is a registered output: it is low
from the second cycle of reset through the first cycle after ``rst_n`` rises,
and otherwise high in cycle c+1 exactly when the occupancy of cycle c+1 is
below two. In the first cycle of reset it still shows its old value, which is
why a transfer also needs ``rst_n`` high. A
beat transferred in a cycle in which ``desc_flush`` is high is discarded.

In every cycle the head of the queue is examined in this order:

#. If its last slot ``start_slot + N - 1`` is above 65535, it is rejected.
#. If its ``start_slot`` is below the lane's next free slot, it is rejected.
   Each lane keeps a next free slot, 0 after reset, flush and the end of an
   exchange. A loaded descriptor sets it to ``start_slot + N``. The programs
   must therefore list the descriptors of each lane in slot order, and two
   descriptors never claim the same slot of one lane.
#. Otherwise it is loaded into the lowest-numbered free walker, if any.

A rejected descriptor is removed from the queue and counted in
``reject_count``. A beat accepted in cycle c can be examined from cycle c+3, since the word
count takes two pipeline stages, and a walker that is loaded in cycle c holds
the descriptor from cycle c+1. A row's valid bit clears whenever its slot is
loaded into the lane flip-flops, also when the slot's word came by the bypass.
``tile_idle`` and ``status_error`` follow their rules through reset too. A
walker becomes free in the cycle after it has granted or skipped its last word.

Time base
~~~~~~~~~

The top drives ``slot_count = 0`` with ``slot_active = 1`` in the first cycle
of an exchange, d0, and increments ``slot_count`` by one in every following
cycle until ``slot_active`` falls. The tile registers both once. The issue
count ``IC`` of cycle c is the ``slot_count`` of cycle c-1, valid while the
registered ``slot_active`` is high.

Lane slot s is on the lane ports in cycle ``T(s) = d0 + s + R + 5``, the cycle
in which ``slot_count`` equals ``s + R + 5``. This fixed lead of ``R + 5``
cycles lets the first descriptors of an exchange start on time, because the
walkers hold them before ``d0``.

Issue window and underruns
~~~~~~~~~~~~~~~~~~~~~~~~~~

A walker that holds word ``k`` (slot ``s = start_slot + k``) in cycle c
compares ``D = IC - s``.

- ``D < 0``: the window has not opened, and the walker waits.
- ``0 <= D <= R``: the walker requests the word's bank. With a grant it moves
  to the next word. Without one it keeps the word, unless ``D = R``, in which
  case the word would be late: it is skipped and counted, and the walker moves
  to the next word.
- ``D > R``: the word is already late, so the walker makes no request, skips
  two words in this cycle (one if only one is left) and counts each of them.
  A walker that was loaded after its first slot's window had closed catches up
  this way at one slot a cycle.

A granted request is at the bank port in cycle c+1 and its data returns in
cycle c+2 (the bench memory answers in the cycle after the request). The data
is held in a prefetch row and leaves on the lane at ``T(s)``. A word granted at
``D = R``, the last cycle that still meets its slot, is in the response
flip-flops in cycle ``T(s) - 1`` and goes straight to the lane flip-flops
without writing its row. The window is ``R + 1`` grant cycles, so a walker absorbs exactly ``R``
cycles of bank-conflict slip, and a slip of ``R + 1`` skips one word.

Every skipped word adds one to ``underrun_count`` (saturating at 65535), so
only a slot that a loaded walker has reached can underrun. Its lane slot goes
out with ``lane_valid`` low. Slots that no descriptor claims also go out with
``lane_valid`` low, and count nothing. Up to eight skips can happen in one
cycle, two for each walker.

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank has a round-robin pointer, 0 after reset. In each cycle the bank is
granted to the first requesting walker at or after the pointer, in the order
pointer, pointer+1, ... modulo 4, and the pointer then moves to the granted
walker plus one. A bank with no request keeps its pointer. A walker requests
one bank at most. ``bank_req_addr`` of a bank keeps its last value when the
bank is not requested (0 after reset).

Prefetch rows and lanes
~~~~~~~~~~~~~~~~~~~~~~~

The word for slot s of lane l lives in row ``s mod R`` of that lane's R rows,
with its tag and a valid bit. The rules where row writes meet:

- A word that goes straight to the lane (the bypass) never writes its row or
  the row's valid bit. The bypass is chosen by comparing the word's full slot
  number with the slot being loaded into the lane flip-flops.
- When a row's slot leaves and a new word for the slot R later is written into
  the same row at the same edge, the new word and its valid bit are kept.

The lane flip-flops load, for lane l in cycle ``T(s) - 1``, the bypass word of
slot s if there is one, else row ``s mod R`` if it is valid, else nothing.
``lane_valid`` is then high with the word, its tag and
``lane_parity = ^{lane_data, lane_tag}``. With ``lane_valid`` low, lane data,
tag and parity are all zero.

Flush, idle, status and reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``desc_flush`` high in a cycle empties the queue and every walker, sets both
lanes' next free slots to 0 and clears ``reject_count``. Requests in flight,
rows and lanes are left as they are. A flush wins over a reject or a load of
the queue head in the same cycle. The top flushes a tile only outside its
exchange, when nothing is in flight.

``tile_idle`` is high in cycle c when in cycle c-1 the queue was empty, no
walker held a descriptor, no granted word was between the request flip-flops
and the lanes, and no row was valid.

``underrun_count`` clears in the cycle in which ``slot_active`` rises (high,
and low in the cycle before). Let f be the first cycle in which
``slot_active`` is low at the tile after an exchange. Each lane's next free
slot clears at the end of cycle f+1, and a descriptor accepted in cycle f or
later is examined after the clear. The top therefore offers no descriptor of
the next exchange before cycle f.
``status_error`` is high in cycle c when either count was non-zero in cycle
c-1.

``rst_n`` low clears the queue, the walkers, the arbiter pointers, every
pipeline valid bit, the rows' valid bits, the lanes, the counts and the next
free slots. Responses to requests made before or during reset are ignored.
After ``rst_n`` rises the tile accepts a descriptor from its second cycle on.

Top ``xseq_top``
----------------

Ports
~~~~~

================== ===== ======= ===========================================================
port               dir   bits    use
================== ===== ======= ===========================================================
clk                in    1       core clock
rst_n              in    1       core reset, active low, asynchronous
bank_req_valid     out   32      tile t, bank b at index 4t+b
bank_req_addr      out   32x14   as the partition's
bank_rsp_data      in    32x64   as the partition's
lane_valid         out   16      tile t, lane l at index 2t+l
lane_data          out   16x64
lane_tag           out   16x7
lane_parity        out   16
ingress_valid      in    1       configuration word valid
ingress_data       in    64      configuration word
sync_start         in    1       start an exchange
sync_done          out   1       one-cycle pulse at the end of an exchange
status_error       out   1       any tile's status_error or a non-zero top count
tck                in    1       test clock, asynchronous to clk
tms                in    1       test mode select
tdi                in    1       test data in
tdo                out   1       test data out, changes on the falling edge of tck
trst_n             in    1       test reset, active low, asynchronous
scan_en            in    1       scan shift enable
test_mode          in    1       scan test mode, bypasses the reset synchronizer
scan_in            in    69      tile t chain k at index 8t+k, the top's own at 64 to 68
scan_out           out   69      as scan_in, tied low before scan insertion
================== ===== ======= ===========================================================

The bank ports and lanes are the partitions' own, with no flip-flop of the top
in between, so their timing at the top's ports is the partition's.

Reset
~~~~~

``rst_n`` passes a two-flop synchronizer and then two pipeline flip-flops, so
the top's core logic and all eight tiles are reset together. They are in reset
from the third rising edge after ``rst_n`` falls, and their first active cycle
begins at the fourth rising edge after it rises. Nothing at ``ingress`` or
``sync_start`` is taken in a reset cycle, the last one included, and a BIST
request that arrives during reset is dropped without setting the refused bit.
``rst_n`` must stay low for at least five ``clk`` cycles. The program
SRAMs keep their contents, but every program is marked unloaded, so a COMMIT
is needed before the next exchange. A BIST run in progress is abandoned. The
top's ``status_error`` is low from the third rising edge after ``rst_n``
falls.
``trst_n`` resets the test access port alone, and the core logic, a BIST run
included, goes on.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is a header word and its payload on consecutive cycles with
``ingress_valid`` high. A header is a valid word after a cycle with
``ingress_valid`` low, so packets are separated by at least one idle cycle. A
valid word after a valid word is payload. After reset, payload words are
discarded until a header arrives, so the rest of a packet cut by reset is never
parsed. The ingress port is sampled in reset too, so a packet whose header
comes in the first cycle after reset, following an idle cycle, is taken.

============ ====== ======================================================================
header bits  field  meaning
============ ====== ======================================================================
63:60        opcode 1 PROGRAM_WRITE, 2 COMMIT, 3 CLEAR_STATUS, others are errors
58:56        tile   tile of PROGRAM_WRITE and COMMIT
54:48        word   first program word of PROGRAM_WRITE (descriptor i has words 2i and 2i+1)
38:32        count  descriptors of COMMIT, 0 to 64
============ ====== ======================================================================

Other header bits are ignored.

- PROGRAM_WRITE writes its payload words to consecutive program words of the
  tile from ``word`` on. A payload word beyond word 127 is dropped and counted
  as a packet error. A word is accepted only if no BIST is running and neither
  tile of its SRAM is in an exchange. Otherwise it is dropped and counted in
  ``write_drop_count``. Every accepted word marks its tile unloaded and flushes
  it, so a tile never holds old and new descriptors together, and a descriptor
  read half before the write is discarded.
- COMMIT marks the tile loaded with ``count`` descriptors. It is accepted only
  if no BIST is running and the tile is not in an exchange, and otherwise
  dropped and counted in ``write_drop_count``. A count above 64 is a packet
  error and changes nothing. Payload words after a COMMIT or CLEAR_STATUS
  header are packet errors.
- CLEAR_STATUS clears ``write_drop_count``, ``sync_ignored_count`` and
  ``packet_error_count``.
- A header with another opcode is a packet error and its payload is discarded.

Each count is eight bits and saturates at 255. The members of an exchange are
the tiles that were loaded before any configuration word of the cycle in which
``sync_start`` is accepted. A program word in that cycle therefore leaves its
tile a member with no program, and a COMMIT in that cycle makes an unloaded
tile a non-member that waits for the exchange to end. A COMMIT in that cycle of
a tile that was already loaded keeps it a member and restarts its program from
descriptor 0.

Every accepted program word, COMMIT and BIST start at the ingress or core in
port cycle c raises ``desc_flush`` of the tiles it affects in cycle c+2. For a
BIST start accepted in core cycle a, c is a-1, the port cycle whose
``ingress_valid`` the acceptance reads, so the flush comes in cycle a+1. A
COMMIT flushes its tile and restarts its program from descriptor 0, also when
the tile was already loaded.

Program SRAMs and distribution
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SRAM k holds the programs of tiles 2k and 2k+1: program word w of tile t is at
address ``{t[0], w[6:0]}``. Each SRAM has one port, shared in the fixed order
BIST, configuration write, distributor read. The distributor alternates
between the two tiles of an SRAM, reads a descriptor's two words in order, and
offers it on the tile's link, so at peak each tile receives a descriptor every
four cycles.

The distributor hands a loaded tile's descriptors 0 to ``count-1`` over in
order. Per SRAM a descriptor is read as its even word and then its odd word on
the next free port cycle, and when both tiles of an SRAM can be served they
alternate, tile 2k first after reset. An even read in cycle P raises
``desc_valid`` in cycle P+4, so a COMMIT at the ingress port in cycle c gives
the first ``desc_valid`` in cycle c+6. A tile's next descriptor is read only
when the tile has no read in flight and its link is empty, or offers a
descriptor for the first time with ``desc_ready`` high in the cycle before, so
that the beat is taken in this cycle. The distributor therefore never reads
more than one descriptor ahead of a stalled link. Outside an exchange it fills the tile's queue and idle walkers ahead of
``sync_start``. When an exchange ends, it starts every loaded tile's program
from descriptor 0 again, for the next exchange. A tile that is loaded while an
exchange runs without it waits for that exchange to end. A COMMIT that waits
for an exchange to end gives its first ``desc_valid`` at the later of c+6 and
five cycles after ``sync_done``, or later while the SRAM's port serves the
other tile.

Exchange and slot timer
~~~~~~~~~~~~~~~~~~~~~~~

An exchange starts when ``sync_start`` is high in cycle c, no exchange is
running and no BIST is running. The tiles then see ``slot_active = 1`` and
``slot_count = 0`` in cycle c+3, and lane slot 0 is on the lanes in cycle
``c + R + 8``. Every tile that is loaded at the start is in the exchange. All eight
tiles see ``slot_active`` and ``slot_count``, so every tile's
``underrun_count`` clears when an exchange starts. ``sync_start`` high during an
exchange is ignored. ``sync_start`` high while BIST runs is ignored and counted
in ``sync_ignored_count``.

A tile's part ends in the first cycle y in which it is unloaded or has had all
its descriptors handed over, and has no read in flight, an empty link, no
descriptor handed over in cycle y-1 and ``tile_idle`` high. A program word at
the port in cycle c unloads its tile from cycle c+2. When every member's part
has ended, ``slot_active`` falls at the tiles and ``sync_done`` pulses high in
cycle y+1. When the members' last descriptors are sent, this is within 8 cycles
of the last lane word. An exchange with no members has ``slot_active`` high
only in cycle c+3 and ``sync_done`` in cycle c+4.

From the ``sync_done`` cycle on, ``sync_start``, configuration words and BIST
starts are treated as outside the exchange. A BIST start counts at port cycle
a-1 of the core cycle a in which it is judged, so one judged in the
``sync_done`` cycle itself is refused. The distributor's first offer for the
next exchange comes at least five cycles later. After ``sync_done`` in cycle x
a tile's walkers hold descriptor i of its program from cycle x+9+4i at the
earliest, and from x+11+4i in the tile of an SRAM that is served second. After
a COMMIT at port cycle c they hold it from c+10+4i at the earliest. A
descriptor that a walker first holds after the window of its first slot has
closed loses its first words, and one first held at ``D > 0`` absorbs only
``R - D`` cycles of bank-conflict slip. For example, at R = 10 a tile served
second holds descriptor 1 from x+15. If that descriptor starts at slot 0 and
``sync_start`` comes in the ``sync_done`` cycle, the window of slot 0 has
closed and its first two words are skipped. With ``sync_start`` one cycle later
the walker holds it in the last cycle of the window.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all four SRAMs in parallel, with all-zero and all-one
words: up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0). A run
ends within 2,600 cycles of its acceptance and leaves every SRAM at zero. A read that differs
from the expected word marks its SRAM failed.

A start request from the test access port is accepted in core cycle a only
if, at the port in cycle a-1, no exchange is running, ``ingress_valid`` is low
and ``sync_start`` is low (a tie goes to ``sync_start``), and no BIST is
running. A refused request sets the refused bit. An accepted one clears it,
marks every program unloaded and flushes every tile. Its memory operations run
in cycles a+1 to a+2560 and busy falls at the end of a+2563. ``sync_start``,
program words and COMMIT at the port in cycles a to a+2562 meet the run.
During a run pass is low and the failed bits gather. A new request is taken
only once the previous request and its acknowledge have both returned low.

Test access port
~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register (captures
``0001``). ``trst_n`` and the Test-Logic-Reset state select IDCODE.

=========== ====== ====== =============================================================
instruction code   bits   data register
=========== ====== ====== =============================================================
IDCODE      0001   32     ``0x1005E001`` (manufacturer field unassigned)
BIST_CTRL   0010   1      BIST start request, below
BIST_STATUS 0011   8      BIST status, below
STATUS      0100   224    status snapshot, below
BYPASS      1111   1      bypass; every other code selects it too
=========== ====== ====== =============================================================

BIST_STATUS: bit 0 busy, bit 1 done (a run has ended since ``rst_n``), bit 2
pass (the last run found no error), bit 3 refused (the last request was
refused), bits 7:4 failed SRAMs of the last run. ``rst_n`` clears every bit of
BIST_STATUS. It reaches the ``tck`` side up to seven ``tck`` cycles after the
core changes it. In BIST_CTRL, Update-DR with 1 raises a start request, which
clears itself once the core has accepted or refused it, and Update-DR with 0
changes nothing. Capture-DR reads the request. Update-IR and Update-DR act on
the falling edge of ``tck``, and ``tdo`` holds its value outside the shift
states.

STATUS: for tile t, bits ``24t+15 : 24t`` are ``underrun_count`` and
``24t+23 : 24t+16`` are ``reject_count``. Bits 199:192 are
``write_drop_count``, 207:200 ``sync_ignored_count``, 215:208
``packet_error_count`` and 223:216 each tile's ``status_error``. The core takes
the snapshot when Update-IR selects STATUS. It is ready three ``tck`` edges
later, and a Capture-DR before that reads zeros. A count changed by the word
or ``sync_start`` of port cycle c shows its new value from cycle c+2.
``status_error`` in cycle c+1 shows any tile's ``status_error`` or a non-zero
count of cycle c. A
CLEAR_STATUS clears the counts before a same-cycle ignored ``sync_start`` is
counted. A program word beyond 127 and a COMMIT count above 64 are packet
errors, not drops. The BIST request and both status registers cross
between ``tck`` and ``clk`` through synchronizers, with the data held stable
while the synchronized flag moves.
