r16: drain trial in the merge buffer
====================================

A drain change in the merge buffer and merge entry alone, on the bench only.
The change is kept as ``r16_drain.patch`` (apply it with ``git apply`` to
commit 856d7f3) and is not taken into the design, because it breaks the
residency check of the bench at 12 entries.

Cause
-----

Command traces of the sustained workload at 12 entries showed the data bus
busy 40% of the time, 13 to 15% of the writes reopening their row, and a
partial entry held 16 cycles for merging even when the buffer was full and no
write could be accepted. At 64 entries 30% of the writes reopened their row.

Change
------

* The merge hold is dropped while the buffer is at its occupancy limit.
* Every drain class picks its oldest entry (a tree of age compares) instead
  of the rotation order.
* Rank batches of 16 requests.
* A line holds its bank from its request to its stage read, and no open
  entry of that bank drains until then. This removes the reopened rows.

======================  ==========  ==========  ==========  ==========
figure (seed 1)         12, before  12, trial   64, before  64, trial
======================  ==========  ==========  ==========  ==========
partial_write_cycles    9.49        7.85        5.33        4.61
residency_max_cycles    249         276         657.5       874.5
data bus busy           40.4%       48.7%       76.6%       86.5%
ACT per line            1.14        1.01        1.32        1.02
PRE per line            1.00        0.89        1.25        0.95
WRs that reopen a row   13.2%       0%          29.8%       0%
RD/WR turns per line    0.74        0.62        0.41        0.30
mean occupancy (sc0)    8.3         8.1         32.2        45.3
======================  ==========  ==========  ==========  ==========

Seeds 2 to 5 at 12 entries gave 7.66 to 7.80 with residency 196 to 242.
Synthesis gave 85,386 cells against 83,512 (+2.2%), with the clock met by
1 ps in its estimate. The placement timing of the trial was not read in
time, and the full-write figure and the mutant check were not run.

Decision
--------

Not taken as it stands. It is the largest throughput gain so far (17% at 12
entries, 13% at 64), but seed 1 at 12 entries fails the bench's residency
check (276). The bank hold is the part that gains most, and a residency
mechanism must come with it (run r17).
