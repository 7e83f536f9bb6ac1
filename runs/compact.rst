Compact engine: first layout to sign-off
========================================

The compact RTL (kvu_engine plan, section Compact engine) was synthesized once on the updated kit
and then laid out with the scripts of ``compact/flow`` at 8 threads. The floorplan took the die
that the netlist asks for, 268.920 x 179.280 um (48,212 um2) at 52.1% utilization, with release
1.0's pins in release 1.0's order. Six layout runs led to the database that was signed off. Each
restarted from the stage that changed.

===========  ======================================  =========  ========  ========  =====  ==============
Run          Change                                  Stage      Setup SS  Hold FF   DRC    Result
===========  ======================================  =========  ========  ========  =====  ==============
C1           release 1.0's steps on the new outline  GDS        +69.2     +5.1      0      port skew 32.0
                                                                                             ps, over 30
C2           chains stitched again before the port   global     n/a       n/a       n/a    3 gcells over
             registers are balanced                  route                                 after repair
C3           M3 and M5 hold back 15%, not 20%        global     n/a       n/a       n/a    1 gcell over
                                                     route
C4           back to 20%, whole global route once    global     n/a       n/a       n/a    2 gcells over
             more after the incremental one          route
C5           soft strips above and below the tag     GDS        +26.1     +9.9      0      chain 2 shifts
             pair                                                                          inverted
C6           lone inverter on a scan hop made a      GDS        +26.1     +9.9      0      own checks 5
             buffer                                                                        of 5
===========  ======================================  =========  ========  ========  =====  ==============

Setup and hold are the flow's own figures on extracted wires, both modes, with the SRAMs' typical
view at every corner.

Port skew (C1)
--------------

The own check of port registers read one register 32.0 ps ahead of the mean clock arrival at SS,
where 30 ps is allowed::

    FAIL clk func_ss: 2233 port registers from 249.1 to 308.6 ps, at most 32.0 ps from the mean
    281.1, limit 30.0 (u_lookup.u_cache.slot_q[207]$_DFFE_PP_/CLK)

``slot_q[207]`` is the head of a scan chain, and so a register behind a data input
(``scan_in``). The clock tree step delays early port registers with buffers of their own, and then
stitched the chains again leaf by leaf, which picks new chain heads. The new head had never been
among the registers that were delayed. The compact script stitches first and balances after.
Release 1.0's flow has the same order but met the limit by chance. It is left as it is, since its
database is frozen.

Congestion after the repair (C2 to C5)
--------------------------------------

With the new order the hold repair on global routes added about 2,000 cells, and the incremental
route left three gcells by the south-east corner of the east tag SRAM (x 150.5 to 151.6 um, y 67.3
to 69.5 um) one vertical track over their adjusted capacity. Release 1.0's script stops there. The
middle band of the compact die is 11 um lower than release 1.0's, and the slot buses turn round
the corners of the tag pair. Giving M3 and M5 more tracks (C3) moved the overflow to the gap between
the staging SRAMs, the place for which release 1.0 had set them to 20%. A second, whole global
route after the incremental one (C4, kept) still left two gcells at the tag corner. Soft
placement blockages of 4 um above and below the tag pair (C5, kept), across the pair and 3 um
beyond its halos, left the corners to the wires, and the repaired design then routed with no
overflow and no violation. A first try of those strips as partial blockages stopped the placement,
because taps stand in them (DPL-0033).

Scan polarity (C5)
------------------

The shift test of C5 read chain 2 inverted::

    SCAN chain  2:  1618 flops, 256 bits compared, 256 wrong from edge 1618

Its first hop ran from ``scan_in[2]`` through ``rebuffer16691``, an INVx2 that the timing repair
had put there, and a hold buffer. The repair sees scan inputs only under case analysis on
``scan_en``, where their value does not matter, so it is free to invert them. The route script now
finds every hop with an odd number of inverters after the repair and makes the inverter that
drives it alone a buffer of the same drive (one in C6). Setup and hold did not move.

Against release 1.0
-------------------

================================  ======================  ======================
Figure                            Release 1.0 (frozen)    Compact, C6
================================  ======================  ======================
die                               285.120 x 190.080 um    268.920 x 179.280 um
die area                          54,196 um2              48,212 um2
synthesized cells                 106,548                 89,379
registers                         31,437                  26,313
standard-cell area at synthesis   17,017 um2              14,020 um2
placed instances                  128,151                 109,951
cell area with SRAMs and taps     38,027 um2              34,528 um2
hold buffers (on scan hops)       3,304 (2,522)           4,318 (2,590)
setup at SS, flow                 +68.5 ps                +26.1 ps
hold at FF, flow                  +7.3 ps                 +9.9 ps
================================  ======================  ======================

The hold buffers of functional paths rose from 782 to 1,728. Those on scan hops stay near 2,600,
since the chains still cross clock leaves about 3,800 times, and their cause is not fixed in this
layout. Instance counts are without taps and fill.
