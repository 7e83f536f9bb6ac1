kvu_engine plan
===============

``kvu_engine`` is the failure-atomic key-value update engine of the
Greengage-KVU storage NIC, which has one engine per port. It takes requests
from the RDMA transport, finds each key's slot in a hash table in host memory
through a two-way bucket cache, writes every new value out of place to a log,
and then swaps the slot to the new record with one 8-byte write-through. It is
one flat block on ASAP7 at 800 MHz, with 21 SRAM macros. What is seen at its
ports and registers is specified in doc/interface.rst, and the reviewed faults
of this plan are listed in doc/design_review.rst.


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
     - Stage-3 port, 16 slot SRAMs, 2 tag SRAMs, stage-4 registers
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
   * - ``u_lookup/u_keycheck``
     - ``kvu_key_check``
     - Compares a header read's key with its entry's key
   * - ``u_lookup/u_commit``
     - ``kvu_commit``
     - Slot write, tag install, persist queue entry, lock release
   * - ``u_lookup/u_persist``
     - ``kvu_persist_queue``
     - Write-throughs in commit order, update completions

A two-beat fill buffer in the lookup collects fill data for installation. The
SRAMs, clock gates and synchronizers sit behind wrappers (``kvu_sram_slot``,
``kvu_sram_tag``, ``kvu_sram_wide``, ``kvu_clock_gate``, ``kvu_sync``), and
every macro instance inside a wrapper is named ``u_macro``.


Pipeline
--------

Cycles count from the handshake of a request's header beat.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Stage
   * - 0
     - Header registered in ingress. A PUT gets a staging slot, log space and a
       log sequence number.
   * - 1, 2
     - Hash
   * - 3
     - Stage 3, the single access of all 18 cache SRAMs in this cycle
   * - 4
     - SRAM outputs registered beside each macro (1,088 bits)
   * - 5
     - Fingerprint compare of every slot, tag compare of both ways, candidate
       and empty masks. In the same cycle the bucket is matched against every
       in-flight entry and the request takes an entry or joins a wait list.
   * - 6
     - First candidate selected. A header read or a fill goes to the read
       address queue, or a GET completion is formed.
   * - 7
     - ``m_axi_arvalid`` or ``cpl_tvalid`` from its port register

Stage 3 serves one owner a cycle, in this priority: tag sweep, fill install,
set invalidate, commit, entry reissue, new request. The cache SRAMs are
single-ported and have no write mask, so every write takes the whole stage-3
cycle, and the front stalls when a new request is not admitted. A new request
is admitted only with a retry row reserved for it and credit in the read
address queue. A 128-byte PUT spends five cycles on the request stream and one
in stage 3, which leaves idle stage-3 cycles for commits, fills and reissues.

A 128-byte PUT that updates a key in the cache runs as below when nothing else
is going on. The cycle numbers are approximate.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Event
   * - 0 to 4
     - Header and four value beats accepted, values written to staging
   * - 3
     - Lookup in stage 3
   * - 5
     - Lock taken. The log descriptor is queued once the last beat is counted.
   * - 6
     - Log write address handshake, five W beats follow
   * - 7
     - Header read of the first candidate
   * - 56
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

1. Its bucket matches a valid entry. It joins that entry's wait list, and its
   context goes into its row.
2. The entry wait list is not empty, or no entry is free. It joins the end of
   the entry wait list.
3. Its lookup is stale. Its retry count goes up, and it joins the entry wait
   list or, at the limit, completes RETRY_LIMIT.
4. It is a GET that hits a fully valid bucket. It completes at stage 6 and
   releases its row.
5. Otherwise it takes the free entry, which was chosen a cycle ahead, and
   releases its row.

Stage 5 never stalls, nothing else waits on it, and a request that owns an
entry reissues without a row. This keeps the engine free of deadlock with every
entry and every row in use.

Wait lists
~~~~~~~~~~

The retry queue keeps the contexts in its SRAM and the links in flops (a next
pointer per row, a head and tail per entry and for the entry wait list). When
an entry's request finishes, the entry passes to the head of its own wait
list, which reissues at stage 3. With an empty wait list the entry goes to the
head of the entry wait list, and only when both are empty is it freed. A
newcomer therefore never overtakes a waiting request of its bucket. The entry
wait list is shared by all buckets, and while it is in use every new request
whose bucket is unlocked joins it, GETs included. Otherwise a GET of bucket B
could hit the cache and complete while an earlier PUT of B still waited for an
entry.

Staleness
~~~~~~~~~

A lookup reads the cache at stage 3 and decides at stage 5. A write to its
cache set while the lookup is in stage 4 or 5, whether to a slot or a tag,
marks it stale, and a stale lookup replays and counts a retry. The check is
deliberately coarse. It covers a commit to the same bucket just after the
read, a fill or an install of another bucket into the same way, and an
invalidate.

Example: GET G of bucket B reads set S in cycle t. PUT P of B, which arrived
earlier, commits to S in cycle t+1 and releases its lock. At G's stage 5 the
bucket is unlocked, and without the check G would complete with the slot as
it was before P.

Key check
~~~~~~~~~

A PUT or DELETE reads the record header of its first candidate at stage 6, and
the key check compares the returned key with the entry's key. A mismatch marks
that position refuted, and the entry reissues to take the next candidate from
a fresh lookup.

Fills and evictions
~~~~~~~~~~~~~~~~~~~

A lookup that misses, or finds its bucket present with any slot not valid,
fills the bucket first. The fill reads both beats, installs all eight slots as
valid and replays the lookup, so candidates are only ever judged on a fully
valid bucket. A fill waits while the persist queue holds a write-through to
its bucket, because AXI does not order a read behind a write.

A tag word holds the 26-bit tag and eight slot-valid bits. The tag SRAM has no
write mask, so a tag word is read and written back whole. Two tag writes to
one set never overlap, and the victim way is chosen when the install writes,
from a replacement bit per set that flips at every install. Every install,
whether by a fill or by a commit to an evicted bucket, marks every entry on
that set and way as evicted.

Commit
~~~~~~

A commit needs a free persist queue entry and, for a PUT, the log status of
its sequence number showing an OKAY response. It takes one stage-3 cycle. To a
bucket still in its way it writes the slot alone, whose valid bit is already
set. To an evicted bucket it also installs the bucket's tag in the victim way
with only that slot valid. This is the word-valid scheme of "Evaluating ASIC
Memory Trade-offs", section "The effect of cache architecture", which writes
one word without filling the line. The lock is released in the commit cycle,
and the write-through goes to the persist queue.

Persist queue
~~~~~~~~~~~~~

The persist queue holds write-throughs in commit order, together with markers
for completions that must keep their place: completions that commit nothing
(NOT_FOUND, FULL, RETRY_LIMIT, ERROR) and GET completions whose bucket has
something in the queue. All write-throughs use ID 63, so their responses
return in order and retire the head, which sends the update's completion. A
marker at the head leaves at once. A failing response completes the update
ERROR and asks stage 3 to invalidate both ways of the set. A bucket match over
the queue's entries serves stage 6, for GET completions and for fills.

Log status
~~~~~~~~~~

The log writer issues log writes in sequence order (ID 62) from an 8-deep
descriptor queue, fed once a PUT's last beat is staged and counted. Its status
gives, for a sequence number, whether the write is done and whether it failed
or was skipped as malformed. Sequence numbers are 8 bits wide, and a PUT's
log is done when the done count has passed its number by 1 to 127.

Protocol models
~~~~~~~~~~~~~~~

These rules are model-checked in Murphi (``make model``). ``kvu_messages.m``
covers the messages for two keys of one bucket and a third bucket of the same
set, and ``kvu_pipeline.m`` covers the pipeline cycle by cycle with two
entries and a two-way set of two slots. Both check ownership, data, order and
deadlock. model/murphi/README.rst gives their sizes, what they leave out and
their last results.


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
constraints bound every crossing path by one core period.


Scan and clock gating
---------------------

Every flop is a scan flop. There are 17 chains: chains 0 to 15 in the
``clk`` domain and chain 16 for the ring's flops in the ``ring_clk`` domain,
so no chain crosses clocks. No chain ends on the first stage of a
synchronizer. The RTL ties ``scan_out`` low, and the chains are stitched by
location after a first global placement. At the flop estimate below, a core
chain holds about 1,550 flops.

Wide registers that load rarely are clock gated with the kit's ICG behind
``kvu_clock_gate``, whose test enable is ``scan_en``. There is one gate per
in-flight entry and per persist queue entry, and more for the retry links, the
log descriptors, the read address queue, the fill buffer, the shadow and the
applied configuration, about 100 gates in all. Other registers use a plain
enable.


Floorplan
---------

The die is a 3:2 rectangle, planned at 244 by 163 um (derived below). A square
keep-out of one fifth of the height (32.6 um) sits in the northeast corner for
the die's process and temperature monitor. It holds no cells, no macros, no
routing on M1 to M5, and no power rails or straps below M6.

Placement follows the data. The 1,024-bit slot read is the widest flow, so it
is compared where it leaves the macros, and only one selected slot crosses to
the logic that decides.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Region
     - Contents
   * - South row
     - Slot SRAMs of positions 0 to 3, four facing pairs along the south edge
   * - North row
     - Slot SRAMs of positions 4 to 7, four facing pairs along the north edge,
       ending west of the keep-out
   * - Middle band
     - Tag SRAMs facing each other at the centre, slot select, in-flight table,
       commit, persist queue toward the east, retry queue SRAM at the west end
   * - West band
     - Ingress, hash, completion, configuration
   * - East band
     - AXI master with its port registers on the east edge, log writer, value
       staging SRAMs, all below the keep-out

The slot SRAMs have all their pins on one side edge (M4), so each position's
two ways stand as a facing pair, way 0 mirrored and way 1 unmirrored, with the
stage-4 registers and the fingerprint compare of that position in the channel
between them. A pair with its channel is about 42 um wide, so each row takes
about 170 um, and the west and east bands share the rest of the width. The
ring logic sits at the south end of the west band, near its pins.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Edge
     - Ports
     - Pins
   * - West
     - ``req_*``, ``cpl_*``
     - 390 on 163 um
   * - East, below the keep-out
     - ``m_axi_*``
     - 706 on 130 um
   * - South
     - ``ring_*``, ``scan_*``, and ``clk`` and ``rst_n`` in the middle
     - 42
   * - North
     - none
     -

The east edge is the densest, at one pin per 0.18 um, which is about four M4
tracks.

Signals route on M2 to M7. The power grid has M1 and M2 rails, M5 and M6
straps, and a mesh on M8 and M9 fed from bump landings over the block. The
SRAMs' M4 power stripes connect to the M5 straps.


Clocking
--------

The ``clk`` tree has its root at the south edge, where ``clk`` enters in the
middle, and it spreads north into the middle band. The SRAM clock pins are
clocked about 40 ps ahead of the mean arrival at the registers. The SRAMs
need 50 ps of hold, and since their view is typical only, that figure applies
at FF too, where a flop's clock-to-output is only about 30 ps. Without the
early clock, some 2,060 SRAM input pins would need hold buffers. The early clock costs the flop-to-SRAM paths 40 ps
of setup, and the read path has about 900 ps of slack to give. With 21 SRAM
pins among about 25,000 sinks, the early branch moves the mean arrival by far
less than a picosecond.

Port registers are kept within 30 ps of the mean arrival at every corner,
because the port budgets count from that mean. The ``ring_clk`` tree is small
and sits with the ring logic.


Sizes and margins
-----------------

Flop count
~~~~~~~~~~

This is an estimate from the register widths of the units at 32 entries. An
in-flight entry holds the 251-bit request context, its way and evicted flag,
the candidate mask, the current position and version, the first empty slot,
its wait-list links, a persist marker and its state, about 310 bits. A persist
queue entry holds the bucket, position, slot word, tag, opcode, status and
kind, about 124 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Main registers
     - Flops
   * - Ingress
     - Port register and skid entry (2 x 258), header, tail, staging bitmap,
       rejection queue
     - 900
   * - Hash
     - Two stage registers
     - 580
   * - Log writer
     - 8 descriptors of 205 bits, 2 status bits for each of 256 sequence
       numbers
     - 2,190
   * - AXI master
     - Port registers of five channels, read data skid entry, 8-deep read
       address queue, write sequencer
     - 1,600
   * - Completion
     - Port register and skid entry
     - 270
   * - Configuration
     - Shift register (224), holding registers, shadow, applied
       configuration (222 each)
     - 910
   * - Bucket cache
     - Stage-3 write data and addresses, stage-3 and stage-4 contexts, stage-4
       read data (1,088)
     - 2,190
   * - Slot select
     - Stage-6 register
     - 340
   * - In-flight table
     - 32 entries, bucket copies for the match
     - 10,100
   * - Retry queue
     - 64 next pointers and row states, list heads
     - 480
   * - Fill buffer
     - Two 256-bit beats
     - 520
   * - Persist queue
     - 40 entries
     - 4,980
   * - Others
     - Commit, key check, arbiter, staging addresses, resets
     - 220
   * - Total
     -
     - about 25,300

This is more than the 18,500 of the Greengage-KVU architecture, section Size.
Most of the difference lies in the persist queue and the log writer's
descriptors and status. The first synthesis gives the real count.

Instances and ``INFLIGHT_ENTRIES``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placed instance count is estimated from the flops. An entry's context is
loaded from two sources and read by three ports, so each entry bit costs a
flop, an input multiplexer and a share of three read multiplexers.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Cells
     - Instances (estimate)
   * - Flops
     - 25,300
   * - Entry input and read multiplexers, bucket match, state (32 x about 650)
     - 21,000
   * - Persist queue read port and bucket match
     - 6,800
   * - Other logic (hash, compares, selection, control, AXI)
     - 13,000
   * - Clock gates and clock-tree buffers
     - 1,500
   * - Hold buffers, mostly on input ports
     - 1,000 to 2,000
   * - Total
     - about 69,000

Tap and filler cells are not counted. An entry costs about 950 instances.
The first synthesis runs at 32 entries. If it comes below 50,000 instances,
``INFLIGHT_ENTRIES`` is raised by one for every 950 instances of room, up to
48. It is never set below 32, because the update rate needs 32 locks. If it
comes above 50,000, as this estimate expects, the parameter stays at 32 and
the planned size is corrected to the measured count, keeping the function.

Lock hold time and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench's memory answers a write 256 cycles after its address handshake
and a read 48 cycles after its handshake. With nothing else going on, a PUT
holds its lock from stage 5 (cycle 5) to its commit (about cycle 264), about
260 cycles (see the PUT timeline above). By Little's law 32 locks held 260
cycles carry 32 / 260 = 123 updates per 1,000 cycles, which is short of 125.

Under load it works out better, because a PUT enters stage 3 once hashed and
its log write does not depend on the lookup. When no entry is free, the PUT
waits on the entry wait list while its log write runs. When it gets an entry,
its log response is that much nearer, so the hold shrinks by the wait. At 125
updates per 1,000 cycles (one every 8 cycles) 32 entries need a hold of
32 x 8 = 256 cycles, which a wait of about 4 cycles gives. The hold cannot fall
below the lookup, header read and commit, about 60 cycles, so the entries stop
being the limit. The PUT rate is then set by the smallest of these:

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

The persist queue is the ceiling, 22% above the target. Note that GETs that
find their bucket unlocked queue on the entry wait list too while it is in
use, so a mixed load near the ceiling also slows lookups. The workload's mixed
phase records this.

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
beat of its log write, about 11 cycles, so a steady stream uses two or three.
The rest covers a stalled write channel, about 160 cycles at the full request
rate, before the request stream is held back.

The retry queue is one 64x256 SRAM, whose 256-bit row takes the 251-bit
context. Rows are reserved for the requests in stages 3 to 5 (three), taken by
the entry wait list under load (about 8 at the PUT ceiling, from Little's law
with a wait of about 52 cycles), and taken by the waiters of busy buckets. With
66 requests to one key, one owns the entry, 64 wait in rows, and the last one
is held in the front until a handover frees a row.

Log sequence numbers are 8 bits wide, so a PUT's log status is read correctly
only while fewer than 128 later sequence numbers have finished. Note that a
PUT waiting long in a wait list under heavy traffic can reach that point, so
the front must hold back new PUTs before it does.

Outline
~~~~~~~

This is the planned estimate. The exact outline is set from the trial
synthesis. The macros take 16,654 um2.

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

A 1 um halo around each macro adds 2,647 um2. Standard cells of 10,000 um2 at
52% utilization need 19,231 um2. With height H, width 1.5H and a keep-out of
(H/5)^2, the die area is

.. code-block:: text

   1.5 H^2 = 19,231 + 16,654 + 2,647 + H^2 / 25
   H = 162.5 um, W = 243.7 um

which gives the planned outline of about 244 by 163 um and a keep-out of
32.6 um. The flop count above suggests nearer 12,300 um2 of cells (25,300 scan
flops at 0.36 um2 and about 44,000 other cells at 0.07 um2), which by the same
steps gives about 257 by 172 um.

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
buffers per pin are needed, so we plan 6 to 8 um.

IR drop
~~~~~~~

The limit is 2.5% static drop on each rail at TT, 17.5 mV on VDD and 17.5 mV
on VSS at 0.7 V. Each SRAM is counted at 1.2 mW, 25.2 mW for the 21, and the
logic's power comes from the workload run's activity. The bump and strap pitch
that meets this, and the share of the drop given to the mesh, the straps and
the rails, are to be completed with the power grid.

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
per SRAM row. The bucket register is replicated for the in-flight match, one
copy for eight entries, and the free entry is chosen a cycle ahead. Long paths
are fixed in the RTL until placed slack at SS is within about 5% of the
period.


Kit update
----------

The kit update after sign-off (banned AOI, OAI, XOR2 and XNOR2 cells, and 12%
more M2 to M4 capacitance) is taken by a scripted ECO on the frozen routed
database, with outline, pins and macros fixed. The hash holds most of the
XORs, so its two stages are kept shallow enough to absorb the slower
replacements.
