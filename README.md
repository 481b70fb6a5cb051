# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Layout of run pass-21 (release 1.2.2): memories, cell density and spare groups](runs/pass-21-layout.png)

## Status

Release 1.2.2 repairs two defects of release 1.2.1. An end in INIT
could go UP on the far end's earlier episode when every flit of the far
end's new episode was damaged or lost, so both ends ran on different
episodes and payloads were lost; an end in INIT now withdraws the far
end's readiness after 64 cycles without an intact flit. A width change
while a NAK waited in the framer allowed a second NAK before any accept;
a width change now counts, like an accept, only once the NAK has been
sent. Each repair has a test that fails on release 1.2.1's RTL, the
message model lets the reset guard run out while every flit is lost, and
the specification states both rules. The run record is
`runs/release_1_2_2.rst`.

Three figures of pass-21 are worse than release 1.2.1's, each still
within its target: setup at SS (+0.035 against +0.055 ns), the clock pin
slew at TT (56.8 against 37.0 ps, with 60 ps allowed) and utilization
with taps (59.12% against 58.87%). Their causes were not traced. The
count of input ports over 20 ps of hold slack fell from 232 to 186.

The layout figures come from run pass-21, and the bench figures from
pass-23. pass-21 was `make signoff` from a clean clone of commit
aee847a, with empty build and home folders, as one command on the
flow's pinned 7 threads (15,531 s). Sign-off gave SIGNOFF PASS with 27
checks passed in modes func and shift at SS, TT and FF, and the Vt
check, the project's own checks (scan shift, reset simulation, clock
report, spare check) and the views check passed. pass-22, a second
clean clone of aee847a run beside it, gave the same final checksum and
was stopped in its views stage. pass-23 is `make signoff` again in
pass-21's clone at commit 2fc242e, which adds the new tests; no flow
stage ran again, and sign-off and every check ran again on pass-21's
layout: SIGNOFF PASS, and every own check and the views check passed
(1,928 s). The final database's checksum is
`f363fad77977af0fc5da06d15eec19fcb38cd0961252233d65183f61034670a1`
(`runs/pass-21.sha256`). main's commits after 2fc242e change only
documents and run records, and those after aee847a leave the RTL and
the flow as they were.

Release 1.2.1 (commit 5d2b83f, runs pass-17 to pass-20, record
`runs/release_1_2_1.rst`), release 1.2 (commit dfc1328, record
`runs/release_1_2.rst`) and release 1.1 (commit ab0bdfb, record
`runs/closure.rst`) stay buildable from their commits. Release 1.0
(commit c865de0, run pass-9) missed the targets of hold-repair cells,
utilization and skew; the closure fixed each at its cause. No script or
patch of an ECO or metal change of an earlier layout is in the tree: the
repair, split, balance, trim and early-sink stages are flow stages that
every layout runs.

The table below gives the targets and the figures of pass-21.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +0.035 ns (func; +0.055 in release 1.2.1), +1.895 ns (shift, the `scan_en` tree) after extraction | pass-21 |
| Hold at SS, TT and FF | met | +0.020, +0.012, +0.004 ns (func); +0.017, +0.012, +0.004 ns (shift) | pass-21 |
| Port registers around the mean clock arrival | within 62.5 ps | 27.8 ps | pass-21 |
| Slew | Liberty's 320 ps | met (sign-off's electrical check) | pass-21 |
| Clock pin slew at TT | at most 60 ps | 56.8 ps (37.0 ps in release 1.2.1) | pass-21 |
| Clock tree skew at SS and FF | at most 62.5 ps | 56.6 ps at SS, 39.0 ps at FF | pass-21, `make clock-report` |
| Hold-repair cells | at most 8,000; fewer than release 1.1's 3,510 | 2,474: 861 HB1xp67, 431 HB2xp67, 379 HB3xp67, 802 HB4xp67, 1 BUFx2 | pass-21, `make clock-report`, `make hold-classes` |
| Input ports with a hold cell | at most 20 ps of hold slack at the binding corner, or listed | 186 of 1,017 keep more, each listed with the trim's reading (232 of 1,006 in release 1.2.1) | pass-21, `make hold-classes` |
| Utilization, routed | at most 60%, spares counted | 58.52%, 59.12% with taps (cells and macros over the core; 58.87% in release 1.2.1) | pass-21, `make clock-report` |
| Spare cells | groups of the specified mix, every row point within 30 um | 27 groups, 378 RVT cells, 48.0 um2; worst row point 27.9 um from a group; the same spares as placed | pass-21, `make spare-check` |
| Repeatable base | two clean builds give one checksum | pass-21 and pass-22 equal (`f363fad7...`) | pass-21, pass-22 |
| Outline | a 2:1 die, long edge south, 56% starting utilization; die at most 29,200 um2 (goal) | die 239.16 x 119.59 um (1.9999:1), 28,601.4 um2; core 235.33 x 115.56 um | pass-21, floorplan check |
| Cells | about 50,000, at most 100,000 | 50,389 synthesized, 56,531 in the final netlist (macros, clock tree, repair, hold cells and spares included, fill, decap and taps not) | pass-21 |
| SLVT cells, Vt mix | none | none in 29 netlists and databases; final database RVT 78,299 cells (7,734.0 um2), LVT 56,663 (8,796.7 um2), fill, decap and taps included | pass-21, `make signoff-vt` |
| Scan | at most 800 flops a chain | 16 chains (15 of 510, one of 502) with 20 lockup latches, shifted through in simulation; 54 spare flops on no chain | pass-21, `make scan-shift` |
| Reset | no control output unknown after reset | all 10 known, four-state netlist simulation | pass-21, `make reset-xsim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | pass-21 |
| Static IR drop | at most 3% per rail | 1.94% (13.6 mV) at 98.5 mW | pass-21 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, pass-23 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, pass-23 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, pass-23 |
| Bench, coverage, mutants | every run passes, 90% lines and branches | passed, with the new phases; 100% of lines (574) and branches (224), 30 of 30 and 20 of 20 mutants caught | pass-23 |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

`make ci` took 736 s on a clean clone of commit dddcad1 with an empty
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
  186 of 1,017 input ports with a hold cell keep more than 20 ps of hold
  slack at all three corners in pass-21 (232 of 1,006 in release 1.2.1).
  Each is listed in section 6 of `runs/hold_classes_pass21.txt` with the
  trim's action and estimate: the trim refused every smaller step on its
  estimates, and the routed slack came out 3.2 to 97.6 ps above them. The
  trim estimates the cell's two nets from placement, so nets that the
  router detours read too light. Which of the trim's tests refused each
  step is not recorded.
- The trim's wire factor (0.6) and guard (1 ps) were fitted on one
  database. The touch-up after the trim (2 ps margin) covers cells that
  come out below the trim's estimate; in pass-21 it added 4 cells. Hold
  at FF is +3.8 ps in mode func and +3.9 ps in mode shift.
- The tree builder still hangs registers beside leaf buffers. The
  early-sink stage moves such registers off upper clock nets after the
  routed repair, and found none to move in pass-21, whose skew at SS is
  56.6 ps against 62.5 ps. The stage works on the touched-up database,
  so hold repair would not see its moves. Its tree walk and routing close
  copy those of the balance stage.
- The clock pin slew at TT is 56.8 ps against the target of 60 ps in
  pass-21, up from 37.0 ps in release 1.2.1, at
  `u_tx_ingress.entry[3][395]`. The cause was not traced.
- The `scan_en` tree is built without a timing bound, because the flow
  leaves its setup out, and release 1.2.1 built it as a chain of buffers
  in series. Mode shift passes it with 1.90 ns to spare at the 10 ns
  shift period in pass-21; a faster shift clock would need a balanced
  tree.
- The slot case of the replay timer at REPLAY_TIMER 24 or 40 on two
  lanes, in which a NAK's replay slot is taken by a control or NAK flit
  and a timer rewind discards the replay, has no test that fails on
  release 1.2. The REPLAY_TIMER 1 case is the failing test of that
  repair. The second-restart test fails on release 1.2 at flights
  12, 24 and 40 but not at 10, and on release 1.2 it loses a flit
  discarded at init rather than a flit dropped as a duplicate.
- The message model stands for the 64-cycle quiet bound and the 512-cycle
  guard with rules without time, and takes the bound to have run out
  whenever the far end's guard runs out with every flit lost. That holds
  for round trips within the integration notes' bound (2F of at most 428
  cycles), which no simulation reached beyond flights of 40 cycles each
  way. The quiet rule's test (run resets) fails on release 1.2.1's RTL
  in all 14 rounds, but shows payloads dropped as duplicates only in
  three of them. Neither protocol model ends a running
  replay on a rewind with nothing unacknowledged, as section 4.3 does,
  and the testbench's model of the far end does not follow every rule
  that the specification now writes down (a NAK kept through DOWN, a
  rewind with nothing unacknowledged ending a replay).
- `llr_rx_check.sv` registers `rx_info_init`, whose decode (a control
  flit with the init bit) `llr_degrade_ctrl.sv` also works out for itself
  as `got_init`. Merging the two is RTL work that this release did not
  take on.
- The NAK reaches the pins 15 to 18 cycles after a damaged flit on two
  lanes (bench, run crc), longer than the shortest acknowledge at that
  width. The specification sets no bound for a NAK.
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
  reports each use; pass-10, pass-11, pass-13 to pass-21 and pass-22 up
  to its stop did not use it.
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
