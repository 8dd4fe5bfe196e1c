include = "signoff/salatiga_rse.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/salatiga_rse/synth.v"
def = "build/salatiga_rse/final.def"
gds = "build/salatiga_rse/final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["sdc/salatiga_rse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/salatiga_rse_shift.sdc"]

# MACROS

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# CROSSINGS

[[crossing]]
scheme = "synchroniser"
from = ["rst_dfi_n", "rst_host_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized in its own domain"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]", "host_req_addr[4]", "host_req_addr[5]", "host_req_addr[38]", "host_req_addr[39]"]
reason = "the byte offset within a 64-byte line and the two address bits above the DRAM address map are not decoded"

# POWER
# The activity comes from the sustained workload at seed 1, the workload of the bench list.
[power]
workload = "+test=workload +seed=1"

# BENCH

[[extra_bench]]
top = "salatiga_rse_tb"
files = ["tb/rse_ref_pkg.sv", "tb/rse_dram_model.sv", "tb/salatiga_rse_tb.sv"]
plusargs = ["+test=workload +seed=2", "+test=workload +seed=3"]
timescale = "1ns/1ps"

# HAND-OFF VIEWS

[[rebuilt]]
committed = "views/salatiga_rse.lef"
built = "build/salatiga_rse/views/salatiga_rse.lef"

[[rebuilt]]
committed = "views/salatiga_rse_*.lib"
built = "build/salatiga_rse/views/salatiga_rse_*.lib"

[[rebuilt]]
committed = "views/salatiga_rse_*.sdc"
built = "build/salatiga_rse/views/salatiga_rse_*.sdc"

[[rebuilt]]
committed = "views/salatiga_rse_crossings.rpt"
built = "build/salatiga_rse/views/salatiga_rse_crossings.rpt"

# The netlist, SPEF and GDS are not committed, and are compared through their sizes and hashes
[[rebuilt]]
committed = "views/manifest.txt"
built = "build/salatiga_rse/views/manifest.txt"
