r41: faults at the ports mended in the RTL
==========================================

Release 1.3 was checked at its ports against the interface, and eight faults
were found in the RTL. Each is mended at its cause, and each has a test of
its own that fails on the RTL of release 1.3 and passes on commit 3a3f1b5.
The new tests run in ``make bench-ports`` (Verilator, the top-level
testbench at 12 merge entries), which ``make ci`` and ``make signoff`` now
run. The range-limit bench covers the t_wrlat settings.

Faults, causes and mends
------------------------

* Host reset lost lines (data). The write stage was reset by ``rst_host``,
  so the stage read and encoding of WRs granted just before a host reset were
  cut, and the gearbox dropped lines already staged for granted WRs. The
  arbiter kept granting engine WRs until ``host_rst_dfi`` arrived, and each
  of them went out as the poisoned line, patrol write-backs of correctable
  lines included. The write stage now has no reset and empties itself within
  three clk_host cycles. The gearbox keeps the lines of granted WRs and
  cancels only the fetches of WRs that the queue drops.
* The patrol took more than its reserve. ``committed`` counted scrub entries
  against the host's limit, and a claim could take any free entry. A
  ``patrol`` flag per entry and a count of patrol entries now keep the host
  share and the patrol share apart.
* t_wrlat outside 13 and 14 lost write data. A line was read, encoded and
  staged up to 12 clk_dfi cycles after its WR into one of two slots. From 13
  up the grant still starts the stage read, and a window count of the WRs
  granted in the last t_wrlat − 9 cycles enters the queue's registered ready
  bits. Below 13 the queue fetches the line of its oldest WR first and
  grants that WR only once its line is staged. Merge entries are freed at the
  WR grant instead of the stage read.
* The engine activated banks that a refresh had prepared. No unit kept the
  prepared state. The refresh now holds a register per rank and bank index
  from its PREsb or PREab to its REF, which masks the queue's ACT readiness
  and the arbiter's ACT offer check, and it issues the REF of prepared banks
  as soon as DDR5 allows.
* An offer was refused in the second slot after an urgent refresh. ``hold``
  was registered from ``urgent``, one cycle late. It now comes from the next
  credit value.
* Host writes in the patrol's bank waited over 256 cycles. Scrub entries did
  not hold their bank, and the claim rule looked only at selected host lines.
  A claimed scrub line now holds its bank, the claim waits while any line of
  another row of its bank is pending, and a waiting claim counts as a row in
  the bank admission rule.
* The patrol skipped lines of a busy bank. The held-bank term answered the
  request done whether it was claimed or not. The claim now waits instead.
* ``host_req_ready`` was 1 at edge 4 of a host reset. It is now cleared on
  the edge that asserts the synchronized reset.

Tests before and after
----------------------

===========================  ==============================================  ===========
test                         release 1.3 RTL                                 3a3f1b5
===========================  ==============================================  ===========
host_reset_scrub             BENCH FAIL (17), 12 WRs poisoned, e.g. ``WR of  PASS
                             sc0 rank 0 bank 0 row 0x00000 col 12 ...
                             codewords 11111111 are poisoned``
host_reset_scrub_wrlat_3     not run                                         PASS
scrub_reserve                ``patrol at interval 5 cut host writes from     PASS
                             503 to 226`` (interval 3: 0), ``3 scrub reads
                             held at once against 2 entries``
bench-range t_wrlat=3        BENCH FAIL (194), every WR poisoned             PASS
bench-range t_wrlat=12       BENCH FAIL, WR data does not decode clean       PASS
bench-range t_wrlat=34       ``stage_overwrite`` assertion                   PASS
writes_wrlat_3, 12, 13, 34   not run                                         PASS
refresh_prepared             BENCH FAIL (42), ``sc0 ACT rank 0 bank 31 with  PASS
                             its refresh prepared by the PREsb of cycle
                             7056``
urgent_offer                 BENCH FAIL (3), offer of deadline 0 legal in    PASS
                             its slot and the one before, slot empty
patrol_residency seeds 3, 9  longest 297.0 and 313.0 clk_host cycles         234.0, 224.0
patrol_skip                  ``45 of 128 patrol lines were skipped``         0 of 128
host_reset_ready seeds 1, 2  ``host_req_ready is 1 at clk_host edge 4 of a   PASS
                             host reset``
===========================  ==============================================  ===========

The failing lines of the first column were read from runs on the RTL of
release 1.3 with each test added, one fault at a time (urgent_offer with the
refresh preparation already mended). The monitor checks added with the tests
act in every run: ``host_req_ready`` from edge 4 of a host reset, and every
ACT against the refresh's prepared banks.

Other checks on 3a3f1b5
-----------------------

================================  ==================================================
check                             result
================================  ==================================================
sign-off bench (design, bench)    16 of 16, every run BENCH PASS
make bench-ports                  14 runs, all pass
make bench-range                  10 runs, all pass; the three listed t_wrlat rows
                                  are removed from ``signoff/pending``
make bench-crossings              12 runs, all pass
make admission-proof              shared, pairs and ports proved (the reference
                                  copy carries the scrub and free changes)
================================  ==================================================

=============================  ========  ========
figure (sign-off bench)        r39       r41
=============================  ========  ========
partial-write interval         11.958    12.057
residency window               171       186
full-write interval            6.16      6.125
=============================  ========  ========

The partial-write interval and the residency window are worse than in r39,
from the refresh mend alone: with it alone the workload at seed 1 gives
12.057 and 186, and with the urgent hold change alone 11.958 and 171. Lines
that reach a bank index after its PREsb now wait for the REFsb and tRFCsb
(143 clk_dfi cycles). The RTL of r39 activated those banks against the
interface's rule and precharged them again later. In seed 1 the longest
write queued behind such a line (bank 29, PREsb at cycle 17276, REFsb at
17307, ACT at 17460). Over workload seeds 1 to 5 the mean moved from 11.90
to 12.00 cycles and 161 to 177 cycles, with seeds 4 and 5 faster. A PREsb
delayed until the previous REFsb's tREFSBRD had nearly run out was tried and
was no better (12.222 and 200 at seed 1), and it was not kept.

The bench target of ``make ci`` now passes coverage to the sign-off command
as well. Its run on commit b3d3d57 (the RTL of 3a3f1b5) gave:

================================  ==================================================
group                             result
================================  ==================================================
lock, design, bench               pass
coverage                          pass, 98.6% of lines and 97.8% of branches by the
                                  design's own bench
mutants                           pass, 86.7% of the draw of all logic and 85.0% of
                                  the control draw (bars 85% and 70%); survivors 2,
                                  12, 17 and 20 (all) and 90, 94 and 95 (control)
================================  ==================================================

Survivors 94 (a rank's refresh flag stuck set) and 95 (the scrub claim's busy
term stuck off) are new with the mends, and the specification lists them with
the others. A scrub-run phase with full writes just ahead of the patrol was
written for 95. It failed the unchanged RTL as well, because the testbench
takes a read of a line with a pending host write for an RMW read, and it was
not kept.

Not covered: the sign-off bench runs at the reset timing values only, so the
early write mode (t_wrlat below 13) and the WR window above 14 are exercised
by the own benches alone. The Murphi model of the merge entry still frees
an entry at its stage read.
