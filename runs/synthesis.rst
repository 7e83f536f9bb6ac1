First synthesis and the sizing parameter
========================================

The whole RTL was synthesized at the real 1.25 ns clock with the SS libraries of all three
threshold flavours, scan flops, the instantiated clock gates and registers kept as written
(``make synth``). The counts below are from RTL commit 20f9193.

=======================  ===============  ===============
Figure                   32 entries       48 entries
=======================  ===============  ===============
cells                    106,586          125,632
registers                31,436           36,977
cell and SRAM area um2   33,304           36,495
SLVT share of cells      2.3%             not counted
=======================  ===============  ===============

Each in-flight entry costs about 346 registers and 1,190 cells. The plan put the whole engine
near 18,500 flops and 54,000 to 61,000 placed instances at 32 entries, so the size rule (set
``INFLIGHT_ENTRIES`` between 32 and 48 to come nearest 50,000 placed instances) gives 32, the
bottom of the range. The throughput limit needs at least 32 entries, and the workload run meets it
there (134.7 updates per kcycle), so the parameter stays at 32 and the plan's size is corrected.

Where the registers go, at 32 entries:

==========================  =========  ==============================================
Unit                        Registers  Main contents
==========================  =========  ==============================================
in-flight table             10,618     32 entries of context, search state and links
persist queue               6,950      40 entries of write-through and completion
log writer                  2,683      8 descriptors with key, status table
bucket cache                2,562      duplicated address flops, stage-4 read data
AXI master                  1,984      port registers of five channels, read queue
retry queue                 1,477      row links, wait lists, holding queue
ingress                     1,198      header register, staging and log allocation
slot select                 982        stage-5 and stage-6 registers
hash                        945        two stages of the 128-bit key and context
others                      1,037      configuration, key check, completion, fill
==========================  =========  ==============================================

The built count is 12,900 registers above the plan's 18,500. The persist queue (40 entries of 174
bits) and the log writer's descriptors hold most of the difference, and an entry holds 332 bits
where the plan counted about 300. One way to shrink the block without losing function is open:
keeping each entry's key in its retry row instead of in flops, which would save about 4,100
registers and the 32-way key multiplexer at the cost of a retry-SRAM read for each header check.
It is not built.

The synthesis estimate (ideal clocks, wires by fan-out) had a worst slack of -443 ps; the
placement's repair brought it to +85.6 ps at SS on estimated wires (``runs/route.rst`` and the
table in ``runs/README.rst`` follow it further).

The compact RTL at 48 entries
-----------------------------

The compact RTL of release 1.1 was synthesized at both ends of the parameter's range
(``make synth-compact INFLIGHT_ENTRIES=32`` and ``=48``), and the twelve bench runs were run at 48
on a copy of the testbench in the build folder whose entry count and engine parameter are set to
it (``make bench-compact-entries BENCH_ENTRIES=48``), since the committed testbench runs at 32. At 48
an entry costs about 224 registers and 692 cells, almost all in the in-flight table, and the SRAMs
are unchanged. The larger table does not raise throughput, and the workload run fails its limit of
125 updates per kcycle with 117.7, on every seed from 1 to 5; the release RTL gives the same 117.7
at 48. In the PUT phase the hash stage holds a header for about 314 cycles once in every 128 PUTs.
The cause is traced in the next section. The interface's range of 32 to 48 is not met at 48, the
other eleven runs pass, and the parameter stays at 32.

=======================================  ===============  ===============
Figure                                   32 entries       48 entries
=======================================  ===============  ===============
cells                                    89,379           100,452
registers                                26,313           29,890
cell and SRAM area um2                   30,311           32,194
standard-cell area um2                   14,020           15,903
SLVT share of cells                      2.4%             2.8%
updates per kcycle (workload)            134.7            117.7 (fails)
lookups per kcycle (workload)            1000.0           1000.0
mixed phase, lookups / updates           534.1 / 61.2     534.1 / 61.2
header read latency, cycles              9                9
GET hit latency, cycles                  10               10
bench runs passing                       12 of 12         11 of 12
=======================================  ===============  ===============


Why more entries give fewer updates
-----------------------------------

We traced the PUT phase of the workload run with a probe bound into a copy of the testbench, which
counts until the lookup takes its first GET. The RTL and the committed testbench are unchanged.

.. code-block:: sh

   make bench-compact-trace BENCH_ENTRIES=48 THREADS=4    # and =32, =40

At 48 entries the hash output is held three times, for 319 to 320 cycles each, when PUT 128, 256
and 384 reach the lookup (sequence numbers 128, 0 and 128). Every time the arbiter's log window
(``log_window_ok`` in ``compact/rtl/kvu_stage3_arbiter.sv``) is shut. It admits no PUT while a PUT
65 or more sequence numbers older is still inside the lookup, because the log writer keeps the
status of only 128 records. The older PUTs are 10 or 11 finished PUTs in entries 37 to 47, with
sequence numbers 38 to 47 at the first hold. Their log writes are done and they have been ready for
commit for more than 300 cycles:

.. code-block:: text

   TRACE [3221] PUT 128 (sequence 128) held by the log window: 10 older PUTs in entries 38 and up, ready for up to 343 cycles, 11 entries ready, persist queue 40 of 40
   TRACE [3540] released after 319 cycles, 0 entries busy, 48 PUTs committed meanwhile

They wait because the commit unit takes the lowest-numbered ready entry (``PH_IDLE`` in
``rtl/kvu_commit.sv``), and a new request is given the lowest free entry (``free_entry`` in
``compact/rtl/kvu_inflight_table.sv``). The low entries are refilled and finish again while the top
ones wait. This only bites when commits are the bottleneck. The persist queue (``PERSIST_DEPTH``,
40 entries) keeps a write-through until its response, at least 256 cycles in this bench, so it
passes at most about 156 slot changes per 1,000 cycles. At 48 entries the table holds more finished
PUTs than that, ``persist_space`` is low for 1,248 cycles of the phase, and ``grant_commit`` waits.
While the window is shut no PUT enters and the lookup drains. The starved entries commit last, so
the window opens only when all 48 entries are free, and the lookup refills from empty. The three
holds take 959 of the phase's 6,465 cycles.

At 32 entries the table fills before the persist queue does. Further PUTs wait on the entry wait
list in arrival order, the persist queue is full for only 98 cycles, and no entry waits more than
226 cycles for the commit, so the window never shuts. A larger table raises the rate until the
persist queue becomes the limit, and from 39 entries the starvation shuts the window.

=============================================  ============  ============  ============
Counter (PUT phase, seed 1)                    32 entries    40 entries    48 entries
=============================================  ============  ============  ============
updates per kcycle (workload)                  134.7         116.9         117.7
PUT phase, cycles                              6,103         6,482         6,465
hash output held, cycles                       2,806         2,991         2,936
holds of 64 cycles or more                     1             3             3
longest hold, cycles                           80            296           320
held by the log window, cycles                 0             840           959
held by the entry wait list, cycles            2,262         1,503         1,270
held by the stage-3 port, cycles               2,152         1,958         1,901
persist queue full, cycles                     98            1,174         1,248
longest ready wait before commit, cycles       226           660           616
=============================================  ============  ============  ============

A held cycle can count under more than one reason. Builds of the same target at 32 to 48 entries
were run on seeds 1 to 5 (``build/compact/trace_entries_N/Vkvu_tb +test=workload +seed=S
+period_ns=1.25``):

=========  ==========================  ====================
Entries    Updates per kcycle          Log window holds
=========  ==========================  ====================
32         133.8 to 134.7              none
36         145.6 to 146.0              none
38         144.7 to 147.0              1 on seed 3
39         130.6 to 144.4              1 to 3 on every seed
40         116.9 to 117.1              3 on every seed
48         117.5 to 117.7              3 on every seed
=========  ==========================  ====================

Only the workload run was traced, and the other eleven runs were not repeated at 36 to 40. A commit
pick by age rather than by entry number is the likely change, and it was neither built nor tried.
