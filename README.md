# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Layout of run pass-15 (release 1.2): memories, cell density and spare groups](runs/pass-15-layout.png)

## Status

Release 1.2 is commit dfc1328. It adds 27 groups of spare cells for
metal-only changes, a trim of the hold cells after the routed repair, a
stage that delays early clock branches on the routed tree, a checksum of
the final database's canonical dump, and the views check in
`make signoff`. `make signoff` from two clean clones of it, side by side,
each with an empty build folder and an empty home folder, as one command
on the flow's pinned 7 threads (runs pass-15 and pass-16, 11,227 s and
11,253 s), rebuilt everything from the RTL to GDS and the hand-off views.
Both sign-off runs gave SIGNOFF PASS with 27 checks passed, in modes func
and shift at SS, TT and FF, and the same figures, all but the RTL
simulation's time. The Vt check, the project's own checks (scan shift,
reset simulation, clock report and spare check) and the views check
passed in both. Both final databases give the checksum
`04768b700cefe3b9c8acf861829942d6f2420d956afabd3fcea9f2725157f778`
(`runs/pass-15.sha256`), which a metal-only change must find on its
rebuilt base. The run record is `runs/release_1_2.rst`, with the hold
class table `runs/hold_classes_pass15.txt` and the spare map
`runs/spare_map_pass13.txt`, which pass-15's equals. main carries
release 1.2's flow, constraints, RTL and sign-off set unchanged: its
commits after dfc1328 change only the README, the run records, the
integration notes, `.gitignore`, and the hold class table's script and
its two make targets (`make hold-classes`, `make hold-classes-selftest`),
which `make signoff` does not run. RTL freeze stands at
commit 82b1502.

Release 1.1 (commit ab0bdfb, runs pass-10 to pass-12, record
`runs/closure.rst`) stays buildable from its commit. It had no spares,
3,510 hold cells and 58.6 ps of skew at SS. Release 1.0 (commit c865de0,
run pass-9) kept pass-5's flow and missed the targets of hold-repair
cells, utilization and skew; the closure fixed each at its cause.

The table below gives the targets and the figures of pass-15, which
pass-16 repeated.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +0.044 ns (func), +4.355 ns (shift) after extraction | pass-15 |
| Hold at SS, TT and FF | met | +0.021, +0.010, +0.003 ns (func); +0.002, +0.007, +0.0002 ns (shift) | pass-15 |
| Port registers around the mean clock arrival | within 62.5 ps | 27.8 ps | pass-15 |
| Slew | Liberty's 320 ps | met (sign-off's electrical check) | pass-15 |
| Clock pin slew at TT | at most 60 ps | 33.5 ps | pass-15 |
| Clock tree skew at SS and FF | at most 62.5 ps | 51.6 ps at SS, 39.4 ps at FF (58.6 and 39.2 ps in release 1.1) | pass-15, `make clock-report` |
| Hold-repair cells | at most 8,000; fewer than release 1.1's 3,510 | 2,508: 997 HB1xp67, 410 HB2xp67, 432 HB3xp67, 668 HB4xp67, 1 BUFx2 | pass-15, `make clock-report`, `make hold-classes` |
| Input ports with a hold cell | at most 20 ps of hold slack at the binding corner, or listed | 161 of 1,010 keep more, each listed with the trim's reading (784 of 1,034 in release 1.1) | pass-15, `make hold-classes` |
| Utilization, routed | at most 60%, spares counted | 58.39%, 58.99% with taps (cells and macros over the core) | pass-15, `make clock-report` |
| Spare cells | groups of the specified mix, every row point within 30 um | 27 groups, 378 RVT cells, 48.0 um2; worst row point 28.2 um from a group; the same spares as placed | pass-15, `make spare-check` |
| Repeatable base | two clean builds give one checksum | pass-15 and pass-16 equal, `04768b70...` | pass-15, pass-16 |
| Outline (goal) | die at most 29,200 um2 | 29,179.6 um2, core 235.06 x 117.45 um | pass-15 |
| Cells | about 50,000, at most 100,000 | 52,931 synthesized (49,510 logic), 59,055 placed (macros, repair, hold buffers and spares included, fill and taps not) | pass-15 |
| SLVT cells, Vt mix | none | none in 28 netlists and databases; final database RVT 80,256 cells (7,892.6 um2), LVT 59,829 (9,051.1 um2), fill, decap and taps included | pass-15, `make signoff-vt` |
| Scan | at most 800 flops a chain | 16 chains of 509 with 20 lockup latches, shifted through in simulation; 54 spare flops on no chain | pass-15, `make scan-shift` |
| Reset | no control output unknown after reset | all 10 known, four-state netlist simulation | pass-15, `make reset-xsim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | pass-15 |
| Static IR drop | at most 3% per rail | 1.92% (13.4 mV) at 99.1 mW | pass-15 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, pass-15 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, pass-15 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, pass-15 |
| Bench, coverage, mutants | every run passes, 90% lines and branches | passed (sign-off's bench, coverage and mutants checks) | pass-15 |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

`make ci` took 440 s on a clean clone of commit fbbb429 with an empty
home folder (2 steps passed), its two steps running side by side.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, and beside them the flow through placement with its own checks and the early sign-off run; the goals wait for `make signoff`, since the outline's goal is measured on the routed database |
| `make signoff` | every flow stage to GDS and the hand-off views with the final database's checksum and the layout picture, the whole sign-off run, the Vt check of every netlist and database, the project's own checks and the views check |
| `make bench`, `make bench-selftest` | the testbench on the RTL, and the bench on two broken copies of the RTL, where it must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | the flow stages, each rerun when its inputs' content changes; `eco` splits each clock net whose sinks see more than 60 ps of routed slew at SS, then repairs slew, load, setup and hold on the routed database's extracted parasitics; `views` writes GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and SDC of modes func and shift that reads without sign-off's SDC procedures, to `build/flow/views` |
| `make signoff-vt`, `make vt-selftest` | the threshold mix of every netlist and database from synthesis to the final one, written to `build/flow/views`, and the check on an SLVT cell planted in a netlist and in the final database and on a missing file |
| `make own-checks`, `make own-checks-selftest` | scan shift through every chain, the four-state reset simulation, the clock report (skew at SS and FF, utilization, hold-repair cells) and the spare check on the final database, and each on its bad case |
| `make spare-check`, `make spare-selftest` | the spare groups (cells, ties, open outputs, dont_touch, reach of 30 um, the same spares as the placed database) and the check on a spare with a floating input and on a spare removed |
| `make db-checksum`, `make db-checksum-selftest` | the checksum of the final database's canonical dump (instances, places, routed wires and vias), and the check that one moved cell changes it |
| `make trim`, `make layout-picture` | the hold trim and touch-up after the routed repair; the layout picture with macros, rows, cell density and spare groups, without the M8 and M9 grid |
| `make hold-classes`, `make hold-classes-selftest` | the hold repair cells of the final database by class, with their delay and the hold slack at SS, TT and FF, and the hold trim's action and estimate for each port still over-repaired at all three corners; the table's refusal of a parasitics folder without a whole FF corner and of a trim report row that does not parse |
| `make views-check`, `make views-selftest` | each hand-off view read back once (LEF beside a top, model arcs against the flat block, netlist against the database, SDC read alone against the committed SDC with sign-off's procedures, on sign-off's parasitics), and each check on its bad view |
| `make place-report`, `grt-picture`, `final-picture` | placement figures and picture, the global-route usage map, the layout picture |
| `make model`, `make model-original` | the Murphi protocol models with the specified rules, and with the earlier rules that fail |

## Documents

The specification, the interface (ports and registers), the integration
notes with the hand-off views and the design review table are in
`doc/`. Run records are in `runs/`, with the run table in
`runs/runs.rst`.

## Open items

- The input-port target of the specification's hold section is not met:
  161 of 1,010 input ports with a hold cell keep more than 20 ps of hold
  slack at all three corners in pass-15 (784 of 1,034 in release 1.1).
  Each is listed in section 6 of `runs/hold_classes_pass15.txt` with the
  trim's action and estimate: the trim refused every smaller step on its
  estimates, and the routed slack came out 4.3 to 105.3 ps above them.
  The trim estimates the cell's two nets from placement, so nets that the
  router detours read far too light (on pass-13's database, a flit
  input routed to 24 fF of wire across a 23 um span). Which of the trim's tests refused each step is not
  recorded.
- The trim's wire factor (0.6) and guard (1 ps) were fitted on one
  database. In pass-15, 74 of 1,558 resized cells that stand alone on
  their paths came out more than the guard below the trim's estimate, at
  most 3.2 ps; the touch-up after the trim (2 ps margin) is what covers
  them, and it found nothing to repair. Hold in shift at FF is +0.17 ps,
  the release's smallest margin.
- The database files of two builds of one commit differ in a few hundred
  bytes from global route on, while their canonical dumps, DEF and route
  guides are equal (pass-15 and pass-16; pass-13 and pass-14 had been
  identical). The part of the file that differs was not traced; the
  release's proof of its base is the checksum of the canonical dump.
- No spare has been taken into use yet; the first metal-only change will
  be the first to join a spare flop to its clock leaf and scan chain.
- The ECO stages (repair, split, balance and trim) each carry their own
  copy of the closing sequence (legalise, destroy the touched wires,
  incremental and detailed route, checks, fill). The branch `eco-common`
  moves it into one procedure file; run eqv-1 reran its five ECO
  sessions on pass-15's inputs and got pass-15's databases byte for
  byte, but the branch has had no clean `make signoff`, so main keeps
  release 1.2's scripts. The balance stage reads the SS libraries and
  walks the tree with its own procedures, and the touch-up's restriction
  to HB1xp67 also binds its slew and setup repair; neither was changed.
- The global router gives the clock layers only to clock nets that drive
  no register, so leaf nets route on M2 to M7 like signals. Leaves that
  come out slow are split after routing; the first global route's detours
  are not prevented, only kept out of hold repair.
- The scan order is by clock group, not refined by clock leaf after the
  tree.
- DRT-1231 (a pin without an access point in the repair session's
  routing) was not traced to its cause. The retry stays as a guard that
  reports each use; pass-10, pass-11 and pass-13 to pass-16 did not
  use it.
- The plan's double-width clock nets break the kit's width tables, so
  clock nets have double spacing only (design review, finding 19).
- The RTL's assertions use the synchronized reset in `disable iff`, so they
  can fire in a simulation that starts from random register values before
  the first reset.
- The memories have typical-only timing views, so paths through them and
  their power are estimates.
- The repair stage's sessions read both SIMPLE_RVT_FF files of the kit,
  which carry one library name; OpenSTA keeps the first read. The views
  stage reads one file per family.
- The abstract was not tried by a chip-level router.
