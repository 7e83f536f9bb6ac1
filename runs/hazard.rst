Directed hazard runs
====================

The design review (section Mutants the testbench does not catch) names two hazards that the bench
never reaches: a completion marker pushed in the cycle after a failed write-through of its bucket
retires (mutant 1), and a header read that fails on a key that does not match (mutant 106). The
directed bench ``tb/kvu_hazard_tb.sv`` drives both at the ports, with the locked memory model and
reference package, and counts the internal condition of each case with probes on the engine's
signals. ``make hazard`` (``scripts/hazard.mk``) builds it with Verilator and runs ``+test=marker``
and ``+test=key_error``. A run passes when the bench ends ``HAZARD PASS`` and every case it names
was reached at least once. The outcomes are checked against the Interface specification (sections
Errors, Operations and Ordering), not against the RTL.

Both runs were made on the RTL of release 1.0, which release 1.0.1 keeps unchanged, at
``INFLIGHT_ENTRIES`` = 32 and seed 1, with the memory answering writes 256 cycles and reads 48
cycles after their address handshakes.

How the runs work
-----------------

In ``marker``, an update U of a fresh bucket B has its write-through answered SLVERR. A probe
request P of B is sent at an offset after U, and each trial steps the offset by one cycle, so that
P's result reaches the commit in every cycle around the failure. The sweep is placed from the cycle
of the failing response seen at the port in a trial without a probe. P must complete ERROR or
exactly as memory holds B after the failure, and never with the slot word that memory did not
take. GETs of both keys follow each trial and must agree with memory. Four flavours give P each of
the outcomes that the specification turns into ERROR:

================  ==================================  ====================  ================
Flavour           U                                   P                     P from the cache
================  ==================================  ====================  ================
get_ok            PUT K into the last free slot       GET K                 OK
put_full          PUT K into the last free slot       PUT of another key    FULL
get_not_found     DELETE K (K preloaded in slot 3)    GET K                 NOT_FOUND
delete_not_found  DELETE K (K preloaded in slot 3)    DELETE K              NOT_FOUND
================  ==================================  ====================  ================

In ``key_error``, records J and L are preloaded with K's fingerprint in K's bucket, so a PUT or
DELETE of K reads their headers in slot order. The memory fails the second header read (L), and the
request must complete ERROR with nothing changed. This is repeated for every pair of slots (28
trials), and then for a PUT whose only candidate fails, for a DELETE that refutes J and then fails
on K's own header, and for four rounds in which five requests of K wait on the lock of the failing
one. The header reads of every request sent alone are checked against slot order at the AR port,
so a search that did not start again from slot 0 would show. Both runs end by reading the sticky
error flag back on the ring, which must be set, and by comparing every slot in memory with the
model.

Results on the release RTL
--------------------------

=============  ========  ========  ==========================================  =======  ========
Run            Cycles    Requests  Reached                                     Verdict  Wall time
=============  ========  ========  ==========================================  =======  ========
``marker``     288,746   1,748     marker_at_failed_write 1 in each flavour,   PASS     3.2 s
                                   marker_voided_at_push 4
``key_error``  49,558    142       key_error_on_mismatch 33,                   PASS     0.5 s
                                   key_error_after_mismatch 33
=============  ========  ========  ==========================================  =======  ========

The top Makefile did not include ``scripts/hazard.mk`` yet, so the runs were made with ``make -f
Makefile -f scripts/hazard.mk hazard`` and ``HAZARD_BUILD`` set to a build folder outside the
checkout. The build takes about 22 s at ``-j 4``. ``marker`` completed OK 369, NOT_FOUND 687 and
ERROR 692 times, ``key_error`` OK 76, NOT_FOUND 32 and ERROR 34 times. Seeds 2 to 4 gave the same reached
counts and passed. The make run ended::

    PASS marker
    PASS key_error
    hazard: 2 passed, 0 failed

The sweeps of ``marker`` (offsets in cycles after U's header beat):

================  =============  ================  =========  ==============  =============
Flavour           Offsets        Failing response  P ERROR    P as memory     Reached at
                                                              holds B
================  =============  ================  =========  ==============  =============
get_ok            456 to 556     +526              62         39              517, P ERROR
put_full          196 to 326     +526              68         63              263, P ERROR
get_not_found     314 to 414     +384              62         39              375, P ERROR
delete_not_found  314 to 414     +384              62         39              375, P ERROR
================  =============  ================  =========  ==============  =============

Every P up to the reached offset completes ERROR, and every later one completes as memory holds B
(for get_ok, NOT_FOUND, since memory kept the empty slot). The split falls exactly at the reached
cycle, where P's marker is voided at its push. Every U completed ERROR ahead of its P, and no
completion left out of its bucket's order.

Mutants
-------

``make hazard-mutants`` copies the RTL into the build folder, applies one edit per mutant, and
runs both runs on the copy. The last two mutants break an outcome that the runs check, so that
each run is seen to fail on a bad design.

===================  ============================================  ========  ===================================
Mutant               Edit                                          Verdict   What the runs saw
===================  ============================================  ========  ===================================
m1                   in-flight table, the marker entry is no       survived  both runs pass, reached counts as
                     longer left out of the restart                          on the release RTL
m106                 in-flight table, the search start is also     survived  both runs pass, reached counts as
                     written after a key error                               on the release RTL
void_at_push         persist queue, a marker pushed as the         caught    ``marker`` fails in all four
                     failure is seen is not voided                           reached trials
error_as_mismatch    in-flight table, a key error is taken as      caught    ``key_error`` fails from the first
                     a refuted candidate                                     trial on
===================  ============================================  ========  ===================================

With m1 and m106 the two runs also gave the same traces as the release RTL, cycle for cycle: every
request accepted, every completion and every AW, AR and B handshake (7,313 and 833 lines). So the
directed runs reach both cases and still do not catch either mutant, which agrees with the design
review. With ``void_at_push`` the reached get_ok trial ends::

    [44112] FAIL marker: completion mismatch
          got      tag 00fa OK op 1 bucket a76 pos 7 ver 1 ptr 200007c more 0 zero 0
          expected tag 00fa NOT_FOUND op 1 bucket a76 pos 0 ver 0 ptr 0 more 0 zero 0

This is a GET reporting the slot of a PUT whose write-through failed. With ``error_as_mismatch``
the failing request reads L again and completes OK or NOT_FOUND instead of ERROR.

What the runs leave open
------------------------

* Each marker flavour reaches its case in one trial per seed, because only one offset puts the
  marker push in the cycle after the failure. The window reaches 61 cycles below and 39 above the
  reached offset (67 and 63 for put_full), and a variant whose timing moves the case out of it
  fails as not reached.
* The probes name internal signals of the release RTL (the in-flight table's ``retire_hit``,
  ``key_hit``, ``void_hit`` and ``search_from``, the persist queue's ``fail_seen`` and
  ``fail_index``). A variant that renames them fails to build, and the target fails.
* For the reached cycle the Interface specification gives two rules. A request decided while the
  write-through was pending that would complete OK, NOT_FOUND or FULL completes ERROR, and the
  request that holds the bucket's lock searches again from slot 0. The probe whose marker is
  pushed as the failure is seen is both. The RTL splits at the marker push. A probe that arrives
  one cycle after the reached one (8 cycles before the failing response in get_ok) has its
  result before the failure retires, but still holds the lock, so it searches again and completes
  as memory holds the bucket. The bench accepts ERROR or the memory's outcome for every request
  of the bucket open when the failed update completes, which is looser than a literal reading of
  the first rule. The specification should say which rule wins.
* No other entry waits for a reissue at the reached cycle, so the one effect that the design
  review gives for mutant 1 (one dropped reissue pick) delays nothing here.
* The memory model never lands a failed write, so the case of memory holding the new word after
  a failed write-through is not run.
* After a first mismatch the model follows its own prediction, so one wrong completion can bring
  others behind it, as in the ``void_at_push`` log.
