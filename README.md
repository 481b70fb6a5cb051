# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Layout of run pass-19 (release 1.2.1): memories, cell density and spare groups](runs/pass-19-layout.png)

## Status

Release 1.2.1 repairs six defects of release 1.2. INIT could complete on
a `seen` = 1 of the far end's earlier episode and lose a flit, a short
REPLAY_TIMER could stop the port, lowering REPLAY_TIMER (or `axi_rst_n`)
disabled the timer until its count wrapped, INIT_DISCARDED counted too
few when the window spanned seq 4095, a second NAK could follow before
any accept after the first, and a lane word was taken in the cycle its
`pcs_lane_ok` fell. Each repair has a test that fails on release 1.2's
RTL. The release also times `scan_en` in mode shift, makes the die 2:1,
and adds a flow stage that moves early registers off upper clock nets.
The specification, the interface and the integration notes state the
rules as they now stand. The run record is `runs/release_1_2_1.rst`.

The layout figures come from run pass-19. pass-17 was `make signoff`
from a clean clone of commit 7dd125b, with empty build and home folders,
as one command on the flow's pinned 7 threads (12,956 s). It gave SIGNOFF
PASS, but the clock report measured 79.5 ps of skew at SS against the
62.5 ps target. pass-19 is `make signoff` again in that clone at commit
5d2b83f, which adds the early-sink stage; make reran that stage, every
later stage, sign-off and the checks (3,412 s). Sign-off gave SIGNOFF PASS
with 27 checks passed in modes func and shift at SS, TT and FF, and the
Vt check, the project's own checks (scan shift, reset simulation, clock
report, spare check) and the views check passed. pass-18, a second
clean clone of 7dd125b run beside pass-17, gave pass-17's final
checksum, and pass-20, its build continued at 5d2b83f in the same way,
gave pass-19's. The final database's checksum is
`516248f2aa820105c694a3920696618c17eaa7a695cd4f2500ca333c586a81a7`
(`runs/pass-19.sha256`). main's commits after 5d2b83f change only
documents and run records. The RTL changed after its freeze (commit
82b1502) only by the repairs of commit 4454623.

Release 1.2 (commit dfc1328, runs pass-15 and pass-16, record
`runs/release_1_2.rst`) and release 1.1 (commit ab0bdfb, record
`runs/closure.rst`) stay buildable from their commits. Release 1.0
(commit c865de0, run pass-9) missed the targets of hold-repair cells,
utilization and skew; the closure fixed each at its cause.

The table below gives the targets and the figures of pass-19.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +0.055 ns (func), +1.194 ns (shift, the `scan_en` tree) after extraction | pass-19 |
| Hold at SS, TT and FF | met | +0.022, +0.011, +0.002 ns (func); +0.021, +0.011, +0.002 ns (shift) | pass-19 |
| Port registers around the mean clock arrival | within 62.5 ps | 37.8 ps | pass-19 |
| Slew | Liberty's 320 ps | met (sign-off's electrical check) | pass-19 |
| Clock pin slew at TT | at most 60 ps | 37.0 ps | pass-19 |
| Clock tree skew at SS and FF | at most 62.5 ps | 59.4 ps at SS, 39.0 ps at FF (79.5 and 50.3 ps in pass-17, before the early-sink stage) | pass-19, `make clock-report` |
| Hold-repair cells | at most 8,000; fewer than release 1.1's 3,510 | 2,566: 1,131 HB1xp67, 445 HB2xp67, 396 HB3xp67, 594 HB4xp67 | pass-19, `make clock-report`, `make hold-classes` |
| Input ports with a hold cell | at most 20 ps of hold slack at the binding corner, or listed | 232 of 1,006 keep more, each listed with the trim's reading (161 of 1,010 in release 1.2) | pass-19, `make hold-classes` |
| Utilization, routed | at most 60%, spares counted | 58.27%, 58.87% with taps (cells and macros over the core) | pass-19, `make clock-report` |
| Spare cells | groups of the specified mix, every row point within 30 um | 27 groups, 378 RVT cells, 48.0 um2; worst row point 28.6 um from a group; the same spares as placed | pass-19, `make spare-check` |
| Repeatable base | two clean builds give one checksum | pass-17 and pass-18 equal (`cbefab10...`); pass-19 and pass-20 equal (`516248f2...`) | pass-17 to pass-20 |
| Outline | a 2:1 die, long edge south, 56% starting utilization; die at most 29,200 um2 (goal) | die 240.88 x 120.43 um (2.0001:1), 29,010.3 um2; core 237.06 x 116.64 um | pass-19, floorplan check |
| Cells | about 50,000, at most 100,000 | 53,098 synthesized (49,651 logic), 59,077 placed (macros, repair, hold buffers and spares included, fill and taps not) | pass-19 |
| SLVT cells, Vt mix | none | none in 29 netlists and databases; final database RVT 84,409 cells (8,352.1 um2), LVT 56,619 (8,634.2 um2), fill, decap and taps included | pass-19, `make signoff-vt` |
| Scan | at most 800 flops a chain | 16 chains (15 of 510, one of 496) with 20 lockup latches, shifted through in simulation; 54 spare flops on no chain | pass-19, `make scan-shift` |
| Reset | no control output unknown after reset | all 10 known, four-state netlist simulation | pass-19, `make reset-xsim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | pass-19 |
| Static IR drop | at most 3% per rail | 2.23% (15.6 mV) at 99.0 mW | pass-19 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, pass-19 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, pass-19 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, pass-19 |
| Bench, coverage, mutants | every run passes, 90% lines and branches | passed, with the six new test phases; 100% of lines and branches, 30 of 30 and 20 of 20 mutants caught | pass-19 |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

`make ci` took 568 s on a clean clone of commit b5a497e with an empty
home folder (2 steps passed), its two steps running side by side.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, and beside them the flow through placement with its own checks and the early sign-off run; the goals wait for `make signoff`, since the outline's goal is measured on the routed database |
| `make signoff` | every flow stage to GDS and the hand-off views with the final database's checksum and the layout picture, the whole sign-off run, the Vt check of every netlist and database, the project's own checks and the views check |
| `make bench`, `make bench-selftest` | the testbench on the RTL, and the bench on two broken copies of the RTL, where it must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `trim`, `sinks`, `final`, `gds`, `views` | the flow stages, each rerun when its inputs' content changes; `eco` splits each clock net whose sinks see more than 60 ps of routed slew at SS, delays early clock branches, then repairs slew, load, setup and hold on the routed database's extracted parasitics; `trim` trims the hold cells and touches up hold; `sinks` moves early registers that hang on upper clock nets onto a leaf of the same net; `views` writes GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and SDC of modes func and shift that reads without sign-off's SDC procedures, to `build/flow/views` |
| `make signoff-vt`, `make vt-selftest` | the threshold mix of every netlist and database from synthesis to the final one, written to `build/flow/views`, and the check on an SLVT cell planted in a netlist and in the final database and on a missing file |
| `make own-checks`, `make own-checks-selftest` | scan shift through every chain, the four-state reset simulation, the clock report (skew at SS and FF, utilization, hold-repair cells) and the spare check on the final database, and each on its bad case |
| `make spare-check`, `make spare-selftest` | the spare groups (cells, ties, open outputs, dont_touch, reach of 30 um, the same spares as the placed database) and the check on a spare with a floating input and on a spare removed |
| `make db-checksum`, `make db-checksum-selftest` | the checksum of the final database's canonical dump (instances, places, routed wires and vias), and the check that one moved cell changes it |
| `make layout-picture` | the layout picture with macros, rows, cell density and spare groups, without the M8 and M9 grid |
| `make hold-classes`, `make hold-classes-selftest` | the hold repair cells of the final database by class, with their delay and the hold slack at SS, TT and FF, and the hold trim's action and estimate for each port still over-repaired at all three corners; the table's refusal of a parasitics folder without a whole FF corner and of a trim report row that does not parse |
| `make views-check`, `make views-selftest` | each hand-off view read back once (LEF beside a top, model arcs against the flat block, netlist against the database, SDC read alone against the committed SDC with sign-off's procedures, on sign-off's parasitics), and each check on its bad view |
| `make place-report`, `grt-picture`, `final-picture` | placement figures and picture, the global-route usage map, the layout picture |
| `make model`, `make model-original`, `make model-counterexamples` | the Murphi protocol models with the specified rules (the message model twice, the second time with two resets of one end), with the earlier rules that fail, and with one rule option off at a time, each of which must fail on a property |

## Documents

The specification, the interface (ports and registers), the integration
notes with the hand-off views and the design review table are in
`doc/`. Run records are in `runs/`, with the run table in
`runs/runs.rst`.

## Open items

- The input-port target of the specification's hold section is not met:
  232 of 1,006 input ports with a hold cell keep more than 20 ps of hold
  slack at all three corners in pass-19 (161 of 1,010 in release 1.2).
  Each is listed in section 6 of `runs/hold_classes_pass19.txt` with the
  trim's action and estimate: the trim refused every smaller step on its
  estimates, and the routed slack came out 3.0 to 29.9 ps above them. The
  trim estimates the cell's two nets from placement, so nets that the
  router detours read too light. Which of the trim's tests refused each
  step is not recorded.
- The trim's wire factor (0.6) and guard (1 ps) were fitted on one
  database. In pass-19, 7 of 1,661 resized cells that stand alone on
  their paths came out more than the guard below the trim's estimate, at
  most 2.1 ps; the touch-up after the trim (2 ps margin) covers them, and
  it found nothing to repair. Hold at FF is +2.4 ps in both modes.
- The clock tree skew at SS is 59.4 ps against 62.5 ps only because the
  early-sink stage moved three registers off upper clock nets after the
  routed repair; the tree builder still hangs registers beside leaf
  buffers. The stage works on the touched-up database, so hold repair
  does not see its moves; sign-off found hold met after them. Its tree
  walk and routing close copy those of the balance stage.
- The `scan_en` tree is a chain of buffers in series, 4.27 ns from the
  port to the last scan-enable pin at SS, because the flow leaves its
  setup out. Mode shift passes it with 1.19 ns to spare at the 10 ns
  shift period; a faster shift clock would need a balanced tree.
- The slot case of the replay timer at REPLAY_TIMER 24 or 40 on two
  lanes, in which a NAK's replay slot is taken by a control or NAK flit
  and a timer rewind discards the replay, has no test that fails on
  release 1.2. The REPLAY_TIMER 1 case is the failing test of that
  repair. The second-restart test fails on release 1.2 at flights
  12, 24 and 40 but not at 10, and on release 1.2 it loses a flit
  discarded at init rather than the duplicated one of the report.
- The message model ends the reset guard once an intact flit of the new
  episode has arrived, while the RTL's guard ends after 512 cycles. If
  every flit of a restarted far end's new episode is lost for that long,
  an end in INIT can still go UP on the far end's previous episode
  (specification, section 10). Neither protocol model ends a running
  replay on a rewind with nothing unacknowledged, as section 4.3 does,
  and the testbench's model of the far end does not follow every rule
  that the specification now writes down (a NAK kept through DOWN, a
  rewind with nothing unacknowledged ending a replay).
- pass-19 continued pass-17's build from the touched-up database; no
  clean `make signoff` of 5d2b83f from an empty build folder was run.
  The stages before the early-sink stage have the same inputs at both
  commits.
- The database files of two builds of one commit have differed in a few
  hundred bytes from global route on while their canonical dumps were
  equal (release 1.2's pass-15 and pass-16). The part of the file that
  differs was not traced; the proof of a base is the checksum of the
  canonical dump.
- No spare has been taken into use yet; the first metal-only change will
  be the first to join a spare flop to its clock leaf and scan chain.
- The ECO stages (repair, split, balance, trim and early sinks) each
  carry their own copy of the closing sequence (legalise, destroy the
  touched wires, incremental and detailed route, checks, fill). The
  balance and early-sink stages read the SS libraries and walk the tree
  with their own procedures, and the touch-up's restriction to HB1xp67
  also binds its slew and setup repair.
- The global router gives the clock layers only to clock nets that drive
  no register, so leaf nets route on M2 to M7 like signals. Leaves that
  come out slow are split after routing; the first global route's detours
  are not prevented, only kept out of hold repair.
- The scan order is by clock group, not refined by clock leaf after the
  tree.
- DRT-1231 (a pin without an access point in the repair session's
  routing) was not traced to its cause. The retry stays as a guard that
  reports each use; pass-10, pass-11 and pass-13 to pass-20 did not use
  it.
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
- The counter-overflow interrupt is not in this release.
