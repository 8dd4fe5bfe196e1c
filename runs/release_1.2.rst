Release 1.2
===========

Release 1.2 of ``salatiga_rse`` is commit 2f0b492: the RTL with the bank
admission on stored pair bits (run r31), laid out as run r31 in the same
264.6 x 132.3 um outline with the scan chains stitched again by clock leaf and
the slew of the ``test_mode`` nets repaired (run r30). It was made from a clean
checkout with an empty ``build/`` by one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which built the layout
and the views, ran the whole sign-off command (run r32, 80 minutes) and then
the own checks. The clean checkout rebuilt the layout of r31: the same flow
slack at every stage and the same view manifest as the views committed from
r31, so the same netlist, SPEF and GDS byte for byte. These notes and the
run's records were added by later commits, which differ from 2f0b492 only in
``runs/``, ``README.md``, documents, a log excerpt in ``tools/`` and the window
placement of ``scripts/drc_windows.py``. The release is named by its commit
and carries no tag.

An earlier candidate for this release, commit b3e4233 (layout r27, sign-off
run r28), is superseded. Its layout is rebuilt by checking that commit out
into an empty ``build/`` and running ``make gds``. The layout of release 1.1
(commit 0c97b6e, run r24) is rebuilt the same way from its commit.

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

Every group passes but goals, which fails only on the partial-write interval
(11.958 against 4.0), a row of ``signoff/pending`` with its cause. The own
checks of ``make signoff`` (equivalence, scan flush, clock and crossing
reports, four-state check, the 64-entry bench, the crossing-check bench, the
floorplan check and the admission proof) ended without a failure, so
``make signoff`` exited without an error. Two of them print listed misses,
each under its own row of the open items: the full-write run of the 64-entry
bench (residency alone) and the utilization of the fixed outline. The excerpt
of the sign-off command's report and of the own checks is in
``r32_signoff.txt``.

Before and after
----------------

Release 1.1 is the layout of r24 with its sign-off run r25, and the superseded
candidate the layout of r27 with r28. Sign-off figures come from the command,
the others from the flow's own reports on each layout.

==============================  =====================  =====================  =====================
figure                          release 1.1            candidate b3e4233      release 1.2
                                (r24, r25)             (r27, r28)             (r31, r32)
==============================  =====================  =====================  =====================
cells, synthesized              94,039                 91,330                 88,694
logic cells, sign-off           93,897                 91,093                 88,438
cells, routed                   120,420                120,156                110,803
hold cells, routed              not read               18,104                 11,963
utilization, placed             70.6%                  70.3%                  69.1%
utilization, routed             74.6%                  74.8%                  72.3%
cell area, sign-off             18,335 um2             18,389 um2             17,561 um2
skew clk_dfi, SS / FF           55.5 / 37.4 ps         29.5 / 29.3 ps         32.4 / 22.8 ps
skew clk_host with SRAMs        59.9 / 40.5 ps         27.4 / 22.1 ps         36.1 / 28.2 ps
skew clk_reg                    4.7 / 3.7 ps           5.5 / 3.6 ps           2.8 / 2.8 ps
skew at crossing flops          25.5 / 29.9 ps         20.1 / 17.7 ps         24.5 / 30.8 ps
insertion clk_dfi, SS           352.7 ps               331.7 ps               329.6 ps
insertion clk_host, SS          358.4 ps,              338.8 ps,              331.8 ps,
                                SRAMs 375.1 ps         SRAMs 341.2 ps         SRAMs 342.3 ps
insertion clk_reg, SS           331.2 ps               326.4 ps               310.4 ps
clock-pin slew, TT              50.4 ps                48.0 ps                49.4 ps
setup, functional, SS           +61.7 ps               +49.2 ps               +59.8 ps
setup, shift, SS                +795.4 ps              +842.8 ps              +785.0 ps
hold, functional, FF            +7.0 ps                +7.5 ps                +9.5 ps
hold, shift, FF                 +4.9 ps                +6.1 ps                +6.6 ps
power, TT                       115.8 mW               116.1 mW               115.9 mW
leakage, TT                     2.95 mW                2.95 mW                2.93 mW
SLVT share, routed cells        4.2%                   4.3%                   3.0%
static IR drop, VDD / VSS       1.74% / 1.77%          1.74% / 2.13%          1.74% / 1.76%
signal wire length              992,952 um             954,891 um             941,349 um
global route overflow, final    22 gcell edges         9 gcell edges          10 gcell edges
router markers                  0                      0                      0
==============================  =====================  =====================  =====================

Skew is the spread of clock arrival at the flops and SRAM clock pins of each
domain, functional mode, from the flow's clock report, and at the crossing
flops the widest of the six ordered pairs. All three runs take the power and
IR activity from the sustained workload at seed 1. The worst drop of both rails
lies at the data7 SRAM of sc0 again, so the VSS peak at a clock leaf buffer in
r28 is gone. Power, IR drop and every path through an SRAM rest on the SRAMs'
typical-only views and are estimates.

The worst setup path at SS runs from ``grant_previous[34]`` to ``pick[7]`` in
the command queue of subchannel 1. The worst shift hold is at FF, from the
input ``host_req_data[121]`` to ``u_host_port.in_data[121]``, and the worst
functional hold at FF between two command queue entries on a scan input.

Worst slack of run r32 by mode and corner, register and port paths together
(output paths are also given on their own by the command, and are not the
worst anywhere):

==========  ============  ============  ============  ============
corner      setup, func   hold, func    setup, shift  hold, shift
==========  ============  ============  ============  ============
SS          +59.8 ps      +26.0 ps      +785.0 ps     +23.5 ps
TT          +224.8 ps     +15.0 ps      +819.9 ps     +15.0 ps
FF          +279.8 ps     +9.5 ps       +838.3 ps     +6.6 ps
==========  ============  ============  ============  ============

Other figures of r32: coverage 99.4% of lines and 99.3% of branches (99.7% and
99.5% in r28), mutants 86.7% of all (bar 85) and 90.0% of control (bar 70),
with the survivors 2, 12, 18 and 20 of all and 90 of control, as in r28.
Gate-level runs 24 of 24 from all four power-up states. Equivalence of the
routed netlist with the synthesized one on every output, register and macro
input, and of the synthesized netlist with the RTL, where 147 of 80,267
compare points rest on random cycles (159 of 79,475 in r28).
``runs/signoff.csv`` holds the figures that the command recorded.

Of the four branches that the bench leaves untaken, one is new: the
``scan_en`` branch of the pair registers (``rse_merge_buffer.sv``, line 633),
which no bench run takes because the bench holds ``scan_en`` low. The three
others are in the arbiter, the marks table and the rate limit's clamp. The
seven uncovered lines were not all listed by the report. The bar of 90% is
met.

Hold read by the flow and by sign-off
-------------------------------------

``r32_hold_compare.txt`` lists the flow's 20 worst hold ends of each mode at FF
beside those of run r32 (``make hold-compare``). In the shift mode they agree
within 1.67 ps, and the flow reads the input ends 1.0 to 1.7 ps better than
sign-off. In the functional mode the register ends agree within 1.12 ps, but
the input ends do not. Over every end under 30 ps, sign-off reads the clk_reg
inputs 6.0 ps better than the flow, the clk_host inputs 7.0 ps better, and the
clk_dfi inputs 2.4 to 2.6 ps worse (worst 14.2 ps in sign-off, at
``dfi0_rddata[68]``).
The 2 ps agreement that r27 reached therefore holds for registers and for the
shift mode only.

We read the flow's paths from ``reg_addr[7]``, ``host_req_data[121]`` and
``dfi1_rddata[31]`` at FF and the sign-off command's path from ``reg_addr[7]``.
Two causes were found:

* The flow's timer removes no clock reconvergence pessimism on a path from an
  input with a reference pin (0.0 ps on all three paths). Sign-off removes the
  spread of early and late arrival on the clock path that the reference and
  the capture register share, 8.1 ps on ``reg_addr[7]``, which starts at the
  clk_reg mux. Both use the same reference register for clk_reg, so this and a
  capture clock that sign-off reads 2.1 ps later make the 6.0 ps.
* For clk_dfi and clk_host the flow takes another register as the reference at
  FF than sign-off (for clk_host ``u_return.g_capture[1].line_xq[226]``
  against ``g_merge[0].u_merge.g_entry[9].u_entry.age[7]``). The sign-off
  command's ``at_mean_arrival`` procedure, which both read, ranks the
  registers in sign-off's timer by the midpoint of their rising and falling
  clock arrivals, and in the flow's timer, which lacks the inner commands for
  that, by the rising arrival alone, as its source reads. The clk_host difference is the sum of both
  causes, which were not separated.

The flow is thus pessimistic at the clk_reg and clk_host inputs and optimistic
by up to 2.6 ps at the clk_dfi inputs, whose hold is at least 14.2 ps in
sign-off. Every hold end is met in both. Bringing the flow's reference and pessimism
removal to sign-off's needs a new layout and was not done in this release.

Views
-----

The text views are committed in ``views/`` and the sign-off run's rebuilt
group compared each with the one it built. The netlist, SPEF and GDS are build
products of ``make views``; their manifest gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        14,595,965     f7b414f6602b06ab09de48860871196a0029fd66e1d7515fed544028440e27a9
``salatiga_rse_SS.spef``  220,791,433    c6c77a316117fa0b03214023c25991dc1214b1bf9ac880a49c8ea348b262a7ae
``salatiga_rse_FF.spef``  220,791,433    c6c77a316117fa0b03214023c25991dc1214b1bf9ac880a49c8ea348b262a7ae
``salatiga_rse.gds``      170,818,660    8c7098267a44b7fa86d18869ddcda0a2496a2770bf4882b8a024acd50c61b0e6
========================  =============  ================================================================

Changes since release 1.1
-------------------------

* Each SRAM clock buffer stands beside the leaf buffer it copies (run r27).
* The flow times ports against the register nearest the mean arrival of each
  corner, reads its constraints after its parasitics, and times the ECO and
  final stages on the sign-off extraction (run r27).
* The ECO repairs the shift mode's hold to 7.5 ps (run r27).
* Synthesis runs at high effort (run r27).
* The scan chains are stitched again by clock leaf once the trees are built,
  with the same strips, domains, lengths and ports. The hold cells fell from
  18,104 to 11,458 (run r30).
* The ECO repairs the slew of the nets behind the case analysis of
  ``test_mode``, which sign-off had found at 506 ps against 320 ps on a run
  before the fix, and the flow's limit check reads both modes and the free
  case (run r30).
* Bank admission reads the pairwise bank and row equality of the merge entries
  from registers written when an entry loads its tag. Synthesis fell from
  91,330 to 88,694 cells and by 288.8 um2. ``make admission-proof`` proves the
  new merge buffer equal to the old one at every port, and the change was read
  against the specification (*Salatiga-RSE: design review*, *Later changes*,
  C12) (run r31).
* The timed edge simulation watches all 40 SRAM clock pins (run r27).
* ``make area-breakdown`` gives the area by unit and by flow step (run r26).
* ``scripts/drc_windows.py`` places each window file on the grid by the area
  of its shapes (run r33).

Open items
----------

* Partial-write interval: 11.96 clk_host cycles against 4.0 at 12 entries,
  11.89 to 12.50 at 64 (``goals:bench_partial_write_cycles``), unchanged.
* At 64 entries the full-write run fails the residency check, up to 337 clk_host
  cycles (``bench64_residency``), unchanged.
* Utilization of the fixed outline: 69.1% placed and 72.3% routed
  (``floorplan_utilization``), against 66%. Registers with their scan swap hold
  56% of the placed area (run r31). The 68% edge of the floorplan check needs
  374 um2 less than this layout.
* Five mutant survivors, with their reasons in *Salatiga-RSE: specification*,
  section *Mutants*.
* The comment above the pair registers in ``rse_merge_buffer.sv`` is inexact
  in two places (*Salatiga-RSE: design review*, C12). It is left as released.
* DRC: the release run and 29 further seeds checked 367 of the 378 windows
  with no violation (run r33). The 11 others lie over the two log SRAMs and
  were not drawn by 96 draws. The rules that stock blocks also break are not
  judged, and among their markers are three of GATE.ACTIVE.S.4, inside the
  three ``AO211x2`` cells that setup repair put in, from the cell's own
  layout.
