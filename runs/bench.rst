Testbench figures
=================

The workload run (``+test=workload``) drives 600 PUTs of 128-byte values to distinct buckets, then
GETs of those keys, then a mixed phase, with the memory answering writes 256 cycles and reads 48
cycles after their address handshakes. The specification's limits are 125 updates and 1,000
lookups per kcycle. All figures are from Verilator runs of the twelve bench runs at
``INFLIGHT_ENTRIES`` = 32.

Admission while every entry is busy
-----------------------------------

At first the stage-3 arbiter held new requests back whenever the entry wait list was busy. While
all 32 entries hold PUTs, that stalls the front, so a PUT's log write could not start before the
PUT reached an entry, and each lock was held for the whole 256-cycle write. We changed the rule so
that newcomers are still admitted into the entry wait list while no entry is free. Their log writes
then run while they wait, and the lock is held only for the part of the write that is left.

======================================  ==================  ==================
Figure                                  before (4cd2028)    after (a52edbe)
======================================  ==================  ==================
updates per kcycle, PUT phase           132.3               134.7
lookups per kcycle, GET phase           1000.0              1000.0
mixed lookups per kcycle                551.1               551.1
mixed updates per kcycle                62.3                62.3
======================================  ==================  ==================

The gain is small, because the front already overlapped most log writes through its staging
buffer. Both versions meet the limit.

Ordering behind write-through errors
------------------------------------

The Murphi message model found that a failed slot write-through could leave later results built on
it: a GET returned the pointer of a PUT whose write-through then failed, and a PUT after a failed
DELETE stored its key twice (cases ``murphi_write_error_get`` and ``murphi_write_error_duplicate``
under tests/cases/, replayed by ``+test=model``). The model run failed on both. The fix makes a
commit wait while a write-through of its bucket is pending, turns the queued results of a failed
write-through's bucket to ERROR, and restarts the lock holder's search from slot 0.

======================================  ==================  ==================
Figure                                  before (92f5123)    after (20f9193)
======================================  ==================  ==================
model run                               fail (2 cases)      pass
updates per kcycle                      134.7               134.7
lookups per kcycle                      1000.0              1000.0
mixed lookups per kcycle                551.1               551.6
mixed updates per kcycle                62.3                62.4
header read latency, cycles             9                   9
deadlock run, cycles                    9,159               22,415
order run, cycles                       10,913              23,101
race run, cycles                        39,750              56,129
collide run, cycles                     27,884              32,355
======================================  ==================  ==================

Updates of one bucket now commit at most once per write-through round trip, which is what
lengthens the runs full of same-bucket chains. The workload's distinct buckets do not feel it.

What is not measured
--------------------

The bench runs only at 32 entries (a bench may not override parameters). Scan is not exercised.
Running further seeds found two faults of the bench itself (a length-0 PUT without ``req_tlast``
booked wrongly by the reference model, and a reset check armed too early), which are being
mended; the committed seeds do not reach them.
