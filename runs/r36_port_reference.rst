r36: port reference registers and hold margin, layout of r31
==============================================================

The constraints time every port from the register nearest the mean clock
arrival, which the sign-off command's ``at_mean_arrival`` procedure finds. In
sign-off's timer it ranks the registers by the midpoint of the early and late
arrival of the rising clock edge, one corner a session, and leaves the SRAMs
out. The flow's own ranking used the same midpoint, but it counted the 22
SRAM clock pins into the clk_host mean, and the router's timer reads the
clock arrivals 0.5 to 2.3 ps off sign-off's, with a spread of about 0.04 ps
from register to register. The registers nearest the mean lie within a
femtosecond of each other, so no ranking of the router's own arrivals can
find sign-off's register. The same ranking in a one-corner session of the
router read the same arrivals as the two-corner session.

The flow now takes the reference registers of the extracted ECO and final
layouts from OpenROAD's timer, in one session for each mode and corner, as
sign-off picks them (``scripts/port_references.tcl``). Those sessions read
the register libraries without the condition on the clock gates' CLK to GCLK
arc. With the condition, OpenROAD passes no clock edge through a gate whose
SE is held at 1, so in the shift mode the registers behind the gates dropped
out of the mean, and the scan_clk picks differed from sign-off's. Before
routing, the flow still ranks its own arrivals, now without the SRAMs.

Hold margin
-----------

With sign-off's registers, the router's timer still read hold on this layout
up to 2.14 ps better than sign-off at register ends (clk_dfi to clk_reg
crossings into ``u_reg_port.reg_rdata``) and 1.45 ps better at clk_dfi inputs.
Every hold uncertainty is therefore 3 ps larger in the flow than in the
constraints. Sign-off and the views read the constraints unchanged. Hold
repair in the flow now works to 3 ps more than its stated margins.

Results
-------

``make hold-retime FINAL_DIR=<r31 build> SIGNOFF_DIR=<r32 output>`` picked the
registers on the final layout of r31 and its SPEF of both corners, read the
final database in the router with the current flow scripts, and compared the
hold ends at FF with those of run r32.

=========  ======  ==============================================  ==============================================
clock      corner  flow (r36)                                      sign-off (r32)
=========  ======  ==============================================  ==============================================
clk_dfi    FF      ``u_dfi_regs.g_register[0].stored[18]``         ``u_dfi_regs.g_register[0].stored[18]``
clk_dfi    SS      ``u_dfi0.u_bank_state.open_row[376]``           ``u_dfi0.u_bank_state.open_row[376]``
clk_host   FF      ``g_merge[0]...g_entry[9].u_entry.age[7]``      ``g_merge[0]...g_entry[9].u_entry.age[7]``
clk_host   SS      ``g_merge[1]...g_entry[10].u_entry.tag[22]``    ``g_merge[1]...g_entry[10].u_entry.tag[22]``
clk_reg    FF      ``u_reg_port.rbus_wdata[17]``                   ``u_reg_port.rbus_wdata[17]``
clk_reg    SS      ``u_reg_port.rbus_wdata[16]``                   ``u_reg_port.rbus_wdata[16]``
scan_clk   FF      ``u_dfi0.u_cmd_queue.g_entry[2].stored[14]``    ``u_dfi0.u_cmd_queue.g_entry[2].stored[14]``
scan_clk   SS      ``u_dfi1.u_gearbox.ret_line_xq[486]``           ``u_dfi1.u_gearbox.ret_line_xq[486]``
=========  ======  ==============================================  ==============================================

The flow takes the FF register for -min and the SS register for -max. Before
the change it took ``u_dfi0.u_cmd_queue.same_bank[137]`` and
``u_dfi0.u_bank_state.pre_ok[13]`` for clk_dfi,
``u_return.g_capture[1].line_xq[226]`` and ``u_correct.dec_out_data[169]``
for clk_host, and the same clk_reg registers.

Flow slack less sign-off slack at FF, over every end under 30 ps in both
(negative: the flow is pessimistic):

==================  =================  ==================
ends                r31 flow as built  r36, re-timed
==================  =================  ==================
func, clk_dfi in    +2.44 to +2.55     -1.67 to -1.55
func, clk_host in   -7.01 to -6.94     -10.60 to -10.53
func, clk_reg in    -6.01 to -5.97     -9.01 to -8.96
func, registers     -10.64 to +2.14    -20.30 to -0.86
shift, inputs       +1.01 to +1.95     -2.32 to -1.35
shift, registers    -26.49 to +1.57    -29.79 to -1.41
==================  =================  ==================

No end reads better in the flow than in sign-off. The input ends of the
functional mode stay pessimistic by the pessimism that the router's timer
does not remove on paths from a reference pin. The worst hold read by the
flow is 3.74 ps at ``u_reg_port.addr_q[7]`` (12.74 ps in sign-off).

``scripts/hold_compare.py`` now also fails where the flow reads an end under
30 ps better than sign-off by more than 0.01 ps, the rounding of the flow's
report. On the r31 flow's own reports it failed (2,777 functional ends, up to
2.55 ps), and on a copy of the re-timed report with the slack of
``u_dfi0.rddata_q[68]`` raised from 12.58 to 14.30 ps it failed by 0.07 ps.
Its widest difference now contains the 3 ps margin.

Not done
--------

No layout was built with the change, so the hold cells that the larger
margin costs are not known. The TT corner, which sign-off also times, has no
scene in the flow. Each extracted stage now runs four sessions of about
3.5 minutes for its references.
