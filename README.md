# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r22_routed.png)

The routed block of run r22, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r22_place.png](runs/r22_place.png),
[r22_clock_clk_dfi.png](runs/r22_clock_clk_dfi.png),
[r22_clock_clk_host.png](runs/r22_clock_clk_host.png),
[r22_clock_clk_reg.png](runs/r22_clock_clk_reg.png) and
[r22_congestion.png](runs/r22_congestion.png).

## Status

The RTL was frozen at commit ea0483c and changed twice after the freeze, each
time for a reason from a run record: refresh that yields the rank to queued
requests and a drain with age order, rank batches of 16 and a bank hold (run
r20, commit d40f071), and the auto-mark forward of the marks table (run r21,
commit 721b466). The block was then laid out again from synthesis inside the
fixed outline (run r22), and release 1.0 is the whole recorded sign-off run
r23, made from a clean checkout with an empty `build/`. Its notes are in
[runs/release_1.0.rst](runs/release_1.0.rst).

Closed on the r22 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance, the three clock trees within their
insertion and skew limits, routing with no router marker, DRC and LVS as the
sign-off command runs them, IR drop, equivalence of the routed netlist with
the synthesized one and with the RTL, scan (16 chains), the crossing rules,
the hand-off views rebuilt from the committed files, and the timed simulation
of the divided clock edges across every reset at SS and FF.

Open, each with its figure and cause in `signoff/pending`:

* The partial-write interval misses 4.0 clk_host cycles: 7.77 at the 12 merge
  entries of this block and 4.90 at 64. Four schedule changes were tried, and
  the change of r20 was taken (17% to 23% faster at 12 entries).
* Residency is checked on every host write. Four bench runs at 12 entries
  fail it: writes that find two or more lines to other rows of their own bank
  ahead of them (workload seed 1, 279.5 clk_host cycles), and traffic that
  concentrates on a few banks (RMW errors, 449 and 336; scrub, 322.5). At 64
  entries every run fails it (up to 775). The bound and the traffic it covers
  are derived in the specification, section Residency and occupancy.
* Because workload seed 1 fails, the sign-off command cannot run its coverage
  and mutant groups on the changed RTL, and the gate-level runs of those four
  bench runs fail the same check. Power takes its activity from workload seed
  2. The last coverage and mutant figures are those of the frozen RTL.
* Utilization of the fixed outline is 69.4% at placement and 73.7% after
  routing, above the 66% it was sized for, because the changes added about
  8,000 cells. The layout routes clean and meets timing, so the outline was
  not grown.
* The worst hold slack is +1.8 ps (shift mode, FF), at the input port
  `reg_wdata[12]`. The flow repairs hold with a 6 ps margin, but its
  constraints time the tester's inputs against the mean clock arrival, which
  reads this path about 8 ps better than the sign-off command does.

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r22 is the layout of the changed RTL (flow and RTL at commit b4a6263),
and r23 the whole recorded sign-off run of release 1.0 on it, at commit
2eba9b8. Paths through the SRAMs, power and IR drop
rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +59.6 ps at SS, functional mode (the command queue's pick) | r23 |
| hold, SS and FF | both modes | worst +1.8 ps (shift mode, FF, input `reg_wdata[12]`); +7.4 ps in the functional mode (FF) | r23 |
| crossing slack | positive per pair and corner | worst setup +297.3 ps (SS), hold +19.0 ps (FF) | r22 |
| skew | 60 ps per domain | at most 44.7 ps at SS, 25.8 ps at FF; divided edges within -5.9 to +36.6 ps of the root in timed simulation | r22 |
| insertion | 380 ps, 450 ps through the dividers | 343.0 ps clk_dfi, 347.6 ps clk_host (364.3 ps at SRAM pins), 313.1 ps clk_reg at SS | r22 |
| clock-pin slew | 60 ps at TT | 48.2 ps | r23 |
| cells | about 82,000 | 91,481 synthesized at 12 merge entries (and 22 macros), 117,067 routed | r22 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r23 |
| utilization | 66% in a 2:1 rectangle | 69.4% placed, 73.7% routed (listed) | r22 |
| SLVT share | at most 32% | 3.8% of cells | r22 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 7.77 at 12 entries (seeds 1 to 5: 7.71 to 7.88), 4.90 at 64 (miss) | r23, r20 |
| full-write interval | | 4.015 and 4.130 at 12 entries | r23 |
| residency | under 256 clk_host cycles | window 193 at 12 entries; every write: 279.5 at seed 1 (miss), 193 to 245.5 at seeds 2, 3 and 5; 775 at 64 entries (miss) | r23, r20 |
| static IR drop | 3% per rail | VDD 1.75% (12.3 mV), VSS 1.77% (12.4 mV) at 119.1 mW | r23 |
| DRC, LVS | clean | clean as the sign-off command runs them (76 of 378 windows of the deck) | r23 |
| router | no marker | none | r22 |
| coverage, mutants | 90%, bars of the command | not run on the changed RTL (listed); 99.9% lines, 99.6% branches and mutants 93.3% and 90% on the frozen RTL | r12, r14 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one; 145 of 79,331 RTL compare points rest on random cycles; 16 chains flushed | r23 |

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
| `make bench64` | the testbench at 64 merge entries |
| `make xcheck` | four-state simulation: every control output known after the minimum resets |
| `make model` | the two Murphi models (outside CI) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks and the floorplan check) |

The hand-off views in `views/` are those of run r22. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
