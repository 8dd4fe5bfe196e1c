Protocol models
===============

The merge-entry protocol and the slot pipeline are checked with two Murphi models before
their RTL is written. ``make model`` builds and runs both with rumur (four threads, deadlock
detection on stuck states) and fails when a check fails or a run passes five minutes. It is
not part of CI.

Each model is cut to the smallest size at which requests still collide. Fields that carry no
information in a state (the line of a free entry, the row of a closed bank, an empty pipeline
stage) are undefined, so that equal states compare equal.

Merge-entry model
-----------------

``model/merge_entry.m`` contains one subchannel of the merge buffer, the H1 to H3 write
pipeline, the line-request queue on the clk_dfi side with its credits, outstanding reads,
the return path and the stage read, the scrub claim and a host-only reset. Every message
checks the state of the entry that it reaches, and a message that the state does not expect
stops the run with an error (a return for an entry with no read outstanding, a WR grant
for an entry with no WR queued, a host write landing in a free or scrub entry).

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - lines
     - 2
     - any
   * - entries
     - 3, one of them kept for scrub
     - ``MERGE_ENTRIES``, scrub reserve 2
   * - bytes per line
     - 2, one per codeword
     - 64, eight codewords
   * - host data
     - each write gives a byte the other of two values
     - any
   * - queue depth and credits
     - 2
     - 16

The host port, the drain scheduler, scrub, the clk_dfi queue and the PHY act in any order
between clk_host edges. The H pipeline moves only on a clk_host edge, so a write spends
exactly one cycle in each of H1, H2 and H3. The queue may grant its requests in any order,
which covers every order that bank state can produce. A return may be good or uncorrectable.

The checks are:

* ownership: at most one open entry per line, the open entry is the newest of its line,
  every allocation finds a free entry, and the credits match the queue;
* data: once every entry has drained, each byte in DRAM holds the last host write of that
  byte, or poison where an uncorrectable RMW read left a byte that the host had not covered;
* probe: a read probe that misses must find no host write to its line that was accepted
  before it and whose WR has not been granted;
* order: a WR is never granted ahead of the WR of an older entry of the same line, and no
  read of a line is granted while a WR of that line waits for its data;
* deadlock: once the host stops, every entry drains and the clk_dfi side goes idle.

The model leaves out the port and macro timing of R5 (the return's reserved slot), the
occupancy limit and urgency, the data check of the correction path, and the window between
the stage read and the send of the data. DRAM takes the line at the stage read, and the
entry is freed there. The design frees an entry at its WR grant and reads the line after
it, or before it below t_wrlat 13, and the model does not cover that order. A host-only
reset in the model poisons every line whose WR is granted and not yet read. The design
sends those lines with their data, so the model checks a weaker outcome there than the
interface states.

Slot-pipeline model
-------------------

``model/slot_pipeline.m`` contains one subchannel, clk_dfi cycle by cycle: the bank table
(open flag, open row and four timers per bank), the registered ready bits, the grant
register with its one-cycle mask, the line-request queue, refresh credit per rank and the
slot offer. An independent checker keeps the last three grants and compares every new grant
with the spacing table below, and with the open state of its bank.

.. list-table:: Sizes
   :header-rows: 1

   * - item
     - model
     - design
   * - ranks, bank groups, banks per group
     - 2, 2, 1
     - 2, 8, 4
   * - rows
     - 2 (offers use row 0, line requests row 1)
     - 2^18
   * - queue depth
     - 2
     - 16
   * - refresh postponement limit
     - 1
     - 4
   * - tREFI
     - 8 cycles
     - 2145 cycles (same-bank), 4290 (all-bank)

.. list-table:: Spacing table of the model (clk_dfi cycles)
   :header-rows: 1

   * - rule
     - scope
     - model
   * - ACT to RD or WR (tRCD)
     - bank
     - 2
   * - ACT to PRE (tRAS)
     - bank
     - 3
   * - PRE to ACT or REF (tRP)
     - bank
     - 2
   * - RD to PRE (tRTP)
     - bank
     - 2
   * - WR to PRE (tWRPRE)
     - bank
     - 3
   * - ACT to ACT (tRRD_S)
     - rank
     - 2
   * - RD to RD, WR to WR (tCCD_L, tCCD_S)
     - bank group, rank
     - 3, 2
   * - WR to RD (tWTR)
     - rank
     - 3
   * - CAS to CAS except RD to WR (tRANK)
     - other rank
     - 3
   * - RD to WR (tRTW)
     - subchannel
     - 3
   * - CAS to CAS (tCCD_burst)
     - subchannel
     - 2
   * - REF to ACT or REF (tRFC)
     - rank
     - 3

Every value is two cycles or more, so every rule needs the one-cycle mask. The offer always
carries deadline 0 and goes to rank 0 only, so all three sources meet in rank 0 while rank 1
sees the engine and refresh. It wins over the engine and loses to an urgent refresh. Line
requests and refresh intervals arrive at any time.

The checks are: no rule of the table is broken and no command finds its bank in the wrong
state, an urgent refresh is granted within tREFI of becoming urgent, and the model never
reaches a state without a next cycle.

The model leaves out tFAW, tCCD_L_WR, tWTR_S against tWTR_L, same-bank refresh (with one
bank per bank group REFsb and REFab close the same banks), the refresh's hold of the banks
that its precharge prepared, pulled-in refresh, engine
urgency, the offer's other deadlines, offers to rank 1, row conflicts between two line
requests, and the clk_host side of the queue.

Results
-------

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - merge_entry
     - 20,280,396
     - 96,060,711
     - 167 s
   * - slot_pipeline
     - 1,937,594
     - 16,620,992
     - 70 s

Times are for four threads on the build machine.

Findings
--------

The merge-entry protocol, as specified, passed. Three findings are in the slot pipeline and
are fixed in the model as stated.

* An urgent refresh of a rank was held off while the offer and the engine kept activating
  banks of that rank. Each ACT restarts tRAS, and PREab needs every open bank of the rank
  past it, so with more banks than tRAS / tRRD_S the refresh is starved for good.
* With ACT held back, RD and WR to the open banks of the urgent rank still restarted tRTP
  and tWRPRE, and a stream of them starves the refresh in the same way. In the model two
  WR after the refresh became urgent moved PREab to cycle 7 and REFab past tREFI.
* With both ranks urgent, a fixed rank order let rank 0 take the slot in the cycle in which
  rank 1 was due, and rank 1 missed its limit.

The fix is that an urgent refresh makes every ACT, RD and WR of its rank not ready, from
the offer and from the engine, and that urgent refresh goes to the rank that has been
urgent longest. The wait is then bounded by the largest of tRAS, tRTP and tWRPRE after the
last command granted before the refresh became urgent, plus tRP, the one-cycle mask and one
REFab of the other rank. At the DDR5-4400 values this is under 100 clk_dfi cycles against
a tREFI of 2145 (same-bank refresh) or 4290 (all-bank refresh).

The variants below were run once each to see the checks fail. None of them is kept.

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - stage read without waiting for writes in H2 and H3
     - a host write lands in a freed entry
   * - entries visible to probes only while open
     - a probe misses a write whose WR is not granted
   * - drain select without the oldest-of-line rule
     - a newer entry's WR is granted ahead of the older one
   * - no one-cycle mask
     - ACT granted to a bank activated in the slot before
   * - mask of the granted rank only after ACT and PRE
     - PRE granted in the slot after a RD to its bank (tRTP)
   * - mask of ACT and PRE of the granted rank after any grant
     - RD granted in the slot after a PRE of its bank

Removing the cancel of a scrub write-back by a host write gave no error within the time
limit. The oldest-of-line rule already makes the host entry wait for the scrub entry, so the
stale write-back is overwritten. The cancel saves that write and is kept.

Decisions
---------

Merge entry:

* An open entry is selected for drain only when no older entry of its line is still held.
  The older entry is held until its data is read for its WR. This makes "drains after it"
  precise: an RMW read of the newer entry granted before the older WR would read stale
  data and write it back over the older bytes.
* A host write that meets a scrub entry at H1 cancels it only while the scrub read is
  outstanding. Once the corrected line has been written back, the scrub entry is a closed
  entry like any other, and the host write allocates a newer entry that drains after it.
* The stage read waits while a write that matched the entry before its drain select is
  still in H2 or H3. Because the entry is closed from the select onwards, the wait is at
  most two clk_host cycles, inside the write latency.
* Read probes compare every held host entry, open or closed, and the writes in H2 and H3.
  Scrub entries are not compared by probes.
* After a host-only reset, ``host_req_ready`` stays low until every flushed read has
  returned, so that no return meets a reused entry.

Slot pipeline:

* In the cycle after any grant the arbiter masks every command to the granted rank (which
  contains its bank and bank group), and after a RD or WR every RD and WR of the
  subchannel. A narrower reading fails: masking only ACT and PRE after a RD misses tRTP, and
  masking only the granted rank's ACT and PRE misses tRCD.
* Any queue entry may ask for ACT or PRE, but never for a bank that an older entry still
  needs. Only the head issues its RD or WR.
* An urgent refresh blocks ACT, RD and WR to its rank, and the longest urgent rank goes
  first, as in the findings above.

Tests for the testbench
-----------------------

Each counterexample that the models produced, on the design or on a variant of it with one
rule removed, is a directed test that the testbench must contain.

.. list-table::
   :header-rows: 1

   * - test
     - sequence
     - pass condition
   * - ``merge_write_after_select``
     - a partial write to line L, then a second write to L that is in H2 or H3 when the
       drain selects the entry, at every spacing from 0 to 3 cycles
     - the WR of L carries both writes, no write lands in a freed entry
   * - ``merge_probe_closed_entry``
     - a partial write to L, drain selects it, a read probe to L in every cycle until the
       stage read
     - every probe before the WR grant hits
   * - ``merge_newer_entry_order``
     - a partial write to L, drain selects it, then a partial write to L on the other byte
       before the RMW return, with the queue free to reorder
     - the newer WR follows the older one and DRAM holds both bytes
   * - ``merge_scrub_cancel``
     - a scrub claim of L with a correctable error, and a host write to L before the
       scrub return, and again after the write-back
     - DRAM holds the host data in both cases
   * - ``merge_host_reset_returns``
     - a host-only reset with RMW and scrub reads outstanding, and a write in the first
       accepted cycle after it
     - no return reaches an entry, the write drains normally
   * - ``slot_mask_after_cas``
     - a RD granted, then offers of PRE to its bank and RD or WR to the other rank in the
       next slot
     - neither is granted in that slot, tRTP, tRANK and tRTW hold
   * - ``slot_mask_after_pre``
     - a PRE granted, then an offer of RD to that bank in the next slot, and an ACT
       followed by a RD offer to the same bank in the next slot
     - neither RD is granted, tRP and tRCD hold
   * - ``slot_urgent_refresh_acts``
     - refresh postponed to its limit in rank 0 while offers of ACT to rank 0 arrive every
       slot
     - REFab of rank 0 is issued within tREFI and no ACT to rank 0 is granted while it is
       urgent
   * - ``slot_urgent_refresh_cas``
     - refresh postponed to its limit in rank 0 while RD offers and engine WR to open banks
       of rank 0 arrive every tCCD_S
     - no RD or WR to rank 0 is granted while its refresh is urgent, REFab within tREFI
   * - ``slot_both_ranks_urgent``
     - both ranks reach the postponement limit a few cycles apart
     - each rank refreshes within tREFI of becoming urgent
