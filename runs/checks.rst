Own checks: reset states, scan shift and layout targets
=======================================================

The requirements (section Verification and sign-off) leave a scan shift through every chain, a
four-state simulation of the resets and the targets that sign-off does not measure to short scripts
of our own. ``make checks`` runs them, with the floorplan check, and prints one verdict each:

===================  ===================================================================  =========
Target               What it holds                                                        Time
===================  ===================================================================  =========
``xcheck``           no control output unknown after reset, RTL in four states            under 1 s
``scan-shift``       every chain shifts a pattern in exactly its length, on the netlist   6 to 7 s
                     of a layout database with the kit's cell models
``check-floorplan``  outline, keep-out, pins, SRAM placement, layers, utilization and     2 s
                     chains (the existing floorplan check)
``check-targets``    SLVT share, keep-out with routed wires, clock tree, insertion        1 to 55 s
                     delay and port register skew at SS and FF
===================  ===================================================================  =========

``scan-shift`` and ``check-targets`` take the newest of ``final``, ``route``, ``cts`` and ``place``
in ``build/flow`` unless ``SCAN_DB`` or ``TARGETS_DB`` names another database (or, for the targets,
a DEF). Flat timing across a hierarchy needs no script, since the block is flat, and utilization is
left to the floorplan check, which measures it on the floorplan DEF (52.1% at present).

Every check below ran on copies of the current databases in ``build/checks``, on a shared machine,
and the times above are from those runs. The longest is
``check-targets`` on a routed database, of which 12 s are extraction and about 25 s the clock
arrivals of 31,400 registers at two corners. Note that ``make checks`` first rebuilds the layout
stages up to placement when their inputs have changed, because the floorplan check depends on them.

Results on the current design
-----------------------------

===================  ==========================================  ====================================
Check                Input                                       Result
===================  ==========================================  ====================================
``xcheck``           RTL                                         FAIL, ``m_axi_wlast`` unknown
``scan-shift``       placed, 16 chains of 1,936 or 1,937 and     PASS
                     one of 451 flops
``scan-shift``       clock tree, routed and finished, chains     PASS, all three
                     of 1,924 to 1,944 and 451 flops after the
                     restitch
``check-floorplan``  floorplan and placed DEF                    PASS
``check-targets``    placed                                      FAIL, no tree yet (expected there)
``check-targets``    clock tree (placement estimates)            PASS
``check-targets``    routed and finished (extracted)             PASS, both
===================  ==========================================  ====================================

``make checks`` on the routed copy and again on the finished one ended with
``checks: 3 passed, 1 failed``, the failure being ``xcheck``. The whole run takes about a minute.

Unknown ``m_axi_wlast``
~~~~~~~~~~~~~~~~~~~~~~~

The bench resets both domains from time zero with every input driven, releases the ring first,
opens the log with a ring load and sends a PUT of 96 bytes, two GETs, a DELETE and a GET of the
deleted key to a small memory model. All five complete (OK, OK, NOT_FOUND, OK, NOT_FOUND) within
4,000 cycles, with three write and three read bursts. Every control output is sampled on each
falling edge of its clock from the fourth edge of reset on. The run ends with::

   XCHECK m_axi_wlast unknown in 3989 samples, first at clk cycle 4
   XCHECK FAIL: 3989 samples of an unknown control output

So ``m_axi_wlast`` is unknown whenever ``m_axi_wvalid`` is low, and known only on the beats. It is
bit 0 of the data register of the W port skid buffer (``u_front.u_axi.u_w_port``), which has no
reset and loads the port's input word on every cycle that the port is free. While no write is
pending, that word is built from the entry at the read pointer of the write order FIFO, which has
not been written since reset, so its last bit is unknown. An AXI slave ignores ``wlast`` without ``wvalid``, but the requirement
names every control output.

To see that nothing else stands in the way, we gave a copy of ``kvu_skid_buffer`` a reset on its
data register and loaded it only on a transfer. With that copy the same bench prints
``XCHECK PASS: no control output unknown after reset``. The change touches every skid buffer of
the design, so it was tried only in the copy, and the RTL is unchanged. A narrower fix is a reset
and a load on transfer for the W port's last bit alone.

Clock figures
~~~~~~~~~~~~~

Arrivals are taken midway between early and late, over the rising-edge registers of each clock,
with SRAMs and clock gates left out. Port registers are the first registers behind the data inputs
(all inputs but the two clocks and ``scan_en``) and the last ones before the outputs: 2,377 on
``clk`` and 227 on ``ring_clk``.

==============  =====================  =====================  ===========  ===========
Clock, corner   Insertion delay ps     Insertion delay ps     Port regs    Port regs
                min / mean / max       min / mean / max       from mean    from mean
                (tree, estimated)      (routed, extracted)    (tree) ps    (routed) ps
==============  =====================  =====================  ===========  ===========
clk, SS         283.7 / 313.0 / 342.1  275.1 / 312.1 / 348.6  26.3         27.3
clk, FF         161.8 / 181.0 / 207.0  161.8 / 179.8 / 210.2  18.8         18.0
ring_clk, SS    188.5 / 190.3 / 193.0  180.7 / 188.6 / 197.3  2.7          8.7
ring_clk, FF    107.7 / 110.2 / 113.6  103.5 / 109.1 / 113.7  3.4          5.5
==============  =====================  =====================  ===========  ===========

The rule allows a port register 5% of the period or 30 ps from the mean, without saying which one
binds. The check takes the smaller, 30 ps for both clocks, so ``clk`` at SS passes with only 2.7 ps
to spare on the routed database. Under the other reading the limit of ``clk`` would be 62.5 ps.
The finished database gives the same figures as the routed one. The SLVT share is 4.1% of 121,605
cells after placement, 1.6% of 126,096 after the tree and 1.4% of 129,192 after routing and
finishing, against 32%.

Bad inputs
----------

Each check was run once on a deliberately broken copy, kept under ``build/checks``. Every run exited
with status 2 from make and the line shown.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Command
     - Bad input
     - Failure line
   * - ``make xcheck XCHECK_RTL=build/checks/rtl_bad_ring``
     - RTL copy whose ring shift register keeps its reset on every bit but bit 0, which drives
       ``ring_so``
     - ``XCHECK ring_so unknown in 6 samples, first at ring_clk cycle 4`` (beside the
       ``m_axi_wlast`` line above)
   * - ``make xcheck XCHECK_RTL=build/checks/rtl_stall``
     - RTL copy whose input skid buffers never raise ready, so no request is taken
     - ``XCHECK FAIL: the requests were not taken within 8000 cycles``
   * - ``make scan-shift SCAN_NETLIST=build/checks/scan/bad_cut_link.v
       SCAN_CHAINS=build/checks/scan_chains_cts.txt``
     - netlist of the tree stage with the scan input of
       ``u_lookup.u_select.d_version_pointer[149]$_DFFE_PP_`` left open
     - ``SCAN chain 3: scan_out x after edge 1940, expected 1``, then
       ``SCAN chain  3:  1940 flops, 256 bits compared, 256 wrong from edge 1940`` and
       ``SCAN FAIL: 1 of 17 chains``, the other 16 chains passing
   * - ``make scan-shift SCAN_DB=build/checks/place.odb
       SCAN_CHAINS=build/checks/bad_chain_length.txt``
     - list of the placed chains with chain 0 one flop short (1,935)
     - ``SCAN chain  0:  1935 flops, 256 bits compared, 118 wrong from edge 1935``
   * - ``make check-targets TARGETS_DB=build/checks/bad_slvt.def``
     - tree-stage DEF with every second RVT logic cell made SLVT (57,422 cells)
     - ``FAIL SLVT 47.1% of 126096 instances, at most 32% (LVT 9231, RVT 57422, SLVT 59443, other 0)``
   * - ``make check-targets TARGETS_DB=build/checks/bad_keepout.def``
     - tree-stage DEF with the buffer ``hold23423`` moved to (260.010, 170.100) um
     - ``FAIL no cell or SRAM in the keep-out (1 found: hold23423)``
   * - ``make check-targets TARGETS_DB=build/checks/bad_route_wire.odb``
     - routed database with a net of one 5 um M3 wire at x = 260.010 um, inside the keep-out
     - ``FAIL no M1 to M5 shape in the keep-out, 131822 routed nets (1 found:
       stray_keepout_wire M3)``
   * - ``make check-targets TARGETS_DB=build/checks/bad_skew.def``
     - tree-stage DEF with the port register ``u_front.u_ingress.u_port.out_data[52]`` moved from
       (86.454, 63.180) to (230.040, 20.250) um, away from its leaf buffer
     - ``FAIL clk func_ss: 2377 port registers from 287.1 to 380.9 ps, at most 67.9 ps from the
       mean 313.0, limit 30.0`` (68.4 ps at FF)
   * - ``make check-targets TARGETS_DB=build/checks/place.odb``
     - placed database, before the tree
     - ``FAIL clock trees built on clk and ring_clk, missing on clk (13304 sinks on the port net),
       ring_clk (235 sinks on the port net)``

A database that does not exist fails both layout checks, with no verdict line.

What the checks leave out
-------------------------

``xcheck`` resets each domain once, at the start. Resets of one domain in mid-traffic belong to the
testbench. The scan netlist runs with paths and timing checks off, so hold on the chain hops is left
to timing in shift mode, and the SRAMs run as their behavioural models. The scan bench takes every
chain to invert once per flop, so inverters that repair put on its hops must come in pairs. That
holds on the three netlists above, but a chain with an odd count would fail the check although it
shifts correctly.
The clock figures are at SS and FF only, and on the routed database they rest on the
place-and-route tool's extraction, not on that of sign-off.
