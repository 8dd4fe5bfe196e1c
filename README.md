# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r47_routed.png)

The routed block of run r47, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r47_place.png](runs/r47_place.png),
[r47_clock_clk_dfi.png](runs/r47_clock_clk_dfi.png),
[r47_clock_clk_host.png](runs/r47_clock_clk_host.png),
[r47_clock_clk_reg.png](runs/r47_clock_clk_reg.png) and
[r47_congestion.png](runs/r47_congestion.png), beside those of earlier
layouts.

## Status

Release 1.4 (commit 82830c0, layout r42, sign-off r43) is the latest
release. Commit 6e83427, with the views of its layout committed in 3b8d0a4,
is the candidate for release 1.5, and its sign-off run r47 fails one group
(below), so it is not released. Its RTL holds the mends of the eight faults that a check of release
1.3 at its ports found (run r41, design review rows C21 to C24):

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
r44) and a schedule change that wins back what the refresh mend cost (run
r45, design review row C26): the merge hold is dropped while the host port is
shut, and a refresh waits up to 512 cycles of its interval for the bank
indices of the merge buffer's lines. The sustained workload of the sign-off
bench now gives 11.316 clk_host cycles per partial write, a residency window of
163 and a full-write interval of 6.04, against 11.96, 171 and 6.16 in release
1.3 and 12.06, 186 and 6.13 in release 1.4.

Run r47 laid that RTL out from synthesis with the flow of release 1.3,
unchanged, in a clean clone with an empty `build/`, and ran the whole
recorded sign-off on it with `make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=8` after the views were committed. The notes are in
[runs/r47_release_candidate.rst](runs/r47_release_candidate.rst). Releases
are named by their commits, and the repository carries no tags. Release 1.4
is commit 82830c0 (layout r42), 1.3 commit 95b0f41 (layout r38), 1.2 commit 2f0b492 (layout
r31) and 1.1 commit 0c97b6e (layout r24), each with its notes in `runs/`. The
layout of a release is rebuilt by checking its commit out into an empty
`build/` and running `make gds`. The flow's ECO stage runs in every layout,
and the tree holds no other ECO script or metal patch.

The block is not signed off. The sign-off command ends SIGNOFF FAIL on r47
with 27 groups passing, the goals group open on the partial-write interval
alone (listed), and the clocks group failing: the clock-pin slew at TT is
61.0 ps against 60 ps on 14 of 24,713 clock pins, all of them flops of one
entry of sc1's command queue (`u_dfi1.u_cmd_queue.g_entry[7].stored`), in
both modes. Release 1.4 read 46.5 ps at most. The flow's own limit checks
did not report it. The entry's clock gate drives one BUFx12f clock
buffer, which drives all 41 flops of the entry; why the tree left one buffer
for them was not traced, and no ECO was made. `signoff/pending` lists it since the run, so the recorded run
r47 shows it as a failure.

Closed on the r47 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance but the clock-pin slew at TT, the three
clock trees within their
insertion limits and within 45 ps of skew with the SRAM clock pins, routing
with no router marker, DRC and LVS as the sign-off command runs them, IR drop,
equivalence of the routed netlist with the synthesized one and with the RTL,
scan (16 chains), the crossing rules, the hand-off views rebuilt from the
committed files, every bench run with the check that every host write reaches
DRAM within 256 clk_host cycles, the range-limit runs, the gate-level runs
from all four power-up states, coverage, the mutant bars and the admission
proof. Of the own checks of `make signoff`, equivalence with the RTL, the
scan flush, the clock and crossing reports and the four-state check had
passed when this was written; the four-state check, the
64-entry bench, the crossing-check bench, the range-limit bench, the port
runs and the admission proof passed on the same commit in a second clean
clone (r47 notes). The clock-pin slew at TT is the one failure (above). The timed simulation of the divided clock edges across every
reset passed at SS and FF with all 40 SRAM clock pins watched on layout r46
([runs/r46_edge_sim.txt](runs/r46_edge_sim.txt)), which differs from r47 in
the refresh's 512-cycle window and its clock tree; it was not run on r47. The
comparison of the flow's hold ends with sign-off's was not run on r47. DRC:
the release run checked 76 of the 378 windows with no violation; the further
seeds of earlier layouts were not run on this one, and rules that stock
blocks also break are not judged.

Open, each with its figure and cause in `signoff/pending` unless noted:

* The partial-write interval misses 4.0 clk_host cycles: 11.316 (r47) at the 12
  merge entries of this block, 10.61 to 12.24 over workload seeds 1 to 5 (run
  r45). The bank admission rule, at its reset value of 1, bounds residency
  and holds the buffer to about ten lines for random addresses, whose round
  trip sets the rate. With the rule off (`MERGE_CTRL` bank rows 0) the
  schedule gave 7.77 and 4.90 at 12 and 64 entries (run r20), with no
  residency bound.
* Test `one_index` of the port runs fails the residency check at seed 20
  (263.5 clk_host cycles): a write to a line whose entry the drain had closed
  waits for that entry's WR and then its own read and WR, here behind a whole
  REFsb set and the WRs of two bank groups. The specification's bound counts
  one other row ahead of a line, not an earlier entry of the same line. The
  RTL before run r45 gives the same figure (run r45).
* The placed utilization is 68.8%, outside the floorplan check's 66 ± 2%:
  the mends add about 310 um2 of logic, mostly the admission rule's count of
  a waiting scrub claim and the command queue's line fetch (run r42). The
  register inventory of run r34 names 729 flops that the schedule does not
  need, about 266 um2, which were not taken.
* At 64 merge entries the full-write run of `make bench64` fails the
  residency check (308.5 clk_host cycles, run r47): its lines share one row
  per bank, so the bank rule does not act and the rate limit lets about 50
  lines in. The sustained workload at 64 entries keeps every write under 256.
* The last global route before detailed routing leaves 5 gcell edges one
  track over the capacity that the flow's layer adjustments leave, every one
  with free tracks; detailed routing ends with no violation. Trials of
  density, adjustments, rounds and macro spacing moved the count between 3 and
  26 without reaching 0 (run r37).
* Seven mutants of the sign-off command's draw survive (86.7% and 85.0%
  caught, bars 85% and 70%), the same as in release 1.4, each with its
  reason in the specification, section Mutants.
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

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r47 is the layout of release 1.5 (commit
6e83427, views in 3b8d0a4) with the whole recorded sign-off run on it. Paths
through the SRAMs, power and IR drop rest on the SRAMs' typical-only views
and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +44.7 ps at SS, functional mode (`u_dfi1.u_cmd_queue.g_entry[6].stored[31]` to `u_dfi1.u_cmd_queue.pick[17]`) | r47 |
| hold, SS and FF | both modes | worst +7.3 ps (shift mode, FF, input `host_req_data[50]`); +10.7 ps in the functional mode (FF) | r47 |
| crossing slack | positive per pair and corner | worst setup +285.5 ps (SS, clk_dfi to clk_host), hold +17.0 ps (FF, clk_host to clk_dfi) | r47 |
| skew | 60 ps per domain | at most 44.2 ps at SS and 36.3 ps at FF, SRAM pins included | r47 |
| insertion | 380 ps, 450 ps through the dividers | 342.9 ps clk_dfi, 334.3 ps clk_host (348.6 ps at SRAM pins), 337.8 ps clk_reg at SS | r47 |
| clock-pin slew | 60 ps at TT | 61.0 ps at 14 of 24,713 clock pins, all of one command-queue entry of sc1 (miss; 46.5 ps in release 1.4) | r47 |
| cells | about 82,000 | 91,111 synthesized at 12 merge entries (and 22 macros), 113,491 routed | r47 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r47 |
| utilization | 66% in a 2:1 rectangle | 68.8% placed (floorplan check 66 ± 2%, miss), 72.3% routed | r47 |
| SLVT share | at most 32% | 2.8% of routed cells | r47 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 11.316 at 12 entries with the sustained workload of the specification, section Throughput bound (miss); release 1.3: 11.96, release 1.4: 12.06 | r47, r39, r43 |
| full-write interval | | 6.04 at 12 entries (release 1.3: 6.16) | r47 |
| residency | under 256 clk_host cycles | window 163 at 12 entries (release 1.3: 171); every write of every sign-off bench run under 256; port runs: `one_index` seed 20 at 263.5 (miss); 64 entries: workloads 183.5 to 187, full-write run 308.5 (miss) | r47 |
| timing register ranges | interface ranges | every range-limit run passes, t_wrlat 3, 12, 13 and 34 included | r47 |
| static IR drop | 3% per rail | VDD 1.75% (12.2 mV), VSS 1.77% (12.4 mV) at 116.5 mW | r47 |
| DRC, LVS | clean | clean as the sign-off command runs them, DRC on 76 of 378 windows by the release run, LVS traced on the whole GDS | r47 |
| router | no marker | none; global route ends with 5 edges one track over the adjusted capacity (listed) | r47 |
| coverage, mutants | 90%, bars of the command | 98.7% lines, 97.7% branches; mutants 86.7% and 85.0% | r47 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one by the command and against the RTL by the project's equivalence check; 141 of 77,456 of the command's RTL compare points rest on random cycles; 16 chains flushed; the merge buffer proved equal to its release 1.2 copy with the later changes carried into the copy | r47 |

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
| `make bench-ports` | the port runs of the top-level testbench that the twelve sign-off runs leave out (host resets, the patrol against host traffic, refresh preparation, urgent offers, the writes at t_wrlat 3, 12, 13 and 34, a PRE after a RD to another bank, steady writes to one bank index), each judged like a sign-off run under a key of its own |
| `make bench-range` | the own bench at the range limits of the DRAM timing registers, one run a setting (`make bench-range-bad` shows it failing on two cut pipes) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks, the range-limit bench, the port runs, the floorplan check and the admission proof) |

The hand-off views in `views/` are those of run r47. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
