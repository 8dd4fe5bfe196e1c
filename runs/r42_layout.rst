r42: layout of the port-fault mends
===================================

The RTL of r41 (commit 3a3f1b5, the same RTL as commit 82830c0) was laid out
from synthesis in the fixed 264.6 x 132.3 um outline with the flow of release
1.3, unchanged, at eight threads pinned to eight cores. Commit 82830c0 holds
the views of this layout.

Flow figures
------------

==============================  =======================  =======================
                                r38                      r42
==============================  =======================  =======================
synthesized cells, registers    87,197, 24,498           90,519, 24,663
placed cells and taps           16,271.5 um2, 67.8%      16,579.4 um2, 68.7%
routed cells and taps           17,436.4 um2, 71.3%      17,561.6 um2, 71.7%
logic cells after routing       109,808                  110,732
SLVT share after routing        3.9% of cells            2.4% of cells
gcell edges over capacity       11 (listed)              11 (listed)
global-route wire               1,203,446 um             1,203,726 um
routed wire                     962,278 um               965,124 um
router markers                  0                        0
==============================  =======================  =======================

The mends add about 310 um2 of synthesized logic (hierarchical synthesis of
both RTL versions with the flow's script, cells grouped by unit):

=====================================  ========  ========  =========
unit                                   r38 RTL   r42 RTL   change
=====================================  ========  ========  =========
host port cone (bank admission)        582.6     733.9     +151.3
command queue, sc0                     1,277.5   1,382.2   +104.7
command queue, sc1                     1,277.5   1,383.3   +105.8
gearbox, each subchannel               1,038.1   1,054.9   +16.8
refresh, each subchannel               90.6      92.1      +1.5
write stage                            7.3       12.8      +5.5
whole block                            19,915.4  20,227.6  +312.3
=====================================  ========  ========  =========

The admission logic that counts a waiting scrub claim as a row lands in the
host port's cone, since the cells of made-up names are grouped by their loads.
The placed utilization rose from 67.8% to 68.7%, outside the floorplan
check's band of 66 ± 2%, and ``signoff/pending`` lists it. A pass of power
recovery after the placement's setup repair (``repair_timing
-recover_power 100``) was tried on the same netlist and changed neither the
area nor the utilization, so it was not kept.

Timing read by the flow (SS setup, FF hold, 3 ps of hold uncertainty
included):

==========  ==============  ==============
clock       setup (ps)      hold (ps)
==========  ==============  ==============
clk_dfi     +36.3           +7.6
clk_host    +192.7          +5.7
clk_reg     +331.3          +5.6
scan_clk    +815.3          +4.6
==========  ==============  ==============

The worst setup path at SS now runs from the gearbox's WR record
(``write_requested``) through the command queue's fetch choice to
``fetch_entry``, +36.6 ps with the extracted routes. The command queue's pick
paths follow from +47.5 ps. The five worst paths of each mode and corner are
in ``r42_worst_paths.txt``, and utilization, clock trees and crossings in
``r42_layout_summary.txt``.

Clock trees and crossings
-------------------------

Skew at SS is 25.2 ps in clk_dfi, 38.9 ps in clk_host with the SRAM clock
pins and 6.9 ps in clk_reg, and at FF 23.0, 26.9 and 4.2 ps. The latest
insertion at SS is 324.2 ps in clk_dfi, 334.7 ps in clk_host (346.1 ps at the
SRAM pins) and 310.5 ps in clk_reg, within 380 and 450 ps. The worst crossing
slack is +244.8 ps of setup at SS (clk_dfi to clk_host) and +20.1 ps of hold
at FF (clk_dfi to clk_host).

Pictures
--------

``r42_place.png``, ``r42_routed.png``, ``r42_clock_clk_dfi.png``,
``r42_clock_clk_host.png``, ``r42_clock_clk_reg.png`` and
``r42_congestion.png``.

The timed simulation of the divided edges (``make edge-sim``) passes on this
layout at SS and FF. It watches 90 clock pins, all 40 SRAM clock pins among
them, and finds every clk_host edge within -2.9 to +35.2 ps of its root edge
at SS and -1.4 to +25.5 ps at FF, with at most 21.7 and 17.9 ps of skew at a
crossing pair (``r42_edge_sim.txt``). The sign-off run on this layout is r43,
and the hold comparison with it is ``r43_hold_compare.txt``. The DRC seeds
beyond the release run were not run on this layout.
