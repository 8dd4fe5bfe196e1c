r15: page policy trial
======================

A trial of a page policy in the clk_dfi command queue and bank state, on the
bench and at placement, against the causes that r04 and r11 found. The change
is kept as ``r15_page_policy.patch`` (apply it with ``git apply`` to commit
856d7f3, whose RTL is the frozen one) and is not taken, because one bench run
fails with it (below).

Cause
-----

Traces of the sustained workload at the frozen RTL show three losses:

* Nearly every line of a bank finds another row open. Its RMW read waits for
  tWRPRE of the last WR, then PRE, then ACT. PRE to ACT is 20 cycles where tRP
  is 18, and ACT to RD 20 where tRCD is 18, because the queue reads the bank
  bits two cycles late.
* A read to another row of the bank closes the row between a line's RMW read
  and its WR. 13% of the writes reopen their row at 12 entries, 30% at 64.
* The queue already requests PRE and ACT for a line as soon as it arrives,
  held back only by older requests of the same bank and by rows still wanted.
  That part needed no change beyond the late bank bits.

Change
------

* Bank state gives the queue its ACT, PRE and CAS bits two cycles ahead, like
  the windows. Grants since then are masked by the existing spacing checks.
* An engine RMW read reserves its bank. While the reservation holds, no
  non-urgent engine PRE or ACT may take the bank. It ends when a WR that hits
  the row is queued (that entry holds the row itself), on any precharge of
  the bank, and after 64 to 96 cycles. A full queue and urgent requests ignore
  it, and refresh and host offers never see it. It cannot deadlock, because it
  only delays, and for a bounded time.
* After an engine WR to a bank that no queued request wants, the queue
  precharges the bank once tWRPRE is met. Any request or grant to the bank
  cancels this. The candidate is chosen two registers ahead of the pick, at
  the lowest priority, and carries the scrub read's deadline, so it never
  takes a slot from a host offer or a queued line.

The timeout follows the traces. RMW read to WR is 44 cycles at the median and
54 at the 90th percentile at 12 entries with the change, 83 and 134 at 64.

Results
-------

Workload at seed 1, 0.909 ns, figures per subchannel (sc0 / sc1). Full writes
are from ``+test=writes`` at seed 1, and the sign-off bench figure is in
parentheses. Occupancy is the mean over the window, in lines.

===========================  ==============  ==============  ==============  ==============
figure                       12, before      12, trial       64, before      64, trial
===========================  ==============  ==============  ==============  ==============
partial_write_cycles         9.49            8.42            5.33            4.77
residency_max_cycles         249             220             657.5           471.5
full_write_cycles            4.18 (4.06)     4.00 (3.76)     2.00            2.00
data bus busy                40.4 / 40.4%    47.5 / 47.6%    76.6 / 74.3%    84.0 / 83.1%
ACT per write                1.14 / 1.16     1.00 / 1.01     1.32 / 1.34     1.13 / 1.14
PRE per write                1.00 / 1.01     0.98 / 0.99     1.25 / 1.27     1.06 / 1.05
WRs that reopen their row    13.2 / 14.6%    0.2 / 0.4%      29.8 / 31.3%    10.0 / 11.6%
turnarounds per write        0.74 / 0.80     0.74 / 0.72     0.41 / 0.43     0.31 / 0.31
queue occupancy              4.2 / 4.7       3.3 / 3.8       14.0 / 14.4     14.2 / 14.2
merge buffer occupancy       8.3 / 8.7       8.2 / 8.5       32.3 / 47.4     36.9 / 47.3
===========================  ==============  ==============  ==============  ==============

The gain is 11% at both sizes. At 12 entries the bus is still idle more than
half the time, so the round trip of each entry remains the limit. At 64
entries 10% of the writes still reopen their row, mostly after a timeout.

At placement (SS, functional mode, placement parasitics) the worst setup path
of clk_dfi stays the queue's pick path:

======================================  ========  =========
path                                    before    trial
======================================  ========  =========
queue pick (to ``pick``)                +39.5 ps  +40.1 ps
slot decision (to the arbiter's grant)  +97.1 ps  +111.2 ps
entry ready (to ``ready``)              +76.8 ps  +70.5 ps
close candidate                         none      +101.6 ps
reservation                             none      +93.4 ps
======================================  ========  =========

Synthesis grows from 83,512 to 91,059 cells (9.0%), and from 25,062 to 26,110
registers.

Failed and unchecked
--------------------

The sign-off bench fails in one run (``test=scrub,seed=4``, 75 failures, and
the mutant group with it). From log record 146 on, the error log of sc0
differs from the bench's, for example::

  FAIL [27195] scrub: scrub: sc0 log record 146 (index 146) is 00003500002044cd, expected 00003500002044b6

The design corrected the line with a mark where the bench expected it
uncorrectable, so the mark tables differ. The likely cause, not yet
confirmed, is in the return path. Auto-mark judges a region unmarked by the
lookup of the line itself in R0, so two corrected scrub lines of one region
less than three clk_host cycles apart both write a mark, and the later one
wins. The bench keeps the first. The trial brings scrub reads of one row
closer together, which would expose this. The other 15 bench runs, the
64-entry full and workload runs and the design group pass.

The gate-level runs and the four-state check were not run. The placement timing is estimated from
placement only.

Decision
--------

Not taken as it stands. It gains about 11% at both sizes, cuts the reopened
writes to almost none at 12 entries, and costs no slack on the slot path, but
it adds 9% of cells against the planned size and keeps the target missed. It
can be taken up again once the auto-mark race is settled, either in the
return path or as a documented outcome in the bench, and with a smaller
close candidate (a few pending banks instead of one bit per bank) to cut the
cells.
