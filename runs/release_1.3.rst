Release 1.3
===========

Release 1.3 of ``salatiga_rse`` is commit 95b0f41: the RTL without the two
line registers that the schedule does not need (register inventory, run r34;
changes, run r37), laid out as run r38 in the same 264.6 x 132.3 um outline
with placement at density 0.70, the port reference registers picked as
sign-off picks them and no ``AO211x2`` cell. It was made from a clean checkout
with an empty ``build/`` by one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which built the layout
and the views, ran the whole sign-off command (run r39, 106 minutes) and
then the own checks. The clean checkout rebuilt the layout of r38: the same
view manifest as the views committed from r38, so the same netlist, SPEF and
GDS byte for byte. These notes and the run's records were added by later
commits, which differ from 95b0f41 only in ``runs/``, ``README.md``,
documents and ``tools/README.rst``. The release is named by its commit and
carries no tag.

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

Every group passes but goals, which fails only on the partial-write interval
(11.958 against 4.0), a row of ``signoff/pending`` with its cause, as in
release 1.2. The own
checks of ``make signoff`` (equivalence, scan flush, clock and crossing
reports, four-state check, the 64-entry bench, the crossing-check bench, the
range-limit bench, the floorplan check and the admission proof) ended without
a failure, so ``make signoff`` exited without an error. Two of them print
listed misses, each under its own row of ``signoff/pending``: the full-write
run of the 64-entry bench (residency alone) and the write-latency limits of
the range-limit bench. The floorplan check now passes its utilization. The excerpt of the sign-off command's report and of the
own checks is in ``r39_signoff.txt``.

Before and after
----------------

Release 1.2 is the layout of r31 with its sign-off run r32. Sign-off figures
come from the command, the others from the flow's own reports on each layout.

==============================  =====================  =====================
figure                          release 1.2            release 1.3
                                (r31, r32)             (r38, r39)
==============================  =====================  =====================
cells, synthesized              88,694                 87,197
registers                       25,650                 24,498
  return path                   2,234                  2,106
  merge buffers                 3,124                  2,100
  every other unit              20,292                 20,292
logic cells, sign-off           88,438                 87,053
cells, routed                   110,803                109,808
hold buffers inserted, repair   12,622                 12,225
utilization, placed             69.1%                  67.8%
utilization, routed             72.3%                  71.3%
cell area, sign-off             17,561 um2             17,233 um2
read line latency               11 clk_dfi             11 clk_dfi
write line staged after WR      8 (sc1 10) clk_dfi     8 (sc1 10) clk_dfi
skew clk_dfi, SS / FF           32.4 / 22.8 ps         33.8 / 23.8 ps
skew clk_host with SRAMs        36.1 / 28.2 ps         37.7 / 33.6 ps
skew clk_reg                    2.8 / 2.8 ps           2.3 / 2.8 ps
skew at crossing flops          24.5 / 30.8 ps         18.5 / 19.6 ps
insertion clk_dfi, SS / FF      329.6 / 199.5 ps       339.0 / 207.2 ps
insertion clk_host, SS / FF     331.8 / 214.2 ps,      331.6 / 214.2 ps,
                                SRAMs 342.3 / 219.2    SRAMs 340.3 / 222.0
insertion clk_reg, SS / FF      310.4 / 183.4 ps       318.0 / 192.9 ps
clock-pin slew, TT              49.4 ps                47.7 ps
power, TT                       115.9 mW               116.0 mW
leakage, TT                     2.93 mW                2.94 mW
SLVT share, routed cells        3.0%                   3.9%
static IR drop, VDD / VSS       1.74% / 1.76%          1.74% / 1.76%
signal wire length              941,349 um             962,278 um
global route overflow, final    10 gcell edges         11 gcell edges
router markers                  0                      0
partial-write interval          11.958                 11.958
full-write interval             6.16                   6.16
residency window                171                    171
==============================  =====================  =====================

Skew is the spread of clock arrival at the flops and SRAM clock pins of each
domain, functional mode, from the flow's clock report, and at the crossing
flops the widest of the six ordered pairs. Both runs take the power and IR
activity from the sustained workload at seed 1. Power, IR drop and every path
through an SRAM rest on the SRAMs' typical-only views and are estimates.

The read line latency runs from the gearbox's launch of a return to the write
of its line into the merge buffer's data macros: capture, R0, R1 to R3 and R4,
five clk_host cycles and half of one, 11 clk_dfi cycles, as in release 1.2. R1
now loads sc0's line from the gearbox instead of from the capture register,
in the same cycle. The write line latency, from a WR to its line staged in the
gearbox, is at most 8 clk_dfi cycles, or 10 for sc1 in the skid, and is not
changed. No schedule table changed.

Registers by unit (``r38_register_units.txt``, counted from the instance names
of both routed netlists): only the return path (2,234 to 2,106: the 640-bit
line out, the shared 512-bit R4 data in) and the two merge buffers together
(3,124 to 2,100) change. The gearbox holds 6,394, the bank state 5,496, the
command queue 2,848, the decoder and encoder 1,813 and the host port 1,805 in
both.

Worst slack of run r39 by mode and corner, register and port paths together,
with r32 in brackets:

==========  ==================  ==================  ==================  ==================
corner      setup, func         hold, func          setup, shift        hold, shift
==========  ==================  ==================  ==================  ==================
SS          +46.3 (+59.8) ps    +22.3 (+26.0) ps    +813.3 (+785.0) ps  +23.5 (+23.5) ps
TT          +180.8 (+224.8) ps  +15.0 (+15.0) ps    +844.3 (+819.9) ps  +15.2 (+15.0) ps
FF          +253.2 (+279.8) ps  +8.9 (+9.5) ps      +860.0 (+838.3) ps  +6.1 (+6.6) ps
==========  ==================  ==================  ==================  ==================

The worst setup path at SS now runs from the input ``slot0_offer_valid`` to
``u_dfi0.offer_valid_q``, through two hold cells that the flow put on the
port's path to meet hold against the reference register that sign-off picks.
The command queue's grant and pick paths follow within 14 ps. The worst
functional hold at FF is between two registers on a scan input
(``grant_previous[47]`` to ``u_refresh.request[48]``), and the worst shift hold
at the input ``dfi1_rddata[146]``.

Other figures of r39: coverage 99.4% of lines and 99.3% of branches, mutants
86.7% of all (bar 85) and 95.0% of control (bar 70; 90.0% by the design's own
bench alone), with the survivors 2, 12, 18 and 20 of all and 90 of control,
as in r32. Gate-level runs 24 of 24 from all four power-up states.
Equivalence of the routed netlist with the synthesized one on every output,
register and macro input, and of the synthesized netlist with the RTL, where
162 of 76,811 compare points rest on random cycles (147 of 80,267 in r32).
``runs/signoff.csv`` holds the figures that the command recorded.

Hold read by the flow and by sign-off
-------------------------------------

``r39_hold_compare.txt`` lists the flow's 20 worst hold ends of each mode at FF
beside those of run r39 (``make hold-compare``). The flow now counts every port
delay from the register that sign-off picks, read in one OpenROAD session per
mode and corner (run r36), and adds 3 ps of hold uncertainty that the
constraints do not hold. No end that both list reads better in the flow. In
the functional mode every listed end reads 3.00 to 3.02 ps worse in the flow,
the margin alone. In the shift mode the input ends read 1.57 to 2.31 ps worse
and the register ends 3.0 ps worse. The missing pessimism removal on port
paths in the router's timer now only adds to the margin.

The release notes of 1.2 gave a wrong second cause: sign-off ranks the
candidate registers by the midpoint of the early and late arrival of the
rising edge, and so did the flow. The flow differed because it counted the
SRAM clock pins into the clk_host mean and because the router's timer reads
the clock arrivals 0.5 to 2.3 ps off sign-off's, unevenly, while the
registers nearest the mean lie within a femtosecond of each other (run r36).

Views
-----

The text views are committed in ``views/`` and the sign-off run's rebuilt
group compared each with the one it built. The netlist, SPEF and GDS are build
products of ``make views``; their manifest gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        14,483,047     a9f38f46afba13da6dd1589ce0d6f254e2eb86e2d60af2eaedc81f3e7507ac25
``salatiga_rse_SS.spef``  220,077,759    c414c61fe8c30620dd0d7f575f4e989f882c65e8ded67d55215c5eff043e70ab
``salatiga_rse_FF.spef``  220,077,759    c414c61fe8c30620dd0d7f575f4e989f882c65e8ded67d55215c5eff043e70ab
``salatiga_rse.gds``      170,394,294    8a48f2e3d9b9de523712b46d629e83a445145fd2433b51733637a7afb70a17a1
========================  =============  ================================================================

Changes since release 1.2
-------------------------

* The line of an sc0 return is read straight from the gearbox, and R1's line
  register, a clk_dfi capture, is ``r1_line_xq``. sc0's location is still
  captured for the mark lookup (runs r34, r37, design review C13).
* One R4 data register in the return path serves both merge buffers (runs
  r34, r37, design review C14). The comment above the admission pair
  registers was corrected (C12).
* Synthesis and repair bar ``AO211x2``, whose layout carries markers of the
  deck's rule GATE.ACTIVE.S.4 (run r33). The drc group of run r39 and of every
  seed of run r40 counts none.
* The flow picks the port reference registers as sign-off does and adds 3 ps
  of hold uncertainty; hold repair aims 3 ps lower to match, and
  ``make hold-compare`` fails where the flow reads an end better than
  sign-off (run r36).
* Placement at density 0.70, and a check that stops the flow before detailed
  routing when the last global route leaves edges over capacity, unless the
  item is listed (run r37).
* The ECO repairs slew and capacitance once more on its extracted routes
  (run r38).
* ``make bench-range`` runs an own bench at the range limits of the timing
  registers, in the test command and the sign-off target (run r35).

Open
----

* The partial-write interval (11.958 against 4.0), as in release 1.2.
* The write path at t_wrlat below 13 and above 14 (run r35), which needs a
  schedule change: lines staged before their WR for the low end, and more
  staged lines or WRs held back for the high end.
* The full-write run of ``make bench64`` at 64 entries (residency 337).
* The last global route leaves 11 gcell edges one track over the capacity of
  the layer adjustments, all with free tracks (runs r37, r38).
* The placed utilization is inside the floorplan check's band, at 67.8%, but
  not at 66%. The 729 further flops of r34 were not taken.
* Five mutant survivors, each with its reason in the specification.
* Power, IR drop and every path through an SRAM are estimates until the SRAMs
  get views at SS and FF.
* DRC covers the windows that the release run and the seeds of run r40 drew.
