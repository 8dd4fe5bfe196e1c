r19: divided clock edges in timed gate-level simulation
=======================================================

We simulated the routed netlist of run r09 with the delays of its own layout,
to show that every clk_host and clk_reg edge stays on a clk_dfi edge, at the
phase of the specification, through every reset. ``make edge-sim`` writes one
SDF per corner from ``final.v`` and the extracted ``final_SS.spef`` or
``final_FF.spef`` (OpenSTA, ``scripts/write_sdf.tcl``), and runs
``tb/edge_sim_tb.sv`` at SS and FF. The SRAMs use their typical view at both
corners, as in the timing reports.

The simulator annotated the whole file at both corners:

.. code-block:: text

   [sdf] SS.sdf (Max, scope edge_sim_tb.dut): cells 107655/107655 matched (0 not found,
   0 CELLTYPE mismatch); IOPATH 1484451 (1484451 applied); INTERCONNECT/PORT 322304
   (321799 applied, 0 unresolved); ... macro shells: 22/22 matched

What was simulated
------------------

The timer picks the watched clock pins: the earliest and latest register of
each tree, with and without a clock gate, the earliest and latest SRAM clock
pin of clk_host, the divider flop, and both registers of the worst setup and
hold path of every pair of clocks. That is 39 pins and 15 crossing pairs over
both corners. Pins behind a clock gate may skip edges, so only their
alignment is checked.

After a power-up with every reset at its minimum length, the bench asserts
rst_dfi_n alone, rst_host_n alone, rst_reg_n alone and all three together at
each of the four counter values, 16 resets in all. The first two phases use
the minimum lengths (64 clk_dfi, 32 clk_host and 4 clk_reg cycles) and the
last two use longer ones (101 to 104, 85 to 88 and 25 to 28 clk_dfi cycles),
so the clk_dfi release falls at every phase. Host reads and writes and
register reads run throughout, and accesses that a reset aborts are given up.

A reference counter in the bench is cleared on the third root edge after each
release of rst_dfi_n, as the specification gives. From it the bench expects
the divided edges at each watched pin and the values of phase_host and
phase_reg at the block pins, including the one irregular divided cycle that a
clear may cause. Any missing, extra or double edge, any pulse that is not
within 60 ps of a whole number of root half-periods, or any phase value that
differs fails the run.

Results
-------

Offsets are the rising-edge times at the watched pins less the mean clk_dfi
edge over the clk_dfi pins of the same root edge, in ps.

=================================  ===============  ===============
figure                             SS               FF
=================================  ===============  ===============
clk_dfi insertion (mean of pins)   308.9 to 310.1   187.6 to 187.8
clk_dfi offsets                    -12.4 to +11.1   -7.2 to +6.3
clk_host offsets                   -11.4 to +35.3   -5.2 to +21.9
clk_reg offsets                    +4.4 to +10.4    -4.3 to -0.4
skew in clk_host (with SRAMs)      46.7             27.1
largest crossing-pair skew         12.3             11.5
divider flop clock                 -285.2           -173.3
divider clears, root edges         9, 3,898         9, 3,898
host requests, register reads      409, 53          409, 53
edge, phase and width misses       0                0
=================================  ===============  ===============

Both corners pass (``edge_sim PASS: 3898 root edges, offsets within 60 ps``).
The largest clk_host offset is at an SRAM clock pin, as in the clock report.
Timing checks flagged 1,627 registers at SS and 10 at FF, all in the first
nanosecond, while the divider is still unknown, and none after.

Seen to fail
------------

``make edge-sim-bad`` adds 100 ps to every arc of the clk_host clock mux in a
copy of the SS file. The run fails, and the make target passes only if it
does:

.. code-block:: text

   edge_sim: clk_host     25596       88.6      135.3       46.7
   edge_sim: crossing pairs, largest skew 105.9 ps
   edge_sim FAIL: u_host_port.in_data[328]$_DFF_P_/CLK is 109.2 ps from the clk_dfi edge
   edge_sim FAIL: crossing u_clkgen.phase_reg_host_xq$_DFFE_PP_/CLK to
   u_host_regs.log_read_index[5]$_DFFE_PP_/CLK skewed by 105.9 ps

Not covered
-----------

* Reset pins change only on the falling root edge, so a release near a root
  edge, where the synchronizer can take one more cycle, was not simulated.
* Only two of the 22 SRAM clock pins are watched, and the SRAM models are
  timed only at their pins.
* The netlist copy without the divider clear was not run. Without the clear
  the divider stays unknown from power-up, so that case would show only
  missing edges.
* The shift mode and the typical corner were not simulated.
