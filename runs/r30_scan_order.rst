r30: scan chains in clock-leaf order, and area tried at placement and after routing
===================================================================================

The layout of r27 carried 18,104 hold delay cells (1,212 um2), and 6,426 of
them stood in front of SI pins. The chains were stitched on the first global
placement, before timing-driven placement moved the flops and long before the
clock tree existed. Neighbours in a chain therefore hung on different leaf
buffers, and each hop between leaves needed hold delay at FF. This run changes
the flow only, with the RTL and synthesis of r27, and lays the block out again
from placement. The placement is the same as r27's byte for byte, so the placed
utilization stays at 70.3%. Figures are from the flow's reports and from
``signoff run --only slack,electrical`` at commit d2c9255.

Chain order
-----------

Once the trees are built, the flops of each domain are cut into the same
strips as before, from their placed positions, and each strip is walked one
clock leaf net at a time: the leaves in bands of rows, and the flops of a leaf
from the one nearest the last flop onwards. Chain domains, lengths and ports do
not change, and the stage stops if the new record differs from the placement's.
The two clock dividers keep their scan data on the net that fed their old
successor, since their own output nets belong to the clock roots.

Hold ends before repair at the tree stage (functional constraints, both
corners):

==================  ======  ======  =======  =======
SI ends under       0 ps    5 ps    10 ps    15 ps
==================  ======  ======  =======  =======
first stitch        209     1,017   3,567    7,897
clock-leaf order    11      59      199      560
==================  ======  ======  =======  =======

Hold cells added by each repair, and the cell area:

==========================  =========  =========
step                        r27        r30
==========================  =========  =========
tree stage                  7,184      4,564
global route                3,297      3,230
ECO, functional             2,558      2,104
ECO, shift                  5,267      1,989
hold cells in the layout    18,104     11,458
their area                  1,212 um2  740 um2
SI ends behind hold cells   6,426      645
D ends behind hold cells    3,658      4,965
routed utilization          74.8%      73.2%
routed cells and taps       18,592     18,051 um2
==========================  =========  =========

The scan flush passes on the routed netlist (16 chains, 256 bits through
each).

Slew of the test_mode nets
--------------------------

The first sign-off of this layout failed the electrical group at SS and TT in
both modes: an inverter of ``test_mode`` drove ten loads over about 90 um at
506 ps against 320. Both modes hold ``test_mode`` constant by case analysis,
so the flow's timing gave that net no slew and neither repair nor the final
limit report saw it. Sign-off checks it. The ECO now lifts the case analysis
of ``test_mode`` together with that of ``scan_en`` for its two limit repairs,
and the final stage also writes the limits with both ports free
(``final_open_limits.txt``). ``check_route`` now reads the limit reports of
both modes and of the free case. On the earlier layout it fails with the 11
pins that sign-off named (``make check-bad-inputs`` keeps that report as its
bad case).

Sign-off on the layout
----------------------

=========================  ==================  ==================
figure                     r27 (r28)           r30
=========================  ==================  ==================
setup, SS                  +49.2 ps            +60.9 ps
hold, FF                   +6.1 ps (shift)     +5.2 ps (shift)
electrical                 pass                pass
=========================  ==================  ==================

The worst hold end is the input ``host_req_data[419]`` into
``u_host_port.in_data[419]`` in the shift mode, which the flow reads at
+6.53 ps. The difference of 1.3 ps comes from the reference register of the
input delay, which each tool picks from its own arrivals. The clock trees read
32.2 / 31.9 / 5.7 ps of skew at SS (clk_dfi / clk_host with its SRAMs /
clk_reg) and 30.0 / 21.0 / 3.9 ps at FF, within the 50 ps design target.

Area tried and not taken
------------------------

Two further ways of giving slack back as area were judged in this run. Neither
was taken.

===================================================  ==============  =====================
change                                               placed          routed
===================================================  ==============  =====================
setup repair and timed placement spend slack on      -204 um2,       +199 um2,
area (``set_opt_config -spend_slack 1``, price       WNS at          setup +37.0 ps
0.3% of area for 1% of period)                       placement +27   (against +52.0)
downsizing and threshold swaps on paths with slack   none            -0.4%, taken back by
after routing (``repair_timing -recover_power 100``                  the repair, since it
with a 15 ps setup margin)                                           left 14.9 ps of setup
===================================================  ==============  =====================

The first placed 0.6% less, but its clock trees came out differently, and in
the shift mode 1,280 return-path captures behind their clock gate read hold
misses against the clk_dfi line registers, which cost 4,476 hold cells instead
of 1,989. At the default price of 1.2% placement saved 160 um2, and at 3%
it saved 112. With synthesis already at the smallest drive
of every cell (26 um2 above it in all), the placed area is held by the
registers and the logic itself, and the run leaves the 66% target open.
