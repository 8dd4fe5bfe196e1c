r48: layout of release 1.5
==========================

The RTL of commit 43e5012 was laid out from synthesis in the fixed 264.6 x
132.3 um outline, at eight threads pinned to eight cores, by ``make gds`` in
a clean clone with an empty ``build/``. Against the RTL of r47 it holds the
host-reset idle mend (06fdf09) and the removal of 616 registers that the
schedule does not need (43e5012). The flow of r47 changed in two places:
leaf clusters of the clock trees span at most 40 um (87818c5), and the ECO
stage routes nets with router markers again (34e2442). The clone was moved to
34e2442 before the ECO stage, which then ran from the routed database of the
first pass, and ``make views`` built the views, committed as 191ddfd.

Host-reset idle report
----------------------

After a host-domain reset ``host_req_ready`` returns once both subchannels
report idle in the same clk_host cycle. The gearbox's idle report held
``~launch_wait``, which is set after every burst whose last beat ends in a
clk_host-edge cycle, the bursts of offered RDs included. Under offered RDs
every four cycles on each subchannel, sc1 two cycles behind sc0, each report
dropped in every other clk_host cycle and never rose with the other one, so
the port stayed closed until the reads stopped. An engine return that waits
to launch still holds its order entry, which ``&order_drop`` already covers,
so the term was taken out.

Test ``host_reset_reads`` of the port runs holds row 0x321 open in bank index
0 of every group of rank 0, streams offered RDs as above with the PHY
returning 19 cycles after each RD, and resets the host domain for 32 clk_host
cycles in twelve rounds. It fails unless ``host_req_ready`` is first sampled
1 at clk_host edge 7 or 8 after the release.

=======================  =========================================  ==========================
RTL                      host_reset_reads seeds 1 and 2             rounds failing
=======================  =========================================  ==========================
before 06fdf09           BENCH FAIL, ready not sampled 1 by edge 256 6 of 12 (stream phases 0, 2)
06fdf09 and 43e5012      BENCH PASS, ready at edge 7 or 8           none
=======================  =========================================  ==========================

The rounds at stream phases 1 and 3 pass on both RTLs, so half of the rounds
catch the fault. The watch ends at edge 256, and the stream then stops, so
the run does not reproduce the full length of the closed port.

Registers taken out
-------------------

The placed utilization of r47 was 68.8%, outside the floorplan check's band
of 66 ± 2%. Three groups of the register inventory of run r34 were taken out:

* The command queues keep their order and same-bank relations only for entry
  pairs i < j (480 flops). Both are read only while both entries are valid,
  and then the later entry of the pair wrote them, so the other half is the
  inverse order and the same bank.
* The copy of the last grant in each queue keeps the valid, command, rank and
  bank that the spacing check reads, and each refresh request keeps its
  command, urgency, rank and bank index. The other fields are constants.
* Timing-register bits that are 0 at reset and never written have no flop
  (52).

The bench figures that r47 and run r45 give for the RTL before the change
are unchanged (partial-write intervals 11.316,
12.237, 11.533, 10.809 and 10.608 at workload seeds 1 to 5, 11.557, 11.248
and 12.141 at 64 entries, full-write figure 6.040, ``one_index`` seed 20 at
263.5). A synthesis of the RTL before this change without the register keep
policy, made for comparison and not used, removed or merged 523 registers and
placed at 67.8%.

Clock-pin slew at TT
--------------------

The specification limits the slew at register clock pins to 60 ps at TT.
Layout r47 read 61.0 ps at the 14 clock pins of one sc1 command-queue entry,
whose 40 registers lie up to 47 um apart behind one BUFx12f leaf buffer. The
leaf wire sets that slew, and wire delay is no faster at TT than at SS, so a
leaf that met the tree's aim of 70 ps at SS read 61 ps at TT while the other
leaves read under 50. With leaf clusters of at most 40 um the tree builder
split those leaves. On the placed database of r47 the worst estimated TT
slew went from 55.6 to 44.9 ps, for 199 more clk_dfi and 52 more clk_host
leaf buffers. A trial with a slew aim of 62 ps in place of 70 ended at 78.9
ps at SS by the builder's own estimate and was not taken.

The flow now checks the limit: ``scripts/clock_pin_slew.tcl`` reads the final
layout with the typical libraries and the extracted parasitics, and
``check-route`` fails on any register clock pin over 60 ps. On r47 it reads
61.0 ps at 14 of 24,713 pins, as the sign-off command did, and that report is
its bad case in ``check-bad-inputs``. On r48 it reads 48.8 ps at worst over
24,097 pins.

Router marker
-------------

The first ECO pass ended detailed routing with one V5 cut-spacing marker on
``net4759`` over the sc1 mask SRAM, which ten rounds did not clear. The ECO
stage now rips up the nets that the report names and routes them again, up to
three times. In r48 the marker moved along the net by 1.06 um in the first
round and by 0.43 um, to V6, in the second, and the third ended with none
(``eco_drc_0.rpt`` to ``eco_drc_3.rpt``). The same step on a copy of the first pass's ECO database
had cleared it in one round.

Flow figures
------------

==============================  =======================  =======================
                                r47                      r48
==============================  =======================  =======================
synthesized cells, registers    91,111, 24,713           88,990, 24,097
synthesized area                20,241.2 um2             19,926.4 um2
placed cells and taps           16,608.6 um2, 68.8%      16,245.3 um2, 67.7%
routed cells and taps           17,749.8 um2, 72.3%      17,337.0 um2, 71.0%
logic cells after routing       113,491                  110,719
SLVT share after routing        2.8% of cells            5.5% of cells
gcell edges over capacity       5 (listed)               7 (listed)
global-route wire               1,198,999 um             1,179,782 um
routed wire                     952,931 um               937,470 um
router markers                  0                        0 (after 3 ECO rounds)
==============================  =======================  =======================

Timing read by the flow (SS setup, FF hold, 3 ps of hold uncertainty
included):

==========  ==============  ==============
clock       setup (ps)      hold (ps)
==========  ==============  ==============
clk_dfi     +63.6           +7.6
clk_host    +249.7          +12.0
clk_reg     +280.2          +16.9
scan_clk    +791.8          +4.9
==========  ==============  ==============

The five worst paths of each mode and corner are in ``r48_worst_paths.txt``,
and utilization, clock trees and crossings in ``r48_layout_summary.txt``,
both from ``make layout-report`` on the release build. The SLVT share
doubled; which repair took the SLVT cells was not traced.

Clock trees and crossings
-------------------------

Skew at SS is 25.2 ps in clk_dfi, 34.1 ps in clk_host with the SRAM clock
pins and 1.9 ps in clk_reg, and at FF 17.0, 24.3 and 2.1 ps (r47: 39.8, 44.2
and 1.3 at SS). The latest insertion at SS is 341.3 ps in clk_dfi, 325.9 ps
in clk_host (340.6 ps at the SRAM pins) and 331.3 ps in clk_reg, within 380
and 450 ps. The worst crossing slack is +282.0 ps of setup at SS (clk_dfi to
clk_reg) and +22.4 ps of hold at FF (clk_host to clk_dfi).

Pictures
--------

``r48_place.png``, ``r48_routed.png``, ``r48_clock_clk_dfi.png``,
``r48_clock_clk_host.png``, ``r48_clock_clk_reg.png`` and
``r48_congestion.png``, from ``make run-images RUN=r48`` on the release
build.
