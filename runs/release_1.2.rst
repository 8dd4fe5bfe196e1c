Release 1.2
===========

Release 1.2 of ``salatiga_rse`` is commit b3e4233: the RTL of release 1.1,
unchanged, laid out as run r27 in the same 264.6 x 132.3 um outline. It was
made from a clean checkout with an empty ``build/`` by one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which built the layout
and the views, ran the whole sign-off command (run r28, 63 minutes) and then
the own checks. The clean checkout rebuilt the layout of r27 byte for byte
(the same final DEF, and the same view manifest). The notes and the run's
records were added by later commits, which differ from b3e4233 only in
``runs/``, ``README.md``, documents, a log excerpt in ``tools/`` and the
window map of ``scripts/drc_windows.py``. The release is named by its commit and
carries no tag.

The layout of release 1.1 (commit 0c97b6e) is rebuilt by checking that commit
out into an empty ``build/`` and running ``make gds`` (or ``make signoff`` for
its sign-off as well), which gives the layout of r24.

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

Every group passes but goals, which fails only on the partial-write interval
(11.958 against 4.0), a row of ``signoff/pending`` with its cause. The own
checks of ``make signoff`` (equivalence, scan flush, clock and crossing
reports, four-state check, the 64-entry bench, the crossing-check bench and
the floorplan check) all ended without a failure, so ``make signoff`` exited
without an error. Two of them print listed misses, each under its own row of
the open items: the full-write run of the 64-entry bench (residency alone) and
the utilization of the fixed outline. The excerpt of the sign-off command's report and of the own checks is in
``r28_signoff.txt``.

Before and after
----------------

Release 1.1 is the layout of r24 with its sign-off run r25. Sign-off figures
come from the command, the others from the flow's own reports on each layout.

==============================  ==========================  ==========================
figure                          release 1.1 (r24, r25)      release 1.2 (r27, r28)
==============================  ==========================  ==========================
cells, synthesized              94,039                      91,330
logic cells, sign-off           93,897                      91,093
cells, routed                   120,420                     120,156
utilization, placed             70.6%                       70.3%
utilization, routed             74.6%                       74.8%
cell area, sign-off             18,335 um2                  18,389 um2
skew clk_dfi, SS / FF           55.5 / 37.4 ps              29.5 / 29.3 ps
skew clk_host with SRAMs        59.9 / 40.5 ps              27.4 / 22.1 ps
skew clk_reg                    4.7 / 3.7 ps                5.5 / 3.6 ps
skew at crossing flops          25.5 / 29.9 ps              20.1 / 17.7 ps
insertion clk_dfi, SS           352.7 ps                    331.7 ps
insertion clk_host, SS          358.4 ps, SRAMs 375.1 ps    338.8 ps, SRAMs 341.2 ps
insertion clk_reg, SS           331.2 ps                    326.4 ps
clock-pin slew, TT              50.4 ps                     48.0 ps
setup, functional, SS           +61.7 ps                    +49.2 ps
setup, shift, SS                +795.4 ps                   +842.8 ps
hold, functional, FF            +7.0 ps                     +7.5 ps
hold, shift, FF                 +4.9 ps                     +6.1 ps
power, TT                       115.8 mW                    116.1 mW
leakage, TT                     2.95 mW                     2.95 mW
SLVT share, routed cells        4.2%                        4.3%
static IR drop, VDD / VSS       1.74% / 1.77%               1.74% / 2.13%
signal wire length              992,952 um                  954,891 um
global route overflow, final    22 gcell edges              9 gcell edges
router markers                  0                           0
==============================  ==========================  ==========================

Both runs take the power and IR activity from the sustained workload at seed 1.
The worst VSS drop moved from the data7 SRAM of sc0 to the clock leaf buffer
``clkbuf_leaf_0__026731_`` at (66.5, 58.9) um, in the column west of the data1
SRAMs. The cause was not traced. Power, IR drop and every path through an SRAM
rest on the SRAMs' typical-only views and are estimates.

Other figures of r28: coverage 99.7% of lines and 99.5% of branches, mutants
86.7% of all (bar 85) and 95% of control (bar 70), gate-level 24 of 24 runs
from all four power-up states, equivalence of the routed netlist with the
synthesized one on every output, register and macro input.
``runs/signoff.csv`` holds the figures that the command recorded.

Views
-----

The text views are committed in ``views/`` and the sign-off run's rebuilt
group compared each with the one it built. The netlist, SPEF and GDS are build
products of ``make views``; their manifest gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        15,528,198     9e7b1f0522e7cba8660a52a866658f46f6c725a4002071c97a49fe660843df6d
``salatiga_rse_SS.spef``  231,943,503    40d970ebf6825d5e5d4e633eb3487cc0869997b27d07856579d9e32be79f9c31
``salatiga_rse_FF.spef``  231,943,503    40d970ebf6825d5e5d4e633eb3487cc0869997b27d07856579d9e32be79f9c31
``salatiga_rse.gds``      176,260,454    0da65b6c394a9da5dc72d2c24ac218cc40a1ce7186ce58ce49c0f4d343694bd7
========================  =============  ================================================================

The SPEF is now the extraction that sign-off also makes, by OpenROAD's
extractor with the platform's via resistances, so it is larger than that of
release 1.1.

Changes since release 1.1
-------------------------

* Each SRAM clock buffer stands beside the leaf buffer it copies (run r27).
* The flow times ports against the register nearest the mean arrival of each
  corner, reads its constraints after its parasitics, and times the ECO and
  final stages on the sign-off extraction. The flow's 20 worst hold ends of
  each mode at FF agree with sign-off within 1.85 ps (``r27_hold_compare.txt``).
* The ECO repairs the shift mode's hold to 7.5 ps.
* Synthesis runs at high effort.
* The timed edge simulation watches all 40 SRAM clock pins.
* ``make area-breakdown`` gives the area by unit and by flow step (run r26).

Open items
----------

* Partial-write interval: 11.96 clk_host cycles against 4.0 at 12 entries,
  11.89 to 12.50 at 64 (``goals:bench_partial_write_cycles``), unchanged.
* At 64 entries the full-write run fails the residency check, up to 337 clk_host
  cycles (``bench64_residency``), unchanged.
* Utilization of the fixed outline: 70.3% placed and 74.8% routed
  (``floorplan_utilization``). Registers with their scan swap hold 54% of the
  placed area, and the bank admission logic added after the freeze 810 um2 of
  synthesized cells (run r26). Reaching 66% needs an RTL change, which this
  release does not make.
* Five mutant survivors, with their reasons in *Salatiga-RSE: specification*,
  section *Mutants*.
* The sign-off command judges no DRC rule that stock blocks also break, and
  no window over an SRAM. Every window that it draws on this layout, 356 of
  378, was checked with further seeds, with no violation (run r29).
