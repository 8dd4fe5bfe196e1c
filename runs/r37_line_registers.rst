r37: line registers taken out, judged at placement
===================================================

The register inventory of r34 found two groups on the line path that the
schedule does not need: the 640-bit line of sc0's capture register in the
return path, and one of the two 512-bit R4 write-back data registers, one in
each merge buffer. This run takes them out, one change at a time, and judges
each at placement with the flow of release 1.2 and synthesis barring
``AO211x2``. It also records the global-route trials that set the placement
density of the layout of r38.

Changes
-------

* Return path (review row C13). R1 loads the line of an sc0 return straight
  from the gearbox's return register, which holds it for at least four
  clk_dfi cycles, three cycles after the launch. R1's line register now
  captures from clk_dfi and is named ``r1_line_xq``. The location of sc0 is
  still captured, because it addresses the mark macro in R0: taken from the
  gearbox, that address would have been a clk_dfi crossing into a macro with
  no ``_xq`` register and more than one level of logic (r34). sc1 keeps its
  line in ``skid_line_xq``. The assertion ``gearbox_hold`` fires if the
  gearbox launches again before R1 loads. No latency changes.
* Merge buffers (review row C14). One R4 data register in the return path
  takes the decoder output on every write-back and serves both buffers, since
  the decoder writes back at most one line a cycle. Each buffer keeps its own
  R4 control, mask read and poison. The comment above the admission pair
  registers was corrected (review row C12).

Neither change touches the ports, the schedule tables or the interface.

==================================  ============  ============  ============
synthesis, whole block              r31           return path   both changes
==================================  ============  ============  ============
cells                               88,694        88,086        87,197
registers                           25,650        25,010        24,498
cell area                           20,156.7 um2  19,990.0 um2  19,813.3 um2
placed utilization (floorplan       69.1%         68.2%         67.4%
check)
setup slack at placement, clk_dfi   +43.8 ps      +22.9 ps      +18.6 ps
setup slack at placement, clk_host  +205.1 ps     +175.7 ps     +224.5 ps
==================================  ============  ============  ============

Both columns place at density 0.72, as r31 did. Each change gains area at
placement, and together they bring the placed utilization into the floorplan
check's band of 66 ± 2%, 0.6 points inside its upper edge. The further 729
flops that r34 found (the command queue's mirrored pair halves and registers
that hold constants) were not taken in this release: the command queue holds
the block's worst setup path, and 66% would still be 354 um2 away. The clk_dfi
slack at placement runs in the command queue's grant and pick logic in all
three columns, which neither change touches, and it is repaired after the tree
(r38).

Checks of the changes
---------------------

=================================  =======================  =======================
check                              return path              both changes
=================================  =======================  =======================
locked bench (sign-off bench)      16 of 16, figures        16 of 16, figures
                                   11.958, 6.16, 171        11.958, 6.16, 171
mutants                            86.7% and 95.0%,         86.7% and 95.0%,
                                   survivors 2, 12, 18, 20  the same survivors
                                   and 90 as in r32
four-state check (make xcheck)     pass                     pass
make bench64                       listed miss only         listed miss only
                                   (full-write residency    (full-write residency
                                   337), workloads 11.888,  337), workloads 11.888,
                                   11.947, 12.499           11.947, 12.499
make bench-crossings               12 runs pass             12 runs pass
make bench-range                   not run                  listed misses only, as
                                                            in r35
admission proof (merge buffer      not touched              proved, broken copy
against release 1.2)                                        refuted
gate-level runs, equivalence of    on the layout of both    24 of 24; routed netlist
the routed netlist                 changes (r38)            equal to the RTL (r38)
=================================  =======================  =======================

Neither change moves an R or H stage, so the ready closure and the mask read
keep their cycles. No wire stage on the south-to-macro crossing was removed.
The layout of r31 shows that two of them are needed for timing, the DFI read
data register and the write data register, and the schedule needs the others
(r34). The sc0 capture line was not a wire stage: its path from the gearbox
to R1 takes one clk_dfi period and about +490 ps at SS by the estimate of r34.

The admission miter now registers the decoder output for the new copy on every
write-back of either subchannel, and compares the macro writes of both copies
as before. Its own R4 data check could not fail and was dropped.

Global-route trials
-------------------

The flow now stops before detailed routing when the last global route leaves
any gcell edge over the capacity that its layer adjustments leave, unless the
item is listed open. With both changes it left 15 such edges, all one track
over and all with free tracks, at the edges of the device 3 and device 4
macros beside the centre columns and in the gap between the two macro rows.
Each trial below reran the routing stage, or placement and the tree as well,
and was stopped at the check.

===========================================================  ================
trial                                                        edges over
===========================================================  ================
density 0.72, adjustments M2 0.3, M3 0.2, M4 to M7 0.1       15
M4 to M7 at 0.05                                             10
M2 0.25, M3 0.15, M4 to M7 0.05                              10
100 congestion rounds                                        15
M4 to M7 at 0.05 and 100 rounds                              10
density 0.70, the lowest that the placer takes               3
density 0.70, M4 to M7 at 0.05                               10
density 0.70, M2 0.25, M4 to M7 0.05                         5
density 0.70, routing without timing                         8
density 0.70, hold margins of r36, macro rows 4.3 um apart   23
density 0.70, hold margins of r36, macro rows 6.5 um apart   3
===========================================================  ================

The router ends its rounds once every edge over capacity still has free
tracks, and more rounds changed nothing. The count then moved between 3 and 26
with every change, in no order that points at a cause we could remove, so the
layout keeps the adjustments of r31 and the 2.2 um gap, and takes density 0.70,
which gave the lowest count on the same netlist. The same trial at four and at
eight threads gave the same routes. The layout of r38 ends its global route
with 11 edges over, which ``signoff/pending`` lists as
``global_route_overflow``. Detailed routing ends with no violation.

Not run
-------

* The trials were stopped at the global-route check. Their timing after
  routing was not read.
* The return-path change alone was not laid out beyond placement. Its
  gate-level runs and equivalence are those of the layout with both changes.
