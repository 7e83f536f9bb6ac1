First clock tree on the full-size placement
===========================================

The tree was built on the placement of 113,223 instances (WNS +62 ps at SS on estimated wires) by
``flow/cts.tcl``. The clk tree starts at the pin in the middle of the south edge and has BUFx12f
cells on its trunk and BUFx4 to BUFx8 on its leaves, all LVT, with clock wires priced on M5. The
21 SRAM clock pins were taken off the net before the tree was built and hung on its trunk afterwards,
each through a BUFx4 of its own. All timing below is on estimated wires, at SS and FF in both
modes.

The tree
--------

The tree builder was held to 40 ps of skew and a 50 ps register clock slew at SS.

=========================================  ==========  ==========
Figure                                     clk         ring_clk
=========================================  ==========  ==========
Sinks (registers and clock gates)          30,552      451
Buffers                                    3,958       64
Levels                                     6 to 8      5
Latency at build, SS                       273 to 307  191 to 197
Register latency after repair, SS (mean)   265 to 318  186 to 192
                                           (294)       (189)
Register latency after repair, FF (mean)   153 to 188  102 to 115
                                           (171)       (112)
Largest register clock slew at build, SS   50.7 ps     26.3 ps
=========================================  ==========  ==========

The spread of 53 ps at SS is over all registers. Between registers joined by a path the timer
reports the tree's own skew at 34 ps, and the 80 ps that it prints over all ways and edges includes
the 5% derates. The clock gates are reached up to 190 ps before the last register, which the skew
report counts as skew (``report_clock_skew`` pairs ``tag_q[1]`` with an entry gate at 112 ps).

SRAM clocks
-----------

The SRAM views are typical only, so their 50 ps hold stands at FF. Each SRAM's buffer was connected
to the trunk net that brought its pin nearest 40 ps at FF ahead of the registers' mean, trying the
four trunk nets nearest in arrival within 100 um, then those within 200 um for an SRAM left over
8 ps off. The buffer and its 25 fF pin add 40 to 60 ps at FF, so the taps come from the upper levels
of the trunk.

=======================  ==============  ==============
SRAMs                    Lead at FF, ps  Lead at SS, ps
=======================  ==============  ==============
Slots, positions 0 to 5  34 to 45        56 to 74
Slots, positions 6, 7    18 to 49        37 to 83
Tags                     42 and 45       64 and 75
Staging                  31 and 33       49 and 51
Retry queue              43              74
=======================  ==============  ==============

The slot pair at position 7 and way 0 at position 6 lie in the northeast corner, where the keep-out
leaves no early trunk net within reach, and they stay 18 to 21 ps ahead. Their inputs kept +5.5 ps
of hold at FF (``u_slot_w0_p7`` ``wd_in[48]``, one hold buffer), and every other SRAM input at least
+11 ps. Hold repair added one buffer on an SRAM input in all, against the 2,000 to 4,000 expected
with the SRAMs on the register tree.

Repair
------

After the tree the constraints were read again for both modes, so that the port budgets follow it.
Setup was met at +14.6 ps before repair and +39.0 ps after it. The repair resized 16,573 cells
(10,184 of them by threshold) and rebuilt 482 cones, at no change in area.

Hold was repaired in all four scenes with a 5 ps margin. It started at -35.3 ps (TNS -14,086 ps,
4,432 endpoints) and took 9,296 buffers, 1.9% of the area. Of the loads of these buffers 7,847 are
scan inputs (SI) and 240 are data inputs. The scan chains were stitched by location before the tree,
so that neighbours in a chain often sit on different leaves or behind different clock gates, and a
hop of one clock-to-output cannot cover that skew. Stitching again after the tree, by leaf, should
save most of these buffers.

===============  ==========  ==========  ==========  ==========
Scene            Setup WNS   Setup TNS   Hold WNS    Hold TNS
===============  ==========  ==========  ==========  ==========
func, SS         +39.0       0           +12.4       0
func, FF         +260.4      0           +5.5        0
shift, SS        +4,977      0           +12.4       0
shift, FF        +5,484      0           +5.5        0
===============  ==========  ==========  ==========  ==========

The block has 126,401 instances after the tree (SRAMs and taps aside), 7.5% LVT, 90.2% RVT and
2.4% SLVT, and a utilization of 72.8% in the placer's count.

What was not checked
--------------------

These figures rest on estimated wires and on the SRAMs' typical view, so they are estimates. The
registers' mean that the SRAM leads count from included the 21 SRAM pins themselves in this run
(under 0.1 ps of difference). The CTS stage took 11 minutes, five of them in trying SRAM taps.
