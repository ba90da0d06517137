Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review of the plan added the cases
S1 to S5. Each row gives the failing case, its severity, the fix that the
specification now carries, and the testbench run or flow run that covers it.
Runs are the plusargs names of the top-level testbench (`+test=NAME`).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The APB control register is gated by its write strobe. During an
       8-cycle presetn no transfer is accepted, so the gate never opens and
       the register keeps its old value. The walk tag, clocked only at walk
       start, survives rst_core_n in the same way.
     - high
     - The reset is ORed into the enable of every clock gate in front of
       registers that take a reset. Gated data-only registers take no reset.
     - reset_core, reset_apb and reset_both, which first drive every control register away from its reset value; the four-state check in tests/xcheck
   * - R2
     - A vol tick's refresh of option 5 reads the record, a load of option 5
       follows, and the refresh writes the old record back over the load.
       A load that sets loaded with zero derived terms can be walked before
       its terms exist.
     - high
     - A load goes through the refresh path and is never dropped. Only the
       refresh write-back writes the record and sets loaded. The prior clear
       waits for in-flight write-backs of that option.
     - races (reloads swept over 48 cycles each side of the option's own record read, load behind a vol tick and the reverse)
   * - R3
     - A spot tick four cycles before a walk's last read starts the next walk
       at once, but its terms reach the tiles eight cycles later, so 16
       options mix two spots. A walk requested by a vol tick reuses a tag
       whose bank holds the spot of two walks back.
     - high
     - A walk starts at a frame boundary at which its terms reach the tiles
       in time, and the current terms are sent into the new tag's bank at
       every walk start.
     - races (a spot tick in each of the last 12 cycles of a walk, a vol-triggered walk after two spot walks), bit-exact
   * - R4
     - A walk started at cycle 0 ends at 1,022, the next starts at 1,023, its
       reads fall in the APB slots and a tile gets records three cycles
       apart.
     - medium
     - One free-running frame counter. Every walk starts on slot 0, 1,024
       cycles after the previous one when back to back.
     - the walk-start check in every run, and the workload's chain_cycles (1,024) and latency_cycles (43)
   * - R5
     - One vol tick per cycle for options 0 to 19, all in bank 0, fills a
       16-entry queue that drains one entry in four cycles, and later ticks
       are dropped.
     - high
     - Spot takes one issue slot per frame and refreshes three. The feed
       contract is stated in doc/interface.rst. Beyond it a tick is dropped,
       counted and flagged.
     - contract (no drop at the contract rate, and an overflow case that checks DROP_COUNT and STATUS bit 2)
   * - R6
     - Holding the prior word from the record read to the result needs six
       words per tile, 5,760 flops in all.
     - high
     - The prior bank's walk read runs about five frames behind the record
       read, so each tile needs one holding register.
     - workload, and the top's register count at its first synthesis (runs/top-1.rst)
   * - R7
     - An 80 x 84 um tile at 58% leaves 3,900 um2 of cells, while 28,000
       ASAP7 cells with scan flops need about 7,300 to 7,900 um2.
     - medium
     - The tile keeps the SRAMs' 84 um height and is widened from its first
       synthesis. The die grows to about 360 um.
     - the tile outline from its first synthesis and the floorplan check (runs/tile-2.rst)
   * - R8
     - Single-point bumps give 2.1% to 3.2% of drop at the top, over its
       share of the 3% budget.
     - medium
     - Each bump feeds through its 16 um pad as several source points, and
       the budget is split 0.5% tile and 2.5% top.
     - signoff's ir check at both levels, not run yet (no routed layout)
   * - R9
     - After rst_core_n, a load's refresh requests a walk before any spot
       tick, so every loaded option is evaluated at S = 0. After power-up the
       random loaded flags make a walk send words for options never loaded.
     - medium
     - A spot-valid bit, cleared by rst_core_n, gates every walk start. Walk
       enable resets to 0, and a clear command empties the table.
     - reset_core (loads and refreshes after a core reset, no walk until a spot tick); gate-level runs from random starts not run yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With d1 in a format wide enough for x times the reciprocal term at the
       range corner (about 7,800), d1 keeps 10 fraction bits. For K = 100,
       vol 0.2, one year and spot moving from 100.00 to 100.01, d1 moves by
       half a step, so the delta change is 0 or twice the true 0.0002. A
       model in the same format passes bit-exact tests.
     - high
     - x times the reciprocal term, d1 and d2 saturate silently at +-128 in
       Q8.16. The normal functions are clamped beyond 8, so no Greek changes.
     - saturation (spot 100.00 to 100.01, K = 100, vol 0.2, one year) and the model test of the same case
   * - S2
     - With one refresh-read slot per bank and three issue slots that each
       meet only some banks, three banks at the contract rate fill the queue
       in about eight frames. Even traffic of one tick per cycle over all
       banks drains slower than it arrives.
     - high
     - Each bank holds its refresh read and write-back in its own registers,
       so any issue slot serves any bank. Refreshes also use slot 0 when no
       spot waits. The contract bounds the total rate as well as each bank's.
     - contract (three ticks in four cycles, one per cycle over all banks, bursts of 16 per bank) and model/queue_bound.py
   * - S3
     - A refresh of option 5 reads the record with loaded set, a clear then
       writes it unloaded, and the refresh writes the whole record back with
       loaded set, so later walks still report option 5.
     - high
     - A clear discards queued tick refreshes, cancels in-flight write-backs
       and ignores vol and rate ticks until it ends. A tick refresh keeps the
       loaded flag as read.
     - table (a clear started with refreshes in flight leaves every record zero and unloaded)
   * - S4
     - presetn at its minimum length early in a clear drops the request. If
       the core finishes the clear, a new load requested meanwhile is
       acknowledged by the clear's completion and lost. If the core drops the
       clear, the table is left partly cleared.
     - medium
     - The core always finishes an accepted command. Its busy level crosses
       to pclk, and after presetn the APB side holds off staged-word writes
       and table commands until it is low.
     - reset_command (presetn at minimum length during a clear, then a load that must read back)
   * - S5
     - With options 0 to 1,999 loaded, option 2,047's word is suppressed, so
       the last-option flag never appears. The first flag is lost the same
       way when option 0 is unloaded.
     - medium
     - Options 0 and 2,047 always produce a word. An unloaded one carries zero
       changes and the not-loaded flag.
     - races (options 0 and 2,047 unloaded throughout, so every walk checks the first and last flags on not-loaded words)

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The RTL keeps a refresh entry queued until the function pipeline takes
       it, one or two frames after its bank read, so contract patterns that
       need 33 entries in an ideal queue fill 38. A 40-entry queue had two
       entries of margin.
     - medium
     - The queue has 48 entries.
     - contract (floods into bank 0 reach 43 of 48 with no drop) and the
       replay of model/queue_bound.py's patterns
   * - L2
     - The top's own logic synthesizes to about 92,000 cells against the
       plan's 17,000, mostly in the full-rate function pipeline and the
       refresh queue with its per-bank buffers.
     - medium
     - The estimate is corrected to about 92,500 cells, with a ceiling of
       185,000 at twice the estimate. The tile's estimate stays at about 28,000,
       with a ceiling of 56,000 (doc/spec.rst, Size). The spot's two functions
       already share one evaluator. Sign-off counts 87,888 cells in run top-13.
     - runs top-1, top-3 and top-13
   * - L3
     - Over the tiles and SRAMs, M6 is the top's only horizontal layer. The
       route estimate of run top-3 overflows by 2,302 on M6, nearly all of it
       over tile 2s + 1 and the channel west of it. Sorted by net, the
       overflowing cells there carry the tiles' results (tile 2s + 1 is
       mirrored, so its result pins face west and its results cross the tile
       itself), the record and read data of bank 2s + 1, and the spot terms.
       The refresh write-back word is a small share.
     - high
     - Partly. The top's M6 straps now stand 21.6 um apart instead of 10.8, and
       global routing keeps back 10% of M6 and M7 instead of 25%. Both tiles of
       a row now stand unmirrored, each behind its own bank, which cut the
       global route's overflow from 2,424 to 651 (M6 from 2,163 to 625).
       What was left sat in the 8 um gaps west of each tile, where each bank's
       512 data bits turned back west over the bank. The record banks now
       stand in R0 with their pins facing west, towards the logic that writes
       and reads them, and the global route ends without overflow after 14
       rip-up rounds (run top-7). Closed for the global route; the detailed
       route's result is in runs/top-7.rst.
     - runs top-3 to top-7
   * - L4
     - At the top the tree builder clocks each gate ahead of its registers by
       the depth of the gate's own subtree, and the subtrees are deep because
       many gates feed registers spread over the die: a sequencer row gate
       drives 73 registers over 420 um and is clocked 236 ps before them, a
       bank's read gate 146 registers over 250 um, 170 to 180 ps. The builder
       also moves and clones gates to the middle of their registers, away from
       the logic that drives the enables. After the tree, register arrivals at
       SS run from 606 to 837 ps, scan hops between neighbours on different
       branches miss hold by up to 144 ps, and two gate enables miss setup by
       166 ps at global route: the read-back gate, whose enable came from the
       eight banks' ready flags, and the tick gate's clone, 100 um from
       tick_valid.
     - high
     - Partly. The read-back gate now opens for the whole read and its data
       registers load on the ready flags. Splitting each gate into copies of at
       most 20 registers made setup worse (-376 ps). Hold repair with setup
       misses allowed met hold at both corners with 13,197 buffers but left
       setup at -974 ps, so it was not adopted. Open: one gate for each physical
       group of registers (a tile's row, a bank), each with its own copy of the
       enable register beside it, and the tick gate kept at the west edge.
       The top's scan chains now walk the flops of one gate after another,
       which cut the hold misses after the tree from 15,142 to 6,294 and the
       hold buffers from 13,907 to 2,135 (run top-7). The skew between
       branches is still there: setup after the tree is -120.9 ps on a path
       with 115 ps of skew against it. On the padded placement of run top-11,
       where setup after detailed placement is -15.2 ps, the worst setup path
       after the tree, before repair, is the enable of a delta row's word gate
       at -220.3 ps.
       The delta rows' result, prior and word gates and each bank's line gate
       now take their enables from registers of their own beside them, loaded
       a cycle ahead, and only the line gate's enable passes a gate (an OR with
       reset). The banks' read gates and the refresh queue's entry gates kept
       decoding theirs then, because a spot tick withdrew an issue grant in the
       same cycle, so no register could hold those enables a cycle ahead. After
       the tree of run top-12 every changed gate's enable has over 200 ps of slack
       (-69.5 ps in top-11). The skew between branches stays: in top-11 some
       leaves of the register tree hang on a distant branch through a long
       wire, and a scan hop inside one multiplier sees its two clocks 292 ps
       apart at FF on the global route's parasitics. The builder had shared the
       leaves out between branches by count, so leaves of the dense west strip
       hung on branches over the tiles. The top's register tree now lets each
       branch take the leaves nearest to it, and in run top-13 the longest
       branch-to-leaf wire is 184 um (top-11: 362 um) and setup after the tree
       is -27.9 ps (top-11: -81.8 ps).
       The whole sign-off of run top-13 failed its clocks check, with port
       register skew of 75.3 ps at SS (limit 50 ps) and clock slew of 317.6 ps
       at TT at a delta-row register (limit 60 ps). For that reason the RTL was
       changed after the freeze: the issue logic counts a spot tick still at the
       port when it decides the slot-3 grant, so no grant is withdrawn, and the
       banks' read gates and the refresh queue's entry gates now take their
       enables from registers beside them as well. No top has been placed with
       this change yet. Its review is in rows L5 to L7.
       Run top-17 placed that RTL and met setup after its global route's
       repair, but its routed tree still had 117 clock pins over 60 ps at TT:
       the builder had left the leaf buffers of gated subtrees at their gate
       (a leaf of delta row 3's result tree ran 90 um to its registers), and
       the SRAM clock pins hung on leaves up to 168.7 um away. From run top-18
       on, the top's leaf buffers stand at the middle of their registers, leaf
       nets wider than 40 um or over 24 loads are split between twins, and each
       SRAM has a clock buffer of its own (flow/cts.tcl). On top-18's placement,
       at global route before repair, that took the clock pins over 60 ps at TT
       from 109 to 2 (runs/top-18.rst). Still open: one gate for each physical
       group of registers. Delta row 3's first tile has its 120 result
       registers on one gate over 160 um (run top-17: 638.1 ps at FF against
       340.9 ps at tile 6's clock pin), which cost top-17's global route about
       50 minutes of hold repair.
     - runs top-4 to top-18; the enable assertions in grk_delta, grk_bank and
       grk_refresh_queue; spot_refresh
   * - L5
     - Review of the L4 change. The tick port now reaches 241 registers in one
       path, against 40 before: the queue's 144 entry enables, 48 leaving
       selects, the eight grant registers and issue_valid. From tick_valid to
       ``g_entry[38].rate_open`` the path is 16 cells with 124.5 ps of slack at
       SS on the unplaced netlist (before the change the worst tick path had
       491.3 ps). A two-gate port path of run top-13 lost 275 ps from synthesis
       to sign-off, hold buffers on the port net included, and the same loss
       here would leave about -150 ps. The same spread of port registers can
       raise the port register skew that the change was made to cut.
     - high
     - Resolved in the RTL before the next placement. The ports have 400 ps of
       input delay, so the path keeps too little of the cycle whatever the
       placement. A port register now takes tick_valid (with the hold-off) and
       the used tick bits, and the decode and strobes start from it. The spot
       latency grows by one cycle, to at most 45 of 48. Its review is row L8.
     - row L8; the next top run's placement
   * - L6
     - Review of the L4 change. From the queue's waiting count through the
       issue choice to ``rate_open`` the path is 31 cells with 93.5 ps of slack
       on the unplaced netlist, now the design's worst. The next cycle's free
       entry search works from logic where it read registers before.
     - medium
     - Confirmed at run top-15's global placement: -103.5 ps, 27 cells from
       waiting_count[1] to an entry's index_open. The queue now compares each
       bank's next buffer entry with the encoded next match before the grant
       is known, so that the grant only selects a result, and the backlog
       flags are registers beside the waiting counts (commits 65ed583 and
       3990bf8). Its review is row L10.
     - row L10; run top-15; the next top run's placement
   * - L7
     - Review of the L4 change. No run held a vol or rate tick at the port in
       the first or last cycle of a clear, so a mutant that ignored the clear's
       start in clear_busy_next passed every run.
     - medium
     - The run clear_ticks puts a tick at the port in every cycle around three
       clears. It fails on that mutant at the rate_open assertion.
     - clear_ticks
   * - L8
     - Review of the port register added for L5. Every path from a tick port
       now ends at one register, against 241 endpoints before, and the slot-2
       grant still counts a spot tick one cycle before it is held. As first
       written, the port data flops sat behind a clock gate whose enable came
       from tick_valid, the path that missed setup by 166 ps at the tick gate's
       clone in L4. A late enable would leave the old tick in the data flops
       while port_valid took the new one, and the tick registers would load
       the old kind, index and value. The extra cycle was also not carried
       into the queue model's decode delay (2 cycles), the bench's shortest
       spot-to-first-word time (38 cycles) and the latency figures in the
       integration notes. No bench run put a tick in the port register at a
       core reset by design. The path of L6 does not pass the tick logic.
     - medium
     - The port data flops take the free clock, since they only hold for one
       cycle and port_valid qualifies them. The model's decode delay is 3
       cycles, the bench's shortest time 39 cycles, and the latency figures
       45 at most and 44 in the bench. The run reset_core now sends a vol or
       rate tick for a marker option of its own in each of the six cycles up
       to the first edge that a minimum core reset holds low, and in the eight
       cycles around the end of its hold-off, and reads back which of them
       landed. It fails on a mutant without the hold-off term.
     - old and new grk_tick_in simulated in lockstep (eight seeds of about
       83,000 cycles, each with 400 core resets and ticks of all kinds at up
       to one per cycle): every output matched one cycle later, except in the
       cycle after a reset edge, where the tick that the old block still held
       is lost in both. reset_core, the twelve bench runs and the four-state
       check. With the decode delay at 3 the model's worst queue occupancy
       stays 33 of 48. Synthesis and placement of this RTL are in run top-15,
       its mutant run in doc/verification.rst. Gate-level runs have not run
       on it.

   * - L9
     - Review of the prior side's frame counter copy in grk_bank (commit
       95b52fc), made because a path from the bank's one counter to
       record_enable crossed the die four times in run top-15. Both copies
       take SLOT_AT_RESET while rst_n is low and then count alike, so
       prior_slot equals slot from the first reset on, and each moved use
       (clear_wait, step_count, result_capture, result_capture_next and the
       prior access) is the old expression on the copy. A scan load can leave
       the copies apart until a core reset. With an even bank loaded at slot 0
       and prior_slot 2, the record side still reads the walk record in slot 0,
       result_capture rises two cycles before the tile's result, and the prior
       write-back takes whatever result_greeks holds. Words and prior writes
       stay wrong until the next core reset, but each SRAM is driven from one
       copy only, so no port sees two accesses in one cycle and no command
       stalls. Before the change a scan load could already set a bank's counter
       against the sequencer's. Sign-off's mutant check reads the RTL without
       assertions, so the copy assertion does not count there. Paths that still
       cross the die run from one register to the next (slot to line_open,
       refresh_write_access and write_load to clear_wait, record_address to
       clear_target).
     - low
     - No RTL change. The integration notes ask for both resets after scan and
       before functional use. The next top run's placement shows where both
       copies stand and whether the record_enable path is gone.
     - sequential equivalence of grk_bank before and after the change in Yosys
       (equiv_make with prior_slot paired to the old slot, then equiv_induct),
       for an even and an odd bank with the clock gates modelled as enables:
       646 of 646 equivalences proven, outputs included, and a control copy
       with the wrong reset value left unproven. The twelve bench runs pass.
       Four prior_slot mutants built without assertions (each reset bit
       inverted, reset lost, no increment) fail all twelve runs on the bench's
       own checks. The top's synthesized netlist holds both copies in all
       eight banks. The scan case was reasoned, not simulated. Gate-level runs
       and the four-state check were not run on this RTL.

   * - L10
     - Review of the L6 change. The next-cycle merge compares the encoded
       next_match with each bank's buffer_entry_next and lets
       issue_next_grant select the result, which equals the old per-entry
       decode only while next_match is one-hot or zero. That holds in every
       functional state: update_valid follows next_update_valid by exactly one
       cycle, a load is taken only without an update and with its index held
       since its accept, and an option gets a second entry only in the cycle
       its first one leaves, which drops out of next_match. Only a scan load
       can break it, and the integration notes ask for both resets after scan.
       The backlog register equals waiting_count != 0 for every mix of
       allocate, pick, flush and reset. The change lengthens the paths from
       entry_valid, free_groups, match, entry_index and the tick registers
       (held_index, update_held) to the entry enables, so the path of L6 now
       also starts at the tick logic. The case that tells the two forms
       apart (a tick for an entry that leaves in that cycle) occurs in 11
       cycles over the twelve bench runs, and a mutant with
       leaving_match_next at 0 fails only on the index_open assertion, which
       sign-off's mutant check does not read.
     - low
     - No RTL change. The races run now holds the section (see
       doc/verification.rst). It compares a second vol or rate tick with the
       queue one and two cycles before its entry's grant, in 12 pairs each,
       and 216 ticks reach the queue while a load of their option waits. The
       leaving_match_next mutant fails its read-backs of the pairs compared
       one cycle before the grant. In run top-17 the entry enables pass after
       detailed placement (+5.2 ps on the placement's estimate, against
       -119.5 ps in top-16) and after the global route's repair, where no
       endpoint of the clock fails setup by more than 1.2 ps. They have not
       been timed on a routed top.
     - old and new merge_next and allocate_next compared in every cycle of
       the twelve bench runs (about 458,000 cycles, no mismatch, no multi-hot
       next_match); a SAT check of the merge logic against the old one under
       the one-hot assumption, whose control without it fails; the old and
       new top in lockstep over the twelve runs; the one-hot and backlog
       assertions; bench 16 of 16, coverage 98.4% of lines and 97.6% of
       branches, mutants 28 of 30 and 18 of 20 with the same survivors. The
       depth figures came from a Yosys synthesis with ABC at 1000 ps and
       OpenSTA without wires: 868.9 ps from waiting_count before, 649.4 ps for
       the worst path after (from the tick port register). The four-state
       check passes. Synthesis in the flow, placement and gate-level runs
       were not run on this RTL. With the races section: its 48 grants found
       in the predicted cycle by a copy of the bench that read the queue, the
       mutant caught at 51,557 ns with the RTL's assertions off, bench 16 of
       16 in 22.6 s, coverage 98.4% of lines and 97.6% of branches with the
       same unreached points, mutants 28 of 30 and 18 of 20 (tile 30 of 30
       and 18 of 20) with the same survivors.

The review of the L4 change also compared the ports cycle by cycle with the RTL
before the change, in the twelve bench runs and a directed run of its own (spot ticks
in each frame slot and in consecutive frames, clears with ticks around them, a core
reset under ticks), and found them identical. It traced the new path from the APB
command code into the enable registers as a qualified crossing, held stable while the
core's synchronised request is high. Both were reasoned or run on the RTL only, and
the crossings check of sign-off has not run on this RTL.
