r18: residency of every host write, and the power-up state
==========================================================

The bench used to judge residency only as the largest figure of the sustained
workload's window, and only at occupancy limits under 40. It now checks every
host write of every covered run. A write fails the run once its WR comes 256
clk_host cycles or more after acceptance, with its address, its accept cycle
and its WR cycle (clk_dfi cycles of the bench). A write still without a WR when
the bound and the write-data latency have passed fails in the same way, so a
lost write cannot slip past. ``+residency_bound=N`` lowers the bound.

Two runs are exempt, and each prints its reason with its longest residency:

* refresh, because offers with deadline 1 take every slot and starve the engine
  by design;
* resets, because resets in mid-traffic drop or poison accepted writes and
  restart the drain.

All other runs are checked: workload, writes, rmw_errors, scrub, full and regs.
The workload runs at seeds 1 to 3 in ``make bench64`` and in the sign-off
configuration. The bench list of the design already holds twelve runs, the most
allowed, so seeds 2 and 3 are an extra bench there, which the coverage and
mutant groups run and the bench group does not.

Seen to fail
------------

The check fails on today's RTL at both sizes (below). To see it fail on a run
that passes, the regs run (longest residency 203.5) was run with the bound
lowered to 200::

   FAIL [4841] regs: write to sc0 rank 1 bank 23 row 0x30102 col 69 accepted at cycle 4423 has no WR by cycle 4823, bound 200 clk_host cycles
   residency: longest 203.5 clk_host cycles over 20 writes, checked against 200

Power-up state
--------------

Run r14 saw 278 cycles in gate-level simulation from one random start and 249
to 251 from the others. We reproduced it on the RTL with the simulator's
two-state start for the whole block (workload, seed 1, 12 entries):

======================  =====  =====  ==========  ========  ========
start                   zeros  ones   four-state  random 1  random 2
======================  =====  =====  ==========  ========  ========
residency_max_cycles    278.0  251.0  278.0       278.0     251.0
partial_write_cycles    9.499  9.580  9.499       9.499     9.580
======================  =====  =====  ==========  ========  ========

Starting one module at a time at ones, the rest at zeros, moved the figure only
for ``rse_clkgen``. The channels, merge buffers, host port, return path and
write stage did not move it. A dump of every register and array at clk_dfi
cycle 143, after the power-up reset, showed no difference inside the block
between the two starts. The only difference was the bench's own count of
clk_host edges (39 against 40).

The cause is in the bench. The divider and phase counter of ``rse_clkgen`` run
from their power-up state until the release clears them, so ``phase_host``
pulses a start-dependent number of times during the reset. The bench counted
those pulses, and its workload offers to sc0 and sc1 on that count modulo four,
so the traffic shifted by one clk_host cycle against the block. The bench now
starts the count once the power-up reset has settled.

Registers of ``rse_clkgen`` without reset, and why their start cannot reach an
output after the reset:

=============================================  ================================================
registers                                      reason
=============================================  ================================================
``div_host_q``, ``div_reg_q``, ``count_q``,    cleared on the release edge of the clk_dfi
``settle_q``                                   reset synchronizer
synchronizer stages, ``dfi_released_q``        follow the pins within three edges of their clock
``rst_dfi_q``, ``hold_count_q``,               set or loaded while the synchronized reset is
``*_hold_xq``, ``*_reset_*_xq``                held, which lasts the 64-cycle minimum
``phase_reg_host_xq``, ``rst_host_q``,         loaded from the cleared counter and held resets
``rst_reg_q``
=============================================  ================================================

Other registers without reset differed at cycle 143 between the starts: data
and tags of free merge entries and queue entries, SRAM contents, pipeline data
and the marks and log memories. None moved the schedule, since all six starts
give the same figures after the bench fix, so no reset was added to the RTL.

==========================  =====  =====  ==========  ========  ========  ========
after the fix               zeros  ones   four-state  random 1  random 2  random 3
==========================  =====  =====  ==========  ========  ========  ========
residency_max_cycles        278.0  278.0  278.0       278.0     278.0     278.0
longest, every write        366.0  366.0  366.0       366.0     366.0     366.0
==========================  =====  =====  ==========  ========  ========  ========

Figures per seed
----------------

RTL in Verilator, after the fix. The window figure is ``residency_max_cycles``
over the steady-state window, and the longest is over every write of the run.

=========================  ========  =========  ==========  =======
run                        entries   interval   window      longest
=========================  ========  =========  ==========  =======
workload, 1                12        9.490      249.0       371.0
workload, 2                12        9.320      227.0       360.5
workload, 3                12        9.406      206.0       309.5
workload, 4                12        9.266      226.0       366.0
workload, 5                12        9.479      285.0       338.0
workload, 1                64        5.334      661.0       661.0
workload, 2                64        5.178      510.0       510.0
workload, 3                64        5.207      422.5       521.5
full, 6                    64                               612.0
=========================  ========  =========  ==========  =======

At 12 entries the other checked runs give: writes 471.5 (seed 2) and 426.0
(seed 12), rmw_errors 591.5 and 497.5, scrub 790.0, full 366.5, regs 203.5.
Only regs passes. The exempt runs give refresh 293.0 and resets 335.0 to 338.0.
At 12 entries most failing writes of the workload are accepted in the first
300 clk_dfi cycles, while the buffer first fills and before the window that the
old figure covered. At 64 entries they fail throughout the run::

   FAIL [813] workload: write to sc0 rank 0 bank 29 row 0x1b568 col 32 accepted at cycle 237 got its WR at 796, 279.5 clk_host cycles, bound 256

Open
----

* Every checked run but regs fails at both sizes. That is a miss of the
  design, which the merge-buffer and command-queue changes are to close.
* For workload seed 1 at 12 entries, Verilator gives 249.0 and the simulator of
  the power-up runs gives 278.0, from every start. The cause of that difference
  was not found. It may be the clock-gate latch, which the two simulators
  evaluate differently at an opening edge.
* Gate-level simulation was not run again after the fix.
* The sign-off bench group runs only the design's twelve runs, so the extra
  workload seeds are seen there only by coverage and mutants.
