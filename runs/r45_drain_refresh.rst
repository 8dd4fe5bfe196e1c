r45: the merge hold at a shut port and the refresh's view of the merge buffer
==============================================================================

The refresh mend of run r41 left the sustained workload of the sign-off bench
slower than release 1.3 at seed 1: 12.057 clk_host cycles per partial write
against 11.958, and a residency window of 186 against 171 clk_host cycles.
This run reads the command traces of that workload (``+trace``) and of a bench
copy that prints the acceptance and WR cycle of every host write, finds two
causes, and measures the change of commit 9b6635a that removes them. The bench
copy and its reading scripts stayed outside the repository and are not
committed; the figures below come from the committed testbench.

Causes
------

* The longest writes of the window waited behind a bank that the refresh had
  precharged. In the seed 1 run of the RTL before this change, the write to
  sc1 rank 1 bank 24 row 0x02c77 was accepted in cycle 10769 (clk_dfi); the
  refresh issued PREsb of bank index 0 in cycle 10812 and REFsb in 10831, the
  line's ACT came in 10976 after tRFCsb, and a second row of the same bank,
  accepted in 10777, got its WR in 11176, 199.5 clk_host cycles after
  acceptance. The refresh formed its choice from the queue's requests and
  due WRs only, so it could not see a line that the drain had not yet sent,
  and a line accepted up to about 46 clk_dfi cycles before a precharge was
  caught behind it.
* At bank rows 1 the host port is closed while a bank holds lines of two rows,
  until the older row's line is written; the write at the port waits, and so
  does the whole port. The older line, if partial, still waited its 16
  clk_host cycles for merges that no write could bring, and every such wait
  lengthened a closure.

Change (commit 9b6635a)
-----------------------

* Each merge buffer registers, per rank and bank index, whether any entry, H1
  or H2, or a waiting scrub request is for it. The clk_dfi side captures the
  eight bits of each subchannel with ``phase_host`` (``held_groups_xq``), and
  the refresh starts a REFsb or REFab only where no such line is held, as it
  already did for queued lines and due WRs. Urgent refreshes go as before.
* The host port counts as shut once ``host_req_ready`` has been 0 for four
  clk_host cycles; then the last accepted write has passed H3 and every entry
  knows whether it is full. The merge entries drop their hold while the port
  is shut, as they already did at the occupancy limit. Dropping it at once,
  with no four-cycle wait, sent lines that a second write was about to fill
  to an RMW read, and the full-write figure of writes seed 2 rose to 6.48.

* Review of the change, and commit 6e83427: with steady writes to one bank
  index the merge buffer nearly always held a line there, the REFsb rotation
  stopped at that index, the rank fell behind until its refresh went urgent,
  and the urgent sets held every command of the rank. An independent review
  measured writes over the residency bound of 256 with partial writes to bank
  index 0 of rank 0 in two bank groups (293.5 clk_host cycles in its own bench,
  against 202.0 before the change). The refresh now takes no notice of
  merge-buffer lines once more than one refresh is owed or 512 cycles of its
  interval have passed, so they delay a set by at most that. Test
  ``one_index`` runs that traffic.

Two other trials were measured and not taken. Spreading the four REFsb of an
owed set over the interval (bank index *k* from *k* quarters of tREFI) gave
11.96 to 13.05 over seeds 1 to 5 on its own, worse on average than before,
and with the other two changes it moved the seeds both ways. The change
without the four-cycle wait is the one described above.

Figures
-------

Testbench (Verilator), 12 merge entries, reset ``MERGE_CTRL`` except the
workload's occupancy limit. "Before" is the RTL of commit d85b148, which adds
the scrub wait bound of run r44 to release 1.4, with the same figures.
"9b6635a" is the first change alone, "6e83427" the released RTL with the
512-cycle window.

=============  =====================================  =====================================
workload seed  partial write: before, 9b6635a, 6e83427  residency window: before, 9b6635a, 6e83427
=============  =====================================  =====================================
1 (sign-off)   12.057, 11.080, 11.316                 186.0, 147.0, 163.0
2              12.093, 11.867, 12.237                 187.0, 169.0, 180.0
3              13.052, 11.555, 11.533                 180.0, 167.5, 195.5
4              11.485, 10.895, 10.809                 154.0, 149.0, 151.0
5              11.293, 10.586, 10.608                 178.0, 145.0, 145.0
=============  =====================================  =====================================

Full-write figure (``writes``) at seed 2 (sign-off): 6.125, 6.050, 6.040, and
at seed 12: 6.020, 6.160, 6.000. Release 1.3 (sign-off r39) gave 11.958, 171
and 6.16 at the seeds of the sign-off bench.

Test ``one_index`` at seeds 1 to 16 on 6e83427: every write under 256, the
longest 138 to 195 clk_host cycles. On 9b6635a the same seeds pass too, but
with 146.5 to 252.5, and the RTL of d85b148 gives 135 to 187 (and fails the
refresh start check, which it does not follow). Over seeds 1 to 64:

============  ==================  ==============  =================
RTL           writes over 256     longest         median of longest
============  ==================  ==============  =================
d85b148       1 (seed 20)         263.5           147.0
9b6635a       2 (seeds 40, 42)    324.0           195.5
6e83427       1 (seed 20)         263.5           151.0
============  ==================  ==============  =================

``make bench-ports`` runs ``one_index`` at seeds 1, 2, 4, 20, 40 and 42.
Seeds 40 and 42 fail on 9b6635a and pass on 6e83427. Seed 20 fails on both
and on d85b148 with the same write: a write to a line whose entry the drain
had already closed waited for that entry's WR (RD in cycle 15069, WR in
15352) and then for its own read and WR (15400 and 15590), while a whole
REFsb set of rank 0 (15152 to 15273) and WRs of the two bank groups at
tCCD_L_WR came first. It is listed as ``bench_ports_one_index``, and the port
runs are now judged under a key per test.

At 64 merge entries (``make bench64``) on 9b6635a: workload seeds 1 to 3 give
11.910, 11.082 and 12.243 with residency windows of 175.0, 167.0 and 154.0
and every write under 256; the full-write run stays a listed miss at 308.5
clk_host cycles (343 in run r43). The figures of 6e83427 at 64 entries are
those of the release run (r47).

All runs of the sign-off bench and ``make bench-ports`` pass on both commits.
On 9b6635a (commit d9a0207) the CI bench of the sign-off command passed
coverage (98.7% lines, 97.7% branches) and mutants (86.7% all, 80.0% control,
survivors 2, 12, 17, 20, 90, 94, 95 and 102), and the crossing checks, the
range-limit bench and the admission proof passed.

The refresh start check
-----------------------

Commit d9a0207 adds a check to every run without host resets: a refresh that
is not urgent may not start on a rank and bank index for which a host write
accepted 16 or more clk_dfi cycles earlier still waits for its WR. Since
6e83427 it judges only refreshes that start while at most one refresh can be
owed and in the first 512 cycles of the interval, read from the DRAM model's
count and timer with their window. With the
capture of the merge buffer's bank indices tied to 0 in ``rse_dfi_channel``
(``held_groups_xq <= '0``), workload seed 1, writes seed 2 and scrub_reserve
seed 1 fail the check; refresh_prepared seed 1 still passes, since its lines
are queued before any refresh is owed. The same holds with the check of
6e83427. The check prints how many refresh starts it judged. It looks at host
writes only, so the scrub lines and waiting scrub requests that the refresh
also waits for are not checked: a copy of the RTL that leaves them out of the
bank indices passed the scrub runs in the review.

Commit de9a9f8 adds test ``pre_other_rd`` to the port runs, for the new
surviving mutant 102 of the sign-off draw (bank 51's RD timer of sc1 also
started by RDs to other banks of rank 1): an offered PRE three slots after a
RD to another bank of its rank, in every bank, at the reset tRTP of 9. That
mutant, written into a copy of the RTL, fails it at seeds 1 to 3. The test
is not in the sign-off list, so the draw of the sign-off command still counts
the mutant as a survivor.

The same commit changes the end of test ``patrol_skip``, which switched the
patrol off as soon as ``SCRUB_POS`` reached its last line. That position is
reached with the last line's request, which may still wait for the host line
of its bank, and clearing ``SCRUB_CTRL[0]`` withdraws a waiting request. With
this change the last request of sc1 was waiting at that moment, the test
counted the line as skipped, and the test now keeps the patrol on until both
last lines are read (at most 1,024 clk_dfi cycles).
