# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r24_routed.png)

The routed block of run r24, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r24_place.png](runs/r24_place.png),
[r24_clock_clk_dfi.png](runs/r24_clock_clk_dfi.png),
[r24_clock_clk_host.png](runs/r24_clock_clk_host.png),
[r24_clock_clk_reg.png](runs/r24_clock_clk_reg.png) and
[r24_congestion.png](runs/r24_congestion.png).

## Status

The RTL was frozen at commit ea0483c and changed three times after the
freeze, each time for a reason from a run record: refresh that yields the rank
to queued requests and a drain with age order, rank batches of 16 and a bank
hold (run r20), the auto-mark forward of the marks table (run r21), and the
bank admission rule, the rate limit and the scrub claim's wait for a held row
(run r24), which bound residency. The block was then laid out again from
synthesis inside the fixed outline (run r24), and release 1.1 is the whole
recorded sign-off run r25 on it, made from a clean checkout of commit 0c97b6e
with an empty `build/`. Its notes are in
[runs/release_1.1.rst](runs/release_1.1.rst).

The sign-off command ends SIGNOFF OPEN with 28 groups passing and one open,
the goals group, on the partial-write interval alone, which `signoff/pending`
lists with its figure and cause.

Closed on the r24 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance, the three clock trees within their
insertion and skew limits, routing with no router marker, DRC and LVS as the
sign-off command runs them, IR drop, equivalence of the routed netlist with
the synthesized one and with the RTL, scan (16 chains), the crossing rules,
the hand-off views rebuilt from the committed files, the timed simulation of
the divided clock edges across every reset at SS and FF, every bench run with
the check that every host write reaches DRAM within 256 clk_host cycles, the
gate-level runs from all four power-up states, coverage, and the mutant bars.

Open, each with its figure and cause in `signoff/pending`:

* The partial-write interval misses 4.0 clk_host cycles: 11.96 at the 12 merge
  entries of this block and 11.89 to 12.50 at 64. The bank admission rule,
  at its reset value of 1, bounds residency and holds the buffer to about ten
  lines for random addresses, whose round trip sets the rate. With the rule
  off (`MERGE_CTRL` bank rows 0) the schedule gives 7.77 and 4.90, with no
  residency bound. Four schedule changes were tried before.
* At 64 merge entries the full-write run of `make bench64` fails the
  residency check (337 clk_host cycles): its lines share one row per bank, so
  the bank rule does not act and the rate limit lets about 50 lines in. The
  sustained workload at 64 entries keeps every write under 256. The bound and
  the traffic it covers are derived in the specification, section Residency
  and occupancy.
* Utilization of the fixed outline is 70.6% at placement and 74.6% after
  routing, above the 66% it was sized for, because the changes added about
  10,500 cells. The layout routes clean and meets timing, so the outline was
  not grown.
* The worst hold slack is +4.9 ps (shift mode, FF, input `reg_addr[0]`). The
  flow repairs hold with a 6 ps margin, but its constraints time the tester's
  inputs against the mean clock arrival, which reads these paths a little
  better than the sign-off command does.
* The clk_host skew reads 59.9 ps at SS in the own clock report against 60,
  because its SRAM pins are clocked up to 60 ps after its earliest flops; the
  sign-off command's clock checks pass.
* Five mutants of the sign-off command's draw survive (86.7% and 90% caught,
  bars 85% and 70%), each with its reason in the specification, section
  Mutants.

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r24 is the layout of the changed RTL (RTL and flow
at commit 1755788), and r25 the whole recorded sign-off run of release 1.1 on
it, at commit 0c97b6e. Paths through the SRAMs, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +61.7 ps at SS, functional mode (arbiter grant to the command queue pick) | r25 |
| hold, SS and FF | both modes | worst +4.9 ps (shift mode, FF, input `reg_addr[0]`); +7.0 ps in the functional mode (FF) | r25 |
| crossing slack | positive per pair and corner | worst setup +284.4 ps (SS), hold +10.5 ps (FF) | r24 |
| skew | 60 ps per domain | at most 59.9 ps at SS (clk_host, SRAM pins), 40.5 ps at FF; divided edges within -1.8 to +55.2 ps of the root in timed simulation | r24 |
| insertion | 380 ps, 450 ps through the dividers | 352.7 ps clk_dfi, 358.4 ps clk_host (375.1 ps at SRAM pins), 331.2 ps clk_reg at SS | r24 |
| clock-pin slew | 60 ps at TT | 50.4 ps | r25 |
| cells | about 82,000 | 94,039 synthesized at 12 merge entries (and 22 macros), 120,420 routed | r24 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r25 |
| utilization | 66% in a 2:1 rectangle | 70.6% placed, 74.6% routed (listed) | r24 |
| SLVT share | at most 32% | 4.2% of cells | r24 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 11.96 at 12 entries (seeds 1 to 5: 11.43 to 12.61), 11.89 to 12.50 at 64 (miss) | r25, r24 |
| full-write interval | | 6.16 and 6.13 at 12 entries | r25 |
| residency | under 256 clk_host cycles | window 171 at 12 entries; every write of every bench run under 256 (longest 208, scrub run); 64 entries: workloads 176.5 to 202.5, full-write run 337 (miss) | r25, r24 |
| static IR drop | 3% per rail | VDD 1.74% (12.2 mV), VSS 1.77% (12.4 mV) at 115.8 mW | r25 |
| DRC, LVS | clean | clean as the sign-off command runs them (76 of 378 windows of the deck) | r25 |
| router | no marker | none | r24 |
| coverage, mutants | 90%, bars of the command | 99.7% lines, 99.5% branches; mutants 86.7% and 90% | r25 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one; 133 of 79,475 RTL compare points rest on random cycles; 16 chains flushed | r25 |

## Use

The tools that the flow calls, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff`
is needed as installed on the machine; only its SIGNOFF PASS is signed off.
`build/` is a scratch folder, and every result is rebuilt from the committed
files.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, design and lock in the sign-off command, the bench again with the crossing checks bound in, the flow through routing with its marker and slack check, the floorplan check, the own checks on bad inputs, the early constraint check and equivalence |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/salatiga_rse/` |
| `make gds` | the routed layout and its GDS |
| `make views` | the hand-off views in `build/salatiga_rse/views/`: abstract LEF, Liberty at SS and FF, the SDC of both modes, the crossing report, the routed netlist, SPEF and GDS, and a manifest with the size and SHA-256 of the last three |
| `make update-views` | `make views`, then the text views and the manifest copied into `views/`, where the sign-off run compares them with the built ones |
| `make edge-sim` | timed gate-level simulation of the divided clock edges across every reset, with the layout's delays at SS and FF |
| `make images`, `make run-images RUN=rNN` | the six layout pictures, and their small copies in `runs/` |
| `make layout-report` | the five worst setup and hold paths of each mode and corner, utilization, SLVT share, clock trees and crossings of the layout |
| `make pin-table` | the pin table of the integration notes, generated from the abstract LEF in `views/` |
| `make bench64` | the testbench at 64 merge entries |
| `make xcheck` | four-state simulation: every control output known after the minimum resets |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks and the floorplan check) |

The hand-off views in `views/` are those of run r24. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
