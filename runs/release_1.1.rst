Release 1.1
===========

Release 1.1 of ``salatiga_rse`` is commit 0c97b6e, the RTL of run r24 (bank
admission, rate limit and the scrub claim's wait for a held row) laid out as
run r24. It was made from a clean checkout with an empty ``build/`` by one
``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, which built the layout
and the views, ran the whole sign-off command (run r25, 64 minutes) and then
the own checks. These notes and the run's record were added by commit
a0651b4, which differs from 0c97b6e only in ``runs/``, ``README.md`` and
documents. The release is named by its commit and carries no tag. The clean checkout rebuilt the layout of r24 byte
for byte (same final DEF and the same view manifest).

Verdict
-------

The sign-off command ended::

   SIGNOFF OPEN salatiga_rse (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, levels, faults, record

Every group passes but goals, which fails only on the partial-write interval
(11.958 against 4.0), a row of ``signoff/pending`` with its cause. The bench,
coverage, mutant and gate-level groups pass on the changed RTL, with every
host write of every bench run checked against the residency bound. The own
checks of ``make signoff`` (equivalence, scan flush, clock and crossing
reports, four-state check, the 64-entry bench, the crossing-check bench and
the floorplan check) all ended without a failure, so ``make signoff`` exited
without an error. Two of them print listed misses, each under its own row of
the open items: the full-write run of the 64-entry bench (residency alone) and
the utilization of the fixed outline. Every run of the crossing-check bench
passes. The excerpt of the sign-off command's report and of the own checks is
in ``r25_signoff.txt``.

Figures
-------

==========================  =====================================================
figure                      value (run r25 unless named)
==========================  =====================================================
setup slack, SS             +61.7 ps (functional mode, arbiter grant to the
                            command queue pick)
hold slack                  +4.9 ps (shift mode, FF, input ``reg_addr[0]``);
                            +7.0 ps in the functional mode at FF
synthesized cells           94,017 (sign-off count, buffers and ties aside)
cell area                   18,335 um2
die and core                35,007 um2 and 33,311 um2 (264.6 x 132.3 um)
utilization                 70.6% at placement, 74.6% after routing (r24)
power, TT                   115.8 mW (sustained workload, seed 1)
static IR drop              VDD 1.74%, VSS 1.77%
clock-pin slew, TT          50.4 ps
partial-write interval      11.96 clk_host cycles at 12 entries, 11.89 to 12.50
                            at 64 (goal 4.0, open)
full-write interval         6.13 and 6.16 clk_host cycles
residency                   171 in the window at 12 entries; every write of
                            every bench run under 256
coverage                    99.7% of lines, 99.5% of branches
mutants                     86.7% of all (bar 85), 90% of control (bar 70)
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
``salatiga_rse.v``        15,602,540     57b425a8857cc1adfac59cf5284c2953c49678c394eb929c35a55279a7de39d0
``salatiga_rse_SS.spef``  166,337,277    5297156b34ea2b6382602cdfcc549a94535b309d31c9be8699cb9293becd7e24
``salatiga_rse_FF.spef``  166,337,277    5297156b34ea2b6382602cdfcc549a94535b309d31c9be8699cb9293becd7e24
``salatiga_rse.gds``      179,568,524    274ba0f4b42a6113e5bfcb0d403409968ef1ec13afe01ae51d58866af7b41392
========================  =============  ================================================================

Changes since release 1.0
-------------------------

* ``MERGE_CTRL`` bank rows, bits [20:19], reset 1 (*Salatiga-RSE: the
  interface*, section *Ready* and the register map). At its reset value the
  port takes at most one request every two clk_host cycles while any line is
  held, and none while a bank holds lines of two rows.
* A rate limit holds each buffer's occupancy to 1.5 times the lines it drained
  in the last 128 clk_host cycles, or to 8 after an idle window.
* A scrub claim waits while a host line holds another row of its bank.
* The ECO repairs slew again after it legalizes the hold buffers.
* The integration notes' pin table is generated from the abstract LEF.

Open items
----------

* Partial-write interval: 11.96 clk_host cycles against 4.0 at 12 entries,
  11.89 to 12.50 at 64 (``goals:bench_partial_write_cycles``). The bank rule
  that bounds residency holds the buffer to about ten lines for random
  addresses; with ``MERGE_CTRL`` bank rows 0 the rate is that of release 1.0
  (7.77 and 4.90) and residency is unbounded.
* At 64 entries the full-write run fails the residency check, up to 337 clk_host
  cycles (``bench64_residency``); the bound of the specification covers 12
  entries for any addresses and 64 entries only for traffic that the bank rule
  keeps to about ten lines.
* Utilization of the fixed outline: 70.6% placed and 74.6% routed
  (``floorplan_utilization``).
* Hold margin +4.9 ps at FF in the shift mode on a tester input, set by the
  flow's constraints, which time tester inputs against the mean clock arrival.
* Five mutant survivors, with their reasons in *Salatiga-RSE: specification*,
  section *Mutants*.
* Power, IR drop and every path through an SRAM rest on the SRAMs' typical-only
  views and are estimates.
