Hand-off views
==============

``make views`` writes the views of the ECO database (``build/eco/final.odb``) under
``build/views/kvu_engine_eco``. ``make views VIEW_DB=build/flow/final.odb VIEW_NAME=kvu_engine``
with the kit's own extraction rules and layer RC (``VIEW_RCX``, ``VIEW_RC``) writes those of the
frozen database. The figures below are from both sets, built at commit cafa03d. The small views of
the ECO database are committed under ``views/``.

=========================  ===============================  ============================================
View                       File                             How it is made
=========================  ===============================  ============================================
GDS                        ``kvu_engine.gds``               the flow's own, linked
LEF abstract               ``kvu_engine.lef``               abstract of the routed database, with the
                                                            keep-out's M1 to M5 obstruction written in
                                                            and VDD and VSS on the M8 and M9 straps
netlist                    ``kvu_engine.v``                 without fill, tap and decap cells
netlist, physical          ``kvu_engine_phys.v``            every cell, with supply ports
SPEF                       ``kvu_engine.spef``              one extraction (ASAP7 has one set of rules)
Liberty, SS, TT, FF        ``kvu_engine_{ss,tt,ff}.lib``    one session per corner, functional mode,
                                                            from an SDC without driving cells
Liberty, shift mode        ``kvu_engine_shift_{ss,tt,ff}``  one session per corner, scan ports and
                           ``.lib``                         ``scan_en`` only, from an SDC without
                                                            driving cells
SDC, func and shift        ``kvu_engine_{func,shift}.sdc``  the project's SDC with the sign-off helper
                                                            replaced by a fixed reference register
=========================  ===============================  ============================================

Two builds of the frozen set from empty folders gave byte-identical LEF, Liberty, SDC, SPEF and
netlists. For the ECO set with the shift models, ``make views-repeat`` with the view scripts of
commit 7321af3 gave a byte-identical LEF, six Liberty files and both SDC files. The own LEF check passes on both sets (obstructions cover the database's shapes, VDD and
VSS only on M8 and M9, 1,138 pins for 1,138 ports), and was seen to fail on the tool's default
abstract (supplies on every layer), on a copy without the M3 obstructions and on one without VDD.

Stand-alone SDC
---------------

The project's SDC counts port budgets from the mean clock arrival at the registers through a helper
of the sign-off installation, which a chip team does not have. The hand-off SDC names instead the
ungated register whose arrival lies nearest the mean at all three corners, and gives its early and
late arrival at each corner in comments. For the ECO database that is
``u_lookup.u_cache.s_ctx[204]`` for ``clk`` (+0.2, +0.1 and -0.2 ps from the mean at SS, TT and FF)
and ``u_ring.shift[112]`` for ``ring_clk`` (-0.2, +0.2, +0.4 ps). Every port's slack under the
hand-off SDC lies within 2.6 ps of its slack under the project's in OpenROAD, which sign-off uses,
in both modes at every corner (limit of the check 5 ps). The place-and-route tool's timer differs
by up to 6.3 ps on the ``cpl_*`` outputs, because it credits the clock path that a port register
shares with the reference register. The check was seen to fail on a reference register 55 ps early.

Read-back
---------

The LEF and the SS model were read as the NIC's top would read them: a wrapper instantiates the
block, the hand-off SDC's port budgets are applied at its ports, and OpenROAD times its arcs. They
are compared with the flat block at SS (routed database, SPEF, SS libraries, project SDC). For the
ECO database, in ps, model minus flat:

================  =====================  =======  ==========  ======================
Port group        Arc                    Ports    Difference  Largest at one port
================  =====================  =======  ==========  ======================
``req_*`` in      setup                  258      +2.3        +17.4 (req_tdata[167])
``req_*`` in      hold                   258      +1.4        -15.0 (req_tdata[157])
``req_tready``    clock to output, max   1        +2.0        +2.0
``cpl_tready``    setup                  1        -0.6        -0.6
``cpl_*`` out     clock to output, max   129      +2.6        +2.7
``m_axi_*`` in    setup                  278      -1.2        +2.2
``m_axi_*`` in    hold                   278      +1.4        -2.0
``m_axi_*`` out   clock to output, max   421      +1.9        +2.2
``ring_*`` in     setup                  2        +1.6        +1.6
``ring_so``       clock to output, max   1        +0.7        +0.7
``scan_*``        all                    34       within 2.2  within 2.2
``rst_n``         setup                  1        -246.3      -246.3
``ring_rst_n``    setup                  1        -170.5      -170.5
================  =====================  =======  ==========  ======================

Most arcs agree within 3 ps. The request inputs have long wires from the west pins, and the model
gives each pin one capacitance, so the slew at the pin and some single ports differ by up to 17 ps.
The model cannot carry the resets' ``set_max_delay -ignore_clock_latency``, so their setup arcs
include the clock latency and read 170 to 246 ps worse than flat. The top must budget ``rst_n`` and
``ring_rst_n`` itself, as the integration notes say. The model's clock-to-output arcs carry no
derate, so the top's own derates apply to them.

The tool also warns that the model leaves out path exceptions with ``-through`` or ``-to``, which
makes it tighter, not looser.

Shift-mode model
----------------

The chip times its scan chains through the engines at 100 MHz, so the shift models carry the arcs
of that mode: setup and hold of ``scan_in[*]`` and ``scan_en`` to their clock, clock to output of
``scan_out[*]``, and the clock pins. They are written from the stand-alone shift SDC with two
changes (``flow/views/sdc.py scan``). ``scan_en`` is no longer held high by case analysis but gets
the shift budget of the core clock's inputs, so that the top can time its change between shift and
capture. Every other port is disabled, since in shift every flop takes its scan input. The model
writer times disabled ports all the same, so ``flow/views/keep_arcs.py`` takes their 2,184 timing
groups off the written Liberty and fails unless every clock and scan port keeps its arcs. It was
seen to fail on an SDC that disables no port, on a port pattern that matches no pin and on a
required pin without arcs.

The read-back is the functional one in shift mode: the LEF and ``kvu_engine_shift_ss.lib`` in the
wrapper, against the flat block at SS timed with the same SDC, which the project's own shift SDC
cannot serve since it holds ``scan_en``. For the ECO database, built at the commit that added the
models, in ps, model minus flat (``make views-readback``):

==================  =====================  =======  ===========  ==========  =====================
Port group          Arc                    Ports    Model        Difference  Largest at one port
==================  =====================  =======  ===========  ==========  =====================
``scan_in[0:15]``   setup                  16       13.3         -0.1        -1.2 (scan_in[0])
``scan_in[0:15]``   hold                   16       214.0        +1.5        +1.5 (scan_in[11])
``scan_out[0:15]``  clock to output, max   16       690.4        +2.2        +2.2 (scan_out[14])
``scan_out[0:15]``  clock to output, min   16       410.2        +1.0        +1.2 (scan_out[0])
``scan_en``         setup                  1        2,496.4      +11.1       +11.1
``scan_en``         hold                   1        296.3        -3.1        -3.1
``scan_in[16]``     setup                  1        108.4        +0.0        +0.0
``scan_in[16]``     hold                   1        22.0         +0.1        +0.1
``scan_out[16]``    clock to output, max   1        753.7        +0.6        +0.6
``scan_out[16]``    clock to output, min   1        654.7        +0.1        +0.1
==================  =====================  =======  ===========  ==========  =====================

Chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``. The scan arcs agree within 2.2 ps and
equal those of the functional model, since the scan inputs are timed in both modes. ``scan_en``
drives every scan flop and clock gate through its buffer tree, so its setup arc is 2.5 ns at SS.
That is far inside the 10 ns shift period but two core periods at 800 MHz, so the top must give
``scan_en`` more than one functional cycle to settle before capture. The model reads it 11 ps late,
because it gives the port one capacitance for the whole tree. OpenROAD's flat timing stands beside
the flow's timer in ``readback_shift.txt`` and differs from it by 0.2 ps at most.

Two makes that reach one view folder (``make recovery-views`` beside ``make views`` of the same set)
wrote the same ``.new`` files, and the first stopped after 24 s at ``mv: cannot stat``. In twenty
pairs on built views, racing stamps also got new times that called for synthesis again. Each make
now writes temporaries named by its own process number, and ``make views`` holds ``views.lock`` in
the folder, so a second make waits and finds its views up to date. Side by side again, both ended
well after 440 s with the 18 view files identical to those of a single build.
