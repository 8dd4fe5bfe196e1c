# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r38_routed.png)

The routed block of run r38, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r38_place.png](runs/r38_place.png),
[r38_clock_clk_dfi.png](runs/r38_clock_clk_dfi.png),
[r38_clock_clk_host.png](runs/r38_clock_clk_host.png),
[r38_clock_clk_reg.png](runs/r38_clock_clk_reg.png) and
[r38_congestion.png](runs/r38_congestion.png), beside those of r31 and earlier
layouts.

## Status

The RTL was frozen at commit ea0483c and changed five times after the
freeze, each time for a reason from a run record: refresh that yields the rank
to queued requests and a drain with age order, rank batches of 16 and a bank
hold (run r20), the auto-mark forward of the marks table (run r21), the
bank admission rule, the rate limit and the scrub claim's wait for a held row
(run r24), which bound residency, the admission rule's pairwise bank and
row equality held in registers, proven equal to the rule before it (run r31),
and two line registers that the schedule does not need taken out (run r37,
from the register inventory of run r34): the line of sc0's return capture and
one of the two R4 write-back data registers. Run r38 laid the block out from
synthesis inside the fixed outline, with placement at density 0.70, the port
reference registers picked as sign-off picks them, 3 ps of hold uncertainty in
the flow only, and no `AO211x2` from synthesis or repair. Release 1.3 is
commit 95b0f41, and its whole recorded sign-off run r39 was made from a clean
checkout of that commit with an empty `build/`. Its notes are in
[runs/release_1.3.rst](runs/release_1.3.rst). Releases are named by their
commits, and the repository carries no tags. Release 1.2 is commit 2f0b492
([runs/release_1.2.rst](runs/release_1.2.rst), layout r31) and release 1.1
commit 0c97b6e ([runs/release_1.1.rst](runs/release_1.1.rst), layout r24).
The layout of a release is rebuilt by checking its commit out into an empty
`build/` and running `make gds`. After release 1.3 the write path was changed
so that every granted WR carries its line at every t_wrlat of the interface
and across a host reset (specification, section Gearbox). The layout and
sign-off runs named here predate that change.

The block is not signed off. The sign-off command ends SIGNOFF OPEN with 28
groups passing and one open, the goals group, on the partial-write interval
alone, which `signoff/pending` lists with its figure and cause (run r39).

Closed on the r38 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance, the three clock trees within their
insertion limits and within 38 ps of skew with the SRAM clock pins, routing
with no router marker, DRC and LVS as the sign-off command runs them, IR drop,
equivalence of the routed netlist with the synthesized one and with the RTL,
scan (16 chains), the crossing rules, the hand-off views rebuilt from the
committed files, the timed simulation of the divided clock edges across every
reset at SS and FF with all 40 SRAM clock pins watched, every bench run with
the check that every host write reaches DRAM within 256 clk_host cycles, the
gate-level runs from all four power-up states, coverage, the mutant bars and
the admission proof. The placed utilization, 67.8%, is inside the floorplan
check's 66 ± 2%. The flow reads no hold end better than sign-off: its 20
worst ends of each mode at FF read 1.6 to 3.0 ps lower than sign-off's,
within the 3 ps of hold uncertainty that the flow adds
([runs/r39_hold_compare.txt](runs/r39_hold_compare.txt)). DRC: the release run
and the 29 seeds of r33 checked 367 of the 378 windows of this layout with no
violation ([runs/r40_drc_windows.rst](runs/r40_drc_windows.rst)). The 11
others lie over the two log SRAMs, which no draw reached, and rules that stock
blocks also break are not judged. The stock-rule markers inside `AO211x2` are
gone with the cell.

Open, each with its figure and cause in `signoff/pending` unless noted:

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
* The last global route before detailed routing leaves 11 gcell edges one
  track over the capacity that the flow's layer adjustments leave, every one
  with free tracks; detailed routing ends with no violation. Trials of
  density, adjustments, rounds and macro spacing moved the count between 3 and
  26 without reaching 0 (run r37).
* The placed utilization is 67.8%, inside the band but not at the 66% that
  the outline was sized for. The register inventory found 729 further flops
  that the schedule does not need (mirrored pair halves of the command queue
  and registers that hold constants), about 266 um2, which would still leave
  66% about 354 um2 away; they were not taken in this release (run r34).
* Five mutants of the sign-off command's draw survive (86.7% and 95.0%
  caught, bars 85% and 70%), each with its reason in the specification,
  section Mutants.

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r38 is the layout of release 1.3 (commit
7c4b99f for its flow, 95b0f41 with its views), and r39 the whole recorded
sign-off run on it. Paths through the SRAMs, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +46.3 ps at SS, functional mode (input `slot0_offer_valid` to `offer_valid_q`) | r39 |
| hold, SS and FF | both modes | worst +6.1 ps (shift mode, FF, input `dfi1_rddata[146]`); +8.9 ps in the functional mode (FF) | r39 |
| crossing slack | positive per pair and corner | worst setup +326.9 ps (SS, clk_dfi to clk_reg), hold +19.6 ps (FF, clk_dfi to clk_reg) | r38 |
| skew | 60 ps per domain | at most 37.7 ps at SS and 33.6 ps at FF, SRAM pins included; 19.6 ps at crossing flops; divided edges within -16.2 to +26.5 ps of the root in timed simulation | r38 |
| insertion | 380 ps, 450 ps through the dividers | 339.0 ps clk_dfi, 331.6 ps clk_host (340.3 ps at SRAM pins), 318.0 ps clk_reg at SS | r38 |
| clock-pin slew | 60 ps at TT | 47.7 ps | r39 |
| cells | about 82,000 | 87,197 synthesized at 12 merge entries (and 22 macros), 109,808 routed | r38 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r39 |
| utilization | 66% in a 2:1 rectangle | 67.8% placed (floorplan check 66 ± 2%), 71.3% routed | r38 |
| SLVT share | at most 32% | 3.9% of routed cells | r38 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 11.96 at 12 entries (seeds 1 to 5: 11.43 to 12.61), 11.89 to 12.50 at 64 (miss) | r39, r24 |
| full-write interval | | 6.16 and 6.13 at 12 entries | r39 |
| residency | under 256 clk_host cycles | window 171 at 12 entries; every write of every bench run under 256; 64 entries: workloads 176.5 to 202.5, full-write run 337 (miss) | r39, r37 |
| timing register ranges | interface ranges | t_rddata_en 2 and 33 and spacings at 63 pass (r35, r37); t_wrlat 3, 12, 13 and 34 pass with the changed write path (`make bench-range`) | r35, r37 |
| static IR drop | 3% per rail | VDD 1.74% (12.2 mV), VSS 1.76% (12.3 mV) at 116.0 mW | r39 |
| DRC, LVS | clean | clean as the sign-off command runs them; DRC on 367 of 378 windows by 30 draws, LVS traced on the whole GDS | r39, r40 |
| router | no marker | none; global route ends with 11 edges one track over the adjusted capacity (listed) | r38 |
| coverage, mutants | 90%, bars of the command | 99.4% lines, 99.3% branches; mutants 86.7% and 95.0% | r39 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one by the command and against the RTL by the project's equivalence check; 162 of 76,811 of the command's RTL compare points rest on random cycles; 16 chains flushed; the merge buffer proved equal to its release 1.2 copy | r39 |

## Use

The tools that the flow calls, their versions and the step each one runs are
listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff`
is needed as installed on the machine; only its SIGNOFF PASS is signed off.
`build/` is a scratch folder, and every result is rebuilt from the committed
files.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, design and lock in the sign-off command, the bench again with the crossing checks bound in, the flow through routing with its marker and slack check, the floorplan check, the own checks on bad inputs, the early constraint check and equivalence, and the range-limit bench |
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
| `make bench-range` | the own bench at the range limits of the DRAM timing registers, one run a setting (`make bench-range-bad` shows it failing on two cut pipes) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks, the range-limit bench, the floorplan check and the admission proof) |

The hand-off views in `views/` are those of run r38. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
