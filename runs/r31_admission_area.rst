r31: bank admission on stored pair bits, and the layout of release 1.2
======================================================================

The area breakdown of r26 put about 810 um2 of synthesized cells on the gates
shared by the host port and one merge buffer, which we took to be the bank
admission rule. Each cycle the rule compared the bank and row of every pair of
the 14 lines it counts (the 12 merge entries and the writes in H1 and H2), 91
pairs per buffer. A tag changes only when its entry is allocated or claims a
scrub line, so the equality of two stored entries changes only then. This run
changes the RTL to hold those equalities in registers and lays the block out
again from synthesis with the flow of r30.

RTL change
----------

For each of the 66 pairs of entries, ``rse_merge_buffer`` keeps a bank bit and
a row bit. When an entry loads its tag, the bits of its pairs are written from
the comparisons of the new tag with every entry, which the buffer already
makes: H2 against the entries on allocation, the scrub address against the
entries on a claim. Only H1 and H2 are still compared with every entry each
cycle. The scrub claim's hold check reads the same scrub comparisons. The
admission rule itself, the counts and the rate limit are unchanged.

The change is exact because a tag is written only through its entry's clock
gate, which opens on allocation or claim, one entry at a time and never both
in one cycle, and a freed entry keeps its tag. The bits have no reset. A pair is
read only while both entries are valid, and each of them has loaded its tag
since reset, which wrote the pair. While ``scan_en`` is high every tag's clock
gate is open and, in the RTL, every tag takes the same line, so the bits are
then forced equal too.

=========================  ============  ============
synthesis, whole block     r30 (r27)     r31
=========================  ============  ============
cells                      91,330        88,694
registers                  25,386        25,650
cell area                  20,445.5 um2  20,156.7 um2
=========================  ============  ============

The merge buffers grow by about 74 um2 each for the new registers, and the
gates between the host port and the buffers shrink by 456 um2. At 64 entries
each buffer would hold 4,032 pair bits. That size is simulated by
``make bench64`` and was not synthesized.

Checks of the change
--------------------

* ``make admission-proof`` proves the new merge buffer equal to its release
  1.2 copy (``model/rse_merge_buffer_ref.sv``) at every output, by k-induction
  in SymbiYosys, in 66 s. The new copy is first cut onto the reference at the
  registers that both hold, and the miter checks that every such register, the
  scrub hold and each stored pair equal the reference's values. The three
  groups of checks are proven as separate tasks. ``make admission-proof-bad``
  breaks one pair bit and is refuted at the first step.
* The proof assumes that both copies start with equal registers and that the
  pair bits start equal to the comparison of their tags, covers 12 entries
  only, and takes the register file's read data as equal in both copies while
  it checks that their writes and reads are equal. A plain miter without the
  cut did not close in 30 minutes with any engine tried.
* The locked testbench passes with the figures of r28 (partial-write interval
  11.958, full-write 6.16, residency window 171). The mutant draw of the
  sign-off command gives 86.7% of all and 90.0% of control with the same five
  survivors, none of which lies on the changed lines. ``make xcheck``,
  ``make bench64`` (with its listed full-write residency miss) and
  ``make bench-crossings`` pass as before.
* Equivalence of the routed netlist with the RTL passes (``make equiv``), and
  every chain flushes.

Layout
------

The flow is that of r30. Placement puts 402 um2 less than r27 and r30, more than
synthesis saved, because timed placement buffers less.

=============================  ==================  ==================  ==================
figure                         r27                 r30                 r31
=============================  ==================  ==================  ==================
cells and taps, placed         17,107.3 um2        17,107.3 um2        16,705.2 um2
utilization, placed            70.3%               70.3%               69.1%
utilization, routed            74.8%               73.2%               72.3%
hold cells in the layout       18,104              11,458              11,963
flow setup, SS                 +49.2 ps            +52.0 ps            +54.9 ps
flow hold, FF, func / shift    +7.5 / +7.5 ps      +9.6 / +6.5 ps      +6.7 / +7.6 ps
skew SS, dfi / host / reg      29.5 / 27.4 / 5.5   32.2 / 31.9 / 5.7   32.4 / 36.1 / 2.8
global route overflow          9 edges             12 edges            10 edges
router markers                 0                   0                   0
=============================  ==================  ==================  ==================

What holds the placed area of r31, from ``4_place.def``:

=================================  ========  ===========  ======
part                               cells     um2          share
=================================  ========  ===========  ======
registers (scan flops)             25,650    9,350.3      56.0%
synthesized logic                  59,714    6,089.1      36.5%
placement buffers and inverters    8,185     584.7        3.5%
logic rebuilt by setup repair      3,662     369.5        2.2%
taps and end caps                  6,976     203.4        1.2%
clock gates                        412       108.1        0.6%
total                              104,599   16,705.2
=================================  ========  ===========  ======

The 66% target needs 15,665 um2 and the floorplan check's upper edge of 68%
needs 16,331 um2, 374 um2 below this layout.

Placement trials on this RTL
----------------------------

Judged at placement and not taken:

===========================================================  ===========  ==============  =====================
change                                                       placed       utilization     setup at placement
===========================================================  ===========  ==============  =====================
none (r31)                                                   16,705 um2   69.1%           +43.8 ps
timed placement keeps none of its buffers                    -219 um2     68.5%           +34.1 ps, 22,727
(``-keep_resize_below_overflow 0``)                                                       threshold swaps
the same, and repair spends slack on area                    -122 um2     68.7%           not read
===========================================================  ===========  ==============  =====================

Without the placer's own buffers, repair after placement met 1,635 slew
misses with 3,007 buffers and swapped 22,727 cells to a faster threshold to
win back setup, which costs leakage and still leaves the layout above 68%.
