Ezhou-XSEQ design review
========================

The plan was reviewed before any design work, against the requirements alone.
Concrete cases were worked through it in three groups, which were ordinary
operation (O), limits, errors and mode changes (L), and budgets (B), its
budgets were recomputed, and only faults that a failing case could show were
kept. A second reading of the plan against the requirements added four cases
(C). Every finding below was fixed in the plan and in *Ezhou-XSEQ interface*.

The review found these sound: the five-cycle pipeline against the two-cycle
bank port, the throughput of a tile and of the block, one descriptor every four
cycles against eight-word descriptors, the 1,024 program words against four
SRAMs, the partition's pins and the 2,528 bank wires against the edges'
tracks, the 310, 488 and 443 ps port budgets, the grant loop at about 500 ps at
SS, hold on the bank requests at FF, and resets dropping the bank responses in
flight.

R is ``PREFETCH_ROWS``/2, the rows of one lane. In the last column a bench run
is a run of ``xseq_tile_tb`` or ``xseq_top_tb`` with its ``+test`` name, and
a flow run has its record in the run records. A planned run has not been made
yet.

.. list-table::
   :header-rows: 1
   :widths: 7 36 8 29 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1, L1
     - With 16 rows the row of slot s is free only from the edge at which slot
       s-8 leaves, and the word must be in it a cycle before its slot. A
       walker then has only eight grant cycles, and a slip of exactly R
       cycles already underruns.
     - serious
     - A word that returns in the cycle before its slot goes straight from the
       crossbar into the lane flops. The window is R+1 grant cycles and
       absorbs exactly R cycles of slip.
     - Bench run ``xseq_tile_tb`` slip (a slip of R cycles gives no underrun,
       and R+1 gives one). Murphi pipeline model.
   * - O2
     - A program starts at slot 0. If lane slot 0 came a cycle or two
       after ``sync_start``, its word would need a grant at least five cycles
       earlier, and every exchange would open with ten or more underruns on
       each lane.
     - serious
     - Descriptors are handed out as soon as a program is committed, and the
       walkers hold them before the exchange. The broadcast count leads the
       lane slot by R+5 cycles, so lane slot 0 is on the lanes R+8 cycles
       after ``sync_start``.
     - Bench runs ``xseq_tile_tb`` lead and ``xseq_top_tb`` lead.
   * - O3
     - If every empty row counted as an underrun, an idle lane would count all
       its slots and every gap between two descriptors would raise
       ``status_error``.
     - serious
     - Only a word that a loaded walker has reached and skipped is counted.
       Unclaimed slots carry ``lane_valid`` low and count nothing.
     - Bench runs ``xseq_tile_tb`` idle and late_load.
   * - O4
     - Descriptor A (tag 5, slots 0 to 7) and B (tag 9, slots 8 to 15) share
       lane 0. B's first words sit in rows while A's last words still wait, so
       one tag register for the lane sends some of them with the wrong tag.
     - minor
     - Each row holds its word's tag and a valid bit.
     - Bench run ``xseq_tile_tb`` tags.
   * - O5, L6
     - SRAM 0 is read every cycle while tiles 0 and 1 are in an exchange. A
       128-word program write then stalls their descriptors for 128 cycles,
       and a write between the two reads of one descriptor tears it.
     - minor
     - A program word is dropped and counted in ``write_drop_count`` while
       either tile of its SRAM is in an exchange, and a COMMIT while its own
       tile is.
     - Bench run ``xseq_top_tb`` config_during_exchange.
   * - L2
     - A BIST start from the TAP in mid-exchange holds the SRAM ports for
       about 2,560 cycles and leaves zero words that the distributor hands
       out as descriptors. A reset of one clock domain after BIST can replay
       the old start request.
     - serious
     - BIST starts only with no exchange and the decoder between packets, and
       a refused start sets the refused bit. ``sync_start`` during BIST is
       ignored and counted. An accepted start marks every program unloaded.
       The core side of the start handshake resets from the synchronized
       request level.
     - Bench runs ``xseq_top_tb`` bist_refused (refusal, then ``rst_n`` alone
       and ``trst_n`` alone start nothing), bist_pass (programs unloaded,
       ``sync_start`` ignored and counted) and bist_sync_tie (``sync_start``
       in the last port cycle that meets a run is ignored, and one a cycle
       later starts an exchange).
   * - L3
     - A 129-word PROGRAM_WRITE is cut by ``rst_n`` at word 40, and reset ends
       at word 60. The decoder takes word 61 as a header and the words after
       it as payload, and old program data lands in random program words and
       registers.
     - serious
     - Packets are separated by at least one idle cycle. After reset the
       decoder drops payload words until a header follows an idle cycle.
       During BIST it keeps parsing and drops and counts the writes.
     - Bench runs ``xseq_top_tb`` reset_packet and reset_exchange.
   * - L4
     - Walkers 0 and 1 both step by 4 through bank 0 and fall eight cycles
       behind. If they kept requesting their late words, they would take half
       the grants of every bank they share with walkers 2 and 3, whose correct
       programs would then underrun too.
     - serious
     - A walker never requests a word that would be late. It skips the word,
       counts it and goes on, and a late word never returns to a reused row.
     - Bench run ``xseq_tile_tb`` isolation. Murphi pipeline model.
   * - L5
     - With 24 rows (R = 12), a descriptor from slot 65530 that ran past 65535
       would put slots 65532 and 0 into row 0 only four slots apart, and one
       word would silently replace the other.
     - minor
     - A descriptor whose last slot is above 65535 is rejected and counted in
       ``reject_count``.
     - Bench run ``xseq_tile_tb`` reject.
   * - B1
     - 26,000 cells with about 2,800 scan flops take about 3,300 um2, so 58%
       at 2:1 gives about 53 by 107 um. A partition pitch of 100 um is then
       impossible, and a pitch of 150 um needs a 43 um channel against the
       10 um limit.
     - serious
     - The outline is set from the placed cell area, scan flops included. The
       pitch is the height plus a channel of at most 10 um, bump offsets may
       differ between instances, and the top's IR analysis covers all eight.
     - Flow runs tile-place-rows20 (outline 58.86 x 117.72 um at 58.2%) and
       top_place with top_ir_early.
   * - B2
     - Taking only uncertainty off the bank port's 310 ps leaves 283 ps. The
       partition's port flops and the top's reference registers share only
       the clock root, and 5% OCV on branches of 250 to 300 ps costs about
       27 ps more, and the 5% data derate leaves about 245 ps. A port buffer
       alone takes 35 to 55 ps at SS.
     - serious
     - Clock OCV comes off first. The top's west channel gets about 55 ps and
       the partition about 190 ps, a port delay of 671 ps in its own timing.
       The top's tree is built to the partition's insertion delay to keep the
       unshared branches short.
     - Flat timing across the hierarchy at SS and FF (``scripts/flat_timing/run.sh``):
       on run top-eco-5 bank responses into the partitions kept +14.6 ps of
       setup at SS and +3.5 ps of hold at FF. On run release-r1, with the
       top's column clock tree, they miss: -4.3 ps of setup at SS into
       partition 0 and -0.7 ps of hold at FF into partition 4, and sign-off
       reads -11.0 and -0.26 ps (pending). The branches still share only the
       clock port. On run release-r2 each partition's window (setup at SS plus
       hold at FF) was -8.3 to +23.9 ps in sign-off and -1.8 to +30.8 ps in flat
       timing, after an ECO fault at partition 7's reset; the ECO run again
       without it left -12.7 to +1.6 ps in its own extraction. Open (run records
       release-r1 and release-r2).
   * - B3
     - The checkerboard gives each rail one bump per 5,000 um2. Near
       1.4 W/mm2 the top's drop came to about 4.7% with one source point a
       bump and 2.3% with pad-sized sources, both over the 1.8% first planned
       for the top.
     - serious
     - Sources are the M9 strap points under each bump's 16 um pad. M8 and M9
       are wide, dense straps, and M8 keeps its dense pitch over the SRAMs. The split is
       0.4% for the partition and 2.0% for the top at peak (0.5% and 2.5% at
       1.25 times).
     - Flow runs top_ir_early and tile-grid-ir. Planned run, not yet
       made: sign-off ``ir`` at both levels.
   * - B4
     - 16,000 cells at 0.12 um2 and 2,809 um2 of SRAM fill a spine of 26 by
       320 um to 57% at synthesis and about 60% once placed, over the 54%
       target.
     - minor
     - The spine is planned at about 26 by 360 um and set from the measured
       area.
     - Flow run top_place (spine utilization).
   * - B5
     - The SRAMs block M1 to M4, and M5 and M7 run north to south, so a lane
       crossing the SRAMs eastwards has only M6. M6 straps of the top over
       the SRAMs would take those tracks.
     - minor
     - The lanes cross the SRAMs on M6, and the top keeps its M6 straps off
       the SRAMs.
     - Planned run, not yet made: global route of the top with no overflow
       over the SRAMs.
   * - C1
     - Tile 0's program is committed and the distributor has filled its queue
       and walkers. A PROGRAM_WRITE of descriptor 0 is accepted, since no
       exchange runs, but a walker keeps the old descriptor and sends from the
       old addresses, with good parity, at the next ``sync_start``. A write
       between the distributor's two reads of a descriptor mixes old and new
       words.
     - serious
     - Every accepted program word marks its tile unloaded and flushes the
       tile's queue and walkers (``desc_flush``). COMMIT restarts
       distribution from descriptor 0.
     - Bench run ``xseq_top_tb`` rewrite. Murphi link model.
   * - C2
     - R = 8. Descriptor A's only word, for slot 0, slips eight cycles and is
       granted in the last cycle of its window. In the same cycle descriptor
       B's word for slot 8 is granted from another bank, in the first cycle of
       its window. Both reach the crossbar in the cycle before slot 0 and both
       map to row 0. If A's word writes the row, slot 8 carries A's data with
       good parity, and a bypass chosen by row index can put B's word in
       slot 0.
     - serious
     - The bypassed word never writes its row or the row's valid bit, and the
       bypass is chosen by the full slot number. When a slot leaves its row
       and a new word is written there at the same edge, the new word and its
       valid bit are kept.
     - Bench run ``xseq_tile_tb`` bypass_row. Murphi pipeline model.
   * - C3
     - The broadcast count leads the lane slot by R+5 cycles (13 with R = 8).
       With a 16-bit count, a word for slot 65535 that loses its first grant
       sees the count wrap to 0 and waits for a window that never opens, so
       the exchange never ends. A count that stops at 65535 never sends the
       last slots.
     - serious
     - ``slot_count`` is 17 bits and runs to 65535 plus the lead, and the
       walkers and the emitter compare slots at that width. The descriptor's
       slot field stays 16 bits.
     - Bench run ``xseq_tile_tb`` reject (a descriptor ending at slot 65535
       whose last word slips still sends every word).
   * - C4
     - All programs are loaded and the block is idle. The TAP's BIST start
       leaves its synchronizer in the same core cycle as ``sync_start``. The
       BIST sees no exchange and accepts, and the slot timer sees no BIST and
       accepts too. March C- then overwrites the programs while the
       distributor reads them.
     - serious
     - Both requests meet at one arbitration point in the core clock domain.
       In a tie ``sync_start`` wins, and the BIST start is refused and
       reported in the refused bit of BIST_STATUS.
     - Bench run ``xseq_top_tb`` bist_sync_tie.
