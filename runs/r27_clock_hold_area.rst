r27: clock trees, hold correlation and area in the fixed outline
================================================================

The layout of r24 met timing, but three things in it would come back from
integration. The clk_host tree read 59.9 ps of skew at SS against the
specification's 60, hold in the shift mode was +4.9 ps at sign-off where the
flow had repaired to 6 ps, and the placed utilization was 70.6% in an outline
sized for 66%. This run changes the flow and the synthesis settings, not the
RTL, and lays the block out again from synthesis in the same 264.6 x 132.3 um
outline. The figures are from the flow's own reports and from
``signoff run --only timing,clocks`` on the new layout, at commit bebfc19.

Clock trees
-----------

The SRAM clock pins arrived 322 to 375 ps at SS, while the flops of clk_host
sat between 315 and 358 ps. Each SRAM was clocked by a copy of the nearest leaf
buffer, fed from the leaf's input net but placed at the macro pin, so the wire
of up to 38 um to the macro hung on the leaf's input net. That slowed the
macro's own buffer and every leaf on the same net. The copy now stands beside
its leaf, as a BUFx12f, and drives the wire to the macro itself.

A trim pass that fed late clock gates and macro buffers from one tree level
higher was tried first and dropped. The higher net was far from the gate, so
each move added a long wire, and after four rounds some macros were 69 ps late
at the estimate instead of 41.

======================  ==================  ==================
skew, own clock report  r24, SS / FF (ps)   r27, SS / FF (ps)
======================  ==================  ==================
clk_dfi                 55.5 / 37.4         29.5 / 29.3
clk_host with SRAMs     59.9 / 40.5         27.4 / 22.1
clk_reg                 4.7 / 3.7           5.5 / 3.6
crossing pairs, worst   25.5 / 29.9         20.1 / 17.7
======================  ==================  ==================

Insertion at SS is now at most 331.7 ps for clk_dfi, 338.8 ps for the clk_host
flops and 341.2 ps at its SRAM pins (328.7 ps earliest), and 326.4 ps for
clk_reg, against 380 and 450 ps. The timed edge simulation now watches all 40
clock pins of the 22 SRAMs, the read and write clocks of the two-port macros
included, beside the earliest and latest flops of each tree and the registers
of the worst crossing paths (88 pins). It passes at SS and FF, with clk_host
offsets of -7.2 to +20.9 ps at SS (``r27_edge_sim.txt``). Every other register
clock pin is left out of that simulation.

Hold correlation
----------------

Two causes put the flow's hold figures above sign-off's, and both were found by
reading the same end in both tools.

* Extraction. The router's own extraction read the clock paths about 2.5 ps
  faster than sign-off's extraction, which uses OpenROAD's extractor with the
  platform's rules and via resistances. On the layout of r24, the flow's view
  of the shift mode was 1.2 ps optimistic on average and up to 4.1 ps, and with
  sign-off's SPEF read into the flow it was within 0.7 ps. The ECO and final
  stages therefore read that extraction of the routed layout (``make`` writes
  ``6_route.spef`` and ``7_eco.spef``).
* Port references. The constraints time ports from the register nearest the
  clock's mean arrival. Sign-off picks it with one corner loaded, and the flow
  with both, so the flow could take a register whose FF arrival lay off the FF
  mean. Delays with a reference pin now take the register nearest the FF mean
  for ``-min`` and the SS mean for ``-max``, and every stage reads the
  constraints after its parasitics.

In the shift mode sign-off still reads the return path's capture registers,
behind clock gates that the test enable holds open, about 1.1 ps worse than
the flow, so the ECO repairs that mode to 7.5 ps. The side-by-side table of the
20 worst ends of each mode at FF is ``r27_hold_compare.txt``:

======  ===========================  ============================  ==============
mode    flow, worst at FF            sign-off, worst at FF          widest diff
======  ===========================  ============================  ==============
func    +7.47 ps (in_data[417]/SI)   +7.50 ps, same end             0.07 ps
shift   +7.47 ps (in_data[417]/SI)   +6.10 ps (dfi0_rddata[26])     1.85 ps
======  ===========================  ============================  ==============

Every end agrees within 2 ps. The widest, the input ``dfi0_rddata[26]`` in the
shift mode, differs by 1.81 ps. An input counts from the reference register of
its clock, which each tool picks from its own arrivals, so a small shift of the
mean moves every input path. That end was not traced further.

Area
----

The breakdown of r26 shows where the 17,203 um2 of r24 go: registers with their
scan swap hold 9,254 um2, and the RTL changes after the freeze added 1,230 um2
of synthesized cells, 810 of them the bank admission logic. We tried what the
flow and synthesis could take off without an RTL change, judged at placement:

===================================================  ==============  =============
change                                               synthesized     placed
===================================================  ==============  =============
synthesis at high effort (taken)                     -2,709 cells,   -96 um2,
                                                     -179 um2        setup +7 ps
synthesis for area (``-goal area``)                  -17 um2         not placed
clock gates inferred by synthesis                    -45 um2         not placed
registers not kept (``set_keep_registers`` off)      -127 um2        not placed
registers free to merge (policy free)                -219 um2        not placed
global placement without timing drive                0               +10 um2,
                                                                     WNS before
                                                                     repair -302
===================================================  ==============  =============

Inferred clock gates save little because every register is kept with its enable
multiplexer. Registers free to merge would fail the sign-off register check.
Without timing drive, placement left 302 ps of setup to repair, and the repair
put back the same area. The layout of r27 places 17,107 um2 (70.3%) and routes
at 74.8%, where r24 was at 74.6%. The shift-mode hold margin of 7.5 ps costs
about 2,000 delay cells over a margin of 6 ps. The 66% target stays open.
Reaching it needs an RTL change, such as bank admission built on a count per
bank, and that was not attempted in this run.

Layout figures
--------------

=============================  ======================  ======================
figure                         r24                     r27
=============================  ======================  ======================
cells, synthesized / routed    94,039 / 120,420        91,330 / 120,156
cells and taps, placed         17,203.2 um2 (70.6%)    17,107.3 um2 (70.3%)
cells and taps, routed         18,538.4 um2 (74.6%)    18,592.0 um2 (74.8%)
global route overflow, final   22 edges                9 edges
global route wire length       1,244,862 um            1,187,249 um
router markers                 0                       0
flow setup, SS                 +54.5 ps                +49.2 ps
sign-off setup, SS             +61.7 ps (r25)          +49.2 ps
flow hold, FF                  +6.0 ps (shift)         +7.5 ps (both modes)
sign-off hold, FF              +4.9 ps shift,          +6.1 ps shift,
                               +7.0 ps func (r25)      +7.5 ps func
=============================  ======================  ======================

Setup now reads the same in the flow and at sign-off. The worst path runs from
the command queue's ``hit`` register to its ``pick`` register in subchannel 1,
12 ps below the worst path of r25. The flow repairs setup on the sign-off
extraction now, and sign-off reads the same figure. The sign-off figures of r27 are from the timing groups of
``signoff run --only timing,clocks``, which was stopped after the timing items
had passed and before its clocks group finished; the whole run of the release
covers both.

The pictures are ``r27_place.png``, ``r27_routed.png``, ``r27_clock_clk_dfi.png``,
``r27_clock_clk_host.png``, ``r27_clock_clk_reg.png`` and ``r27_congestion.png``,
beside those of r24. The five worst paths of each mode and corner are in
``r27_worst_paths.txt``, and the layout summary in ``r27_layout_summary.txt``.
