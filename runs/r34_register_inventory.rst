r34: registers of release 1.2 against the schedule
===================================================

The layout of r31 holds 25,650 scan flops, 9,350 um2 of the 16,705.2 um2
placed (0.365 um2 a flop with its scan swap). Its placed utilization is 69.1%,
counted as cells, taps and macros (6,320.2 um2) over the 33,310.6 um2 core, and
the floorplan check's band is 66 ± 2%. The 68% edge needs 374 um2 less, about
1,030 flops, and 66% needs 1,040 um2 less. This run reads the RTL of release
1.2 against the schedule of the specification, before any RTL change, to find
registers that the schedule does not need. Nothing in the design was changed.

We find 1,881 flops that the schedule does not need, about 687 um2, which
would bring the placed utilization to 67.1%. That is inside the 68% edge with
312 um2 to spare and 354 um2 (about 970 flops) short of 66%. The line of the
sc0 capture register and one of the two R4 data registers give 1,152 of them, and
those two alone would reach 67.9%.

Method
------

Register groups were read from the RTL and counted per instance. Every count
agrees with the flop names of the r31 netlist (the return tags hold 39 of the
40 request bits, one of which is never read there). Flops whose data
input is tied to a constant were listed from the routed netlist. Placed
distances come from the cell origins in the r31 DEF and, for the macros, from
the middle of their west pin edge. For each stage we give the median and the
largest Manhattan distance over its bit pairs (driver bit to receiver bit,
every source of a bit where it has several). Slacks are setup slacks at SS from
static timing of the r31 layout in OpenROAD, with the SS libraries, the
routed SPEF of SS and the functional constraints, clocks propagated as in the
final stage. Each figure is the worst path to the D pins (or macro pins) of the
receiving group, from the named drivers where the row says so. The delay per
um was fitted to 128 sampled bits of each copy of dec_out_data to r4_data, a
buffered wire without logic. These figures came from reading scripts kept outside
the repository, which are not committed.

Verdicts
--------

Case (a), the sc0 capture register of the return path
  The line can go, the location should stay. The gearbox launches a kept
  return only on a clk_dfi edge that is not a clk_host edge, and only when the
  four beats of a burst are in (the last beat directly, or one cycle later
  from its word register). Bursts take four cycles, so two launches of one
  subchannel are at least 4 clk_dfi apart, and ``ret_line_xq`` and
  ``ret_tag_xq`` (same clock gate) hold for at least 4 clk_dfi. Host reads
  and dropped reads do not load them, which only spaces launches further. An
  sc0 return is captured at launch + 1, is in R0 from launch + 1 to launch + 3
  (sc0 always wins the selection), and R1 loads at launch + 3. Nothing reads
  ``ret_line_xq[0]`` after R1. ``ret_location_xq[0]`` is read in R0 by the
  mark lookup (the macro address and ``lookup_index_r1``) and by
  ``r1_location``, all loaded at launch + 3 as well. The claim holds for the
  data.

  It does not hold for the location as a whole. Without ``location_xq`` the
  lookup index would run from the clk_dfi register ``ret_tag_xq`` through the
  R0 select straight to the address pins of the marks macro. That crossing has
  no ``_xq`` register to name it, so the constraints and the crossing report
  would not see it, and it would be timed by the default check of one clk_dfi
  period on a macro with a typical view only. From r31 the two legs take
  about 120 ps and 390 ps over 157 um, which leaves roughly +130 ps
  (estimate). We therefore remove only ``line_xq`` (640 bits) and keep the 38
  bits of the location. ``r1_line`` then becomes a crossing register and must
  be renamed ``r1_line_xq``. Its sc0 path is timed at one clk_dfi period, and
  from r31 it would cover 9 um median, 39 um at most, for about 200 ps
  (+563.1 ps on the crossing leg less the 75 ps of the R0 leg, about +490 ps).

Case (b), one of the two ``r4_data`` registers
  Removable. ``wb_valid`` is built from ``r3_sc`` and is zero or one-hot, and
  ``wb_keep`` of a buffer implies its ``wb_valid``, so at most one buffer
  loads ``r4_data`` in a cycle, and a buffer reads it only in the next cycle
  (``r4_write``). One register loaded from ``wb_data`` on any write-back
  serves both. One R4 register is still needed: with sc0 and sc1 returns in
  alternate clk_host cycles, ``dec_out_data`` holds the next line during the
  R4 write of the previous one. The poison and mask path does not use the data
  register. ``r4_write``, ``r4_merge``, ``r4_uncorrectable`` and ``r4_entry``
  (9 bits) stay in each buffer, and so do the mask read in R3, the poison of
  uncovered codewords and the write mask ``~r4_merge | ~mask``. Each buffer's
  write mux takes the shared bits, so the register drives two mux inputs a
  bit. In r31 the two copies of each bit are placed 0.8 um apart (median) and
  the macros of a device are stacked 30 um apart, so the shared register can
  sit where both stand. The R4 to macro path has +1,274.7 ps at SS.

Case (c), the gearbox's beat words and assembled line
  Both needed, as claimed. Two RMW reads 4 clk_dfi apart bring bursts with no
  gap. When the last beat comes in a cycle that ends on a clk_host edge, the
  launch waits one cycle, the next burst's beat 0 is already in ``rddata_q``,
  and it enters word 0 on the launch edge. Without the assembled line the
  capture, one clk_dfi later, would read that beat 0 in place of the first
  line's, and beat 1 would change on the capture edge itself. Without the beat
  words each beat would be written into the line register as it arrives, so
  the line would change on clk_host edges, against the launch rule of
  clk_dfi to clk_host crossings, and the next burst would overwrite the line
  before its capture.

Case (d), the encoder output register and the last-beat word
  Both needed. The beats overwritten differ from the claim. With WRs in
  cycles 0, 4 and 8 (cycles that end on a non-clk_host edge) and t_wrlat 14,
  line 0 is decided in cycle 12 and read from its slot for beats 0 to 2 in
  cycles 13 to 15, and beat 3 is copied to ``last_beat_word`` at the end of
  cycle 15. Line 2 goes to the same slot and is stored at the end of cycle 15.
  Without the encoder output register line 2 arrives one clk_host cycle
  earlier, at the end of cycle 13, so beats 1 to 3 of line 0 are sent from
  line 2. Without the last-beat word the slot must hold until beat 3 is read in
  cycle 16, so only beat 3 of line 0 is replaced. In both cases the gearbox's
  overwrite assertion fires. The wire does not need the encoder register.
  Merged with the stage write, the macro to gearbox path would take about
  1,230 ps of the 1,818 ps crossing, which r31 would still meet, so the reason
  is the schedule.

Case (e), H2 data in the host port
  Needed, as claimed. In back-to-back fill (writes accepted in clk_host
  cycles 0, 1 and 2) ``h3_data`` holds write 0 for its macro write in H3,
  ``h2_data`` holds write 1 and ``in_data`` holds write 2. The entry is known
  only at the end of H2, so a line lives for three edges and three registers
  are in flight.

Case (f), timer and pipe widths
  Needed, as claimed. ``rd_pipe`` is tapped at t_rddata_en − 2 and
  ``wr_pipe`` at t_wrlat − 3, which reach bit 31 at 33 and 34. A timer loads
  its spacing less 2, so 6 bits cover the stored maximum of 63, and tRFC1 and
  tRFCsb take 10. Shorter widths would break settings that the interface
  allows.

Registers the schedule does not need
------------------------------------

=====================================================  ======  ========  ====================================================
registers                                              flops   um2       reason
=====================================================  ======  ========  ====================================================
``u_return.g_capture[0].line_xq``                      640     233.6     (a), R1 reads the gearbox line at launch + 3
one of ``g_merge[0:1].u_merge.r4_data``                512     186.9     (b), one buffer writes back in a cycle
``u_dfi0/1.u_cmd_queue.older``, lower half             240     87.6      read only with both entries valid, then
                                                                         [j][i] is the inverse of [i][j]
``u_dfi0/1.u_cmd_queue.same_bank``, lower half         240     87.6      both halves are written with one comparison
``u_dfi0/1.u_refresh.request``, constant fields        86      31.4      43 bits each (source, slot, kind, row,
                                                                         col, entry and bank[4:2] among them)
                                                                         are written as constants
``u_dfi_regs.g_register[0:6].stored``, unused bits     52      19.0      always written 0 (``REGISTER_BITS``)
``g_merge[0:1]...u_entry.blocker[5:4]``                48      17.5      entry index of 4 bits at 12 entries
``u_reg_port.rbus_*`` (wdata, addr, write)             47      17.2      equal to ``wdata_q``, ``addr_q`` and
                                                                         ``write_q`` while ``rbus_valid`` is high,
                                                                         since the requester holds its inputs to
                                                                         ``reg_ack``
``u_dfi0/1.address_p0`` (3), ``cs_p1`` (2)             10      3.6       constant DFI pins, registered
``u_dfi0/1.u_cmd_queue.pick``, constant bits           6       2.2       three bits each, the source among them
total                                                  1,881   686.6
=====================================================  ======  ========  ====================================================

=====================================  ===========  =============  ============
placed, cells and taps                 r31          without them   target
=====================================  ===========  =============  ============
area                                   16,705.2     16,018.6       15,664.8 at 66%
utilization (with macros, of core)     69.1%        67.1%          66 ± 2%
density beside the macros              61.9%        59.3%
=====================================  ===========  =============  ============

The area counts flops only. The clock gates of the removed registers, the
muxes of the capture and the twin R4 register go as well, and a few inverters
come for the ``older`` pairs, so the real change will differ by some tens of
um2. Placement of a new layout can move the result by more than that, as in
r31, where placement saved 402 um2, more than synthesis had saved.

Register inventory
------------------

Every group of 32 bits or more, by unit. Bits count both subchannel copies.
The groups hold 24,486 of the 25,650 flops. Needed means that the schedule of
release 1.2 needs the register as it is.

.. list-table::
   :header-rows: 1
   :widths: 24 9 13 16 8 30

   * - instance, register
     - bits
     - clock
     - role
     - needed
     - deciding case
   * - ``u_dfi0/1.rddata_q``
     - 160 + 160
     - clk_dfi, gated by ``rddata_valid``
     - DFI pin register
     - yes
     - Pins are 104 um (median) to 294 um away with 380 ps of input delay, and the pin path has +144.6 ps. The beat words behind it would miss by about 130 ps (estimate).
   * - ``u_dfi0/1.u_gearbox.g_beat[0:3].word``
     - 640 + 640
     - clk_dfi, gated per beat
     - beat assembly
     - yes, (c)
     - Bursts with no gap: beats 0 to 2 must outlive the next burst's first beat in ``rddata_q``, beat 3 the one-cycle launch wait.
   * - ``u_dfi0/1.u_gearbox.ret_line_xq``, ``ret_tag_xq``
     - 679 + 679
     - clk_dfi, gated by ``return_keep``
     - assembled line, crossing launch
     - yes, (c)
     - The capture comes one clk_dfi after the launch, when word 0 may already hold the next burst's beat 0.
   * - ``u_dfi0/1.u_gearbox.g_order[0:7].tag``
     - 312 + 312
     - clk_dfi, gated per RD
     - state (RD order)
     - yes
     - Up to eight RDs wait for their returns (``rd_full`` at seven, one more on the bus), and each return needs its own tag.
   * - ``u_dfi0/1.u_gearbox.rd_pipe``, ``wr_pipe``
     - 64 + 64
     - clk_dfi
     - pipe
     - yes, (f)
     - t_rddata_en 33 and t_wrlat 34 tap bit 31.
   * - ``u_dfi0/1.u_gearbox.g_stage[0:1].line_xq``
     - 1,280 + 1,280
     - clk_dfi, gated per store
     - hold of two staged lines (crossing capture)
     - yes
     - WRs 4 apart: line k + 1 is stored in cycle 12 while line k is sent from cycle 13.
   * - ``u_dfi0/1.u_gearbox.last_beat_word``
     - 160 + 160
     - clk_dfi, gated by ``send_release``
     - hold of beat 3
     - yes, (d)
     - Frees the slot at the end of cycle 15, when line k + 2 is stored.
   * - ``u_dfi0/1.wrdata``
     - 160 + 160
     - clk_dfi, gated by ``wrdata_en_next``
     - DFI pin register
     - yes
     - 360 ps of output delay; without it the path would need about 1,080 ps in 549 ps.
   * - ``u_dfi0/1.address_p0/p1``, ``cs_p0/p1``
     - 32 + 32
     - clk_dfi
     - DFI pin register
     - 27 of 32
     - Five bits of each are constant.
   * - ``u_dfi0/1.u_cmd_queue.capture_xq``
     - 40 + 40
     - clk_dfi, gated in ``phase_host`` cycles
     - crossing capture
     - yes
     - Requests in consecutive clk_host cycles (scrub claim, then drain): ``lreq`` changes on the edge that starts the arrival cycle of the first.
   * - ``u_dfi0/1.u_cmd_queue.g_entry[0:15].stored``
     - 640 + 640
     - clk_dfi, gated per arrival
     - state
     - yes
     - The queue of 16 hides tRP and tRCD behind the requests ahead.
   * - ``u_dfi0/1.u_cmd_queue.older``
     - 240 + 240
     - clk_dfi
     - state
     - half
     - The later of two arrivals writes both halves as inverses, and a pair is read only while both entries are valid.
   * - ``u_dfi0/1.u_cmd_queue.same_bank``
     - 240 + 240
     - clk_dfi
     - state
     - half
     - Both halves are written in one cycle from one comparison.
   * - ``u_dfi0/1.u_cmd_queue.pick``
     - 50 + 50
     - clk_dfi
     - pipeline (queue pick)
     - 47 of 50
     - The arbiter takes the registered pick.
   * - ``u_dfi0/1.u_cmd_queue.bank_wanted``, ``write_due``
     - 128 + 128
     - clk_dfi
     - state, pipeline
     - yes
     - A bank stays wanted from its RMW read to its WR.
   * - ``u_dfi0/1.u_arbiter.grant``
     - 49 + 49
     - clk_dfi
     - pipeline (grant)
     - yes
     - One slot a cycle, the grant drives the DFI command registers.
   * - ``u_dfi0/1.u_refresh.request``
     - 50 + 50
     - clk_dfi
     - pipeline
     - 7 of 50
     - 43 bits are written as constants.
   * - ``u_dfi0/1.u_refresh.g_rank[0:1].interval``
     - 32 + 32
     - clk_dfi
     - state (tREFI count)
     - yes
     - 16-bit tREFI.
   * - ``u_dfi0/1.u_bank_state.open_row``
     - 1,152 + 1,152
     - clk_dfi, gated per bank ACT
     - state
     - yes
     - A request looks up its bank's row once on arrival, and an offer may have opened it.
   * - ``u_dfi0/1.u_bank_state.bank_open``, ``act_ok``, ``pre_ok``, ``cas_ok``
     - 256 + 256
     - clk_dfi
     - registered ready bits
     - yes
     - The queue and arbiter take registered bits (Slot decision).
   * - ``u_dfi0/1.u_bank_state.g_bank[0:63].u_access``, ``u_precharge``
     - 768 + 768
     - clk_dfi, gated
     - timers
     - yes, (f)
     - Spacings up to 63, loaded less 2.
   * - ``u_dfi0/1.u_bank_state.g_rank`` timers, ``u_bus``, windows
     - 570 + 570
     - clk_dfi
     - timers, registered windows
     - yes, (f)
     - tRFC1 and tRFCsb take 10 bits, the rest 6.
   * - ``u_dfi_regs.g_register[0:6].stored``
     - 224
     - clk_dfi, gated per write
     - configuration
     - 172 of 224
     - 52 unimplemented bits are written 0.
   * - ``u_dfi_regs.wdata_xq``, ``rsp_rdata_xq``
     - 64
     - clk_dfi
     - crossing capture and launch
     - yes
     - Crossing rules towards and from clk_reg.
   * - ``u_reg_port.wdata_q``, ``addr_q``, ``reg_rdata``
     - 80
     - clk_reg
     - pin registers
     - yes
     - 2 ns port budgets.
   * - ``u_reg_port.rbus_wdata``, ``rbus_addr``, ``rbus_write``
     - 47
     - clk_reg, enabled by ``issue``
     - register bus
     - no
     - Equal to the pin registers in the one cycle that ``rbus_valid`` is high, because the requester holds its inputs until ``reg_ack``.
   * - ``u_host_regs.wdata_xq``, ``rsp_rdata``, ``log_data``
     - 128
     - clk_host
     - crossing capture, response, state
     - yes
     - ``LOG_DATA`` holds the record until the next ``LOG_INDEX`` write.
   * - ``u_host_port.in_data``, ``in_be``, ``in_addr``
     - 608
     - clk_host
     - pin registers (H1)
     - yes
     - 900 ps of input delay, +481.9 ps on the data pins.
   * - ``u_host_port.h2_data``, ``h2_be``
     - 576
     - clk_host, gated by an H1 write
     - H2
     - yes, (e)
     - Back-to-back fill keeps three writes in flight.
   * - ``u_host_port.h3_data``, ``h3_be``
     - 576
     - clk_host, gated by an H2 write
     - H3, macro write
     - yes
     - The entry is known at the end of H2.
   * - ``g_merge[0:1].u_merge.g_entry[0:11]`` tag, age, poison, state
     - 600 + 600
     - clk_host, gated per entry
     - state
     - yes
     - 12 entries.
   * - ``g_merge[0:1].u_merge.g_entry[0:11].blocker``
     - 72 + 72
     - clk_host
     - state
     - 48 of 72
     - Bits [5:4] are 0 at 12 entries.
   * - ``g_merge[0:1].u_merge.g_adm_row`` pair bits
     - 264 + 264
     - clk_host, enabled per tag load
     - state
     - yes
     - Bank admission of r31.
   * - ``g_merge[0:1].u_merge.h4_mask``
     - 64 + 64
     - clk_host, gated by an H3 write
     - H4 bypass
     - yes
     - Two writes to one entry in consecutive cycles: the mask read in H2 misses the write before.
   * - ``g_merge[0:1].u_merge.lreq``
     - 40 + 40
     - clk_host
     - crossing launch
     - yes
     - Launch of the line request.
   * - ``g_merge[0:1].u_merge.r4_data``
     - 512 + 512
     - clk_host, gated by ``wb_keep``
     - R4
     - one copy, (b)
     - ``wb_valid`` is one-hot and the data is read only in the next cycle.
   * - ``u_return.g_capture[0].line_xq``, ``location_xq``
     - 640 + 38
     - clk_host, gated by ``ret_valid[0]``
     - crossing capture
     - line no, location yes, (a)
     - The gearbox line holds 4 clk_dfi and R1 loads at launch + 3; the location feeds the mark macro address.
   * - ``u_return.g_capture[1].line_xq``, ``location_xq``
     - 640 + 38
     - clk_host, gated by ``ret_valid[1]``
     - skid
     - yes
     - sc1 waits a cycle when both return together.
   * - ``u_return.r1_line``
     - 640
     - clk_host, gated by ``r0_valid``
     - R1 decoder input
     - yes
     - The gearbox line can change at launch + 4, inside R1.
   * - ``u_return.r1_location``, ``r2_location``, ``r3_location``, counters
     - 146
     - clk_host
     - R1 to R3, state
     - yes
     - One return per clk_host cycle.
   * - ``u_correct.stage1_data``, ``stage1_s0``, ``stage1_s1``
     - 640
     - clk_host
     - decode stage 1
     - yes
     - One line per clk_host cycle.
   * - ``u_correct.dec_out_data``
     - 512
     - clk_host
     - R3
     - yes
     - The write-back decision and log read it in R3.
   * - ``u_correct.enc_out_line``
     - 640
     - clk_host
     - S2, encoder output
     - yes, (d)
     - Keeps a line in the gearbox from arriving before cycle 16.

Line path in r31
----------------

Cycles count clk_dfi edges. On the read side t is the launch edge of the
assembled line (an sc1 line in the skid is two edges later from R1 on). On the
write side the WR is on the bus in cycle 0 and t_wrlat is 14. Distances are
median and largest over the bit pairs, sc0 then sc1. Slacks marked (est.) end
or start at a macro pin, whose view is typical only.

===========================================  =====  ==========  ================  ==================  ==========================
stage                                        edge   bits        budget            distance, um        setup slack SS, ps
===========================================  =====  ==========  ================  ==================  ==========================
DFI pins to ``rddata_q``                     t−4    160         909 − 380 ps      104/294, 106/288    +165.3, +144.6
``rddata_q`` to beat words                   t−3    640         1 clk_dfi         25/102, 22/109      +527.7, +532.1
beat words, ``rddata_q`` to ``ret_line_xq``  t      640         1 clk_dfi         5/98, 5/97          +211.8, +220.6 (select)
``ret_line_xq`` to capture                   t+1    640 + 38    1 clk_dfi         2.7/9.9, 2.5/9.5    +563.1, +562.6
capture to ``r1_line`` (R0)                  t+3    640         1 clk_host        6.3/39, 6.7/40      +1,508.4, +1,509.0
``r1_line`` to stage 1 (R1)                  t+5    640         1 clk_host        51/124              +902.6
stage 1 to ``dec_out_data`` (R2)             t+7    512         1 clk_host        30/185              +332.9
``dec_out_data`` to ``r4_data`` (R3)         t+9    512 + 512   1 clk_host        53/191, 54/191      +1,224.4, +1,225.5
``r4_data`` to data macros (R4)              t+11   512 + 512   1 clk_host        31/62, 20/53        +1,285.1, +1,274.7 (est.)
data macros to ``enc_out_line`` (S0, S1)     6      512 → 640   1 clk_host        85/203, 115/233     +458.2, +463.1 (est.)
``enc_out_line`` to stage lines              8      640 → 2560  2 clk_dfi         11/49, 11/55        +1,396.4, +1,423.1
stage lines to ``last_beat_word``            16     160         1 clk_dfi         3.4/14, 3.2/23      +327.1, +251.3 (select)
stage lines, last word to ``wrdata``         14-17  160         1 clk_dfi         21/65, 22/58        +151.6, +157.8 (select)
``wrdata`` to DFI pins                       14-17  160         909 − 360 ps      25/135, 32/148      +171.8, +140.5
host pins to ``in_data`` (H1)                0      512         1,818 − 900 ps    33/85               +481.9
``in_data`` to ``h2_data`` (H2)              2      512         1 clk_host        4.8/62              +1,481.3
``h2_data`` to ``h3_data`` (H3)              4      512         1 clk_host        4.6/63              +1,498.0
``h3_data`` to data macros                   6      512         1 clk_host        47/93, 28/63        +1,188.0, +1,227.6 (est.)
===========================================  =====  ==========  ================  ==================  ==========================

Rows marked (select) have their worst path from a control register
(``launch_wait``, ``send_slot``, ``send_count``) through the wide select, not
from the data. The worst path into ``r1_line`` as a whole starts at
``ret_pending_xq[0]`` (+767.4 ps), and the worst into stage 1 from
``r1_line`` is the syndrome S1 (+902.6 ps). The host path rows count clk_dfi
edges from the edge at which ``in_data`` takes the request.

The read data enters at the south centre, runs to the register columns at the
east edge (x near 240 um) through the capture and decoder, and returns west to
the merge macros in two rows (y = 37 and 67 um). Wire on that way costs 1.1 to
1.2 ps per um at SS (slope over 0.4 to 185 um, intercept 20 to 31 ps). For the
registers that only carry a line along it, the layout of r31 shows:

* ``rddata_q`` is needed by the wire. Merged with the beat-word leg (25 to
  102 um, about 270 ps after the clock-to-output), the pin path would end near
  −130 ps (estimate).
* The sc0 capture is not needed by the wire. Its two legs (125 ps and 75 ps)
  fit one clk_dfi period with about +490 ps.
* ``r4_data`` is not needed by the wire (317 ps and 334 ps in 1,818 ps), only
  by the schedule, once.
* ``h2_data`` and ``h3_data`` are not needed by the wire (87 ps and 142 ps),
  only by the schedule.
* ``enc_out_line`` is not needed by the wire (997 ps and 229 ps within the
  1,818 ps crossing, about +230 ps), only by the schedule.
* ``wrdata`` is needed by the wire. The path from the stage lines to the pins
  would take about 1,080 ps against 549 ps.

Not read or not measured
------------------------

* The installed OpenROAD cannot read ``final.odb`` of r31 (newer database
  schema), so ``final.def`` was read with ``final_SS.spef``. The worst slack of
  the whole block was not read again.
* Only setup at SS was read. Hold at FF, and in particular the hold of the new
  ``ret_line_xq`` to ``r1_line_xq`` crossing after (a), was not.
* No RTL was changed, so nothing was simulated, synthesized, proven equivalent
  or laid out. The areas are flop counts times 0.365 um2.
* The per-um delay was fitted on one wire stage only. The estimates for
  merged stages add the legs of r31 and ignore the resizing a new layout would
  do.
* Distances to macros use the middle of the west pin edge, not each pin.
* Groups under 32 bits (the scrub walk, the write stage, the clock generator
  and the small control registers, 1,164 flops in all) were not reviewed.
