=============================
Salatiga-RSE: design review
=============================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported only faults they could show with
a failing case. The changed plan had a second review of the same kind. The
plan was fixed as stated below, and each row names the test or run that
covers it. Severity is high when data is lost or corrupted or a port protocol
breaks, and medium when a budget or target is missed.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A clk_dfi reset stopped the divider, so the synchronous host and register resets never saw an edge. At power-up ready and the CAM valid bits started unknown, and in mid-traffic entries waited for returns that the reset had discarded.
     - high
     - The divider never stops. The clk_dfi domain holds the host and register domains in reset for two of their edges plus their pipeline depth, every domain leaves reset at a fixed divider phase, and ready and ack are 0 from the first reset edge.
     - bench: each reset alone in mid-traffic, all together from a random state, at minimum length; four-state simulation; alignment assertion after every reset
   * - R2
     - No divided clock or phase left the block. After a reset the outside could not tell on which clk_dfi edges clk_host rises, and a host input launched on the wrong edge had 9 ps of setup.
     - high
     - Registered outputs ``phase_host`` (north) and ``phase_reg`` (west) with a 450 ps output budget.
     - bench assertion of the phase outputs against the divided edges; SDC output budgets
   * - R3
     - An uncorrectable RMW read (devices 2 and 5 wrong in codeword 4) was merged and re-encoded with valid check symbols, so later reads decoded clean.
     - high
     - The codewords that the host did not cover are poisoned and the host bytes kept. Uncorrected data is never re-encoded. The line is logged and raises the interrupt.
     - bench: RMW uncorrectable, read-back decodes uncorrectable, entry freed
   * - R4
     - A scrub RD of line L was granted, a host write to L then drained, and the scrub's older corrected line was written back over the host's data.
     - high
     - Only lines with no merge entry are scrubbed. The scrub line is compared at H1, and a host write to it cancels the write-back.
     - bench: scrub and host write at several spacings, DRAM ends with the host's data
   * - R5
     - A host write in H3 and an RMW return needed one macro write port in one cycle, and neither could wait. The mask read port had the same conflict.
     - high
     - Returns have priority. Their cycle is known from the RD grant, and ready is 0 for the one accept slot that would collide. The mask read port has a fixed schedule.
     - bench: streaming writes during returns; assertion of one writer per port per cycle
   * - R6
     - Allocation set only the new write's mask bits, so a reused entry kept a full mask and drained a partial write as a full line.
     - high
     - On allocation the whole mask word is written.
     - bench: entry reuse
   * - R7
     - A write that matched an entry at H1 reached H3 after the drain had read the entry, and was lost.
     - high
     - An entry stops merging from the cycle the drain selects it, and a write that matched at H1 checks again at H2.
     - merge-entry model; bench: two writes at spacings 0 to 6 around drain selection
   * - R8
     - Ready with "free entries fewer than writes in flight" admitted one write more than there were entries, at 12 and at 64 entries.
     - high
     - Ready only while the free entries exceed the writes in H0 to H3, counting the one at the port.
     - bench: buffer full at 12 and 64 entries; no allocation without a free entry
   * - R9
     - The mask after a grant covered only the granted rank, so a WR to rank 0 and a RD to rank 1 one slot later shared the data bus for 4 tCK.
     - high
     - A data-bus window across ranks in bank state, and every RD and WR of the subchannel masked in the slot after a RD or WR.
     - slot-pipeline model; the DRAM model checks bus occupancy and every DDR5 spacing
   * - R10
     - One registered merge head across the clocks allowed one command per 3 clk_host cycles against the one per 2 that the ceiling needs.
     - high
     - A queue of line requests per subchannel in clk_dfi, filled by ``phase_host`` captures, with credits (16 deep after S5).
     - sustained workload figure; assertion that the queue is not empty while lines are ready
   * - R11
     - One partial write per four clk_host cycles is 100% of the data bus, so every turnaround is lost, the buffer fills, and Little's law gives a residency of at least 64 x 4.03 = 258 cycles.
     - high
     - The targets stand. The specification derives the bound. Batches alternate ranks, same-bank refresh is used, an occupancy limit holds residency, and urgency allows for one refresh. A miss stays listed with the derivation.
     - sustained workload figures; a run record of the bound against the measured figure
   * - R12
     - With the lanes in lane order 1,280 nets crossed the centre line, about 61% of its horizontal tracks.
     - high
     - Device-sliced columns from the DFI pins to the host pins.
     - first placement: congestion map, wire length, layout picture
   * - R13
     - The slot decision crossed the die twice and had about -15 ps of slack at SS, -75 ps with skew.
     - medium
     - Arbiters at the centre. The slot reports leave one cycle later from a copy of the grant near the north pins.
     - placed timing of the slot decision at SS
   * - R14
     - Four 42 um single-port macros did not fit one column on the west edge, and two two-port macros sharing a channel left about 5 um for 418 pins. The macros' M4 supply pins needed M5 straps.
     - medium
     - The single-port macros form a 2 x 2 block, each two-port macro has its own channel, and M5 straps run over every macro.
     - floorplan derivation; placement congestion; grid check
   * - R15
     - Only the CAM scaled with the entries, so 12 entries would cut about 25%, not a third.
     - medium
     - Recounted with two compares per entry, about 280 cells each, 36k at 64 entries.
     - first synthesis at 12 and 64 entries

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A read probe missed a closed merge entry, so the host read stale DRAM data.
     - high
     - Closing blocks only merging. Closed, complete and granted entries stay visible to read probes and to the scrub check until their data is read for their WR.
     - bench: probes of entries in every state; merge-entry model
   * - S2
     - Factor 4 between clk_reg and clk_host allowed 7272 ps for a 3636 ps transfer.
     - high
     - Setup 2 and hold 1, in clk_host periods, between clk_reg and clk_host. Setup 4 and hold 3 only from clk_reg to clk_dfi.
     - crossing report per clock pair and corner
   * - S3
     - A host-only reset left old requests in the clk_dfi queue, which then wrote wrong data.
     - high
     - On a host reset the clk_dfi side flushes ungranted requests, staged lines and credits, drops outstanding returns, and sends a granted WR whose data is gone as a poisoned line. Ready stays 0 until granted reads and writes have finished.
     - bench: host-only reset with queued, staged and granted work
   * - S4
     - Two staged write lines could not cover the DRAM write latency (about 18 clk_dfi cycles) at one WR per 8 clk_dfi cycles.
     - high
     - A WR is granted once its entry is complete and closed, and the line is read and encoded during the write latency. Up to four staged lines.
     - bench: WRs every 4 cycles with no missing data; write-data timing chain in the specification
   * - S5
     - A four-entry command queue could not hide tRP + tRCD (about 35 clk_dfi cycles).
     - high
     - 16 entries per subchannel. Every entry can request PRE and ACT early, and the selected command is registered ahead of the arbiter.
     - sustained workload; queue assertion
   * - S6
     - Fixed check symbols left about one data value in 26 decoding clean or correctable when poisoned.
     - high
     - The check symbols of the stored data are computed and 0x01 is XORed into both (S0 = 0, S1 ≠ 0).
     - bench: poison over random data and every mark

Later changes
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The divider clear at reset entry follows an unknown power-up state, so a four-state simulation cannot show the phase defined, and the clear could come while the host domain still runs.
     - medium
     - The divider is cleared in the first cycle after the synchronized ``rst_dfi_n`` is released, while the divided domains are still held in reset.
     - four-state simulation; alignment assertion after every reset, at minimum length
   * - C2
     - A clk_dfi register that changes on a clk_host edge is seen new by clk_host in zero-delay simulation, since the divided clock rises a delta later, and old in silicon.
     - medium
     - Registers that launch towards a divided clock change only on clk_dfi edges that the capturing clock lacks, and those paths are timed at one clk_dfi period with no multicycle.
     - bench in zero-delay simulation; crossing report
   * - C3
     - After power-up the clk_dfi domain left reset three clk_dfi cycles after the divider clear, before the register port had seen a clk_reg edge in reset. The clk_dfi register target then captured an unknown request and the timing registers, refresh and the slot grants went unknown.
     - medium
     - The clk_dfi domain leaves reset on the fourth edge after the clear where the divider reaches 3, after three clk_reg edges.
     - four-state reset check (``make xcheck``)
   * - C4
     - The workload window opened as soon as occupancy reached its limit. Refresh pulled in while the buffer filled covered the next four intervals, so at 64 entries no refresh fell in the window, and at 12 entries all of them fell in its first 300 cycles. The throughput and residency figures did not include refresh at its steady rate.
     - medium
     - The window opens four refresh intervals after the buffer first reaches its limit and lasts four more.
     - bench: sustained workload; command trace of the window
   * - C5
     - The bench counted ``phase_host`` pulses while the power-up reset was still held, and the divider runs from its power-up state until the release clears it. The bench's traffic therefore shifted by one clk_host cycle between power-up states, and the residency of one gate-level start was 278 instead of 249.
     - medium
     - The bench counts clk_host cycles from the end of the power-up reset. No register of the block moved the schedule (run record of the residency check).
     - bench and gate-level workload from four power-up states
   * - C6
     - Residency was checked only as the longest figure inside the workload's window. Writes in the first fill and in the writes, RMW error, scrub and full runs waited up to 790 cycles.
     - high
     - The bench checks every host write of every run whose traffic the bound covers, and fails on the first that waits 256 cycles.
     - bench: every run except refresh and resets
   * - C7
     - Refresh was pulled in whenever its banks were ready, so up to 20 REFsb went to one rank back to back. Each held the rank's ACTs for tREFSBRD, and engine lines waited about 350 clk_host cycles. Owed precharges also closed rows between a line's ACT and its RD.
     - high
     - A refresh is pulled in only while its rank has no queued request. An owed one takes one set between engine CAS commands of the rank and touches no bank that a queued line or a due WR needs.
     - bench: sustained workload, every-write residency, refresh run (run r20)
   * - C8
     - Two corrected scrub lines of one region within four clk_host cycles: the second read the marks table before the first one's auto-mark was written, decoded without it, and wrote its own device over it.
     - medium
     - The lookup result forwards a held or arriving auto-mark of the same region. An sc1 line that waits in the skid register can still be decoded without the mark; the first mark is then kept, but that line's log record can differ.
     - bench: scrub auto-mark case at scrub interval 1 (run r21)
   * - C9
     - With a bank held from a line's request to its stage read, the patrol's reads held bank 0 and kept host lines of the bank waiting without limit (8,287 cycles in the scrub run).
     - high
     - Scrub reads do not hold the bank, and the hold applies only to open entries for another row of the bank.
     - bench: scrub run, every-write residency (run r20)
   * - C10
     - Residency was bounded only for traffic in which a line finds at most one line to another row of its bank ahead of it. Each other row costs 142 clk_dfi cycles from ACT to ACT, and the lines ahead are older, so no drain order shortens the wait: the workload at seed 1 waited 279.5 cycles behind two or three rows, the RMW error runs 449 and 336, and every 64-entry run up to 775.
     - high
     - Bank admission: ``MERGE_CTRL`` bank rows (reset 1) is the most rows of one bank that the buffer and H1 and H2 may hold when a write is accepted, with one row less after a cycle with ready = 1, whose write is not decoded yet. A rate limit holds the occupancy to 1.5 times the lines drained in the last 128 cycles. The specification derives the bound at bank rows 1 for any addresses at 12 entries (245.5 cycles *(est.)*); at 64 entries it covers only traffic that the bank rule keeps to about ten lines, and the full-write run there waits 337 cycles; at bank rows 2 no bound under 256 exists. The port then takes at most one request in two cycles while a line is held, and the sustained rate falls from 7.8 to about 12 cycles per partial write.
     - bench: every-write residency and bank rows checks in every run, bank rows part of the buffer-full run at 1, 2, 3 and 0 (run r24)
   * - C11
     - A scrub read to another row of a bank that a host line held, between the line's RMW read and its WR, closed the line's row, so the WR opened it again. Host writes that follow the patrol across two rows of bank 0 waited up to 322.5 cycles.
     - medium
     - A scrub claim waits while a host line that has had its RMW read, or has been selected for it, holds another row of the claim's bank.
     - bench: scrub run at seed 4, every-write residency (run r24)
   * - C12
     - No failing case found. The bank admission now holds the bank and row equality of each pair of merge entries in two registers (132 per buffer at 12 entries, 4,032 at 64), written from the H2 or scrub comparisons when either entry of the pair loads its tag. A held bit can differ from the comparison of the current tags only before either entry of the pair has loaded since power-up, and a pair is read only while both of its entries are in use. A tag changes only on its entry's allocation or claim, and at most one entry loads in a cycle, because the free pick is one-hot and a claim is refused while H2 allocates. An entry leaves FREE only by a load, so the later of the two loads since the last reset has written the pair. Host reset in mid-traffic, cancel, free and reuse keep this, and an unknown or random power-up value is written before its first use. We checked 12 and 64 entries.
     - none
     - None needed. The comment is not quite right in two places. The scrub address also meets every entry's comparators, and the sentence on scan enable holds for the RTL only. In the scanned netlist, shift loads chain data into the tags and the pair registers alike. The scan_en term is never seen there, since scan_en is held at 0 in function and the scan input is selected in shift. After shift the block therefore needs ``rst_host_n`` before function, as it did before this change for the entry states and the occupancy count. The term is harmless (held at 0 by the functional constraints and by equivalence) and adds 264 loads to scan_en at 12 entries, so it can stay. The comment was left as it stood in release 1.2 and was reworded in release 1.3, with the change of C14.
     - Review miter of the old and new block, run from a build folder and not committed, which compares every output each cycle and checks every pair in use against its tags. It ran for 200,000 cycles at seeds 1 to 3 at 12 and 64 entries, with host resets, scrub claims and bank rows 0 to 3, and for 100,000 cycles with scan_en pulses, and three mutants of the pair logic fail it. From a random two-state start (50,000 cycles, seeds 3 and 4) only stage data differed at 64 entries, as it also did with the new block against a copy of itself, since the two copies start with different macro contents. A bounded check of the pair rule, with the clock gates taken as enables and the macros' read data left free, passed 24 cycles from reset at 12 entries, and the four-state reset check passed without host traffic. Not run: the bench, synthesis, equivalence and scan flush of a new netlist. An unbounded proof was tried and did not finish.
   * - C13
     - The sc0 capture register of the return path held line and location for R0 and R1, while the gearbox's return register already holds them for at least four clk_dfi cycles and R1 loads three cycles after the launch. Taking the location from the gearbox as well would drive the mark macro's address from the clk_dfi register ``ret_tag_xq`` through the R0 select, a crossing with no ``_xq`` register, beyond one level of logic and timed at one clk_dfi period against a macro with a typical view only.
     - medium
     - The 640-bit line of sc0 is read straight from the gearbox, and R1's line register, which now captures from clk_dfi, is named ``r1_line_xq``. The 38-bit location of sc0 is still captured. An assertion fires if the gearbox launches again before R1 loads.
     - run r34 (reading), run r37 (bench, crossing checks, mutants, four-state check, equivalence, layout)
   * - C14
     - Each merge buffer held its own 512-bit R4 data register, but the decoder writes back at most one line a cycle, to one subchannel.
     - none
     - One R4 data register in the return path, loaded on every decoder output, serves both buffers. R4 control (write, merge, uncorrectable, entry), the R3 mask read and poison stay in each buffer. A load that is not kept, or the other subchannel's load while a write is pending, is never written, because the macros take the register only in an R4 write and sample it on that edge.
     - run r34 (reading), run r37 (bench, admission proof against release 1.2, equivalence, layout)
   * - C15
     - Removing either read register of the gearbox. Without the assembled line, a launch that waited one cycle would capture the next burst's first beat, since two RMW reads four clk_dfi apart return with no gap. Without the beat words, the line would change on clk_host edges.
     - high
     - Both kept.
     - run r34 (reading)
   * - C16
     - Removing the write path's encoder output register or its last-beat word. With WRs in cycles 0, 4 and 8 and t_wrlat 14, line k + 2 is stored over beats 1 to 3 of line k without the encoder register, or over beat 3 without the last-beat word, and the gearbox's overwrite assertion fires. The case first given named beats 2 and 3.
     - high
     - Both kept.
     - run r34 (reading)
   * - C17
     - Removing H2 data in the host port. In back-to-back fill three writes are in flight, and the entry of a write is known only at the end of H2, so H3 would write the next write's data.
     - high
     - Kept.
     - run r34 (reading)
   * - C18
     - Narrowing the DRAM timers or the read and write pipes. The pipe taps reach bit 31 at t_rddata_en 33 and t_wrlat 34, and the 6-bit spacing fields load up to 63.
     - high
     - Widths kept.
     - run r34 (reading), run r35 (range-limit bench)
   * - C19
     - The sign-off bench runs only at the reset values of the timing registers, so a pipe or width cut below the interface's ranges would pass every bench run, the mutants and equivalence. The range-limit bench then found that the write path works only at t_wrlat 13 and 14 with the reset spacings: at t_wrlat 3 every WR burst goes out poisoned, and at t_wrlat 34 a third line overruns the two staged lines.
     - high
     - The gap is listed in the specification, section Verification, and covered by ``make bench-range`` (in the test command and the sign-off target). The write path at t_wrlat below 13 or above 14 is not fixed in this release and is listed open, since it needs a schedule change: lines staged before their WR for the low end, and more staged lines or WRs held back for the high end.
     - run r35 (range-limit bench)
   * - C20
     - Review of C13 and C14 against the specification by a reader who had no part in them, on a version that also took sc0's location from the gearbox. That version broke the crossing rules at the mark lookup, as C13 describes. No case was found in which the block behaves differently at its ports from release 1.2. Three comment lines, one sentence of the Returns table and the miter's R4 check were inexact, and the hold assertion was not safe for unknown values.
     - medium
     - The location of sc0 is captured again. The comments and the Returns table were corrected, the miter's R4 check, which could not fail, was dropped in favour of its macro write checks, and the assertion compares with ``===``.
     - Reading, the crossing-check bench (12 runs) and a shadow checker of the old capture and R4 registers bound into four bench runs, with no mismatch, run from a build folder and not committed; run r37
   * - C21
     - A host-domain reset wrote the poisoned line for WRs granted before the clk_dfi side learned of the reset, patrol write-backs of correctable lines among them, and the gearbox dropped lines already staged for granted WRs (port check of release 1.3). This replaces the fix of S3 for granted WRs.
     - high
     - The write stage has no reset and empties itself within three clk_host cycles. The gearbox keeps the lines of granted WRs and cancels only the fetches of WRs that the queue drops, so every granted WR carries its line.
     - bench: ``host_reset_scrub`` at t_wrlat 14 and 3 (``make bench-ports``), run r41
   * - C22
     - Below t_wrlat 13 a line reached the gearbox after its first beat had to leave, and above 14 a third line overran the two staged lines (C19).
     - high
     - From t_wrlat 13 up, a window count of recent WR grants enters the queue's registered ready bits. Below 13 the queue fetches the line of its oldest WR first and grants that WR only once the line is staged. Merge entries are freed at the WR grant.
     - range-limit bench at t_wrlat 3, 12, 13 and 34, bench ``writes_wrlat_N``, run r41
   * - C23
     - The patrol took more entries than its reserve, since ``committed`` counted scrub entries against the host's limit, and skipped lines of a bank under host traffic for a reason the interface does not give. Host lines of another row then waited over 256 cycles behind the patrol's reads and write-backs (port check of release 1.3).
     - high
     - The patrol is held to the entries above the host share. A claim waits, without skipping, while a line of another row of its bank is pending, counts as a row in the admission rule meanwhile, and holds its bank from its claim.
     - bench: ``scrub_reserve``, ``patrol_residency``, ``patrol_skip``, run r41
   * - C24
     - The engine and offers activated banks that a refresh had prepared, and an offer was refused in the second slot after an urgent refresh because ``hold`` fell a cycle late (port check of release 1.3).
     - high
     - A registered prepared state per rank and bank index masks ACTs of the queue and of offers until the refresh's REF, and the hold comes from the next credit value. The sign-off workload then gives 12.06 cycles per partial write and a residency window of 186 (11.96 and 171 before), since lines that reach a prepared bank wait for its REFsb.
     - bench: ``refresh_prepared``, ``urgent_offer`` and an ACT check in every run, run r41
   * - C25
     - Review of C21 to C24 by a reader who had no part in them. At bank rows 0, 2 or 3 a waiting scrub claim could wait as long as host writes to the row that held its bank kept coming, so the patrol stopped (10,000 clk_host cycles at interval 20 in the reader's run), and clearing ``SCRUB_CTRL[0]`` left a waiting request in place, which was claimed after the patrol was off. Two document statements and the models' notes no longer matched the RTL. No fault was found in the write path, the refresh or the counters.
     - medium
     - A claim that has waited 255 clk_host cycles closes the port until it is answered, and clearing ``SCRUB_CTRL[0]`` withdraws a request that is not yet claimed. The interface, the specification and the models' notes were corrected.
     - bench: ``patrol_wait`` at bank rows 2 and 0 (``make bench-ports``)
   * - C26
     - Review of the drain and refresh change (run r45) by a reader who had no part in it. With steady partial writes to one bank index of a rank, the merge buffer nearly always held a line there, so the REFsb rotation stopped at that index until the rank fell behind and its refresh went urgent, holding every command of the rank for each set. Writes then waited over 256 clk_host cycles (293.5 in the reader's bench with two bank groups, against 202.0 before the change). The reader also found that the bench's refresh start check looks at host writes only, and that the bench's rate-limit check compares the lines held in every cycle with the WRs of the last 256 cycles, which can fail on legal behaviour while an urgent set stops the drain.
     - medium
     - Merge-buffer lines hold a refresh back only in the first 512 cycles of its interval and while at most one refresh is owed. The two bench weaknesses are listed, not mended.
     - bench: ``one_index`` (``make bench-ports``), run r45
