# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r42_routed.png)

The routed block of run r42, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r42_place.png](runs/r42_place.png),
[r42_clock_clk_dfi.png](runs/r42_clock_clk_dfi.png),
[r42_clock_clk_host.png](runs/r42_clock_clk_host.png),
[r42_clock_clk_reg.png](runs/r42_clock_clk_reg.png) and
[r42_congestion.png](runs/r42_congestion.png), beside those of earlier
layouts.

## Status

Release 1.4 is commit 82830c0. Its RTL mends eight faults that a check of
release 1.3 at the ports found (run r41, design review rows C21 to C24):

* a host-domain reset no longer cuts the line of a WR already granted, so
  every granted WR carries its merged line and the reset loses only writes
  with no granted WR;
* the write path stages every line in time at each t_wrlat of 3 to 34;
* the patrol keeps to the entries above the host share, waits instead of
  skipping while its bank holds another row, and holds its bank once claimed;
* no ACT reaches a bank that a refresh has prepared, by the engine or an
  offer, until its REF;
* the urgent-refresh hold ends with the REF that ends the urgency;
* `host_req_ready` is 0 from edge 4 of a host reset.

Run r42 laid that RTL out from synthesis with the flow of release 1.3,
unchanged, and r43 is the whole recorded sign-off run from a clean checkout
of 82830c0 with an empty `build/`. The notes are in
[runs/release_1.4.rst](runs/release_1.4.rst). Releases are named by their
commits, and the repository carries no tags. Release 1.3 is commit 95b0f41
(layout r38), 1.2 commit 2f0b492 (layout r31) and 1.1 commit 0c97b6e (layout
r24), each with its notes in `runs/`. The layout of a release is rebuilt by
checking its commit out into an empty `build/` and running `make gds`. The
flow's ECO stage runs in every layout, and the tree holds no other ECO
script or metal patch.

The commits after 82830c0 change run records, documents and the testbench,
and one part of the RTL: the review of the mends (row C25) found that at
`MERGE_CTRL` bank rows 0, 2 or 3 a waiting scrub claim could wait for as long
as host writes to the row holding its bank kept coming, and that switching
the patrol off left a waiting request in place. A claim that has waited 255
clk_host cycles now closes the host port until it is answered, and clearing
`SCRUB_CTRL[0]` withdraws an unclaimed request (test `patrol_wait`). That
change is not in layout r42 or sign-off r43. Run r44 laid it out through the
flow with timing met and ran the CI bench on it, with the same coverage bars,
mutant survivors and bench figures
([runs/r44_scrub_wait.rst](runs/r44_scrub_wait.rst)); the next release
layout takes it.

The block is not signed off. The sign-off command ends SIGNOFF OPEN with 28
groups passing and one open, the goals group, on the partial-write interval
alone, which `signoff/pending` lists with its figure and cause (run r43).

Closed on the r42 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance, the three clock trees within their
insertion limits and within 39 ps of skew with the SRAM clock pins, routing
with no router marker, DRC and LVS as the sign-off command runs them, IR drop,
equivalence of the routed netlist with the synthesized one and with the RTL,
scan (16 chains), the crossing rules, the hand-off views rebuilt from the
committed files, the timed simulation of the divided clock edges across every
reset at SS and FF with all 40 SRAM clock pins watched
([runs/r42_edge_sim.txt](runs/r42_edge_sim.txt)), every bench run with the
check that every host write reaches DRAM within 256 clk_host cycles, the port
runs and the range-limit runs, the gate-level runs from all four power-up
states, coverage, the mutant bars and the admission proof. The flow reads no
hold end better than sign-off: its 20 worst ends of each mode at FF read 1.8
to 9.4 ps lower than sign-off's
([runs/r43_hold_compare.txt](runs/r43_hold_compare.txt)). DRC: the release
run checked 76 of the 378 windows with no violation; the 29 further seeds of
earlier layouts were not run on this one, and rules that stock blocks also
break are not judged.

Open, each with its figure and cause in `signoff/pending` unless noted:

* The partial-write interval misses 4.0 clk_host cycles: 12.06 (r43) at the 12
  merge entries of this block. The bank admission rule, at its reset value of
  1, bounds residency and holds the buffer to about ten lines for random
  addresses, whose round trip sets the rate. With the rule off (`MERGE_CTRL`
  bank rows 0) the schedule gave 7.77 and 4.90 at 12 and 64 entries (run
  r20), with no residency bound.
* The partial-write interval and the residency window of the sign-off
  workload are worse than in release 1.3 (12.06 against 11.96, and 186
  against 171 clk_host cycles), from the refresh mend alone: lines that reach
  a bank after the refresh has prepared it now wait for its REFsb and
  tRFCsb, where the RTL of release 1.3 activated the bank against the
  interface's rule. The residency bound of 256 still holds in every run. A
  later precharge was tried and was no better (run r41).
* The placed utilization is 68.7%, outside the floorplan check's 66 ± 2%: the
  mends add about 310 um2 of logic, mostly the admission rule's count of a
  waiting scrub claim and the command queue's line fetch (run r42). The
  register inventory of run r34 names 729 flops that the schedule does not
  need, about 266 um2, which were not taken.
* At 64 merge entries the full-write run of `make bench64` fails the
  residency check (343 clk_host cycles, run r43): its lines share one row per bank, so
  the bank rule does not act and the rate limit lets about 50 lines in. The
  sustained workload at 64 entries keeps every write under 256.
* The last global route before detailed routing leaves 11 gcell edges one
  track over the capacity that the flow's layer adjustments leave, every one
  with free tracks; detailed routing ends with no violation. Trials of
  density, adjustments, rounds and macro spacing moved the count between 3 and
  26 without reaching 0 (run r37).
* Seven mutants of the sign-off command's draw survive (86.7% and 85.0%
  caught, bars 85% and 70%), two of them new with the mends, each with its
  reason in the specification, section Mutants.
* The sign-off bench runs at the reset values of the timing registers, so the
  early write mode (t_wrlat below 13) and the WR window above 14 are checked
  by the own benches alone (`make bench-range`, `make bench-ports`). The two
  Murphi models predate the mends and do not cover them (document Protocol
  models).
* At bank rows 1, with the patrol walking the bank that the host writes, the
  waiting claim closes the port until the bank drains: a run of the review
  of row C25 took 110 host writes in 12,000 clk_host cycles against 710 with
  the patrol off. The interface sets no rate for that case.

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r42 is the layout of release 1.4 (commit
82830c0 with its views), and r43 the whole recorded sign-off run on it. Paths
through the SRAMs, power and IR drop rest on the SRAMs' typical-only views
and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +36.6 ps at SS, functional mode (`u_dfi0.u_gearbox.write_requested[0]` to `u_dfi0.u_cmd_queue.fetch_entry[3]`) | r43 |
| hold, SS and FF | both modes | worst +6.5 ps (shift mode, FF, input `dfi0_rddata[25]`); +8.7 ps in the functional mode (FF) | r43 |
| crossing slack | positive per pair and corner | worst setup +244.8 ps (SS, clk_dfi to clk_host), hold +20.1 ps (FF, clk_dfi to clk_host) | r42 |
| skew | 60 ps per domain | at most 38.9 ps at SS and 26.9 ps at FF, SRAM pins included | r42 |
| insertion | 380 ps, 450 ps through the dividers | 324.2 ps clk_dfi, 334.7 ps clk_host (346.1 ps at SRAM pins), 310.5 ps clk_reg at SS | r42 |
| clock-pin slew | 60 ps at TT | 46.5 ps | r43 |
| cells | about 82,000 | 90,519 synthesized at 12 merge entries (and 22 macros), 110,732 routed | r42 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r43 |
| utilization | 66% in a 2:1 rectangle | 68.7% placed (floorplan check 66 ± 2%, miss), 71.7% routed | r42 |
| SLVT share | at most 32% | 2.4% of routed cells | r42 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 12.06 at 12 entries with the sustained workload of the specification, section Throughput bound (miss); release 1.3: 11.96 | r43, r39 |
| full-write interval | | 6.13 at 12 entries | r43 |
| residency | under 256 clk_host cycles | window 186 at 12 entries (release 1.3: 171); every write of every bench run under 256; 64 entries: workloads 195 to 209, full-write run 343 (miss) | r43 |
| timing register ranges | interface ranges | every range-limit run passes, t_wrlat 3, 12, 13 and 34 included | r41 |
| static IR drop | 3% per rail | VDD 1.73% (12.1 mV), VSS 1.75% (12.3 mV) at 116.0 mW | r43 |
| DRC, LVS | clean | clean as the sign-off command runs them, DRC on 76 of 378 windows by the release run, LVS traced on the whole GDS | r43 |
| router | no marker | none; global route ends with 11 edges one track over the adjusted capacity (listed) | r42 |
| coverage, mutants | 90%, bars of the command | 98.6% lines, 97.8% branches; mutants 86.7% and 85.0% | r43 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one by the command and against the RTL by the project's equivalence check; 148 of 77,306 of the command's RTL compare points rest on random cycles; 16 chains flushed; the merge buffer proved equal to its release 1.2 copy with the scrub changes carried into the copy | r43 |

## Use

The tools that the flow calls, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff`
is needed as installed on the machine; only its SIGNOFF PASS is signed off.
`build/` is a scratch folder, and every result is rebuilt from the committed
files.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, design and lock in the sign-off command, the bench again with the crossing checks bound in, the range-limit bench, the port runs of the testbench, the flow through routing with its marker and slack check, the floorplan check, the own checks on bad inputs, the early constraint check and equivalence |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/salatiga_rse/` |
| `make gds` | the routed layout and its GDS |
| `make views` | the hand-off views in `build/salatiga_rse/views/`: abstract LEF, Liberty at SS and FF, the SDC of both modes, the crossing report, the routed netlist, SPEF and GDS, and a manifest with the size and SHA-256 of the last three |
| `make update-views` | `make views`, then the text views and the manifest copied into `views/`, where the sign-off run compares them with the built ones |
| `make edge-sim` | timed gate-level simulation of the divided clock edges across every reset, with the layout's delays at SS and FF |
| `make images`, `make run-images RUN=rNN` | the six layout pictures, and their small copies in `runs/` |
| `make layout-report` | the five worst setup and hold paths of each mode and corner, utilization, SLVT share, clock trees and crossings of the layout |
| `make hold-compare SIGNOFF_DIR=...` | the flow's 20 worst hold ends of each mode at FF beside those of a sign-off run of the same layout; it fails where the flow reads an end better than sign-off |
| `make hold-retime FINAL_DIR=... SIGNOFF_DIR=...` | the same comparison for another build's final layout, its hold ends read again with the current flow scripts and port references |
| `make area-breakdown AREA_LAYOUT=... AREA_BASE_LAYOUT=...` | cells, area and registers by unit, and the cells that each flow step adds, against a second layout |
| `make pin-table` | the pin table of the integration notes, generated from the abstract LEF in `views/` |
| `make bench64` | the testbench at 64 merge entries |
| `make xcheck` | four-state simulation: every control output known after the minimum resets |
| `make model` | the two Murphi models (outside CI) |
| `make admission-proof` | the proof that the merge buffer equals its copy before the admission change (`make admission-proof-bad` shows it refuting a broken copy) |
| `make bench-ports` | the port runs of the top-level testbench that the twelve sign-off runs leave out (host resets, the patrol against host traffic, refresh preparation, urgent offers, the writes at t_wrlat 3, 12, 13 and 34), each judged like a sign-off run |
| `make bench-range` | the own bench at the range limits of the DRAM timing registers, one run a setting (`make bench-range-bad` shows it failing on two cut pipes) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks, the range-limit bench, the port runs, the floorplan check and the admission proof) |

The hand-off views in `views/` are those of run r42. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
