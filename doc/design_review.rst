kvu_engine design review
========================

Before any design work the plan was reviewed by three readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported each fault with a case that fails (R1 to R11). The
specification that followed was reviewed the same way, which gave S1 to S6.
The Murphi models of the update protocol then found seven rules that had to
change (M1 to M7). Each of their counterexamples is written as a request
sequence in tests/cases/ and replayed by the testbench run ``model``.

The fixes are those that the kvu_engine plan and interface documents now
carry. The covering tests are runs of the testbench (``+test=NAME``), the
Murphi models in model/murphi/, and records in runs/. The status gives the
state of the RTL and of the covering run at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Keys J and K share bucket and fingerprint, J in slot 2 and K in slot 5.
       Judging only the first candidate, a GET of K returns J's record, and a
       PUT of K fails or stores K a second time.
     - serious
     - PUT and DELETE read the header of each candidate in slot order and
       decide insert, FULL or NOT_FOUND only when all are refuted. A GET
       returns the first candidate at or after its start position with a
       more-candidates flag, and the transport resumes after a key mismatch.
     - ``collide``, ``kvu_messages.m`` (candidate loop)
     - Built, passes
   * - R2
     - The tag SRAM has no write mask. A commit to bucket B reads set S, a
       fill of bucket C replaces B's way, and the commit writes back its stale
       tag word, so the way is labelled B but holds C's slots.
     - serious
     - Tag writes to one set never overlap, a fill picks its victim when it
       writes, each entry records its set and way and is marked evicted when
       that way is replaced, and a commit to an evicted bucket installs its tag
       with one valid bit.
     - ``race``, ``kvu_pipeline.m`` (tag read-modify-write)
     - Built, passes
   * - R3
     - With every entry locked, or 64 requests waiting on one key, the next
       request holds stage 5 while the commits that would free room need
       stages 3 to 5, so the engine hangs.
     - serious
     - Stage 5 never stalls. A request enters stage 3 only with a retry row
       reserved, a request that finds no free entry waits on the entry wait
       list, commits, fills and reissues never wait on stage 5, and an entry
       owner reissues without a row.
     - ``deadlock`` (66 PUTs to one key, 33 locked buckets with waiters),
       deadlock check of both Murphi models
     - Built, passes
   * - R4
     - Locks and persist queue entries held 257 cycles or more give 32 entries
       only 124.5 updates per 1,000 cycles, against 125.
     - serious
     - The commit after the log response is one blind stage-3 write, and the
       persist queue has its own depth of 40. While every entry is busy, new
       PUTs are still admitted into the entry wait list, so their log writes
       run while they wait and their lock hold shrinks. The plan derives a
       ceiling of about 153.
     - ``workload`` (``updates_per_kcycle`` at least 125)
     - Built, 134.7 measured (about 115 when admission stopped)
   * - R5
     - PUT P then GET G of one bucket. G completes near cycle 8 and P near
       cycle 258, so G shows a write that is not yet persistent.
     - moderate
     - A GET's completion never leaves ahead of an earlier update of its
       bucket. It waits as a marker in the persist queue.
     - ``order``, ``random`` (per-bucket completion order)
     - Built, passes
   * - R6
     - The log write's address announces five beats at cycle 0 and
       ``req_tlast`` comes after two, so the W channel and every later
       write-through hang. A length of 200 asks for eight beats from a
       four-beat staging slot.
     - serious
     - The log write starts once the last beat is staged and the count matches
       the length. Otherwise the request completes MALFORMED and writes
       nothing.
     - ``malformed``
     - Built, passes
   * - R7
     - The configuration toggle crosses wrongly when one side is in reset, a
       second load during a long drain changes the values being copied, and
       bits shifted in just after a ring reset are lost.
     - serious
     - Four-phase handshake with held values. A load while one is pending is
       ignored and flagged, a ring reset raises no request, the core fetches
       the held configuration after its own reset, and the ring ignores its
       inputs for three edges after its reset.
     - ``resets`` (each reset alone in mid-traffic with an access right after
       it, a load during a drain held by ``cpl_tready``, a second load while
       one is pending)
     - Built, passes
   * - R8
     - A log write answered SLVERR is taken as persisted, so the slot points
       at a record that was never written. A failed write-through leaves the
       cache ahead of memory.
     - serious
     - ERROR status, commit only after OKAY, a failed write-through
       invalidates both ways of the bucket's set, and every error sets the
       sticky flag read back on the ring.
     - ``errors``
     - Built, passes
   * - R9
     - The plan counted 15,000 flops and missed the stage registers beside
       the macros, the ports, the key's path, skid buffers and links. The
       true count puts 32 entries well above 50,000 instances, and sizing to
       50,000 would cut entries below the update rate.
     - serious
     - Flops are counted by unit, and the parameter is never set below 32.
       The first synthesis gives 31,003 flops and 100,058 cells, and the
       placement 113,223 instances, so ``INFLIGHT_ENTRIES`` stays at 32 and
       the planned size is corrected to the measured one.
     - First synthesis and placement (counts in the runs/ records of the
       equivalence check and the power grid)
     - Measured, size corrected
   * - R10
     - A commit that re-reads the version and then writes takes two cycles of
       the single-ported cache, so one-beat GETs with a DELETE every eight
       cycles fall to 750 lookups per 1,000 cycles.
     - moderate
     - A commit takes one stage-3 slot, multi-beat PUTs leave idle stage-3
       slots for it, and the workload has a mixed phase.
     - ``workload`` (mixed phase figures recorded)
     - Built, mixed phase 551.1 lookups and 62.3 updates per 1,000 cycles
   * - R11
     - The SRAM views are typical only, so their 50 ps hold applies at FF,
       where a flop's clock-to-output is about 30 ps. That needs 2,000 to
       4,000 hold buffers in compare channels about 4 um wide.
     - moderate
     - The SRAM clock pins are clocked about 40 ps early, the channel width is
       derived from its cells with hold buffers (7.02 um), and the outline
       is re-derived.
     - runs/ record of the clock tree (FF hold slack at the SRAM pins,
       hold-buffer count), floorplan check of the facing pairs
     - Closed. In the routed design the SRAMs lead by 33 to 45 ps at FF,
       every SRAM input keeps at least 27.8 ps of hold at FF after the
       tree, and no hold buffer ends on an SRAM input (runs/ record of the
       first full pass).
   * - S1
     - Key K is in slot 5 of bucket B in memory, but the cache holds B with
       only slots 2 and 7 valid after commits to an evicted bucket. J, with
       K's fingerprint, is in slot 7. A GET of K skips slot 5 and returns slot
       7, and after the key mismatch no position is left, so the transport
       reports K missing.
     - serious
     - A lookup that finds its bucket present with any slot not valid fills
       the bucket first and replays, so candidates are judged only on a fully
       valid bucket.
     - ``collide`` (partly valid buckets), ``race``
     - Built, passes
   * - S2
     - Entry E holds bucket B in way 0 of set S. A commit to the evicted
       bucket C installs C's tag into way 0, but only fills marked entries
       evicted, so E's later commit writes B's slot into a way that holds C.
     - serious
     - Every tag install, by a fill or by a commit, marks all entries on that
       set and way evicted, and every write to a set makes the lookups of that
       set in stages 4 and 5 replay.
     - ``race`` (evicted installs), ``kvu_pipeline.m``
     - Built, passes
   * - S3
     - A core reset loses the log tail. Restarting at ``log_base`` would
       overwrite records that committed slots still point to, and a later GET
       would return another key's value.
     - serious
     - The log stays closed after a core reset, and PUTs complete FULL, until
       a ring load whose transfer starts after the core's first one. That
       load restarts the tail at its ``log_base``, and the host gives bounds
       that hold no live record.
     - ``resets`` (core reset, then a load that reopens the log)
     - Built, passes
   * - S4
     - Every entry is busy and PUT P of bucket B waits for one. GET G of B
       arrives, finds B unlocked, hits the cache and completes with the old
       slot ahead of P. A later PUT of B could likewise take a freed entry
       before P.
     - serious
     - While the entry wait list is in use, every new request joins its end
       whatever its bucket (M2). Its head is matched against the table again
       before it takes an entry (M1) and takes any free entry (M6).
     - ``deadlock`` (entry wait list order), ``model``, ``kvu_pipeline.m``
     - Built, passes
   * - S5
     - PUT P of bucket B commits in the cycle after GET G of B, which arrived
       later, read set S. At G's stage 5 B is unlocked, and since only lock
       holders compared versions, G completes with the slot as it was before
       P. A fill of another bucket into B's way in that window is missed the
       same way.
     - serious
     - A lookup is stale when any write to its set, slot or tag, falls between
       its stage-3 read and its stage-5 decision. A stale lookup of any
       request, GETs included, replays and counts a retry.
     - ``race``, ``kvu_pipeline.m`` (the check is exact)
     - Built, passes
   * - S6
     - A PUT entered stage 3 only after its log write's address handshake. A
       128-byte PUT has its last beat at cycle 4 and that handshake near cycle
       6, so the header read of a hit comes at cycle 10 at the earliest, past
       the nine-cycle bound.
     - serious
     - A PUT enters stage 3 as soon as it is hashed, and only its commit waits
       for the log write's response.
     - ``latency``, ``workload`` (update rate with the longer lock hold)
     - Built, header read at 9 cycles (no margin)
   * - M1
     - Two PUTs of bucket C wait on the entry wait list. The first takes an
       entry and locks C, and the second then takes another entry, so C is
       locked twice.
     - serious
     - The head of the entry wait list is matched against the table before it
       takes an entry, and joins the wait list of its bucket's lock if there
       is one (``REMATCH_ENTRY_WAIT``).
     - ``murphi_entry_wait_double_lock``, ``model``
     - Built, passes
   * - M2
     - PUTs P1 and P2 of bucket C wait for an entry and P1 then locks C. PUT
       P3 of C arrives, matches P1's lock and commits ahead of P2.
     - serious
     - While the entry wait list is in use, every new request joins it,
       whatever its bucket (``ENTRY_WAIT_FIRST``).
     - ``murphi_entry_wait_overtake``, ``model``
     - Built, passes
   * - M3
     - GET G1 of bucket A misses and fills, and its result waits as a marker
       behind a write-through of another bucket. GET G2 of A hits, finds no
       write-through of A and completes ahead of G1.
     - moderate
     - The bucket match over the persist queue covers every entry, markers
       included (``MATCH_ALL_PERSIST``). A GET that finds anything of its
       bucket queued takes an entry and completes through a marker.
     - ``murphi_get_overtakes_marker``, ``model``
     - Built, passes
   * - M4
     - A GET hits the slot of a committed PUT whose write-through then fails,
       and reports a value that memory never held. A PUT decided on a
       DELETE's slot before the DELETE's write-through fails inserts its key a
       second time.
     - serious
     - A commit waits while a write-through of its bucket is queued. A failed
       write-through completes ERROR, turns the queued markers of its bucket
       to ERROR, invalidates both ways of the set and restarts the lock
       holder's candidate search from slot 0 (``ORDER_AFTER_WRITE_ERROR``).
     - ``murphi_write_error_get``, ``murphi_write_error_duplicate``,
       ``model``
     - RTL change in progress. ``model`` fails on both cases at its last run.
   * - M5
     - A GET joins, at stage 5, the wait list of an entry released in the
       same cycle. The entry is freed with a waiter on it, and the GET never
       runs.
     - serious
     - A request that joins the wait list of an entry released in the same
       cycle becomes that entry's next owner (``JOIN_AT_RELEASE``).
     - ``murphi_join_at_release``, ``model``
     - Built, passes
   * - M6
     - A stale new request joins the entry wait list while every entry is
       free. Entries were only handed over at release, and none is released
       again, so it waits for ever.
     - serious
     - The head of the entry wait list takes any free entry, not only one
       handed over (``SERVE_ENTRY_WAIT``). A stale new request takes a free
       entry and reissues from it.
     - ``murphi_stale_entry_wait``, ``model``
     - Built, passes
   * - M7
     - 32 write-throughs fill the persist queue, and GETs that hit their
       buckets push result markers from stage 6 into the full queue.
     - serious
     - The model reserves a persist queue place at admission
       (``RESERVE_PERSIST``). The RTL pushes no marker from stage 6. Such a
       GET takes an entry, and its marker comes from the commit unit, which
       waits for a free place. Direct completions go to a FIFO with room
       reserved at admission.
     - ``murphi_persist_overflow``, ``model``
     - Built by the other route, passes

Review of the first full pass
-----------------------------

The first layout that ended ``SIGNOFF PASS`` was reviewed before its database was frozen for the
kit update. These are the findings and what answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 15 12

   * - Case
     - Finding
     - Severity
     - Fix
     - Covered by
     - Status
   * - F1
     - The run records give slack figures but no path, so a reader cannot
       see what limits the clock.
     - minor
     - The three worst setup paths (func at SS), the worst hold paths (func
       at FF and SS, shift at FF) and the worst endpoint of each port group
       are cut from the sign-off reports of the closing run by
       ``scripts/path_excerpts.py``, each with what limits it and the next
       fix.
     - ``runs/frozen.rst``, ``runs/frozen_paths.txt``
     - Recorded
   * - F2
     - 3,851 chain hops join flops of different clock leaves, and most hold
       buffers end on a scan input, so shift mode pays for the chain order.
     - minor
     - The leaves of each strip were ordered by clock arrival. It saved 285
       of 3,304 hold buffers, cost 4.6% of wire and 10 ps of setup, and
       left one gcell of overflow, so it is not kept.
     - ``runs/scan_order.rst``
     - Tried, not kept
   * - F3
     - The layout picture shows routing only, so macros, channels, the
       keep-out and the pin sides cannot be seen.
     - minor
     - A placement picture with the cells coloured by unit, the SRAMs named
       and the keep-out and pin edges marked, made by
       ``scripts/placement_picture.py``.
     - ``doc/images/kvu_engine_placed.png``
     - Done

Mutants the testbench does not catch
------------------------------------

Sign-off's mutant check leaves five of its 50 mutants alive (28 of 30 overall, 17 of 20 in control
logic, in a run of ``--only mutants`` on the bench of release 1.0, which release 1.0.1 keeps). We looked at each against the Interface specification, which states the ports' protocol,
the ordering and atomicity rules, the header read within nine cycles, the GET hit within ten, at
least 1,000 lookups and at least 125 updates per 1,000 cycles, and no cycle of the engine's
internal stages. A test is added where a mutant breaks one of these. None of the five does, so no
test was added, and the bench keeps the runs it had.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Mutant (sign-off's number, line)
     - Change
     - Why no test at the ports can see it
   * - 1, in-flight table line 268
     - The entry whose marker is pushed in the cycle of a failed
       write-through is no longer left out of the restart.
     - That entry is released in the next cycle and its marker is voided
       in the persist queue, so the only trace is one dropped reissue pick,
       which can delay another entry's reissue by a cycle. The specification
       states the outcome (Interface, errors) and no reissue cycle. The
       bench never reaches the case, and a scratch sweep that reaches it
       with 6 to 16 other entries waiting gave the same port traces as the
       unmutated RTL.
   * - 12, hash line 65
     - The first hash stage takes a request only when the second is ready,
       even when it is empty.
     - A bubble follows each stall of the second stage. The workload run
       gives 131.6 updates per 1,000 cycles instead of 134.7, and other
       streams to distinct buckets 131.5 to 138.2, all above the bar of 125.
       The latencies and the lookup rate are unchanged. Holding the engine
       to 134.7 would test this implementation, not the specification.
   * - 92, retry queue line 247
     - The pick of the next handover counts an entry as pending one cycle
       early.
     - Entry 0's head row of the wait-list SRAM is read one cycle early.
       That row is already written, so the read returns the right context.
       The case occurs about 1,354 times in the bench, and the completions
       keep their content and per-bucket order while some of their cycles
       move. The specification states no cycle for a handover.
   * - 106, in-flight table line 403
     - The search start of an entry is also written after a key error.
     - The value is written only for an entry already in ERROR, which never
       reissues, and it is cleared when the entry is next allocated or
       handed over. The bench never reaches the case, and a scratch run
       that reaches it 16 times gave the same port traces.
   * - 110, persist queue line 400
     - The queue counts as empty while a write is still outstanding.
     - The case never occurs in the bench. An outstanding write-through
       still holds a queue entry as long as the memory answers as AXI
       requires, which the RTL asserts, so the other terms already cover
       it.

Each mutant was built into the bench and its twelve runs were traced at the AXI and completion
ports against the unmutated RTL, with probes counting how often the mutated expression changes its
value. None of this is a formal proof. The bench never reaches the cases of mutants 1 and 106 (a
marker push in the cycle of a failed write-through, and a failed key read on a key
mismatch). Their outcomes are stated, so directed tests for them would be worth adding, though
they would not catch either mutant.

Review of the compact engine
----------------------------

Release 1.1's change of the plan (kvu_engine plan, section Compact engine) was reviewed as the
first plan was, by a reader who had only the interface specification and the plan. The review
worked through the key read against the retry SRAM's writes and reads at one lookup per cycle and
under one-beat DELETEs at one per cycle, rows freed or reused while a key is needed, the
nine-cycle header read, the update rate, the row count, each reset alone, and the area and pins of
the new outline. It found the SRAM port schedule sound, no deadlock, and the header read, GET hit
and update rate unchanged. The faults follow.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - A DELETE's header beat sits in the key delay line when a failed write-through of its bucket
       restarts the lock holder from slot 0. The delayed compare then reports the old candidate
       as found, and the DELETE commits a slot that memory may not hold.
     - serious
     - None needed beyond the plan's statement: the entry stays in header wait until the key
       check answers, so a restart in that window marks the result void, as in release 1.0.
       The plan now says so.
     - ``errors``, hazard run ``marker``, ``kvu_pipeline_compact`` (key read invariants)
     - Built, passes
   * - C2
     - A GET that takes an entry frees its own row, but the entry's row field still names the
       previous owner's row. The GET's release frees that row again while a waiting PUT holds it.
     - serious
     - A row is freed at release only when the entry's opcode is PUT or DELETE. The retry queue
       asserts that a released row is not already free.
     - ``deadlock``, ``race``, ``kvu_messages_compact`` (free-row count invariant)
     - Built, passes
   * - C3
     - The reductions listed in the plan reach about 1,500 to 1,900 um2, short of the 2,736 um2
       that the die needs on the updated kit.
     - serious
     - The unit account (runs/area.rst) showed 938 um2 of multiplexers in the retry queue, built
       once per entry for the next link of each wait list. It is now built once, which saves
       1,085 um2. The first synthesis gives 14,020 um2.
     - ``make synth-compact``, floorplan check (52.1%)
     - Built, met
   * - C4
     - One write-data register for each slot row cannot carry a fill beat, which writes four
       different words into a row in one cycle.
     - serious as written
     - Write data stays one register for each position. Only the set index is shared by row.
     - ``collide``, ``race`` (fills)
     - Built, passes
   * - C5
     - The delay line of the beat needs more registers than the plan counted.
     - minor
     - Counted from the synthesis: the key check has 819 registers instead of 407.
     - ``make unit-area``
     - Built
   * - C6
     - The cell-area bound has no margin: at 14,297 um2 the height jumps to 181.44 um and the die
       to 49,381 um2.
     - minor
     - The built netlist has 14,020 um2, 276 um2 inside the bound.
     - floorplan check
     - Met
   * - C7
     - At 48 in-flight entries the entries can hold 48 rows, which leaves 16 for waiting requests.
     - minor
     - Nothing deadlocks, since an entry never needs a free row. The bench runs at 32 entries
       only, so the figures at 48 are not measured.
     - ``kvu_messages_compact`` (rows = entries + 1)
     - Not run at 48
   * - C8
     - Blocking the stage-3 slot from the R port's register in the same cycle would be a long
       path from the east edge to the west band.
     - minor
     - The block comes from the registered beat (stage 0 of the delay line), and the row is read
       four cycles after it.
     - placed and routed timing of the compact database
     - Built
   * - C9
     - Back-to-back header beats hold new requests and entry wait list heads for as many cycles.
     - minor
     - Accepted. The mixed phase of the workload run was measured again: 534.1 lookups and 61.2
       updates per 1,000 cycles, against 551.6 and 62.4 in release 1.0. The specification states
       no figure for the mixed phase.
     - ``workload``
     - Measured
   * - C10
     - A handover to a GET after a PUT frees two rows in one cycle, the owner's at release and the
       GET's at its stage 5.
     - minor
     - The retry queue takes both frees in one cycle.
     - ``deadlock``, ``kvu_pipeline_compact``
     - Built, passes

The protocol models check the compact row rules in runs of their own (model/murphi/README.rst). A
key read of a failed header beat, which they do not model, keeps its row because the error goes
down the same delay line.

Review of the hold-buffer recovery
----------------------------------

Release 1.2's change plan (kvu_engine plan, section Hold-buffer recovery) was read against the hold
account of the compact database and its probes, the comparison of the flow's setup with sign-off's,
the interface, the plan's sections on clocking, port budgets, scan and modes, both constraint files,
the clock-tree, route and restitch scripts, the own checks and the sign-off limits, before the first
layout run. The review worked through R1's removal and put-back in the four scenes and in the
global-route, extracted and sign-off views, the order of the route stage's repairs, R2's bands and
chain ends, and R3's move against the 30 ps port-skew bound at every corner. Its figures were read
from the compact database's hold dumps. The SRAM clock taps, the ring chain (one band, since its
tree spreads 4 to 5 ps) and the clock domains of the chains are not changed by the plan, so no
lockup latch is needed. The layout then took R1 from the repair's own option instead of a removal
pass, which settles D4 and D5 differently from the fixes first proposed.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - Hold repaired on global-route wires reads worse once routed at some endpoints (48
       functional endpoints and 111 scan hops of the compact database by more than 5 ps, up to
       15 and 27 ps). With the padding gone, those endpoints miss, and no step after detailed
       routing repairs hold.
     - serious
     - A hold ECO stage on the routed database (``recovery/flow/hold_eco.tcl``) extracts the
       wires, repairs every endpoint under the 5 ps margin in the four scenes, legalizes the new
       cells with the others locked and routes only the touched nets again.
     - ``eco_timing_before.txt`` and ``eco_timing.txt`` of the stage, sign-off ``slack``
     - Built, see runs/recovery.rst
   * - D2
     - The flow's extraction carries about 13% more net capacitance than sign-off's, so sign-off
       times short data paths faster and reads hold lower than the flow on trimmed endpoints.
     - serious
     - The cause was named first (R4: the two extractors, not a flow setting). The hold ECO keeps
       5 ps on the flow's extraction, and sign-off's hold at FF is compared with the flow's.
     - Sign-off ``slack`` (hold, func and shift, FF), runs/recovery.rst
     - Built, see runs/recovery.rst
   * - D3
     - In the route stage the hold repair is followed by the second slew repair, the scan-polarity
       swap and rerouting, and hold is not read again before detailed routing.
     - serious
     - The hold ECO stage reads every endpoint on extracted wires after the route stage's last
       change and repairs what misses. The finish stage reports hold per scene again.
     - ``eco_timing.txt``, ``final_timing.txt``, sign-off ``slack``
     - Built
   * - D4
     - A removal pass that judges chained or shared hold buffers one at a time can take a whole
       chain off a path, and a put-back per load multiplies a shared buffer.
     - minor
     - No removal pass. The hold repair is limited to endpoints under its margin
       (``hold_repair_options``, set by the layout hook), so it adds no padding to take off.
     - Hold buffer counts of each stage, ``make hold-recovery``
     - Not applicable
   * - D5
     - The plan does not say which cells count as hold buffers, and a choice by master would take
       port buffers, chain-head buffers, clock buffers or one inverter of a pair.
     - minor
     - Hold buffers are the cells that a hold repair adds (named ``hold`` and a number), as in the
       hold account. No cell is taken off.
     - ``make hold-recovery``
     - Not applicable
   * - D6
     - With the latest band first, every core chain would begin on its latest leaf, about 25 ps
       late at SS against the 30 ps port-skew bound, since the head is a port register.
     - serious
     - Each core chain begins on the leaf nearest the registers' mean arrival at FF, runs from the
       latest band to the earliest, and ends on the next nearest leaf, so that its scan_out
       register is near the mean too. The end keeps the rule that no chain ends on a
       synchronizer's first stage.
     - Sign-off ``clocks``, ``recovery-check-targets``, ``recovery-scan-shift``
     - Built
   * - D7
     - The port-register step runs after the banding, so a delayed port register leaves its band
       and its hops break the latest-first order.
     - minor
     - Accepted. The step delays 82 registers on 21 leaves. Hops between leaves that miss the
       margin before the hold repair are counted after it.
     - ``cts_summary.txt`` (hops in need)
     - Measured
   * - D8
     - The 22.5 ps skew of the port-to-register group is a path figure that holds the derates.
       Midway, the port registers lie only +1.4 ps from the mean at FF, and moving them 20 ps
       earlier at FF puts them past the 30 ps bound at SS.
     - serious
     - R3 is taken as a reading first, with its target bounded at 12 ps early at SS and the
       port-register step left as it is.
     - runs/recovery.rst (R3)
     - See runs/recovery.rst
   * - D9
     - An input register clocked earlier launches earlier into everything it drives, the staging
       SRAMs' write data among them (42 ps against 50 ps of hold), and loses part of the
       reconvergence credit.
     - minor
     - Only input registers would move, on a buffer of their own, and only where every path in
       and out keeps its margin.
     - runs/recovery.rst (R3)
     - See runs/recovery.rst
   * - D10
     - The bands are drawn on placement estimates at the clock-tree stage, and the plan does not
       say which arrival is banded.
     - minor
     - Bands use the midway arrival at FF in functional mode, and the stage stops if a flop has
       none. The hops in need are counted by the timer before the hold repair.
     - ``cts_summary.txt``
     - Built
   * - D11
     - The jumps between bands add chain wire in crowded regions and load the launching flops.
     - minor
     - Accepted and measured: the chain wire is reported by the stage, and global routing must
       end without overflow before detailed routing.
     - ``cts_summary.txt``, ``route_congestion_repair.rpt``, sign-off setup at SS
     - Measured
   * - D12
     - The own port-skew check reads a later database with release 1.0's settings and extraction
       rules, and only functional mode at SS and FF.
     - minor
     - ``check_targets.tcl`` takes the database's own settings (``TARGETS_SETTINGS``). TT and
       shift mode are left to sign-off's ``clocks`` check.
     - ``recovery-check-targets``, sign-off ``clocks``
     - Built, TT and shift not added

Review of the spare cells
-------------------------

Release 1.3's plan (kvu_engine plan, section Spare cells) was read against the specification, the
release 1.2 record, the sign-off tool's notes on ECOs, scan and ASAP7, and the scripts that carry
it out. The review also read the placed spares and the three clock-tree trials of the scan order.
It was done after those trials had run and before the first routed build.

.. list-table::
   :header-rows: 1
   :widths: 5 27 8 30 18 12

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - The first walk took the nearest leaf when no leaf within 15 um was safe, so it made hops
       to leaves up to 35 ps later (372 hops in need, 907 hold buffers at the tree stage).
     - serious
     - The search for a safe leaf widens to 30 and 60 um, and the fallback takes the least late
       leaf within 15 um.
     - Tree-stage summary of the second walk
     - Built: 257 hops in need, 808 hold buffers
   * - P2
     - The walk appended the tail leaf wherever it lay, up to 163 um from the walk's end.
     - serious
     - The three leaves after the head nearest the mean are kept for the end and walked to in
       turn.
     - Tree-stage chain wire, own port-skew check
     - Built
   * - P3
     - 15 spare cells near the north mouth of the tag pair were legalized into its soft
       blockage, because only the anchor was tested.
     - serious
     - Anchors keep 6 um from every blockage, and the stage stops if a spare overlaps one.
     - Spare stage, route overflow
     - Built: none in a blockage
   * - P4
     - The spare flops are unclocked registers, which sign-off's ``constrained`` might fail.
     - serious
     - Sign-off's early run on the placed spares before routing.
     - Early run: ``constrained`` passed
     - Closed
   * - P5
     - The hold ECO reads one parasitics file for all four scenes, where the sign-off notes
       report a fast-corner hold 6 ps off from reading one file for several corners.
     - serious
     - Sign-off extracts every corner with the same rules and its three files are equal; the
       stage stops if SS and FF differ. On release 1.2's final database, sign-off's file read
       this way gave hold at FF +3.8 ps against sign-off's +3.85 ps.
     - ``eco_timing_before.txt``, sign-off ``slack``
     - Shown on release 1.2
   * - P6
     - Nets that the ECO adds have no sign-off parasitics, and the stage's report after it uses
       the flow's extraction.
     - serious
     - The repair aims 1 ps past the margin. Sign-off's own ``slack`` on the final database is
       the judge, read before the recording run.
     - Sign-off ``slack``
     - Closed: +6.1 ps at FF by sign-off (runs/spares.rst)
   * - P7
     - Nothing checked a moved, resized or connected spare; the stages only count names.
     - serious
     - The own spare check reads the final DEF: modules as planned, masters, fixed, inside
       their squares, inputs tied, outputs free and reach, and fails on a removed spare and on
       a connected output.
     - ``make spares-check``, ``spares-check-fault``
     - Built
   * - P8
     - Sites in the channel between the staging SRAM banks are 25.9 um from the nearest spare,
       against the 20 um first planned.
     - minor
     - Release 1.3's plan stated 26 um there. On the larger die of releases 1.4 and 1.5, squares
       with a fifth of their area in rows get a module, every site lies within 17.9 um, and the
       check holds the 20 um bound.
     - ``make spares-check``
     - Closed
   * - P9
     - The first spare flops were plain DFFHQNx1, against "every flop is a scan flop".
     - minor
     - SDFHx1 spares with clock, scan enable and scan input tied low; the restitch skips them.
     - Own shift test
     - Built
   * - P10
     - The walk judges a hop by the midway arrival at FF only.
     - minor
     - Left as it is. The hops in need are counted at the tree stage and repaired in all four
       scenes.
     - Tree-stage summary
     - Open
   * - P11
     - Some plan figures differed from the scripts (tie-net pins, share of free area).
     - minor
     - Corrected in the plan.
     - Reading
     - Closed
   * - P12
     - A first sign-off of the new configuration can't pass without its views and recorded
       figures.
     - minor
     - The views are built and committed first, and the recording run writes the figures.
     - Sign-off ``rebuilt``, ``record``
     - See runs/release-1.3.rst
