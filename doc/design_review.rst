kvu_engine design review
========================

Before any design work the plan was reviewed by three readers who had only the
requirements and the plan. They worked concrete cases through it, recomputed
its budgets and reported each fault with a case that fails (R1 to R11). The
specification that followed was reviewed the same way, which gave S1 to S6.
The fixes are those that doc/plan.rst and doc/interface.rst now carry. The
covering tests are runs of the testbench (``+test=NAME``), the Murphi models
in model/murphi/, and records in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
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
   * - R4
     - Locks and persist queue entries held 257 cycles or more give 32 entries
       only 124.5 updates per 1,000 cycles, against 125.
     - serious
     - The commit after the log response is one blind stage-3 write, the lock
       is released in the commit cycle, and the persist queue has its own
       depth of 40. With S6 a PUT's log write also runs while it waits for an
       entry. The plan derives a ceiling of about 153.
     - ``workload`` (``updates_per_kcycle`` at least 125)
   * - R5
     - PUT P then GET G of one bucket. G completes near cycle 8 and P near
       cycle 258, so G shows a write that is not yet persistent.
     - moderate
     - A GET's completion never leaves ahead of an earlier update of its
       bucket. It waits as a marker in the persist queue.
     - ``order``, ``random`` (per-bucket completion order)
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
   * - R8
     - A log write answered SLVERR is taken as persisted, so the slot points
       at a record that was never written. A failed write-through leaves the
       cache ahead of memory.
     - serious
     - ERROR status, commit only after OKAY, a failed write-through
       invalidates both ways of the bucket's set, and every error sets the
       sticky flag read back on the ring.
     - ``errors``
   * - R9
     - The plan counted 15,000 flops and missed the stage registers beside
       the macros, the ports, the key's path, skid buffers and links. The
       true count puts 32 entries well above 50,000 instances, and sizing to
       50,000 would cut entries below the update rate.
     - serious
     - Flops are counted by unit (about 25,300 in the plan), hold and
       clock-tree buffers are counted, and the parameter is set nearest
       50,000 but never below 32. Where 32 entries exceed 50,000, the planned
       size is corrected and the function kept.
     - runs/ record of the first synthesis (flop, cell and instance counts)
   * - R10
     - A commit that re-reads the version and then writes takes two cycles of
       the single-ported cache, so one-beat GETs with a DELETE every eight
       cycles fall to 750 lookups per 1,000 cycles.
     - moderate
     - A commit takes one stage-3 cycle, multi-beat PUTs leave idle stage-3
       cycles for it, and the workload has a mixed phase.
     - ``workload`` (mixed phase figures recorded)
   * - R11
     - The SRAM views are typical only, so their 50 ps hold applies at FF,
       where a flop's clock-to-output is about 30 ps. That needs 2,000 to
       4,000 hold buffers in compare channels about 4 um wide.
     - moderate
     - The SRAM clock pins are clocked about 40 ps early, the channel width is
       derived from its cells with hold buffers (6 to 8 um), and the outline
       is re-estimated.
     - runs/ record of the first clock-tree run (FF hold slack at the SRAM
       pins, hold-buffer count), floorplan check of the facing pairs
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
   * - S2
     - Entry E holds bucket B in way 0 of set S. A commit to the evicted
       bucket C installs C's tag into way 0, but only fills marked entries
       evicted, so E's later commit writes B's slot into a way that holds C.
     - serious
     - Every tag install, by a fill or by a commit, marks all entries on that
       set and way evicted, and every write to a set makes the lookups of that
       set in stages 4 and 5 replay.
     - ``race`` (evicted installs), ``kvu_pipeline.m``
   * - S3
     - A core reset loses the log tail. Restarting at ``log_base`` would
       overwrite records that committed slots still point to, and a later GET
       would return another key's value.
     - serious
     - The log stays closed after a core reset, and PUTs complete FULL, until
       the next ring load. That load restarts the tail at its ``log_base``, and
       the host gives bounds that hold no live record.
     - ``resets`` (core reset, then a load that reopens the log)
   * - S4
     - Every entry is busy and PUT P of bucket B waits for one. GET G of B
       arrives, finds B unlocked, hits the cache and completes with the old
       slot ahead of P. A later PUT of B could likewise take a freed entry
       before P.
     - serious
     - While any request waits for an entry, every new request whose bucket is
       unlocked, GETs included, joins the end of the entry wait list, and a
       freed entry goes to its head.
     - ``deadlock`` (entry wait list order), ``kvu_pipeline.m``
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
   * - S6
     - A PUT entered stage 3 only after its log write's address handshake. A
       128-byte PUT has its last beat at cycle 4 and that handshake near cycle
       6, so the header read of a hit comes at cycle 10 at the earliest, past
       the nine-cycle bound.
     - serious
     - A PUT enters stage 3 as soon as it is hashed, and only its commit waits
       for the log write's response. Its header read comes at cycle 7.
     - ``latency``, ``workload`` (update rate with the longer lock hold)
