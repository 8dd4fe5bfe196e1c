Candidate for release 1.5
=========================

Commit 6e83427, with the views of its layout committed in 3b8d0a4, is the
candidate for release 1.5 of ``salatiga_rse``. Its sign-off run r47 fails the
clocks group, so it is not released, and release 1.4 stays the latest. Its RTL holds the mends of the eight faults
found at the ports of release 1.3 (run r41), the bound on a waiting scrub
claim (design review row C25, run r44), and the drain and refresh change that
wins back the sustained workload's rate (run r45, design review row C26).
Run r47 laid it out from synthesis in the same 264.6 x 132.3 um outline with
the flow of release 1.3, unchanged: ``make gds views`` in a clean clone of
de9a9f8 (the same RTL and flow) with an empty ``build/``. The views were then
committed as 3b8d0a4, the clone was moved to that commit, and one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` found the layout up to
date and ran the whole sign-off command (129 minutes) and then the own
checks. The rebuilt group found the committed views and manifest equal to the
built ones.

Verdict
-------

The sign-off command ended::

   SIGNOFF FAIL salatiga_rse (not signed off): 27 passed; failed: clocks;
   open: goals; not applicable: frozen, antenna, levels, faults, record

The clocks group fails on the clock-pin slew at TT: 61.0 ps against 60 ps on
14 of 24,713 clock pins, in both modes, all of them flops of one entry of
sc1's command queue (``u_dfi1.u_cmd_queue.g_entry[7].stored``, behind that
entry's clock gate). Release 1.4 read 46.5 ps at most. The flow's own limit checks
did not report it. In the routed
netlist the entry's clock gate drives one BUFx12f clock buffer, which drives
all 41 flops of the entry; why the tree left one buffer for them was not
traced, and no ECO was made; the
row ``salatiga_rse:clocks:slew/*/TT`` of ``signoff/pending`` lists it since
the run. The goals group is open on the partial-write interval alone (11.316
against 4.0, listed). Every other group passes, slack in both modes at SS, TT
and FF among them.

The own checks of ``make signoff`` were still running when these notes were
written. Equivalence of the routed netlist with the RTL (the project's check),
the scan flush of all 16 chains, the clock and crossing reports at SS and FF
and the four-state check had passed, and the 64-entry bench was running. The
four-state check, the
64-entry bench, the crossing-check bench, the range-limit bench, the port
runs and the admission proof were run on the same commit 3b8d0a4 in a second
clean clone at the same time, and all passed, with the listed misses of the
64-entry full-write run (308.5) and of ``one_index`` seed 20 (263.5) alone.
The floorplan check of ``make signoff`` had not run; the flow's own layout
report on r47 gives a placed utilization of 68.8% (listed).

The excerpt of the sign-off command's report and of the own checks is in
``r47_signoff.txt``.

Before and after
----------------

Release 1.3 is the layout of r38 with its sign-off run r39, and release 1.4
that of r42 with r43. Sign-off figures come from the command, the others from
the flow's own reports on each layout.

==============================  =================  =================  =================
figure                          release 1.3        release 1.4        release 1.5
                                (r38, r39)         (r42, r43)         candidate (r47)
==============================  =================  =================  =================
cells, synthesized              87,197             90,519             91,111
registers                       24,498             24,663             24,713
logic cells, sign-off           87,053             90,497             91,089
cells, routed                   109,808            110,732            113,491
utilization, placed             67.8%              68.7%              68.8%
utilization, routed             71.3%              71.7%              72.3%
cell area, sign-off             17,233 um2         17,358 um2         17,546 um2
skew clk_dfi, SS / FF           33.8 / 23.8 ps     25.2 / 23.0 ps     39.8 / 29.8 ps
skew clk_host with SRAMs        37.7 / 33.6 ps     38.9 / 26.9 ps     44.2 / 36.3 ps
skew clk_reg                    2.3 / 2.8 ps       6.9 / 4.2 ps       1.3 / 1.3 ps
insertion clk_dfi, SS / FF      339.0 / 207.2 ps   324.2 / 197.5 ps   342.9 / 212.4 ps
insertion clk_host, SS / FF     331.6 / 214.2 ps   334.7 / 208.5 ps   334.3 / 212.9 ps
insertion clk_host SRAMs        340.3 / 222.0 ps   346.1 / 213.9 ps   348.6 / 224.1 ps
insertion clk_reg, SS / FF      318.0 / 192.9 ps   310.5 / 187.3 ps   337.8 / 198.2 ps
clock-pin slew, TT              47.7 ps            46.5 ps            61.0 ps (14 pins over)
power, TT                       116.0 mW           116.0 mW           116.5 mW
static IR drop, VDD / VSS       1.74% / 1.76%      1.73% / 1.75%      1.75% / 1.77%
SLVT share, routed cells        3.9%               2.4%               2.8%
signal wire length              962,278 um         965,124 um         952,931 um
global route overflow, final    11 gcell edges     11 gcell edges     5 gcell edges
router markers                  0                  0                  0
partial-write interval          11.958             12.057             11.316
full-write interval             6.16               6.125              6.04
residency window                171                186                163
coverage, lines / branches      99.4% / 99.3%      98.6% / 97.8%      98.7% / 97.7%
mutants, all / control          86.7% / 95.0%      86.7% / 85.0%      86.7% / 85.0%
==============================  =================  =================  =================

Skew is the spread of clock arrival at the flops and SRAM clock pins of each
domain, functional mode, from the flow's clock report. Power, IR drop and
every path through an SRAM rest on the SRAMs' typical-only views and are
estimates. Over workload seeds 1 to 5 the partial-write interval is 10.61 to
12.24 and the residency window 145 to 195.5 (run r45), and at 64 entries
seeds 1 to 3 give 11.25 to 12.14 with windows of 148 to 176 (r47, ``make
bench64``).

Worst slack of run r47 by mode and corner, register and port paths together,
with r43 in brackets:

==========  ==================  ==================  ==================  ==================
corner      setup, func         hold, func          setup, shift        hold, shift
==========  ==================  ==================  ==================  ==================
SS          +44.7 (+36.6) ps    +25.0 (+25.2) ps    +815.1 (+815.4) ps  +25.0 (+25.4) ps
TT          +234.2 (+236.0) ps  +17.3 (+15.9) ps    +846.9 (+846.3) ps  +15.3 (+16.7) ps
FF          +284.0 (+291.1) ps  +10.7 (+8.7) ps     +861.6 (+860.6) ps  +7.3 (+6.5) ps
==========  ==================  ==================  ==================  ==================

The worst setup path at SS runs from a command queue entry
(``u_dfi1.u_cmd_queue.g_entry[6].stored``) into the queue's pick register,
and the refresh's bank index into its request follows at +45.6 ps. The worst
functional hold at FF is a scan input of the refresh's request register, and
the worst shift hold the input ``host_req_data[50]``.

Other figures of r47: gate-level runs 24 of 24 from all four power-up states.
Equivalence of the routed netlist with the synthesized one on every output,
register and macro input, and of the synthesized netlist with the RTL, where
141 of 77,456 compare points rest on random cycles. DRC on 76 of the 378
windows, with no violation; further seeds were not run on this layout.
``runs/signoff.csv`` holds the figures that the command recorded.

Views
-----

The text views are committed in ``views/`` and the sign-off run's rebuilt
group compared each with the one it built. The netlist, SPEF and GDS are build
products of ``make views``; their manifest gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        14,838,428     d6233938b49ec0c637bdf82955f010557417d27b4464638825fc951010ce9bd5
``salatiga_rse_SS.spef``  227,906,335    94b89782d305a027606c1fc54e0da2410573b0375981e01334e85cf6a8efbd3f
``salatiga_rse_FF.spef``  227,906,335    94b89782d305a027606c1fc54e0da2410573b0375981e01334e85cf6a8efbd3f
``salatiga_rse.gds``      175,037,278    8320aef9fca857d3a120dad0454ca6455bb8265b8697122ea5287e842ef6484e
========================  =============  ================================================================

Changes since release 1.4
-------------------------

* A waiting scrub claim closes the host port after 255 clk_host cycles, and
  clearing ``SCRUB_CTRL[0]`` withdraws an unclaimed request (C25).
* The merge hold is dropped while the host port is shut, and a refresh that
  is not urgent waits, in the first 512 cycles of its interval and while at
  most one is owed, for the bank indices of the merge buffer's lines (C26).
* The bench checks refresh starts in every run without host resets, and the
  port runs add ``patrol_wait``, ``pre_other_rd`` and ``one_index``; the port
  runs are judged under a key per test.

Open
----

* The partial-write interval (11.316 against 4.0).
* Test ``one_index`` at seed 20 (263.5 clk_host cycles, listed): an earlier
  entry of the same line is not in the specification's residency sum.
* The placed utilization of 68.8%, outside the floorplan check's band.
* The full-write run of ``make bench64`` at 64 entries (residency 308.5).
* The last global route leaves 5 gcell edges one track over the capacity of
  the flow's layer adjustments.
* Seven mutant survivors, the same as in release 1.4, with their reasons in
  the specification.
* The bench's refresh start check does not look at scrub lines, and its
  rate-limit check can fail on legal behaviour while an urgent set stops the
  drain (C26).
* The timed simulation of the divided edges ran on layout r46, not on r47.
