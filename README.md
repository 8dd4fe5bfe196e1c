# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r48_routed.png)

The routed block of run r48, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r48_place.png](runs/r48_place.png),
[r48_clock_clk_dfi.png](runs/r48_clock_clk_dfi.png),
[r48_clock_clk_host.png](runs/r48_clock_clk_host.png),
[r48_clock_clk_reg.png](runs/r48_clock_clk_reg.png) and
[r48_congestion.png](runs/r48_congestion.png), beside those of earlier
layouts.

## Status

Release 1.5 (commit 5c5b4d8, layout and sign-off r48) is the latest
release. Its RTL, that of commit 43e5012, holds the mends of the eight faults
that a check of release 1.3 at its ports found (run r41, design review rows
C21 to C24):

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

It also holds the bound on a waiting scrub claim (design review row C25, run
r44), a schedule change that wins back what the refresh mend cost (run r45,
design review row C26), and two changes of run r48. After a host reset
`host_req_ready` is first sampled 1 at clk_host edge 7 or 8 whatever the host
reads, since the idle report no longer waits for the returns of offered RDs.
616 registers that the schedule does not need are gone, which brings the
placed utilization back to 67.7%. The sustained workload of the sign-off
bench gives 11.316 clk_host cycles per partial write, a residency window of
163 and a full-write interval of 6.04, against 11.96, 171 and 6.16 in release
1.3 and 12.06, 186 and 6.13 in release 1.4.

Run r48 laid that RTL out from synthesis in a clean clone with an empty
`build/`, with the flow of commit 34e2442: leaf clusters of the clock trees
span at most 40 um, the flow checks the clock-pin slew at TT, and the ECO
stage routes nets with router markers again. The views were committed, and
the whole recorded sign-off ran on the layout with the command line of `make
signoff` (`signoff run signoff/salatiga_rse.toml -j 8 --record`). The own
checks of `make signoff` ran apart (below). The notes are in
[runs/release_1.5.rst](runs/release_1.5.rst) and
[runs/r48_layout.rst](runs/r48_layout.rst). Releases are named by their
commits, and the repository carries no tags. Release 1.4 is commit 82830c0
(layout r42), 1.3 commit 95b0f41 (layout r38), 1.2 commit 2f0b492 (layout r31)
and 1.1 commit 0c97b6e (layout r24), each with its notes in `runs/`. The
layout of a release is rebuilt by checking its commit out into an empty
`build/` and running `make gds`. The flow's ECO stage runs in every layout,
and the tree holds no other ECO script or metal patch.

The block is not signed off. The sign-off command ends SIGNOFF OPEN on r48
with 28 groups passing and the goals group open on the partial-write
interval alone, which `signoff/pending` lists.

Closed on the r48 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance, the clock-pin slew at TT (48.8 ps at
worst against 60 ps), the three clock trees within their insertion limits
and within 35 ps of skew with the SRAM clock pins, routing with no router
marker, DRC and LVS as the sign-off command runs them, IR drop, equivalence of
the routed netlist with the synthesized one and with the RTL, scan (16
chains), the crossing rules, the hand-off views rebuilt from the committed
files, every bench run with the check that every host write reaches DRAM
within 256 clk_host cycles, the gate-level runs from all four power-up
states, coverage, the mutant bars and the floorplan check (67.7% placed). Of
the own checks of `make signoff`, equivalence with the RTL, the scan flush,
the clock and crossing reports and the floorplan check passed on the release
build, and the four-state check, the 64-entry bench, the crossing-check
bench, the range-limit bench, the port runs and the admission proof passed on
commit 43e5012 (the same RTL, testbench and check scripts) in a second clean
clone, with the listed misses below. The timed simulation of the divided
clock edges across every reset passed at SS and FF with all 40 SRAM clock
pins watched ([runs/r48_edge_sim.txt](runs/r48_edge_sim.txt)), and the flow's
20 worst hold ends of each mode read 2.99 to 3.01 ps below sign-off's, the
flow's own 3 ps of hold uncertainty, with none reading better
([runs/r48_hold_compare.txt](runs/r48_hold_compare.txt)). DRC: the release
run and seven further seeds of the command's DRC group checked 285 of the 378
windows with no violation ([runs/r48_drc_map.txt](runs/r48_drc_map.txt)); the
other 93 were not drawn, and rules that stock blocks also break are not
judged.

Open, each with its figure and cause in `signoff/pending` unless noted:

* The partial-write interval misses 4.0 clk_host cycles: 11.316 (r48) at the 12
  merge entries of this block, 10.61 to 12.24 over workload seeds 1 to 5 (run
  r48). The bank admission rule, at its reset value of 1, bounds residency
  and holds the buffer to about ten lines for random addresses, whose round
  trip sets the rate. With the rule off (`MERGE_CTRL` bank rows 0) the
  schedule gave 7.77 and 4.90 at 12 and 64 entries (run r20), with no
  residency bound.
* Test `one_index` of the port runs fails the residency check at seed 20
  (263.5 clk_host cycles): a write to a line whose entry the drain had closed
  waits for that entry's WR and then its own read and WR, here behind a whole
  REFsb set and the WRs of two bank groups. The specification's bound counts
  one other row ahead of a line, not an earlier entry of the same line. The
  RTL before run r45 gives the same figure (runs r45 and r48).
* At 64 merge entries the full-write run of `make bench64` fails the
  residency check (308.5 clk_host cycles, run r48): its lines share one row
  per bank, so the bank rule does not act and the rate limit lets about 50
  lines in. The sustained workload at 64 entries keeps every write under 256.
* The last global route before detailed routing leaves 7 gcell edges one
  track over the capacity that the flow's layer adjustments leave, every one
  with free tracks; detailed routing ends with no violation. Trials of
  density, adjustments, rounds and macro spacing moved the count between 3 and
  26 without reaching 0 (run r37).
* Six mutants of the sign-off command's draw survive (90.0% and 85.0%
  caught, bars 85% and 70%), each with its reason in the specification,
  section Mutants.
* The sign-off bench runs at the reset values of the timing registers, so the
  early write mode (t_wrlat below 13) and the WR window above 14 are checked
  by the own benches alone (`make bench-range`, `make bench-ports`). The two
  Murphi models predate the mends and do not cover them (document Protocol
  models).
* The bench's refresh start check looks at host writes only, not at the scrub
  lines that the refresh also waits for, and its rate-limit check compares
  the lines held in every cycle with the WRs of the last 256 cycles, which can
  fail on legal behaviour while an urgent set stops the drain (design review
  row C26). Neither is mended.
* At bank rows 1, with the patrol walking the bank that the host writes, the
  waiting claim closes the port until the bank drains: a run of the review
  of row C25 took 110 host writes in 12,000 clk_host cycles against 710 with
  the patrol off. The interface sets no rate for that case.
* Test `host_reset_reads` catches the idle fault in the six of its twelve
  rounds whose read stream starts at clk_dfi phase 0 or 2; the other six pass
  on the RTL before the mend too.
* The SLVT share after routing went from 2.8% (r47) to 5.5% (r48); which
  repair took the SLVT cells was not traced.

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r48 is the layout of release 1.5 (RTL of commit
43e5012, views in 191ddfd, release commit 5c5b4d8) with the whole recorded
sign-off run on it. Paths through the SRAMs, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +67.8 ps at SS, functional mode (`u_dfi0.u_cmd_queue.g_entry[14].stored[31]` to `u_dfi0.u_cmd_queue.pick[4]`) | r48 |
| hold, SS and FF | both modes | worst +6.8 ps (shift mode, FF, input `host_req_data[117]`); +10.6 ps in the functional mode (FF) | r48 |
| crossing slack | positive per pair and corner | worst setup +282.0 ps (SS, clk_dfi to clk_reg), hold +22.4 ps (FF, clk_host to clk_dfi) | r48 |
| skew | 60 ps per domain | at most 34.1 ps at SS and 24.3 ps at FF, SRAM pins included | r48 |
| insertion | 380 ps, 450 ps through the dividers | 341.3 ps clk_dfi, 325.9 ps clk_host (340.6 ps at SRAM pins), 331.3 ps clk_reg at SS | r48 |
| clock-pin slew | 60 ps at TT | 48.8 ps at worst over 24,097 clock pins (61.0 ps in r47) | r48 |
| cells | about 82,000 | 88,990 synthesized at 12 merge entries (and 22 macros), 110,719 routed | r48 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r48 |
| utilization | 66% in a 2:1 rectangle | 67.7% placed (floorplan check 66 ± 2%), 71.0% routed | r48 |
| SLVT share | at most 32% | 5.5% of routed cells | r48 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 11.316 at 12 entries with the sustained workload of the specification, section Throughput bound (miss); release 1.3: 11.96, release 1.4: 12.06 | r48, r39, r43 |
| full-write interval | | 6.04 at 12 entries (release 1.3: 6.16) | r48 |
| residency | under 256 clk_host cycles | window 163 at 12 entries (release 1.3: 171); every write of every sign-off bench run under 256; port runs: `one_index` seed 20 at 263.5 (miss); 64 entries: workloads 183.5 to 187, full-write run 308.5 (miss) | r48 |
| host reset | ready at clk_host edge 7 or 8 after the release | edge 7 or 8 in every round of `host_reset_ready` and `host_reset_reads`, the latter under offered RDs every four cycles | r48 |
| timing register ranges | interface ranges | every range-limit run passes, t_wrlat 3, 12, 13 and 34 included | r48 |
| static IR drop | 3% per rail | VDD 1.74% (12.2 mV), VSS 1.76% (12.3 mV) at 115.8 mW | r48 |
| DRC, LVS | clean | clean as the sign-off command runs them, DRC on 285 of 378 windows by the release run and seven further seeds, LVS traced on the whole GDS | r48 |
| router | no marker | none after three reroutes of one net in the ECO stage; global route ends with 7 edges one track over the adjusted capacity (listed) | r48 |
| coverage, mutants | 90%, bars of the command | 98.7% lines, 97.7% branches; mutants 90.0% and 85.0% | r48 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one by the command and against the RTL by the project's equivalence check; 159 of 75,608 of the command's RTL compare points rest on random cycles; 16 chains flushed; the merge buffer proved equal to its release 1.2 copy with the later changes carried into the copy | r48 |

## Use

The tools that the flow calls, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff`
is needed as installed on the machine; only its SIGNOFF PASS is signed off.
`build/` is a scratch folder, and every result is rebuilt from the committed
files.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage, mutants, design and lock in the sign-off command, the bench again with the crossing checks bound in, the range-limit bench, the port runs of the testbench, the flow through routing with its marker, slack, limit and TT clock-pin slew check, the floorplan check, the own checks on bad inputs, the early constraint check and equivalence |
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
| `make bench-ports` | the port runs of the top-level testbench that the twelve sign-off runs leave out (host resets, the patrol against host traffic, refresh preparation, urgent offers, the writes at t_wrlat 3, 12, 13 and 34, a PRE after a RD to another bank, steady writes to one bank index, host resets under a dense stream of offered RDs), each judged like a sign-off run under a key of its own |
| `make bench-range` | the own bench at the range limits of the DRAM timing registers, one run a setting (`make bench-range-bad` shows it failing on two cut pipes) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks, the range-limit bench, the port runs, the floorplan check and the admission proof) |

The hand-off views in `views/` are those of run r48. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
