r17: residency trial in the merge buffer
========================================

Two admission rules on top of run r16, on the bench only, kept as
``r17_residency.patch`` (against commit 856d7f3, r16 included). Not taken.

Change
------

* The buffer takes no write while any of its entries is urgent.
* A rate limit: the entries held, times a running mean of the interval
  between drained lines (or the current gap when it is longer), must stay
  within the urgent age of ``MERGE_CTRL``.

============================  ==========  ==========  ==========
figure (seed 1)               before      r16         r16 + r17
============================  ==========  ==========  ==========
partial_write_cycles, 12      9.49        7.85        8.65
residency_max_cycles, 12      249         276         251
partial_write_cycles, 64      5.33        4.61        7.85
residency_max_cycles, 64      657.5       874.5       438
============================  ==========  ==========  ==========

The urgent hold alone gave 8.02 and 257 at 12 entries (seed 1), and 9.06 and
655 at 64.

Cause found
-----------

The longest waits are not set by the merge buffer. At power-up and after a
postponement, refresh issues up to 20 REFsb to one rank back to back (in the
64-entry trace, cycles 15120 to 15823), and each blocks the rank's ACTs for
tREFSBRD, so a line waits about 350 clk_host cycles. The first writes of
every workload run wait up to 372 cycles for the same reason, before the
measured window. No bound under 256 can hold while that happens.

Decision
--------

Not taken. A residency bound needs refresh to release the rank between
same-bank refreshes while engine requests wait.
