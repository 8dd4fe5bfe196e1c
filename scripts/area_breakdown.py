#!/usr/bin/env python3
import re
import sys
from collections import defaultdict
from pathlib import Path

STAGES = ["floorplan", "pdn", "place", "cts", "route", "eco"]
DATABASES = {"floorplan": "2_floorplan", "pdn": "3_pdn", "place": "4_place", "cts": "5_cts",
             "route": "6_route", "eco": "7_eco"}

# Steps by the command that makes them, first match within the stage. A command met again in the
# same stage is numbered, so that the ECO's second hold repair is the shift mode's.
STEP_NAMES = [
    ("floorplan", r"^tapcell", "taps"),
    ("place", r"^swap_scan_flops", "scan swap"),
    ("place", r"^stitch_chains", "scan stitch"),
    ("place", r"^global_placement -timing_driven", "timing-driven placement"),
    ("place", r"^repair_design", "repair_design"),
    ("place", r"^repair_timing -setup", "setup repair"),
    ("place", r"^repair_timing -hold", "hold repair, func"),
    ("cts", r"^foreach mux .*clock_input", "divider tap buffers"),
    ("cts", r"^repair_design$", "divider net repair"),
    ("cts", r"^(replace_cell|foreach mux .*inverter)", "root cells resized"),
    ("cts", r"^foreach stage", "shift root delay"),
    ("cts", r"^clock_tree_synthesis", "clock trees"),
    ("cts", r"^for \{set round", "clock balance"),
    ("cts", r"^dict for \{macro", "macro clock buffers"),
    ("cts", r"^repair_design", "repair_design"),
    ("cts", r"^repair_timing -setup", "setup repair"),
    ("cts", r"^repair_timing -hold", "hold repair, func"),
    ("cts", r"^pad_hold_ends", "hold pads, func"),
    ("route", r"^repair_design", "repair_design"),
    ("route", r"^repair_timing -setup", "setup repair"),
    ("route", r"^repair_timing -hold", "hold repair, func"),
    ("route", r"^pad_hold_ends", "hold pads, func"),
    ("eco", r"^foreach port", "port buffers"),
    ("eco", r"^repair_design -case_ports", "repair_design"),
    ("eco", r"^repair_design -slew", "second slew repair"),
    ("eco", r"^repair_timing -setup", "setup repair"),
    ("eco", r"^repair_timing -hold", "hold repair, func|hold repair, shift"),
    ("eco", r"^pad_hold_ends", "hold pads, func|hold pads, shift"),
]


def fail(message):
    print(f"area_breakdown FAIL: {message}")
    sys.exit(1)


def text_of(path):
    path = Path(path)
    if not path.is_file():
        fail(f"no file {path}")
    return path.read_text().splitlines()


# Fill and decaps hold no logic and are left out everywhere, as in the utilization of the outline
def counted(master):
    return not master.startswith(("FILLER", "DECAP"))


def cell_type(master):
    for prefix, kind in (("TAPCELL", "tap"), ("SDFH", "register"), ("DFFH", "register"), ("ICG", "clock gate"),
                         ("HB", "delay"), ("BUF", "buffer"), ("INV", "inverter"), ("TIE", "tie"), ("fake", "macro")):
        if master.startswith(prefix):
            return kind
    return "logic"


def def_components(path):
    components = {}
    inside = False
    for line in text_of(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            return components
        elif inside and line.lstrip().startswith("- "):
            fields = line.split()
            components[fields[1]] = fields[2]
    fail(f"{path} has no COMPONENTS section")


def step_name(stage, command, seen):
    for name_stage, pattern, name in STEP_NAMES:
        if name_stage == stage and re.search(pattern, command):
            names = name.split("|")
            seen[(stage, pattern)] += 1
            return names[min(seen[(stage, pattern)], len(names)) - 1]
    return command[:40]


def read_steps(run_dir, stage, seen, areas):
    steps = []
    lines = text_of(run_dir / f"{stage}.steps")
    if not lines or lines[-1] != f"end {stage}.tcl":
        fail(f"{run_dir / stage}.steps does not end with its stage")
    for number, line in enumerate(lines[:-1], 1):
        fields = line.split()
        if fields[0] == "step" and len(fields) >= 3:
            command = line.split(" ", 2)[2]
            current = {"stage": stage, "step": step_name(stage, command, seen), "changes": []}
            steps.append(current)
        elif fields[0] in ("add", "remove") and len(fields) == 4 and steps:
            if counted(fields[2]):
                steps[-1]["changes"].append((fields[0], fields[1], fields[2], float(fields[3])))
        elif fields[0] == "resize" and len(fields) == 6 and steps:
            areas[fields[2]], areas[fields[4]] = float(fields[3]), float(fields[5])
            steps[-1]["changes"].append(("resize", fields[1], (fields[2], fields[4]), float(fields[5]) - float(fields[3])))
        else:
            fail(f"{run_dir / stage}.steps:{number}: cannot read '{line[:60]}'")
    return steps


def read_units(path):
    rows = []
    for number, line in enumerate(text_of(path), 1):
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: cannot read '{line[:60]}'")
        rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    if not rows:
        fail(f"{path} lists no cells")
    return rows


# UNITS
# Gates at the top of the netlist that feed several units are given to a group when all of them
# lie in one subchannel, or to their pair of units when that is the host port and a merge buffer or
# both merge buffers, and are shared otherwise
UNIT_ORDER = ["merge0", "merge1"] + [f"dfi{sc}.{block}" for sc in (0, 1) for block in
              ("cmd_queue", "gearbox", "arbiter", "bank_state", "refresh", "channel")] + \
             ["correct", "return", "write_stage", "host_port", "scrub", "marks", "log", "clkgen",
              "reg_port", "dfi_regs", "host_regs", "ports"]
PAIRS = ["host_port+merge0", "host_port+merge1", "merge0+merge1"]


def unit_group(unit):
    parts = unit.split("+")
    if len(parts) == 1 or unit in PAIRS:
        return unit
    tops = {part.split(".")[0] for part in parts}
    if len(tops) == 1 and tops.pop() in ("dfi0", "dfi1"):
        return parts[0].split(".")[0] + ".shared"
    return "shared"


def unit_table(rows):
    table = defaultdict(lambda: {"cells": 0, "area": 0.0, "registers": 0, "macro_area": 0.0, "cone": 0})
    for unit, way, kind, master, area in rows:
        entry = table[unit_group(unit)]
        if kind == "macro":
            entry["macro_area"] += area
            continue
        entry["cells"] += 1
        entry["area"] += area
        entry["registers"] += kind == "register"
        entry["cone"] += way != "name"
    return table


def unit_rows(table):
    order = UNIT_ORDER + PAIRS + ["dfi0.shared", "dfi1.shared", "shared", "none"]
    extra = sorted(set(table) - set(order))
    return [unit for unit in order + extra if unit in table]


def main():
    if len(sys.argv) != 5:
        fail("usage: area_breakdown.py AREA_DIR RUN_LAYOUT BASE_LAYOUT OUT")
    area_dir, layouts, out_path = Path(sys.argv[1]), {"run": sys.argv[2], "base": sys.argv[3]}, Path(sys.argv[4])
    out = []

    # Units of both runs, by the hierarchical synthesis and by the flow's flat netlist
    units = {}
    for run in ("run", "base"):
        units[run] = {way: unit_table(read_units(area_dir / run / f"units_{way}.tsv")) for way in ("hier", "flat")}
    out.append("UNITS (standard cells; macros apart)")
    out.append(f"{'unit':<18}{'cells':>8}{'area':>10}{'regs':>7}{'placed':>8}{'macros':>9}   "
               f"{'cells':>8}{'area':>10}{'regs':>7}{'macros':>9}   {'d_cells':>8}{'d_area':>9}")
    out.append(f"{'':<18}{'run, hierarchical synthesis':<42}   {'base, hierarchical synthesis':<34}")
    run_table, base_table = units["run"]["hier"], units["base"]["hier"]
    totals = defaultdict(float)
    for unit in unit_rows({**run_table, **base_table}):
        now, then = run_table.get(unit), base_table.get(unit)
        now = now or {"cells": 0, "area": 0.0, "registers": 0, "macro_area": 0.0, "cone": 0}
        then = then or {"cells": 0, "area": 0.0, "registers": 0, "macro_area": 0.0, "cone": 0}
        out.append(f"{unit:<18}{now['cells']:>8}{now['area']:>10.1f}{now['registers']:>7}{now['cone']:>8}{now['macro_area']:>9.1f}   "
                   f"{then['cells']:>8}{then['area']:>10.1f}{then['registers']:>7}{then['macro_area']:>9.1f}   "
                   f"{now['cells'] - then['cells']:>8}{now['area'] - then['area']:>9.1f}")
        for key in ("cells", "area", "registers", "macro_area"):
            totals["run_" + key] += now[key]
            totals["base_" + key] += then[key]
    out.append(f"{'total':<18}{int(totals['run_cells']):>8}{totals['run_area']:>10.1f}{int(totals['run_registers']):>7}{'':>8}"
               f"{totals['run_macro_area']:>9.1f}   {int(totals['base_cells']):>8}{totals['base_area']:>10.1f}"
               f"{int(totals['base_registers']):>7}{totals['base_macro_area']:>9.1f}   "
               f"{int(totals['run_cells'] - totals['base_cells']):>8}{totals['run_area'] - totals['base_area']:>9.1f}")
    for run in ("run", "base"):
        flat = units[run]["flat"]
        cells = sum(entry["cells"] for entry in flat.values())
        area = sum(entry["area"] for entry in flat.values())
        shared = flat.get("shared", {"cells": 0, "area": 0.0})
        hier_cells = sum(entry["cells"] for entry in units[run]["hier"].values())
        hier_area = sum(entry["area"] for entry in units[run]["hier"].values())
        out.append(f"{run}: flow netlist {cells} cells {area:.1f} um2, hierarchical {hier_cells - cells:+d} cells "
                   f"{hier_area - area:+.1f} um2; by cones of the flow netlist {shared['cells']} cells "
                   f"{shared['area']:.1f} um2 are shared between subchannels or top units")
    out.append("")
    out.append("LARGEST SHARED SETS (hierarchical synthesis)")
    for run in ("run", "base"):
        shared = defaultdict(lambda: [0, 0.0])
        for unit, way, kind, master, area in read_units(area_dir / run / "units_hier.tsv"):
            if way == "shared":
                shared[unit][0] += 1
                shared[unit][1] += area
        for unit, (cells, area) in sorted(shared.items(), key=lambda item: -item[1][1])[:5]:
            out.append(f"{run:<6}{unit[:40]:<42}{cells:>8}{area:>9.1f}")
    out.append("")
    out.append("UNITS BY CONES OF THE FLOW NETLIST")
    out.append(f"{'unit':<18}{'run cells':>10}{'area':>10}{'base cells':>11}{'area':>10}")
    flat_now, flat_then = units["run"]["flat"], units["base"]["flat"]
    for unit in unit_rows({**flat_now, **flat_then}):
        now = flat_now.get(unit, {"cells": 0, "area": 0.0})
        then = flat_then.get(unit, {"cells": 0, "area": 0.0})
        out.append(f"{unit:<18}{now['cells']:>10}{now['area']:>10.1f}{then['cells']:>11}{then['area']:>10.1f}")
    out.append("")

    # Steps of both runs. The synthesized netlist with every recorded change must give the instances
    # of each stage's DEF, and whatever differs is the residue.
    kinds = ["register", "logic", "buffer", "inverter", "delay", "clock gate", "tap", "tie"]
    summary = {}
    for run in ("run", "base"):
        run_dir = area_dir / run
        rows = read_units(area_dir / run / "units_flat.tsv")
        areas = {master: area for _, _, _, master, area in rows}
        state = {}
        for line in text_of(area_dir / run / "units_flat.tsv")[1:]:
            fields = line.split("\t")
            state[fields[5]] = fields[3]
        synth_cells = sum(1 for master in state.values() if not master.startswith("fake"))
        synth_area = sum(areas[master] for master in state.values() if not master.startswith("fake"))
        seen = defaultdict(int)
        steps = {}
        stages = {}
        for stage in STAGES:
            for step in read_steps(run_dir, stage, seen, areas):
                entry = steps.setdefault((stage, step["step"]), {"added": 0, "removed": 0, "resized": 0, "area": 0.0,
                                                                 "resize_area": 0.0, "kinds": defaultdict(float)})
                for change, name, master, area in step["changes"]:
                    name = name.replace("\\", "")
                    if change == "add":
                        entry["added"] += 1
                        entry["kinds"][cell_type(master)] += area
                        areas[master] = area
                        state[name] = master
                    elif change == "remove":
                        entry["removed"] += 1
                        entry["kinds"][cell_type(master)] -= area
                        areas[master] = area
                        state.pop(name, None)
                    else:
                        entry["resized"] += 1
                        entry["resize_area"] += area
                        state[name] = master[1]
                    entry["area"] += area if change != "remove" else -area
            real = {name.replace("\\", ""): master for name, master in
                    def_components(Path(layouts[run]) / f"{DATABASES[stage]}.def").items() if counted(master)}
            unknown = sorted({master for master in real.values() if master not in areas})
            if unknown:
                fail(f"no area for masters {unknown[:3]} of {stage}")
            residue = len(real.keys() ^ state.keys()) + sum(1 for name in real.keys() & state.keys() if real[name] != state[name])
            logic = [master for master in real.values() if not master.startswith(("TAPCELL", "fake"))]
            cell_area = sum(areas[master] for master in real.values() if not master.startswith("fake"))
            stages[stage] = {"logic": len(logic), "area": cell_area, "residue": residue}
            state = {name: master for name, master in real.items()} if residue else state
        summary[run] = {"synth_cells": synth_cells, "synth_area": synth_area, "stages": stages, "steps": steps}

        out.append(f"STEPS OF {run.upper()} ({layouts[run]})")
        out.append(f"{'stage':<10}{'step':<24}{'added':>7}{'removed':>8}{'resized':>8}{'net':>7}{'area':>8}"
                   f"{'resize':>8} " + "".join(f"{kind[:8]:>9}" for kind in kinds))
        for (stage, name), entry in steps.items():
            if not (entry["added"] or entry["removed"] or entry["resized"]):
                continue
            out.append(f"{stage:<10}{name[:23]:<24}{entry['added']:>7}{entry['removed']:>8}{entry['resized']:>8}"
                       f"{entry['added'] - entry['removed']:>7}{entry['area']:>8.1f}{entry['resize_area']:>8.1f} "
                       + "".join(f"{entry['kinds'][kind]:>9.1f}" for kind in kinds))
        out.append("")
        out.append(f"{'stage':<10}{'logic cells':>12}{'cells and taps um2':>20}{'residue':>9}")
        out.append(f"{'synthesis':<10}{synth_cells:>12}{synth_area:>20.1f}{0:>9}")
        for stage in STAGES:
            entry = stages[stage]
            out.append(f"{stage:<10}{entry['logic']:>12}{entry['area']:>20.1f}{entry['residue']:>9}")
        out.append("")

    # Where the placed area comes from, and the differences between the runs
    out.append("PLACED AREA")
    out.append(f"{'part':<28}{'run um2':>10}{'base um2':>10}{'run cells':>11}{'base cells':>11}")
    parts = [("synthesized cells", None), ("scan swap", ("place", "scan swap")), ("taps", ("floorplan", "taps")),
             ("scan stitch", ("place", "scan stitch")), ("timing-driven placement", ("place", "timing-driven placement")),
             ("repair_design", ("place", "repair_design")), ("setup repair", ("place", "setup repair"))]
    for label, key in parts:
        figures = []
        for run in ("run", "base"):
            if key is None:
                figures.append((summary[run]["synth_area"], summary[run]["synth_cells"]))
            else:
                entry = summary[run]["steps"].get(key, {"area": 0.0, "added": 0, "removed": 0})
                figures.append((entry["area"], entry["added"] - entry["removed"]))
        out.append(f"{label:<28}{figures[0][0]:>10.1f}{figures[1][0]:>10.1f}{figures[0][1]:>11}{figures[1][1]:>11}")
    for run in ("run", "base"):
        placed = summary[run]["stages"]["place"]
        parts_sum = summary[run]["synth_area"] + sum(entry["area"] for (stage, _), entry in summary[run]["steps"].items()
                                                     if stage in ("floorplan", "pdn", "place"))
        out.append(f"{run}: placed cells and taps {placed['area']:.1f} um2, parts {parts_sum:.1f} um2, "
                   f"residue {placed['area'] - parts_sum:.1f} um2")
    out.append("")

    out.append("TIE-OUT")
    for run in ("run", "base"):
        stages = summary[run]["stages"]
        steps = summary[run]["steps"]
        placement = sum(entry["added"] - entry["removed"] for (stage, _), entry in steps.items() if stage == "place")
        later = sum(entry["added"] - entry["removed"] for (stage, _), entry in steps.items() if stage in ("cts", "route", "eco"))
        later_area = sum(entry["area"] for (stage, _), entry in steps.items() if stage in ("cts", "route", "eco"))
        out.append(f"{run}: placement adds {stages['place']['logic'] - summary[run]['synth_cells']} logic cells, "
                   f"its steps {placement}; after placement {stages['eco']['logic'] - stages['place']['logic']} cells "
                   f"{stages['eco']['area'] - stages['place']['area']:.1f} um2, steps {later} cells {later_area:.1f} um2")
    flat_delta = summary["run"]["synth_cells"] - summary["base"]["synth_cells"]
    hier_delta = int(totals["run_cells"] - totals["base_cells"])
    out.append(f"after the freeze: flow netlists {flat_delta:+d} cells, units of the hierarchical synthesis {hier_delta:+d}, "
               f"residue {flat_delta - hier_delta:+d} cells")
    out.append("")

    out_path.write_text("\n".join(out) + "\n")
    print("\n".join(out))
    print(f"area_breakdown PASS: {out_path}")


if __name__ == "__main__":
    main()
