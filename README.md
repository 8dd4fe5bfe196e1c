# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r31_routed.png)

The routed block of run r31, 264.6 x 132.3 um. The placement with the macros,
their pin edges and the device columns, the clock tree of each domain and the
global-route congestion map of the same layout are in
[runs/r31_place.png](runs/r31_place.png),
[r31_clock_clk_dfi.png](runs/r31_clock_clk_dfi.png),
[r31_clock_clk_host.png](runs/r31_clock_clk_host.png),
[r31_clock_clk_reg.png](runs/r31_clock_clk_reg.png) and
[r31_congestion.png](runs/r31_congestion.png), beside those of r24 and r27.

## Status

The RTL was frozen at commit ea0483c and changed four times after the
freeze, each time for a reason from a run record: refresh that yields the rank
to queued requests and a drain with age order, rank batches of 16 and a bank
hold (run r20), the auto-mark forward of the marks table (run r21), the
bank admission rule, the rate limit and the scrub claim's wait for a held row
(run r24), which bound residency, and the admission rule's pairwise bank and
row equality held in registers, proven equal to the rule before it (run r31).
Run r31 laid the block out from synthesis inside the fixed outline, with the
SRAM clock buffers beside their leaves, the flow timed on the sign-off
extraction, synthesis at high effort and the scan chains stitched again by
clock leaf after the tree. Release 1.2 is commit 2f0b492, and its whole
recorded sign-off run r32 was made from a clean checkout of that commit with
an empty `build/`. Its notes are in
[runs/release_1.2.rst](runs/release_1.2.rst). An earlier candidate for
release 1.2, commit b3e4233 (layout r27, sign-off run r28), is superseded.
Releases are named by their commits, and the repository carries no tags.
Release 1.1 is commit 0c97b6e ([runs/release_1.1.rst](runs/release_1.1.rst)).
The layout of a release (r24 for 1.1, r27 for the superseded candidate) is
rebuilt by checking its commit out into an empty `build/` and running
`make gds`.

The block is not signed off. The sign-off command ends SIGNOFF OPEN with 28
groups passing and one open, the goals group, on the partial-write interval
alone, which `signoff/pending` lists with its figure and cause.

Closed on the r31 layout: timing in both modes at SS, TT and FF with every
slack positive, slew and capacitance, the three clock trees within their
insertion limits and within 37 ps of skew with the SRAM clock pins, routing
with no router marker, DRC and LVS as the sign-off command runs them, IR drop,
equivalence of the routed netlist with the synthesized one and with the RTL,
scan (16 chains), the crossing rules, the hand-off views rebuilt from the
committed files, the timed simulation of the divided clock edges across every
reset at SS and FF with all 40 SRAM clock pins watched, every bench run with
the check that every host write reaches DRAM within 256 clk_host cycles, the
gate-level runs from all four power-up states, coverage, the mutant bars and
the admission proof.
The flow's hold figures agree with the sign-off command's within 2 ps at the
20 worst ends of the shift mode and at every register end of the functional
mode ([runs/r32_hold_compare.txt](runs/r32_hold_compare.txt)), but not at its
input ends (listed below).
DRC: the release run and 29 further seeds checked 367 of the 378 windows of
this layout, with no violation
([runs/r33_drc_windows.rst](runs/r33_drc_windows.rst)). The 11 others lie
over the two log SRAMs, which 96 draws never reached, and rules that stock
blocks also break are not judged. Among those markers are three of
GATE.ACTIVE.S.4 inside the three `AO211x2` cells that setup repair put in,
from the cell's own layout.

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
* Utilization of the fixed outline is 69.1% at placement and 72.3% after
  routing (run r31), above the 66% it was sized for and 1.1 points above the
  floorplan check's upper edge of 68%. Registers with their scan swap hold
  56% of the placed area ([runs/r31_admission_area.rst](runs/r31_admission_area.rst),
  with the breakdown by unit and flow step in
  [runs/r26_area_breakdown.rst](runs/r26_area_breakdown.rst)). Stitching the
  chains by clock leaf (run r30) and holding the admission rule's pair
  equality in registers (run r31) took the placed area from 17,107 to
  16,705 um2 and the routed area from 18,389 to 17,561 um2 (sign-off). The
  layout routes clean and meets timing, so the outline was not grown.
* Five mutants of the sign-off command's draw survive (86.7% and 90.0%
  caught, bars 85% and 70%), each with its reason in the specification,
  section Mutants.
* In the functional mode at FF the flow reads hold at the clk_reg and
  clk_host inputs 6.0 and 7.0 ps worse than sign-off, and at the clk_dfi
  inputs up to 2.6 ps better (worst 14.2 ps in sign-off). The flow's timer
  removes no clock reconvergence pessimism on paths from a port with a
  reference register, and picks another reference register than sign-off for
  clk_dfi and clk_host. Every end meets hold in both; the causes are in the
  release notes, section Hold read by the flow and by sign-off.
* Two lines of the comment above the admission rule's pair registers are
  inexact (design review, later change C12), and are left as released.

## Targets and results

Figures name the run that gave them, and the run table in `runs/runs.rst`
names each run's commit. Run r31 is the layout of release 1.2 (commit
1285afe for its flow, 2f0b492 with its views), and r32 the whole recorded
sign-off run on it. Paths through the SRAMs, power and IR drop rest on the
SRAMs' typical-only views and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +59.8 ps at SS, functional mode (command queue `grant_previous` to `pick`) | r32 |
| hold, SS and FF | both modes | worst +6.6 ps (shift mode, FF, input `host_req_data[121]`); +9.5 ps in the functional mode (FF) | r32 |
| crossing slack | positive per pair and corner | worst setup +283.8 ps (SS, clk_dfi to clk_reg), hold +11.7 ps (FF, clk_dfi to clk_host) | r31 |
| skew | 60 ps per domain | at most 36.1 ps at SS and 28.2 ps at FF, SRAM pins included; 30.8 ps at crossing flops; divided edges within -4.3 to +31.1 ps of the root in timed simulation | r31 |
| insertion | 380 ps, 450 ps through the dividers | 329.6 ps clk_dfi, 331.8 ps clk_host (342.3 ps at SRAM pins), 310.4 ps clk_reg at SS | r31 |
| clock-pin slew | 60 ps at TT | 49.4 ps | r32 |
| cells | about 82,000 | 88,694 synthesized at 12 merge entries (and 22 macros), 110,803 routed | r31 |
| die area | at most 35,010 um2 | 35,007 um2, 264.6 x 132.3 um | r32 |
| utilization | 66% in a 2:1 rectangle | 69.1% placed, 72.3% routed (listed) | r31 |
| SLVT share | at most 32% | 3.0% of routed cells | r31 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 11.96 at 12 entries (seeds 1 to 5: 11.43 to 12.61), 11.89 to 12.50 at 64 (miss) | r32, r24 |
| full-write interval | | 6.16 and 6.13 at 12 entries | r32 |
| residency | under 256 clk_host cycles | window 171 at 12 entries; every write of every bench run under 256 (longest 208, scrub run); 64 entries: workloads 176.5 to 202.5, full-write run 337 (miss) | r32, r24 |
| static IR drop | 3% per rail | VDD 1.74% (12.2 mV), VSS 1.76% (12.3 mV) at 115.9 mW | r32 |
| DRC, LVS | clean | clean as the sign-off command runs them; DRC on 367 of 378 windows by 30 draws, LVS traced on the whole GDS | r32, r33 |
| router | no marker | none | r31 |
| coverage, mutants | 90%, bars of the command | 99.4% lines, 99.3% branches; mutants 86.7% and 90.0% | r32 |
| equivalence, scan flush | proved, every chain | routed netlist proved against the synthesized one by the command and against the RTL by the project's equivalence check; 147 of 80,267 of the command's RTL compare points rest on random cycles; 16 chains flushed; the merge buffer proved equal to its copy before the admission change | r32 |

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
| `make hold-compare SIGNOFF_DIR=...` | the flow's 20 worst hold ends of each mode at FF beside those of a sign-off run of the same layout |
| `make area-breakdown AREA_LAYOUT=... AREA_BASE_LAYOUT=...` | cells, area and registers by unit, and the cells that each flow step adds, against a second layout |
| `make pin-table` | the pin table of the integration notes, generated from the abstract LEF in `views/` |
| `make bench64` | the testbench at 64 merge entries |
| `make xcheck` | four-state simulation: every control output known after the minimum resets |
| `make model` | the two Murphi models (outside CI) |
| `make admission-proof` | the proof that the merge buffer equals its copy before the admission change (`make admission-proof-bad` shows it refuting a broken copy) |
| `make signoff` | the layout and views, the whole sign-off run, then the own checks (equivalence, scan flush, clock and crossing reports, four-state check, the 64-entry bench, the crossing checks, the floorplan check and the admission proof) |

The hand-off views in `views/` are those of run r31. The netlist, SPEF and GDS
are build products: `views/manifest.txt` gives the size and SHA-256 of each,
and the release notes record them. Integration is described in
[doc/integration.rst](doc/integration.rst).
