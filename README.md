# Salatiga-RSE

Salatiga-RSE is the refresh, patrol-scrub and write-merge engine for one
DDR5-4400 RDIMM channel of a serial memory buffer. It keeps the bank state of
two ranks of two 40-bit subchannels, refreshes them, walks a patrol scrub with
a mark table and an error log, turns partial host writes into
read-modify-writes through per-subchannel merge buffers, corrects each line
with eight RS(10,8) lanes, and gives every DFI command slot to the host
scheduler's offer, refresh, scrub or the engine. It is one flat ASAP7 block,
`salatiga_rse`, with a 1.1 GHz root clock and 22 SRAM macros.

![routed layout](runs/r09_final.png)

The picture is the routed block of run r09 (264.6 x 132.3 um).

## Status

RTL freeze is declared. The RTL last changed at commit ea0483c and the macro
models at 9edb9e2. After freeze an RTL change needs a reason from a report, a
review or a failing test. The testbench has since gained checks of every
crossing rule and four tests for surviving mutants (run records r13 and r14).
The outline is fixed with the RTL: a 2:1
rectangle of 264.6 x 132.3 um (35,006 um2) sized for 66% utilization of cells,
taps and macros over the core, derived in the specification, section
Floorplan, Outline.

Closed: scan (16 chains, flushed on the routed netlist), the three clock trees
within their insertion and skew limits at SS and FF, routing with no router
marker, the ECO stage, GDS, hand-off views, equivalence of the routed netlist,
testbench checks of every multicycle and launch rule between the clocks, and a
whole recorded run of the sign-off command (r12) in which every group
passes but two: the throughput goal, which is open, and the record group,
whose pending row had nothing left under it and is now removed. The record of
that run is `runs/signoff.csv`, written by the sign-off command.

Open, each with its figure and cause in `signoff/pending`:

* The partial-write interval of the sustained workload misses 4.0 clk_host
  cycles (9.49 at the 12 merge entries of this block, 5.33 at 64). The run
  records r04 and r11 give the causes and a queue-order trial that was not
  taken.
* The longest residency of that workload is 249 clk_host cycles in the bench,
  under its bound of 256, but 278 in gate-level simulation from one of four
  power-up states (run record r14), so the bench's new residency check fails
  there.

## Targets and results

Figures name the run that gave them; the run table in `runs/runs.rst` names
each run's commit. Run r12 is the whole recorded sign-off run at commit
ae314a5 on the layout of r09 (flow commit 7dfdd16); r07 is the earlier whole
run at 8a4302f, and r04 the bench at b547ba1. Paths through the SRAMs, power and
IR drop rest on their typical-only Liberty and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| root clock | 1.1 GHz (909 ps) | setup slack +47.8 ps at SS, functional mode | r12 |
| hold, SS and FF | both modes | worst +3.2 ps (shift mode, FF) | r12 |
| crossing slack | positive per pair and corner | worst setup +287.4 ps, hold +20.7 ps (FF) | r09 |
| skew | 60 ps per domain and at crossings | at most 49.6 ps in a domain, 16.0 ps at crossings | r09 |
| insertion | 380 ps, 450 ps through the dividers | 337 ps clk_dfi, 334 ps clk_host (362 ps at SRAM pins), 335 ps clk_reg at SS | r09 |
| clock-pin slew | 60 ps at TT | 49.0 ps | r10, r12 |
| cells | about 82,000 | 83,490 synthesized at 12 merge entries (and 22 macros), 107,924 routed | r12, r09 |
| utilization | 66% in a 2:1 rectangle | 66% placed, 70% routed, 264.6 x 132.3 um die | r09 |
| SLVT share | at most 32% | 3.3% of cells | r09 |
| merge entries | 12 to 64 | 12, the value nearest 82,000 cells | r02 |
| partial-write interval | at most 4.0 clk_host cycles | 9.49 at 12 entries, 5.33 at 64 (miss) | r12, r04 |
| residency | under 256 clk_host cycles | 249 at 12 entries, but 278 in gate-level simulation from one power-up state; 657.5 at 64 (miss) | r12, r14, r04 |
| static IR drop | 3% per rail | 1.75% (12.3 mV) at 116.2 mW | r12 |
| DRC, LVS | clean | clean | r12 |
| router | no marker | none | r09 |
| coverage, mutants | 90%, bars of the command | 99.9% lines, 99.6% branches; mutants 93.3% and 90%, four survivors listed | r12, r14 |
| equivalence, scan flush | proved, every chain | proved, 16 chains pass | r12, r09 |

## Use

The tools that the flow calls are listed in [tools/README.rst](tools/README.rst).
The sign-off command `signoff` is needed as installed on the machine.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, mutants, design and lock in the sign-off command, the bench again with the crossing checks bound in, the flow through routing with its marker and slack check, the floorplan check, the own checks on bad inputs, the early constraint check and equivalence |
| `make place` | synthesis, floorplan, power grid, scan and placement into `build/salatiga_rse/` |
| `make xcheck` | four-state simulation: every control output known after the minimum resets |
| `make model` | the two Murphi models (outside CI) |
| `make gds`, `make views` | the routed layout and the hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC of both modes, crossing report) in `build/salatiga_rse/views/` |
| `make update-views` | `make views`, then the text views and the manifest of the others copied into `views/`, where the sign-off run compares them with the built ones |
| `make signoff` | the whole sign-off run, then the own checks (`make checks`: equivalence, scan flush, clock and crossing reports) |

`build/` is a scratch folder; every result is rebuilt from the committed files.
