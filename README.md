# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Routed layout of run pass-9](runs/pass-9-layout.png)

## Status

Release 1.0 is commit c865de0. `make signoff` from a clean checkout
of it, with an empty build folder and an empty home folder, as one
command (run pass-9), rebuilt everything from the RTL to GDS and the
hand-off views in 7,107 s (118 minutes; placement on 8 threads, the later stages on 12, the sign-off run on 8 cores), and the sign-off run gave SIGNOFF PASS with 27 checks passed, in modes func and shift at SS, TT and FF. The
Vt check passed. The project's own checks passed the scan shift through all 16 chains and the four-state reset simulation; the clock report failed on the specification's new targets (skew, utilization, hold-repair cells), which stand in signoff/pending. RTL freeze stands at
commit 82b1502.

The release keeps the flow that pass-5 signed off. A closure of the
hold-repair cells and the clock tree at their causes (branch `closure`,
commits 65305f9 to 1d75f5a, run record `runs/closure.rst`) cut the hold
cells from 17,599 to 4,273 and the routed utilization from 62.05% to
59.06%, and made two runs of one commit identical (pass-6 and pass-7),
but none of its runs gave SIGNOFF PASS: routed clock leaves on the north
edge detoured and failed the clock pin slew and port skew checks, and in
pass-8 hold buffers on an input port missed setup by 104 ps at SS. A flow
change lands only with its own SIGNOFF PASS, so those targets stay open
(signoff/pending) with the closure's figures as the best so far.

The table below gives the targets and pass-9's figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +0.029 ns (func), +4.24 ns (shift) after extraction | pass-9 |
| Hold at SS, TT and FF | met | +0.016, +0.011, +0.004 ns in both modes | pass-9 |
| Port registers around the mean clock arrival | within 62.5 ps | 43.0 ps | pass-9 |
| Slew | Liberty's 320 ps | met (sign-off's electrical check) | pass-9 |
| Clock pin slew at TT | at most 60 ps | 42.0 ps | pass-9 |
| Clock tree skew at SS and FF (project's target) | at most 62.5 ps | 107.0 ps at SS, 89.6 ps at FF; open | pass-9, `make clock-report` |
| Hold-repair cells (project's target) | at most 8,000 | 17,594; open (4,273 on the closure branch, pass-7, not signed off) | pass-9, `make clock-report` |
| Utilization, routed (project's target) | at most 60% | 62.05% (cells and macros over the core); open (59.06% in pass-7) | pass-9, `make clock-report` |
| Outline (goal) | die at most 29,200 um2 | 29,182.9 um2, core 235.12 x 117.45 um | pass-9 |
| Cells | about 50,000, at most 100,000 | 52,932 synthesized (49,511 logic), 73,467 routed (macros, repair and hold buffers included, fill and taps not) | pass-9 |
| SLVT cells, Vt mix | none | none in 24 netlists and databases; final database RVT 94,416 cells (8,870.4 um2), LVT 53,875 (8,079.6 um2), fill, decap and taps included | pass-9, `make signoff-vt` |
| Scan | at most 800 flops a chain | 16 chains of 509, shifted through in simulation | pass-9, `make scan-shift` |
| Reset | no control output unknown after reset | all 10 known, four-state netlist simulation | pass-9, `make reset-xsim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | pass-9 |
| Static IR drop | at most 3% per rail | 1.93% (13.5 mV) at 101.3 mW | pass-9 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, pass-9 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, pass-9 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, pass-9 |
| Bench, coverage, mutants | every run passes, 90% lines and branches | passed (sign-off's bench, coverage and mutants checks) | pass-9 |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

`make ci` took 595 s on a clean clone of commit cf67cb0 with an empty
home folder (2 steps passed), its two steps running side by side.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutants checks, and beside them the flow through placement with its own checks and the early sign-off run; the goals wait for `make signoff`, since the outline's goal is measured on the routed database |
| `make signoff` | every flow stage to GDS and the hand-off views, the whole sign-off run, the Vt check of every netlist and database, and the project's own checks |
| `make bench`, `make bench-selftest` | the testbench on the RTL, and the bench on two broken copies of the RTL, where it must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | the flow stages, each rerun when its inputs' content changes; `eco` repairs slew, load and hold on the routed database's extracted parasitics; `views` writes GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, and SDC of modes func and shift that reads without sign-off's SDC procedures, to `build/flow/views` |
| `make signoff-vt`, `make vt-selftest` | the threshold mix of every netlist and database from synthesis to the final one, written to `build/flow/views`, and the check on an SLVT cell planted in a netlist and in the final database and on a missing file |
| `make own-checks`, `make own-checks-selftest` | scan shift through every chain, the four-state reset simulation and the clock report (skew at SS and FF, utilization, hold-repair cells) on the final database, and each on its bad case |
| `make hold-classes`, `make hold-classes-selftest` | the hold repair cells of the final database by class, with their delay and the hold slack at SS, TT and FF, and the table's refusal of a parasitics folder without a whole FF corner |
| `make views-check`, `make views-selftest` | each hand-off view read back once (LEF beside a top, model arcs against the flat block, netlist against the database, SDC read alone against the committed SDC with sign-off's procedures, on sign-off's parasitics), and each check on its bad view |
| `make place-report`, `grt-picture`, `final-picture` | placement figures and picture, the global-route usage map, the layout picture |
| `make model`, `make model-original` | the Murphi protocol models with the specified rules, and with the earlier rules that fail |

## Documents

The specification, the interface (ports and registers), the integration
notes with the hand-off views and the design review table are in
`doc/`. Run records are in `runs/`, with the run table in
`runs/runs.rst`.

## Open items

- Hold-repair cells, utilization and skew (signoff/pending,
  `clock-report`): the release flow misses the specification's targets of
  8,000 cells, 60% and 62.5 ps (pass-9: 17,594 cells, 62.05%, 107.0 ps at SS and 89.6 ps at FF). The causes, found
  on pass-5's database (`runs/hold_classes_pass5.txt`): BUFx2 chains where
  the kit's hold buffers are barred, 7,167 cells on scan hops between clock
  gates, a false 145.7 ps of FF latency on every `axi_clk` register in the
  flow's two-corner timer, and a transmit framer gate whose 1,602
  registers spread 97 ps. The closure flow on branch `closure` fixes each
  at its cause and reached 4,273 cells and 59.06% (pass-6, pass-7), but
  its own runs failed sign-off:
  - routed clock leaves under the north edge's M5 flit pins detour (one of
    12 registers over 32 um was routed over 220 um), so clock pins saw up
    to 363 ps of slew and port registers 86.5 ps of skew (pass-6, pass-7);
  - an input path through four HB4xp67 hold cells missed setup by 104 ps
    at SS (pass-8);
  - splitting such leaves in the repair stage stopped the session with
    GRT-0703 once setup repair followed (eco-3).
  Its skew stayed at 98.0 to 117.5 ps at SS, because the builder's own
  tree for the memories and the detoured leaves arrive late; three
  attempts are in the run record.
- Repeatability: synthesis gave another netlist from run to run
  (clockgate ordered cells by memory address) and from library folders at
  other paths; the closure branch runs it in two processes on relative
  paths, and two clean runs there were byte-identical up to sign-off's
  figures. The release flow still has both faults, so a rerun of release
  1.0 can place and route differently from pass-9. The DRT-1231 retry of
  the repair stage stays as a guard; pass-9 did not use it.
- The plan's double-width clock nets break the kit's width tables, so
  clock nets have double spacing only (design review, finding 19).
- The release's scan chains mix `clk` and `axi_clk` flops and clock-gate
  groups without lockup latches. Both clocks come from one tree in mode
  shift, and sign-off times the hops, but the scan simulation has no
  delays. The closure branch adds 20 lockup latches.
- The RTL's assertions use the synchronized reset in `disable iff`, so they
  can fire in a simulation that starts from random register values before
  the first reset.
- The memories have typical-only timing views, so paths through them and
  their power are estimates.
- The repair stage's session reads both SIMPLE_RVT_FF files of the kit,
  which carry one library name; OpenSTA keeps the first read. The views
  stage reads one file per family.
