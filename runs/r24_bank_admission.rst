r24: residency bounded at admission, and the layout again
=========================================================

Cause
-----

Run r20 left four bench runs at 12 merge entries and every run at 64 over the
residency bound of 256 clk_host cycles. Command traces of the longest writes
show the same cause in all of them: the lines ahead of the write in its own
bank, to other rows. A bank serves one row at a time, and each row change
costs 142 clk_dfi cycles from ACT to ACT (ACT to RD 20, RD to WR about 46, WR
to PRE 56, PRE to ACT 20). The lines ahead are older and must be written as
well, so no drain order shortens the wait. RMW error seed 3 at bank rows 2
(below) shows the worst case: a write to rank 0 bank 23 was accepted at
clk_dfi cycle 10,843, a same-bank refresh held bank index 3 from 10,862 to
11,005, and two other rows went first (ACT at 11,007 and 11,149). The write's
own ACT came at 11,291 and its WR at 11,357, 257 clk_host cycles after
acceptance.

The scrub run at seed 4 had a second cause. Scrub reads do not hold a bank, so
a patrol read to row 1 of bank 0 entered the queue between a host line's RMW
read of row 0 and its WR, and the WR opened row 0 again (trace: RD of col 123
at 8,157, PRE and ACT of row 1 at 8,186 and 8,206, WR of col 123 only at
8,382).

Change (RTL)
------------

* ``MERGE_CTRL`` bank rows, bits [20:19], reset 1: the port closes while a
  bank holds lines of more rows than this, counting the entries in use and the
  writes in H1 and H2. After a cycle with ready = 1 the limit is one row less,
  since that cycle's write is not decoded yet. 0 sets no limit.
* A rate limit: occupancy, with the writes in the pipeline, stays under 1.5
  times the lines drained in the last window of 128 clk_host cycles, or under
  8 after an idle window.
* A scrub claim waits while a host line past its selection holds another row
  of the claim's bank.

The specification, section *Residency and occupancy*, derives the bound at
bank rows 1 (245.5 clk_host cycles *(est.)*) and shows that bank rows 2 has
none under 256.

Alternatives measured
---------------------

Bench runs of the RTL (Verilator, the design's bench), 12 entries unless
noted. "longest" is the longest residency of any write, in clk_host cycles.

=====================================  ===============  ====================  ===============
variant                                workload seeds   cycles per partial    longest, other
                                       1 to 5, longest  write                 runs
=====================================  ===============  ====================  ===============
r20 (no admission rule)                270 to 279.5     7.71 to 7.88          449 (RMW errors)
bank rows 2, no scrub hold             207.5 to 217.5   7.95 to 8.38          257 (RMW errors
                                                                              seed 3), 320.5
                                                                              (scrub seed 4)
bank rows 2, scrub hold                207.5 to 217.5   7.95 to 8.38          257 (RMW errors
                                                                              seed 3)
bank rows 1, scrub hold                154 to 197       10.66 to 12.40        210 (scrub)
bank rows 1, scrub hold, rate limit    164 to 184.5     11.43 to 12.61        208 (scrub)
(taken)
bank rows 2, 64 entries                239 to 270       6.41 to 7.10          301.5 (full)
bank rows 1, 64 entries (taken)        176.5 to 202.5   11.89 to 12.50        337 (full)
=====================================  ===============  ====================  ===============

Bank rows 2 keeps most of the throughput but has no bound: a refresh and two
rows ahead add up to 257. Bank rows 1 is the only value with a bound for any
addresses, at about 50% more cycles per partial write, since the port closes
whenever a bank holds lines of two rows and the buffer then holds about ten
lines for random addresses at either size. It is the reset value; software
that prefers the rate can set 2 or 0 and loses the bound. A rate limit with a
window of 64 cycles and a floor of 4 cost another 5% at 12 entries through its
noise and was widened to 128 cycles and a floor of 8.

At 64 entries the full-write run still fails: its lines of a bank are all in
one row, so the bank rule does not act, the rate limit lets about 50 lines
in, and the drain's order leaves the longest wait about 150 cycles above the
mean (337). It is listed (``bench64_residency``).

Checks and probes
-----------------

* The bench judges every accepted write against the bank rows limit, with the
  WR commands of the other lines seen up to 8 clk_dfi cycles after acceptance,
  and the buffer's lower-bound occupancy against the rate limit from the WR
  commands of the last 256 clk_host cycles. The buffer-full run sends 160
  writes at each of bank rows 1, 2, 3 and 0 to four rows of two banks per
  subchannel; residency is checked at 1 only, and the pass at 0 must find at
  least two other rows ahead of some write (it found 3).
* RTL with the bank rule taken out: workload seed 1, RMW errors seed 3 and the
  full run fail the bank rows check (18, 47 and 53 failures; first: a write
  that found 2 other rows of its bank pending at bank rows 1). RTL with the
  rate limit taken out: the full run fails the rate check (123 failures; first:
  sc0 holds writes for 10 lines, over the rate limit 8 with no WR in the last
  256 cycles), and the workload and writes runs still pass.

Layout (flow at commit cb51f26)
-------------------------------

* Synthesis: 94,039 cells, 25,386 registers (91,481 in r22).
* Utilization of the fixed 264.6 x 132.3 um core: 70.6% placed, 74.6% routed
  (69.4% and 73.7% in r22). No router marker.
* The first ECO left ten pins over the slew limit at SS, up to 474 ps against
  320: hold buffers that legalization moved away from their ends in the denser
  rows drove long wires. The ECO now repairs slew again after that
  legalization; none is over.
* Flow figures after the ECO, worst per mode and corner (``make
  layout-report``): setup +54.5 ps at SS (the arbiter grant to the command
  queue pick), hold +7.1 ps (FF, functional) and +6.0 ps (FF, shift, input
  ``host_req_data[428]``).
* Clock trees at SS (own report): insertion 352.7 ps clk_dfi, 358.4 ps clk_host
  (375.1 ps at SRAM pins), 331.2 ps clk_reg; skew 55.5, 59.9 and 4.7 ps against
  60. The clk_host figure sits 0.1 ps under the limit: its SRAM pins are
  clocked up to 60 ps after its earliest flops.
* Crossings: every pair positive at SS and FF.
* Pictures: ``runs/r24_*.png``.

Sign-off
--------

Partial runs of the sign-off command on this layout, before the whole run:
bench 16 of 16, coverage (99.7% of lines, 99.5% of branches), gate-level 24 of
24 from all four power-up states, slack 36 of 36 (setup +61.7 ps, hold +4.9 ps
in the shift mode at FF), clocks 16 of 16. The first mutant run caught 80% of
the all draw against a bar of 85, with survivors 0 and 1 among them; after the
two new checks it caught 86.7% and 90%. The whole recorded run on this layout
is r25 (release 1.1).
