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

Two other trials were measured and not taken. Spreading the four REFsb of an
owed set over the interval (bank index *k* from *k* quarters of tREFI) gave
11.96 to 13.05 over seeds 1 to 5 on its own, worse on average than before,
and with the other two changes it moved the seeds both ways. The change
without the four-cycle wait is the one described above.

Figures
-------

Testbench of commit d9a0207 (Verilator), 12 merge entries, reset
``MERGE_CTRL`` except the workload's occupancy limit. "Before" is the RTL of
commit d85b148, which the release 1.4 layout and sign-off do not hold either
(it adds the scrub wait bound of run r44, with the same figures as release
1.4).

=================  ===========================  ===========================
workload seed      partial write, before/after  residency window, before/after
=================  ===========================  ===========================
1 (sign-off)       12.057 / 11.080              186.0 / 147.0
2                  12.093 / 11.867              187.0 / 169.0
3                  13.052 / 11.555              180.0 / 167.5
4                  11.485 / 10.895              154.0 / 149.0
5                  11.293 / 10.586              178.0 / 145.0
=================  ===========================  ===========================

Full-write figure (``writes``): 6.125 / 6.050 at seed 2 (sign-off) and
6.020 / 6.160 at seed 12. Release 1.3 (sign-off r39) gave 11.958, 171 and
6.16 at the seeds of the sign-off bench.

At 64 merge entries (``make bench64``, commit d9a0207): workload seeds 1 to 3
give 11.910, 11.082 and 12.243 with residency windows of 175.0, 167.0 and
154.0 and every write under 256; the full-write run stays a listed miss at
308.5 clk_host cycles (343 in run r43).

All runs of the sign-off bench, ``make bench-ports`` and the other seeds above
pass on this RTL.

The refresh start check
-----------------------

Commit d9a0207 adds a check to every run without host resets: a refresh that
is not urgent may not start on a rank and bank index for which a host write
accepted 16 or more clk_dfi cycles earlier still waits for its WR. With the
capture of the merge buffer's bank indices tied to 0 in ``rse_dfi_channel``
(``held_groups_xq <= '0``), workload seed 1, writes seed 2 and scrub_reserve
seed 1 fail the check; refresh_prepared seed 1 still passes, since its lines
are queued before any refresh is owed. The check prints how many refresh
starts it judged.

The same commit changes the end of test ``patrol_skip``, which switched the
patrol off as soon as ``SCRUB_POS`` reached its last line. That position is
reached with the last line's request, which may still wait for the host line
of its bank, and clearing ``SCRUB_CTRL[0]`` withdraws a waiting request. With
this change the last request of sc1 was waiting at that moment, the test
counted the line as skipped, and the test now keeps the patrol on until both
last lines are read (at most 1,024 clk_dfi cycles).
