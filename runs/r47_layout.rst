r47: layout of release 1.5
==========================

The RTL of commit 6e83427 (the port-fault mends of run r41, the scrub wait
bound of run r44 and the drain and refresh change of run r45 with its
512-cycle window) was laid out from synthesis in the fixed 264.6 x 132.3 um
outline with the flow of release 1.3, unchanged, at eight threads pinned to
eight cores. The layout was built by ``make gds views`` in a clean clone of
commit de9a9f8 (the same RTL and flow) with an empty ``build/``. Its views
were committed as 3b8d0a4, the clone was moved to that commit, and
``make signoff`` then found the layout up to date and ran the sign-off
command and the own checks on it (notes of the candidate for release 1.5).

Flow figures
------------

==============================  =======================  =======================
                                r42 (release 1.4)        r47 (release 1.5)
==============================  =======================  =======================
synthesized cells, registers    90,519, 24,663           91,111, 24,713
placed cells and taps           16,579.4 um2, 68.7%      16,608.6 um2, 68.8%
routed cells and taps           17,561.6 um2, 71.7%      17,749.8 um2, 72.3%
logic cells after routing       110,732                  113,491
SLVT share after routing        2.4% of cells            2.8% of cells
gcell edges over capacity       11 (listed)              5 (listed)
global-route wire               1,203,726 um             1,198,999 um
routed wire                     965,124 um               952,931 um
router markers                  0                        0
==============================  =======================  =======================

The RTL adds 34 flops to release 1.4 and its successor: the bank indices that
each merge buffer reports to the refresh (16) with their clk_dfi captures
(16), and the host port's count of closed cycles (2). Synthesis counts 50
more registers. The placed utilization stays outside the floorplan check's
band of 66 ± 2%, and ``signoff/pending`` lists it.

Timing read by the flow (SS setup, FF hold, 3 ps of hold uncertainty
included):

==========  ==============  ==============
clock       setup (ps)      hold (ps)
==========  ==============  ==============
clk_dfi     +31.6           +7.7
clk_host    +167.5          +12.1
clk_reg     +359.9          +16.3
scan_clk    +815.1          +5.0
==========  ==============  ==============

The five worst paths of each mode and corner are in ``r47_worst_paths.txt``,
and utilization, clock trees and crossings in ``r47_layout_summary.txt``.
Both were made with the scripts of ``make layout-report``, run outside make
on the files of the release build while ``make signoff`` held its folder.

Clock trees and crossings
-------------------------

Skew at SS is 39.8 ps in clk_dfi, 44.2 ps in clk_host with the SRAM clock
pins and 1.3 ps in clk_reg, and at FF 29.8, 36.3 and 1.3 ps, all within the
limit of 60 ps. The latest insertion at SS is 342.9 ps in clk_dfi, 334.3 ps
in clk_host (348.6 ps at the SRAM pins) and 337.8 ps in clk_reg, within 380
and 450 ps. The clk_dfi tree is about 19 ps later than in r42 and 15 ps wider
at SS; the cause was not traced. The worst crossing slack is +285.5 ps of
setup at SS (clk_dfi to clk_host) and +17.0 ps of hold at FF (clk_host to
clk_dfi).

Pictures
--------

``r47_place.png``, ``r47_routed.png``, ``r47_clock_clk_dfi.png``,
``r47_clock_clk_host.png``, ``r47_clock_clk_reg.png`` and
``r47_congestion.png``, made with the commands of ``make run-images`` on a
copy of the layout's DEF files.
