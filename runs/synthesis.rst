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
