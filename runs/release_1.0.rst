Release 1.0
===========

Release 1.0 of ``salatiga_rse`` is commit 2eba9b8, the RTL of runs r20 and r21
laid out as run r22. It was made from a clean checkout with an empty ``build/``
by one ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which built the
layout and the views, ran the whole sign-off command (run r23, 55
minutes) and then the own checks. These notes and the run's record were added
by commit 4fae09d, which differs from 2eba9b8 only in ``runs/``, ``README.md``
and documents. The release is named by its commit and carries no tag.

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 24 passed; open: bench, coverage,
   mutants, gatesim, goals; not applicable: frozen, antenna, levels, faults, record

Every group that judges the layout, the constraints and the views passes.
The open groups fail only on rows of the open items below. The own checks of
``make signoff`` (equivalence, scan flush, clock and crossing
reports, four-state check, the 64-entry bench, the crossing-check bench and
the floorplan check) all ended without a failure, so ``make signoff`` exited
0. Three of them print listed misses, each under its own row of the open
items: every run of the 64-entry bench, four runs of the crossing-check bench
(residency alone; every crossing check passes), and the utilization of the
fixed outline. The excerpt of the sign-off command's report is in
``r23_signoff.txt``.

A first clean-checkout run at commit 28214ac ended SIGNOFF FAIL on the goals
group alone: the two bench goals had no figure, because the bench publishes
its figures only from a passing workload run, and only one of the two goals
was listed. The second goal was listed and the whole run repeated at
2eba9b8. Both runs built the same layout, byte for byte.

Figures
-------

==========================  =====================================================
figure                      value (run r23 unless named)
==========================  =====================================================
setup slack, SS             +59.6 ps (functional mode, command queue pick)
hold slack                  +1.8 ps (shift mode, FF, input ``reg_wdata[12]``);
                            +7.4 ps in the functional mode at FF
synthesized cells           91,459 (sign-off count, buffers and ties aside)
cell area                   18,024 um2
die and core                35,007 um2 and 33,311 um2 (264.6 x 132.3 um)
utilization                 69.4% at placement, 73.7% after routing (r22)
power, TT                   119.1 mW (sustained workload, seed 2)
static IR drop              VDD 1.75%, VSS 1.77%
clock-pin slew, TT          48.2 ps
partial-write interval      7.77 clk_host cycles at 12 entries, 4.90 at 64
                            (bench logs; goal 4.0, open)
full-write interval         4.015 and 4.130 clk_host cycles
residency                   193 in the window at 12 entries; every write
                            279.5 at workload seed 1 (open)
==========================  =====================================================

``runs/signoff.csv`` holds the figures that the command recorded.

Views
-----

The text views are committed in ``views/``: the abstract LEF, Liberty at SS
and FF (each written in a session with only its corner loaded, from
constraints without a driving cell), the SDC of the functional and the shift
mode, and the crossing report. The sign-off run's rebuilt group compared each
with the one it built. The netlist, SPEF and GDS are build products of
``make views``; their manifest, also compared, gives:

========================  =============  ================================================================
file                      bytes          SHA-256
========================  =============  ================================================================
``salatiga_rse.v``        15,190,958     3429dae036a574773a1ee06b49c7559d3258cc72aa333036d6f3421ac8494025
``salatiga_rse_SS.spef``  158,109,963    f02f9682a558a6c0ec8b2521fede8d517d73d5932ddc3c34ce27d995e3ba04cc
``salatiga_rse_FF.spef``  158,109,963    f02f9682a558a6c0ec8b2521fede8d517d73d5932ddc3c34ce27d995e3ba04cc
``salatiga_rse.gds``      172,901,210    d78aff6ccd0937bacc154cbe41c799f9894f02a4d64fa4500597a7d40cef3ad1
========================  =============  ================================================================

The GDS is 173 MB, too large for the repository. Its copy in the views has
its time stamps cleared, so that it rebuilds to the same checksum. The SS and
FF SPEF are one extraction written twice, because the kit's extraction rules
have one RC corner.

Open items
----------

Each has a row in ``signoff/pending`` with its figure and cause:

* throughput: 7.77 clk_host cycles per partial write against 4.0 at 12
  entries, 4.90 at 64. Attempts: queue order (r11), page policy (r15), drain
  (r16), admission rules (r17), all kept as patches; refresh and drain (r20)
  taken;
* residency of every write: workload seed 1 (279.5), RMW errors seeds 3 and 13
  (449, 336) and scrub seed 4 (322.5) at 12 entries, every run at 64 entries
  (up to 775). A bound for traffic that concentrates on a few banks needs an
  admission rule per bank, which the design does not have;
* the coverage and mutant groups cannot run while workload seed 1 fails; the
  frozen RTL measured 99.9% lines, 99.6% branches (r12) and 93.3% and 90% of
  mutants (r14);
* the gate-level runs of the same four bench runs fail the same check;
* the two bench goals have no figure in the command for the same reason;
* utilization of the fixed outline, 69.4% against 66 +- 2%;
* the crossing-check and 64-entry benches list the same residency failures.

Design review items still open
------------------------------

* First review, the throughput and residency targets: the targets stand and
  the misses are listed as above.
* C6, residency of every write: the check is in, and the runs listed above
  fail it.
* C8, auto-mark race: fixed except for an sc1 return held one cycle in the
  skid register, which can still be decoded without the first mark; the mark
  itself is kept.

Weaknesses
----------

* The worst hold slack, +1.8 ps, is set by the flow's constraints, which time
  the tester's inputs against the mean clock arrival and read this path about
  8 ps better than the sign-off command.
* 145 of 79,331 compare points of the RTL-to-netlist check rest on 20,000
  random cycles, not on a proof.
* The DRC deck ran on 76 of the die's 378 windows.
* Paths through the SRAMs, power and IR drop rest on the SRAMs' typical-only
  views and are estimates.
* Four mutant survivors of the frozen RTL stay listed in the specification,
  section Verification, Mutants.
