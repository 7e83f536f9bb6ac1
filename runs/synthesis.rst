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
The cause was not traced, so the interface's range of 32 to 48 is not met at 48 and stays open. The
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
