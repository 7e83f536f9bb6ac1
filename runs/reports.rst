Timing and IR reports of both databases
=======================================

These are the timing and IR reports that go with the two databases of release 1.0. They were cut
from two sign-off runs of the checks ``slack``, ``power`` and ``ir`` (``signoff run
signoff/kvu_engine.toml --only slack,power,ir -j 4`` and the same with
``signoff/kvu_engine_eco.toml``) at commit 7321af3, whose databases were rebuilt by ``make frozen``
and ``make eco`` with the DEF checksums of the release record (4f354ca430a2c7dbdc7e93c7165d0112 and
a444af39e9038a4685f8da316e4d9174). Both runs passed those checks with the release runs' figures:
setup +84.6 and +61.0 ps, hold +8.6 and +10.6 ps, 97.5 and 97.7 mW.

``make excerpts FROZEN_RUN=DIR ECO_RUN=DIR`` cuts the files below from the two runs' folders.
``scripts/path_excerpts.py`` writes ``runs/frozen_paths.txt`` and ``runs/eco_paths.txt``, and
``scripts/ir_report.py`` writes ``runs/frozen_ir.txt``, ``runs/eco_ir.txt`` and the pictures
``doc/images/ir_frozen.png`` and ``doc/images/ir_eco.png``. Both scripts stop with a message on a
missing report, file or section instead of printing a partial table. They were seen to do so on a run
whose shift-mode hold report was not yet written, and on a layer that carried current without a
known strap width.

Worst paths
-----------

Each paths file holds the three worst setup paths of each mode at SS, the worst hold path of each
mode at SS and at FF, the worst setup (SS) and hold (FF) endpoint of each port group in each
direction, and the count of endpoints near zero slack. Times in the files are in ns.

Frozen database:

========================  ===========  ========================================================
Path                      Slack        What limits it, and the next fix
========================  ===========  ========================================================
setup, func SS, worst 3   +84.6,       port budget of ``m_axi_wready`` (680 ps outside), three
                          +84.7,       hold buffers, then an inverter and buffer tree to the 256
                          +85.2 ps     load enables of the write channel's skid buffer. Move
                                       the hold delay onto the short branches, or clock the skid
                                       buffer later
setup, shift SS, worst 3  +5,252.4,    ``ring_load`` into the ring's shift register at 100 MHz,
                          +5,254.7,    4 ns outside. Nothing needed
                          +5,254.9 ps
hold, func and shift SS   +27.1 ps     scan hop ``u_cache.r_ctx[203]`` to
                                       ``u_select.c_ctx[200]`` (SI), no logic between. Nothing
                                       needed
hold, func and shift FF   +8.6 ps      scan hop ``u_table.g_entry[26].stored_q[83]`` to
                                       ``g_entry[0].stored_q[109]`` (SI), behind two context
                                       clock gates whose leaves differ by 27 ps. Chain order or
                                       a hold buffer on the hop
========================  ===========  ========================================================

ECO database:

========================  ===========  ========================================================
Path                      Slack        What limits it, and the next fix
========================  ===========  ========================================================
setup, func SS, worst 3   +61.0,       ingress room count: ``u_port.out_data[36]`` to
                          +64.2,       ``u_ingress.room_tail[41]``, ``[25]`` and ``[39]``, 31
                          +71.3 ps     stages with a ripple of seven full-adder carries. Two
                                       replaced cells lie on it, the XNOR2 ``_146969_``
                                       (``NAND2x1`` and ``OAI21x1``, 59 ps) and the XOR2
                                       ``_157642_`` (``NOR2x1`` and ``AOI21x1``, 29 ps). A clock
                                       20 ps later at ``room_tail`` would fit its hold of
                                       +39.6 ps at FF
setup, shift SS, worst 3  +5,237.6,    ``ring_load`` into the ring's shift register, as in the
                          +5,240.1,    frozen database. Nothing needed
                          +5,240.1 ps
hold, func and shift SS   +27.2 ps     the same scan hop as in the frozen database
hold, func and shift FF   +10.6 ps     scan hop ``u_cache.r_ctx[203]`` to
                                       ``u_select.c_ctx[200]`` (SI). The frozen database's worst
                                       hop reads +22.6 ps here, extracted with the kit update's
                                       higher M2 to M4 capacitance. Nothing needed
========================  ===========  ========================================================

Hold is the same in both modes because the scan inputs are timed in both and the shift period
does not enter a hold check.

Each endpoint carries only its worst path in the reports, so a port group's worst path is the worst
endpoint whose own worst path starts or ends at that group. No endpoint's worst hold path starts at
a ring input, since each bit of the ring's shift register has its neighbour as its worst start.

==============  ==================  ==================  ======================================
Port group      Frozen, setup SS /  ECO, setup SS /     Endpoint of the worst setup path
                hold FF (ps)        hold FF (ps)
==============  ==================  ==================  ======================================
req in          +198.2 / +27.4      +189.4 / +27.8      ingress skid buffer ``out_data``
req out         +236.6 / +190.1     +226.0 / +195.7     ``req_tready``
cpl in          +174.5 / +24.2      +169.1 / +24.3      completion skid buffer, from
                                                        ``cpl_tready``
cpl out         +235.0 / +64.6      +222.9 / +65.3      ``cpl_tdata[68]``
m_axi in        +84.6 / +15.3       +80.1 / +21.0       write skid buffer, from ``m_axi_wready``
m_axi out       +188.1 / +51.3      +179.4 / +51.4      ``m_axi_araddr``
ring in         +5,252.4 / none     +5,237.6 / none     ring shift register, from ``ring_load``
ring out        +5,638.4 / +120.3   +5,636.0 / +121.4   ``ring_so``
scan in         +5,648.6 / +20.4    +5,646.6 / +20.7    ``u_ring.xfer_data[78]`` (SI), shift
scan out        +5,472.2 / +56.7    +5,447.4 / +57.3    ``scan_out[16]``, shift
==============  ==================  ==================  ======================================

Only two kinds of port path are within 30 ps of the bar. Setup of ``m_axi`` inputs is the
``m_axi_wready`` fan-out of the first table. Hold of the ``req``, ``cpl``, ``m_axi`` and scan inputs
at FF (+15 to +28 ps) counts the top's data from the block's mean clock arrival with the 0 ps
minimum input delay of the constraints. A top whose launching registers are clocked earlier than
that by more than this margin needs hold buffers at those pins. The outputs and the ring need
nothing.

Endpoints within 25, 50 and 100 ps of zero slack, of 65,687 setup and 65,464 hold endpoints. The
shift mode has the func mode's hold counts and no setup endpoint within 100 ps at either corner.

====================  ===========================  ===========================
Mode, corner, check   Frozen (<25 / <50 / <100)    ECO (<25 / <50 / <100)
====================  ===========================  ===========================
func SS setup         0 / 0 / 71                   0 / 0 / 116
func FF setup         0 / 0 / 0                    0 / 0 / 0
func SS hold          0 / 135 / 32,620             0 / 73 / 32,005
func FF hold          8,335 / 39,508 / 54,770      7,244 / 38,882 / 54,252
====================  ===========================  ===========================

At FF most hold endpoints lie within 100 ps, which is usual with 8 ps of uncertainty and a
balanced tree. Setup has few endpoints near the bar. Of the frozen database's 71 within 100 ps, 66
are the write skid buffer's ``spare_data`` behind ``m_axi_wready``. The ECO database has 45 more,
25 of them on the same fan-out, 7 on the address-write skid buffer and 6 in the room count.

IR drop
-------

The drop is static, at the workload run's power (97.5 and 97.7 mW, TT), with each SRAM at 1.2 mW
and the grid fed at the bump points of ``signoff/kvu_engine.sources.toml`` on the M9 straps. It is
taken from the per-node voltage and per-segment current files of the ``ir`` check, against the
0.7 V supply.

==========  ==============================================  ===============================
Rail        Frozen                                          ECO
==========  ==============================================  ===============================
VDD worst   10.01 mV (1.430%) at ``sram_clock_1520423``     10.03 mV (1.433%), same place
            (129.7, 188.7)
VDD mean    1.86 mV                                         1.87 mV
VSS worst   7.85 mV (1.122%) at ``clkbuf_6_0__f_clk``       7.87 mV (1.125%), same place
            (129.4, 27.5)
VSS mean    1.69 mV                                         1.69 mV
==========  ==============================================  ===============================

The ten worst instances of each rail are in the ``_ir.txt`` files. All ten VDD ones lie in the top
row of the 7 um channels between slot SRAMs of the north row, eight between ``u_slot_w0_p5`` and
``u_slot_w1_p5`` (x = 125 to 130 um) and two between ``u_slot_w0_p6`` and ``u_slot_w1_p6``. The
nearest VDD bump is 37 um from the worst node. The VSS ones lie in the channel between
``u_slot_w0_p1`` and ``u_slot_w1_p1`` of the south row. The worst VSS node is 4.3 um from a VSS
bump, so its drop builds up in the channel's grid below M9 rather than along the M9 straps. The ECO
moves no worst node, and no figure by more than 0.03 mV.

.. image:: ../doc/images/ir_frozen.png
   :width: 100%

The pictures show the worst drop of each 1 um square over the die, with the SRAMs, the keep-out,
the bump feed points and the worst node marked. The ECO database's picture is
``doc/images/ir_eco.png``.

Current
-------

Sign-off does not judge current density, and the kit gives no rule for it: its technology LEF has
no ``DCCURRENTDENSITY`` and its design rule manual no electromigration section. The highest current
of one grid segment on each layer, over the narrowest strap or SRAM supply pin of that layer, is in
the ``_ir.txt`` files and in the integration notes. The highest is on M9 next to a bump, 5.73 mA
on a 1.6 um strap (3.6 mA/um).

Not checked
-----------

Dynamic drop, the drop at any other activity or corner, and current in signal wires were not
computed. The SRAMs' own grids are their LEF pins only.

Compact database (release 1.1)
==============================

The compact database's reports were cut by ``make excerpts-compact`` from the recording run of
release 1.1 (``runs/release-1.1.rst``), a whole run of ``signoff/kvu_engine_compact.toml`` with
``--record`` in a clean checkout, whose compact DEF had the checksum
c0f03117fbd11e31e66e7f05b1c32913. The same scripts write ``runs/compact_paths.txt``,
``runs/compact_ir.txt`` and ``doc/images/ir_compact.png``. ``make setup-compare`` writes
``runs/compact_setup.txt`` from the same run and the same database.

Worst paths
-----------

========================  ===========  ========================================================
Path                      Slack        What limits it
========================  ===========  ========================================================
setup, func SS, worst 3   +50.1,       the table's free count: ``match_bucket[1][15]`` to
                          +69.8,       ``free_count[5]``, a select and OR tree into a chain of
                          +69.9 ps     seven full adders; the table's ``free_entry[0]`` from the
                                       select stage's context; the write skid buffer behind
                                       ``m_axi_wready``, as in release 1.0
setup, shift SS, worst 3  +4,636.9,    ``ring_load`` into the ring's shift register at 100 MHz
                          +4,644.5,
                          +4,645.6 ps
hold, func and shift SS   +31.0 ps     ``u_hash.spare_valid`` to ``u_axi.r_data[80]``
hold, func and shift FF   +9.6 ps      ``u_cache.tag_write_data[15]`` to
                                       ``u_cpl.u_port.out_data[108]``, capture clock 42 ps
                                       later than the launch clock
========================  ===========  ========================================================

==============  ==================  ======================================
Port group      Setup SS / hold FF  Endpoint of the worst setup path
                (ps)
==============  ==================  ======================================
req in          +138.0 / +112.7     ingress skid buffer ``out_data``
req out         +203.3 / +200.5     ``req_tready``
cpl in          +112.7 / +26.4      completion skid buffer, from
                                    ``cpl_tready``
cpl out         +224.8 / +54.1      ``cpl_tdata[32]``
m_axi in        +69.9 / +20.7       write skid buffer, from ``m_axi_wready``
m_axi out       +166.3 / +59.6      ``m_axi_araddr[24]``
ring in         +4,636.9 / none     ring shift register, from ``ring_load``
ring out        +5,585.0 / +142.3   ``ring_so``
scan in         +5,633.7 / +23.2    ``u_ring.shift[100]`` (SI), shift
scan out        +5,534.3 / +52.7    ``scan_out[16]``, shift
==============  ==================  ======================================

Of 55,413 setup and 55,190 hold endpoints, 53 setup endpoints at SS lie within 100 ps of zero and
none within 50 ps; at FF, 6,410 hold endpoints lie within 25 ps.

IR drop
-------

==========  ==============================================
Rail        Compact
==========  ==============================================
VDD worst   7.96 mV (1.138%) at ``sram_clock_1518657`` (113.3, 177.9)
VDD mean    1.77 mV
VSS worst   7.40 mV (1.056%) at ``sram_clock_1518657`` (113.3, 178.2)
VSS mean    1.71 mV
==========  ==============================================

The worst nodes lie in the top row of the channels between the north slot SRAMs, as in release 1.0.
The highest current of one grid segment is on M9 next to a bump, 2.42 mA on a 1.6 um strap.

.. image:: ../doc/images/ir_compact.png
   :width: 100%

Flow against sign-off
---------------------

On the same DEF the flow's timer reads setup at SS as +26.1 ps, sign-off as +50.1 ps (release 1.0:
+68.5 and +84.6). ``runs/compact_setup.txt`` lists every endpoint's slack in functional mode at SS
under six set-ups, each differing from the one before it in one thing, and gives the ten worst
endpoints by the flow and by sign-off side by side:

===================  ============================================================  ===========  ========
List                 Set-up                                                        Worst slack  Median
                                                                                                change
===================  ============================================================  ===========  ========
flow                 the flow's timer, both corners' libraries in one session,     +26.1        (base)
                     its extraction
one_corner           the slow corner's libraries alone                             +26.1        +0.3
cuts                 and the kit's via resistances on the cut layers               +26.1        +0.0
sta_flow_spef        OpenROAD's timer on the flow's SPEF                           +35.5        +0.6
sta_own_extraction   OpenROAD's timer on OpenROAD's extraction of the DEF          +50.1        +4.1
signoff              sign-off's report                                             +50.1        +0.0
===================  ============================================================  ===========  ========

The median change is over all 55,408 endpoints, from the list above it. ``setup_compare.py`` stops
where a list lacks an endpoint, a line cannot be read or a list was cut short; it was seen to stop
on a cut list. What makes the two differ:

* *Wire parasitics* (the largest part). The flow extracts inside its own tool; its SPEF carries 15%
  more capacitance on the median net than OpenROAD's extraction of the same DEF by the same rules
  (9% over the sum of all nets, 243.6 against 223.6 pF). On OpenROAD's extraction, OpenROAD's timer
  gives sign-off's slack at every endpoint (median difference 0.0 ps): +14.6 ps on the worst
  endpoint and +4.1 ps in the median. Setting the kit's via resistances on the cut layers changes no
  slack of the flow's extraction.
* *The timer's delay calculation*, +9.4 ps on the worst endpoint, +0.6 ps in the median. On the
  flow's own SPEF, the flow's timer takes ``match_bucket[2][31]`` through ``rebuffer10798`` as the
  worst start of ``free_count[5]``, with 150.6 ps from clock to output; OpenROAD's timer takes
  ``match_bucket[1][15]`` with 137.8 ps, the path sign-off reports.
* *The libraries in one session*: the flow times both corners in one session, and the slow scene then
  reads input-port paths 5.8 ps worse (``m_axi_wready`` into the write skid buffer: +51.5 against
  +57.3 ps); other paths do not move.
* *The SRAM views, derating and clock propagation* are the same in both: the same typical SRAM views
  with their doubled derate, the same 5% derate and propagated clocks from the same constraints.
  The clock paths of the worst endpoint differ only by their wires (capture clock 1,521.6 ps in the
  flow, 1,523.8 ps in sign-off).

So the flow repairs setup against wires about 15% heavier than sign-off sees, and against a timer
that reads some paths up to 9 ps slower. How much area that repair cost, and whether the heavier
wires move the hold repair, was not measured (the hold account, ``runs/hold.rst``, reads the flow's
own extraction throughout). The flow's extraction was not changed in this release.

