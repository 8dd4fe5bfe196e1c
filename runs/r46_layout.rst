r46: layout of the drain and refresh change
===========================================

The RTL of commit 9b6635a (the port-fault mends of run r41, the scrub wait
bound of run r44 and the drain and refresh change of run r45) was laid out
from synthesis in the fixed 264.6 x 132.3 um outline with the flow of release
1.3, unchanged, at eight threads pinned to eight cores, from commit d9a0207.
Commit b81e0eb holds the views of this layout. A whole sign-off run from a
clean checkout of b81e0eb was started and stopped after its first groups
(rebuilt 7 of 7, lock, size, placement, design, structure, grid, crossings
and LVS passed), because a review of the change found the refresh fault that
commit 6e83427 mends (run r45). The release layout is that of run r47.

Flow figures
------------

==============================  =======================  =======================
                                r42                      r46
==============================  =======================  =======================
synthesized cells, registers    90,519, 24,663           90,819, 24,713
synthesized cell area           not recorded             20,222.4 um2
placed cells and taps           16,579.4 um2, 68.7%      16,582.4 um2, 68.8%
routed cells and taps           17,561.6 um2, 71.7%      17,695.8 um2, 72.1%
logic cells after routing       110,732                  111,980
SLVT share after routing        2.4% of cells            4.0% of cells
gcell edges over capacity       11 (listed)              13 (listed)
global-route wire               1,203,726 um             1,215,080 um
routed wire                     965,124 um               964,909 um
router markers                  0                        0
==============================  =======================  =======================

The 50 new registers are the bank indices that each merge buffer reports to
the refresh with their clk_dfi captures (32) and the host port's shut count.
The placed utilization stays outside the floorplan check's band of 66 ± 2%,
and ``signoff/pending`` lists it.

Timing read by the flow (SS setup, FF hold, 3 ps of hold uncertainty
included):

==========  ==============  ==============
clock       setup (ps)      hold (ps)
==========  ==============  ==============
clk_dfi     +51.5           +7.5
clk_host    +188.4          +10.6
clk_reg     +365.1          +15.2
scan_clk    +706.5          +4.9
==========  ==============  ==============

The five worst paths of each mode and corner are in ``r46_worst_paths.txt``,
and utilization, clock trees and crossings in ``r46_layout_summary.txt``.

Clock trees and crossings
-------------------------

Skew at SS is 34.6 ps in clk_dfi, 44.8 ps in clk_host with the SRAM clock
pins and 2.5 ps in clk_reg, and at FF 21.8, 38.9 and 1.9 ps, all within the
limit of 60 ps. The latest insertion at SS is 335.2 ps in clk_dfi, 353.1 ps
in clk_host (366.8 ps at the SRAM pins) and 328.1 ps in clk_reg, within 380
and 450 ps. Against r42 the clk_host tree is later and wider by about 6 ps of
skew at SS; the cause was not traced. The worst crossing slack is +256.9 ps
of setup at SS (clk_dfi to clk_host) and +15.7 ps of hold at FF (clk_dfi to
clk_host).

Timed simulation
----------------

The pictures of this layout were not kept, since r47 replaced it. The timed simulation of the divided edges (``make edge-sim``) passes on this
layout at SS and FF. It watches 85 clock pins, all 40 SRAM clock pins among
them, and finds every clk_host edge within +3.0 to +47.1 ps of its root edge
at SS and +4.0 to +41.2 ps at FF, with at most 23.3 and 22.7 ps of skew at a
crossing pair (``r46_edge_sim.txt``). The DRC seeds beyond the release run
were not run on this layout.
