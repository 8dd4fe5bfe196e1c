Release 1.5
===========

Commit 5c5b4d8, with the layout of run r48 and the views committed in
191ddfd, is release 1.5 of ``salatiga_rse``. Its RTL is that of commit
43e5012. Against release 1.4 it holds the bound on a waiting scrub claim
(design review row C25, run r44), the drain and refresh change (run r45,
design review row C26), the host-reset idle mend and the removal of 616
registers that the schedule does not need (run r48). The flow adds leaf
clusters of at most 40 um, the check of the clock-pin slew at TT and the
rerouting of nets with router markers in the ECO stage (run r48).

Run r48 laid the RTL out from synthesis in the fixed 264.6 x 132.3 um outline
with ``make gds`` in a clean clone with an empty ``build/``. The clone was
moved to 34e2442 before the ECO stage, ``make views`` built the views, which
were committed as 191ddfd, and the clone was moved to 5c5b4d8. The sign-off
command then ran on the layout as built, with the command line that ``make
signoff`` uses (``signoff run signoff/salatiga_rse.toml -j 8 --record``, 95
minutes). The rebuilt group found the committed views and manifest equal to
the built ones.

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

The goals group is open on the partial-write interval alone (11.316 against
4.0, listed in ``signoff/pending``). Every other group passes. The clock-pin
slew at TT is 48.8 ps at worst over 24,097 pins in both modes, against 61.0
ps on 14 pins in r47.

The own checks of ``make signoff`` were run apart. On the release build:
equivalence of the routed netlist with the RTL (the project's check), the
scan flush of all 16 chains, the clock and crossing reports at SS and FF, the
router marker and slack check with the clock-pin slew at TT, the floorplan
check (67.7% placed, inside 66 ± 2%), the timed simulation of the divided
edges at SS and FF, and the comparison of the flow's hold ends with
sign-off's, all passed. On commit 43e5012, with the same RTL, testbench and
check scripts, in a second clean clone: the four-state check, the 64-entry
bench, the crossing-check bench, the range-limit bench, the port runs and
the admission proof passed, with the listed misses of the 64-entry
full-write run (308.5) and of ``one_index`` seed 20 (263.5) alone. The
excerpt is in ``r48_signoff.txt`` and the hold comparison in
``r48_hold_compare.txt``.

Before and after
----------------

Release 1.3 is the layout of r38 with its sign-off run r39, release 1.4 that
of r42 with r43, and the candidate of r47 was not released. Sign-off figures
come from the command, the others from the flow's own reports on each
layout.

==============================  =================  =================  =================  =================
figure                          release 1.3        release 1.4        candidate          release 1.5
                                (r38, r39)         (r42, r43)         (r47)              (r48)
==============================  =================  =================  =================  =================
cells, synthesized              87,197             90,519             91,111             88,990
registers                       24,498             24,663             24,713             24,097
logic cells, sign-off           87,053             90,497             91,089             88,968
cells, routed                   109,808            110,732            113,491            110,719
utilization, placed             67.8%              68.7%              68.8%              67.7%
utilization, routed             71.3%              71.7%              72.3%              71.0%
cell area, sign-off             17,233 um2         17,358 um2         17,546 um2         17,134 um2
skew clk_dfi, SS / FF           33.8 / 23.8 ps     25.2 / 23.0 ps     39.8 / 29.8 ps     25.2 / 17.0 ps
skew clk_host with SRAMs        37.7 / 33.6 ps     38.9 / 26.9 ps     44.2 / 36.3 ps     34.1 / 24.3 ps
skew clk_reg                    2.3 / 2.8 ps       6.9 / 4.2 ps       1.3 / 1.3 ps       1.9 / 2.1 ps
insertion clk_dfi, SS / FF      339.0 / 207.2 ps   324.2 / 197.5 ps   342.9 / 212.4 ps   341.3 / 203.7 ps
insertion clk_host, SS / FF     331.6 / 214.2 ps   334.7 / 208.5 ps   334.3 / 212.9 ps   325.9 / 205.4 ps
insertion clk_host SRAMs        340.3 / 222.0 ps   346.1 / 213.9 ps   348.6 / 224.1 ps   340.6 / 215.0 ps
insertion clk_reg, SS / FF      318.0 / 192.9 ps   310.5 / 187.3 ps   337.8 / 198.2 ps   331.3 / 193.0 ps
clock-pin slew, TT              47.7 ps            46.5 ps            61.0 ps            48.8 ps
power, TT                       116.0 mW           116.0 mW           116.5 mW           115.8 mW
static IR drop, VDD / VSS       1.74% / 1.76%      1.73% / 1.75%      1.75% / 1.77%      1.74% / 1.76%
SLVT share, routed cells        3.9%               2.4%               2.8%               5.5%
signal wire length              962,278 um         965,124 um         952,931 um         937,470 um
global route overflow, final    11 gcell edges     11 gcell edges     5 gcell edges      7 gcell edges
router markers                  0                  0                  0                  0
partial-write interval          11.958             12.057             11.316             11.316
full-write interval             6.16               6.125              6.04               6.04
residency window                171                186                163                163
coverage, lines / branches      99.4% / 99.3%      98.6% / 97.8%      98.7% / 97.7%      98.7% / 97.7%
mutants, all / control          86.7% / 95.0%      86.7% / 85.0%      86.7% / 85.0%      90.0% / 85.0%
==============================  =================  =================  =================  =================

Skew is the spread of clock arrival at the flops and SRAM clock pins of each
domain, functional mode, from the flow's clock report. Power, IR drop and
every path through an SRAM rest on the SRAMs' typical-only views and are
estimates. Over workload
seeds 1 to 5 the partial-write interval is 10.61 to 12.24 and at 64 entries
seeds 1 to 3 give 11.25 to 12.14 (run r48), as in r47.

Worst slack of run r48 by mode and corner, register and port paths together,
with r47 in brackets:

==========  ==================  ==================  ==================  ==================
corner      setup, func         hold, func          setup, shift        hold, shift
==========  ==================  ==================  ==================  ==================
SS          +67.8 (+44.7) ps    +27.0 (+25.0) ps    +791.7 (+815.1) ps  +25.0 (+25.0) ps
TT          +245.4 (+234.2) ps  +17.6 (+17.3) ps    +826.1 (+846.9) ps  +17.6 (+15.3) ps
FF          +301.7 (+284.0) ps  +10.6 (+10.7) ps    +844.2 (+861.6) ps  +6.8 (+7.3) ps
==========  ==================  ==================  ==================  ==================

The worst setup path at SS runs from a command-queue entry
(``u_dfi0.u_cmd_queue.g_entry[14].stored``) into the queue's pick register.
The worst functional hold at FF is a scan input of a timing register, and
the worst shift hold the input ``host_req_data[117]``.

Other figures of r48: gate-level runs 24 of 24 from all four power-up states.
Equivalence of the routed netlist with the synthesized one on every output,
register and macro input, and of the routed netlist with the RTL, where 159
of 75,608 compare points rest on random cycles. DRC on 76 of the 378
windows in the release run, and on 285 with seeds 1 to 7 of the DRC group
run alone (``signoff run ... --only drc --seed N``, each in a folder of its
own), with no violation (``r48_drc_map.txt``).
``runs/signoff.csv`` holds the figures that the command recorded.

Views
-----

The text views are committed in ``views/`` and the sign-off run's rebuilt
group compared each with the one it built. The netlist, SPEF and GDS are build
products of ``make views``; their manifest gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        14,531,528     fc929ecc5af199dd017f40c8b563a174141fd75fc2dd0d6f4247415456918cff
``salatiga_rse_SS.spef``  221,316,718    e08828206e6b6c0eca7195c822c507db1e3a312be7a5e2e7af7cf7fea55d577e
``salatiga_rse_FF.spef``  221,316,718    e08828206e6b6c0eca7195c822c507db1e3a312be7a5e2e7af7cf7fea55d577e
``salatiga_rse.gds``      171,367,674    da3dee7edb6fba22f63b83da96b22d745ce1a211c873484f1fc84c4ded90697a
========================  =============  ================================================================

Changes since release 1.4
-------------------------

* A waiting scrub claim closes the host port after 255 clk_host cycles, and
  clearing ``SCRUB_CTRL[0]`` withdraws an unclaimed request (C25).
* The merge hold is dropped while the host port is shut, and a refresh that
  is not urgent waits, in the first 512 cycles of its interval and while at
  most one is owed, for the bank indices of the merge buffer's lines (C26).
* After a host-domain reset ``host_req_ready`` is first sampled 1 at clk_host
  edge 7 or 8 whatever the host reads: the idle report no longer waits for
  the returns of offered RDs.
* 616 registers that the schedule does not need are gone: half of the
  command queues' order and same-bank relations, the unread fields of the
  last-grant copy and the refresh request, and timing-register bits that are
  never written.
* The clock trees' leaf clusters span at most 40 um, the flow checks the
  clock-pin slew at TT, and the ECO stage routes nets with router markers
  again.
* The bench checks refresh starts in every run without host resets, and the
  port runs add ``patrol_wait``, ``pre_other_rd``, ``one_index`` and
  ``host_reset_reads``; the port runs are judged under a key per test.

Open
----

* The partial-write interval (11.316 against 4.0).
* Test ``one_index`` at seed 20 (263.5 clk_host cycles, listed): an earlier
  entry of the same line is not in the specification's residency sum.
* The full-write run of ``make bench64`` at 64 entries (residency 308.5).
* The last global route leaves 7 gcell edges one track over the capacity of
  the flow's layer adjustments.
* Six mutant survivors, with their reasons in the specification.
* The bench's refresh start check does not look at scrub lines, and its
  rate-limit check can fail on legal behaviour while an urgent set stops the
  drain (C26).
* The doubled SLVT share after routing was not traced.
