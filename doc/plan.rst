kvu_engine plan
===============

``kvu_engine`` is the failure-atomic key-value update engine of the
Greengage-KVU storage NIC, which has one engine per port. It takes requests
from the RDMA transport, finds each key's slot in a hash table in host memory
through a two-way bucket cache, writes every new value out of place to a log,
and then swaps the slot to the new record with one 8-byte write-through. It is
one flat block on ASAP7 at 800 MHz, with 21 SRAM macros. What is seen at its
ports and registers is specified in the kvu_engine interface document, and the
reviewed faults of this plan are listed in the kvu_engine design review.


Units
-----

The top holds the two reset synchronizers, the configuration ring, and two
halves. ``u_front`` faces the request stream, the completion stream and the
AXI bus. ``u_lookup`` holds the cache and the ordering rules.

.. list-table::
   :header-rows: 1
   :widths: 26 24 50

   * - Instance
     - Module
     - Job
   * - ``u_rst_sync_core``, ``u_rst_sync_ring``
     - ``kvu_reset_sync``
     - Reset synchronizers
   * - ``u_ring``
     - ``kvu_config_ring``
     - Ring shift register, holding registers, ring side of the crossing
   * - ``u_front/u_ingress``
     - ``kvu_ingress``
     - Parses requests, finds malformed ones, allocates a staging slot, log
       space and a log sequence number to each PUT
   * - ``u_front/u_staging``
     - ``kvu_value_staging``
     - 32 values in two 64x256 SRAMs
   * - ``u_front/u_hash``
     - ``kvu_hash``
     - Keyed hash in two stages
   * - ``u_front/u_log``
     - ``kvu_log_writer``
     - Log writes in sequence order and the log status
   * - ``u_front/u_axi``
     - ``kvu_axi_master``
     - AXI port registers, read address queue, write sequencer, responses by ID
   * - ``u_front/u_cpl``
     - ``kvu_completion``
     - Merges ingress and lookup completions
   * - ``u_front/u_config``
     - ``kvu_config_core``
     - Core side of the crossing, drain, apply, tag sweep, sticky error flag
   * - ``u_lookup/u_arbiter``
     - ``kvu_stage3_arbiter``
     - Owner of stage 3 in each cycle, admission of new requests
   * - ``u_lookup/u_cache``
     - ``kvu_bucket_cache``
     - Stage-3 flops, 16 slot SRAMs, 2 tag SRAMs, stage-4 registers
   * - ``u_lookup/u_select``
     - ``kvu_slot_select``
     - Stages 5 and 6 (compares, candidate and empty masks, staleness,
       selection)
   * - ``u_lookup/u_table``
     - ``kvu_inflight_table``
     - ``INFLIGHT_ENTRIES`` bucket locks with the state of each open request
   * - ``u_lookup/u_retry``
     - ``kvu_retry_queue``
     - 64 waiting requests in one 64x256 SRAM, wait lists in flops
   * - ``u_lookup/u_fill``
     - ``kvu_fill_buffer``
     - Holds one fill beat for the cycle before stage 3 installs it
   * - ``u_lookup/u_keycheck``
     - ``kvu_key_check``
     - Compares a header read's key with its entry's key
   * - ``u_lookup/u_commit``
     - ``kvu_commit``
     - Slot write, tag install, persist queue entry, lock release
   * - ``u_lookup/u_persist``
     - ``kvu_persist_queue``
     - Write-throughs and completion markers in commit order, the lookup's
       completion FIFO

The SRAMs, clock gates and synchronizers sit behind wrappers
(``kvu_sram_slot``, ``kvu_sram_tag``, ``kvu_sram_wide``, ``kvu_clock_gate``,
``kvu_sync``), and every macro instance inside a wrapper is named
``u_macro``.


Pipeline
--------

Cycle n runs from clock edge n to edge n+1, where edge 0 is the one that takes
the header beat. A signal raised in cycle n is first seen by edge n+1, and the
latency figures count to that edge.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Header in the request port register, checked by ingress. A PUT gets a
       staging slot, log space and a log sequence number.
   * - 1, 2
     - Hash
   * - 3
     - Stage 3, first cycle. The arbiter picks the owner, and its set index,
       enables and write data are registered into flops beside the SRAMs.
   * - 4
     - Stage 3, second cycle. All 18 cache SRAMs are accessed from those
       flops.
   * - 5
     - Stage 4. SRAM outputs registered beside each macro (1,088 bits).
   * - 6
     - Stage 5. Fingerprint compare of every slot, tag compare of both ways,
       candidate and empty masks. In the same cycle the bucket is matched
       against every in-flight entry and the request takes an entry, joins a
       wait list or completes.
   * - 7
     - Stage 6. First candidate selected. A header read or a fill goes to the
       read address queue, or a GET completion goes to the completion FIFO.
   * - 8
     - ``m_axi_arvalid`` high from its port register (seen by edge 9)
   * - 9
     - ``cpl_tvalid`` high from its port register (seen by edge 10)

The testbench's latency run measures 9 cycles for the header read of an update
that hits (the bound is 9, so there is no margin) and 10 for a GET hit.

Stage 3 takes two cycles so that every SRAM input comes straight from a
nearby flop. The winner's set index is registered into nine copies, one per
slot pair and one for the tag pair, together with the enables and write data,
and the access follows in the next cycle.

Stage 3 serves one owner a cycle, in this priority: tag sweep, fill install,
set invalidate, commit, entry reissue, wait-list head, new request. The cache
SRAMs are single-ported and have no write mask, so every write takes the whole
stage-3 slot, and the front stalls when a new request is not admitted. A new
request is admitted only with a retry row reserved for it, credit in the read
address queue, room in the completion FIFO for every request between stage 3
and stage 6, and, for a PUT, inside the log window given under Log status. A
128-byte PUT spends five cycles on the request stream and one slot in stage 3,
which leaves idle slots for commits, fills and reissues.

Admission also follows the entry wait list. While the list is non-empty and an
entry is free, new requests are held, so the waiting ones drain first. While
every entry is busy, new requests are still admitted and join the list, so
that the log writes of new PUTs start while they wait.

A 128-byte PUT that updates a key in the cache runs as below when nothing else
is going on. The cycle numbers are approximate.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - 0 to 4
     - Header and four value beats accepted, values written to staging
   * - 3, 4
     - Lookup in stage 3
   * - 5
     - Log descriptor queued, once the last beat is counted
   * - 6
     - Lock taken at stage 5. Log write address handshake, five W beats
       follow.
   * - 8
     - Header read of the first candidate
   * - 57
     - Key confirmed by the header read
   * - 262
     - Log write response
   * - 264
     - Commit in stage 3, lock released, write-through queued
   * - 266
     - Write-through address handshake
   * - 524
     - Completion on ``cpl_tdata``

Note that the PUT enters stage 3 as soon as it is hashed and does not wait for
its log write. That is what keeps the header read within the nine cycles of
the Greengage-KVU requirements. Only the commit waits for the log.


Ordering and replay
-------------------

Bucket lock
~~~~~~~~~~~

An in-flight entry is the lock of one bucket. At stage 5 a new request, which
holds a reserved retry row, takes exactly one of these paths:

1. The entry wait list is in use (it holds a request, or a head is on its
   way to stage 5). It joins the end of that list, whatever its bucket.
2. Its bucket matches a valid entry. It joins that entry's wait list, and its
   context goes into its row.
3. No entry is free. It joins the end of the entry wait list.
4. It is a GET whose lookup is not stale, finds its bucket fully valid, and
   finds nothing of its bucket in the persist queue. It completes at stage 6
   and releases its row.
5. Otherwise it takes the free entry, which was chosen a cycle ahead, and
   releases its row. A stale request reissues from that entry.

The head of the entry wait list reissues at stage 3 and is matched against
the table again at stage 5. If its bucket has been locked in the meantime it
joins that lock's wait list, and otherwise it takes any free entry. A head is
read from the retry SRAM only while more entries are free than heads are on
their way, so that each finds one.

Stage 5 never stalls, nothing else waits on it, and a request that owns an
entry reissues without a row. This keeps the engine free of deadlock with every
entry and every row in use.

Wait lists
~~~~~~~~~~

The retry queue keeps the contexts in its SRAM and the links in flops (a next
pointer per row, a head and tail per entry and for the entry wait list). When
an entry's request finishes, the entry passes to the head of its own wait
list, which reissues at stage 3. A request that joins the wait list at stage 5
in the cycle its entry is released becomes that entry's next owner. An entry
with an empty wait list is freed, and a free entry serves the head of the entry
wait list. A newcomer therefore never overtakes a waiting request of its
bucket.

The entry wait list is shared by all buckets, which is why every newcomer
joins it while it is in use. Otherwise a GET of bucket B could hit the cache
and complete, or a later PUT of B could take the lock, while an earlier PUT of
B still waited for an entry.

Staleness
~~~~~~~~~

A lookup reads the cache at the end of stage 3 and decides at stage 5. A write
to its cache set granted in either of the two stage-3 slots after its own,
whether to a slot or a tag, marks it stale, and a stale lookup replays and
counts a retry. The check is deliberately coarse. It covers a commit to the
same bucket just after the read, a fill or an install of another bucket into
the same way, and an invalidate.

Example: GET G of bucket B is granted stage 3 in cycle t. PUT P of B, which
arrived earlier, commits in the stage-3 slot of cycle t+1 and releases its
lock. At G's stage 5 the bucket is unlocked, and without the check G would
complete with the slot as it was before P.

A request's retry count travels in its context and saturates at 255. Each
stale lookup adds one, and the request completes RETRY_LIMIT once the count
exceeds ``retry_limit``. Replays after a fill or a refuted candidate do not
count.

Key check
~~~~~~~~~

A PUT or DELETE reads the record header of its first candidate at stage 6, and
the key check compares the returned key with the entry's key. A mismatch marks
that position refuted, and the entry reissues to take the next candidate from
a fresh lookup.

Fills and evictions
~~~~~~~~~~~~~~~~~~~

A lookup that misses, or finds its bucket present with any slot not valid,
fills the bucket first, so candidates are only ever judged on a fully valid
bucket. Each fill beat is installed as it arrives. The first beat picks the
way, writes slots 0 to 3 and clears that way's valid bits. The second writes
slots 4 to 7 and sets all eight valid bits, unless another install or an
invalidate took the way in between, in which case the entry fills again. The
lookup then replays. Fill beats have the top write priority after the tag
sweep, so one beat register is enough and ``m_axi_rready`` stays high. A fill
waits while the persist queue holds a write-through to its bucket, because AXI
does not order a read behind a write.

A tag word holds the 26-bit tag and eight slot-valid bits. The tag SRAM has no
write mask, so a tag word is written whole. Two tag writes to one set never
overlap, and the victim way is chosen when the install writes, from a
replacement bit per set that flips at every install. Every install, whether by
a fill or by a commit to an evicted bucket, marks every entry on that set and
way as evicted.

A line that a fill has just written is held for its entry until that entry has
looked it up with a result that is not stale. The hold starts at the fill's
first beat and lasts through its second, whose tag write marks other entries
on the way as evicted but not the filling entry. A fill's first beat takes the
other way when the replacement bit names a held way, and is dropped when both
ways of the set are held, so that its entry fills again later. Without this,
with a memory that answers reads in a few cycles, fills to a set of six or
more busy buckets evict each other's lines before any entry reads its own, and
the GETs never finish. Commits still install in the way the replacement bit
names, because each of them ends a request.

Entries waiting to reissue are picked a cycle ahead: first those that hold a
line just filled for them, since other fills of their set wait for those
lines, and within each group in round-robin order, starting above the entry
granted last. With the lowest-numbered entry first, entries that keep missing
and refilling take every reissue, a holder above them never looks its line up,
and its set stays blocked.

Commit
~~~~~~

A commit needs a free persist queue entry, no write-through of its bucket in
the persist queue, and, for a PUT, the log status of its sequence number
showing an OKAY response. Every PUT waits for its log status, whatever its
lookup decided, and a failed log write makes it ERROR and a skipped one
MALFORMED. A commit takes one stage-3 slot. To a bucket still in its way it
writes the slot alone, whose valid bit is already set. To an evicted bucket it
also installs the bucket's tag in the victim way with only that slot valid.
This is the word-valid scheme of "Evaluating ASIC Memory Trade-offs", section
"The effect of cache architecture", which writes one word without filling the
line. The lock is released the cycle after the commit, and the
write-through goes to the persist queue.

Finished entries are taken in round-robin order, starting above the entry
taken last. With the lowest-numbered entry first, entries that finish again
while the persist queue is full keep winning, and a higher entry waits for as
long as their stream lasts.

Because a commit waits for the previous write-through of its bucket to be
answered, updates of one bucket commit at most once per write-through latency
(about 256 cycles with the testbench's memory). Updates of different buckets
are not affected.

Persist queue
~~~~~~~~~~~~~

The persist queue holds write-throughs in commit order, together with a
marker for every other completion of an entry (GET after a fill, NOT_FOUND,
FULL, ERROR, RETRY_LIMIT, MALFORMED), so that these keep their place. All
write-throughs use ID 63, so their responses return in order and retire the
head, which sends the update's completion. A marker at the head leaves at once.

Stage 5 reads a bucket match over every queued entry, markers included. A GET
that hits a bucket with anything queued takes an entry and completes through a
marker, and a fill waits while a write-through of its bucket is queued. The
queue's completions and the direct GET completions of stage 6 reach ``cpl_``
through one 8-deep FIFO, for which admission reserves room.

A failing write-through response first has stage 3 invalidate both ways of its
set, then completes the update ERROR. The markers of its bucket that were
queued behind it turn to ERROR (MALFORMED and RETRY_LIMIT keep their status),
because they were decided on a slot that memory may not hold. The request that
holds the bucket's lock restarts its candidate search from slot 0, and any
lookup or header read it has in flight is taken as void.

Log status
~~~~~~~~~~

The log writer issues log writes in sequence order (ID 62) from a 32-deep
descriptor queue, fed once a PUT's last beat is staged and counted. The queue
has one place for each staging slot, so a stalled write channel holds requests
back only once staging is full. Its status
gives, for a sequence number, whether the write is done and whether it failed
or was skipped as malformed. Sequence numbers are 8 bits wide, and a PUT's log
is finished when ``(log_done_seq - log_seq) mod 256`` is 1 to 127.

That test is exact only while no PUT falls too far behind. Ingress numbers a
new PUT only while fewer than 127 numbered PUTs are unfinished, and the lookup
holds back a new PUT while any PUT 65 or more numbers older is still inside
it, counted by group of 32 numbers. Every PUT inside then stays within 95 of
the newest one, which leaves room for those that ingress has numbered but not
yet handed over.

Protocol models
~~~~~~~~~~~~~~~

These rules are model-checked in Murphi (``make model``). ``kvu_messages.m``
covers the messages for two keys of one bucket and a third bucket of the same
set, and ``kvu_pipeline.m`` covers the pipeline cycle by cycle with two
entries and a two-way set of two slots. Both check ownership, data, order and
deadlock. The models changed seven rules, which are built as described above
and listed in the design review. "Murphi models of the update protocol", in
model/murphi, gives the models' sizes, what they leave out and their last
results.


Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``
   * - func
     - 1.25 ns
     - 10 ns, asynchronous
     - 0
   * - shift
     - 10 ns
     - 10 ns
     - 1

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
on cells and nets and 10% on the SRAMs, which have a typical view only. Power
and IR drop are taken at TT. Clock uncertainty is 35 ps for setup and 8 ps for
hold in both modes. SLVT cells are limited to 32% of the instances.

Each domain has its own reset pin and reset synchronizer. The synchronized
reset is a synchronous reset on control state only (valid bits, state,
pointers and counters), and datapath registers are not reset. The
configuration crosses from ``ring_clk`` to ``clk`` by a four-phase request and
acknowledge through ``kvu_sync`` flops, with the data held still until the
acknowledge returns. The core samples the held data only after it has seen
the synchronized request, so the data bus needs no synchronizer. The
constraints bound every crossing path by one core period. The synchronizer of
the sticky error flag has no reset, so that the first load after a ring reset
already reads the core's flag.

The first transfer the core takes after its own reset is applied as a refresh,
even when the ring raised it for a load. A load acknowledged just before the
reset still shows its request afterwards, and taking it as new would reopen
the log at ``log_base`` over live records.


Scan and clock gating
---------------------

Every flop is a scan flop. There are 17 chains: chains 0 to 15 in the
``clk`` domain and chain 16 for the ring's flops in the ``ring_clk`` domain,
so no chain crosses clocks. No chain ends on the first stage of a
synchronizer. The RTL ties ``scan_out`` low, and the chains are stitched by
location after a first global placement. With 31,003 flops, the core chains
hold 1,909 or 1,910 flops each and the ring chain 451.

Wide registers that load rarely are clock gated with the kit's ICG behind
``kvu_clock_gate``, whose test enable is ``scan_en``. Each in-flight entry has
two gates (context and result), each persist queue entry and retry link has
one, and more serve the log descriptors, the fill beat, the shadow and the
applied configuration, 181 gates in all. Other registers use a plain enable.


Floorplan
---------

The die is 285.120 by 190.080 um, a 3:2 rectangle derived below, with 52.1% of
the free core area used at the floorplan. A square keep-out of one fifth of the
height (38.02 by 38.07 um on the site and row grid) sits in the northeast
corner for the die's process and temperature monitor. It holds no cells and
no macros, and it has obstructions on M1 to M5, so no signal and no rail or
strap below M6 enters it.

Placement follows the data. The 1,024-bit slot read is the widest flow, so it
is compared where it leaves the macros, and only one selected slot crosses to
the logic that decides. The macros, pins and keep-out are placed by script.
The standard cells are not constrained, and the logic listed for each region
below is where its macros and pins draw it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - South row
     - Slot SRAMs of positions 0 to 3, four facing pairs on the south core
       edge
   * - North row
     - Slot SRAMs of positions 4 to 7, four facing pairs on the north core
       edge, ending west of the keep-out
   * - Middle band
     - Tag SRAMs facing each other at the centre of the rows, slot select,
       in-flight table, commit and persist queue
   * - West band
     - Retry queue SRAM level with the tags, ingress, hash, completion,
       configuration
   * - East band
     - Value staging SRAMs stacked from the south edge below the keep-out,
       AXI master and log writer, with a 12 um strip for the AXI port logic
       along the east edge

The slot SRAMs have all their pins on one side edge (M4), so each position's
two ways stand as a facing pair, way 0 mirrored and way 1 unmirrored, with the
stage-4 registers and the fingerprint compare of that position in the channel
between them. The channel is 7.02 um (130 sites), so a pair is 40.46 um wide.
Neighbouring pairs share their 1 um halos, so a row of four pairs is
167.84 um. The rows end 2 um west of the staging SRAMs, which leaves a west
band of 64.3 um, and the middle band between the rows is about 99 um tall.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Edge
     - Ports
     - Pins
   * - West
     - ``req_*``, ``cpl_*``
     - 390 on 188 um (M4)
   * - East, below the keep-out
     - ``m_axi_*``
     - 706 on 148 um (M4)
   * - South
     - ``ring_*``, ``scan_*``, ``clk``, ``rst_n``
     - 42 (M5)
   * - North
     - none
     -

The east edge is the densest, at one pin per 0.21 um, which is about four M4
tracks.

Signals route on M2 to M7 and clocks on M4 to M7. The power grid is given
under its own heading below.


Clocking
--------

The ``clk`` tree has its root at the south edge, where ``clk`` enters in the
middle, and it spreads north into the middle band. The SRAM clock pins are
clocked about 40 ps ahead of the mean arrival at the registers. The SRAMs
need 50 ps of hold, and since their view is typical only, that figure applies
at FF too, where a flop's clock-to-output is only about 30 ps. Without the
early clock, some 2,060 SRAM input pins would need hold buffers. The early
clock costs the flop-to-SRAM paths 40 ps of setup, and the read path has about
900 ps of slack to give. With 21 SRAM pins among about 31,000 sinks, the early
branch moves the mean arrival by far less than a picosecond.

The tree is planned rather than left to the tool's defaults. Its wires are
priced on M5, at 19 ohm/um, because the trunks run on M4 to M7 and mostly on
M5, while the kit's default of 51 ohm/um would make the builder insert twice
the buffers it needs. BUFx12f cells drive the trunk from the south pin across
the 285 um die in six to eight levels, and BUFx4 to BUFx8 drive the leaves,
each at most 20 registers within 25 um. All clock buffers are LVT, which keeps
the insertion delay small, and with it the 5% derate on the part of the tree
that two registers do not share. The builder is held to 40 ps of skew and a
register clock slew of 50 ps at SS, which stays under the 60 ps limit at TT.
The clock gates are balanced with the registers behind them.

Each SRAM clock pin is taken off the net before the tree is built and hangs
from the trunk afterwards, through a buffer of its own, on the trunk net that
brings it nearest 40 ps ahead of the registers' mean at FF. In the routed
design the SRAMs lead by 33 to 45 ps at FF, and after the tree every SRAM
input keeps at least 27 ps of hold at FF. The runs/ record of the first full
pass gives the figures.

Port registers are kept within 30 ps of the mean arrival at every corner,
because the port budgets count from that mean. The tree left the AXI write
registers by the east edge up to 32 ps early at SS, so after the tree every
leaf's port registers that are over 12 ps early get a clock buffer of their
own. In the layout with spare cells, each leaf's port registers that are over
12 ps late get a buffer of their own too, hung like an SRAM's on the trunk net
within 60 um (BUFx4 or BUFx8), or else 120 um (BUFx8 or BUFx12f), that brings
the worst of them nearest the mean at SS and FF. Each such buffer stands beside its tap's
driver, so that its wire to the registers does not slow the branches beneath
the tap. A buffer of port registers whose registers still lie over 12 ps from
the mean either way, a delay buffer included, is hung on another tap the same
way, and the step runs three times on the new arrivals. The ``ring_clk`` tree
is small and sits with the ring logic.


Sizes and margins
-----------------

Flops
~~~~~

The first synthesis, at ``INFLIGHT_ENTRIES`` = 32, gives 31,003 flops. By unit
they are as below.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Main registers
     - Flops
   * - In-flight table
     - 32 entries (context, result, state), bucket copies for the match
     - 10,554
   * - Persist queue
     - 40 entries, response order, 8-deep completion FIFO
     - 6,589
   * - Log writer
     - 8 descriptors, beat buffer, 2 status bits for each of 256 sequence
       numbers
     - 2,683
   * - Bucket cache
     - Stage-3 flops, stage-3 and stage-4 contexts, stage-4 read data
       (1,088)
     - 2,562
   * - AXI master
     - Port registers of five channels, skid entries, 8-deep read address
       queue, write sequencer
     - 1,984
   * - Retry queue
     - 64 links, list heads and tails, two-place holding queue
     - 1,477
   * - Ingress
     - Port register and skid entry, header, log tail and rooms, staging
       map, hash input register
     - 1,152
   * - Slot select
     - Stage-5 and stage-6 registers
     - 982
   * - Hash
     - Two stage registers
     - 899
   * - Configuration
     - Ring shift and holding registers (449), shadow and applied
       configuration (445)
     - 894
   * - Key check
     - Key compare register
     - 407
   * - Fill buffer
     - One fill beat
     - 300
   * - Completion
     - Port register and skid entry
     - 259
   * - Others
     - Commit, arbiter, staging, resets
     - 261
   * - Total
     -
     - 31,003

This is well above the 18,500 flops of the Greengage-KVU architecture,
section Size, and above the 25,300 that this plan first estimated. Against that
estimate the largest differences are the persist queue (6,589 against 4,980),
the retry queue with its holding queue (1,477 against 480) and the stage-5 and
stage-6 registers of slot select (982 against 340).

The log writer's descriptor queue has since grown from 8 to 32 entries (Log
status above). Synthesis of the release RTL now gives 36,305 flops, 7,519 of
them in the log writer.

Instances and ``INFLIGHT_ENTRIES``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis gives 100,058 cells in 32,635 um2, of which 16,654 um2
are SRAM. After scan insertion, repair and taps the placed design has 113,223
instances besides the SRAMs and taps, and fills 70% of the core. The
Greengage-KVU architecture, section Size, planned about 50,000 instances, and
the parameter was to be set nearest that figure but never below 32. At 32
entries the design is already far above it, so ``INFLIGHT_ENTRIES`` stays at
32, and the planned size is corrected to the measured one. The update rate
needs at least 32 entries, and 48 would only add size.

Lock hold time and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's memory answers a write 256 cycles after its address handshake
and a read 48 cycles after its handshake. With nothing else going on, a PUT
holds its lock from stage 5 (cycle 6) to its commit (about cycle 264), about
258 cycles. By Little's law 32 locks held 258 cycles carry 32 / 258 = 124
updates per 1,000 cycles, which is short of 125.

Under load it works out better, because a PUT's log write does not depend on
its lookup. While every entry is busy, new PUTs are still admitted into the
entry wait list, and their log writes run while they wait. When a PUT gets an
entry its log response is that much nearer, so its hold shrinks by the wait.
At 125 updates per 1,000 cycles (one every 8 cycles) 32 entries need a hold of
32 x 8 = 256 cycles, which a wait of a few cycles gives. The workload run
measures 134.7 updates per 1,000 cycles in its PUT phase at 32 entries. An
earlier version that stopped admission whenever the entry wait list was in
use, and so stalled the front and its log writes, reached only about 115.

The hold cannot fall below the lookup, header read and commit, about 60
cycles, so beyond that the entries are not the limit. The PUT rate is then set
by the smallest of these:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Limit
     - 128-byte PUTs per 1,000 cycles
   * - Request stream, 5 beats a PUT
     - 200
   * - Write channel, 6 beats a PUT
     - 166
   * - Persist queue, 40 entries held about 262 cycles
     - 153

The persist queue is the ceiling, 22% above the target. Note that new GETs
join the entry wait list too while it is in use, so a mixed load near the
ceiling also slows lookups. The workload's mixed phase measures 551.1 lookups
and 62.3 updates per 1,000 cycles.

Persist queue depth
~~~~~~~~~~~~~~~~~~~

A write-through occupies its entry from the commit through its address
handshake (2 cycles), the memory's 256 cycles, and the response register and
retire (about 2 cycles), about 260 cycles in all. At one commit every 8 cycles
that is 260 / 8 = 32.5 entries. Markers take entries too, and one behind a
write-through waits as long. We add 7 entries for markers and bursts, so the
depth is 40. A full queue holds commits back, which costs throughput and never
correctness.

Staging, retry and sequence sizes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Value staging is two 64x256 SRAMs, 128 rows of 32 bytes, which is exactly 32
values of four beats. A staging slot is held from the header until the last W
beat of its log write, about a dozen cycles, so a steady stream uses two or
three. The rest covers a stalled write channel, about 160 cycles at the full
request rate, before the request stream is held back.

The retry queue is one 64x256 SRAM, whose 256-bit row takes the 251-bit
context. Rows are reserved for the requests between admission and stage 5
(about four), taken by the entry wait list, and taken by the waiters of busy
buckets. Under a PUT load beyond what the entries carry, the entry wait list
grows until the rows run out, which then holds the front. With 66 requests to
one key, one owns the entry, 64 wait in rows, and the last one is held in the
front until a handover frees a row.

Log sequence numbers are 8 bits wide. The window that keeps their status
exact is given under Log status above.

Outline
~~~~~~~

The floorplan script derives the outline from the synthesized netlist. The
macros take 16,654 um2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - ``fakeram_256x64``
     - 16.72 x 42.0
     - 16
     - 11,236
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - 2
     - 750
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3
     - 4,668

With their 1 um halos the macros block 19,301 um2. The slot rows and the lower
staging SRAM stand on the core edge, so 335 um2 of their halo lies outside the
core and is given back. The standard cells of the frozen RTL take 17,017 um2 by
their LEF sizes, which at 52% utilization needs 32,726 um2 of free area. With
die height H, width 1.5H, a core margin of 1.08 um and a keep-out of side H/5,
the free area is

.. code-block:: text

   (1.5 H - 2.16) (H - 2.16) - (H/5 - 1.08)^2 - 19,301 + 335 = 32,726
   H = 189.87 um

The SRAM origins must sit on the 2.16 um grid in y so that their pins meet the
M4 tracks, and the north row must end within a halo of the core top, so the
height is rounded up to 190.080 um (88 steps of that grid) and the width to
285.120 um. The utilization outside macros, halos and keep-out is then 52.1%
(32,657 um2 of free area, as the floorplan check measures it).

The first estimate of this plan, with 10,000 um2 of cells, gave 244 by
163 um. The netlist has 70% more cell area than that.

Compare channel
~~~~~~~~~~~~~~~

The channel between the two SRAMs of a position holds the cells of that
position. Its length is the SRAM height, 42 um.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cells of one position
     - Area (um2)
   * - 128 stage-4 data flops (two ways of 64 bits)
     - 46.7
   * - 64 write data flops
     - 23.3
   * - Fingerprint compares and way multiplexer
     - 8.8
   * - Input drivers for 148 SRAM input pins
     - 10.8
   * - Hold buffers, two per SRAM input pin if the early clock falls short
     - 17.3
   * - Total
     - 106.9

At 60% density this needs 178 um2, 4.2 um of width over 42 um. With the 1 um
halo of each SRAM the channel is about 6.2 um, and about 6.9 um if four hold
buffers per pin are needed. We use 7.02 um, the next whole number of sites.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The standard cells take their supply from M1 and M2 rails. M5 straps (0.12 um)
and M6 straps (0.288 um), one VDD and one VSS every 5.4 um, join the rails to
a mesh of 1.6 um straps on M8 and M9, one pair every 10 um each way. The SRAMs
bring their supplies out on M4, so each gets its own M5 straps every 2.16 um,
tied to the M6 straps.

The Greengage-KVU architecture, section Floorplan, plans M5 and M6 straps under
an M8 and M9 mesh. The grid adds 0.544 um M7 straps under the M9 straps,
because the grid generator could not join M6 to M8 by stacked vias alone. They
take about a tenth of the M7 tracks.

The limit is 2.5% static drop on each rail at TT, 17.5 mV on VDD and 17.5 mV
on VSS at 0.7 V, with each SRAM counted at 1.2 mW. The drop was solved on the
first placement (99.9 mW, vectorless activity, no clock tree) for bump pitches
of 35 to 100 um. We chose 50 um, which gives 1.12% on VDD and 1.04% on VSS and
leaves room for 2.2 times the estimated power. Snapped to the die, that is 6
by 4 bumps a rail at 46.9 um. The runs/ record of the power grid gives the
solve.

Port budgets
~~~~~~~~~~~~

Port delays count from the mean clock arrival at the registers. What is left
inside is the period less the outside delay and the 35 ps setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Ports
     - Period (ps)
     - Outside (ps)
     - Inside (ps)
   * - ``req_*``
     - 1,250
     - 500
     - 715
   * - ``cpl_*``
     - 1,250
     - 560
     - 655
   * - ``m_axi_*``
     - 1,250
     - 680
     - 535
   * - ``ring_*``
     - 10,000
     - 4,000
     - 5,965
   * - every port in shift
     - 10,000
     - 4,000
     - 5,965

Every port is registered next to its pin, so the inside path is short. For
example, ``m_axi_rdata`` at SS needs the input driver, about 15 um of wire and
a flop's setup, well under 100 ps of its 535. Hold is tighter. The minimum
outside delay is 0, so at FF an input path must cover the register's lateness
against the mean, 8 ps of uncertainty and the flop's hold time. That costs one
or two hold buffers on each of about 560 input bits.

Core timing
~~~~~~~~~~~

The SRAM clock-to-output of 218 ps, 240 ps derated, is registered beside the
macro before any compare. The set index is driven from duplicated flops, one
per slot pair and one for the tags, loaded in the first cycle of stage 3. The
bucket register is replicated for the in-flight match, one copy for eight
entries, and the free entry is chosen a cycle ahead. Long paths are fixed in
the RTL until placed slack at SS is within about 5% of the period. The first
full-size placement meets setup at SS on estimated wires.


Kit update
----------

The kit update after sign-off (banned AOI, OAI, XOR2 and XNOR2 cells, and 12%
more M2 to M4 capacitance) is taken by a scripted ECO on the frozen routed
database, with outline, pins and macros fixed. The hash holds most of the
XORs, so its two stages are kept shallow enough to absorb the slower
replacements.


Limits of the testbench
-----------------------

The testbench does not exercise read data interleaved between IDs, the EXOKAY
and DECERR responses, scan shift, or any ``INFLIGHT_ENTRIES`` other than 32.
These parts of the design are checked only by review and, for scan, by the
floorplan check of the chains.


Compact engine
--------------

Release 1.1 builds a second database of the same engine, ``kvu_engine-compact``, on the updated
kit from the start. Its function, ports, pin edges and pin order, scan chains, SRAMs and limits
are release 1.0's. Only the die must shrink, to at most 49,000 um2, and it shrinks because the
cells do.

Cell area for the die
~~~~~~~~~~~~~~~~~~~~~

The outline is derived exactly as under Outline above: the same 3:2 rectangle, 1.08 um core
margin, a keep-out of a fifth of the height, the SRAMs with their 1 um halos (19,301 um2, of
which 335 um2 lie outside the core) and 52% utilization of the free area. The height is found by
bisection, rounded up to rows, and raised until the north slot row meets the SRAM grid within a
halo of the core top. Running that derivation over the cell area gives the steps below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Standard-cell area at synthesis (um2)
     - Die (um)
     - Die area (um2)
     - Against 49,000
   * - 17,017 (release 1.0)
     - 285.120 x 190.080
     - 54,196
     - over
   * - 14,500
     - 272.160 x 181.440
     - 49,381
     - over
   * - 14,296
     - 270.162 x 180.090
     - 48,653
     - met
   * - 14,000
     - 268.920 x 179.280
     - 48,212
     - met

The die goal therefore needs at most 14,296 um2 of standard cells at synthesis, 2,721 um2 or
16.0% less than release 1.0. Synthesis of release 1.0's RTL on the updated kit gives 17,032 um2,
so the banned cells cost 15 um2 and change nothing here.

The outline is derived from the cells of the netlist that the flow places. The mended RTL of
release 1.4 synthesizes to 15,783 um2 of standard cells, 1,763 um2 more than release 1.1's, most of
it in the log writer's 24 added descriptors. At 52% utilization its die is 278.640 x 185.760 um
(51,760 um2), which misses the goal of 49,000 um2 and stays within the die limit of 54,196 um2.
The pin edges and order and the arrangement of the SRAMs follow the rules above, so every pin and
SRAM moves with the larger outline.

Where the saving comes from
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flops are 9,167 um2 of the 17,017 (54%), and the in-flight table alone holds 10,618 of the
31,436 registers. The biggest single item is the request key, which every in-flight entry keeps
in flops (32 x 128 = 4,096 registers) and which reaches the key check through a 32-to-1
multiplexer of 128 bits. It is needed there only for the key check of a PUT or DELETE. A GET
never reads a record header, since its completion returns the candidate slot itself.

The key of a PUT or DELETE is therefore kept in its retry row. Every admitted request already
holds a row from stage 3, and the row is 256 bits wide, enough for the whole 251-bit context.

* A new PUT or DELETE that takes an entry at stage 5 keeps its row and writes its context there
  at stage 6, as a joiner of a wait list does. A GET frees its row as before.
* A PUT or DELETE that gets an entry by handover, or from the entry wait list, already has its
  context in its row, which it keeps. The entry records the row (6 bits).
* The row is freed when the commit releases the entry, whether the entry then passes to a waiter
  or becomes free. The retry queue can then free two rows in one cycle.
* A header-read beat of entry e reads row(e) for the key. The beat is registered as before, and
  the row is read four cycles later, so that the stage-3 slot four cycles before the read can be
  kept free of any request that might write at stage 6 (new requests and entry wait list heads).
  Handover and entry wait list reads yield to the key read. The beat's key waits in a delay line
  and is compared with the row's key when the SRAM answers, so the key check answers four cycles
  later than in release 1.0.
* The entry stays in header wait until the key check answers. A restart after a failed
  write-through in that window marks the result void, as in release 1.0, and a beat with an error
  response goes down the delay line like any other, so the entry keeps its row until its result.

The port of the retry SRAM then carries, per PUT or DELETE, one write and at least one read
(one per candidate tried), and the writes and reads of waiting requests as before. At the
specification's 125 updates per 1,000 cycles that is well under one access a cycle. The
lookup-rate workload (one-beat GET hits) writes and reads no rows at all. The stage-3 slot given
up for each header beat costs new requests one slot per candidate, which the request stream of
a PUT (five beats) leaves idle anyway.

Rows now also hold the keys of up to 32 entries, so at least 32 of the 64 rows remain for
requests that wait and for the four between admission and stage 5. With every entry taken by a
PUT or DELETE and 28 requests waiting, new requests are held in the front until a release frees
a row. This changes no order, since the front admits in arrival order.

The other reductions keep the structure and remove logic that holds a constant, repeats other
registers or is built once per entry where once would do, each at its cause. The figures are from
each unit synthesized alone (``make unit-area``, the same settings for both RTLs).

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - Unit
     - Change
     - Registers
     - Cells um2
   * - in-flight table
     - keys in retry rows, a 6-bit row per entry, status in 3 bits
     - 10,618 to 6,682
     - 4,961 to 3,552
   * - retry queue
     - the picked entry's head row and its link are read once, where release 1.0 built a 64-to-1
       link multiplexer for each of the 32 entries; key reads and a second row release
     - 1,477 to 1,484
     - 1,970 to 885
   * - key check
     - six-stage delay line of the beat, compare against the row
     - 407 to 819
     - 203 to 395
   * - persist queue
     - completion words without their 17 constant bits, status in 3 bits, the response's entry
       found from the entry flags instead of a 40-deep index queue
     - 6,950 to 6,516
     - 3,619 to 3,398
   * - slot select
     - stage 5 picks each way's first candidate and empty slot, stage 6 keeps only those
     - 982 to 620
     - 632 to 549
   * - bucket cache
     - one set-index register for each SRAM row instead of one for each position
     - 2,562 to 2,506
     - 1,283 to 1,259
   * - AXI master
     - read channel without a skid register (``m_axi_rready`` needs none), constant AR and AW
       fields not registered
     - 1,984 to 1,578
     - 1,057 to 802
   * - log writer
     - status tables of 128 sequence numbers instead of 256
     - 2,683 to 2,427
     - 1,260 to 1,084
   * - hash and ingress
     - constant context fields not registered, the spare place of the second hash stage moved
       ahead of stage 1, where fewer fields pass
     - 2,097 to 1,958
     - 1,235 to 1,169

The write data of the slot SRAMs stays one register for each position. A fill beat writes four
different words into the four positions of a row in one cycle, so a register for each row would
have to be 256 bits wide and saves nothing.

The log status tables are indexed by the low seven bits of the sequence number. A PUT reads its
status at its commit. At that time every PUT inside the lookup is within 95 numbers of the newest
one admitted (Log status above), and at most four more wait between ingress and stage 3, so the
newest number is at most 100 ahead and no later number that shares the index has been written.
The open records span at most 127 numbers, which also keeps their indices apart.

The log writer's descriptor keys (32 x 128) stay. Its header beat could read the key from the PUT's
row once the PUT has passed stage 6, but that puts the log write behind the lookup, adds a third
reader of the retry SRAM and would have to be shown free of deadlock with the entry wait list.

Hold buffers of the layout are not in the synthesized area, but they take room in the smaller
core. About 2,500 of release 1.0's hold buffers sit on scan hops between flops of different
clock leaves. The scan chains are reordered along the leaves after the clock tree as before.

Sources of the two releases
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0's RTL in ``rtl/``, its constraints and its layout scripts in ``flow/`` are unchanged,
and ``make frozen`` and ``make eco`` still build its two databases. The compact engine keeps the
same module names, so its RTL is the file list ``compact/files.f``: release 1.0's files, with the
twelve changed units taken from ``compact/rtl/`` instead. Its layout scripts in ``compact/flow/``
began as copies of release 1.0's and differ in the settings (``compact/flow/settings.tcl`` reads
release 1.0's and then sets the build folders, the banned cells and the raised wire RC), in the pin
placement of the floorplan and in the order of the steps after the clock tree. Both releases share
the constraints, the scan stitching after the clock tree, the GDS merge and the testbench.
Everything of the compact engine is built under ``build/compact``.

Pins keep release 1.0's edge and order. ``scripts/pin_order.py`` wrote ``compact/flow/pin_order.txt``
from release 1.0's routed DEF, and the floorplan places each pin at the same relative place along
its span, on the nearest free track at least two tracks (0.096 um) past the one before. The east
edge keeps its 706 AXI pins below the keep-out, on 7.404 to 142.140 um instead of 7.788 to 150.924 um, at
a mean pitch of 0.191 um instead of 0.203 um.

Compact synthesis
~~~~~~~~~~~~~~~~~

The first synthesis of the compact RTL on the updated kit (``make synth-compact``) gives
89,379 cells, 26,313 registers and 14,020.0 um2 of standard cells, 17.6% less than release 1.0's
17,017.4 um2 and 276 um2 inside the bound of 14,296 um2. The floorplan then derives a die of
268.920 x 179.280 um (48,212 um2) at 52.1% utilization. The table compares each unit synthesized
alone, with the same settings for both RTLs.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Unit
     - Cells 1.0
     - Cells 1.1
     - um2 1.0
     - um2 1.1
   * - in-flight table
     - 26,920
     - 21,115
     - 4,961
     - 3,552
   * - persist queue
     - 21,414
     - 19,930
     - 3,619
     - 3,398
   * - retry queue
     - 15,010
     - 6,011
     - 1,970
     - 885
   * - bucket cache
     - 8,968
     - 8,680
     - 1,283
     - 1,259
   * - log writer
     - 7,510
     - 5,995
     - 1,260
     - 1,084
   * - AXI master
     - 7,430
     - 5,606
     - 1,057
     - 802
   * - ingress
     - 5,116
     - 5,015
     - 711
     - 688
   * - slot select
     - 4,313
     - 4,298
     - 632
     - 549
   * - hash
     - 3,665
     - 3,362
     - 523
     - 481
   * - key check
     - 1,378
     - 2,630
     - 203
     - 395
   * - other units
     - 5,426
     - 5,427
     - 814
     - 814
   * - sum of units
     - 107,150
     - 88,069
     - 17,033
     - 13,908
   * - whole engine, flat
     - 106,548
     - 89,379
     - 17,017
     - 14,020

The compact RTL was frozen at this synthesis. Its closure runs change only the layout scripts.


Hold-buffer recovery
--------------------

Release 1.2 lays out the same compact netlist again, from the same placed database, so the
outline, pins, pin order, SRAM places and the placement before the clock tree stay as release
1.1's. Only the clock-tree, route and finish stages change, in ``recovery/flow``, and the result is
signed off as ``kvu_engine-recovery``. The changes follow the causes named in the hold account of
the compact database (runs/hold.rst, Findings). The compact database has 4,318 hold buffers, and
the changes below aim at 2,400 or fewer.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Change
     - What the layout does
     - Why
     - Expected figure
   * - R1
     - After each hold repair, at the clock-tree stage and at global route, every hold buffer
       whose worst hold path keeps the 5 ps margin without it, at FF and SS in both modes,
       comes off in one step. Timing is read again, and each former load of a removed buffer
       that now misses the margin gets buffers back, one at a time, until it meets it.
     - The repair buffers endpoints several picoseconds above its margin once it has real
       misses (H2.1).
     - Up to 2,075 fewer hold buffers by the extracted view, at least 1,395 by the route
       stage's view.
   * - R2
     - The scan chains are stitched again once the tree stands, in bands of 5 ps of clock
       arrival at FF, latest band first. Each chain keeps its flops, each leaf's flops stay
       together, and a band's leaves run in a serpentine of 20 um columns.
     - Every scan hop that needs a hold buffer joins two leaves, and the capture leaf arrives
       later than the launch leaf (H2.2).
     - About 300 fewer hops in need, for about 21 mm more chain wire on 17 chains.
   * - R3
     - The clock of the input-port registers is read against release 1.0 first. Where the
       registers are late against the mean, the layout clocks them earlier, within the 30 ps
       port-skew bound at every corner.
     - 1,035 hold buffers sit on 309 input paths, 4.2 a port against 2.7 in release 1.0
       (H2.3).
     - Part of the 1,035; each 10 ps earlier saves about one buffer a port.
   * - R4
     - The cause of the flow's heavier extraction is named by extracting the same routed
       database both ways. The flow changes only where a setting misreads the kit.
     - The flow's setup at SS reads 24 ps below sign-off's, 14.6 ps of it from extraction
       (H3, runs/compact_setup.txt).
     - A smaller gap in ``make setup-compare``, or the cause on record.

What can break, and where each change is checked:

* Hold at SS as well as FF, and in shift mode as well as functional mode. The recovery reads the
  worst of the four scenes on every pin it touches, and sign-off reads every mode and corner.
* The SRAMs' 50 ps hold, which their typical views ask at every corner. Register-to-SRAM hold
  buffers come off only where the SRAM pin keeps the margin without them.
* Setup. A removed hold buffer puts its loads on the driver, which then drives more. The stage
  repairs setup and slew after the recovery, and setup at SS by sign-off must stay at +45 ps or
  better.
* The port-skew bound of 30 ps at every corner (sign-off's ``clocks`` check and the own port-skew
  check), and the output side's budgets, if the input-port registers are clocked earlier. The
  input paths have over 400 ps of setup slack at SS.
* Scan shift through all 17 chains, which the own shift test runs on the final netlist, and the
  chain ends, which must not fall on a synchronizer's first stage.
* Chain wire and routing. The banded order adds about 21 mm of wire, mostly on M2 and M3. Global
  route must end without overflow.
* Power and IR drop. Fewer cells lower the power on the workload run, and the grid is unchanged.

Release 1.1's database stays buildable, with its checksum, from the same sources, since the
recovery stages have scripts and a build folder of their own.

Spare cells
-----------

Release 1.3 lays out the compact netlist again from release 1.1's placed database, as release 1.2
did, and adds spare cells so that a later logic fix can be made in metal alone, with the placement
and every base layer frozen. The layout scripts are in ``spares/flow`` and the result is signed
off as ``kvu_engine-spares``. The outline, pins, pin order and SRAM places stay release 1.1's.
Release 1.4 lays out its mended netlist with the same flow, from the compact placement on the
larger outline that the netlist's cells call for (section Compact engine).

Fixes that we expect in this engine are small changes to control logic: inverting, gating or
selecting a signal (a missed condition in a state machine, a wrong polarity of a valid or a
stall), holding a few bits of new state (a flag that delays a grant by a cycle, a counter bit), and
changing a constant (a limit or a mode bit). The spare module is drawn from those kinds. All of its
cells are allowed by the updated kit (no fractional cells, no banned AOI21, OAI21, XOR2 or XNOR2),
and all are RVT, the flavour of most of the logic.

===============  =====  ==========================================================
Cell             Count  Use in a fix
===============  =====  ==========================================================
INVx2            2      inverting a signal, or a second stage for a select
NAND2x1          2      gating, and XOR or XNOR built from four NAND2s over modules
NOR2x1           2      gating on an active-low condition
AOI22x1          1      a 2:1 select with an inverted output, or a wide gate
OAI22x1          1      the dual of the AOI22, for active-low conditions
AO22x1           1      a 2:1 select that keeps the polarity
BUFx4            1      driving a long new net, or a delay for hold
SDFHx1           2      new state, scan flop like every other; reset by a spare gate on D
TIEHIx1          1      a constant one for a changed constant, output free
TIELOx1          1      the constant zero that ties the module's inputs
===============  =====  ==========================================================

A module holds 14 cells and 1.81 um2. The core is cut into squares of 12.96 um (48 rows), and
every square whose rows cover at least a fifth of it gets one module, at the free site nearest
its centre. A site is free where a row holds it and no placement blockage lies within 6 um, so
modules stay out of the SRAMs, their halos, the keep-out and the soft blockages at the mouths of
the channels by the tag SRAMs. The legalizer spreads a module over up to 5 um and does not honour
soft blockages, hence the distance, and the stage stops if any spare overlaps a blockage. Modules
do lie in the four channels between the SRAM columns, where the hold buffers of the SRAM inputs
also go. On release 1.4's die this gives 228 modules, 3,192 cells and 412.2 um2, about 2% of the
standard-cell area. The squares put a module within about one pitch of any free site, and every
site outside the macros, halos and keep-out must lie within 20 um (Manhattan) of a cell of each
kind. In release 1.4's placement the farthest lies 17.7 um away, by the keep-out. Release 1.3 took
squares with a quarter of their area in rows. On release 1.4's die the grid splits the 5 um of
rows in the westmost slot pair's channel into strips of 21% and 18% of a square, so at a quarter
that channel got no module and its ends lay 31 to 33 um from the nearest spares.

Every input of a spare is tied to its module's TIELOx1, and every output is left unconnected, so a
spare never switches. The spare flops' clock, scan-enable and scan-input pins are tied low too.
They are not on the clock tree, which is then unchanged, and they take no part in skew, the
port-skew bound or hold. The chains are stitched again at the clock tree and skip every cell named
``spare_*``. A flop that a fix uses gets its clock from the nearest leaf net of the tree, which
adds a sink to a leaf of at most 20, so the fix database must pass hold at FF and SS in both
modes, the clock slew and port-skew bounds, the shift test and equivalence with the new RTL.

Spares are kept through every later step:

* They are placed before the clock tree, with every other cell locked, and then marked as fixed,
  so no later legalization moves them and the tree, repair and fill work around them.
* The spare gates, tie cells and tie nets are dont_touch, so repair neither resizes, buffers nor
  removes them. The spare flops are not, because the tree builder refuses a dont_touch flop. They
  are on no timing path and no repair reaches them. Sign-off's early run on the placed spares
  passed ``constrained`` with their clock pins tied.
* Each layout stage writes the spare count into its reports, and an own check reads the final
  DEF (below).

The cost: 1.4% of the free core area of about 30,300 um2, the leakage of 3,192 idle RVT cells
(under a microwatt at TT), no switching, and one short tie net of 32 pins in each module, mostly
on M1 and M2.

Release 1.3 also takes up the two figures that release 1.2 left behind.

.. list-table::
   :header-rows: 1
   :widths: 8 40 30 22

   * - Change
     - What the layout does
     - Why
     - Expected figure
   * - S1
     - The scan chains are ordered to shorten the flop-to-flop chain wire. Release 1.2's bands
       of 5 ps count as the first attempt. The second widens the bands to 15 ps, so a chain
       crosses its strip in three passes instead of eight. The third walks from leaf to leaf,
       each time to the nearest leaf clocked no more than 5 ps later than the current one,
       looked for within 15 um, then 30 and 60 um; where there is none, it takes the least late
       leaf within 15 um, and that hop gets hold buffers. Within a leaf the flops run to the
       nearest. The head is the leaf nearest the mean, and the three next nearest are walked to
       last. Each attempt is judged at
       the clock-tree stage by chain wire, hops in need and hold buffers, and the best by power
       at sign-off.
     - A flop's scan output is its functional output, so chain wire switches in functional
       mode. Release 1.2's bands doubled it from 65.9 to 127.5 mm and added 0.20 mW of
       switching power.
     - A chain wire near release 1.1's 66 mm with no more than about 300 scan-hop hold buffers,
       and power on the workload run below 95.68 mW.
   * - S2
     - The hold ECO on the routed database reads sign-off's own parasitics of that database,
       which sign-off extracts from its DEF (parasitics by corner), in place of the flow's
       extraction, and repairs to the 5 ps margin with 1 ps in hand for the rerouted nets.
     - The flow's extraction reads about 15% more net capacitance, so its 5 ps were +3.85 ps at
       sign-off.
     - Hold at sign-off of +5 ps or more, for a few tens of buffers more.

What can break, and where it is checked:

* A spare removed, moved or resized by a repair, or a spare output connected. The own spare
  check reads the final DEF.
* Spares counted as dangling logic or unread inputs, and spare flops as unclocked registers, in
  sign-off's structure and timing checks, and the spare flops in its equivalence proof against
  the RTL, where they have no counterpart. Sign-off reads the netlist of the final DEF.
* Congestion by the tag SRAMs. No module lies in the soft blockages there, and global route must
  end without overflow.
* Shift mode: the chains and the own shift test through all 17 chains are unchanged in kind.
* LVS, since every spare pin is on a net or deliberately left open.
