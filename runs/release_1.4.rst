Release 1.4
===========

Release 1.4 of ``salatiga_rse`` is commit 82830c0: the RTL with the mends of
eight faults found at the ports of release 1.3 (run r41), laid out from
synthesis as run r42 in the same 264.6 x 132.3 um outline with the flow of
release 1.3, unchanged. It was made from a clean checkout with an empty
``build/`` by one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``,
which built the layout and the views, ran the whole sign-off command (run
r43, 83 minutes) and then the own checks. The clean checkout rebuilt the
layout of r42: the rebuilt group found the same views and the same manifest
of netlist, SPEF and GDS as the ones committed from r42. The release is named
by its commit and carries no tag.

The commits after 82830c0 hold these notes, the run records and documents,
the testbench run ``patrol_wait``, and one RTL change that the review of the
mends asked for (design review row C25): a scrub claim that has waited 255
clk_host cycles closes the host port until it is answered, and clearing
``SCRUB_CTRL[0]`` withdraws an unclaimed request. That change is not in this
layout or sign-off.

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

Every group passes but goals, which fails only on the partial-write interval
(12.057 against 4.0), a row of ``signoff/pending`` with its cause.
The own checks of ``make signoff`` (equivalence, scan flush, clock and crossing
reports, four-state check, the 64-entry bench, the crossing-check bench, the
range-limit bench, the port runs, the floorplan check and the admission
proof) ended without a failure, so ``make signoff`` exited without an error.
Two of them print listed misses, each under its own row of
``signoff/pending``: the full-write run of the 64-entry bench (residency 343,
alone) and the placed utilization of 68.7%. Every range-limit run passes,
t_wrlat 3 and 34 included.
The excerpt of the sign-off command's report and of the own checks is in
``r43_signoff.txt``.

Before and after
----------------

Release 1.3 is the layout of r38 with its sign-off run r39. Sign-off figures
come from the command, the others from the flow's own reports on each layout.

==============================  =====================  =====================
figure                          release 1.3            release 1.4
                                (r38, r39)             (r42, r43)
==============================  =====================  =====================
cells, synthesized              87,197                 90,519
registers                       24,498                 24,663
logic cells, sign-off           87,053                 90,497
cells, routed                   109,808                110,732
utilization, placed             67.8%                  68.7%
utilization, routed             71.3%                  71.7%
cell area, sign-off             17,233 um2             17,358 um2
skew clk_dfi, SS / FF           33.8 / 23.8 ps         25.2 / 23.0 ps
skew clk_host with SRAMs        37.7 / 33.6 ps         38.9 / 26.9 ps
skew clk_reg                    2.3 / 2.8 ps           6.9 / 4.2 ps
insertion clk_dfi, SS / FF      339.0 / 207.2 ps       324.2 / 197.5 ps
insertion clk_host, SS / FF     331.6 / 214.2 ps,      334.7 / 208.5 ps,
                                SRAMs 340.3 / 222.0    SRAMs 346.1 / 213.9
insertion clk_reg, SS / FF      318.0 / 192.9 ps       310.5 / 187.3 ps
clock-pin slew, TT              47.7 ps                46.5 ps
power, TT                       116.0 mW               116.0 mW
leakage, TT                     2.94 mW                2.92 mW
SLVT share, routed cells        3.9%                   2.4%
static IR drop, VDD / VSS       1.74% / 1.76%          1.73% / 1.75%
signal wire length              962,278 um             965,124 um
global route overflow, final    11 gcell edges         11 gcell edges
router markers                  0                      0
partial-write interval          11.958                 12.057
full-write interval             6.16                   6.125
residency window                171                    186
coverage, lines / branches      99.4% / 99.3%          98.6% / 97.8%
mutants, all / control          86.7% / 95.0%          86.7% / 85.0%
==============================  =====================  =====================

Skew is the spread of clock arrival at the flops and SRAM clock pins of each
domain, functional mode, from the flow's clock report. Power, IR drop and
every path through an SRAM rest on the SRAMs' typical-only views and are
estimates. The partial-write interval and the residency window are worse from
the refresh mend alone (run r41): lines that reach a bank after the refresh
has prepared it now wait for its REFsb and tRFCsb, where the RTL of release
1.3 activated the bank against the interface's rule. Over workload seeds 1 to
5 the interval is 11.29 to 13.05 and the residency window 154 to 187 (run on
the RTL after C25, which does not change the workload). The mutant figures of
r39 counted the extra runs too; r43 prints the design's own bench alone,
which binds at a release.

Worst slack of run r43 by mode and corner, register and port paths together,
with r39 in brackets:

==========  ==================  ==================  ==================  ==================
corner      setup, func         hold, func          setup, shift        hold, shift
==========  ==================  ==================  ==================  ==================
SS          +36.6 (+46.3) ps    +25.2 (+22.3) ps    +815.4 (+813.3) ps  +25.4 (+23.5) ps
TT          +236.0 (+180.8) ps  +15.9 (+15.0) ps    +846.3 (+844.3) ps  +16.7 (+15.2) ps
FF          +291.1 (+253.2) ps  +8.7 (+8.9) ps      +860.6 (+860.0) ps  +6.5 (+6.1) ps
==========  ==================  ==================  ==================  ==================

The worst setup path at SS runs from the gearbox's WR record
(``write_requested``) through the command queue's choice of the next line to
fetch to ``fetch_entry``, logic of the early write mode. The worst functional
hold at FF is a scan input of an admission pair register, and the worst shift
hold the input ``dfi0_rddata[25]``.

Other figures of r43: gate-level runs 24 of 24 from all four power-up states.
Equivalence of the routed netlist with the synthesized one on every output,
register and macro input, and of the synthesized netlist with the RTL, where
148 of 77,306 compare points rest on random cycles. DRC on 76 of the 378
windows, with no violation; the seeds of r40 were not run on this layout.
``runs/signoff.csv`` holds the figures that the command recorded.

Views
-----

The text views are committed in ``views/`` and the sign-off run's rebuilt
group compared each with the one it built. The netlist, SPEF and GDS are build
products of ``make views``; their manifest gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        14,578,073     6e6d08cc92cec4cd7b370da29a707d5715dcb5ce69ddb6ecec07567e7848ed9c
``salatiga_rse_SS.spef``  226,348,869    f1f164180cc9ebc7321d872c2f43f3afb362059d08d9e52bb357705127c55b23
``salatiga_rse_FF.spef``  226,348,869    f1f164180cc9ebc7321d872c2f43f3afb362059d08d9e52bb357705127c55b23
``salatiga_rse.gds``      174,508,078    4ac5a63a0553c2fbc96c53d2d8e8c18f8e569706ab862ee05c37754cd1b4f947
========================  =============  ================================================================

Changes since release 1.3
-------------------------

* Every granted WR carries its line at every ``t_wrlat`` of 3 to 34 and
  across a host-domain reset (design review rows C21 and C22).
* The patrol keeps to its reserve, waits instead of skipping, and holds its
  bank once claimed (C23).
* No ACT reaches a bank that a refresh has prepared, and the urgent hold ends
  with its REF (C24).
* ``host_req_ready`` is 0 from edge 4 of a host reset.
* ``make bench-ports`` runs the port tests in the test command and the
  sign-off target; ``make bench`` judges coverage; ``make bench64`` judges
  its workload runs under a key that is not listed.

Open
----

* The partial-write interval (12.057 against 4.0), and the interval and the
  residency window worse than in release 1.3 (above).
* The placed utilization of 68.7%, outside the floorplan check's band (run
  r42).
* The full-write run of ``make bench64`` at 64 entries (residency 343).
* The last global route leaves 11 gcell edges one track over the capacity of
  the flow's layer adjustments.
* Seven mutant survivors, with their reasons in the specification.
* The scrub wait bound of row C25 is in the RTL after this release and not yet
  laid out.
