Release 1.5 runs
================

Release 1.5 mends a livelock of fills to one cache set that release 1.4's mend left open, in the
compact RTL and in release 1.0's RTL alike, writes the sign-off feed points from the grid stage of
the die, and lays the mended compact netlist out again with release 1.4's flow on the same
outline. It is judged with the configuration ``kvu_engine-spares``.

The fault
---------

A line that a fill has just written must stay held for its entry until the entry has looked it
up with a result that is not stale (doc/plan.rst, Bucket cache). Two faults let fills of one set
go on for ever:

* Every written fill beat reports an install of its way, and the in-flight table cleared the
  present bit of every entry on that set and way, the filling entry included, except on the
  first beat. From the second beat on the line was no longer held, so the next fill of the set
  could overwrite it before its entry read it.
* The reissue pick took the lowest-numbered entry waiting to reissue. Entries that kept missing
  and refilling took every grant, so a holder above them never looked its line up, while an
  entry whose lookups kept going stale held its way for as long as the other fills went on.

The mend keeps the filling entry present at its own written second beat, and picks reissues
with the holders of a fresh line first and round-robin within each group. Either change alone
still fails both runs below. The table's other lowest-first pick, the free entry of an
allocation, leaves no one waiting.

Runs
----

Two runs join the second bench (``signoff/kvu_engine_runs.toml``). ``set_stale`` sends 20
streams of 1,200 GETs to eight empty buckets of one set with reads answered 3 cycles after their
address and a retry limit of 255, and fails when no GET completes for 3,000 cycles.
``set_batches`` sends 100 batches of four requests on each of 27 to 39 buckets of one set, GETs
alone or mixed with PUTs and DELETEs, with reads answered in 1 to 3 cycles and writes in 1, and
fails when a batch is still open 20,000 cycles after it was queued. On the RTL of commit e218f40
both fail on both RTLs::

    [86586] FAIL set_stale: 440 of 1200 GETs on 8 buckets of set 251 still open, none completed in the last 3000 cycles
    [143893] FAIL set_batches: batch 56: 92 of 128 requests on 32 buckets of set 89 still open 20000 cycles after they were queued

(compact RTL; release 1.0's RTL fails ``set_batches`` at batch 94). After the mend (commit
e60ff0f) ``make bench`` and ``make bench-compact`` pass 19 of 19 runs, and
``make bench-compact-entries`` passes 19 of 19 at every count from 33 to 48. Longer runs of the
same tests passed on both RTLs: ``set_batches`` with 3,000 batches at seeds 1, 2 and 3 (longest
batch 1,934 cycles), and ``set_stale`` with 48 streams at read latencies of 2, 3, 5 and 10
cycles. The directed hazard runs (``make hazard``) pass on both RTLs.

=============================  ==============  ==============
Figure (compact RTL)           Release 1.4     Release 1.5
=============================  ==============  ==============
``set_stale``                  440 GETs open   passes
``set_batches``                batch 56 open   passes, longest 1,841 cycles
updates per kcycle, 32         135.5           134.7
updates per kcycle, 40 / 48    146.0 / 146.1   145.2 / 146.3
lookups per kcycle             1,000.0         1,000.0
header read of a cache hit     9 cycles        9 cycles
=============================  ==============  ==============

Every count from 33 to 48 entries gives 136.8 to 146.5 updates per kcycle.

Feed points
-----------

``signoff/kvu_engine_compact.sources.toml`` held release 1.1's bump array, 44.82 um apart, so
the feed-point check failed on release 1.4's die. ``make compact-sources-update`` now writes it
from the grid stage's ``power_sources.toml`` (6 by 4 bumps 46.44 um apart), and the check passes.

Layout
------

Synthesis gives 97,006 cells, 31,186 of them registers, and 15,801.5 um2 of standard cells
(release 1.4: 15,783 um2). The compact floorplan sizes the same outline as release 1.4,
278.640 x 185.760 um, and every pin of the abstract is byte for byte release 1.4's.

The compact database's own route stage, release 1.1's flow that no release delivers any more,
stopped at global route with two gcells two tracks over (M3 and M5, tightest area at 133.4,
79.8 um). The layout with spare cells starts from the compact placement, so the sign-off
configuration's ``[frozen]`` table and the own outline check now compare with the placed compact
DEF, and ``make signoff`` no longer routes the compact database.

``make spares`` placed 228 spare modules (3,192 cells), and detailed routing ended with no
violation after 20, 14 and 13 on the way. The flow's timing before the hold ECO read setup at
SS +13.1 ps and hold at FF -1.6 ps on its own extraction, the worst setup path being the retry
queue's free-row search (``released_row`` to ``next_row``). On sign-off's parasitics after the
ECO it reads setup at SS +42.1 ps and hold at FF +5.5 ps. The layout's ``final.def`` is
464c7ff0ea9a6030c2ab317c038c56f3.

Sign-off
--------

A clone of commit 32e2663 with an empty build folder ran ``make signoff SIGNOFF_ARGS=--record``
(about 90 minutes in all). It built the layout (``final.def`` 464c7ff0ea9a6030c2ab317c038c56f3)
and views byte for byte those of the working build and the committed views, and every own check
passed::

    PASS feed points of signoff/kvu_engine_compact.sources.toml equal the grid's
    PASS clk func_ss: 2239 port registers from 274.7 to 308.9 ps, at most 17.3 ps from the mean 291.6, limit 30.0
    PASS clk func_ff: 2239 port registers from 159.9 to 191.7 ps, at most 22.0 ps from the mean 169.7, limit 30.0
    PASS spares: 228 modules of 14 cells as planned, fixed, inputs tied low, outputs open, every cell within 17.87 um (TIELOx1_ASAP7_75t_R) of 111610 row points, limit 20 um
    PASS utilization 52.1% outside macros, halos and keep-out (cells 15801 um2, free 30308 um2)

Sign-off ended::

    OPEN  goals        4 of 5 items passed, 0 s
            fail die_area_um2: 51760 (at most 49000) [open: ...]
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN kvu_engine-spares (not signed off): 29 passed; open: goals; not applicable: antenna, levels, faults, record

Every check but the pending die goal passed. The figures, with release 1.4's recording run:

===============================  ==================  ==================
Figure                           Release 1.4         Release 1.5
===============================  ==================  ==================
setup at SS                      +78.78 ps           +60.28 ps
hold (FF, both modes)            +6.12 ps            +6.10 ps
static IR drop, VDD / VSS        1.17% / 0.97%       1.16% / 1.29%
power on the workload run        96.09 mW            96.57 mW
clock power                      5.95 mW             6.50 mW
port skew (limit 62.5 ps)        26.9 ps             22.6 ps
placed instances                 120,553             119,819
cell area                        20,203 um2          20,252 um2
wire length                      1.301 m             1.275 m
===============================  ==================  ==================

Release 1.4's IR figure was taken at release 1.1's bump points, this one at the die's own. The
worst setup path runs from an in-flight entry's state through the commit unit's round-robin pick,
and the worst drop of VSS lies by a clock buffer at the south edge (``runs/spares_paths.txt``,
``runs/spares_ir.txt``, cut by ``make excerpts-spares`` from this run). Mutants caught are 96.7%
overall and 85.0% in control logic (survivors 1, 91, 105 and 108, as in release 1.4), and
coverage is 99.85% of lines and 99.67% of branches.

The clone was then brought forward to commit b14263f, which adds the recorded figures, this record
and the README, and changes no input of the build. There ``make signoff`` found the layout and views
up to date, passed the feed-point check and the nine own checks again, and ended in 63 minutes::

    OPEN  goals        4 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN kvu_engine-spares (not signed off): 30 passed; open: goals; not applicable: antenna, levels, faults

No run with ``--release`` was made, since the pending die goal fails it.
