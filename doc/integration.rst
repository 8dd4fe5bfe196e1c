================================
Salatiga-RSE: integration notes
================================

Salatiga-RSE is delivered as one hard block, ``salatiga_rse``, placed twice in
each memory buffer, once per DDR5 channel. The block is 264.6 um by 132.3 um in
ASAP7. Its signal pins are on M4 and M5 at the edges, and its supply pins are
the chip grid's M8 and M9 straps drawn over it. These notes give what the chip
needs to place, clock, reset, time, power and test it. Port protocols are in
*Salatiga-RSE: the interface*.

The current layout is that of run r09 (flow commit 7dfdd16). Figures marked
r09 are read from that layout, and figures marked r12 come from the whole
sign-off run on it (*Runs*, record r12). The views in ``views/`` are built from
the same layout.

Pins
====

The final DEF places 1,604 signal pins. North and south pins are on M5, west
and east pins on M4. Positions are in um from the die's south-west corner, and
each table runs along its edge from west to east or from south to north. Inside
a group the bits are where the pin placer put them next to their logic, not in
index order, so the abstract LEF is the reference for every pin's position.

The PHY abuts the south edge, which has 717 pins on M5. Its data columns are
in device order 0, 1, 2, 3, 8, 9, 4, 5, 6, 7, and each holds 64 pins, 16 bits
each of ``dfi0_wrdata``, ``dfi0_rddata``, ``dfi1_wrdata`` and ``dfi1_rddata``.

===============  =====  ===========================================================
x (um)           pins   contents
===============  =====  ===========================================================
52.0 to 58.1     64     device 0 data
74.7 to 80.7     64     device 1 data
97.5 to 103.5    64     device 2 data
120.1 to 126.2   64     device 3 data
126.3 to 142.6   58     ``address_p0``, ``address_p1``, ``cs_p0``, ``cs_p1`` and
                        ``rddata_en`` of both subchannels
142.7 to 148.8   65     device 8 data, with ``dfi0_address_p1[9]``
148.9            1      ``clk_dfi``
149.0 to 149.2   3      ``dfi0_address_p1[7:5]``
163.1 to 171.6   78     device 9 data, with ``wrdata_en``, ``rddata_valid`` and
                        ``address_p0[13:11]`` of both subchannels
174.8 to 194.3   64     device 4 data
197.1 to 217.0   64     device 5 data
217.1 to 239.7   64     device 6 data
239.8 to 260.5   64     device 7 data
===============  =====  ===========================================================

The north edge has 764 pins on M5. Each device column holds its 64 bits of
``host_req_data`` and its 8 bits of ``host_req_be``, and the slot ports and
host control sit between devices 3 and 4, where the two groups overlap from
148.2 to 150.2 um.

===============  =====  ===========================================================
x (um)           pins   contents
===============  =====  ===========================================================
36.4 to 58.1     72     device 0 host data and byte enables
69.0 to 80.7     72     device 1
81.6 to 103.5    72     device 2
108.3 to 126.2   72     device 3
126.3            1      ``phase_host``
126.3 to 150.2   142    ``slot0_*`` and ``slot1_*``
148.2 to 171.6   45     ``host_req_valid``, ``host_req_ready``, ``host_req_addr``,
                        ``host_req_write``, ``host_hit_valid``, ``host_hit``
171.7 to 194.3   72     device 4
194.4 to 217.0   72     device 5
217.1 to 239.7   72     device 6
239.8 to 250.6   72     device 7
===============  =====  ===========================================================

The west edge has 88 pins on M4.

===============  =====  ===========================================================
y (um)           pins   contents
===============  =====  ===========================================================
14.5 to 21.2     50     ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
109.3 to 112.8   38     ``reg_ack``, ``reg_rdata``, ``reg_irq``, ``phase_reg``
                        (110.5), ``rst_host_n`` (110.3), ``rst_reg_n`` (110.7),
                        ``rst_dfi_n`` (112.8)
===============  =====  ===========================================================

The east edge has 35 pins on M4.

===============  =====  ===========================================================
y (um)           pins   contents
===============  =====  ===========================================================
3.0 to 12.8      13     ``scan_in`` of chains 1 to 5 and 7 to 14
26.4             1      ``scan_clk``
51.9             1      ``test_mode``
65.3 to 66.8     17     ``scan_en``, ``scan_out[15:0]``
109.6 to 112.6   3      ``scan_in`` of chains 0, 6 and 15
===============  =====  ===========================================================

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
pin, in the functional mode (r09, project clock report).

==========  ========  =========================  ======================  =========
clock       period    insertion at SS            insertion at FF         limit
==========  ========  =========================  ======================  =========
clk_dfi     909 ps    337.3 ps                   204 ps                  380 ps
clk_host    1818 ps   334.1 ps, SRAMs 362.1 ps   208 ps, SRAMs 221 ps    450 ps
clk_reg     3636 ps   335.3 ps                   197 ps                  450 ps
scan_clk    10 ns     shift mode only
==========  ========  =========================  ======================  =========

Skew inside a domain is at most 49.6 ps and at crossing flops at most 16.0 ps
at SS (r09). The SRAM figures rest on the SRAMs' typical-only views. The
Liberty views include these insertions in their arcs, and the chip's tree
must allow for them.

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
captures the outputs on the same edges. In the Liberty views, ``phase_host``
follows ``clk_dfi`` by 464 to 479 ps at SS and 265 to 267 ps at FF, at the
smallest slew and load of their tables (r09).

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

The worst slack in the report is +287.4 ps setup (clk_dfi to clk_reg) and
+45.9 ps hold (clk_host to clk_reg) at SS, and +20.7 ps hold (clk_host to
clk_dfi) at FF (r09). No synchronizer sits among the three clocks, so the
chip's crossing check should treat them as one synchronous group and look only
at the three reset pins.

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
queue (the host side starts again with 16 credits), drops staged write lines
and the returns of engine reads, and sends a granted WR whose data is gone
with a poisoned line. ``host_req_ready`` is 0 from the first clk_host edge of
the reset until both subchannels report idle. The SRAMs keep their contents.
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
The sign-off run timed every port against these budgets at SS and FF (r12,
slack and constrained groups passing).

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
power, sustained workload, TT   116.2 mW                            r12
supply current at 0.7 V         about 166 mA per rail               r12
static IR drop, VSS             1.75% (12.3 mV), limit 3%           r12
==============================  ==================================  ======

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
``scan_in[i]`` to ``scan_out[i]`` (r09):

==========  =========  ===============
chains      domain     flops per chain
==========  =========  ===============
0 to 5      clk_host   1,492 or 1,493
6 to 14     clk_dfi    1,774 or 1,775
15          clk_reg    140
==========  =========  ===============

The scan flops have only an inverting output, so a chain inverts from flop to
flop. A shift takes 1,775 scan_clk cycles. Each ``scan_out`` is gated by
``test_mode`` and is low in the functional mode.

To enter shift, the tester sets ``test_mode`` to 1 and then ``scan_en`` to 1.
``test_mode`` switches the three clock muxes, which are plain AO22 gates, so it
must change only while ``clk_dfi`` and ``scan_clk`` are both low to avoid a
clock glitch. In shift every flop runs on ``scan_clk`` at up to 100 MHz, the
synchronized resets are held inactive and the SRAM enables are held low. To
leave, ``scan_en`` goes to 0 first and ``test_mode`` last. The constraints have
no capture mode, so capture pulses are not timed by the views. Shift hold at
SS was +2.7 ps in the flow (r09).

Open items
==========

* Partial-write throughput is 9.49 clk_host cycles per partial write against
  the goal of 4.0 (r12). At 12 merge entries the round trip of an entry sets
  the rate. The goal stays open.
* The sustained workload's longest residency is 278 clk_host cycles from one
  random power-up state, against the bound of 256, on the synthesized and on
  the routed netlist (r14). From the other power-up states it is 249 to 251.
* Power, IR drop and every timing figure at an SRAM pin are estimates until the
  SRAMs get views at SS and FF.
* The DRC deck of the sign-off run covered 76 of the die's 378 windows (r12).
