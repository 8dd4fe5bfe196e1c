r21: auto-mark race in the return path
======================================

The page policy trial of r15 failed the scrub run at seed 4 with 75 failures,
starting at sc0 log record 146::

  FAIL [27195] scrub: scrub: sc0 log record 146 (index 146) is 00003500002044cd, expected 00003500002044b6

The record is the scrub line at rank 0, bank 0, row 1, col 106. The block
logged it corrected at device 9, and the bench expected it uncorrectable with
the mark on device 6. The cause is in the return path as it is on main, not in
the trial, which only made it likely.

Cause
-----

A return reads its region's mark in R0, and an auto-mark is written by
``rse_marks`` one cycle after the line's R3 at the earliest. A line of the same
region that reaches R0 up to four clk_host cycles after an earlier corrected
line therefore reads the table before that mark is written. It is decoded
without the mark, and if it is corrected at another device it writes its own
mark over the first one. *Salatiga-RSE: the interface*, section *Patrol
scrub*, writes the mark only when the region has no valid mark, and the bench
applies each mark at once, so the later line decodes with it.

A trace of the patched schedule at seed 4 shows the two lines three clk_host
cycles apart (times in ps):

=========  ======================================  ================================
time       event                                   note
=========  ======================================  ================================
13116000   col 105 in R0                           no mark
13121000   col 106 in R0                           reads the table, no mark yet
13121000   col 105 in R3, corrected at device 6    auto-mark requested
13123000   mark written, device 6
13126000   col 106 in R3, corrected at device 9    decoded without the mark
13128000   mark written, device 9                  the first mark is lost
=========  ======================================  ================================

Every later line of the region is then decoded with the mark on device 9, so
the log, the counts and the write-backs differ from the bench from there on.

The race needs only two corrected scrub lines of one row within four cycles.
On main this is reached with a scrub interval of 1, which ``SCRUB_CTRL``
allows, because the patrol then issues a read every three clk_host cycles. A
backlog of scrub reads in the command queue, behind a refresh for example,
could bring them together at longer intervals too, which we did not try. The
trial's page policy keeps scrub reads of one row together, which is why it
showed up there first.

Fix
---

The lookup result of ``rse_marks`` now forwards an auto-mark that is not yet
written. When the region of the line in R1 equals that of the held request, or
of a request arriving in that cycle and accepted, the line takes that mark
instead of the table's. The later line then decodes with the first mark and
does not request one of its own. A request that is dropped because another is
held is not forwarded and, as before, marks nothing. The change adds nine
registers and an 8-bit compare per subchannel. The forward path starts at the
decoder's output registers and ends at its first stage, with a compare and a
mux in between.

One case is not covered. An sc1 line that waits a cycle in the skid register
can be followed one cycle later in R0 by the next sc1 line. That line reaches
R1 while the first is in R2, before its outcome is known, so it is decoded
without the mark. Its own request then meets the held one and is dropped, so
the first mark is kept, but its log record can differ from the bench.

Bench
-----

The scrub run ends with four passes that clear region 0 of both subchannels,
scrub at interval 1 with an error in every first read, keep auto-mark on until
the last return, and read the mark back. The log records of the passes and the
DRAM contents are checked as well. On main the case fails at every seed (seed
4)::

  FAIL [64855] scrub: scrub_marks: pass 0 sc0 region 0 mark 11000, expected 10101

Results
-------

Scrub seeds 1 to 6 and rmw_errors seeds 3 and 13, 12 entries, bench with the
new case. Failures are counted apart from the residency check, which fails on
main in these runs already (r18) and is not touched here.

===================  ===========  ===========  ==========  ==========
run                  main         fix          residency   longest
                     failures     failures     failures    residency
===================  ===========  ===========  ==========  ==========
scrub, seed 1        21 (5)       0            16          623.5
scrub, seed 2        29 (7)       0            14          429.0
scrub, seed 3        31 (7)       0            6           672.5
scrub, seed 4        27 (6)       0            4           790.0
scrub, seed 5        15 (3)       0            16          531.0
scrub, seed 6        33 (7)       0            14          404.0
rmw_errors, seed 3   0            0            34          591.5
rmw_errors, seed 13  0            0            29          497.5
===================  ===========  ===========  ==========  ==========

The failures of main are the mark read-back (in parentheses) and the log
records and error counts that follow from the wrong marks. The residency
failures and the longest residency are the same on main and with the fix.

With the fix applied on top of the trial, the scrub runs at seeds 4 and 1
pass on the bench of main, without the new case. Seed 4 failed there with 75
failures before the fix, all in the log records and the error counts. Neither
run fails the residency check (longest 241.0 and 201.0 clk_host cycles).

Not checked
-----------

Synthesis, timing and the equivalence check were not run on the change. The
64-entry bench and the other bench runs were not run. With the new case the
scrub run takes about 41 s in an unoptimized build of the bench, against 36 s
for the trial's run without it. The uncovered skid case above was not
produced on purpose, and no run failed from it.
