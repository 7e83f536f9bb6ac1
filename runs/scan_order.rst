Scan chain order by clock arrival
=================================

Shift mode pays for the chain order in hold buffers. After the clock tree, ``flow/restitch.tcl``
stitches the chains leaf by leaf in a serpentine over each strip of the die, so each chain crosses
from one leaf to the next about once every eight flops: 3,851 hops join flops of different leaves.
Where the capturing leaf's clock comes later than the launching one's, the hop needs hold buffers.

We tried ordering the leaves of each strip by clock arrival instead. Within windows of 24 leaves
of the serpentine, the next leaf is the nearest one, with each ps by which its clock comes later
than the current leaf's (less 2 ps) priced as 4 um of wire. The chains then run down the arrivals
and step up only where no earlier leaf is near. The change is kept as
``runs/patches/scan_by_arrival.patch`` against ``flow/restitch.tcl`` of commit 6d4dd25.

Both layouts were built from the same placed database, with 8 threads from the clock tree to
detailed routing and 4 for fill and extraction, as ``make frozen`` does. The frozen database is the
first column.

==============================================  =============  ==============
Figure                                          Serpentine     By arrival
==============================================  =============  ==============
hops between leaves                             3,851          3,851
steps to a later leaf (FF, shift)               1,907          2,335
steps to a leaf over 5 ps later                 527            63
hold buffers after the tree                     852            594
hold buffers at the end                         3,304          3,019
  ending on a scan input                        2,521          2,175
  ending on a flop's data input                 706            790
  ending on other logic or a port               77             54
cells added on global routes                    2,442          2,478
global route overflow after repair              0              1 gcell
wire length (um)                                1,346,477      1,407,877
setup, func SS (ps)                             +68.5          +58.5
hold, func FF (ps)                              +7.3           +8.2
setup, shift SS (ps)                            +5,238.3       +5,202.8
hold, shift SS (ps)                             +27.4          +20.8
hold, shift FF (ps)                             +7.3           +8.2
==============================================  =============  ==============

Slack is the flow's own, on wires extracted after detailed routing (``final_timing.txt``). A hold
buffer is counted by the pin that its chain of buffers ends on. The count of hops between leaves
cannot fall by reordering, because every leaf is entered once. Only leaves with more flops would
lower it.

The order by arrival removed 346 of the buffers on scan inputs, but hold repair on the global
routes then put 84 more on data inputs, and the net saving is 285 cells of 128,151. The longer scan
wires (4.6% more wire) left one gcell over capacity at the tag pair after repair, which stops the
flow, and cost 10 ps of functional setup at SS. The run above went on past the overflow for this
comparison only (``ROUTE_ALLOW_OVERFLOW=1``), and the router cleared it with no violation.

The change is not kept. It saves 0.2% of the cells, breaks the flow's rule of no overflow before
detailed routing, and would have needed a whole sign-off of its own before the database was frozen.
A larger saving would come from fewer, larger leaves in shift mode, or from lockup latches at the
steps that go up, neither of which was tried.
