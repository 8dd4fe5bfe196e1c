===============================
Salatiga-RSE: specification
===============================

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine of one
DDR5-4400 RDIMM channel in a serial memory buffer. Two engines sit in each
buffer. The channel has two 40-bit subchannels (sc0, sc1), each with two ranks
of 32 banks (8 bank groups of 4) built from ten x4 devices, eight for data and
two for check symbols. The engine owns the DFI command bus and all write data
of both subchannels. The host scheduler offers ACT, RD and PRE one slot at a
time, and every DRAM write comes from the engine's merge buffers. The PHY and
the host read path are outside.

The block is one flat level, ``salatiga_rse``, in ASAP7 with 22 SRAM macros and
about 82,000 cells (estimate). One level keeps the three synchronous clock
trees in one database, where they can be balanced against each other.

What the ports and registers show is given in *Salatiga-RSE: the interface*.
This document gives how the block is built and where its sizes come from.
Figures marked *(est.)* rest on estimates or on the typical-only SRAM views, and
are replaced by measured ones at first synthesis or placement.

Clocking
========

=========  ==========================  =======  =========================================
clock      source                      period   used by
=========  ==========================  =======  =========================================
clk_dfi    pin ``clk_dfi``, chip PLL   909 ps   DFI, command queues, arbiters, bank state,
                                                refresh, gearboxes
clk_host   divide by 2 in rse_clkgen   1818 ps  host port, merge buffers, return path,
                                                correction, scrub, marks, log
clk_reg    divide by 4 in rse_clkgen   3636 ps  register port front end
scan_clk   pin ``scan_clk``            10 ns    every flop, in the shift mode only
=========  ==========================  =======  =========================================

Divider and phases
------------------

Both divided clocks come from one pair of divider flops clocked by the root. The
state {clk_reg, clk_host} runs 11, 10, 01, 00, so clk_host rises on every
second root edge and clk_reg on every fourth, both on the edge that enters 11.
Every clk_reg edge is therefore a clk_host edge, and both are clk_dfi edges.
A 2-bit counter in the clk_dfi domain mirrors the divider (counter 0 on the
edge that enters 11) and gives the phase enables:

===============  ========  ============================================================
signal           domain    1 in
===============  ========  ============================================================
phase_host       clk_dfi   the clk_dfi cycle that ends on a clk_host edge (counter 1, 3)
phase_reg        clk_dfi   the clk_dfi cycle that ends on a clk_reg edge (counter 3)
launch_reg       clk_dfi   the clk_dfi cycle one before a phase_reg cycle (counter 2)
phase_reg_host   clk_dfi   the clk_host cycle that ends on a clk_reg edge, changing only
                           between clk_host edges
===============  ========  ============================================================

``phase_host`` and ``phase_reg`` also leave the block from registers next to
their pins (north and west), so that logic outside knows which clk_dfi edges
are divided edges.

Clock muxes and root delay
--------------------------

Each of the three roots passes one clock mux (rse_clock_mux, an AO22 with a
static select) that takes ``scan_clk`` when ``test_mode`` is 1. The divided
clocks start at a divider flop's output, so the clk_dfi root gets a fixed delay
(rse_clock_delay, two buffer stages) that stands for the flop's
clock-to-output. All three trees then start near level at their mux outputs,
and the tree builder only has to balance like with like. The SDC creates
``clk_host`` and ``clk_reg`` as generated clocks on the mux outputs.

The clock tree stage sizes these cells. The muxes, the divider flops and the
divider inverters are SLVT, and the root delay's second stage is a plain SLVT
buffer, because clk_dfi's tree has the most registers and ends latest. The
divided mux inputs drive nothing but the mux, and the phase logic takes the
divider outputs through a buffer of its own. Roots that end early are then
delayed with buffers until every tree's mean arrival is within 12 ps of the
latest.

Insertion and skew
------------------

The specification's limits are 380 ps of insertion for clk_dfi, 450 ps for the
divided clocks, and 60 ps of skew inside each domain and between domains at
crossing flops. Because the roots start level, all three trees are built to
the same target, and the 70 ps that the divided clocks may take extra is
margin for the divider branch.

=============================  ===========  ===========  =========================
stage                          clk_dfi      divided      routed, SS (run r09)
=============================  ===========  ===========  =========================
pin to rse_clkgen              20 ps        20 ps        2 ps
matched delay or divider flop  50 ps        50 ps        84 ps (root delay)
clock mux                      25 ps        25 ps        24 ps (clk_dfi mux)
tree to the flops              ≤ 285 ps     ≤ 285 ps     about 220 ps
total                          ≤ 380 ps     ≤ 380 ps     337 ps clk_dfi, 334 ps
                                                         clk_host, 335 ps clk_reg
limit                          380 ps       450 ps
=============================  ===========  ===========  =========================

The clk_dfi and divided columns are the allocations *(est.)* from the SS library. The
last column gives one clk_dfi path of the routed layout of run r09 and the
largest insertion at register clock pins from the project's clock report on
that layout. The root delay is longer than its allocation because the balance
of the trees, not the divider alone, sets it. The SRAM clock pins of
clk_host are reached at up to 362 ps there, an estimate, since the SRAMs have a
typical view only. The crossing report gives the skew found at crossing flops.

The tree builder would give the SRAMs a macro tree of their own, so their clock
pins are taken off clk_host while the trees are built. Each macro then gets a
leaf buffer of its own beside the nearest register leaf of its clock, fed from
the same net, which drives the wire to the macro. With the buffer at the macro
pin instead, that wire hung on the leaf's input net and the SRAM pins came up to
50 ps after the flops (run r24). Placed beside the leaf, the 40 SRAM clock pins
arrive within 329 to 341 ps at SS, and the skew of each domain with its SRAMs
is at most 29.5 ps at SS and 29.3 ps at FF (run r27, estimates for the SRAM
pins). The layout is held to 50 ps of skew, 10 ps under the specification's
limit.

Resets
======

The reset pins ``rst_dfi_n``, ``rst_host_n`` and ``rst_reg_n`` are asynchronous.
Each passes a two-flop synchronizer (rse_sync2) in its own domain and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. Units see
one active-high reset per domain. Datapath registers that need no reset value
get none.

=============  ===================  ============================================================
pin            minimum assertion    why that length
=============  ===================  ============================================================
rst_dfi_n      64 clk_dfi cycles    the PHY returns every read issued before the reset (RL of
                                    18 cycles, a 4-cycle burst and its own latency), and the
                                    hold reaches both divided domains for at least two of their
                                    edges plus their pipeline depth
rst_host_n     32 clk_host cycles   every granted engine read returns and every granted write is
                                    sent (t_wrlat of up to 34 cycles and a 4-cycle burst) while
                                    the clk_dfi side flushes, so ready can return at the release
rst_reg_n      4 clk_reg cycles     two synchronizer stages, the reset edge and one cycle to
                                    clear the front end
=============  ===================  ============================================================

clk_dfi domain
--------------

The divider runs through every reset. It is cleared once, in the first clk_dfi
cycle after the synchronized ``rst_dfi_n`` is released, and counts from then
on. The clk_dfi domain leaves reset on the fourth edge after the clear where
the counter becomes 3, so its first working cycle ends on a clk_host and
clk_reg edge, and the divided phase after every reset is the same. The wait of
three clk_reg edges lets the register port leave its unknown power-up state
before the clk_dfi domain samples the register bus.

The plan first cleared the divider at reset entry. That state follows an
unknown power-up state, so a four-state simulation cannot show it cleared, and
a clear at entry can come while the host domain still runs. The release edge
always follows a known synchronizer state, and at that time the host and
register domains are still held in reset, so the one divided cycle that the
clear may shorten does no harm.

A clk_dfi reset holds the host and register domains in reset through timed
paths from clk_dfi. The hold starts about two clk_host cycles after the
clk_dfi reset and ends 32 clk_dfi cycles (8 clk_reg cycles) after its release.
The host domain then leaves reset 35 clk_dfi cycles, and the register domain
37 cycles, after the clk_dfi domain.

clk_host domain
---------------

``rst_host_n`` alone resets the clk_host domain: merge entries, the host port,
the return path, scrub, marks and log pointers, and the clk_host registers.
The macros keep their contents, and the write stage has no reset. The clk_dfi
side sees the host reset through ``host_rst_dfi`` and flushes the engine's
state there:

* the command queue is emptied, and no credits are returned for the flushed
  entries (the host side starts again with 16)
* lines fetched for WRs that were not granted are dropped
* returns of engine reads granted before or during the reset are dropped.

Every WR granted before the queue is emptied, including those granted after
the reset has reached the clk_host domain, is sent with the merged line of its
entry (see `Gearbox`_).

DRAM timing registers, bank state and refresh carry on, and offers are still
granted. ``host_req_ready`` is cleared on the edge that asserts the reset (edge
3, counting the first edge that samples ``rst_host_n`` low as edge 1), so it is
0 when sampled at edge 4, and it stays 0 until the clk_dfi side reports itself idle (no engine read outstanding,
no write data pending) on both subchannels. Returns of offered RDs do not count. The domain leaves reset on a
clk_host edge that is not a clk_reg edge, so its first working edge is a
clk_reg edge.

clk_reg domain
--------------

``rst_reg_n`` alone aborts a register access in progress (no ``reg_ack``) and
changes no setting. The front end keeps a pending flag per target through its
own reset, so a late answer to the aborted access cannot complete the next
one. A request held through the reset is not answered and must be raised
again.

Modes
=====

=======  =========  =======  ==============================================================
mode     test_mode  scan_en  behaviour
=======  =========  =======  ==============================================================
func     0          0        normal operation, all three clocks from the divider
shift    1          1        every flop on scan_clk through the three muxes, dividers
                             bypassed, synchronized resets held inactive, macro enables low
=======  =========  =======  ==============================================================

Each mode has its own constraint file. The shift mode times every chain at
100 MHz, with the scan ports at 40% of the period.

Crossings
=========

Every path among clk_dfi, clk_host and clk_reg is timed at the divider's edges.
There are no clock groups, false paths or synchronizers among them. Each
multicycle is backed by an enable in the RTL, and every crossing register has
a name ending in ``_xq``, so the constraints and the crossing report can find
it. Nothing else uses that suffix. Two clk_host registers of rse_host_regs
(``rsp_done`` and ``rsp_rdata``) follow the clk_host to clk_reg launch rule
without the suffix. They therefore keep the default check of one clk_host
period, which is stricter than their multicycle, and the testbench checks
below do not watch them.

==================  =============================================  ==========  ==========  ==========
path                RTL rule                                       setup       hold        counted in
==================  =============================================  ==========  ==========  ==========
clk_host, clk_dfi   capture enabled by phase_host                  2 (-end)    1 (-end)    clk_dfi
clk_dfi, clk_host   launch only on clk_dfi edges that are not      1           0           clk_dfi
                    clk_host edges (``!phase_host``)
clk_reg, clk_dfi    capture enabled by phase_reg                   4 (-end)    3 (-end)    clk_dfi
clk_dfi, clk_reg    launch only with launch_reg                    1           0           clk_dfi
clk_reg, clk_host   capture enabled by phase_reg_host              2 (-end)    1 (-end)    clk_host
clk_host, clk_reg   launch only in phase_reg_host cycles           2 (-start)  1 (-start)  clk_host
==================  =============================================  ==========  ==========  ==========

Paths are given as launching clock, capturing clock. Rows with setup 1 and
hold 0 need no exception, since the default check already is the one clk_dfi
period that the path has.

* A clk_host signal held for one clk_host cycle is captured exactly once by a
  ``phase_host`` capture, and the clk_dfi side acts on it only in the cycle
  after the capture, because the captured value holds for two clk_dfi cycles.
* A clk_dfi register that launches towards a divided clock changes only on a
  clk_dfi edge that the capturing clock lacks, and is captured one clk_dfi
  period later. Events of the other clk_dfi cycle are collected and launched at
  the next such edge. We launch this way because in zero-delay simulation a
  divided clock rises a delta after the clk_dfi registers of the same edge
  have changed, so a register changing on a shared edge would be seen new in
  simulation and old in silicon.
* The plan had factor 4 for every clk_reg path. Between clk_reg and clk_host
  that allows 7272 ps for a transfer that has 3636 ps, so those paths have
  setup 2 and hold 1 counted in clk_host periods, and factor 4 is kept only
  towards clk_dfi.
* A clk_host to clk_dfi path without a ``phase_host`` capture, and every
  launch from clk_dfi towards a divided clock, has one clk_dfi period. Those
  paths are a register and a wire, or a register and one level of logic.

The testbench checks each row of the table on every ``_xq`` register
(``make bench-crossings``). A register may change only on the clk_dfi edges
that its row allows, and those edges are found from the divided clocks
themselves rather than from the phase enables. The checks read registers
inside the block, so they run on the RTL only and are not part of the sign-off
bench, which also runs on the netlists.

Configuration registers live in the domain that uses them: DRAM timing in
clk_dfi, merge, scrub and log control in clk_host. The clk_reg domain holds
only the port front end, which passes one access at a time to its target over
a register bus held for the whole access.

Units and pipelines
===================

==============================  ========  ======  ============================================  ==========
unit                            domain    copies  function                                      cells
==============================  ========  ======  ============================================  ==========
rse_clkgen, synchronizers       clk_dfi   1       divider, muxes, phases, reset control         0.2k
rse_dfi_gearbox                 clk_dfi   2       beats to lines and back, two staged write     9.5k
                                                  lines, read return order
rse_bank_state                  clk_dfi   2       64 banks (open flag, row, timers), rank and   13k
                                                  bank-group windows, data-bus window,
                                                  registered ready bits
rse_refresh                     clk_dfi   2       per rank interval, credit of ±4, same-bank    1.5k
                                                  rotation or all-bank refresh
rse_arbiter, command queue      clk_dfi   2       16 line requests, early ACT and PRE, one      7.5k
                                                  command per slot
rse_host_port                   clk_host  1       pin registers, H1 to H3, ready, probe answer  3k
rse_merge_buffer                clk_host  2       entries (tag, state, age, two compares),      36k
                                                  allocation, drain, scrub claim
rse_return_path, rse_correct,   clk_host  1       eight RS(10,8) decode lanes, device           12k
rse_write_stage                                   agreement, poison, eight encode lanes
rse_scrub, rse_marks,           clk_host  1       patrol walk, mark table, error log            3k
rse_error_log
rse_reg_port, register targets  all       1       front end, register bus, registers            3k
total                                                                                           88.7k
==============================  ========  ======  ============================================  ==========

The counts in the table are the planned budgets at 64 entries. The first
syntheses (runs r01 and r02) measured 134,280 cells at 64 entries with the first
clk_dfi channels and, after those were cut to about 26,000 cells each, 116,598
at 64 entries and 81,764 at 12. An entry costs about 148 cells a subchannel
plus its share of the selection logic. MERGE_ENTRIES is set to 12, the value in
its range nearest 82,000 cells; 64 entries would not fit one sign-off level on
this machine.

Host port
---------

============  ================================================================
stage         work
============  ================================================================
H0            pin registers (``host_req_*`` when valid and ready)
H1            compare against every tag of the subchannel and against the write
              in H2
H2            resolve: merge into an open entry or allocate one, read the mask
              macro, answer a probe
H3            write the data macros under the byte enables and the mask macro
H4            full-line detect from the new mask (bypassed into the next H3)
============  ================================================================

On a hit the mask macro takes all ones under the byte-enable mask. On an
allocation the whole mask word is written (the byte enables, under a full
mask), so a reused entry never keeps an older mask.

``host_req_ready`` is registered. It is 1 only while, in each subchannel, the
entries that host writes use plus the writes at the port and in H1 to H3 are
fewer than the smaller of the occupancy limit and MERGE_ENTRIES less the scrub
reserve. The patrol claims only entries above that share. The
port counts as a write whenever ready is 1, since its subchannel is unknown
before H0. Ready is also 0 in the cycle after a return is announced (R1), so
that no host write is in H3 when that return writes the macros. Two more
conditions bound residency, the rate limit and the bank admission rule (see
`Residency and occupancy`_).

Merge entries
-------------

======== ====================================================================
state    meaning
======== ====================================================================
FREE     unused
OPEN     allocated by a host write, merges later writes to its line
RMW      selected as partial, RMW read queued, waiting for the return
COMPLETE full line (return merged, or a scrub line corrected), WR not queued
WRITE    WR queued, waiting for its grant
SCRUB    claimed by the scrubber, scrub read queued, waiting for the return
======== ====================================================================

Rules:

* Closing blocks merging only. An entry stops merging from the cycle the drain
  selects it, and a write that matched it at H1 checks again at H2 and
  allocates instead. Entries in RMW, COMPLETE and WRITE stay visible to read
  probes and to the scrub check until their WR grant reaches the buffer.
* A write to a line whose entry is closed allocates a new entry that is
  blocked until the old entry's WR grant, so it drains after it.
* A partial entry waits 16 cycles after allocation before it can drain, so
  that writes to one line can merge, unless it becomes full or urgent first,
  or no write can reach it: while the buffer is at its occupancy limit, and
  while the port is shut, that is ``host_req_ready`` has been 0 for four
  cycles (the last accepted write has then passed H3, so every entry knows
  whether it is full).
* An entry becomes urgent at ``MERGE_CTRL`` urgent age (192 by default,
  256 less the worst drain time with one same-bank refresh).

Drain
-----

The drain picks one entry at a time and writes its line request to the
clk_dfi queue, which returns credits. Urgent entries go first. Otherwise it
stays on one rank for a batch of requests, choosing a bank group other than
the last one where it can, and then changes rank, to amortize the bus
turnarounds. The batch length sets the throughput (see `Throughput bound`_).
A scrub claim takes the request slot in its cycle.

Returns
-------

========  ======================================================================
stage     work
========  ======================================================================
capture   return from the gearbox, launched on a non-clk_host edge. Both locations
          are captured, and the line of sc1 is held in a skid register. The
          line of sc0 is read from the gearbox's return register, which holds
          for at least four clk_dfi cycles
R0        one return selected, mark table read, return announced to the merge
          buffer for write-backs
R1        decoder input with the mark, loaded three clk_dfi cycles after an
          sc0 launch, and three or five after an sc1 launch
R3        decoder output, write-back decision, log record, counters
R4        data macros written (WB_MERGE under the inverse of the current mask,
          WB_FULL whole line) from one data register that serves both
          subchannels, since at most one line is written back in a cycle
========  ======================================================================

Each subchannel returns at most one line per two clk_host cycles, and the
return path takes one line per clk_host cycle. A return has priority on its
subchannel's macro write port and mask read port. It is written under the
inverse of the entry's mask as read in R3, with any write in H1 to H3 already
merged, so bytes set by the host are never overwritten by read data.

Correction path
---------------

One line per clk_host cycle, shared by both subchannels, with no stall. Lane k
decodes codeword k (syndromes S0 and S1 over GF(2^8) with 0x11D, then log
tables). The lanes must agree on one failed device. With a mark, the marked
device is corrected as an erasure and a second error is detected. Each line is
clean, corrected or uncorrectable, and every line that is not clean is logged
with its location. Encoding computes two check symbols per codeword. The code
and its decode rules are in *Salatiga-RSE: the interface*, section *Line and
codeword layout*.

Poison
------

An uncorrectable RMW return keeps the host's bytes and poisons each codeword
that the host did not cover in full. The encoder computes the check symbols of
the stored data and XORs 0x01 into both, which gives S0 = 0 and S1 = 0x27. No
correctable or clean codeword has S0 = 0 with S1 ≠ 0, and a mark cannot explain
it either (it would need S1 = α^m · S0 = 0). A fixed check pattern, as first
planned, would decode clean or correctable for about one data value in 26.
Uncorrected data is never re-encoded with valid check symbols.

Scrub ordering
--------------

* A scrub read is issued only for a line with no merge entry and no host write
  in H1 or H2, and only when a reserved entry and a credit are free.
* The scrubber holds its request until the buffer answers, or until
  ``SCRUB_CTRL[0]`` is cleared. The claim waits while an entry or a write in
  H1 or H2 holds another row of its bank (see `Bank admission`_).
* The scrub line is compared at H1. A host write to it while it is in SCRUB
  cancels the write-back, and the host write allocates its own entry.
* A corrected scrub line is written back through its reserved entry like an
  RMW return (WB_FULL), unless cancelled. A later host write to it allocates
  behind it and drains after it.
* An uncorrectable scrub line is logged and raises ``reg_irq``, with no
  write-back.

Command queue
-------------

Each subchannel has a queue of 16 line requests in clk_dfi, filled through
``phase_host`` captures with credits going back. Every entry can request PRE
and ACT for its bank as soon as it arrives, so precharge and activate time
(tRP + tRCD, 36 clk_dfi cycles) is hidden behind the requests ahead of it.
The selected command is registered ahead of the arbiter. Four entries, as
first planned, hide about 16 cycles at one command per 4 cycles.

Rows are left open until a queued request or refresh needs another row in the
bank. Bank state keeps the row of the last ACT of each of the 64 banks, and a
request looks up the row of its bank once, when it enters the queue. Each
entry then holds a registered row-hit flag, which every later ACT to its bank
sets or clears by comparing rows, and which every precharge or refresh of its
bank clears. An entry with the flag set issues its RD or WR without PRE and
ACT, whichever source opened the row. This matters most for read-modify-write,
whose WR follows the read of the same line 40 to 60 cycles later and usually
finds the row still open.

Slot decision
-------------

Each subchannel has one command slot per clk_dfi cycle. The arbiter takes the
registered offer, the registered ready bits, the registered queue pick and the
refresh request, and loads a grant register in one clk_dfi cycle. The grant
drives the DFI command registers. Ready bits lag the grant by one cycle, so in
the cycle after a grant the arbiter masks every command to the granted rank
and, after a RD or WR, every RD and WR of the subchannel. While a rank's
refresh is urgent, every offer and engine command to that rank is held, so
neither ACTs nor CAS commands can keep restarting tRAS, tRTP or tWRPRE, and
the rank that became urgent first is refreshed first (see the slot-pipeline
model). The hold is registered from the refresh credit of the next cycle, so
it ends in the slot decision that follows the REF. From its PREsb or PREab to
its REF, a refresh keeps the prepared bank index of the rank (every bank after
PREab) in a register, which masks ACT offers to those banks and the queue's
ACT ready bits, so they stay closed for the REF. The slot report leaves one
cycle later from a copy of the grant register near the north pins.

Gearbox
-------

Each gearbox turns a 640-bit line into four 160-bit DFI words and back, keeps
the order of every RD (the host's included) for the returns, and stages two
write lines.

A WR's line is read from the merge macros, encoded and stored in one of the
two staging slots after a stage request from the gearbox. Lines arrive in the
order of their requests and fill the slots in turn, and WRs are sent in the
same order. Counting clk_dfi edges from the end of the request cycle *R*:

===========================  ==================================================
step                         edge
===========================  ==================================================
request launched             *R*, or *R* + 1 for a request in a phase_host cycle
captured in clk_host         ≤ *R* + 2
stage read (S0)              ≤ *R* + 4, ≤ *R* + 6 for sc1 in the skid
write data register (S2)     ≤ *R* + 8
stored in its slot           *R* + 7 to *R* + 10
===========================  ==================================================

The send decision for the first beat falls in cycle *G* + t_wrlat − 2 of a WR
granted in cycle *G*, and the line must be in its slot then. The slot is free
again from the edge that ends cycle *G* + t_wrlat + 1, when the last beat moves
to its own 160-bit register. Two modes follow from this, chosen by t_wrlat.

* From t_wrlat 13 up, the WR grant is the stage request (*R* = *G*), and the
  line is in its slot by cycle *G* + 11. Line *k* + 2 is stored no earlier
  than edge *G*\ :sub:`k+2` + 7 into the slot of line *k*, so a WR needs
  t_wrlat − 6 cycles after the WR two before it. The gearbox counts the WRs of
  the last t_wrlat − 9 cycles into ``write_ok``, which the queue's registered
  ready bits take. A WR is granted two cycles after its ready bit is loaded
  at the earliest, and no CAS command can be granted in between. At the reset value
  14 a WR needs 8 cycles after the WR two before it, which WRs 4 cycles apart
  always have, so the schedule at the reset values is that of two staged lines
  without the check. At 34 two WRs can go in 28 cycles.
* Below t_wrlat 13 the line must be staged before its WR. The queue offers its
  oldest WR whose line is not fetched, and the gearbox takes it as a stage
  request in a cycle that is not a phase_host cycle, once fewer than two
  fetched lines are still waiting for their last beat. It takes at most one
  in two clk_host cycles, as the write stage's skid needs. The queue then grants
  only its oldest WR, and only while that WR's line is in its slot, so WRs go
  in fetch order. A slot serves one WR in about t_wrlat + 15 cycles, so two
  WRs go in about 18 cycles at t_wrlat 3 and 27 at 12.

The merge entry is freed when the WR grant reaches the merge buffer, not by the
stage read, so a probe sees the line until its WR is issued in both modes.

The write stage has no reset. Every WR granted before a host reset reaches the
clk_dfi side is read, encoded and sent with the merged line of its entry, whose
macros and poison flags keep their contents through the reset. The gearbox
keeps the lines of granted WRs. The queue drops its WRs, so the gearbox clears
the lines fetched for WRs that were not granted and drops those still on their
way as they arrive.

An assertion in the gearbox fires if a line would overwrite a staged line that
has not been sent. A line that is not in its slot at its send decision is
replaced by a poisoned line and sets the sticky status bit. With the two modes
above this does not happen for any timing within the ranges of
*Salatiga-RSE: the interface*.

Memories
========

=============  =============================  =====  ==================================================
use            macro                          count  organisation
=============  =============================  =====  ==================================================
merge data     fakeregfile_64x64 (two-port,   16     per subchannel, macro d holds device d's bytes of
               bit mask)                             the eight codewords of each entry
byte masks     fakeregfile_64x64              2      one per subchannel, one bit per byte of each entry
marks          fakeram7_256x32                2      one per subchannel, by rank, bank and row[17:16]
error log      fakeram_256x64                 2      one per subchannel, ring of 256 records
=============  =============================  =====  ==================================================

Every macro is clocked by clk_host and sits behind a wrapper (rse_sram_2p,
rse_sram_1p) that holds its enables low in ``test_mode``. The kit's models of
these macros lack their LEF pins or OR their writes, so the project has its own
behavioural models to the LEF pins. Their Liberty is a typical view only, so
every timing figure at a macro pin is an estimate.

Floorplan
=========

Outline
-------

The die is a 2:1 rectangle, long side horizontal, with a margin of 2.16 um
around the core for the pins. The core holds cells, taps and macros at 66%
utilization once placed:

   A_core = (g · A_cells + A_macros) / (0.66 − s_taps)

   H_die = (3m + sqrt(m² + 2 A_core)) / 2, W_die = 2 H_die

where m is the margin, s_taps = 0.005 is the share of the tap and end cells,
and g = 1.03 is the growth of the cell area in placement repair. Registers
count at the size of their scan equivalents, which replace them before
placement. The outline was derived at RTL freeze with these figures
(synthesis of run r09, 83,490 cells at 12 merge entries) and is fixed from
then on. The floorplan script sets the core directly and only reports the
synthesized utilization against it, and the specification's die-area goal
(35,010 um² at most) holds the block to it. A later netlist that is too dense
for the outline is shown with the congestion map and the utilization figures
and listed, and the outline is not grown.

=================  ============================================================  ===========
term               value                                                         area
=================  ============================================================  ===========
A_macros           18 × 8.36 × 28 + 2 × 8.36 × 42 + 2 × 16.72 × 42 um²           6,320 um²
A_cells            synthesized, registers at scan size                           15,030 um²
A_core             (1.03 × 15,030 + 6,320) / 0.655                               33,283 um²
die                H = 132.25 um, rounded to 132.30 um, W = 264.60 um            35,006 um²
core               474 rows (127.98 um) by 4,820 sites (260.28 um)               33,311 um²
=================  ============================================================  ===========

The core is snapped to an even number of rows (0.27 um) and to the site width
(0.054 um). Placement of run r09 reported 66% utilization, and the routed
layout 70%, after the clock trees and the hold buffers of routing. The RTL
then grew with the changes after the freeze, and runs r24 to r31 placed at 69
to 71%. Run r38, with the line registers of run r37 taken out, places at 67.8%
and routes at 71.3%.

Macros
------

=================  =============  ===========  =========  =========================  =====
macro              size (um)      signal pins  of which   pin edge, layer            count
                                               inputs
=================  =============  ===========  =========  =========================  =====
fakeregfile_64x64  8.36 x 28      208          144        west, M4, 0.096 um pitch   18
fakeram_256x64     16.72 x 42     139          75         west, M4                   2
fakeram7_256x32    8.36 x 42      75           43         west, M4                   2
=================  =============  ===========  =========  =========================  =====

All supply pins are M4 bars across the macro, so M5 straps run over every
macro. Each macro has a halo of 1.08 um and, on its pin edge, a pin channel
covered by a soft blockage, so that global placement leaves it to the hold
buffers that repair adds. The channel holds five hold buffers (0.0875 um²) per
input pin at half density, plus 1 um for the pins' escape on M4, and is at
least 3 um wide:

   w_ch = max(3, ceil(5 · n_in · 0.0875 / 0.5 / h_macro + 1)) um

As a check on routing, half of the pins turning north or south need
(n_pins / 2) / (0.7 · (1/0.036 + 0.8/0.048)) um of vertical M3 and M5 tracks
(70% use, a fifth of M5 taken by straps).

=================  =======  ========  ===========
macro              buffers  channel   routing need
=================  =======  ========  ===========
fakeregfile_64x64  4.50 um  6 um      3.34 um
fakeram_256x64     1.56 um  3 um      2.23 um
fakeram7_256x32    0.90 um  3 um      1.21 um
=================  =======  ========  ===========

The review found that two two-port macros sharing one channel left about 5 um
for 418 pins, so each two-port macro has its own.

Placement
---------

The line path is sliced by device, because a DFI pin carries one device's bits
of every codeword over time and a merge macro holds one device's bytes.

* The four single-port macros stand as a 2 x 2 block on the west edge, the two
  log macros at the edge and the two mark macros east of them, all mirrored
  (MY) so that their pins face east into their channels. sc0 is below the
  middle of the core and sc1 above it. The block is 1.08 + 16.72 + 3 + 1.08 +
  8.36 + 3 = 33.2 um wide and 86.2 um tall, and the register port pins use the
  19 um above and below it, beside the scrub, log and register port logic.
* Ten device columns fill the rest of the core, (253.8 − 33.2) / 10 = 22.1 um
  each, in the order 0 1 2 3 8 9 4 5 6 7 from west to east. Column *d* holds
  the DFI data pins of device *d* for both subchannels, its gearbox bits, its
  part of every decode and encode lane, and the host data pins of its bytes.
  Only syndromes, error values and positions, and encode terms run east and
  west.
* In each data column the sc0 and sc1 merge macros are stacked about the
  middle of the core (R0, pins facing west into their own channel). The
  macro and its channel are centred in the column and take 14.4 um of its
  22.1 um. The stack is 58.2 um tall.
* Column 8 holds the sc0 mask macro in the lower position and column 9 the sc1
  mask macro in the upper one. The two centre columns also hold the lane
  decode core, the DFI command pins, the command queues and the arbiters, so
  the slot decision crosses the die at most once.
* The south band below the macros (33 um) holds the gearboxes and, on either
  side of the centre, bank state and refresh. The north band above them
  (33 um) holds the host port registers, H1 to H3 and both CAMs.

Whether the bands hold their units at a usable density is checked at first
placement.

Pins
----

=====  =====  ==========================================================  =================
side   pins   contents                                                    mean pitch
=====  =====  ==========================================================  =================
south  717    DFI of both subchannels (716), ``clk_dfi`` at the centre      0.31 um on 221 um
north  764    host port (621), slot ports (142), ``phase_host``             0.29 um on 221 um
west   88     register port (84), ``phase_reg``, three resets               0.44 um on 39 um
east   35     scan_in, scan_out, scan_en, test_mode, scan_clk               3.6 um
=====  =====  ==========================================================  =================

North and south pins are on M5 and west and east pins on M4. Per data column
the south edge carries 64 data pins of its device (0.34 um) and the north edge
72 host data and byte-enable pins (0.31 um). The two centre columns carry 128
check-device pins, 76 DFI command pins and the clock on the south edge
(0.22 um), and the slot ports, ``phase_host`` and the host control and address
pins on the north edge (188 pins, 0.23 um). Every pitch is at least four M5
tracks. On the west edge the register port inputs are below the macro block
and its outputs, ``phase_reg`` and the resets above it.

Routing layers
--------------

Signals use M1 to M7. M4 and M6 carry the east-west buses at the centre, and
M8 and M9 belong to the chip grid.

Cycle budgets
=============

Slot decision
-------------

One clk_dfi cycle of 909 ps, less 25 ps of setup uncertainty, 60 ps of skew and
about 80 ps of register overhead *(est.)*, leaves about 744 ps for a 64-to-1
ready selection, the deadline compares and one priority pick. With the arbiter
at the centre its inputs come from at most half the die. The review found
-15 ps on the first plan, where the decision crossed the die twice.

clk_host to clk_dfi and back
----------------------------

Transfers without a ``phase_host`` capture, and every launch from clk_dfi
towards a divided clock, get one clk_dfi period: 909 ps less 45 ps of
uncertainty and 60 ps of skew at the crossing flops, about 800 ps for
register overhead, wire and at most one level of logic. The divided clocks
arrive through the divider, which the matched root delay cancels to within the
60 ps budget.

Power grid and IR
-----------------

* Followpin rails on M1 and M2, straps on M5, M6 and M7, with M5 also over
  every macro to reach its M4 supply pins.
* The chip grid's M8 and M9 straps are drawn over the block and are its supply
  pins.
* The static IR limit is 3% per rail, 18.9 mV at 0.63 V. We allocate 3 mV to
  M8 and M9 over the block, 8 mV to the M5 to M7 straps and 7.9 mV to the rails
  and vias. The drop of the chip grid above the block pins adds to this and
  belongs to the chip's budget.
* Macro load for the analysis is 1.5 mW per two-port and 2 mW per single-port
  macro, 35 mW in all (55.6 mA at 0.63 V). The logic load comes from the
  sustained workload's activity at first placement.

SLVT
----

At most 32% of the cells are SLVT. Synthesis maps to RVT, and repair moves to
SLVT only on failing paths. The share is checked after each stage.

Scan and clock gating
=====================

* Full scan with 16 chains, each inside one clock domain, so that shift hold
  stays within one balanced tree. Chains are shared among the domains by flop
  count (largest remainder, at least one each), so the register domain gets
  one and clk_dfi and clk_host share the other 15. Within a domain the flops
  are cut into vertical strips of equal count after placement, one strip a
  chain, walked in bands of rows that alternate direction. Once the clock
  trees are built the strips are cut again from the placed flops and walked
  one clock leaf at a time, so that neighbours in a chain mostly share a leaf
  buffer and their SI hops need no hold delay cells. The chains keep their
  domains, lengths and ports.
* Registers are mapped to DFFHQN and swapped for SDFH before placement. Both
  have only QN, so a chain inverts from one flop to the next.
* No chain ends on a synchronizer's first stage. That flop can go metastable
  when it captures its asynchronous pin, and a chain's last flop drives
  ``scan_out`` with no later stage to settle it. Each first stage therefore
  opens its chain, fed from ``scan_in``, and no other flop drives it.
* Each ``scan_out`` is gated by ``test_mode``, so it stays low and carries no
  path in the functional mode.
* Clock gates (ICGx1, test enable from ``scan_en``) stand behind
  rse_clock_gate on register banks of 16 flops or more with a common enable:
  bank timers, merge entry tags, pipeline data registers, gearbox line words
  and configuration registers.

Throughput bound
================

A partial write needs one RD and one WR burst of 8 tCK each, so one partial
write every four clk_host cycles (16 tCK) is 100% of a subchannel's data bus.
Every turnaround is therefore lost for good, and the target of 4.0 can only be
met with none.

The planned schedule alternates ranks in batches: N RMW reads to one rank, then
the N writes of the same lines, then the next batch on the other rank. In
clk_dfi cycles, with the timing registers' values:

* N reads at tCCD_burst = 4, interleaving bank groups to avoid tCCD_L
* last RD to first WR at tRTW = 6, 2 cycles more than a burst
* N writes at 4
* last WR to the first RD of the other rank: tRANK = 5, 1 cycle more.

One batch takes 8N + 3 clk_dfi cycles for N partial writes, so

   c(N) = (8N + 3) / (2N) = 4 + 3 / (2N) clk_host cycles per partial write

=====  ======  ==================================
N      c(N)    note
=====  ======  ==================================
4      4.375
8      4.19
16     4.09    queue depth
31     4.05    the plan's figure
=====  ======  ==================================

The same rank is read again 8N + 8 cycles after its last WR, which meets
tWTR_L (32) for N ≥ 3. The first WR of a line follows its RD by 4N + 2
cycles, which must cover the RMW latency (read return, decode, merge, about
40 cycles *(est.)*), so N ≥ 10. ACTs are issued during the other rank's batch,
one per line, well inside tFAW.

Refresh:

* With same-bank refresh (the default), a rank gets a REFsb every 536 clk_dfi
  cycles (four per 2145), each blocking one bank index in every bank group for
  tRFCsb = 143 cycles, and ACTs of the rank for tREFSBRD = 33. No data-bus
  cycle is lost as long as the drain finds lines outside the blocked banks,
  but the lines of those banks wait up to 143 cycles (72 clk_host) longer.
* With all-bank refresh, each rank is blocked for tRFC1 = 325 of every 4290
  cycles, 15% of the time for one of the two ranks. In that time the batches
  stay on one rank and pay tWTR_S = 24 instead of tRANK, so a batch takes
  8N + 22 cycles. For N = 31 the mean is c = 4.09 clk_host cycles.

The measured figure (``FIGURE partial_write_cycles``) is expected at about
4.05 to 4.1 for batch lengths near the queue depth. If it misses 4.0 after the
schedule is tuned, it stays a listed miss with this derivation. The batch
length of the drain must therefore grow towards the queue depth. At four
partial writes per rank the bound is 4.375.

Refresh shares the rank with the engine. A refresh is pulled in only while
its rank has no queued request, and an owed refresh takes one REFsb set
between engine CAS commands of the rank, on bank indices that no queued line
and no due WR needs. Each merge buffer also registers the rank and bank index
of its entries, of H1 and H2 and of a waiting scrub request, and the refresh
takes them on the next clk_host edge, so a write is seen there about eight
clk_dfi cycles after its acceptance. In the first 512 cycles of an interval,
while at most one refresh is owed, a refresh does not start on a bank index
that those lines need either, so it does not close banks for lines that the
drain is about to send. After that it no longer waits for them, because
steady writes to one bank index would hold its set until the rank fell
behind and then refreshed in bursts (run r45). Once precharged, those banks take no ACT before their
REF, which goes as soon as it is ready. Refresh pulled in whenever the banks
were ready used to send up to 20 REFsb to one rank back to back, each holding
the rank's ACTs for tREFSBRD, so engine lines waited about 350 clk_host
cycles.

The drain picks the oldest entry of its class, forms rank batches of 16
lines, drops the merge hold while the buffer is at its occupancy limit or
the port is shut (see `Merge entries`_), and
holds a line's bank from its request, or a scrub line's from its claim, to
its WR grant against open entries for another row of that bank. No WR then
has to reopen its row.

The bench measures the rate with the sustained workload: the host port always
holds a partial write to a new random line, the subchannel alternates from one
write to the next, and the PHY returns read data 1 to 6 clk_dfi cycles after
``rddata_en`` rises. With the bank admission rule at its reset value of 1 (see
`Residency and occupancy`_), it gives 10.61 to 12.24 clk_host cycles per
partial write at 12 entries (workload seeds 1 to 5) and 11.25 to 12.14 at 64
(seeds 1 to 3), run r48. The figure holds for this traffic only. The rule holds the buffer to the lines that fit one
row per bank, about ten for random addresses at either size, and the round
trip of those lines sets the rate. With the rule off (bank rows 0) the
schedule gives 7.71 to 7.88 at 12 entries and 4.90 to 4.97 at 64 (run r20).
Then at 12 entries the data bus is busy 51% of the time, with 1.00 ACT per
line, and the round trip of each of the 10 host entries sets the rate; at 64
entries the bus is busy 81 to 83%, and the rest is lost to row changes in one
bank, which take 142 clk_dfi cycles from ACT to ACT (ACT to RD 20, RD to WR
about 46, WR to PRE 56, PRE to ACT 20). The target of 4.0 is missed at both
sizes and stays a listed miss. Four schedule changes (queue order, page
policy, drain with admission rules, and refresh and drain, which was taken)
are kept as trial patches or in the RTL with their run records.

Residency and occupancy
=======================

Little's law links the mean residency W (acceptance to DRAM WR, clk_host
cycles), the mean occupancy L and the rate 1/c: W = L · c. The longest
residency exceeds the mean by the lines that one line finds ahead of it in its
own bank, since a bank serves one row at a time and every row change costs
142 clk_dfi cycles, 71 clk_host cycles. No drain order can shorten that: the
lines ahead are older and have to be written too. Residency is therefore
bounded at admission, by three rules on ``host_req_ready``.

Bank admission
--------------

``MERGE_CTRL`` bank rows (reset 1) is the most rows of one bank that the
lines in a subchannel's buffer and in H1 and H2 may hold when a write is
accepted, so a newly accepted line finds at most that many other rows of its
bank ahead of it. Ready is registered and the write on the port in a cycle
with ready = 1 is not decoded until the next, so that write may add a row to
any bank: after a cycle with ready = 1, ready stays 1 only while no bank holds
more than bank rows − 1 rows. At bank rows 1 the port thus takes at most one
request every two cycles while any line is held, and none while a bank holds
lines of two rows. A row counts from the allocation of its first line to the
WR grant of its last. Lines of the row that a line finds are not counted
against it, since they need no row change.

The patrol takes part in the rule as a host line does. A scrub claim waits
while any entry, host or scrub, or a write in H1 or H2 holds another row of
its bank, so its reads never run ahead of a waiting line and never close a
row between a line's RMW read and its WR. While it waits the request counts
as a row of its bank, so at bank rows 1 no further row is admitted there and
the wait ends once the lines already in the bank are written. At bank rows 0,
2 and 3 lines of the row that holds the bank can keep coming, so a request
that has waited 255 clk_host cycles closes the port until it is answered, and
the lines ahead of it then drain. From its claim the scrub line
holds its bank against the drain until it is released or written back. At
bank rows 1 a host line therefore finds a host row or the patrol's row ahead
of it, never both, and the patrol's row costs what a host row costs (RD, then
the write-back of a corrected line).

Bound at bank rows 1, in clk_dfi cycles with the timing registers' values:

==============================================  ======  ===========================
term                                            cycles  note
==============================================  ======  ===========================
close of a finished row still open in the bank    76    WR to PRE 56, tRP 20
one same-bank refresh                             143   tRFCsb; at most one, since
                                                        a bank index is refreshed
                                                        once in 2,145 cycles and
                                                        never while its line is
                                                        queued unless urgent
one other row ahead                               142   ACT to ACT, a host
                                                        or a scrub row
the line itself                                   66    ACT to RD 20, RD to WR 46
data-bus waits of the two reads                   64    tWTR_L after another
                                                        bank's WR, twice *(est.)*
sum                                               491   245.5 clk_host cycles
==============================================  ======  ===========================

The front of the line (port to H3, the 16-cycle merge hold, the drain pick and
the queue, about 46 clk_dfi cycles) runs while the bank closes its old row and
refreshes, so it adds nothing to the sum. The sum is 10.5 cycles under the
bound of 256, a margin that rests on the estimate of the data-bus waits: the
bound holds for any addresses while each of the two reads waits for at most
one WR-to-RD turnaround. The bound holds without offers. Offers of any
deadline can lengthen it.

The data-bus term grows with the lines ahead of a line on the bus, not only in
its bank. At 12 entries at most ten host lines are held, and every run of the
bench stays within the sum. At 64 entries lines that share one row per bank
pass the bank rule, and the rate limit then lets about 50 lines in: the
full-write run at 64 entries waits up to 308.5 cycles (run r48). The bound of
this section therefore covers the 12 entries of this block for any addresses,
and 64 entries only for traffic that the bank rule keeps to about ten lines,
such as the random lines of the sustained workload. A bound at 64 entries for
any addresses needs an occupancy limit that also counts the lines ahead on
the bus, which is not in the design.

At bank rows 2 a line may find two other rows ahead, which adds 142 clk_dfi
cycles (316.5 clk_host cycles in all), and no bound under 256 exists; the
RMW error run at seed 3 waits 257 cycles there behind a same-bank refresh and
two rows (run r24). At 0 the buffer admits any number of rows of one bank.

Rate limit
----------

The mean W = L · c also has to stay well under 256 where a few rows per bank
let L grow, at 64 entries. The buffer counts the lines it writes in each
window of 128 clk_host cycles, and holds its occupancy, with the writes in
the pipeline, under 1.5 times that count, that is under 192 cycles' worth of
the rate it last achieved, or under 8 after an idle window. The limit follows
the achieved rate, so it also holds when a workload concentrated on few banks
drains slower than the planned rate. At 12 entries it binds only in the first
window after an idle buffer, since ten lines drain in far less than 192
cycles.

Occupancy limit
---------------

``MERGE_CTRL`` occupancy limit stays as a fixed upper bound (reset
MERGE_ENTRIES − 2); the entries above it are kept for scrub write-backs. The
sustained workload sets it to 50 where the buffer has more entries, the limit
under (256 − 3N) / c for rank batches of N = 16 at the planned rate, and keeps
the reset value of 10 at 12 entries.

Urgency
-------

An entry becomes urgent at ``MERGE_CTRL`` urgent age, 192 by default: 256
less the longest drain once it is picked, one row change and one same-bank
refresh (about 142 + 143 − 46 of front overlap, 120 clk_dfi or 60 clk_host
cycles *(est.)*, rounded up to 64). Urgent entries go first in the drain and
carry deadline 0 to the arbiter.

Measured
--------

Every host write of every run except refresh and resets is checked against
256, and every accepted write is checked against the bank rows limit
(testbench, every write and bank rows). Run r48, on the RTL of commit
43e5012:

=================================  ============  ===================  =============
run                                bank rows     cycles per partial   longest
                                                 write                residency
=================================  ============  ===================  =============
workload seeds 1 to 5, 12 entries  1             10.61 to 12.24       154 to 195.5
workload seeds 1 to 3, 64 entries  1             11.25 to 12.14       183.5 to 187
RMW errors seeds 3 and 13          1                                  166, 132
scrub seed 4                       1                                  121
bank rows seeds 14 and 15          1                                  158, 146
bank rows seeds 14 and 15          2                                  246, 245
bank rows seeds 14 and 15          3                                  308, 264
bank rows seeds 14 and 15          0                                  270, 294
full writes seed 6, 64 entries     1                                  308.5
=================================  ============  ===================  =============

The bank rows part of the buffer-full run (also run alone as the bank rows
test) sends 160 writes at each value to four rows of two banks in each
subchannel. Test ``one_index`` (steady partial writes to bank index 0 of one
rank in two to four bank groups) keeps every write under 256 at 63 of 64
seeds. At seed 20 a write to a line whose entry the drain had closed waited
for that entry's WR and then for its own read and WR, behind a whole REFsb
set and the WRs of two bank groups at tCCD_L_WR, and took 263.5 cycles. The
sum above counts one other row ahead of a line, not an earlier entry of the
same line, and that run is a listed miss; the RTL before run r45 gives the
same figure there. The full-write run at 64 entries puts every line of a bank
in one row, so the bank rule does not act; the rate limit lets about 50 lines
in, and a line waits up to 308.5 cycles. That run is a listed miss at 64
entries: the rate limit bounds the mean, and at that occupancy the drain's
order leaves the longest wait about 150 cycles above it. The sustained
workload's window figure (``FIGURE residency_max_cycles``) opens four refresh
intervals after occupancy first reaches its limit and lasts four more.

Verification
============

The specification and a SystemVerilog reference model come before the RTL,
and the self-checking top-level testbench is written from *Salatiga-RSE: the
interface*. Its DRAM model checks every rule of the DDR5 rules table and
data-bus occupancy, and a scoreboard checks every byte written to DRAM.

Bench runs
----------

==========================================  ==============================================
run                                         checks
==========================================  ==============================================
sustained workload                          the workload of `Throughput bound`_; prints
                                            ``FIGURE partial_write_cycles`` (≤ 4.0) and
                                            ``FIGURE residency_max_cycles`` over the
                                            window; gives the activity for power
every write                                 in every run but refresh and resets, a host
                                            write whose WR comes 256 clk_host cycles or
                                            more after acceptance fails the run
bank rows                                   in every run but resets, a write accepted while
                                            more other rows of its bank than ``MERGE_CTRL``
                                            bank rows are pending fails the run; the bank
                                            rows part of the buffer-full run sends writes to
                                            four rows of two banks at bank rows 1, 2, 3 and
                                            0, and fails if the pass at 0 never finds two
                                            rows ahead
merge spacing                               two writes to one line at every spacing from 0
                                            to 6 cycles around drain selection
back-to-back fill                           two writes that fill a line in consecutive cycles
                                            from an idle buffer: the line goes out without
                                            an RMW read
buffer full                                 MERGE_ENTRIES 12 and 64, no allocation without
                                            a free entry
entry reuse                                 full write, drain, then a partial write that
                                            reuses the entry must be read first
probe                                       probes of open, closed, complete and granted
                                            entries, and the 8-cycle window
returns and host writes                     streaming writes to one subchannel during RMW
                                            returns; one writer per macro port per cycle
RMW uncorrectable                           two-device error on an RMW read, read-back
                                            decodes uncorrectable, entry freed
poison                                      random data and every mark: a poisoned
                                            codeword always decodes uncorrectable
correction                                  every single-device error on every device,
                                            marked device with and without a second error
scrub and host write                        host write to a scrubbed line at several
                                            spacings; DRAM ends with the host's data
scrub uncorrectable                         log record, ``ERR_STATUS``, ``reg_irq``
scrub auto-mark                             two corrected lines of one region at scrub
                                            interval 1: the region keeps the first mark
write latency                               WRs every 4 clk_dfi cycles with two lines 
                                            staged; no missing-data bit
queue                                       queue never empty while the drain has ready
                                            lines; PRE and ACT requested early
slot                                        offers against refresh and engine commands on
                                            one bank; every issued command legal; a PRE
                                            granted exactly tRTP after its RD; in every
                                            bank, no PRE before tRAS after its ACT
refresh                                     postponed and pulled-in counts within four in
                                            both modes; idle refreshes exactly tREFI apart
                                            once four are pulled in; urgent refresh holds
                                            its rank
refresh preparation                         writes to every bank of one rank, no offers; in
                                            every run, no ACT to a bank that a refresh has
                                            precharged before its REF
refresh starts                              in every run but those with host resets, no
                                            refresh that is not urgent starts on a rank and
                                            bank index for which a host write accepted 16
                                            or more clk_dfi cycles before still waits,
                                            while at most one refresh can be owed and in
                                            the first 512 cycles of the interval
one bank index                              steady partial writes to bank index 0 of rank 0
                                            in two to four bank groups, for 12 refresh
                                            intervals
urgent offer                                offers of deadline 0 or 1 in every slot until
                                            refresh is urgent; an offer to the rank is
                                            granted from the second slot after its REF
resets                                      each reset alone in mid-traffic, all together
                                            from a random state, at minimum length, in each
                                            cycle of a crossing; access in the first cycle
                                            after each; divided edges aligned to the root
                                            after every reset
host-only reset                             queued work flushed; in the own runs
                                            host_reset_scrub of ``make bench-ports``, at
                                            the reset ``t_wrlat`` and at 3, no WR granted
                                            across a host reset is poisoned, patrol
                                            write-backs included
registers                                   every register, access to a domain in reset,
                                            register reset during an access; host register
                                            reads at every clk_dfi offset across the end
                                            of a host reset
==========================================  ==============================================

Models
------

Two Murphi models are run by ``make model`` outside CI, at the smallest size at
which requests collide:

* the merge-entry protocol, with two entries and one line: host write, probe,
  drain selection, RMW read and return, WR grant, stage read, scrub claim and
  cancel as messages, where a message that a state does not expect is an
  error. It checks that DRAM ends with the latest data, that writes stay in
  order and that nothing deadlocks.
* the slot pipeline, cycle by cycle, with the offer register, ready bits, the
  queue pick, refresh and the one-cycle mask after a grant. It checks that no
  illegal command is issued on one rank with two banks in one bank group.

Each counterexample becomes a bench run. A model that runs past five minutes
is cut down, and this section then says what it leaves out. Both models
predate the mends of run r41: the merge-entry model frees an entry at its
stage read, sends the granted lines of a host reset poisoned and has no early
write mode or claim wait, and the slot model has no prepared refresh. The
document Protocol models says what each leaves out.

Own scripts
-----------

* scan shift simulation through every chain in the shift mode
* a short four-state simulation in which no control output is unknown after
  reset
* the crossing report: worst setup and hold slack and the skew of each clock
  pair at each corner, from the routed database
* the floorplan check of utilization, keep-outs, pin sides, macro orientation,
  chains and routing layers against this document
* a timed gate-level simulation of the routed netlist with the layout's delays
  at SS and FF, which checks that every divided clock edge falls on a root edge
  within the skew limit across every reset, at each divider phase
* the layout report: the five worst setup and hold paths of each mode and
  corner, utilization at placement and after routing, the SLVT share, and the
  clock trees and crossings.

A bench run that fails only the residency check counts as a listed miss in the
own bench targets while the open items name it, and fails them otherwise.

Results are kept in the run records. The four-state simulation, the floorplan
check and the scan flush pass on the placed design. The crossing report and
the clock report need the routed database with its parasitics.

Timing register ranges
----------------------

The sign-off bench sends its traffic at the reset values of the DRAM timing
registers. Only its slot-mask case moves the spacings, to 2 and 3, and no run
moves ``t_wrlat`` or ``t_rddata_en``. This is a weakness of that bench: a
latency pipe or a spacing field cut below the ranges of *Salatiga-RSE: the
interface* (for example a write-latency pipe that reaches only ``t_wrlat`` 20)
passes every bench run, the mutants and equivalence.

``make bench-range`` covers the limits with an own testbench on the RTL, with
the DRAM model of the sign-off bench following the programmed values. Each run
writes one setting through the register port, then sends full and partial
writes to 32 lines, some with a stored single-device error, partial writes over
the same lines, offered RDs of 12 of them and a patrol scrub over 16 lines with
stored errors. It checks every line in DRAM and every WR burst, ``ERR_COUNT``
and ``DFI_STATUS``, the data of every offered RD, and that ``wrdata_en`` and
``rddata_en`` are 2'b11 in exactly the four cycles that start ``t_wrlat`` and
``t_rddata_en`` after each WR and RD and 2'b00 in every other cycle. The runs
are the reset values, ``t_rddata_en`` 2 and 33, ``t_wrlat`` 3, 12, 13 and 34,
every 6-bit spacing field at 63, both latencies at their lower limits
together, and both at their upper limits with the spacings at 63. The runs at
``t_wrlat`` 12 and 13 lie on either side of the change between the two write
modes of `Gearbox`_, and the run at 34 with the reset spacings sends WRs 4
cycles apart. ``make bench-range-bad`` cuts the read-enable or write-latency
pipe to 20 stages and must see the cut copy pass at the reset values and fail
at the limit.

These runs use one seed and leave out:

* spacings at their low ends (0 and 1) and mixes of limits other than the
  three listed
* the 8-bit RL and CWL fields, tREFI, tRFC1, tRFCsb and all-bank refresh,
  which stay at their reset values
* a change of the timing registers during traffic, resets and 64 merge
  entries
* the netlists, and residency, rate and throughput, which are not judged

Mutants
-------

The first mutant run caught enough of both draws and left eight survivors. The
bench now catches four of them:

* the clear of a mark-access flag, by host register reads across the end of a
  host reset, where a stray response returns the wrong register;
* a bit of a refresh interval counter, by idle refreshes, which come exactly
  tREFI apart once four are pulled in;
* a bank timer's short spacing, by a PRE offered exactly tRTP after its RD;
* the command queue's preference for CAS commands of the batch direction, by
  the longest residency of the sustained workload, which rises from 249 to
  262.5 clk_host cycles and so exceeds the bound of 256.

The gate-level workload once gave 278 cycles from one of four power-up
states. The cause was the bench's own count of clk_host edges while the
power-up reset was held, and no register of the block (run r18).

The admission rule of run r24 made the residency check too loose to catch the
command queue's CAS preference, and the draw of the changed RTL brought two
more survivors. Two new checks catch those:

* the H4 mask bypass, by a line that two writes fill in consecutive cycles
  from an idle buffer, which must go out without an RMW read;
* the precharge timer of one bank, by a PRE offered two cycles after an
  offered ACT in every bank of both subchannels, which must wait for tRAS.

The mends of run r41 brought two more survivors into the control draw. Both
stay listed below. On the first RTL of the drain and refresh change (run
r45) the control draw held one more survivor: the RD timer of one bank (bank
51 of sc1) started by a RD to any bank of its rank, which only holds that
bank's PRE for tRTP after RDs to other banks. Test ``pre_other_rd`` of
``make bench-ports`` catches it with a PRE offered three slots after a RD to
another bank, which the offer monitor's must-grant check then sees refused.
The draws since run r47 do not hold that mutant.

The draws up to run r47 also held the write-1-to-clear of the missing-data
bits stuck off, which survived because no input within the interface's rules
sets those bits. A WR is granted only when its line will be in its slot at
the send decision, at every ``t_wrlat`` of the range, and a host reset keeps
the lines of granted WRs (see `Gearbox`_). Only a write of ``t_wrlat`` while
the engine is busy, which the interface rules out, can set them. The draw of
the RTL as it stands (run r48) does not hold that mutant.

Six survive that draw and stay listed here until a test catches them:

* the clk_dfi-to-clk_reg launch enable moved by one cycle, which makes the
  launch change on a clk_reg edge. Nothing differs at the ports in zero-delay
  simulation, not even the register latency. The crossing checks of
  ``make bench-crossings`` catch it (every resets run fails), but they read
  registers inside the block and so are not part of the sign-off bench, whose
  mutant run still counts it as a survivor;
* the command queue's preference for CAS commands of the batch direction,
  stuck off. At bank rows 1 the round trip of about ten lines sets the rate,
  so the extra turnarounds slow the schedule without breaking a bound that
  the bench checks; this specification gives no bound on turnarounds;
* the clear of one rank's refresh flag by an engine WR, so that only an RD
  lets an owed refresh take its next set. The flag is also cleared whenever
  the rank's queue runs empty, which at bank rows 1 happens often, so
  postponement stays within four and no port shows the change;
* (control draw) the busy term of the scrub claim stuck off, so that a line
  with an open entry or a host write in H1 is claimed as well as skipped. A
  bench phase that wrote full lines just ahead of the patrol was tried: the
  testbench takes a read of a line with a pending host write for an RMW read,
  so a scrub read whose host write arrived just after the claim, which the
  interface allows, failed the unchanged RTL too, and the phase was not kept;
* (control draw) one rank's refresh flag stuck set, so that an owed refresh
  that is not urgent is never taken while the rank has queued engine
  requests. The interface sets only an upper limit there (at most one refresh
  between engine CAS commands), and postponement still ends at four, where the
  refresh becomes urgent, so no port shows a broken rule;
* (control draw) the urgent-refresh hold of an engine command stuck off for
  one bit of its rank. The queue removes a held rank's commands from its ready
  bits one cycle later, so the arbiter's hold only matters for a pick made in
  the first two cycles of urgency, and the bench learns of urgency only from
  the status register, many cycles later.

RTL freeze
==========

The RTL was frozen at the state of commit ea0483c, with 12 merge entries and
the outline derived in `Outline`_. From then on an RTL change needs a reason
from a report, a review or a failing test. Six changes have been made since,
each for such a reason:

* refresh that yields the rank to queued engine requests, and a drain with age
  order, rank batches of 16 and a bank hold (run r20), at the measured causes
  of the throughput and residency misses (see `Throughput bound`_);
* the auto-mark forward of the marks table (run r21), for a bench case that
  failed on the frozen RTL;
* the bank admission rule, the rate limit and the scrub claim's wait for a
  held row (run r24), for the residency misses of four bench runs at 12
  entries and every run at 64 (see `Residency and occupancy`_);
* the admission rule's pairwise bank and row equality held in registers (run
  r31), for area, proven equal to the rule before it;
* two line registers that the schedule does not need taken out (run r37),
  from the register inventory of run r34;
* the mends of eight faults found at the ports (run r41): the write path at
  every t_wrlat and across a host reset, the patrol's entry share, wait and
  bank hold, the refresh's hold of the banks that it prepared, the end of the
  urgent hold, and the host port's ready at the start of a host reset.

Synthesis and the layout were run again from the changed RTL, inside the
outline, which stays fixed.
