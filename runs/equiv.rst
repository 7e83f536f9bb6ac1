Equivalence of the synthesized and placed netlists
==================================================

The netlist of the placed design (``build/flow/place.odb``, 113,223 instances besides the SRAMs and
taps, 31,003 scan flops in 17 chains) was proved equal to the RTL with ``make equiv``, and the
synthesized netlist (100,058 cells) with ``make equiv-synth``. Both used 4 threads and a budget of
1,200 s. The RTL was the one synthesis had read, since its stamp matched every RTL file. Each job
compares every output port, the next state of every register and the input pins of the 21 SRAMs.

The placed job holds ``scan_en`` at 0 and leaves ``scan_out`` out of both the reference and the
netlist, because the stitched chains drive those ports while the RTL ties them low. The synthesized
netlist still has them tied, so its job compares them too (17 points more).

Runs
----

The make times include writing the reference and the netlist. The machine was shared, with a load
of about 11 on 15 cores, so repeats of the same job differed by up to half.

===============  ================================  ============  ======  ============  ========================  =============
Target           Input                             Result        Points  Check time    Make time                 Memory
===============  ================================  ============  ======  ============  ========================  =============
``equiv-synth``  synthesized netlist               pass, 3 runs  3,205   136 to 239 s  2 min 17 s to 4 min 1 s   3.4 to 3.6 GB
``equiv``        placed netlist                    pass, 4 runs  3,188   156 to 212 s  2 min 39 s to 3 min 35 s  3.5 GB
``equiv``        placed netlist, one gate changed  fail          none    1,110 s       18 min 41 s               3.4 GB
``equiv-synth``  synthesized netlist, 30 s budget  fail          none    30 s          32 s                      1.0 GB
===============  ================================  ============  ======  ============  ========================  =============

So the full design takes 2.5 to 4 minutes for either netlist, in about 3.5 GB. The verdict lines
of these runs are kept in ``tools/logs/equiv.txt``.

A broken netlist
----------------

To see the target fail, we copied the placed database with one gate changed from AND to OR. The
two cells have the same pins, so the netlist stays well formed:

.. code-block:: tcl

   read_db build/flow/place.odb
   set block [ord::get_db_block]
   set names [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "AND2x2_ASAP7_75t_R" ? [$inst getName] : [continue]} }]]
   set inst [$block findInst [lindex $names 0]]
   $inst swapMaster [[ord::get_db] findMaster OR2x2_ASAP7_75t_R]
   write_db build/equiv/bad/place.odb

This changed ``_102306_``, which drives net ``_033707_``. Then
``make equiv EQUIV_DB=build/equiv/bad/place.odb`` failed with exit status 2 after 18 minutes 41
seconds. The checker found 1,614 points that differ once registers are paired by name, among them
the write enable and address of the retry queue's row SRAM, but no trace from the ports, and it
gave up with no answer rather than a counterexample. The unchanged database
passed right after, and again at the end.

Note that a real fault took five to seven times as long as a pass, and ended as "no answer"
rather than "not equivalent". Both fail the target, as does the end of the budget, which the run
with a 30 s budget shows.

Not checked
-----------

- Glitches on clocks and resets, and the crossings between ``clk`` and ``ring_clk``. These are left
  out whenever a design has two clocks.
- Scan shift. ``scan_en`` is held at 0 and the placed ``scan_out`` ports are not compared. The
  chains are checked only by the floorplan check.
- Values that the RTL leaves as x (reads past the end of arrays in the ingress and the persist
  queue). The netlist may take any value there.
- The power-up state, which is left free, the inside of the SRAMs, and timing.
- No broken synthesized netlist was tried, so only the placed job has been seen to fail on a fault.
