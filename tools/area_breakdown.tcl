# HIERARCHY
# Every module keeps its border, and logic is still optimised across the borders before the cells
# are grouped back into their modules, so that the netlist stays close to the flat one. The clock
# generator is flattened, because the constraints create the divided clocks on its mux pins by
# their flat names. The flow's own script then runs unchanged, with the same arguments.
set_keep_hierarchy -all -across -as_named {u_clkgen.u_mux_host.u_mux u_clkgen.u_mux_reg.u_mux \
    u_clkgen.u_root_delay.u_stage0}
source [file join [file dirname [info script]] synth.tcl]

# Made-up cell names begin with the path of their module, which the breakdown reads
write_netlist -flat -paths $out_dir/synth_units.v
report_design_area > $out_dir/synth_area.txt
