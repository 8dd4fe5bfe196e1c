#!/usr/bin/env python3
"""Write the testbench's list of watched clock pins from the timer's sample files."""
import sys

DOMAINS = {"clk_dfi": 0, "clk_host": 1, "clk_reg": 2, "divider": 3}


def main(out_path, sample_paths):
    pins = []
    index = {}
    crossings = []
    for path in sample_paths:
        with open(path) as sample_file:
            rows = [line.split() for line in sample_file if line.strip()]
        if not rows:
            sys.exit(f"edge_sim_pins: {path} has no sample pins")
        launch = None
        for clock, kind, gating, _arrival, cell, port in rows:
            key = (cell, port)
            if key not in index:
                index[key] = len(pins)
                pins.append((clock, cell, port, gating == "gated"))
            if kind == "cross_from":
                launch = index[key]
            elif kind == "cross_to":
                if launch is None:
                    sys.exit(f"edge_sim_pins: {path} has a crossing end without its start")
                if (launch, index[key]) not in crossings:
                    crossings.append((launch, index[key]))
                launch = None
    for clock in ("clk_dfi", "clk_host", "clk_reg", "divider"):
        if not any(pin[0] == clock and not pin[3] for pin in pins):
            sys.exit(f"edge_sim_pins: no sample pin of {clock} outside a clock gate")

    macros = sum(1 for path in sample_paths for line in open(path) if line.split()[1:2] == ["macro"]) // len(sample_paths)
    print(f"edge_sim_pins: {len(pins)} clock pins watched, {macros} of them SRAM clock pins, with {len(crossings)} crossing pairs;"
          " every other register clock pin is left out")
    lines = [f"localparam int PINS = {len(pins)};", f"localparam int CROSSINGS = {len(crossings)};", ""]
    lines.append("wire [PINS-1:0] pin_clock;")
    for number, (_clock, cell, port, _gated) in enumerate(pins):
        lines.append(f"assign pin_clock[{number}] = dut.\\{cell} .{port};")
    lines.append("")
    lines.append("function automatic string pin_name(int pin);")
    lines.append("  case (pin)")
    for number, (_clock, cell, port, _gated) in enumerate(pins):
        lines.append(f'    {number}: return "{cell}/{port}";')
    lines.append('    default: return "?";')
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic int pin_domain(int pin);")
    lines.append("  case (pin)")
    for number, (clock, _cell, _port, _gated) in enumerate(pins):
        lines.append(f"    {number}: return {DOMAINS[clock]};")
    lines.append("    default: return -1;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    lines.append("function automatic bit pin_gated(int pin);")
    lines.append("  case (pin)")
    for number, pin in enumerate(pins):
        if pin[3]:
            lines.append(f"    {number}: return 1'b1;")
    lines.append("    default: return 1'b0;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")
    for name, position in (("cross_from", 0), ("cross_to", 1)):
        lines.append(f"function automatic int {name}(int pair);")
        lines.append("  case (pair)")
        for number, pair in enumerate(crossings):
            lines.append(f"    {number}: return {pair[position]};")
        lines.append("    default: return 0;")
        lines.append("  endcase")
        lines.append("endfunction")
        lines.append("")
    with open(out_path, "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    if len(sys.argv) < 3:
        sys.exit("usage: edge_sim_pins.py OUT.svh SAMPLES...")
    main(sys.argv[1], sys.argv[2:])
