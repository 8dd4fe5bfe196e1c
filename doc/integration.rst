================================
Salatiga-RSE: integration notes
================================

Salatiga-RSE is delivered as one hard block, ``salatiga_rse``, placed twice in
each memory buffer, once per DDR5 channel. The block is 264.6 um by 132.3 um in
ASAP7. Its signal pins are on M4 and M5 at the edges, and its supply pins are
the chip grid's M8 and M9 straps drawn over it. These notes give what the chip
needs to place, clock, reset, time, power and test it. Port protocols are in
*Salatiga-RSE: the interface*.

The current layout is that of run r48. It holds the RTL with the ten
changes made after the freeze. Refresh yields the rank to queued engine requests, and
the drain picks the oldest entry, forms rank batches and holds a line's bank
against lines to other rows of it (run r20). The marks table forwards an
auto-mark that is not yet written to the next line of its region (run r21).
The port admits a write only while no bank holds lines of more rows than
``MERGE_CTRL`` bank rows (reset 1), holds the buffer's occupancy to the rate it
last achieved, and a scrub claim waits for a held row (run r24). The
admission rule keeps the bank and row equality of each pair of stored entries
in registers, written when an entry loads its tag, with the same behaviour at
every port (run r31). The return path reads the line of an sc0 return
straight from the gearbox, and one R4 data register serves both merge buffers,
with the same behaviour at every port (run r37). Eight faults found at the
ports were mended (run r41): every granted WR carries its line at every
``t_wrlat`` and across a host reset, the patrol keeps to its reserve, waits
for a held bank and holds its own, no ACT reaches a bank that a refresh has
prepared, the urgent hold ends with its REF, and ``host_req_ready`` is 0 from
edge 4 of a host reset. The wait of a scrub claim is bounded and an unclaimed
request is withdrawn when the patrol is switched off (design review row C25).
The merge hold is dropped while the host port is shut, and a refresh waits
briefly for the bank indices of the merge buffer's lines (run r45). After a
host reset ``host_req_ready`` returns at the same edge whatever the host
reads, and 616 registers that the schedule does not need are gone (run r48).
Run r48 laid the block out from synthesis inside the same outline, with leaf
clusters of the clock trees of at most 40 um, and ran the whole sign-off on
it. Figures marked r48 come from that run (*Runs*, record r48). The views in ``views/`` are built
from the same layout.

Pins
====

The final DEF places 1,604 signal pins. North and south pins are on M5, west
and east pins on M4. Positions are in um from the die's south-west corner, and
each table runs along its edge from west to east or from south to north. Inside
a group the bits are where the pin placer put them next to their logic, not in
index order, so the abstract LEF is the reference for every pin's position.

The PHY abuts the south edge. Its data columns are in device order 0, 1, 2, 3,
8, 9, 4, 5, 6, 7, and each holds 64 pins, 16 bits each of ``dfi0_wrdata``,
``dfi0_rddata``, ``dfi1_wrdata`` and ``dfi1_rddata``. On the north edge each
device column holds its 64 bits of ``host_req_data`` and its 8 bits of
``host_req_be``, and the slot ports and host control sit between devices 3 and
4. The tables below are generated from the abstract LEF of the current layout
(``make pin-table``); a device's group is its bits in every beat or word.

.. include:: pin_table.rst

Clocks
======

``clk_dfi`` is the only functional clock pin. The block divides it by 2 and by
4 in one pair of divider flops, and each of the three roots passes a clock mux
that selects ``scan_clk`` when ``test_mode`` is 1. ``clk_host`` and ``clk_reg``
are generated clocks on the mux outputs (``u_clkgen.u_mux_host.u_mux/Y`` and
``u_clkgen.u_mux_reg.u_mux/Y``). Every clk_reg rising edge is a clk_host rising
edge, and both are clk_dfi rising edges. The three clocks are synchronous and
must stay one group at the chip level, with no clock groups or false paths
among them.

Insertion is the largest arrival at register clock pins from the ``clk_dfi``
pin, in the functional mode (r48, project clock report).

==========  ========  =========================  ==========================  =========
clock       period    insertion at SS            insertion at FF             limit
==========  ========  =========================  ==========================  =========
clk_dfi     909 ps    341.3 ps                   203.7 ps                    380 ps
clk_host    1818 ps   325.9 ps, SRAMs 340.6 ps   205.4 ps, SRAMs 215.0 ps    450 ps
clk_reg     3636 ps   331.3 ps                   193.0 ps                    450 ps
scan_clk    10 ns     shift mode only
==========  ========  =========================  ==========================  =========

Skew inside a domain, SRAM clock pins included, is at most 34.1 ps at SS
(clk_host) and 24.3 ps at FF (r48). The slew at every register clock pin is
at most 48.8 ps at TT (r48). The SRAM figures rest on the SRAMs' typical-only
views. The Liberty views include these
insertions in their arcs, and the chip's tree must allow for them.

A timed simulation of the divided edges on the extracted layout, with each
reset pin asserted in turn, passed at SS and FF on the layout of run r48. It
watched 82 clock pins, all 40 SRAM clock pins among them, beside the earliest
and latest flops of each tree, and found every watched clk_host edge within
-16.5 to +15.0 ps of its root edge at SS and -3.8 to +19.4 ps at FF, and at
most 22.7 ps (SS) and 11.2 ps (FF) of skew at a crossing pair
(``runs/r48_edge_sim.txt``). Every other register clock pin is left out.

The phase outputs tell logic outside which clk_dfi edges are divided edges.
Both are registered clk_dfi outputs with a budget of 450 ps.

==============  =====  ====================================================
output          edge   1 in
==============  =====  ====================================================
``phase_host``  north  the clk_dfi cycle that ends on a clk_host rising edge
``phase_reg``   west   the clk_dfi cycle that ends on a clk_reg rising edge
==============  =====  ====================================================

They toggle through every reset. Their phase is set by the divider clear after
the first release of ``rst_dfi_n`` and is the same after every later one. The
chip launches host port inputs on the clk_dfi edges that end a ``phase_host``
cycle and register port inputs on those that end a ``phase_reg`` cycle, and
captures the outputs on the same edges. In the Liberty views the two outputs
follow ``clk_dfi`` by these delays, at the smallest slew and load of their
tables (r48):

==============  ====================  ====================
output          SS                    FF
==============  ====================  ====================
``phase_host``  465.19 to 469.79 ps   257.03 to 258.78 ps
``phase_reg``   444.86 to 451.15 ps   253.63 to 254.55 ps
==============  ====================  ====================

Crossings inside the block
--------------------------

Every path among the three clocks is timed at the divider's edges, with the
multicycles below, each backed by an enable in the RTL. The crossing report
(``views/salatiga_rse_crossings.rpt``) gives the worst setup and hold slack of
each ordered pair at SS and FF from the extracted layout, over all its paths
and over the registers that carry the multicycle.

==================  ==============================  ==========  ==========
launch, capture     RTL enable                      setup       hold
==================  ==============================  ==========  ==========
clk_host, clk_dfi   capture with phase_host         2, end      1, end
clk_dfi, clk_host   launch only when phase_host     default     default
                    is 0
clk_reg, clk_dfi    capture with phase_reg          4, end      3, end
clk_dfi, clk_reg    launch only with launch_reg     default     default
clk_reg, clk_host   capture with phase_reg_host     2, end      1, end
clk_host, clk_reg   launch only in phase_reg_host   2, start    1, start
                    cycles
==================  ==============================  ==========  ==========

The worst slack in the report is +282.0 ps setup (clk_dfi to clk_reg) and
+43.8 ps hold (clk_host to clk_dfi) at SS, and +554.9 ps setup (clk_dfi to
clk_reg) and +22.4 ps hold (clk_host to clk_dfi) at FF (r48). No synchronizer
sits among the three clocks, so the chip's crossing check should treat them as
one synchronous group and look only at the three reset pins.

Resets
======

The reset pins are asynchronous and active low. Each enters a two-flop
synchronizer in its own domain and then acts synchronously. They may be
asserted in any order and at any time, and ``clk_dfi`` must run during every
reset.

==============  ==================  ========================================================
pin             minimum assertion   clears
==============  ==================  ========================================================
``rst_dfi_n``   64 clk_dfi cycles   the whole block: the clk_dfi domain, and the host and
                                    register domains through a hold from clk_dfi
``rst_host_n``  32 clk_host cycles  merge entries, host port, return path, scrub, marks and
                                    log pointers, and the other clk_host registers
``rst_reg_n``   4 clk_reg cycles    a register access in progress, which gets no
                                    ``reg_ack``; no setting changes
==============  ==================  ========================================================

At power-up the chip asserts ``rst_dfi_n`` with ``clk_dfi`` running. Because
the DFI traffic stops at once, the chip must bring the DRAM to a known state
(all banks precharged) before the release, and the PHY must return every read
issued before the reset within the minimum assertion. After the release the
sequence is:

#. The divider is cleared in the first clk_dfi cycle after the synchronized
   release, and the phase outputs count from then on.
#. The clk_dfi domain leaves reset on the fourth edge after the clear, on
   which the counter becomes 3, so its first working cycle ends on a clk_host
   and clk_reg edge.
#. The host domain leaves reset 35 clk_dfi cycles, and the register domain 37
   cycles, after the clk_dfi domain.

A host reset alone leaves DRAM timing registers, bank state and refresh
running, and offers are still granted. The clk_dfi side flushes the command
queue (the host side starts again with 16 credits) and the returns of engine
reads, and sends every WR already granted with its line. ``host_req_ready``
is 0 from the first clk_host edge of the reset until both subchannels report
idle. The SRAMs keep their contents.
A register request held through ``rst_reg_n`` is not answered and must be
raised again.

Port budgets
============

Every budget is counted from the clock's mean arrival at the block's
registers. The constraints name a register clock pin close to that mean as
the reference (``-reference_pin`` in ``views/salatiga_rse_func.sdc``). Input
delays are the window in which the chip's data arrives, and output delays the
time the chip needs after the port. Every input is driven by a
BUFx4_ASAP7_75t_R and every output carries 5 fF.

=============================  ======  ========  =================  =================
ports                          edge    clock     input delay        output delay
=============================  ======  ========  =================  =================
``dfi0_*``, ``dfi1_*``         south   clk_dfi   0 to 380 ps        0 to 360 ps
``slot0_*``, ``slot1_*``       north   clk_dfi   0 to 450 ps        0 to 450 ps
``phase_host``, ``phase_reg``  N, W    clk_dfi                      0 to 450 ps
``host_*``                     north   clk_host  0 to 900 ps        0 to 820 ps
``reg_*``                      west    clk_reg   0 to 2.0 ns        0 to 2.0 ns
``rst_*_n``                    west    none      909 ps max delay,
                                                 no hold check
other ports, shift mode        all     scan_clk  0 to 4.0 ns        0 to 4.0 ns
=============================  ======  ========  =================  =================

``test_mode`` is held by case analysis in both modes and carries no budget.
The sign-off run r48 timed every port against these budgets at SS, TT and
FF, and its slack and constrained groups pass.

Power
=====

``VDD`` and ``VSS`` are the chip grid's straps over the block, 1.6 um wide at a
pitch of 21.6 um. Each rail has 12 vertical straps on M9 and 6 horizontal ones
on M8, and VSS is offset 3.2 um from VDD on both layers. The chip grid must run
on the same pitch and offsets over the block. Inside, the block has followpin
rails on M1 and M2 and straps on M5 to M7.

==============================  ==================================  ======
figure                          value                               run
==============================  ==================================  ======
power, sustained workload, TT   115.8 mW                            r48
supply current at 0.7 V         about 165 mA per rail               r48
static IR drop, VDD             1.74% (12.2 mV), limit 3%           r48
static IR drop, VSS             1.76% (12.3 mV), limit 3%           r48
==============================  ==================================  ======

The figures come from the sign-off command's power and IR groups on the r48
layout. Their activity is the sustained workload at seed 1 on the
routed netlist. The worst drop of both rails lies at the data7 SRAM of sc0,
at (254.1, 50.9) um.

The drop is measured from the 12 M9 straps as ideal supplies, so the drop of
the chip grid above them adds to it and belongs to the chip's budget. Both
power and drop are estimates, since the SRAMs have typical-only Liberty. Their
load is the power assumed for them, 1.5 mW per two-port and 2 mW per
single-port macro (35 mW for the 22 macros).

Hand-off views
==============

``make views`` builds every view from the final layout into
``build/salatiga_rse/views/``, and ``make update-views`` copies the text views
into ``views/``. The sign-off run checks that the committed views equal the
built ones. Each committed file starts with a comment naming its make target.

====================================  ===========  =============================================
view                                  committed    how it is written
====================================  ===========  =============================================
``salatiga_rse.lef``                  yes          abstract with every pin, the M8 and M9
                                                   supply straps, and obstructions over M1 to
                                                   M9 across the outline, read back and checked
``salatiga_rse_SS.lib``               yes          SS, 0.63 V, 100 C, functional mode
``salatiga_rse_FF.lib``               yes          FF, 0.77 V, 0 C, functional mode
``salatiga_rse_func.sdc``             yes          functional constraints with the reference
                                                   pins resolved
``salatiga_rse_shift.sdc``            yes          shift constraints, resolved the same way
``salatiga_rse_crossings.rpt``        yes          crossing report at SS and FF
``salatiga_rse.v``                    manifest     scan-inserted netlist with the 16 chains
``salatiga_rse_SS.spef``              manifest     extracted parasitics of the routed layout
``salatiga_rse_FF.spef``              manifest     the same file as the SS one
``salatiga_rse.gds``                  manifest     merged layout, with the stream dates cleared
====================================  ===========  =============================================

Each Liberty view is written in a session of its own, with only that corner's
cell libraries and its SPEF loaded. With both corners loaded the FF view would
take the SS clock-to-output and hide hold misses at the chip. The views are
written from the functional constraints without the input driver, because the
writer would otherwise count the driver of the clock port into every arc. The
arcs through SRAMs rest on their typical view, which the constraints derate by
10% either way.

The SS and FF SPEF are the same file. The kit's extraction rules hold a single
RC corner, so the final stage writes one extraction under both names, and the
corners differ only in their cell libraries. The manifest notes this whenever
the two files are equal.

Scan
====

Full scan has 16 chains, each inside one clock domain. Chain *i* runs from
``scan_in[i]`` to ``scan_out[i]`` (r48):

==========  =========  ===============
chains      domain     flops per chain
==========  =========  ===============
0 to 4      clk_host   1,642 or 1,643
5 to 14     clk_dfi    1,574 or 1,575
15          clk_reg    140
==========  =========  ===============

The scan flops have only an inverting output, so a chain inverts from flop to
flop. A shift takes 1,643 scan_clk cycles. Within each chain the flops follow
one another leaf by leaf of the clock tree. Each ``scan_out`` is gated by
``test_mode`` and is low in the functional mode.

To enter shift, the tester sets ``test_mode`` to 1 and then ``scan_en`` to 1.
``test_mode`` switches the three clock muxes, which are plain AO22 gates, so it
must change only while ``clk_dfi`` and ``scan_clk`` are both low to avoid a
clock glitch. In shift every flop runs on ``scan_clk`` at up to 100 MHz, the
synchronized resets are held inactive and the SRAM enables are held low. To
leave, ``scan_en`` goes to 0 first and ``test_mode`` last. The constraints have
no capture mode, so capture pulses are not timed by the views. The worst shift
hold is +4.9 ps at FF in the flow (r48), which adds 3 ps of hold uncertainty
of its own, and +25.0 ps at SS and +6.8 ps at FF (input ``host_req_data[117]``)
in the sign-off run r48. The flow's 20 worst hold ends of each mode at FF
agree with the sign-off command's on layout r48 within 3.01 ps, the flow's
own uncertainty, and no end reads better in the flow
(``runs/r48_hold_compare.txt``).

Open items
==========

* Partial-write throughput is 11.316 clk_host cycles per partial write against
  the goal of 4.0 at the 12 merge entries of this block (run r48), 10.61 to
  12.24 over workload seeds 1 to 5 and 11.25 to 12.14 over seeds 1 to 3 at 64
  entries (run r48). The bank admission rule at its reset value of
  1 holds the buffer to about ten lines for random addresses, and their round
  trip sets the rate. With ``MERGE_CTRL`` bank rows at 0 the schedule gives
  7.77 at 12 entries and 4.90 at 64 (run r20), but residency is then
  unbounded for traffic that concentrates on a few banks. The goal stays
  open.
* The port takes at most one request every two clk_host cycles while any line
  is held at bank rows 1, and none while a bank holds lines of two rows
  (*Salatiga-RSE: the interface*, section *Ready*).
* A write to a line whose entry the drain has already closed waits for that
  entry's WR and then for its own read and WR. The residency bound counts one
  other row ahead of a line, not an earlier entry of the same line, and one
  run of steady writes to one bank index took 263.5 clk_host cycles (test
  ``one_index``, seed 20, runs r45 and r48).
* At 64 entries the full-write run of ``make bench64`` fails the residency
  check: its lines share one row per bank, so the bank rule does not act, the
  rate limit lets about 50 lines in, and writes wait up to 308.5 clk_host
  cycles. The sustained workload at 64 entries keeps every write under 256.
* Six mutants of the sign-off command's draw survive, each with its reason in
  *Salatiga-RSE: specification*, section *Mutants*.
* Power and IR drop, and every timing figure at an SRAM pin, are estimates
  until the SRAMs get views at SS and FF.
* Below ``t_wrlat`` 13 each line is staged before its WR, and two WRs of a
  subchannel go in about ``t_wrlat`` + 15 clk_dfi cycles. Above 14, two WRs
  go in ``t_wrlat`` − 6 cycles. Write-heavy traffic is slower at those
  settings than at the reset value.
* The DRC deck of the sign-off command checked 367 of the die's 378 windows in
  30 runs on an earlier layout with no violation (runs r39 and r40). On this
  layout the release run and seven further seeds checked 285 windows with no
  violation (run r48), and the other 93 were not drawn. Markers in the rules
  that stock blocks also break are not judged.
