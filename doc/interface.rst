===========================
Salatiga-RSE: the interface
===========================

Salatiga-RSE sits between the host scheduler of one DDR5-4400 RDIMM channel
and the DFI of its PHY. It owns the DFI command bus and the write data of both
40-bit subchannels (sc0 and sc1). The host scheduler offers ACT, RD and PRE
one slot at a time, and every DRAM write is issued by the engine from its merge
buffers. Host writes enter through the host port. Refresh, patrol scrub and
read-modify-write take their slots from the same arbiter as the offers.

This document gives what is seen at the pins and registers. The internal
structure, clocking and floorplan are in *Salatiga-RSE: specification*.

Conventions
===========

* Cycle *n* of a clock is the period that ends on its rising edge *n*. A
  signal "in cycle *n*" is sampled by the block, or is valid from the block, at
  the end of that cycle.
* clk_dfi runs at 1.1 GHz (909 ps). clk_host (1818 ps) and clk_reg (3636 ps)
  are divided from it inside the block and are rising-edge aligned with it.
  Every clk_reg edge is a clk_host edge, and every clk_host edge is a clk_dfi
  edge.
* Outside the block the divided clocks are known only through the phase
  outputs. ``phase_host`` is 1 in exactly those clk_dfi cycles that end on a
  clk_host rising edge, and ``phase_reg`` is 1 in those that end on a clk_reg
  rising edge. A clk_host cycle is therefore two clk_dfi cycles, the second of
  which has ``phase_host`` = 1.
* Every input is registered next to its pin, and every output comes from a
  register.
* Active-low signals end in ``_n``. On the DFI, ``cs`` is active low as well.
* Ports of each subchannel exist twice, with prefixes ``dfi0_``/``dfi1_`` and
  ``slot0_``/``slot1_``. The tables give them once with *N* for the
  subchannel.

Ports
=====

Input budgets are the latest arrival after the clock edge at the port
register, and output budgets the time the block may take after it. Both count
from the mean clock arrival at the port registers.

DFI (south edge)
----------------

Data pins are placed in device order, one group per device for both
subchannels. The command pins are at the centre of the edge.

=========================  =====  ===  ========  ==============  ======
port                       width  dir  clock     side            budget
=========================  =====  ===  ========  ==============  ======
``dfiN_address_p0``        14     out  clk_dfi   south centre    360 ps
``dfiN_address_p1``        14     out  clk_dfi   south centre    360 ps
``dfiN_cs_p0``             2      out  clk_dfi   south centre    360 ps
``dfiN_cs_p1``             2      out  clk_dfi   south centre    360 ps
``dfiN_wrdata``            160    out  clk_dfi   south, devices  360 ps
``dfiN_wrdata_en``         2      out  clk_dfi   south centre    360 ps
``dfiN_rddata_en``         2      out  clk_dfi   south centre    360 ps
``dfiN_rddata``            160    in   clk_dfi   south, devices  380 ps
``dfiN_rddata_valid``      2      in   clk_dfi   south centre    380 ps
=========================  =====  ===  ========  ==============  ======

Slot port (north edge, centre)
------------------------------

=========================  =====  ===  ========  ======
port                       width  dir  clock     budget
=========================  =====  ===  ========  ======
``slotN_offer_valid``      1      in   clk_dfi   450 ps
``slotN_offer_cmd``        2      in   clk_dfi   450 ps
``slotN_offer_rank``       1      in   clk_dfi   450 ps
``slotN_offer_bank``       5      in   clk_dfi   450 ps
``slotN_offer_row``        18     in   clk_dfi   450 ps
``slotN_offer_col``        7      in   clk_dfi   450 ps
``slotN_offer_deadline``   8      in   clk_dfi   450 ps
``slotN_grant``            1      out  clk_dfi   450 ps
``slotN_issue_valid``      1      out  clk_dfi   450 ps
``slotN_issue_cmd``        3      out  clk_dfi   450 ps
``slotN_issue_rank``       1      out  clk_dfi   450 ps
``slotN_issue_bank``       5      out  clk_dfi   450 ps
``slotN_issue_row``        18     out  clk_dfi   450 ps
=========================  =====  ===  ========  ======

Host port (north edge)
----------------------

The data and byte enables of device *d* (bytes *b* with *b* mod 8 = *d*) are
placed above device column *d*. Control and address are at the centre.

=========================  =====  ===  ========  ======
port                       width  dir  clock     budget
=========================  =====  ===  ========  ======
``host_req_valid``         1      in   clk_host  900 ps
``host_req_write``         1      in   clk_host  900 ps
``host_req_addr``          40     in   clk_host  900 ps
``host_req_be``            64     in   clk_host  900 ps
``host_req_data``          512    in   clk_host  900 ps
``host_req_ready``         1      out  clk_host  820 ps
``host_hit_valid``         1      out  clk_host  820 ps
``host_hit``               1      out  clk_host  820 ps
=========================  =====  ===  ========  ======

Register port (west edge)
-------------------------

=========================  =====  ===  ========  ======
port                       width  dir  clock     budget
=========================  =====  ===  ========  ======
``reg_req``                1      in   clk_reg   2.0 ns
``reg_write``              1      in   clk_reg   2.0 ns
``reg_addr``               16     in   clk_reg   2.0 ns
``reg_wdata``              32     in   clk_reg   2.0 ns
``reg_ack``                1      out  clk_reg   2.0 ns
``reg_rdata``              32     out  clk_reg   2.0 ns
``reg_irq``                1      out  clk_reg   2.0 ns
=========================  =====  ===  ========  ======

Clock, reset, phase and test
----------------------------

=========================  =====  ===  ========  ==============  ===========
port                       width  dir  clock     side            budget
=========================  =====  ===  ========  ==============  ===========
``clk_dfi``                1      in   root      south centre    clock
``rst_dfi_n``              1      in   async     west            none
``rst_host_n``             1      in   async     west            none
``rst_reg_n``              1      in   async     west            none
``phase_host``             1      out  clk_dfi   north           450 ps
``phase_reg``              1      out  clk_dfi   west            450 ps
``test_mode``              1      in   static    east            none
``scan_en``                1      in   scan_clk  east            4 ns
``scan_clk``               1      in   clock     east            clock
``scan_in``                16     in   scan_clk  east            4 ns
``scan_out``               16     out  scan_clk  east            4 ns
=========================  =====  ===  ========  ==============  ===========

In the functional mode ``test_mode`` and ``scan_en`` are 0 and ``scan_clk``
may be held. Scan is described under `Scan shift`_.

Address map
===========

A host address is a byte address. The low six bits select a byte in the
64-byte line and are ignored by the engine. Bits [39:38] are not decoded.

=========  ===================  ==================================
bits       field                DFI use
=========  ===================  ==================================
[5:0]      byte in line         not used
[6]        subchannel           selects sc0 or sc1
[9:7]      bank group           BG, ``bank[4:2]``
[11:10]    bank                 BA, ``bank[1:0]``
[12]       rank                 chip select bit
[19:13]    burst index ``col``  DRAM column ``{col, 4'b0000}``
[37:20]    row                  18-bit row
[39:38]    unused               none
=========  ===================  ==================================

In every port and register the 5-bit ``bank`` is ``{bank group, bank}``.

Line and codeword layout
========================

A line holds 64 data bytes. On the host port byte *b* is
``host_req_data[8b+7:8b]`` and has byte enable ``host_req_be[b]``. Byte *b*
belongs to codeword *k* = *b* / 8 and is carried by data device *d* = *b* mod 8.

A coded line is 640 bits in 16 beats of 40 bits, beat *i* being
``line[40i+39:40i]``. Device *d* (0 to 9) drives the nibble
``line[40i+4d+3:40i+4d]`` of beat *i*. Codeword *k* is beats 2\ *k* and
2\ *k*\ +1, and its symbol from device *d* is ``{nibble of beat 2k+1, nibble of
beat 2k}`` (the even beat is the low nibble). Devices 0 to 7 carry data byte
8\ *k*\ +\ *d* of codeword *k*. Devices 8 and 9 carry its two check symbols.

On the DFI a burst takes four clk_dfi cycles. In burst cycle *j* (0 to 3),
``wrdata`` and ``rddata`` carry beats 4\ *j* to 4\ *j*\ +3, beat 4\ *j*\ +\ *m*
at bits ``[40m+39:40m]``.

Check symbols
-------------

The code is RS(10,8) over GF(2\ :sup:`8`) with the polynomial 0x11D and
α = 0x02. Symbol *c*\ :sub:`i` comes from device *i* and has locator
α\ :sup:`i`. The syndromes are

* S0 = c0 ⊕ c1 ⊕ … ⊕ c9
* S1 = α\ :sup:`0`\ ·c0 ⊕ α\ :sup:`1`\ ·c1 ⊕ … ⊕ α\ :sup:`9`\ ·c9

The encoder sets c8 and c9 so that S0 = S1 = 0. With P0 and P1 the sums over
the eight data symbols, c9 = (P1 ⊕ α\ :sup:`8`\ ·P0) / (α\ :sup:`8` ⊕
α\ :sup:`9`) and c8 = P0 ⊕ c9, where α\ :sup:`8` = 0x1D and α\ :sup:`9` = 0x3A.

A poisoned codeword is encoded from its data in the normal way and then has
0x01 XORed into both c8 and c9. Its S0 is 0 and its S1 is 0x27, which decodes as
uncorrectable for any data and any mark.

Decoding
--------

Each codeword is decoded on its own and the results are then combined.

* S0 = S1 = 0: the codeword is clean, with or without a mark.
* Without a mark, S0 ≠ 0, S1 ≠ 0 and *j* = (log S1 − log S0) mod 255 in 0 to 9:
  a single error at device *j* with value S0.
* Without a mark, anything else: uncorrectable.
* Otherwise, with a mark on device *m*: the codeword is corrected at device *m* with value
  S0. If S1 ≠ α\ :sup:`m`\ ·S0, a second error is detected and the codeword is
  uncorrectable.

Without a mark, all codewords with nonzero syndromes must give the same device
*j*, or the line is uncorrectable. A line is clean when every codeword is
clean, corrected when at least one codeword was corrected and none is
uncorrectable, and uncorrectable otherwise. The failed device of a corrected
line is *j*, or the marked device. An uncorrectable line keeps its data
symbols as read.

Host port
=========

The host port runs on clk_host. Its inputs must be launched on clk_host edges,
that is, on clk_dfi edges that end a ``phase_host`` cycle.

Handshake
---------

A transfer is accepted in a cycle in which ``host_req_valid`` and
``host_req_ready`` are both 1. While ``host_req_valid`` is 1 and the transfer
has not been accepted, the host must hold all ``host_req_*`` inputs. The host
may drop ``host_req_valid`` without a transfer. ``host_req_ready`` is a
register and never depends on the inputs of the same cycle. One transfer is
accepted per cycle at most.

* A write (``host_req_write`` = 1) updates the bytes of the line whose bits are
  set in ``host_req_be`` with ``host_req_data``. A write with every byte enable
  set is a full write. Any other write is partial, and the engine reads the
  line before it writes it back. A write with no byte enabled is accepted and
  leaves the line's data as it was.
* A read probe (``host_req_write`` = 0) asks whether the merge buffer holds
  writes to a line. ``host_req_be`` and ``host_req_data`` are ignored.

Ready
-----

``host_req_ready`` is shared by both subchannels, so it is 0 whenever either
subchannel can take no more. It is 1 only when all of these hold:

* in each subchannel, the entries below the occupancy limit (``MERGE_CTRL``)
  exceed the host writes in entries and in the host pipeline, counting the
  one that could be accepted. Entries held by the patrol are not counted
* in each subchannel, the entries that host writes use plus the writes in the
  host pipeline are fewer than 1.5 times the lines that the subchannel wrote
  to DRAM in the last window of 128 clk_host cycles, or fewer than 8
* while ``MERGE_CTRL`` bank rows is not 0: no bank of either subchannel holds
  lines of more rows than bank rows, counting the entries in use, the writes
  in the pipeline and a scrub line that waits for its entry (see `Patrol
  scrub`_), and, in the cycle after a cycle with ready = 1, no
  more than bank rows − 1 rows. The write that may have been accepted in that
  cycle is not decoded yet and could go to any bank. At the reset value 1 the
  port therefore takes at most one request every two cycles while any line is
  held, and none while a bank holds lines of two rows
* no read return or scrub return of either subchannel reserves the merge
  macros in the cycle in which a write accepted now would reach them (one
  cycle of ready = 0 per return that writes back)
* the host domain is out of reset, and after a host-domain reset the engine's
  clk_dfi side is idle and every queue credit is back.

At the planned maximum load, returns take up to one cycle in two, and the host
port then still accepts the one partial write per four cycles that each
subchannel can drain when bank rows is 0. The bank rows limit trades this rate
for a bound on residency (specification, *Residency and occupancy*). The
testbench must not assume ready in any cycle.

Probe answer
------------

For a probe accepted in cycle *c*, ``host_hit_valid`` is 1 in cycle *c*\ +3
and ``host_hit`` gives the answer in that cycle. ``host_hit_valid`` is 0 in
every other cycle, and ``host_hit`` is 0 when ``host_hit_valid`` is 0.

``host_hit`` is 1 when a host write to the line, accepted before the probe,
is still held in the merge buffer, whose entry is freed when its DRAM WR is
granted. Entries that are open, closed or waiting for their WR all count, as
do writes still in the host pipeline. An entry that a scrub holds may or may
not count, because its data is the line's own (see `Scrub and host
writes`_).

The rule the host relies on: when ``host_hit`` = 0, every write to the line
accepted before the probe has had its WR issued on the DFI, so a RD of that
line offered after the answer returns data that includes them.

For the testbench the exact cycle at which a drained entry stops being seen is
free within a window. The answer must be 1 when a write to the line accepted
before the probe has no DFI WR yet that carries it, and must be 0 when every
such write was carried by a DFI WR issued at least 8 clk_host cycles before the
probe was accepted. Between the two, either answer is correct.

Write ordering
--------------

Writes to one line reach DRAM in acceptance order, byte by byte. After the
engine drains, the DRAM line equals the line before the first write with every
accepted write applied in order. Writes to different lines may be written to
DRAM in any order.

A write may merge into the entry of an earlier write to the same line, or it
may get its own entry when the earlier one is already closed for draining (see
`Where requests meet`_). Each DFI WR to a line carries, for every byte, the
latest accepted write to that byte among the writes merged so far, so a WR
never carries older data than a WR before it to the same line.

Every entry is drained. An entry becomes urgent when its age reaches the urgent
age of ``MERGE_CTRL`` (192 clk_host cycles after reset), and the arbiter then
gives it priority over offers with a deadline of 1 or more. A request keeps
the urgency it had when the drain queued it, so a new urgent age acts on later
requests.

Read-modify-write and poison
----------------------------

For a partial write the engine issues a RD of the line (an RMW read), decodes
it and merges it under the bytes that the host did not write. The merged line
is re-encoded and written with one WR.

* Clean or corrected read: the bytes not written by the host come from the
  corrected line. A corrected line is counted and logged.
* Uncorrectable read: the host bytes are kept, the other bytes are written as
  read, and every codeword that the host did not cover in full is poisoned.
  The line is counted, logged, and sets the uncorrectable bit of
  ``ERR_STATUS``. A later read of the line decodes uncorrectable until it is
  written in full.

Uncorrected data is never re-encoded with valid check symbols.

Slot port
=========

Each subchannel has one command slot per clk_dfi cycle. The host scheduler
offers at most one command per slot. The engine fills slots with refresh,
scrub and read-modify-write commands, and reports every command it issues.

Offer
-----

=========================  =================================================
field                      meaning
=========================  =================================================
``offer_valid``            an offer is present
``offer_cmd``              0 ACT, 1 RD, 2 PRE (per bank), 3 reserved
``offer_rank``             rank
``offer_bank``             ``{bank group, bank}``
``offer_row``              row, for ACT
``offer_col``              burst index, for RD
``offer_deadline``         priority, lower wins, 0 is most urgent
=========================  =================================================

Timing
------

=============  ==================================================================
cycle          event
=============  ==================================================================
*t*            offer at the pins
*t*\ +1        offer in the port register, decided by the arbiter
*t*\ +2        the slot's command on the DFI command outputs
*t*\ +3        ``grant`` and ``issue_*`` report on the slot outputs
=============  ==================================================================

``grant`` = 1 in cycle *t*\ +3 means that the offer of cycle *t* was issued in
cycle *t*\ +2. An offer that is not granted is dropped, and the host offers it
again if it still wants it. ``issue_valid``, ``issue_cmd``, ``issue_rank``,
``issue_bank`` and ``issue_row`` describe whatever command was issued in that
slot, whether from the offer, refresh or the engine, with ``issue_valid`` = 0
for an empty slot.

========  ============  =====================================================
``cmd``   name          report fields that are meaningful
========  ============  =====================================================
0         ACT           rank, bank, row
1         RD            rank, bank
2         WR            rank, bank
3         PREpb         rank, bank
4         PREsb         rank, bank index in ``issue_bank[1:0]``
5         PREab         rank
6         REFab         rank
7         REFsb         rank, bank index in ``issue_bank[1:0]``
========  ============  =====================================================

Fields that are not listed for a command have no defined value. The host
scheduler must keep its own view of the banks from these reports, because the
engine and refresh open and close rows of their own.

Arbitration
-----------

In every slot the arbiter chooses among the legal candidates by deadline,
lowest first.

==========  ==================================================  =========
source      deadline                                            tie order
==========  ==================================================  =========
refresh     0 when urgent (four postponed), otherwise 255       1
engine      0 for an urgent merge entry, otherwise 128, and     2
            255 for a scrub read
offer       ``offer_deadline``                                  3
==========  ==================================================  =========

A candidate is legal when every DDR5 rule below allows it in that slot, and a
RD only while fewer than seven RDs of its subchannel are tracked (see `Data and
enables`_). The
decision uses bank-state ready bits that are registered, so a command that
first becomes legal in a slot may be refused in that slot. In addition, in the
slot after any command the arbiter allows no command to the same rank, and in
the slot after a RD or WR it allows no RD or WR on the subchannel. While a
rank's refresh is urgent, no offer or engine command to that rank is legal,
PRE included, until the refresh is issued. Once the engine has issued the
PREsb or PREab that prepares a refresh, no ACT to the banks that the refresh
needs (bank index *b* of every bank group for REFsb, every bank of the rank for
REFab) is legal until that refresh is issued, so the prepared banks stay
precharged.

An offer must be granted when all of these hold: no other command is issued in
its slot, the offer was also legal one slot earlier, and the masking of the
previous slot does not apply to it. Otherwise either outcome is correct, and
the testbench checks only that every issued command is legal.

A PRE offer to a bank that is already precharged may be granted or refused.
A granted one has no effect on the bank.

DFI
===

Command encoding
----------------

Each slot has two command phases. ``cs_pN[r]`` is 0 to select rank *r*. A
two-cycle DDR5 command drives its first half on p0, with ``cs_p0`` low for its
rank, and its second half on p1 with ``cs_p1`` = 2'b11. A one-cycle command
uses p0, and p1 is deselected (``cs_p1`` = 2'b11, ``address_p1`` = 0). An empty
slot has ``cs_p0`` = ``cs_p1`` = 2'b11 and both addresses 0.

``address_pN[13:0]`` is CA[13:0]. Unless the table says otherwise, BA =
``bank[1:0]`` is at CA[7:6], BG = ``bank[4:2]`` is at CA[10:8] and CA[13:11]
is 0.

=======  ===========================  ====================  ==========================================
cmd      p0 CA[4:0] (CA0 is bit 0)    p0, other bits        p1
=======  ===========================  ====================  ==========================================
ACT      CA[1:0] = 00,                BA, BG                CA[12:0] = row[16:4], CA13 = row[17]
         CA[5:2] = row[3:0]
WR       5'b01101, CA5 = 1            BA, BG                CA0 = 1, CA[8:1] = {col, 1'b0}, CA9 = 1,
                                                            CA10 = 1, CA11 = 1, CA12 = 1, CA13 = 0
RD       5'b11101, CA5 = 1            BA, BG                CA[8:0] = {col, 2'b00}, CA9 = 1, CA10 = 1,
                                                            CA[13:11] = 3'b111
PREpb    5'b11011, CA5 = 0            BA, BG                deselect
PREsb    5'b01011, CA5 = 0,           bank index at         deselect
         CA10 = 1                     CA[7:6], CA[9:8] = 0
PREab    5'b01011, CA5 = 0,           CA[9:6] = 0           deselect
         CA10 = 0
REFab    5'b10011, CA5 = 0,           CA[9:6] = 0           deselect
         CA10 = 0
REFsb    5'b10011, CA5 = 0,           bank index at         deselect
         CA10 = 1                     CA[7:6], CA[9:8] = 0
=======  ===========================  ====================  ==========================================

Data and enables
----------------

* ``wrdata_en`` is 2'b11 for the four clk_dfi cycles of a write burst. It rises
  ``t_wrlat`` cycles (``TIMING4``) after the cycle in which the WR is on the
  command outputs, and ``wrdata`` is valid in the same four cycles.
* ``rddata_en`` is 2'b11 for four cycles, rising ``t_rddata_en`` cycles after
  the cycle in which a RD is on the command outputs. It is driven for every
  RD, offered or the engine's own.
* The PHY returns read data with ``rddata_valid`` = 2'b11 for four cycles per
  burst, in command order, at any latency. A burst starts no earlier than the
  cycle after its ``rddata_en`` rises. Bursts may be separated by gaps, but a
  burst has no gap. ``rddata_valid`` must be 2'b00 or 2'b11. The engine tracks
  at most seven RDs of a subchannel, offered ones included, each from its
  command until up to four clk_dfi cycles after its last data beat, and no RD
  is legal while seven are tracked.
* The engine tracks every RD in order and uses only the data of its own RMW
  and scrub reads. The data of offered RDs belongs to the host read path
  outside and is dropped.
* Every WR on the DFI is the engine's. Its data is the merged, re-encoded line
  of one merge entry. A WR is issued only when its line will be ready two
  clk_dfi cycles before its burst, at every ``t_wrlat`` of its range. Should a
  line still be missing then, the burst is sent as a poisoned line (all data
  zero, every codeword poisoned), and outside a host-domain reset
  ``DFI_STATUS`` records it. No input within the ranges of this document
  causes that.

DDR5 rules
----------

The engine enforces these rules for every command on a subchannel, with the
values of the timing registers in clk_dfi cycles (one clk_dfi cycle is 2 tCK).

======================================  =====================================
from, to                                minimum spacing
======================================  =====================================
ACT to RD or WR, same bank              tRCD
ACT to PRE, same bank                   tRAS
PRE to ACT, same bank                   tRP
RD to PRE, same bank                    tRTP
WR to PRE, same bank                    tWRPRE
ACT to ACT, same rank                   tRRD_S, or tRRD_L in one bank group
ACT, same rank                          at most four in any tFAW
RD to RD, WR to WR, same rank           tCCD_S, or tCCD_L in one bank group
WR to WR, same bank group               tCCD_L_WR
RD to WR, any rank                      tRTW
WR to RD, same rank                     tWTR_S, or tWTR_L in one bank group
RD to RD, WR to WR, WR to RD,           tRANK
other rank
any RD or WR to any RD or WR            tCCD_burst (the data bus)
REFab                                   every bank of the rank precharged
                                        for tRP, blocks the rank for tRFC1
REFsb of bank index *b*                 bank *b* of every bank group
                                        precharged for tRP, blocks them for
                                        tRFCsb
REFsb to ACT of any bank, rank          tREFSBRD
======================================  =====================================

Refresh
-------

Each rank has its own refresh timer, which owes one refresh every tREFI.
With ``REFRESH1.same_bank`` = 0 a refresh is one REFab. With ``same_bank`` = 1
it is a set of four REFsb, to bank index 0, 1, 2 and 3 in rotation, and the set
counts once its bank index 3 is done. Same-bank refresh is used in the DRAM's
fine-granularity mode, whose interval is half the normal one, so tREFI must
then be 2145, which is its reset value; for all-bank refresh software writes
4290. Up to four refreshes (four REFab, or four sets of REFsb) may be postponed
or pulled in. A refresh is pulled in only while the rank has no queued engine
request. An owed refresh that is not urgent takes at most one refresh (one
REFab or one set of REFsb) between engine RD or WR commands to the rank while
the rank has queued engine requests. Unless it is urgent, neither kind starts
(with its precharge, or with its REF where the banks are closed) on a bank
that a queued request or a due WR still needs. In the first 512 clk_dfi
cycles of the rank's refresh interval, and while at most one refresh is owed,
neither starts either on a bank that a host write (from 16 clk_dfi cycles
after its acceptance until its WR), a scrub line or a waiting scrub request
still needs. A refresh is urgent when four are
postponed, and then outranks every other source. When both ranks are urgent,
the rank that became urgent first is refreshed first. The banks that a refresh
needs are precharged by the engine (PREsb for REFsb, PREab for REFab) and
reported like any other command. The REF of those banks follows as soon as
DDR5 allows it, even when lines for them have been queued since the precharge.
``REFRESH1.enable`` = 0 stops refresh and releases banks that a refresh has
prepared. ``same_bank`` is changed only while ``enable`` is 0. Clearing
``enable`` clears the postponed count, the REFsb rotation and the interval.

Register port
=============

Protocol
--------

* The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and, for a
  write, ``reg_wdata``, and holds them all until ``reg_ack``.
* ``reg_ack`` is 1 for exactly one clk_reg cycle. For a read, ``reg_rdata`` is
  valid in that cycle. For a write ``reg_rdata`` has no defined value.
* ``reg_req`` must be 0 in the cycle after ``reg_ack``. A new request may start
  in the cycle after that.
* ``reg_addr[1:0]`` must be 0. Registers are 32 bits wide, and only whole
  registers are accessed.
* ``reg_ack`` follows ``reg_req`` within 16 clk_reg cycles.

Each register lives in the clock domain that uses it. The front end passes the
access to that domain, which performs it exactly once. A write is complete when
it is acknowledged, so a following read returns the new value. Reads of
addresses that no register occupies return 0, and writes to them have no
effect. Bits not listed read 0. Writes to read-only fields are ignored. RW1C
bits are cleared by writing 1 and unchanged by writing 0.

``reg_irq`` is 1 while any bit of ``ERR_STATUS`` is set whose bit in
``IRQ_ENABLE`` is 1. It follows a change of either register within four
clk_reg cycles.

Register map
------------

The clk_dfi domain holds 0x0000 to 0x0FFF and the clk_host domain 0x1000 to
0x1FFF. The front end answers 0x2000 and above.

===========  =============  ======  ==============================================
address      name           access  domain
===========  =============  ======  ==============================================
0x0000       DFI_STATUS     RW1C    clk_dfi
0x0010       TIMING0        RW      clk_dfi
0x0014       TIMING1        RW      clk_dfi
0x0018       TIMING2        RW      clk_dfi
0x001C       TIMING3        RW      clk_dfi
0x0020       TIMING4        RW      clk_dfi
0x0024       REFRESH0       RW      clk_dfi
0x0028       REFRESH1       RW      clk_dfi
0x0040       SC0_STATUS     RO      clk_dfi
0x0044       SC1_STATUS     RO      clk_dfi
0x1000       MERGE_CTRL     RW      clk_host
0x1004       MERGE_STATUS   RO      clk_host
0x1010       SCRUB_CTRL     RW      clk_host
0x1014       SCRUB_POS      RO      clk_host
0x1020       ERR_STATUS     RW1C    clk_host
0x1024       IRQ_ENABLE     RW      clk_host
0x1028       ERR_COUNT      RO      clk_host
0x1030       LOG_HEAD0      RO      clk_host
0x1034       LOG_HEAD1      RO      clk_host
0x1040       LOG_INDEX      RW      clk_host
0x1044       LOG_DATA_LO    RO      clk_host
0x1048       LOG_DATA_HI    RO      clk_host
0x1050       MARK_INDEX     RW      clk_host
0x1054       MARK_DATA      RW      clk_host
0x2000       ID             RO      clk_reg, reads 0x52534531
===========  =============  ======  ==============================================

DRAM timing
-----------

All values are in clk_dfi cycles. The reset values are those of DDR5-4400 for
the planned devices. Timing registers should be written only while no offers
are made and the engine is idle. A change during traffic takes effect within
two slots, and commands near the change may follow either value. ``t_wrlat``
sets the schedule of the write data, so it must be written only while the
engine is idle, or the data of WRs near the change may be lost.

The spacing fields of TIMING0 to TIMING2, TIMING3 [23:0], TIMING4 [31:24] and
REFRESH1 [31:24] hold 6 bits: a value above 63 is stored as 63, and a read
returns the stored value. The other fields of TIMING3 and TIMING4 are 8 bits,
tRFC1 (REFRESH0 [25:16]) and tRFCsb (REFRESH1 [9:0]) are 10 bits, and the
unused upper bits read 0. t_rddata_en must lie in 2 to 33 and t_wrlat in 3 to
34.

=========  =======  ===========  =====  ==============================================
register   bits     field        reset  meaning
=========  =======  ===========  =====  ==============================================
TIMING0    [7:0]    tRCD         18     ACT to RD or WR
TIMING0    [15:8]   tRP          18     PRE to ACT
TIMING0    [23:16]  tRAS         36     ACT to PRE
TIMING0    [31:24]  tRTP         9      RD to PRE
TIMING1    [7:0]    tWRPRE       54     WR to PRE (CWL + BL/2 + tWR)
TIMING1    [15:8]   tCCD_S       4      CAS to CAS, other bank group
TIMING1    [23:16]  tCCD_L       6      CAS to CAS, same bank group
TIMING1    [31:24]  tCCD_L_WR    22     WR to WR, same bank group
TIMING2    [7:0]    tRRD_S       4      ACT to ACT, other bank group
TIMING2    [15:8]   tRRD_L       6      ACT to ACT, same bank group
TIMING2    [23:16]  tFAW         16     four-activate window
TIMING2    [31:24]  tRTW         6      RD to WR, any rank
TIMING3    [7:0]    tWTR_S       24     WR to RD, same rank, other bank group
TIMING3    [15:8]   tWTR_L       32     WR to RD, same rank, same bank group
TIMING3    [23:16]  tRANK        5      CAS to CAS, other rank (RD-RD, WR-WR, WR-RD)
TIMING3    [31:24]  RL           18     read latency
TIMING4    [7:0]    CWL          17     write latency
TIMING4    [15:8]   t_rddata_en  15     RD to ``rddata_en``
TIMING4    [23:16]  t_wrlat      14     WR to ``wrdata_en``
TIMING4    [31:24]  tCCD_burst   4      data bus per burst
REFRESH0   [15:0]   tREFI        2145   refresh interval
REFRESH0   [31:16]  tRFC1        325    REFab to any command of the rank
REFRESH1   [15:0]   tRFCsb       143    REFsb to any command of its banks
REFRESH1   [16]     same_bank    1      1 REFsb in rotation, 0 REFab
REFRESH1   [17]     enable       1      refresh on
REFRESH1   [31:24]  tREFSBRD     33     REFsb to ACT of any bank
=========  =======  ===========  =====  ==============================================

DFI status
----------

============  =======  ======  =================================================
register      bits     access  meaning
============  =======  ======  =================================================
DFI_STATUS    [0]      RW1C    sc0 write data missing at its burst (sticky)
DFI_STATUS    [1]      RW1C    sc1 write data missing at its burst (sticky)
SC0_STATUS    [4:0]    RO      sc0 command queue occupancy, 0 to 16
SC0_STATUS    [11:8]   RO      rank 0 refreshes postponed, signed (negative:
                               pulled in)
SC0_STATUS    [15:12]  RO      rank 1, the same
SC1_STATUS    [15:0]   RO      sc1
============  =======  ======  =================================================

Merge, scrub and error registers
--------------------------------

============  =======  ======  ====================  ================================================
register      bits     access  reset                 meaning
============  =======  ======  ====================  ================================================
MERGE_CTRL    [6:0]    RW      MERGE_ENTRIES − 2     occupancy limit for host writes, per subchannel
MERGE_CTRL    [15:8]   RW      192                   urgent age, clk_host cycles
MERGE_CTRL    [18:16]  RW      2                     entries reserved for scrub
MERGE_CTRL    [20:19]  RW      1                     bank rows: most rows of one bank that writes
                                                     in the buffer may hold before the port
                                                     closes; 0 sets no limit
MERGE_STATUS  [6:0]    RO      0                     sc0 entries in use
MERGE_STATUS  [14:8]   RO      0                     sc1 entries in use
SCRUB_CTRL    [0]      RW      0                     patrol scrub on
SCRUB_CTRL    [1]      RW      0                     auto-mark on
SCRUB_CTRL    [31:8]   RW      4096                  clk_host cycles between scrub reads,
                                                      at least 3; smaller values act as 3
SCRUB_POS     [30:0]   RO      0                     sc0 patrol position {rank, bank, row, col}:
                                                     [30] rank, [29:25] bank, [24:7] row, [6:0] col
ERR_STATUS    [0]      RW1C    0                     uncorrectable line, sc0
ERR_STATUS    [1]      RW1C    0                     uncorrectable line, sc1
ERR_STATUS    [2]      RW1C    0                     log overflow, sc0
ERR_STATUS    [3]      RW1C    0                     log overflow, sc1
IRQ_ENABLE    [3:0]    RW      4'b0011               interrupt enable per ERR_STATUS bit
ERR_COUNT     [15:0]   RO      0                     corrected lines, saturating
ERR_COUNT     [31:16]  RO      0                     uncorrectable lines, saturating
LOG_HEAD0     [7:0]    RO      0                     sc0 next write index
LOG_HEAD0     [16:8]   RO      0                     sc0 records held, up to 256
LOG_HEAD1     [16:0]   RO      0                     sc1
LOG_INDEX     [7:0]    RW      0                     record index
LOG_INDEX     [8]      RW      0                     subchannel
LOG_DATA_LO   [31:0]   RO      none                  record bits [31:0]
LOG_DATA_HI   [31:0]   RO      none                  record bits [63:32]
MARK_INDEX    [7:0]    RW      0                     region {rank, bank[4:0], row[17:16]}
MARK_INDEX    [8]      RW      0                     subchannel
MARK_DATA     [31:0]   RW      none                  mark word of the region
============  =======  ======  ====================  ================================================

* Host writes use entries up to the smaller of the occupancy limit and
  MERGE_ENTRIES less the scrub reserve. MERGE_ENTRIES is 12 in this block, so
  the reset occupancy limit is 10. Scrub reads use the
  entries above that.
* ``ERR_COUNT`` counts every decoded line of both subchannels, RMW and scrub
  reads alike. Clean lines are not counted.
* A write to ``LOG_INDEX`` reads that record from the log macro. The read is
  complete when the write is acknowledged, and ``LOG_DATA_LO`` and
  ``LOG_DATA_HI`` then hold the record until the next ``LOG_INDEX`` write.
* A write to ``MARK_INDEX`` reads that region's mark in the same way, and a
  read of ``MARK_DATA`` returns it. A write to ``MARK_DATA`` writes the mark of
  the region in ``MARK_INDEX`` and is complete when acknowledged.
* The mark table and the log are in macros, which keep their contents through
  every reset. Their contents after power-up are undefined, and the mark table
  is read for every RMW and scrub return, so software must write all 512 marks
  (``MARK_INDEX`` then ``MARK_DATA``, both subchannels) before the first host
  write or scrub.

Mark word:

=======  ===========================================================
bits     meaning
=======  ===========================================================
[31]     valid
[3:0]    marked device, 0 to 9
=======  ===========================================================

Other bits read 0.

Log record, 64 bits, one per non-clean line:

=======  ===========================================================
bits     meaning
=======  ===========================================================
[1:0]    status: 1 corrected, 2 uncorrectable
[2]      source: 0 RMW read, 1 scrub read
[6:3]    failed or marked device (corrected lines)
[14:7]   codewords with nonzero syndromes, bit *k* for codeword *k*
[15]     rank
[20:16]  bank
[38:21]  row
[45:39]  col
[63:46]  0
=======  ===========================================================

Each subchannel's log is a ring of 256 records. A record is written at the next
write index, which then advances. Records held counts up to 256 and stays
there. A record written while 256 are held replaces the oldest one and sets
the subchannel's overflow bit in ``ERR_STATUS``. Reading a record does not
remove it.

Patrol scrub
------------

With ``SCRUB_CTRL[0]`` = 1, each subchannel asks for one scrub read every
interval, or as soon as the last line is answered where that takes longer.
The patrol position is a counter in the order of ``SCRUB_POS``,
{rank, bank, row, col}, so col advances fastest. It advances by one for every
request, also when the line is skipped. Both subchannels walk in step, and
``SCRUB_POS`` shows the position of sc0.

A line is skipped when it has a merge entry or a host write in the pipeline,
or when no reserved entry or queue credit is free. The request waits while
the merge buffer holds a line of another row of the same bank, host or scrub,
while a host write to another row of that bank is in H1, or while a host
write is being allocated. A waiting line counts as a row of its bank for
``host_req_ready``, so no further row of that bank is admitted before it.
Once a request has waited 255 clk_host cycles, ``host_req_ready`` is 0 until
it is answered, so that the lines ahead of it drain at any bank rows setting.
Clearing ``SCRUB_CTRL[0]`` withdraws a request that is not yet claimed.
Otherwise an entry is reserved and a scrub RD is queued, at the lowest
priority. The scrub line then holds its bank like a host line until
its entry is released.

* Clean line: the entry is released, nothing is written.
* Corrected line: logged, counted, and written back in full with one WR,
  unless a host write to the line has arrived since the scrub took it (below).
* Uncorrectable line: logged, counted, sets ``ERR_STATUS``, nothing is written.

With auto-mark on, a scrub line corrected at device *j* writes the mark
{valid, *j*} for its region when that region has no valid mark.

Where requests meet
===================

This section gives the outcome wherever two requests can meet on one line,
entry, macro port or bank. "Free" means either order is correct.

Merge entry states
------------------

An entry is **open** from the host write that allocates it until the drain
selects it, and merges later writes to its line. From the selection it is
**closed**: a partial entry waits for its RMW read and return, a full one goes
straight on. After a full mask or the return's write-back it is **complete**
and its WR is queued. The line is read from the macros and encoded when the
WR is granted, or before that below ``t_wrlat`` 13, and sent within the write
latency. The entry is **free** again once its WR grant reaches the merge
buffer. Closed and complete entries no longer merge writes but stay visible to
read probes and to the scrub check until then.

================================================  ===============================================
case                                              outcome
================================================  ===============================================
write, then probe, same line, any spacing ≥ 1     ``host_hit`` = 1 (the write counts from the
                                                  cycle after it is accepted)
probe, then write, same line                      the probe does not see the write
probe of a line whose entry is closed, complete   ``host_hit`` = 1
or granted
two writes to one line, second reaches the        second merges into the entry, one WR carries
compare while the entry is open                   both
two writes to one line, second reaches the        second gets a new entry, which drains after
compare after the drain closed the entry          the first: its RMW read (if any) and WR are
                                                  issued after the first WR
two writes at any spacing from 0 to 6 cycles      which of the two cases applies is free. The
around the drain's selection                      DRAM result and every WR's data follow
                                                  `Write ordering`_
host write and RMW return on one entry            the return writes only the bytes that no
                                                  accepted write has set. Host bytes win
host write and return on one macro write port     the return has the port. Ready is 0 for the
                                                  one cycle whose write would collide
drain's mask read and return's mask read          fixed schedule, no conflict visible
================================================  ===============================================

Scrub and host writes
---------------------

================================================  ===============================================
case                                              outcome
================================================  ===============================================
host write to a line before the scrub asks for    the scrub skips the line
it (entry or write in the pipeline)
host write to a line whose scrub RD is queued or  the scrub's write-back is cancelled, the host
in flight                                         write gets its own entry. DRAM ends with the
                                                  host data
host write after the scrub's corrected line was   the scrub WR is issued first, the host entry
written back into its entry                       drains after it. DRAM ends with the host data
probe of a line held only by a scrub              free: either answer is correct
================================================  ===============================================

Bank and slot
-------------

================================================  ===============================================
case                                              outcome
================================================  ===============================================
offer and refresh on one bank or rank             deadline order, refresh first on a tie. An
                                                  offer made illegal by a refresh, its
                                                  precharge or tRFC is not granted
offer and engine command on one bank              deadline order, engine first on a tie. The
                                                  engine may precharge a row the host opened,
                                                  and reports it
offer that was legal when the host chose it but   not granted (the host learns of the earlier
not in its slot                                   command from the reports of cycles *t*\ +1 and
                                                  *t*\ +2)
engine RD or WR to a row the host opened          allowed, the row stays open
host RD of a line with a pending host write       returns stale data. The host must probe first
================================================  ===============================================

Register accesses
-----------------

================================================  ===============================================
case                                              outcome
================================================  ===============================================
access to a domain in reset                       ``reg_ack`` in the normal way with
                                                  ``reg_rdata`` = 0. A write has no effect
target domain enters reset while the access       completes at once with ``reg_rdata`` = 0. A
waits                                             write may or may not have taken effect
register-domain reset during an access            the access is aborted with no ``reg_ack``. A
                                                  write may or may not have taken effect, and no
                                                  setting is reset
``MARK_DATA`` write and a return reading that     free: the return uses the old or the new mark
region's mark
two corrected scrub returns of one region within  the later one decodes with the earlier one's
four clk_host cycles, with auto-mark on           auto-mark, and the region keeps that mark. An
                                                  sc1 return held one cycle behind an sc0 return
                                                  can be decoded without it; the first mark is
                                                  still kept
``LOG_INDEX`` read and a log write to that        free: the old or the new record
record
register read of ``ERR_COUNT``, ``ERR_STATUS``    free: the value before or after the update
or ``LOG_HEAD`` while a line is logged
================================================  ===============================================

Resets
======

The three reset pins are asynchronous and active low. Each can be asserted at
any time, alone or with the others. Each passes a two-flop synchronizer in its
own domain and then acts synchronously.

==============  ==================  ====================================================
pin             minimum assertion   resets
==============  ==================  ====================================================
``rst_dfi_n``   64 clk_dfi cycles   everything, and holds the host and register domains
                                    in reset as well
``rst_host_n``  32 clk_host cycles  the clk_host domain, and the engine's own state in
                                    the clk_dfi domain
``rst_reg_n``   4 clk_reg cycles    the register port front end
==============  ==================  ====================================================

The reset values of all registers are those given in the register map. The
merge, mark and log macros keep their contents, but a host-domain reset empties
every merge entry and clears the log pointers.

clk_dfi reset
-------------

Counting the first clk_dfi edge that samples ``rst_dfi_n`` low as edge 1, the
synchronized reset is asserted at edge 3 and the registers of the domain hold
their reset values from edge 4. The same count applies to the other two resets
in their own clocks. In the first clk_dfi cycle after the synchronized reset is released, the clock
divider is cleared, and the domain leaves reset at the fourth edge after the
clear where the divider reaches 3. By then the register port has seen three
clk_reg edges in reset, so the register bus that the clk_dfi domain samples is
known even after power-up. The first working clk_dfi cycle is therefore a
``phase_reg`` cycle and ends on a clk_host and clk_reg rising edge. Counting
the edge at which the second synchronizer stage first holds 1 as edge 0, the
divider is cleared at edge 1 and the domain leaves reset at edge 16.

During the reset and afterwards:

* The DFI outputs deselect (``cs`` 2'b11, enables 0, addresses 0) from the
  fifth clk_dfi edge after ``rst_dfi_n`` falls. A command granted before the
  synchronized reset reached the arbiter can still leave on the edges before
  that, so the DRAM must be reset with the block. The command in the cycle that
  ends on edge 4 is not reported. A burst in
  progress is cut, so the DRAM must be brought back to a known state outside
  the block before traffic resumes. After the reset, bank state takes every
  bank as precharged with every timer expired, and refresh starts a new
  interval with nothing postponed.
* No offer is granted, and the slot reports show empty slots.
* Read data returned while the engine tracks no read is dropped. The PHY must
  return every read issued before the reset within the minimum reset length.
* The host and register domains are held in reset from about two clk_host
  cycles after the clk_dfi reset starts until 32 clk_dfi cycles after it ends,
  so ``host_req_ready`` and ``reg_ack`` are 0 through that time.
* ``phase_host`` and ``phase_reg`` keep toggling. One divided cycle may be
  shortened by the clear, and both are aligned to the divided clocks from the
  clear on. After power-up their values are defined only from the first
  clear, so a four-state simulation shows them unknown until then.

The first offer that can be granted is the one at the pins in the first
working clk_dfi cycle.

clk_host reset
--------------

The clk_host domain is in reset while its synchronized pin or the hold from
the clk_dfi domain is asserted. It leaves reset on a clk_host edge that is not
a clk_reg edge, so its first working clk_host edge is also a clk_reg edge.
After a clk_dfi reset this release comes 35 clk_dfi cycles after the clk_dfi
domain's own (edge 51 in the count above).

* Counting the first clk_host edge that samples ``rst_host_n`` low as edge 1,
  the synchronized reset is asserted at edge 3, and ``host_req_ready`` is 0
  when sampled at edge 4 and after. ``host_hit_valid`` is 0 during the reset,
  and no answer is given for probes accepted before it.
* Every merge entry is emptied. Writes accepted before the reset that have no
  granted WR are lost.
* In the clk_dfi domain the engine's queue is emptied, and returns of engine
  reads granted before or during the reset are dropped. Every WR granted
  before the queue is emptied is sent with the merged line of its entry, so
  the reset changes no DRAM line other than by the writes it loses.
* Offers, refresh, bank state and the DRAM timing registers carry on.
  Register accesses to 0x1000 to 0x1FFF complete with ``reg_rdata`` = 0.
* ``reg_irq`` is 0 during the reset, because ``ERR_STATUS`` is reset.
* After the release, ``host_req_ready`` stays 0 until every granted engine
  read has returned and every granted write has been sent, and the queue
  credits are back. Returns of offered RDs are not waited for. With the
  minimum reset length this has happened by the release, whatever the host
  reads. ``host_req_ready`` is then 1 from the third clk_host edge after the
  release edge, and a transfer in that first ready cycle is accepted. Counting
  the first clk_host edge that samples ``rst_host_n`` high as edge 1, the
  release edge is edge 3, or edge 4 when edge 3 is a clk_reg edge, so
  ``host_req_ready`` is first sampled 1 at edge 7 or 8.

clk_reg reset
-------------

The register domain is in reset while its synchronized pin or the hold from
the clk_dfi domain is asserted. After a clk_dfi reset it leaves reset on the
clk_reg edge 37 clk_dfi cycles after the clk_dfi domain (edge 53).

* Counting the first clk_reg edge that samples ``rst_reg_n`` low as edge 1,
  ``reg_ack`` is 0 from edge 5. An access acknowledged at edge 4 or before has
  been performed.
* An access in progress is aborted and gets no ``reg_ack``. A response that
  arrives later from its target is discarded.
* No setting changes.
* After ``rst_reg_n`` alone, counting the first clk_reg edge that samples it
  high as edge 1, the domain leaves reset at edge 3, and edge 4 is its first
  working edge.
* A request that is held through the reset is never answered. The requester
  must drop ``reg_req`` for at least one cycle and raise it again. A request
  raised after the release is sampled at the first working clk_reg edge.

Per port
--------

===========  ========================================  ============================================
port         in reset                                  first transfer after the reset
===========  ========================================  ============================================
DFI          clk_dfi reset: deselect, no enables       command of the first granted offer, two
             host reset: engine commands stop,         cycles after that offer
             offers and refresh continue
slot         clk_dfi reset: no grant, empty reports    offer in the first working clk_dfi cycle
host         ``host_req_ready`` = 0, no hit answers    first cycle with ``host_req_ready`` = 1,
                                                       at the earliest three clk_host edges after
                                                       the release
register     clk_reg reset: no ``reg_ack``             a request raised after the release, sampled
             target in reset: ack with 0               at the first working clk_reg edge
phase        toggle through every reset                aligned from the divider clear
===========  ========================================  ============================================

Scan shift
==========

Scan is for manufacturing test only. In the shift mode ``test_mode`` = 1 and
``scan_en`` = 1, every flop runs on ``scan_clk`` (100 MHz) with the dividers
bypassed, the synchronized resets are held inactive, and the macros' enables
are held low. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. The
scan flops have only an inverting output, so a chain may invert. Inputs and
outputs of the scan port have 40% of the scan_clk period.
