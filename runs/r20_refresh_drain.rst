r20: refresh shares the rank, drain with bank hold
==================================================

Refresh now yields the rank to queued engine requests, and the drain of run
r16 is taken with a bank hold that respects rows. At 12 entries the sustained
partial-write interval goes from 10.09 to 7.77 clk_host cycles (seed 1) and
three of five workload seeds meet the residency bound. At 64 entries the
interval goes from 5.48 to 4.90, and residency still fails.

Cause
-----

Traces of the workload at 12 entries, with the r16 drain applied, showed two
ways in which refresh stalls lines:

* Refresh pulled in whenever the group's banks were ready, so up to 20 REFsb
  went to one rank back to back while lines waited (run r17).
* An owed refresh precharged the banks of its index to make room for the
  REFsb. The precharge closed rows that a line had just opened, before its RD,
  and rows between a line's RMW read and its WR. In seed 4 one line saw its
  row opened three times before its RD::

     4411 ACT b19 213af   4464 PRESB b3   4494 ACT b19 213af   4535 PRESB b3
     4554 REFSB b3        4699 ACT b19 213af   4759 RD b19 col 124

The r16 bank hold also has a flaw. It held a bank for every open entry of
that bank, including entries to the same row. In the scrub run the patrol
reads one row of bank 0 line after line, and host lines of that bank waited
up to 8287 clk_host cycles.

Change
------

* The drain of run r16: no merge hold at the occupancy limit, oldest first
  in every class, rank batches of 16, and a bank hold from a line's request to
  its stage read.
* The bank hold applies only to open entries for another row of the bank.
  Scrub reads do not hold the bank.
* The command queue reports per rank whether a request is queued, and per bank
  whether a request is queued or a WR is due after an RMW read. The WR-due mark
  is cleared by the WR or by any precharge of the bank.
* Refresh is pulled in (credit at or below zero) only while the rank has no
  queued request. An owed refresh issues at most one REFsb set between engine
  CAS commands of the rank while requests wait.
* Neither a pulled-in nor an owed refresh precharges or refreshes a bank index
  that holds a wanted bank. An urgent refresh behaves as before.

Two further steps were considered and left out. Urgent lines first in the
command queue was not tried, because every write that still exceeds the bound
waits for two or three lines to other rows of its own bank, and a queue order
cannot shorten that. An age override of the bank hold was tried. With entries
past 128 cycles ignoring the hold, the interval at 64 entries fell back to 5.30
to 5.52 and the worst workload write at 12 entries rose to 346. With the urgent
age (192) the worst write at 12 entries rose to 311. Neither is taken.

Results
-------

Workload, 0.909 ns, Verilator. Trace figures are for seed 1, sc0 / sc1, over
the window.

===========================  =============  =============  =============  =============
12 entries                   main           r16 drain      + refresh      r20
===========================  =============  =============  =============  =============
partial_write_cycles, 1      10.090         8.368          8.040          7.771
partial_write_cycles, 2      9.900          8.696          8.007          7.712
partial_write_cycles, 3      10.088         8.346          8.360          7.876
partial_write_cycles, 4      10.394         8.148          7.993          7.709
partial_write_cycles, 5      9.554          8.250          8.122          7.797
residency_max_cycles, 1      442.0          415.5          234.0          193.0
longest, every write, 1..5   442 / 447 /    415.5 / 446 /  279.5 / 279 /  279.5 / 193 /
                             309.5 / 503 /  317 / 403 /    344 / 274 /    229 / 270 /
                             338            323            254.5          245.5
data bus busy                39.5 / 39.7%   48.0 / 48.0%   49.2 / 49.7%   51.6 / 51.2%
ACT per line                 1.12 / 1.19    1.04 / 1.04    1.04 / 1.04    1.00 / 1.00
PRE per line                 0.80 / 0.93    0.79 / 0.78    0.67 / 0.69    0.63 / 0.65
WRs that reopen a row        11.3 / 17.7%   2.9 / 2.7%     3.2 / 4.1%     0 / 0%
RD/WR turns per line         0.82 / 0.77    0.70 / 0.57    0.57 / 0.61    0.66 / 0.63
===========================  =============  =============  =============  =============

The third column adds the rank rule of refresh to the drain, without the
wanted-bank rule. The row-aware hold leaves these random workloads unchanged
(same figures with and without it at 12 entries).

===========================  =============  =============  =============  =============
64 entries                   main           r16 drain      + refresh      r20
===========================  =============  =============  =============  =============
partial_write_cycles, 1      5.479          4.771          4.839          4.903
partial_write_cycles, 2      5.660          4.776          4.809          4.935
partial_write_cycles, 3      5.376          4.760          4.800          4.973
residency_max_cycles, 1      488.5          752.0          655.0          775.0
longest, every write, 1      661.0          874.5          730.5          775.0
full, 6, longest             612.0          724.0          607.0          492.0
data bus busy                72.2 / 72.4%   83.2 / 83.3%   81.5 / 81.7%   80.8 / 83.0%
ACT per line                 1.37 / 1.36    1.07 / 1.12    1.09 / 1.09    1.04 / 1.03
WRs that reopen a row        35.4 / 35.9%   5.8 / 9.2%     8.2 / 8.3%     3.1 / 2.4%
===========================  =============  =============  =============  =============

The wanted-bank rule costs 2% at 64 entries, where the queue holds requests to
many banks and owed refreshes wait longer for a free index. It gains 3% at 12
entries and removes the last reopened rows there, so it is kept.

Other runs at 12 entries, longest residency in clk_host cycles:

==================  ===============  ===============
run                 main             r20
==================  ===============  ===============
writes, 2           471.5 fail       230.0 pass
writes, 12          426.0 fail       220.5 pass
rmw_errors, 3       591.5 fail       449.0 fail
rmw_errors, 13      497.5 fail       336.0 fail
scrub, 4            790.0 fail       322.5 fail
full, 6             366.5 fail       196.0 pass
regs, 7             203.5 pass       192.0 pass
==================  ===============  ===============

Full-write intervals are 4.015 (seed 2) and 4.130 (seed 12), against 4.060
and 4.335 before. The bench group of the sign-off passes 12 of its 16 items.
It fails workload seed 1, rmw_errors seeds 3 and 13 and scrub seed 4, as in
Verilator, and passes refresh, the three resets runs, writes, full and regs.

Placement
---------

Synthesis gives 91,485 cells against 83,512 (+9.5%). The row compare of the
bank hold accounts for about 3,100 of them (88,449 with the drain alone), and
the queue's bank marks and the refresh rules for about 3,000. At placement (SS,
functional mode, placement parasitics) the slot path stays within one clk_dfi
cycle:

==================================  ==================  ==================
worst setup slack (ps)              main, dfi0 / dfi1   r20, dfi0 / dfi1
==================================  ==================  ==================
queue pick (to ``pick``)            60.4 / 39.5         39.8 / 41.4
slot decision (arbiter ``grant``)   108.7 / 97.1        156.8 / 137.3
entry ready (to ``ready``)          78.8 / 76.8         125.5 / 111.4
refresh request                     101.1 / 108.2       154.3 / 49.6
==================================  ==================  ==================

A first placement of the same queue and refresh logic gave 36.3 / 31.2 ps on
the pick, so run-to-run variation is about 10 ps. The refresh request path now
starts at the timing registers and passes the wanted-bank check, and at
49.6 ps it is the tightest new path.

Open
----

* Workload seeds 1 and 4 at 12 entries still fail, each with two writes at
  270 to 280 cycles. Every such write waits for two or three lines to other rows
  of its bank. One row change costs about 165 clk_dfi cycles (WR to PRE 56, PRE
  to ACT 20, ACT to RD 20 to 60, RD to WR 45), so three rows ahead exceed the
  bound whatever the order.
* rmw_errors concentrates its writes on 12 regions, so up to six rows of one
  bank are held at once and the last waits 450 cycles. No drain order can
  bound that traffic. A bound needs an admission rule per bank, which was not
  tried.
* Scrub still fails residency (322.5) where host writes chase the patrol across
  two rows of bank 0. It also fails its log check in the auto-mark phase, with
  status and device swapped between corrected and uncorrectable. The testbench
  applies a mark at the RD of the corrected read, while the design can write it
  only after the decode, so a second scrub read of the region in between is
  judged against a different mark. The r16 drain with the row-aware hold shows the
  same failure without the refresh change, while main and the r16 patch as
  first written do not, so the drain order exposes it. The cause is not
  confirmed.
* At 64 entries residency fails throughout. The workload holds the occupancy
  limit of 50 at an interval near 4.9, so the mean residency alone is close to
  250 cycles.
* The four-state check passes (18 control outputs known for 5000 clk_dfi
  cycles after reset). The mutant check cannot judge the benches while
  workload seed 1 fails without a mutant, and gate-level simulation was not
  run.
