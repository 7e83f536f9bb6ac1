kvu_engine interface
====================

The engine keeps a hash table of keys in host memory. Every request on the
request stream reads or changes one key, and the engine answers it with one
beat on the completion stream. A new value is first written out of place to a
log region, and only then is its table slot switched to point at it by a single
8-byte write, so the table always points at a complete record. The engine is
the only writer of its table and its log while it runs.

Cycle counts on this page are ``clk`` cycles unless they name ``ring_clk``.


Ports
-----

Every port is registered inside the engine, and the ready outputs come from
flops, so there is no path from an input port to an output port.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 16 40

   * - Port
     - Dir.
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Core reset, active low
   * - ``req_tvalid``, ``req_tready``
     - in, out
     - 1, 1
     - ``clk``
     - Request beat handshake
   * - ``req_tdata``
     - in
     - 256
     - ``clk``
     - Request beat
   * - ``req_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a request
   * - ``cpl_tvalid``, ``cpl_tready``
     - out, in
     - 1, 1
     - ``clk``
     - Completion handshake
   * - ``cpl_tdata``
     - out
     - 128
     - ``clk``
     - Completion
   * - ``cpl_tlast``
     - out
     - 1
     - ``clk``
     - High with every completion
   * - ``m_axi_awvalid``, ``m_axi_awready``
     - out, in
     - 1, 1
     - ``clk``
     - Write address handshake
   * - ``m_axi_awid``, ``m_axi_awaddr``, ``m_axi_awlen``, ``m_axi_awsize``,
       ``m_axi_awburst``
     - out
     - 6, 48, 8, 3, 2
     - ``clk``
     - Write address
   * - ``m_axi_wvalid``, ``m_axi_wready``
     - out, in
     - 1, 1
     - ``clk``
     - Write data handshake
   * - ``m_axi_wdata``, ``m_axi_wstrb``, ``m_axi_wlast``
     - out
     - 256, 32, 1
     - ``clk``
     - Write data
   * - ``m_axi_bvalid``, ``m_axi_bready``
     - in, out
     - 1, 1
     - ``clk``
     - Write response handshake
   * - ``m_axi_bid``, ``m_axi_bresp``
     - in
     - 6, 2
     - ``clk``
     - Write response
   * - ``m_axi_arvalid``, ``m_axi_arready``
     - out, in
     - 1, 1
     - ``clk``
     - Read address handshake
   * - ``m_axi_arid``, ``m_axi_araddr``, ``m_axi_arlen``, ``m_axi_arsize``,
       ``m_axi_arburst``
     - out
     - 6, 48, 8, 3, 2
     - ``clk``
     - Read address
   * - ``m_axi_rvalid``, ``m_axi_rready``
     - in, out
     - 1, 1
     - ``clk``
     - Read data handshake
   * - ``m_axi_rid``, ``m_axi_rdata``, ``m_axi_rresp``, ``m_axi_rlast``
     - in
     - 6, 256, 2, 1
     - ``clk``
     - Read data
   * - ``ring_clk``
     - in
     - 1
     -
     - Ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - asynchronous
     - Ring reset, active low
   * - ``ring_si``
     - in
     - 1
     - ``ring_clk``
     - Ring shift input
   * - ``ring_load``
     - in
     - 1
     - ``ring_clk``
     - Load the shifted frame
   * - ``ring_so``
     - out
     - 1
     - ``ring_clk``
     - Ring shift output
   * - ``scan_en``
     - in
     - 1
     -
     - Scan enable, low in functional mode, high in shift
   * - ``scan_in``
     - in
     - 17
     - ``clk`` (0 to 15), ``ring_clk`` (16)
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 17
     - as ``scan_in``
     - Scan chain outputs

The parameter ``INFLIGHT_ENTRIES`` sets the number of in-flight entries. It
defaults to 32 and may be set from 32 to 48.

The update rate of section "Latency and throughput" is met from 32 to 48
entries. The testbench's workload run gives 135.5 updates per 1,000 cycles at
32 entries, about 146 from 36 entries on, where the persist queue (40
write-throughs, each kept until its response) sets the limit. A PUT is admitted
only while no PUT 65 or more log sequence numbers older is in the lookup,
counted in groups of 32 numbers, so a PUT can be passed by up to 95 newer ones.

The AXI4 master has no lock, cache, protection, QoS, region or user signals.
Burst type is always INCR. In scan shift both clocks run at 10 ns with
``scan_en`` high.


Requests
--------

A request is a header beat, followed for a PUT by its value beats, and
``req_tlast`` marks its last beat. The arrival order of requests is the order
in which their header beats are accepted.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 80

   * - ``req_tdata``
     - Field
   * - [3:0]
     - Opcode: 1 GET, 2 PUT, 3 DELETE
   * - [10:8]
     - Start position (GET only)
   * - [31:16]
     - Request tag
   * - [47:32]
     - Value length in bytes
   * - [255:128]
     - Key, 16 bytes
   * - others
     - Ignored

A PUT of length L carries ceil(L/32) value beats after its header. Byte i of
the value is on byte lane i mod 32 of value beat i/32 (rounded down). A PUT of
length 0 is a header alone and stores an empty value. GET and DELETE are a
header alone with length 0.

A request is malformed in the cases below. It completes MALFORMED and changes
nothing in the table. The engine takes its beats up to and including the one
with ``req_tlast``.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Case
     - Found
   * - Opcode other than 1, 2 or 3
     - at the header
   * - GET or DELETE with a length other than 0
     - at the header
   * - GET or DELETE whose header does not carry ``req_tlast``
     - at the header
   * - PUT with a length over 128
     - at the header
   * - PUT with a length over 0 whose header carries ``req_tlast``, or with a
       length of 0 whose header does not
     - at the header
   * - PUT whose number of value beats is not ceil(L/32), so ``req_tlast``
       comes early or late
     - at ``req_tlast``

A request found malformed at its header takes no log space and is answered by
ingress. A PUT found malformed only at its last beat has already entered the
lookup, so it completes in the order of its bucket, and the log space it took
is skipped and left unwritten. Its status stays MALFORMED even when its lookup
meets a fill or header-read error. A PUT that is both malformed and refused log
space completes MALFORMED from ingress.

For a PUT, MALFORMED takes precedence over ERROR, and ERROR over any other
status that the lookup decided.


Completions
-----------

Every completion is one 128-bit beat with ``cpl_tlast`` high.

.. list-table:: Completion beat
   :header-rows: 1
   :widths: 20 80

   * - ``cpl_tdata``
     - Field
   * - [15:0]
     - Request tag
   * - [19:16]
     - Status: 0 OK, 1 NOT_FOUND, 2 FULL, 3 RETRY_LIMIT, 4 MALFORMED, 5 ERROR
   * - [23:20]
     - Opcode as received
   * - [24]
     - More candidates follow (GET with status OK)
   * - [27:25]
     - Slot position
   * - [39:28]
     - Slot version
   * - [79:40]
     - Record pointer, in 32-byte units
   * - [113:80]
     - Bucket number
   * - [127:114]
     - Zero

Fields that do not apply are zero.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Completion
     - Fields beside tag, status and opcode
   * - GET, OK
     - more, position, version, pointer, bucket
   * - PUT, OK
     - position, new version, new pointer, bucket
   * - DELETE, OK
     - position, new version, bucket (the pointer is now zero)
   * - NOT_FOUND, RETRY_LIMIT, ERROR, FULL
     - bucket
   * - MALFORMED
     - none

A FULL completion from ingress carries the bucket too, because requests
rejected by ingress still pass through the hash.


Hash
----

The bucket and the 12-bit fingerprint come from a keyed hash of the key.
Arithmetic is modulo 2^64, ``rotl(x, n)`` is a 64-bit left rotate and
``hash_seed`` comes from the ring.

.. code-block:: text

   lo = key[63:0]
   hi = key[127:64]
   a = lo ^ hash_seed
   b = hi ^ {hash_seed[31:0], hash_seed[63:32]}
   u = a + rotl(b, 23)
   v = b ^ rotl(a, 41)
   h = (u ^ rotl(v, 13)) + (v >> 7)

   bucket = h[33:0] & ((1 << table_bits) - 1)
   fingerprint = h[63:52]

A ``table_bits`` over 34 is taken as 34. Bucket b lives in cache set b[7:0]
with tag b[33:8], so three buckets with equal low eight bits are enough to
force an eviction.


Host memory
-----------

Bucket b is 64 bytes at ``table_base + 64*b``, and the low six bits of
``table_base`` are taken as zero. Slot p (0 to 7) is the little-endian 8-byte
word at offset 8p in the bucket.

.. list-table:: Slot word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [11:0]
     - Fingerprint
   * - [23:12]
     - Version
   * - [63:24]
     - Record pointer, in 32-byte units, zero when the slot is empty

A table of zeros is empty. The host must not write the table while the engine
runs.

A record at pointer P starts at byte address 32P. Its first beat is the record
header, laid out as a request header with opcode 2, the tag, the length and the
key, and every other bit zero. The value beats follow as they were received. A
PUT of length 0 writes a record of the header alone. A record never crosses a
4 KB boundary.

The engine uses the AXI4 master for four kinds of access.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 8 8 40

   * - Access
     - Address
     - len
     - size
     - ID
     - Data
   * - Fill
     - ``table_base + 64*b``
     - 1
     - 5
     - entry
     - Beat 0 holds slots 0 to 3, beat 1 slots 4 to 7. Slot p is at bits
       64(p mod 4)+63 to 64(p mod 4).
   * - Header read
     - 32P
     - 0
     - 5
     - entry
     - The key is at ``rdata[255:128]``.
   * - Log write
     - 32P
     - number of value beats
     - 5
     - 62
     - Record header, then the value beats, ``wstrb`` all ones.
   * - Slot write-through
     - A = ``table_base + 64*b + 8p``
     - 0
     - 3
     - 63
     - Slot word on byte lanes (A mod 32) to (A mod 32)+7,
       ``wstrb = 8'hFF << (A mod 32)``, ``wlast`` high.

A read uses its in-flight entry number as ID (0 to ``INFLIGHT_ENTRIES`` - 1),
and an entry has at most one read outstanding. Responses of one ID must return
in order, and the engine accepts any order between IDs. ``m_axi_rready`` is
high whenever the core is out of reset. Write data follow the order of the
write addresses, and the first W beat of a transfer is presented only after
its address handshake. Any response other than OKAY, EXOKAY included, is an
error.

A fill of bucket b is never issued while a write-through to bucket b waits for
its response, because AXI does not order a read behind a write.


Log space
---------

The log tail counts 32-byte units. A PUT of length L needs n = 1 + ceil(L/32)
units, and it takes them when its header is accepted, in arrival order:

1. If (tail mod 128) + n > 128, the tail first moves up to the next multiple of
   128, so that the record does not cross 4 KB.
2. If tail + n > ``log_limit``/32, the PUT completes FULL from ingress and the
   tail keeps its value from before step 1.
3. Otherwise the record pointer is the tail, and the tail grows by n.

For example, with the tail at 2170 (122 above a multiple of 128), a 128-byte
PUT takes units 2170 to 2174. The next 128-byte PUT finds the tail at 2175,
which has only one unit left before the boundary, so the tail moves to 2176 and
the PUT takes 2176 to 2180.

The log is closed after a core reset and while ``log_base`` is zero or at or
above 2^45, because a pointer holds 40 bits of 32-byte units. A closed log
rejects every PUT at ingress with FULL. A ring load with a usable ``log_base``
opens the log with the tail at ``log_base``/32 when its log bounds differ from
the applied ones or when the log is closed. The ``log_base`` and ``log_limit``
fields are compared as loaded, all 48 bits, so a load that changes only bits
that are otherwise ignored (the low five bits of ``log_base``, or a
``log_limit`` above 2^45) also restarts the tail. A load with unchanged bounds on an
open log keeps the tail. A ``log_limit`` above 2^45 is taken as 2^45.

The host must follow two rules about the log region:

* After a core reset it must load bounds that cover no record the table still
  points to, because the engine cannot know where the old tail was.
* New bounds must likewise cover no live record.


Operations
----------

The candidates of a request are the slots of its bucket that hold a non-zero
pointer and the request's fingerprint.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Opcode
     - Key found
     - Key not found
   * - GET
     - The first candidate at or after the start position completes OK with its
       position, version and pointer. ``more`` is set when another candidate
       follows it. The key is not compared.
     - NOT_FOUND when no candidate lies at or after the start position.
   * - PUT
     - The slot becomes {fingerprint, version + 1, new pointer}.
     - The first slot with a zero pointer becomes {fingerprint, its version + 1,
       new pointer}. With no such slot the PUT completes FULL.
   * - DELETE
     - The slot becomes {0, version + 1, 0}.
     - NOT_FOUND.

A PUT or DELETE reads the record header of each candidate in slot order until
one holds its key. The key is found only there, so a key is never stored
twice. Versions count modulo 4096.

For example, keys J and K share bucket and fingerprint, J in slot 2 and K in
slot 5. A GET of K from position 0 returns slot 2 with ``more`` set. The
transport reads J's record, sees the wrong key and sends the GET again from
position 3, which returns slot 5 with ``more`` clear. A PUT of K reads the
header in slot 2, then the one in slot 5, and updates slot 5.

A PUT's slot changes only after its log write was answered OKAY. An update
(PUT or DELETE with status OK) completes when the response to its slot
write-through arrives. Every PUT, whatever its lookup decided, completes only
after its log write was answered or skipped, and a failed log write makes it
ERROR.

A lookup reads the cache and decides on it two cycles later. It is stale when
any write to its cache set, to any slot or tag, happens in between. A stale
lookup is repeated, and it counts against the request whether the request is a
GET, PUT or DELETE. Each request has a retry count that starts at 0, goes up by
one at each stale lookup and stops at 255. When the count after a stale lookup
exceeds ``retry_limit``, the request completes RETRY_LIMIT and changes nothing.
A request is therefore retried at most ``retry_limit`` times, and it completes
RETRY_LIMIT at stale lookup number ``retry_limit`` + 1. For example, with the
default of 15 the 16th stale lookup ends the request. A ``retry_limit`` of 0
allows no retry, and one of 255 never gives RETRY_LIMIT. A lookup repeated
after a fill or a refuted candidate is not counted.


Ordering
--------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Where requests meet
     - Outcome
   * - Requests of one bucket, of any opcodes
     - They take effect in arrival order and their completions leave in
       arrival order. Each sees the effect of every earlier one. A GET never
       completes ahead of an earlier update of its bucket, so it never shows a
       write that memory has not acknowledged.
   * - Requests of different buckets
     - Order of effect and of completion is free.
   * - Buckets of one cache set
     - Order is free. Either may repeat stale lookups, and an eviction of one
       never changes the outcome of the other.
   * - Requests waiting for a free in-flight entry
     - While any request waits for an entry, every new request waits behind
       it, whatever its bucket and opcode. The oldest waiting request goes
       first. If its bucket has been locked in the meantime it waits for that
       lock, and otherwise it takes any free entry.
   * - Log space
     - PUTs take log space in arrival order, so their pointers rise in arrival
       order until a load restarts the tail. Log writes are issued in that
       order.
   * - Write channel
     - Log writes and slot write-throughs share it. Their W beats follow the
       order of their addresses.
   * - Fill and write-through of one bucket
     - The fill waits for the write-through's response.
   * - Two updates of one bucket
     - The later one commits only after the write-through of the earlier one
       is answered, so one bucket commits at most once per write-through
       latency.
   * - Write-throughs
     - All use ID 63 and are issued in commit order, so memory takes them in
       that order.
   * - Requests rejected by ingress
     - They complete in arrival order among themselves. Their order against
       other completions is free, because they change nothing.
   * - Requests and a configuration load
     - Requests accepted before ``req_tready`` falls for the load run under the
       old configuration and complete before the new one is applied. Later
       requests run under the new one.
   * - Open requests and a core reset
     - They are dropped without completion. Each slot in memory holds its old
       or its new word, because a write-through is one 8-byte write.


Errors
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Failing response
     - Outcome
   * - Log write
     - The PUT completes ERROR and its slot does not change.
   * - Header read
     - The request completes ERROR and changes nothing.
   * - Fill (either beat)
     - No slot of the bucket becomes valid in the cache, and the request
       completes ERROR.
   * - Slot write-through
     - The update completes ERROR. Both ways of the bucket's cache set are
       invalidated, so the next lookup reads the bucket from memory again.
       Memory may hold either the old or the new word. Requests of the bucket
       that were decided while the write-through was pending and would
       complete OK, NOT_FOUND or FULL complete ERROR instead. The request
       that holds the bucket's lock searches the bucket again from slot 0.

Every failing response sets the sticky error flag, including one whose request
completes with another status (a malformed PUT whose fill failed). The flag is
read back on the ring and cleared only by a core reset.


Configuration ring
------------------

The ring is a 224-bit shift register in the ``ring_clk`` domain, chained
through the four engines of the NIC from ``ring_si`` to ``ring_so``.

.. list-table:: Ring frame
   :header-rows: 1
   :widths: 14 20 12 54

   * - Bits
     - Field
     - Default
     - Meaning
   * - [63:0]
     - ``hash_seed``
     - 0
     - Hash key
   * - [111:64]
     - ``table_base``
     - 0
     - Byte address of bucket 0
   * - [117:112]
     - ``table_bits``
     - 0
     - The table has 2^table_bits buckets
   * - [165:118]
     - ``log_base``
     - 0
     - Byte address of the log, 0 keeps the log closed
   * - [213:166]
     - ``log_limit``
     - 0
     - Byte address just past the log
   * - [221:214]
     - ``retry_limit``
     - 15
     - Retries allowed after stale lookups
   * - [222]
     - error flag
     -
     - Read back only, the sticky error flag
   * - [223]
     - ignored flag
     -
     - Read back only, set when the load that captured it was ignored

Shift, load and read-back
~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``ring_clk`` rising edge with ``ring_load`` low shifts the register right
by one, so bit 223 takes ``ring_si`` and the old bit 0 leaves. ``ring_so`` is
the flop that holds bit 0. A frame is therefore shifted in bit 0 first, and
after 224 shifts it sits in place. In the chain, the frame of the engine
farthest from the host goes first.

A rising edge with ``ring_load`` high loads instead of shifting. If no transfer
to the core is pending, bits [221:0] go to the holding registers and a transfer
starts. Otherwise the load is ignored. Either way bit 223 takes the ignored
flag and bit 222 the error flag, and bits [221:0] keep the frame. Right after
the load ``ring_so`` shows bit 0, and after k more shifts it shows bit k, so
the two flags come out last. Shifting in the next frame reads the last one
back at the same time.

A transfer is pending from the load, or from the core's request for the held
configuration after a core reset, until the core's acknowledge has returned.
A load at any of the four ``ring_clk`` edges after a load that was taken is always ignored,
and a load ten or more edges later is always taken while the core is out of
reset. An error becomes visible in bit 222 of a load made at the third
``ring_clk`` edge or later after the ERROR completion leaves.

Crossing and application
~~~~~~~~~~~~~~~~~~~~~~~~

The holding registers reach the core by a four-phase request and acknowledge
through two-flop synchronizers, and they do not change until the acknowledge
returns. The core copies them into a shadow as soon as it sees the request, and
a later transfer replaces a shadow that is not yet applied. The core then drops
``req_tready``, drains, applies the shadow, clears every cache tag in 256
cycles and raises ``req_tready`` again. While it drains, ``req_tready`` still
rises to take the remaining value beats of a PUT whose header was accepted
before the load, and for nothing else. Draining ends when no request is left
in the engine, every write is answered and every completion has left, so a
receiver that holds ``cpl_tready`` low holds the load back.


Resets
------

Each domain has its own reset pin. Each pin enters a two-flop synchronizer and
is then a synchronous reset, so its clock must run during the reset. A reset
pulse must span at least four rising edges of its clock. Reset takes effect
two to three edges after the pin falls and ends two to three edges after it
rises.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - During the reset
     - After it ends
   * - Core (``rst_n``)
     - Every open request, pending completion and staged value is dropped.
       The sticky error flag is cleared. The memory interconnect is reset
       with the core, so no response arrives for a transfer issued before the
       reset. The ring keeps its state, and a load made now waits for the core.
     - The core asks the ring for the held configuration, takes it through the
       same handshake, clears the cache tags and raises ``req_tready``. The
       first transfer it takes is applied as a refresh, even when the ring
       raised it for a load, so the log stays closed until a load whose
       transfer starts after that one. If the ring is in reset, the core waits
       for it.
   * - Ring (``ring_rst_n``)
     - The shift register returns to the default frame, the holding registers
       to the defaults and the handshake to idle. No transfer is raised, and
       the core keeps its applied configuration.
     - The ring ignores ``ring_si`` and ``ring_load`` at the first three
       rising edges and takes them from the fourth. A later core reset fetches
       the defaults unless a load came in between.

No port accepts a transfer while the logic behind it is in reset:

* ``req_tready`` is low in core reset and until the tags are cleared.
* ``cpl_tvalid``, ``m_axi_awvalid``, ``m_axi_wvalid`` and ``m_axi_arvalid`` are
  low in core reset.
* ``m_axi_bready`` and ``m_axi_rready`` are low in core reset.
* The ring ignores ``ring_si`` and ``ring_load`` in ring reset and at the
  three edges after it.

The host must not reset the ring while a transfer is pending, because the
transfer can then be corrupted.

The first access after a core reset is a request in the first cycle that
``req_tready`` is high. After a ring reset it is a shift or load at the fourth
``ring_clk`` edge after ``ring_rst_n`` rises.


Latency and throughput
----------------------

Latency counts ``clk`` edges from the edge that takes the header beat to the
first edge that sees the output's valid high.

A PUT or DELETE whose lookup hits the cache with a candidate raises
``m_axi_arvalid`` for its first header read within nine cycles, when nothing
else contends (the engine is otherwise idle, the bucket is unlocked and an
entry is free). The pipeline takes nine, so the bound is met with no margin.
Under the same conditions a GET that hits the cache has ``cpl_tvalid`` seen
after ten cycles, unless an earlier request of its bucket is still open or
anything of its bucket waits in the persist queue.

With a memory that answers a write 256 cycles after its address handshake and
a read 48 cycles after its handshake, the engine sustains:

* one lookup per cycle for one-beat GETs that hit the cache, with
  ``cpl_tready`` high, which is at least 1,000 per 1,000 cycles,
* at least 125 updates per 1,000 cycles for 128-byte PUTs to distinct buckets.

A 128-byte PUT takes five request beats and six write beats (five log beats
and a write-through), so the request stream allows 200 such PUTs per 1,000
cycles and the write channel about 166.


Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Resource
     - Size
   * - In-flight entries (locked buckets)
     - ``INFLIGHT_ENTRIES``
   * - Retry queue (requests waiting for a bucket or an entry)
     - 64 rows
   * - Persist queue (write-throughs waiting for their response, and
       completion markers behind them)
     - 40 entries
   * - Value staging
     - 32 values of 128 bytes
   * - Bucket cache
     - 256 sets of two ways, eight slots a bucket

When a resource is full the engine back-pressures the request stream and drops
nothing.
