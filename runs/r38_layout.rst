r38: layout of release 1.3
==========================

The block was laid out from synthesis in the fixed 264.6 x 132.3 um outline
with the RTL of r37 (both line-register changes) and the flow of commit
7c4b99f: synthesis and repair barring ``AO211x2``, placement at density 0.70,
the port reference registers picked as sign-off picks them with 3 ps of hold
uncertainty in the flow (r36), the global-route check before detailed routing,
and a second repair of slew and capacitance on the ECO's extracted routes. The
flow ran at eight threads pinned to eight cores.

Flow figures
------------

==============================  =======================  =======================
                                r31                      r38
==============================  =======================  =======================
synthesized cells, registers    88,694, 25,650           87,197, 24,498
placed cells and taps           16,705.2 um2, 69.1%      16,271.5 um2, 67.8%
routed cells and taps           17,764.1 um2, 72.3%      17,436.4 um2, 71.3%
logic cells after routing       110,803                  109,808
SLVT share after routing        3.0% of cells            3.9% of cells
hold cells (tree, route, ECO)   4,769 / 3,472 / 4,381    5,341 / 3,798 / 3,086
gcell edges over capacity       10                       11 (listed)
global-route wire               1,173,062 um             1,203,446 um
routed wire                     941,349 um               962,278 um
router markers                  0                        0
==============================  =======================  =======================

The placed utilization is inside the floorplan check's band (66 ± 2%), and the
check passes. Routing ends with no marker and no pin over a slew, capacitance
or fanout limit in either mode. The wire is 2.2% longer than in r31: the lower
placement density spreads the cells, and the shared R4 register reaches the
macros of both subchannels.

Hold repair aims 3 ps lower after the tree, on the global routes and in the
ECO than in r31, since the flow's hold uncertainty now carries those 3 ps. The
hold cells came out about as many as in r31 (12,225 against 12,622 over the
three stages). The four sessions that pick the port reference registers of
each extracted stage run side by side and take about three minutes.

The first pass of this layout left a scan input, ``open_row[82]`` of sc0's
bank state, at 573 ps of slew against 320 in the shift mode. A weak hold cell
that the ECO's shift-mode repair added drove it over a long route, which the
repair had counted without wire. The ECO now repairs the limits once more on
its extracted routes, and the second pass has no pin over a limit, with the
same slacks.

Timing read by the flow (SS setup, FF hold, 3 ps of hold uncertainty
included):

==========  ==============  ==============
clock       setup (ps)      hold (ps)
==========  ==============  ==============
clk_dfi     +49.2           +5.9
clk_host    +177.2          +8.2
clk_reg     +324.6          +15.8
scan_clk    +813.4          +4.4
==========  ==============  ==============

The worst setup path at SS runs from the input ``slot0_offer_valid`` through
two hold cells to ``offer_valid_q``. The command queue's grant and pick paths
follow within 20 ps. The five worst paths of each mode and corner are in
``r38_worst_paths.txt``, and utilization, clock trees and crossings in
``r38_layout_summary.txt``.

Clock trees
-----------

Skew at SS is 33.8 ps in clk_dfi, 37.7 ps in clk_host with the SRAM clock pins
and 2.3 ps in clk_reg (r31: 32.4, 36.1 and 2.8), and at FF 23.8, 33.6 and
2.8 ps. Insertion at SS is 339.0 ps in clk_dfi, 331.6 ps in clk_host (340.3 ps
at the SRAM pins) and 318.0 ps in clk_reg, within 380 and 450 ps. clk_host has
8,127 flops, 1,152 fewer than in r31.

Registers by unit
-----------------

``r38_register_units.txt`` counts the registers of both routed netlists by
unit. Only the return path (2,234 to 2,106: 640 out, 512 in) and the merge
buffers (3,124 to 2,100) change.

Checks on this layout
---------------------

* The routed netlist is proven equal to the RTL by the project's equivalence
  check (exit 0 in 32 s).
* The gate-level runs of the sign-off command pass, 24 of 24, on the
  synthesized and the routed netlists.
* The placement, macros, grid and routing groups of the sign-off command pass
  (``make layout-check``), as do ``make check-route`` and ``make
  check-floorplan``.
* The hand-off views were built from this layout and committed (``make
  update-views``).

The whole sign-off run on this layout, from a clean checkout, is r39, and its
DRC with further seeds r40.
