kvu_engine integration notes
============================

``kvu_engine`` is the failure-atomic key-value update engine of one port of
the Greengage-KVU storage NIC. Requests from the RDMA transport arrive on a
256-bit AXI4-Stream and are looked up in a two-way bucket cache held in 18
SRAMs. Every update writes its value out of place to a log in host memory over
a 256-bit AXI4 master, and one 8-byte write-through then swaps the table slot
to the new record. Completions leave on a 128-bit AXI4-Stream. The block is a
flat hard macro of 285.120 by 190.080 um on ASAP7 with 21 SRAM macros, a core
clock of 800 MHz and a configuration ring at 100 MHz. What it does at its
ports is specified in doc/interface.rst, and its floorplan, clocking and sizes
are derived in doc/plan.rst.


Four engines and the configuration ring
---------------------------------------

The NIC has four engines, one per port, and each engine owns its own table
region and log region in host memory (the Greengage-KVU architecture,
introduction). Each engine is a separate instance of this block with its own
streams, AXI4 master, clocks and resets. The instances connect to each other
only through the configuration ring, which is daisy-chained through all four
(the Greengage-KVU architecture, section Clocks, resets and modes). The
architecture does not say which port takes which place on the ring, so the
positions below are counted from the host and the top assigns them.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - Position
     - ``ring_si`` from
     - ``ring_so`` to
     - Frame in the shift order
   * - 0
     - host
     - engine 1
     - fourth (last)
   * - 1
     - engine 0
     - engine 2
     - third
   * - 2
     - engine 1
     - engine 3
     - second
   * - 3
     - engine 2
     - host
     - first

Each engine's frame is 224 bits (doc/interface.rst, section Configuration
ring), so the chain is 896 bits long. The host shifts all 896 bits with
``ring_load`` low, the frame of engine 3 first and every frame from bit 0, and
then raises ``ring_load`` for one ``ring_clk`` edge. The block has no output
for ``ring_load``, ``ring_clk`` or ``ring_rst_n``, so the top drives them to
the four engines in parallel and all four load at the same edge. Shifting the
next configuration in brings the loaded frames out in the same order, engine 3
first. The last two bits of each frame are that engine's error flag and
ignored flag.

An engine ignores a load only while its previous transfer is still crossing
to the core (the edges are given in the interface specification, section
Shift, load and read-back). A load taken while the core drains, for example
behind a ``cpl_tready`` that is held low, replaces the configuration that waits
to be applied. The host must still read every engine's ignored flag after a
load.

Each hop from ``ring_so`` of one engine to ``ring_si`` of the next is a
top-level path. ``ring_so`` comes from the flop that holds bit 0, and both
ends assume the ring budget of 4 ns counted from their own mean ``ring_clk``
arrival, with a minimum of 0. The ``ring_clk`` skew between neighbouring
engines therefore counts against hold on every hop, and the top must time the
hops itself.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 14 26

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Registers
   * - ``clk``
     - south edge, near the middle (x = 138.06 um), M5
     - 1.25 ns (800 MHz)
     - 10 ns
     - 30,986 flops in chains 0 to 15
   * - ``ring_clk``
     - south edge, M5
     - 10 ns (100 MHz), asynchronous to ``clk``
     - 10 ns
     - 451 flops in chain 16

Clock uncertainty is 35 ps for setup and 8 ps for hold in both modes. The
derate is 5% on cells and nets and 10% on the SRAMs. Setup is signed off at SS
(0.63 V, 100 C), hold at SS and FF, and power and static IR drop at TT
(doc/plan.rst, section Clocks, resets and modes).

The top balances each clock against the mean insertion delay of the block's
registers. The table gives the mean arrival at the register clock pins from the
block's clock pin on extracted wires, as the sign-off command measures it
(closing run of the frozen database and the ECO's sign-off run). The 21 SRAM clock pins hang from the trunk
about 40 ps ahead of the register mean, which keeps their hold at FF without
hold buffers, and the clock gates are reached ahead of their registers. Port
registers are kept within 30 ps of the mean at every corner, because the port
budgets count from it (doc/plan.rst, section Clocking).

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - Clock
     - Corner
     - Frozen database, mean (ps)
     - ECO database, mean (ps)
   * - ``clk``
     - SS
     - 290.3
     - 291.8
   * - ``clk``
     - TT
     - 210.6
     - 211.7
   * - ``clk``
     - FF
     - 166.5
     - 167.3
   * - ``ring_clk``
     - SS
     - 195.5
     - 196.8
   * - ``ring_clk``
     - TT
     - 144.4
     - 145.3
   * - ``ring_clk``
     - FF
     - 115.8
     - 116.5


Ports and budgets
-----------------

Every port is registered next to its pin, and no path runs from an input port
to an output port. The block was closed under these assumptions about the
outside, which constraints/kvu_engine_func.sdc, constraints/kvu_engine_shift.sdc
and signoff/kvu_engine.limits.toml hold:

* every input, the clocks included, is driven by a ``BUFx4_ASAP7_75t_R``,
* every output drives 5 fF,
* input and output delays count from the mean clock arrival at the block's
  own registers, not from the clock pin,
* the minimum input and output delay is 0 at every port.

The table gives the maximum outside delay in ps. For example, ``m_axi_rdata``
may reach its pin up to 680 ps after the clock reaches this block's registers
on average. The memory controller's launching register, its clock skew against
that mean and the wire across the die must fit in those 680 ps. Because the
minimum is 0, new data must also not reach the pin before that mean clock
edge.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 18 16

   * - Ports
     - Edge
     - Clock
     - Functional mode
     - Shift mode
   * - ``req_tvalid``, ``req_tdata``, ``req_tlast`` in, ``req_tready`` out
     - west
     - ``clk``
     - 500
     - 4,000
   * - ``cpl_tready`` in, ``cpl_tvalid``, ``cpl_tdata``, ``cpl_tlast`` out
     - west
     - ``clk``
     - 560
     - 4,000
   * - ``m_axi_*``, all five channels
     - east, below the keep-out
     - ``clk``
     - 680
     - 4,000
   * - ``ring_si``, ``ring_load`` in, ``ring_so`` out
     - south
     - ``ring_clk``
     - 4,000
     - 4,000
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - south
     - ``clk``
     - 625
     - 4,000
   * - ``scan_in[16]``, ``scan_out[16]``
     - south
     - ``ring_clk``
     - 4,000
     - 4,000
   * - ``rst_n``
     - south
     - asynchronous
     - 1,250 to the synchronizer, no hold
     - 10,000, no hold
   * - ``ring_rst_n``
     - south
     - asynchronous
     - 10,000 to the synchronizer, no hold
     - 10,000, no hold
   * - ``scan_en``
     - south
     - none
     - held at 0
     - held at 1

The west edge has 390 pins and the east edge 706, both on M4, and the south
edge has 42 on M5. The north edge has none, and the AXI4 pins stay below the
keep-out. Their places are given under Pins and routing at the top below.

The scan ports keep half a core period in functional mode only so that no
endpoint is left untimed, since the chains run through functional flops.
``scan_en`` is held by case analysis in both modes, so its paths to the scan
flops and clock gates are not timed. Its buffer tree is repaired and checked
for slew. The top must tie ``scan_en`` low in functional operation and let it
settle well ahead of the next clock edge in test.


Resets
------

Each clock domain has its own active-low reset pin, which passes a two-flop
synchronizer (``u_rst_sync_core`` on ``clk``, ``u_rst_sync_ring`` on
``ring_clk``) and then acts as a synchronous reset of the control state. The
synchronizers have no asynchronous path, so the clock must run during the
reset, and a reset pulse must span at least four rising edges of its clock.
Reset takes effect two to three edges after the pin falls and ends two to
three edges after it rises. What a reset of one domain alone does is specified
in doc/interface.rst, section Resets, and summarized here.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Reset alone
     - During the reset
     - After it ends
   * - ``rst_n``
     - Every open request, pending completion and staged value is dropped
       without a completion, and the sticky error flag is cleared. The ring
       keeps its state, and a load made now waits for the core.
     - The core fetches the ring's held configuration, clears the cache tags
       in 256 cycles and then raises ``req_tready``. The log stays closed, so
       every PUT completes FULL, until a later ring load.
   * - ``ring_rst_n``
     - The ring's shift register, holding registers and handshake return to
       their defaults. No transfer is raised, and the core keeps its applied
       configuration.
     - The ring ignores ``ring_si`` and ``ring_load`` at the first three
       ``ring_clk`` edges and takes them from the fourth.

The engine assumes that the memory interconnect behind ``m_axi_*`` is reset
together with its core, so that no response arrives for a transfer issued
before the reset. No port accepts a transfer while the logic behind it is in
reset.

A start from power-up runs as follows:

1. Both clocks run, and ``rst_n`` and ``ring_rst_n`` are held low for at least
   four edges of their own clock.
2. ``ring_rst_n`` is released. From the fourth ``ring_clk`` edge after that
   the ring takes its inputs.
3. ``rst_n`` is released together with the memory interconnect's reset. The
   core fetches the held configuration (the defaults after a ring reset),
   clears the tags and raises ``req_tready``. If the ring is still in reset,
   the core waits for it.
4. The host shifts the configuration of all four engines and loads it. Each
   core drains, applies it, clears its tags again and opens its log.

The host must not reset the ring while a transfer is pending, since the
transfer can then be corrupted. After a core reset it must load log bounds
that cover no record the table still points to (doc/interface.rst, section
Log space).

The configuration crosses between the clocks by a four-phase handshake. The
request (``u_ring.xfer_req``), the acknowledge (``u_front.u_config.xfer_ack``),
the core's refresh request (``u_front.u_config.refresh_want``) and the error
flag (``u_front.u_config.sticky_error``) each pass a two-flop synchronizer
(``kvu_sync``). The transfer itself (``u_ring.xfer_data``, ``u_ring.xfer_new``)
is held still by the ring until the acknowledge returns, and the core takes it
only after it has seen the synchronized request. The constraints bound every
path between the two clocks by one core period (1,250 ps in functional mode,
10 ns in shift) and drop hold on them, and signoff/kvu_engine.toml lists each
crossing with its scheme.


Scan
----

Every flop is a scan flop, and the chains are stitched in the layout. The RTL
ties ``scan_out`` low, so the chains exist only in the netlist. There are 17
chains. Chains 0 to 15 shift on ``clk``, and chain 16 holds the ring's flops
and shifts on ``ring_clk``, so no chain crosses clocks. No chain ends on the
first stage of a synchronizer. After the clock tree the chains were stitched
again by clock leaf, and the ECO keeps them. The table is taken from
build/flow/scan_chains_cts.txt, which the clock tree stage writes.

The kit's scan flop ``SDFHx1`` (and likewise ``SDFHx2`` and ``SDFHx3``) has only
a ``QN`` output, so a chain inverts at every flop. Inverters that repair put on
the hops come in pairs, so each flop holds the complement of the one before
it, and a chain of odd length delivers its pattern inverted at ``scan_out``.

In shift, ``scan_en`` is high, both clocks run at 10 ns (100 MHz), and every
clock gate is open through its test enable, which is ``scan_en``. The shift
constraints set ``scan_en`` to 1 by case analysis and give every port 4 ns
against the mean register arrival of its clock. A capture cycle with
``scan_en`` low is covered by the functional constraints. The SRAMs are not on
the chains and have no test logic in the block, so pattern generation must
treat their read data, which the chains see in the stage-4 registers, as
unknown or model the SRAMs.

``scan_en`` reaches every scan flop and clock gate through a buffer tree. Its
setup arc in the shift models is 2.5 ns at SS, two periods of the functional
clock, so the top must let ``scan_en`` settle for more than one functional
cycle before a capture edge and after it.

.. list-table::
   :header-rows: 1
   :widths: 7 10 8 11 32 32

   * - Chain
     - Clock
     - Flops
     - At ``scan_out``
     - First flop (after ``scan_in``)
     - Last flop (before ``scan_out``)
   * - 0
     - ``clk``
     - 1,934
     - as shifted
     - ``u_lookup.u_retry.g_link[24].link_q[4]$_DFF_P_``
     - ``u_lookup.u_retry.g_link[33].link_q[5]$_DFF_P_``
   * - 1
     - ``clk``
     - 1,930
     - as shifted
     - ``u_lookup.u_cache.slot_q[579]$_DFFE_PP_``
     - ``u_lookup.u_persist.g_entry[4].entry_q[92]$_DFF_P_``
   * - 2
     - ``clk``
     - 1,940
     - as shifted
     - ``u_lookup.u_persist.g_entry[5].entry_q[27]$_DFF_P_``
     - ``u_lookup.u_cache.slot_address[23]$_DFF_P_``
   * - 3
     - ``clk``
     - 1,935
     - inverted
     - ``u_lookup.u_select.d_version_pointer[206]$_DFFE_PP_``
     - ``u_lookup.u_select.d_version_pointer[207]$_DFFE_PP_``
   * - 4
     - ``clk``
     - 1,933
     - inverted
     - ``u_front.u_ingress.u_port.out_data[29]$_DFFE_PP_``
     - ``u_lookup.u_select.d_version_pointer[169]$_DFFE_PP_``
   * - 5
     - ``clk``
     - 1,941
     - inverted
     - ``u_front.u_ingress.u_port.spare_data[102]$_DFFE_PP_``
     - ``u_lookup.u_cache.slot_q[713]$_DFFE_PP_``
   * - 6
     - ``clk``
     - 1,935
     - inverted
     - ``u_lookup.u_cache.slot_q[705]$_DFFE_PP_``
     - ``u_front.u_log.g_entry[2].entry_word[97]$_DFF_P_``
   * - 7
     - ``clk``
     - 1,936
     - as shifted
     - ``u_front.u_log.g_entry[3].entry_word[139]$_DFF_P_``
     - ``u_front.u_log.g_entry[2].entry_word[80]$_DFF_P_``
   * - 8
     - ``clk``
     - 1,940
     - as shifted
     - ``u_front.u_log.g_entry[1].entry_word[95]$_DFF_P_``
     - ``u_front.u_log.u_beats.words[1][15]$_DFFE_PP_``
   * - 9
     - ``clk``
     - 1,934
     - as shifted
     - ``u_front.u_log.u_beats.words[1][40]$_DFFE_PP_``
     - ``u_front.u_log.u_beats.words[1][2]$_DFFE_PP_``
   * - 10
     - ``clk``
     - 1,940
     - as shifted
     - ``u_lookup.u_retry.g_link[36].link_q[4]$_DFF_P_``
     - ``u_lookup.u_retry.head[27][5]$_DFFE_PP_``
   * - 11
     - ``clk``
     - 1,940
     - as shifted
     - ``u_lookup.u_persist.u_completions.words[6][127]$_DFFE_PP_``
     - ``u_lookup.u_persist.u_completions.words[6][122]$_DFFE_PP_``
   * - 12
     - ``clk``
     - 1,935
     - inverted
     - ``u_front.u_ingress.u_port.out_data[7]$_DFFE_PP_``
     - ``u_lookup.u_cache.slot_q[32]$_DFFE_PP_``
   * - 13
     - ``clk``
     - 1,934
     - as shifted
     - ``u_lookup.u_cache.slot_q[1]$_DFFE_PP_``
     - ``u_lookup.u_select.d_version_pointer[1]$_DFFE_PP_``
   * - 14
     - ``clk``
     - 1,935
     - inverted
     - ``u_lookup.u_persist.u_completions.words[0][50]$_DFFE_PP_``
     - ``u_front.u_ingress.u_port.spare_data[1]$_DFFE_PP_``
   * - 15
     - ``clk``
     - 1,944
     - as shifted
     - ``u_lookup.u_persist.g_entry[4].entry_q[75]$_DFF_P_``
     - ``u_lookup.u_persist.g_entry[5].entry_q[92]$_DFF_P_``
   * - 16
     - ``ring_clk``
     - 451
     - inverted
     - ``u_ring.xfer_data[78]$_DFF_P_``
     - ``u_rst_sync_ring.stage2$_DFF_P_``

The longest chain takes 1,944 shift cycles, about 19.4 us at 100 MHz.


Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, at 0.7 V nominal (TT).
The standard cells take their supply from M1 and M2 rails, which M5 and M6
straps every 5.4 um join to a mesh of 1.6 um straps on M8 (horizontal) and M9
(vertical), one ``VDD`` and one ``VSS`` strap every 10 um each way. Short M7
straps under the M9 straps only carry the connection from M6 up. The SRAMs
bring their supplies out on M4 and get their own M5 straps. The LEF abstract
gives ``VDD`` and ``VSS`` as pins on every M8 and M9 strap, and the top joins
the block's grid there.

The static drop is solved with the supply fed from bumps over the block.
flow/settings.tcl sets ``bump_pitch`` to 50 um and ``bump_pad`` to 16 um.
Snapped to the die, that gives each rail 6 columns by 4 rows of bumps at
47.52 um in both directions, with the ``VSS`` bumps offset by half a pitch
from the ``VDD`` bumps. The current of each bump enters the M9 straps of its
rail under the 16 um pad, at three points 6 um apart, and
signoff/kvu_engine.sources.toml lists these feed points. The top must feed
the M9 straps at least this densely. The grid study on the first placement
(runs/pdn.rst) gave 1.12% on ``VDD`` and 1.04% on ``VSS`` at a 50 um pitch,
but 1.55% on ``VSS`` at 70 um and 3.25% at 100 um, so a coarser feed soon uses
up the top's part of the limit.

The drops of the levels add (the Greengage-KVU requirements, section
Deliverable), so the 2.5% static limit of each rail (17.5 mV at 0.7 V) is
shared between the block and the top. The block's own drop, from its M9 feed
points to the cells at TT with every SRAM counted at 1.2 mW, is given under
Sign-off figures below. The top keeps the rest of the 2.5% for its bumps and
its own grid down to the block's straps.

Power is taken at TT from a zero-delay simulation of the testbench's workload
run at 800 MHz, with every SRAM at 1.2 mW (25.2 mW for the 21), so glitch
power is left out.


Pins and routing at the top
---------------------------

The figures in this section, and those of the abstract under Keep-out, are
measured on the LEF abstract views/kvu_engine.lef, which ``make views`` writes
for the ECO database. scripts/lef_access.py measures them with the kit's
technology LEF and routing tracks
(``python3 scripts/lef_access.py views/kvu_engine.lef``). The ECO's sign-off
held its ports, pins, pin order and outline to those of the frozen database,
so the pins are the same in both.

Pins
~~~~

Every signal pin is a rectangle on the outline, 0.024 um wide and reaching
0.084 um into the block. The pitch is the distance between neighbouring pin
centres along the edge, and the span runs from the first centre to the last.

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 12 12 22 26

   * - Edge
     - Layer
     - Pins
     - Depth (um)
     - Width (um)
     - Pitch, least and mean (um)
     - Span of the centres (um)
   * - West
     - M4
     - 390
     - 0.084
     - 0.024
     - 0.096, 0.328
     - y = 13.548 to 141.324
   * - East
     - M4
     - 706
     - 0.084
     - 0.024
     - 0.096, 0.203
     - y = 7.788 to 150.924
   * - South
     - M5
     - 42
     - 0.084
     - 0.024
     - 0.096, 6.914
     - x = 0.780 to 284.268
   * - North
     - none
     -
     -
     -
     -
     -

Around the pins the obstruction on their own layer reaches the edge, so the
top reaches a pin on that layer from outside the outline. Some pins have no
obstruction over or under them on the next layer (on the west edge 84 on M5
and 151 on M3, on the east edge 329 and 201, on the south edge 22 on M6 and 3
on M4), but a via there was not checked against the obstruction around it, so
we do not count on it.

Routing over the block
~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs nearly all of M1 to M7. The table gives the share of
the block's area under obstructions on each layer, and the bands that are free
along the whole block in the layer's direction.

.. list-table::
   :header-rows: 1
   :widths: 9 14 14 14 49

   * - Layer
     - Direction
     - Obstructed
     - Keep-out obstructed
     - Free along the whole block
   * - M1
     - vertical
     - 93.4%
     - 100%
     - 1.080 um at the west edge
   * - M2
     - horizontal
     - 94.9%
     - 100%
     - 1.071 um at the south edge
   * - M3
     - vertical
     - 95.0%
     - 100%
     - 0.036 um at the west edge
   * - M4
     - horizontal
     - 96.6%
     - 100%
     - 0.048 um at the south edge
   * - M5
     - vertical
     - 89.5%
     - 100%
     - 0.048 um at the west edge
   * - M6
     - horizontal
     - 86.0%
     - 12.8%
     - 0.352 um at the north edge (4 tracks)
   * - M7
     - vertical
     - 58.4%
     - 9.8%
     - 0.064 um at the west edge, 0.096 um at the east edge
   * - M8
     - horizontal
     - 46.3%
     - 42.8%
     - 18 channels of 5.200 um between the strap pairs, 2.280 um at the
       south edge, 3.000 um at the north edge
   * - M9
     - vertical
     - 45.3%
     - 36.3%
     - 28 channels of 5.200 um between the strap pairs, 2.280 um at the west
       edge, 1.240 um at the east edge

Below M8 the free bands are strips of the block's own margin and hold no
useful number of tracks, so the top routes over the block on M8 and M9 only.
Each of these layers carries one ``VSS`` and one ``VDD`` strap of 1.6 um every
10 um (section Power), with the ``VSS`` centres at 3.08 um plus a multiple of
10 um from the south or west edge and the ``VDD`` centres 3.2 um further on.
M8 has 19 straps of each net, and M9 has 28 of ``VDD`` and 29 of ``VSS``. The
abstract obstructs each pair, with the 1.6 um between its straps, as one shape
of 4.8 um, so the channels run from 7.08 to 12.28 um past each multiple of
10 um. The kit asks 1.0 um between a wire and a shape wider than 1 um over a
parallel run of more than 1.8 um, so a channel holds 40 tracks of the kit's
0.080 um grid. With the edge strips that gives 760 free tracks across the
block on M8 and 1,138 on M9, and a wire can change between the two where an
M8 channel crosses an M9 channel. The counts assume that the block is placed
on the 0.080 um grid of M8 and M9, otherwise a channel may lose one track. The
top feeds the block's supply through the M9 straps from its bumps, so the
channels stay free for signals as long as the top's own grid keeps out of
them.

Engines side by side
~~~~~~~~~~~~~~~~~~~~

Two engines can abut only where neither of the facing edges has pins. The
next table gives, for each pair of facing edges, the least gap between the two
engines' shapes on M1 to M7 and on M8 and M9, outside the keep-outs. Pins
count as shapes at the edge, and the kit's spacing next to a wide shape is
0.072 um on M4 to M7, 0.018 um on M1 to M3 and 1.0 um on M8 and M9.

.. list-table::
   :header-rows: 1
   :widths: 20 30 12 20 18

   * - Facing edges
     - Gap on M1 to M7 (um)
     - Gap on M8, M9 (um)
     - Pins at the edges
     - Result
   * - East to west
     - 0 on M4 (pins), 0.080 to 2.160 on the other layers
     - 3.520
     - 706 and 390 on M4, 155 of them overlapping
     - channel needed
   * - North to south
     - 0.340 on M5 (pins), 0.394 to 2.142 on the other layers
     - 5.280
     - 42 on M5
     - channel needed
   * - North to north, one engine mirrored about the x axis
     - 0.680 to 2.142
     - 6.000
     - none
     - may abut

An east edge against a west edge would put 155 M4 pins onto pins of the other
engine and short them. The other pins would face the other engine's M4
obstruction, which reaches the edge beside its pins, so no wire could reach
them. A north edge against a south edge shorts nothing, but the 42 south pins
would face the other engine's north margin. There M5 is obstructed as close
as 0.340 um to the edge, the keep-out reaches the edge, and only M6 has a band
free along the edge, of 4 tracks, so the 42 wires would have no room. Two
north edges carry no pins, and their closest shapes stay at least 0.680 um
apart on every layer, well above the kit's spacing. The M8 and M9 straps end
3.000 um inside the north edge and the block has no supply ring, so no strap
meets the other engine's. The two keep-outs then meet along the
edge, and the two monitors' own metal must keep its spacing there. The
abstract declares no ``SYMMETRY``, so the top must allow the mirrored
orientation itself, and we have not checked a mirrored engine.

Where a pin edge faces another engine, the channel between them is set by the
top's wires and not by a rule of the block. Outside the pins, the engine's
shapes stand 0.031 to 0.096 um inside its east and west edges on M2, M3 and
M5 to M7, and 0.043 to 0.064 um inside its south edge on M3, M4, M6 and M7.
As a measure, the 1,096 wires of an east and a west edge would fill 14.3 um
of the channel if every one ran along it on M3, M5, M7 and M9 at full use of
the kit's tracks (76.7 tracks per um), and the 42 wires of a south edge would
fill 0.86 um of M4, M6 and M8 (49.0 tracks per um). The top adds its own
margin for congestion and for any buffers it places in the channel.


Compact engine
--------------

Release 1.1's compact engine (``kvu_engine-compact``) has the same ports, pin edges and pin order,
the same clocks, budgets and scan chains, and the same behaviour at its ports as the engine above.
Its abstract is views/compact/kvu_engine.lef, with timing models of both modes at SS, TT and FF
and hand-off SDC beside it, all written by ``make views VIEW_DB=build/compact/flow/final.odb
VIEW_NAME=kvu_engine_compact``. The figures below are from
``python3 scripts/lef_access.py views/compact/kvu_engine.lef``.

The outline is 268.920 by 179.280 um (48,212 um2), with the keep-out square from (233.064,
143.370) to the north-east corner. Four engines then take 192,848 um2 instead of 216,784 um2.

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 26 46

   * - Edge
     - Layer
     - Pins
     - Pitch, least and mean (um)
     - Span of the centres (um)
   * - West
     - M4
     - 390
     - 0.096, 0.309
     - y = 12.732 to 132.924
   * - East
     - M4
     - 706
     - 0.096, 0.191
     - y = 7.404 to 142.140
   * - South
     - M5
     - 42
     - 0.096, 6.509
     - x = 0.732 to 267.612

Only M8 and M9 cross the block between the supply straps, as on the larger engine. Along the whole
block M8 has 710 free tracks and M9 has 1,065, against 760 and 1,138. Engines are spaced as before:
two engines abut only north edge to north edge, mirrored, since east to west 74 of the M4 pins
would overlap and north to south the 42 M5 pins of the south edge meet the other engine's
obstruction. Every other pairing needs a channel for the pins' wires.

The ring, scan and reset wiring at the top, the port budgets and the clock arrival at the port
registers (within 30 ps of the mean, own check) follow the sections above. The sign-off figures of
the compact database are in runs/compact.rst and runs/release-1.1.rst. Its worst paths, port
groups and IR drop are in runs/compact_paths.txt and runs/compact_ir.txt (``make
excerpts-compact``), described in runs/reports.rst, section Compact database. Hold at the input
ports at FF reads +20.7 ps at ``m_axi``, +26.4 ps at ``cpl``, +112.7 ps at ``req`` and +23.2 ps at
the scan inputs, all counted from the block's mean clock arrival with a minimum input delay of 0.

Release 1.4
~~~~~~~~~~~

Release 1.4 (``kvu_engine-spares``) has the ports, pin edges and pin order, clocks, budgets and
scan chains of the compact engine, and a larger outline that its mended netlist's cells call for
at 52% starting utilization. Release 1.5 keeps this outline, and the pins of its abstract are
those of release 1.4, so a top built on release 1.4's abstract takes it in place; its timing
models and hand-off SDC are new. Its abstract is views/spares/kvu_engine.lef, with timing models and
hand-off SDC beside it, written by ``make views VIEW_DB=build/spares/flow/final.odb
VIEW_NAME=kvu_engine_spares VIEW_UNGATED_MEAN=shift``. A top built on release 1.1's abstract must
be placed again, since every pin moves.

The outline is 278.640 by 185.760 um (51,760 um2), with the keep-out square from (241.488,
148.500) to the north-east corner. Four engines take 207,040 um2.

.. list-table::
   :header-rows: 1
   :widths: 10 9 9 26 46

   * - Edge
     - Layer
     - Pins
     - Pitch, least and mean (um)
     - Span of the centres (um)
   * - West
     - M4
     - 390
     - 0.096, 0.320
     - y = 13.212 to 137.724
   * - East
     - M4
     - 706
     - 0.096, 0.198
     - y = 7.596 to 147.132
   * - South
     - M5
     - 42
     - 0.096, 6.745
     - x = 0.780 to 277.308

Along the whole block M8 has 746 free tracks and M9 has 1,102. The figures are from ``python3
scripts/lef_access.py views/spares/kvu_engine.lef``.

Keep-out
--------

A square keep-out of one fifth of the die height sits in the northeast corner,
from (247.104, 152.010) to (285.120, 190.080) um, which is 38.016 by 38.070 um
on the site and row grid. It holds the die's process and temperature monitor
(the Greengage-KVU requirements, item 5), which the top places. The block has
a hard placement blockage there, so no cell and no macro, and obstructions on
M1 to M5, so no signal wire, rail or strap below M6. The block's M6 and M7
straps, its M8 and M9 mesh and its signal wires on M6 and M7 may cross it.
The rows beside it end one site short of its edge, to keep the M2 rails clear
of the obstruction's end-of-line rule (doc/plan.rst, section Floorplan, and
flow/floorplan.tcl).

The LEF abstract carries the M1 to M5 obstructions, but the GDS does not,
because the kit's layer map has no layer for blockages. Every instance of the
block carries its own keep-out, so the die has four of these squares.

Measured on the abstract, the block's own metal above the square obstructs
12.8% of it on M6, 9.8% on M7, 42.8% on M8 and 36.3% on M9. Four ``VDD`` and
four ``VSS`` straps cross it on M8, and three ``VDD`` and four ``VSS`` straps
on M9, so the monitor can take its supply from them through the gaps on M6 and
M7. The monitor thus has M1
to M5 inside the square to itself. Its signals can leave across the block's
north and east edges, which the square reaches, or upward between the block's
wires on M6 and M7. The LEF cannot mark the square as reserved rather than
filled, so the top's tools see its obstruction like any other and must be
allowed to place the monitor and its wires under it.


Databases and views
-------------------

Two databases are handed over, and ``make signoff`` rebuilds both and runs
the whole sign-off on each with the same limits.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - Database
     - Built by
     - Kit
     - Sign-off configuration
   * - Frozen
     - ``make frozen``, into build/flow/
     - the installed ASAP7 kit
     - signoff/kvu_engine.toml
   * - ECO
     - ``make eco``, into build/eco/
     - the kit update of the Greengage-KVU requirements, item 9, written from
       the installed kit into build/kit/
     - signoff/kvu_engine_eco.toml

The kit update bans the fractional-drive three-input AOI and OAI cells
(``AOI21xp33``, ``AOI21xp5``, ``OAI21xp33``, ``OAI21xp5``) and every
``XOR2`` and ``XNOR2`` cell, in every threshold flavour, 30 masters in all. It
also raises the M2 to M4 wire capacitance by 12% in both the extraction rules
and the layer RC. The ECO runs on the frozen routed database with the outline,
pins, SRAM placement and scan chains fixed. A fractional AOI21 or OAI21 takes
the x1 cell of its family, an ``XOR2`` becomes a ``NOR2x1`` and an
``AOI21x1``, and an ``XNOR2`` becomes a ``NAND2x1`` and an ``OAI21x1``, each
in the flavour of the cell it replaces. The nets it touched are routed again,
and timing is repaired at the raised capacitance.
build/eco/reports/eco_replaced.tsv lists every replaced instance. The frozen
database still holds the banned cells.

``make views`` writes the views of the ECO database, or of the database that
``VIEW_DB`` names, into build/views/. The GDS view is a link to the database's
own final.gds in build/flow/ or build/eco/. The LEF, the six Liberty models
(three corners of each mode) and the two SDC files of the ECO database are
committed under views/, and the Hand-off views record compares the models
with the flat block.

.. list-table::
   :header-rows: 1
   :widths: 18 26 18 38

   * - View
     - File
     - Corners, mode
     - Contents
   * - Layout
     - ``kvu_engine.gds``
     -
     - The routed block with the kit's cell layouts merged in. The kit's SRAMs
       have no drawn layout, so their cells are empty and the top must fill
       them in.
   * - Abstract
     - ``kvu_engine.lef``
     -
     - Signal pins, obstructions with the keep-out on M1 to M5, and ``VDD``
       and ``VSS`` pins on the M8 and M9 straps
   * - Netlist
     - ``kvu_engine.v``
     -
     - Every logic cell, without fill, decap and tap cells
   * - Netlist with physical cells
     - ``kvu_engine_phys.v``
     -
     - Every cell, with the supply connections
   * - Parasitics
     - ``kvu_engine.spef``
     - every corner
     - One SPEF, because the kit has one set of extraction rules. The ECO
       database is extracted with the updated rules.
   * - Timing model
     - ``kvu_engine_ss.lib``, ``kvu_engine_tt.lib``, ``kvu_engine_ff.lib``
     - SS, TT, FF, functional mode
     - Written one corner per session from the functional hand-off SDC with
       its driving cells taken out, so that no arc carries a driver's delay
       that the top would count again. The reset inputs' arcs include the
       clock latency, because a model cannot carry their
       ``set_max_delay -ignore_clock_latency``, so the top budgets ``rst_n``
       and ``ring_rst_n`` itself
   * - Timing model, shift
     - ``kvu_engine_shift_ss.lib``, ``kvu_engine_shift_tt.lib``,
       ``kvu_engine_shift_ff.lib``
     - SS, TT, FF, shift mode
     - Written the same way from the shift SDC, with ``scan_en`` timed at the
       shift budget instead of held high. Only the clocks, ``scan_in[*]``,
       ``scan_en`` and ``scan_out[*]`` carry arcs, so the top loads these
       files in its shift mode and the functional ones in every other mode
   * - Constraints
     - stand-alone SDC
     - one per mode (func, shift)
     - The project's constraints with propagated clocks. The port delays count
       from the register whose arrival lies nearest the mean at SS, TT and FF,
       named with ``-reference_pin``, in place of the mean that sign-off
       computes.


Sign-off figures
----------------

Timing through the SRAMs rests on their typical-only view, so the slack
figures are estimates.

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - Figure
     - Frozen database
     - ECO database
   * - Sign-off verdict
     - ``SIGNOFF PASS`` with ``--release`` (release 1.0)
     - ``SIGNOFF PASS`` with ``--release`` (release 1.0)
   * - Setup slack, functional mode at SS
     - +84.6 ps
     - +61.0 ps
   * - Hold slack, both modes at SS and FF
     - +8.6 ps (FF)
     - +10.6 ps (FF)
   * - Static IR drop on ``VDD`` at TT
     - 1.43% (10.0 mV)
     - 1.43% (10.0 mV)
   * - Static IR drop on ``VSS`` at TT
     - 1.12% (7.85 mV)
     - 1.12% (7.87 mV)
   * - Power on the workload run at TT
     - 97.5 mW
     - 97.7 mW


What was not checked
--------------------

* The kit's SRAMs have a typical timing view only. It is used at SS, TT and
  FF with a 10% derate, twice that of the cells, so every path through an
  SRAM is an estimate, in the block and in its timing models.
* The sign-off command ran DRC on a sample of the die's windows that it
  draws, not on the whole die, and left unjudged the markers of rules that the
  kit's own blocks break too.
* The kit has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, and it took the SRAMs as their LEF
  pins.
* The kit's LEF has no antenna rules, so the antenna check had nothing to
  judge.
* Equivalence holds ``scan_en`` at 0 and does not compare ``scan_out``. The
  chains are checked by our own shift simulation of every chain on the layout
  netlist (``make checks``), with zero delay and behavioural SRAMs, and by
  timing in shift mode.
* Power leaves out glitch power, and the SRAMs count only what their Liberty
  and the 1.2 mW of the specification give.
* Current density. Sign-off does not judge it, and the kit gives no rule for
  it: its technology LEF has no ``DCCURRENTDENSITY`` and its design rule
  manual no electromigration section. The table gives, for the chip team to
  judge, the highest current of one grid segment on each layer of the ECO
  database at the workload's power (TT), divided by the narrowest strap of
  that layer. M4 carries supply only in the SRAMs' pins, and M3 only in vias.
  The frozen database differs by 0.01 mA/um at most (Timing and IR reports
  record).

  .. list-table::
     :header-rows: 1
     :widths: 12 20 34 34

     * - Layer
       - Width (um)
       - ``VDD``, mA (mA/um)
       - ``VSS``, mA (mA/um)
     * - M1
       - 0.018
       - 0.014 (0.76)
       - 0.013 (0.74)
     * - M2
       - 0.018
       - 0.022 (1.23)
       - 0.022 (1.20)
     * - M4
       - 0.096 (SRAM pin)
       - 0.113 (1.17)
       - 0.160 (1.67)
     * - M5
       - 0.120
       - 0.230 (1.91)
       - 0.307 (2.56)
     * - M6
       - 0.288
       - 0.696 (2.42)
       - 0.792 (2.75)
     * - M7
       - 0.544
       - 1.302 (2.39)
       - 1.036 (1.90)
     * - M8
       - 1.6
       - 1.287 (0.80)
       - 1.076 (0.67)
     * - M9
       - 1.6
       - 5.729 (3.58)
       - 2.747 (1.72)

  The highest current through one via is 1.29 mA, between M6 and M7.
* The routing access above is measured on the abstract alone. Its
  obstructions cover the database's shapes (Hand-off views record), so the
  block's metal stands at least as far from the edges and channels as given.
  No top-level placement or routing was tried, and no DRC ran on two engines
  side by side, abutted or mirrored.
* The free tracks follow the kit's widths and spacing tables only, not its
  end-of-line, corner or via rules. A via onto a pin from inside the outline
  and the pins' places on the top's track grid were not checked.


Known weaknesses
----------------

* Size. Synthesis gives 106,586 cells at 32 in-flight entries and 125,632 at
  48 (runs/synthesis.rst), and the frozen database places
  128,151 instances, against
  the estimate of about 50,000 in the Greengage-KVU requirements, item 3.
  ``INFLIGHT_ENTRIES`` is already at its minimum of 32, which the update rate
  needs, so the die is 285.120 by 190.080 um instead of the planned 244 by
  163 um.
* Lookup rate. The testbench's workload run (runs/bench.rst) measures exactly
  1,000 lookups per 1,000 cycles against the limit of 1,000, with no margin,
  and 134.7 updates against 125. In its mixed phase new GETs wait behind
  queued PUTs, which gives 551.6 lookups and 62.4 updates per 1,000 cycles.
* Latency. The header read of a cache hit leaves after exactly 9 cycles, which
  is the bound.
* Scan hops. 3,851 hops
  still join flops on different clock leaves, and in shift each such hop has
  up to the full spread of the tree against its hold. They cost
  2,521 hold buffers on scan
  inputs, counted by the pin that each chain of buffers ends on. Ordering the
  leaves by clock arrival saved only 285 of the 3,304 hold buffers and was not
  kept (runs/scan_order.rst).
* Retry count. No testbench run takes a request to the saturation of its retry
  count at 255, so that case, and the rule that a ``retry_limit`` of 255 never
  gives RETRY_LIMIT, are covered by review only.
* Testbench. It runs at 32 entries only, answers errors with SLVERR only (so
  EXOKAY and DECERR are never sent), and does not shift scan.
