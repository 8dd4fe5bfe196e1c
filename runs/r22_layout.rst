r22: the layout of the changed RTL at the frozen outline
=========================================================

The RTL of runs r20 and r21 went through the whole flow again, from synthesis,
inside the fixed 264.6 x 132.3 um outline. Nothing in the flow changed except
the hold margin of the ECO stage (6 ps in both modes, set before this run).
Synthesis to GDS took four and a half minutes at eight threads.

Utilization
-----------

The refresh, drain and queue changes add about 8,000 cells, so the outline is
fuller than the 66% that the specification sized it for:

=============================  ==============  ==============
figure                         before (main)   r22
=============================  ==============  ==============
synthesized cells              83,512          91,481
synthesized utilization        64.1%           67.1%
utilization at placement       66.4%           69.4%
density beside the macros      58.5%           62.2%
utilization after routing      70.2%           73.7%
cells after routing            107,924         117,067
SLVT share of cells            3.3%            3.8%
gcell edges over capacity      2               15
router markers                 0               0
=============================  ==============  ==============

The "before" column is the frozen RTL at the same outline, except the cells
after routing and the SLVT share, which are those of r09. Global routing left
15 gcell edges over their adjusted capacity, every one with free tracks, and
detailed routing ended with no marker and no antenna violation. The congestion
map shows the fullest gcells in the channels below the data columns of devices
1 to 3 and around the mask SRAM of sc0. The outline was not grown.

Timing
------

Slack in ps of the flow's final stage, with the extracted parasitics (setup at
SS, hold the worse of SS and FF):

=============  ===============  ===============
clock          before (main)    r22
=============  ===============  ===============
clk_dfi        +43.2 / +9.6     +50.1 / +9.9
clk_host       +372.7 / +10.6   +129.2 / +7.1
clk_reg        +276.5 / +17.1   +291.5 / +15.9
scan_clk       +845 / +6.2      +780.5 / +7.1
=============  ===============  ===============

The worst clk_dfi setup path is still the command queue's pick (+52.6 ps from
the path report). The clk_host setup slack fell because the drain's oldest-first
pick is a tree of age compares: the worst path runs from a merge entry's tag
to the selected entry, 43 cell stages in the 1818 ps clk_host period. The worst hold
is +7.1 ps at FF, into a scan data pin in the host port (functional mode), and
it is set by the 6 ps margin of the ECO stage's hold repair. The five worst
setup and hold paths of each mode and corner are in ``r22_worst_paths.txt``.

Clock trees and crossings
-------------------------

From ``r22_layout_summary.txt`` (limits 380 ps insertion for clk_dfi, 450 ps
for the divided clocks, 60 ps skew):

=========  ================  ===========  ================  ===========
clock      insertion, SS     skew, SS     insertion, FF     skew, FF
=========  ================  ===========  ================  ===========
clk_dfi    343.0             42.8         206.6             23.5
clk_host   347.6 (364.3 at   44.7         219.1 (222.5 at   25.8
           SRAM pins)                     SRAM pins)
clk_reg    313.1             2.6          181.5             3.0
=========  ================  ===========  ================  ===========

Every ordered pair of the three clocks has positive crossing slack at SS and
FF. The worst setup is +297.3 ps (clk_dfi to clk_reg, SS) and the worst hold
+19.0 ps (clk_host to clk_dfi, FF).

The timed simulation of the divided edges (``make edge-sim``) passes at SS and
FF on this layout. clk_host edges fall within -5.9 to +36.6 ps of the root's at
SS and +2.7 to +24.6 ps at FF, and the largest skew at a crossing pair is 28.9
and 31.9 ps (``r22_edge_sim.txt``).

Pictures
--------

``r22_place.png`` (placement, macros with their pin edges, device columns),
``r22_routed.png``, ``r22_clock_clk_dfi.png``, ``r22_clock_clk_host.png``,
``r22_clock_clk_reg.png`` and ``r22_congestion.png``, all 1600 pixels wide,
drawn by ``make images``.

Not run here
------------

The sign-off command's figures of this layout (IR drop, power, DRC, LVS and
its own timing) are in the record of the release run. Paths through the SRAMs
rest on their typical-only Liberty and are estimates.
