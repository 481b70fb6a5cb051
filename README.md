# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Routed layout of run pass-11](runs/pass-11-layout.png)

## Status

Release 1.1 is commit ab0bdfb, which carries the closure flow of the run
record `runs/closure.rst`. `make signoff` from a clean clone of it, with
an empty build folder and an empty home folder, as one command on the
flow's pinned 7 threads (run pass-12), rebuilt everything from the RTL to
GDS and the hand-off views in 9,078 s (151 minutes), and the sign-off run
gave SIGNOFF PASS with 27 checks passed, in modes func and shift at SS,
TT and FF. The Vt check and the project's own checks passed: the scan
shift through all 16 chains, the four-state reset simulation and the
clock report (skew, utilization and hold-repair cells within the
specification's targets). Its figures equal those of pass-10 (commit
e44aa61) and pass-11 (commit 3edc8ff, the closure branch's last commit,
whose flow, constraints, RTL and sign-off set main carries unchanged),
all 96 but the RTL simulation's time. RTL freeze stands at commit
82b1502.

Release 1.0 (commit c865de0, run pass-9) kept pass-5's flow and missed the
targets of hold-repair cells, utilization and skew. The closure fixed each
at its cause: the kit's hold buffers as repair cells, scan chains ordered
by clock group with lockup latches between groups, the AXI registers
timed on `clk` in the flow so that each corner has its own latency,
large clock gates split by location, synthesis that gives one netlist from
any checkout, no hold repair at global route (whose first route detours
clock nets that later routes take back), and clock leaves over 60 ps of
routed slew split after routing.

Release 1.2 (spare cells for metal-only changes, hold cells trimmed to
their need, a base that rebuilds byte for byte, and the views check in
`make signoff`) is not released yet. Its work stands on the branch
`rel12`, whose flow main does not carry. `make signoff` from two clean
clones of branch commit 58dba15 (runs pass-13 and pass-14, side by side,
12,987 s and 12,884 s) gave SIGNOFF PASS with 27 checks and the same figures,
identical final databases and the same checksum of the final database's
canonical dump (`runs/pass-13.sha256`). The Vt check, scan shift, reset
simulation, spare check and views check passed, but the own clock
report failed:
68.9 ps of skew at SS against 62.5 ps (50.9 ps at FF). The stage that
delays early clock branches on the routed tree, which took trial bal-1
from 77.5 ps to 59.3 ps, is on the branch from commit 587be50 and in no
clean run yet. pass-13 has 27 spare groups (378 RVT cells, 48.0 um2)
within 28.2 um of every row point, 2,393 hold cells against 3,510, and
173 of 1,010 input ports over 20 ps of hold slack at all three corners
against 784 of 1,034 (`runs/hold_classes_pass13.txt`, layout
`runs/pass-13-layout.png`). The run record is `runs/release_1_2.rst`.

The table below gives the targets and the figures of pass-11, which
pass-12 repeated.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +0.032 ns (func), +4.355 ns (shift) after extraction | pass-11 |
| Hold at SS, TT and FF | met | +0.024, +0.012, +0.005 ns (func); shift at least +0.005 ns | pass-11 |
| Port registers around the mean clock arrival | within 62.5 ps | 23.8 ps | pass-11 |
| Slew | Liberty's 320 ps | met (sign-off's electrical check) | pass-11 |
| Clock pin slew at TT | at most 60 ps | 49.1 ps | pass-11 |
| Clock tree skew at SS and FF | at most 62.5 ps | 58.6 ps at SS, 39.2 ps at FF (107.0 and 89.6 ps in release 1.0) | pass-11, `make clock-report` |
| Hold-repair cells | at most 8,000 | 3,510 (17,594 in release 1.0) | pass-11, `make clock-report` |
| Utilization, routed | at most 60% | 58.81% (cells and macros over the core; 62.05% in release 1.0) | pass-11, `make clock-report` |
| Outline (goal) | die at most 29,200 um2 | 29,179.6 um2, core 235.06 x 117.45 um | pass-11 |
| Cells | about 50,000, at most 100,000 | 52,931 synthesized (49,510 logic), 59,657 routed (macros, repair and hold buffers included, fill and taps not) | pass-11 |
| SLVT cells, Vt mix | none | none in 25 netlists and databases; final database RVT 79,316 cells (8,026.8 um2), LVT 59,140 (8,916.9 um2), fill, decap and taps included | pass-11, `make signoff-vt` |
| Scan | at most 800 flops a chain | 16 chains of 509 with 20 lockup latches, shifted through in simulation | pass-11, `make scan-shift` |
| Reset | no control output unknown after reset | all 10 known, four-state netlist simulation | pass-11, `make reset-xsim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | pass-11 |
| Static IR drop | at most 3% per rail | 1.92% (13.4 mV) at 99.2 mW | pass-11 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, pass-11 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, pass-11 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, pass-11 |
| Bench, coverage, mutants | every run passes, 90% lines and branches | passed (sign-off's bench, coverage and mutants checks) | pass-11 |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

`make ci` took 585 s on a clean clone of commit ccd881b with an empty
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

- Release 1.2 is not released: its clean runs pass-13 and pass-14 miss
  the clock skew target at SS (68.9 ps against 62.5 ps). Three fixes were
  tried: the release 1.1 flow on the spare placement gave 87.1 ps (trial
  eco-5), no split copy on a clock gate 77.5 ps (split-2, in pass-13 as
  68.9 ps), and early branches delayed on the routed tree 59.3 ps
  (bal-1) and 51.3 ps on pass-13's own split database (bal-2), on the
  branch from commit 587be50 and in no clean run yet.
- Input ports stay over-repaired by about one hold-buffer step: in
  pass-10, 784 of 1,034 input ports keep more than 20 ps of hold slack at
  all three corners, with 1,045 cells, against a worst need of 38.6 ps at
  FF (`runs/hold_classes_pass10.txt`). The cells are placed after the
  tree on placement parasitics against the flow's own reference register.
  On the branch `rel12` the tree stage gives input ports no margin and a
  trim stage removes or sizes down hold cells after the routed repair:
  173 of 1,010 ports over 20 ps in pass-13.
- The global router gives the clock layers only to clock nets that drive
  no register, so leaf nets route on M2 to M7 like signals. Leaves that
  come out slow are split after routing (13 nets in pass-10 and
  pass-11); the first global route's detours are not prevented, only kept
  out of hold repair.
- Repeatability holds in the figures but not fully in the bytes: pass-12's
  netlist and all sign-off figures equal pass-11's, but its databases
  from the split session on differ from pass-11's in byte order (same
  sizes), where pass-10's and pass-11's were identical. The cause is
  found: the split session destroyed wires in the order of object
  handles, whose addresses change from session to session. The branch
  `rel12` orders them by net name, and there pass-13's and pass-14's
  final databases are identical.
- The scan order is by clock group, not refined by clock leaf after the
  tree.
- DRT-1231 (a pin without an access point in the repair session's
  routing) was not traced to its cause. The retry stays as a guard that
  reports each use; pass-10 and pass-11 did not use it.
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
- The views check (`make views-check`) is not part of `make signoff` on
  main (it is on the branch `rel12`), and the abstract was not tried by a
  chip-level router.
