Hold account of the compact and release 1.0 databases
=====================================================

The compact database carries 4,318 hold buffers against release 1.0's 3,304, on a die 11% smaller.
This account reads both routed databases and their clock-tree databases, changes neither, and names
the causes that the layout can fix, with what each would save. It is the basis of the next layout
work on the compact engine.

What was read and run
---------------------

The databases are those of the recording run of release 1.1 (``runs/release-1.1.rst``): a clean
checkout of commit 668b876 built them with the DEF checksums c0f03117fbd11e31e66e7f05b1c32913
(compact) and 4f354ca430a2c7dbdc7e93c7165d0112 (release 1.0, frozen), and ``make hold`` and ``make
hold-stage`` ran with the scripts of commit 0170965 on a copy of that build folder. ``make hold``
reads each database three ways with the flow's own timer and scenes (``scripts/hold_dump.tcl``):

* the clock-tree database with placement estimates of the wires, the view of the clock-tree stage's
  hold repair;
* the final database on a fresh global route with the route stage's layer adjustments, close to the
  view of the route stage's hold repair (which ran before detailed routing, on a netlist that the
  stage's second slew repair and the scan-polarity swap changed afterwards);
* the final database extracted with the kit's rules, as the finish stage extracts it.

From each it takes the worst hold path at FF and at SS into every register and SRAM data input, every
output and every scan input, every register's clock arrival and the netlist, and
``scripts/hold_account.py`` writes the tables of ``runs/hold_tables.rst`` (included below). Two probes
run the layout's own hold repair on the compact clock-tree database without writing anything back:
``runs/hold_probe.txt`` (``make hold``, ``scripts/hold_repair_probe.tcl``) and
``runs/hold_stage.txt`` (``make hold-stage``, ``scripts/hold_stage_probe.tcl``, the clock-tree stage
run once more in a scratch folder). The route stage was not probed in the same way.

What a hold buffer is for. A hop or path counts as buffered where its worst hold path carries a hold
buffer, and as needing its buffers where the timer's slack less the buffers' delay on that path
falls under the flow's margin of 5 ps at FF or at SS. This subtraction leaves the buffers' load on
the launching cell aside and errs towards need: of 563 hops that it calls in need on the clock-tree
database, 283 read under 5 ps once their buffers were taken off (``runs/hold_probe.txt``). A hold
buffer that drives several paths counts as needed if any of them needs it. Only each endpoint's worst
path is read, so a buffer on a path that is not an endpoint's worst is counted as functional but is
not in the path-group tables.

The scripts stop with a message instead of writing a partial table: ``hold_account.py`` was seen to
stop on a report cut short (no closing line), and ``hold_stage_summary.py`` on a line without a
slack.

Findings
--------

**H2.1, the repair buffers hops and paths that meet the margin.** Of the compact database's 2,590
hold buffers on scan hops, 1,408 lie only on hops that meet the margin at FF and SS without them, and
of its 1,728 functional hold buffers, 667 lie only on paths that do; release 1.0's figures are 1,780
of 2,522 and 315 of 782. The route stage's own view (global-route wires) gives 971 and 424 for the
compact database. Both layouts add about 2,400 hold buffers at the route stage (compact 1,946 after
the clock tree, 4,318 at the end; release 1.0 853 and 3,304).

The clock-tree stage shows it directly. The 293 hops of the compact clock-tree database that meet
the margin without their buffers read 7.3 ps at least and 10.7 ps in the median at FF (14.5 ps at
SS) just before the stage's hold repair, none under 5 ps, and the repair then gave each of them a
buffer (``runs/hold_stage.txt``). With those buffers taken off and the repair run again alone, it
found no hold violation and added nothing; with them and the buffers of 563 hops that need theirs
taken off (283 of which then read under 5 ps), it added 918 buffers and put 275 of them back on the
293 hops that meet the margin (``runs/hold_probe.txt``). Once the repair has endpoints to fix, it
also buffers endpoints that lie several picoseconds above its margin. On the 1,200 such hops of the
routed database the clock reconvergence credit is 7.6 ps at FF in the median, and without it 856 of
them would fall under the margin at FF or SS; on the clock-tree database 284 of the 293 would, and on
release 1.0's clock-tree database all 100 (table below). The repair's
behaviour matches a choice of endpoints made without that credit, but the tool's selection was not
read, so this is a match, not a proof.

*Fix in the layout:* after each hold repair, take off the hold buffers of hops and paths that meet the
margin without them, time again, and put back those that fall under it. On the compact database
that removes up to 1,408 + 667 = 2,075 of its 4,318 hold buffers by the extracted view, and at least
971 + 424 = 1,395 by the route stage's view. Hold buffers take 351 um2 of cells in the compact
database (BUFx2 and BUFx4), so about 170 um2 at most; their larger gain is routing and placement room
near the port registers and the scan hops.

**H2.2, scan hops that need their buffers.** About 520 hops of the compact database need a buffer
(507 at FF alone and 15 at both corners, extracted). Every hop that needs one joins flops of
different clock leaves: the 22,899 hops within one leaf carry none. The chains cross leaves 3,397
times (release 1.0: 3,851), and 2,736 of those crossings have the capture clock 20 ps or more later
than the launch clock at FF, where a hop without delay meets the margin only with a clock-to-output
above about 40 ps.

The rule that no hop's capture leaf arrives later than its launch leaf by more than the launching
flop's clock-to-output at FF (at least 22.8 ps) is already kept by all but 4 hops of the present
order, with the capture clock taken late and less the reconvergence credit, and the launch clock
early. It does not separate the hops that need buffers, because the margin also takes the hold time
(5 to 10 ps), the hold uncertainty (8 ps) and the flow's margin (5 ps): a hop needs a skew about
20 ps under its clock-to-output. Orders that keep each chain's flops and its leaves' flops together,
with leaves in bands of clock arrival (latest band first, a serpentine of 20 um columns within a
band), give on the compact clock-tree database (placement estimates, the view in which the chains
are stitched) and on the routed one (extracted):

=====================  ==============  ==============  ==============  ==============
Order                  Clock tree:     Clock tree:     Routed: hops    Chain wire, mm
                       hops over the   hops in need    in need
                       rule
=====================  ==============  ==============  ==============  ==============
present                10              570             521             65.9
bands of 10 ps         0               340             280             80.6 / 79.7
bands of 5 ps          0               288             215             86.5 / 86.8
bands of 2 ps          0               261             210             100.3 / 102.6
=====================  ==============  ==============  ==============  ==============

On the clock-tree database the present order carries 945 hold buffers on hops; an order that keeps
the rule on every hop (bands of 10 ps) leaves 340 hops in need there, about 370 buffers at the
present 1.09 buffers a buffered hop, so it would remove about 575 of them at that stage. The chain
wire is the sum of the distances between consecutive flops of each chain, from the clock-tree and
the routed placement.

The estimate of need here is the timer's own arithmetic from the two clock paths (the reconvergence
credit within 0.1 ps of the timer's on every present hop) with no wire delay. *Fix in the layout:*
stitch by bands of 5 ps of clock arrival at the clock-tree stage; about 300 fewer hops in need, so
about 300 fewer buffers once H2.1 is fixed, for 21 mm more chain wire on 17 chains (about 1.2 mm a
chain). The present per-hop count (1.5 buffers a buffered hop) would turn that into about 450 today,
but most of those are H2.1's. A chain order was tried on release 1.0 and not kept
(``runs/scan_order.rst``): a nearest-leaf walk that priced later leaves as wire, not the bands here.
It cut the hold buffers after the tree from 852 to 594 but those at the end only from 3,304 to
3,019, which fits H2.1: the route stage's repair adds its buffers whatever the order.

**H2.3, functional paths.** By the extracted view 1,061 of the compact database's 1,728 functional
hold buffers are not only on paths that meet the margin without them (release 1.0: 467 of 782).
Over all functional paths, 252 of the 1,264 buffered ones need their buffers by the extracted view,
440 by the route stage's and 255 by the clock-tree stage's. The buffered paths fall in three groups
(tables below):

* *port to register*, 1,035 buffers on 309 paths from 244 input ports (release 1.0: 639 on 293 from
  240). The input ports have a minimum delay of 0 from the registers' mean clock, and the port
  registers are clocked 22.5 ps after it in the median at FF (release 1.0: 23.5 ps), so each port
  needs its delay in buffers: 4.2 buffers a port, against 2.7 in release 1.0, for reasons not read
  here. *Fix in the layout:* clock the input port registers earlier than the
  mean, within the port-skew bound of 30 ps, which the output side's budget then pays; not counted
  here.
* *register to register*, 559 buffers on 856 paths (release 1.0: 126 on 134). They run mostly from
  ungated leaves into leaves behind a clock gate (560 paths), which arrive later by 30.7 ps in the
  median, but only 11 of the 856 paths need their buffers by the extracted view: the rest is H2.1.
* *register to SRAM*, 117 buffers on 99 paths (release 1.0: none). The SRAMs' typical view asks
  50 ps of hold at every corner, and the SRAM clocks hang early on the trunk for that; on these paths
  the SRAM clock arrives 21 ps before the launching register's in the median (derated: late SRAM
  clock, early register clock). None of the 99 paths needs its buffers by the extracted view: H2.1
  again.

**Cause not in the layout.** The port-to-register group follows from the interface's input budgets
(a minimum delay of 0 from the registers' mean clock) and stays unless the port registers' clock
moves; the hold time of the SRAMs' typical views is the kit's.

**What each fix would save on the compact database.** H2.1, taking off the buffers that the margin
does not need after each repair: up to 2,075 of 4,318 hold buffers (1,395 by the route stage's
view). H2.2, chains in bands of 5 ps of clock arrival: about 300 hops fewer in need, for 21 mm of
chain wire. H2.3, an earlier clock for the input port registers: part of the 1,035 buffers of the
port-to-register group, not counted. Together, H2.1 and H2.2 would leave about 1,950 hold buffers,
about 1,000 of them on input ports; release 1.0 with H2.1 alone would keep about 1,200.

Tables
------

.. include:: hold_tables.rst
