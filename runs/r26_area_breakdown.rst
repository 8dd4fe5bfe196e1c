r26: where the area of the block goes
=====================================

The outline (264.6 x 132.3 um) was sized for 66% placed, which needs at most
15,665 um2 of cells and taps at placement. The layout of r24 places 17,203.2
um2 (70.6% of the 33,310.6 um2 core). This run changes nothing in the design.
It breaks the area of r24 down by unit and by flow step, and compares it with
r09, the layout of the frozen RTL (commit 7dfdd16), so that recovery can start
from the largest holders.

The tables below were generated with::

    make area-breakdown AREA_LAYOUT=<r24 layout> AREA_BASE_LAYOUT=<r09 layout>

from the r24 layout (commit 0c97b6e, MERGE_ENTRIES=12) and a rebuild of r09 at
commit 7dfdd16 with that commit's own flow (``make eco``). The full tables are
in ``build/salatiga_rse/area_breakdown/area_breakdown.txt``. The rebuilt r09
netlist has exactly the 83,512 cells of the original r09.

Method
------

Units
  The flat netlist keeps register names with their hierarchy, but its gates
  have made-up names. We therefore synthesize the RTL of each run a second
  time with the flow's synthesis script unchanged and every module kept, with
  optimisation across module borders (Tools, section *Steps*), and read the
  module path in each cell name. Gates that the synthesis leaves at the top
  level (9,300 in r24, where the top module holds no logic of its own) are
  given to the unit whose registers, clock gates, macros or output ports they
  feed. A gate that feeds several units is counted in a shared row.
  The same cone method applied to the flow's own flat netlist gives a second
  table.

Steps
  Each stage (floorplan to ECO) is run again from the database of the stage
  before it, one top-level command of the stage script at a time, and every
  instance that a command adds, removes or changes to another master is
  recorded. A changed master is counted as a resize. Fill cells are left out.
  The synthesized netlist with all recorded changes gives the instances and
  masters of every stage's DEF exactly, for both runs (residue 0 at every
  stage).

Areas are LEF areas, as placement counts them. The standard cells have the
same area in the synthesis report. Its macros (Liberty) are 128.5 um2 below
the 6,320.2 um2 of their LEF.

Area by unit
------------

Standard cells of the hierarchical synthesis, macros apart. "regs" counts
registers. The last column is r24 minus r09.

======================  =======  =========  ======  =======  =========  ======  ========
unit                    r24                         r09                         change
----------------------  --------------------------  --------------------------  --------
\                       cells    um2        regs    cells    um2        regs    cells
======================  =======  =========  ======  =======  =========  ======  ========
merge buffer sc0          5,990      897.1   1,430    5,909      881.1   1,410       +81
merge buffer sc1          5,969      894.8   1,430    5,949      883.5   1,410       +20
u_dfi0 command queue      9,451    1,325.4   1,424    8,612    1,198.7   1,294      +839
u_dfi0 gearbox            4,625    1,038.0   3,197    4,637    1,039.1   3,197       -12
u_dfi0 arbiter               80       17.1      49       66       16.5      49       +14
u_dfi0 bank state        10,595    1,568.3   2,748   10,156    1,517.8   2,748      +439
u_dfi0 refresh              689       91.2      99      586       79.0      97      +103
u_dfi0 channel logic      3,103      357.9     432    2,018      302.7     432    +1,085
u_dfi1 command queue      9,450    1,325.4   1,424    8,555    1,197.6   1,294      +895
u_dfi1 gearbox            4,625    1,038.0   3,197    4,635    1,038.9   3,197       -10
u_dfi1 arbiter               80       17.1      49       67       16.5      49       +13
u_dfi1 bank state        10,595    1,568.3   2,748    9,970    1,508.5   2,748      +625
u_dfi1 refresh              689       91.2      99      605       80.6      97       +84
u_dfi1 channel logic      3,103      357.9     432    1,999      302.9     432    +1,104
u_correct                 7,022    1,196.5   1,813    7,291    1,210.7   1,813      -269
u_return, other           3,121      746.5   2,152    4,479      808.6   2,152    -1,358
u_write_stage                39        7.3      18       36        7.2      18        +3
u_host_port               3,010      582.6   1,805    3,009      582.5   1,805        +1
u_scrub                     296       40.1      58      303       40.3      58        -7
marks (both)                120       21.8      46      142       18.4      28       -22
error logs (both)           203       25.3      36      195       24.9      36        +8
u_clkgen                    105       16.1      35      108       16.2      35        -3
u_reg_port                  324       56.9     137      321       56.6     137        +3
u_dfi_regs                  682      128.9     305      667      127.6     305       +15
u_host_regs                 590      106.1     223      610      106.0     221       -20
output ports                 54        2.8       0      504       22.5       0      -450
shared, host port sc0     3,665      404.6       0       23        2.2       0    +3,642
shared, host port sc1     3,645      403.8       0       24        2.2       0    +3,621
shared, merge buffers       656       32.9       0      681       36.6       0       -25
shared, other             1,226       61.7       0    1,333       76.3       0      -107
total                    93,802   14,421.9  25,386   83,490   13,202.4  25,062   +10,312
======================  =======  =========  ======  =======  =========  ======  ========

The macros (6,320.2 um2 in both runs) sit in the merge buffers (2,106.7 um2
each), the marks (702.2) and the error logs (1,404.5).

The hierarchical synthesis of r09 gives the flow's netlist exactly (83,490
standard cells). For r24 it gives 215 cells and 10.5 um2 fewer than the flow
(94,017 standard cells, 14,432.4 um2), which is the residue of this table.

The two methods agree on the large rows. They differ on where border logic
goes. The hierarchical synthesis puts 1,358 fewer cells into u_return and
1,085 more into each channel's own logic than r09, while by the cones of the
flow netlist u_return (-22), u_correct (-40) and the channel logic (+1 and
-4) hardly change. By the cones the command queues grow by 1,633 and 1,494
cells (+186 and +176 um2), the bank state shrinks by 205 and 53 cells, and
the gates shared by the host port and one merge buffer grow by 3,659 and
3,714 cells (+405 and +408 um2). For the per-unit changes we trust the cone
table of the flow netlist where the two differ, since it reads the netlist
that was placed.

Cells added after the freeze
----------------------------

The flow netlists differ by 10,527 cells (94,039 against 83,512, macros
included). By unit:

* 7,310 cells (808 um2) are gates whose loads lie in both the host port and
  one merge buffer, nearly all new. The bank admission rule (rows per bank,
  counted over the entries and the writes in H1 and H2, which closes the port)
  has exactly this shape, and we take these gates to be that rule with the
  rate limit. This was not traced gate by gate.
* The two command queues gain 1,734 cells (hierarchical) to 3,127 (cones), and
  130 registers each.
* The bank states, refresh blocks and channel logic gain 3,440 cells in the
  hierarchical table, where u_return, u_correct and the output ports lose
  2,077 at the same time. By the cones these rows change by -140 cells, and
  the gates shared within one subchannel by +184.
* The merge buffers gain 101 cells together and 20 registers each, and the
  marks 18 registers.
* The residue is the 215 cells by which the hierarchical synthesis of r24
  differs from the flow's.

Cells and area added by each step
---------------------------------

Cells added, removed and resized by each step, with the net change of cells
and of area. Resizes include the scan swap. r09 comes from the flow of its own
commit, whose CTS and route stages differ from today's.

=========  ==========================  =========  ========  =========  =========
stage      step                        r24 cells  r24 um2   r09 cells  r09 um2
=========  ==========================  =========  ========  =========  =========
floorplan  taps and end caps              +6,976     203.4     +6,976      203.4
place      scan swap (resized)            25,386   1,850.6     25,062    1,827.0
place      scan stitch (output gates)          0       0.2          0        0.2
place      timing-driven placement        +7,735     548.7     +6,407      467.0
place      repair_design                    +504      27.9       +408       21.8
place      setup repair                   +1,308     139.8       +628       64.6
cts        divider and root cells            +14       1.3        +14        1.2
cts        clock trees                    +1,066     186.8     +1,067      188.4
cts        clock balance buffers              +5       0.6         +4        0.5
cts        macro clock buffers               +22       3.7        +22        3.1
cts        repair_design                      +2       0.1        +10        0.7
cts        setup repair                   +1,392     183.1       -169       28.8
cts        hold repair, func              +6,744     493.1     +8,179      565.8
route      repair_design                     +26       1.7         +7        0.7
route      setup repair                        0       0.0       +226       45.0
route      hold repair, func              +3,640     232.1     +2,522      145.4
eco        port buffers                      +38       4.4        +38        4.4
eco        repair_design                      +2       0.1         +1        0.1
eco        hold repair, func              +2,544     148.4     +2,376      138.4
eco        hold repair, shift             +1,361      79.6     +2,694      161.4
eco        second slew repair                  0       0.1     (none)     (none)
=========  ==========================  =========  ========  =========  =========

By cell type, the timing-driven placement of r24 adds 301.3 um2 of buffers and
231.7 of inverters, and its setup repair 114.9 um2 of logic. The setup repair
at CTS removes 10,037 cells, adds 11,429 and resizes 12,061 (+48.4 um2 from
resizes alone). The hold repairs add delay cells (HB1 to HB4) and almost nothing else.
After placement they add 14,289 cells and 953.2 um2 in r24, and 15,771
cells and 1,011.0 um2 in r09.

Placed area
-----------

=========================  ==========  ==========  ===========
part                       r24 um2     r09 um2     difference
=========================  ==========  ==========  ===========
synthesized cells           14,432.4    13,202.4     +1,230.0
scan swap growth             1,850.6     1,827.0        +23.6
taps and end caps              203.4       203.4          0.0
scan stitch                      0.2         0.2          0.0
timing-driven placement        548.7       467.0        +81.7
repair_design                   27.9        21.8         +6.1
setup repair                   139.8        64.6        +75.2
total, equal to the DEF     17,203.2    15,786.5     +1,416.7
=========================  ==========  ==========  ===========

The registers alone hold 9,253.6 um2 of the 17,203.2 (7,403.0 synthesized and
the scan swap's growth), 54% of the placed area.

Tie-out
-------

========================================  =========  =========  =======
figure                                    layout     accounted  residue
========================================  =========  =========  =======
cells after the freeze (flow netlists)    +10,527    +10,312    215
logic cells added at placement, r24       +9,547     +9,547     0
logic cells added at placement, r09       +7,443     +7,443     0
cells added after placement, r24          +16,856    +16,856    0
area added after placement, r24 (um2)     +1,335.2   +1,335.2   0
cells added after placement, r09          +16,991    +16,991    0
========================================  =========  =========  =======

The placement stage ends at 103,564 logic cells and the ECO at 120,420, both
equal to the layout summary of r24. The "~9,500" added at placement is 9,547
counted without the 22 macros.

Not done
--------

* The hierarchical synthesis of r24 is 215 cells off the flow's netlist, so
  its per-unit figures carry that residue.
* Which shared gates are the admission rule, and which hold buffers sit on
  scan paths or on inputs, was not traced pin by pin. The shift-mode step
  gives only the buffers that the shift mode alone needed.
* Hold and setup repair rest on the typical-only SRAM views, so their figures
  near the macros are estimates.
* The r09 stages were rerun with the flow of 7dfdd16, so its stage table
  compares flows as well as netlists. Today's flow was not run on the r09
  netlist.

Recovery candidates
-------------------

The registers are the largest holder (54% of the placed area). After them come
the two bank states (1,510 to 1,570 um2 each, by method), the command queues
(1,325 to 1,385), u_correct (1,197 to 1,211), the gearboxes (1,038) and the
merge buffers (about 895 each). The RTL changes after the freeze added 1,230
um2 of synthesized cells. About 810 um2 of that is the gates between the host
port and the merge buffers that we take to be the admission rule and rate
limit, and 250 to 360 um2 is the command queues, which also gained 260
registers. These are the first candidates.
Timing-driven placement adds 549 um2 of buffers and inverters on long nets,
and the hold repairs add 953 um2 of delay cells after placement (80 um2 for
the shift mode). The resizes of setup repair add only 48 um2, so upsized or
faster-Vt cells are no large holder of area. If the admission-rule gates and
the growth of the command queues were recovered in full (at the lower
figure), placement would come to about 16,140 um2, 67.4% of the core.
Reaching 66% needs a further 480 um2 from the registers or the repair
buffers.
