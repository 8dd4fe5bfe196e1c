import sys

from pyosys import libyosys as ys

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
ENTRIES = 12
LINES = ENTRIES + 3
MITER_SOURCE = "rse_merge_buffer_miter.sv"

out_path, new_source = sys.argv[-2], sys.argv[-1]
design = ys.Design()

# READ AND FLATTEN
sources = ["rtl/rse_pkg.sv", "rtl/rse_clock_gate.sv", "rtl/rse_sram_2p.sv", "rtl/rse_merge_entry.sv",
           new_source, "model/rse_merge_buffer_ref.sv", "model/rse_merge_buffer_miter.sv",
           "models/fakeregfile_64x64.v"]
ys.run_pass("read_slang --top rse_merge_buffer_miter --blackboxed-module fakeregfile_64x64 "
            + " ".join(sources), design)
ys.run_pass("read_verilog -formal model/admission_cells.v", design)
ys.run_pass("prep -top rse_merge_buffer_miter", design)
ys.run_pass("flatten", design)

# The clock gates become enables on clk_host. The latch model's undefined branch goes first,
# or the enable would read it.
ys.run_pass("opt_expr -mux_undef", design)
ys.run_pass("formalff -declockgate", design)
ys.run_pass("opt_clean", design)
ys.run_pass("select -assert-none t:$dlatch", design)

# CUT
# The new copy's logic reads the reference's register wherever both hold one, the reference's
# comparison in place of each stored pair, and the reference's scrub hold and macro read data.
# The miter still checks the new copy's own registers and pairs against these, so by induction
# over the cycles the cut model behaves as the two copies do. Identical logic then merges.
module = design.top_module()
wires = {wire.name.str(): wire for wire in module.wires_.values()}


def key(bit):
    return (bit.wire.name.str(), bit.offset) if bit.wire is not None else ("", str(bit.data))


# Aliases of one net share a root
parent = {}


def root(k):
    while parent.get(k, k) != k:
        parent[k] = parent.get(parent[k], parent[k])
        k = parent[k]
    return k


for left, right in module.connections():
    for a, b in zip(left.to_sigbit_vector(), right.to_sigbit_vector()):
        ra, rb = root(key(a)), root(key(b))
        if ra != rb:
            parent[ra] = rb


def bits(name):
    return [root(key(bit)) for bit in ys.SigSpec(wires[name]).to_sigbit_vector()]


def sigbits(name):
    signal = ys.SigSpec(wires[name])
    return [signal.extract(offset, 1) for offset in range(signal.size())]


# REGISTERS WITH A NAMESAKE
replacement = {}
for cell in module.cells_.values():
    if cell.type.str() not in FLOP_TYPES:
        continue
    for bit in cell.getPort(ys.IdString("\\Q")).to_sigbit_vector():
        if bit.wire is None:
            continue
        name = bit.wire.name.str()
        if not name.startswith("\\u_new."):
            continue
        namesake = "\\u_ref." + name[len("\\u_new."):]
        if namesake in wires and wires[namesake].width == bit.wire.width:
            replacement[root(key(bit))] = sigbits(namesake)[bit.offset]

register_count = len(replacement)

# STORED PAIRS
# Bit i * LINES + j of same_bank and same_row is the pair of lines i and j
for matrix in ("same_bank", "same_row"):
    source = bits("\\u_new." + matrix)
    target = sigbits("\\u_ref." + matrix)
    for i in range(ENTRIES):
        for j in range(ENTRIES):
            if i != j:
                replacement[source[i * LINES + j]] = target[i * LINES + j]

# SIGNALS WRITTEN DIFFERENTLY
# The miter compares them in every step, so that the new copy may read the reference's
for name in ("scrub_bank_held",):
    replacement.update(zip(bits("\\u_new." + name), sigbits("\\u_ref." + name)))

# RD_DATA OF THE MACROS
for macro in ["u_mask"] + ["u_data%d" % d for d in range(8)]:
    source = bits("\\u_new.%s.rd_data" % macro)
    target = sigbits("\\u_ref.%s.rd_data" % macro)
    replacement.update(zip(source, target))

# REWIRE THE READERS
rewired = 0
for cell in list(module.cells_.values()):
    # Cells of the miter, and of its macros, which leave no source
    source = cell.get_src_attribute()
    if source == "" or MITER_SOURCE in source:
        continue
    for port, signal in list(cell.connections_.items()):
        if not cell.input(port):
            continue
        old = list(signal.to_sigbit_vector())
        roots = [root(key(bit)) for bit in old]
        if any(k in replacement for k in roots):
            spec = ys.SigSpec()
            for offset, k in enumerate(roots):
                spec.append(replacement.get(k, signal.extract(offset, 1)))
            cell.setPort(port, spec)
            rewired += 1

print("admission cut: %d register bits, %d cell ports rewired" % (register_count, rewired))
if register_count == 0 or rewired == 0:
    sys.exit("admission cut: nothing was cut")

ys.run_pass("opt_clean", design)
ys.run_pass("opt -fast", design)
ys.run_pass("stat", design)
ys.run_pass("write_rtlil " + out_path, design)
