# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Routed layout of run pass-4](runs/pass-4-layout.png)

## Status

The block is signed off: the whole sign-off run on pass-4 gave SIGNOFF
PASS with 28 checks passed, in modes func and shift at SS, TT and FF.
pass-4 is the RTL of commit 82b1502 (the RTL freeze) with the flow and
constraints of commit 7e71358. The project's own checks pass on the same
database. RTL freeze stands at commit 82b1502: a later RTL change needs a
reason from a report, a review or a failing test, named in its commit
message.

The table below gives the targets and pass-4's figures.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | setup +0.025 ns (func), +4.25 ns (shift) after extraction | pass-4 |
| Hold at SS, TT and FF | met | +0.015, +0.011, +0.004 ns in both modes | pass-4 |
| Port registers around the mean clock arrival | within 62.5 ps | 43.4 ps | pass-4 |
| Slew | Liberty's 320 ps | worst 253.4 ps at SS | pass-4 |
| Clock pin slew at TT | at most 60 ps | 42.1 ps | pass-4 |
| Clock tree skew (project's target) | at most 125 ps | 106.9 ps at SS, 89.5 ps at FF | pass-4, `make clock-report` |
| Cells | about 50,000, at most 100,000 | 52,932 synthesized (49,511 logic), 73,480 routed (macros, repair and hold buffers included, fill and taps not) | pass-4 |
| Utilization | 56% at the floorplan | 62.1% routed (cells and macros over the core) | pass-4 |
| Outline | 2:1, long edge south | core 235.12 x 117.45 um | pass-4 |
| SLVT cells | none | none in any netlist or database | pass-4, `make signoff-vt` |
| Scan | at most 800 flops a chain | 16 chains of 509, shifted through in simulation | pass-4, `make scan-shift` |
| Reset | no control output unknown after reset | all 10 known, four-state netlist simulation | pass-4, `make reset-xsim` |
| Routing, DRC, LVS | clean | 0 router violations, 0 judged DRC markers, LVS clean | pass-4 |
| Static IR drop | at most 3% per rail | 1.93% (13.5 mV) at 101.3 mW | pass-4 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, pass-4 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, pass-4 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, pass-4 |
| Bench, coverage, mutants | every run passes, 90% lines and branches | 11 of 11 runs, 100% and 100%, mutants 30 of 30 and 20 of 20 | pass-4 |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage, mutants and goals checks, then the flow through placement with its own checks and the early sign-off run |
| `make signoff` | every flow stage to GDS and the hand-off views, the whole sign-off run, the Vt check of every netlist and database, and the project's own checks |
| `make bench`, `make bench-selftest` | the testbench on the RTL, and the bench on two broken copies of the RTL, where it must fail |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds`, `views` | the flow stages, each rerun when its inputs' content changes; `eco` repairs slew, load and hold on the routed database's extracted parasitics; `views` writes GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC to `build/flow/views` |
| `make own-checks`, `make own-checks-selftest` | scan shift through every chain, the four-state reset simulation and the clock tree report on the final database, and each on its bad case |
| `make place-report`, `grt-picture`, `final-picture` | placement figures and picture, the global-route usage map, the layout picture |
| `make model`, `make model-original` | the Murphi protocol models with the specified rules, and with the earlier rules that fail |

## Documents

The specification, the interface (ports and registers), the integration
notes and the design review table are in `doc/`. Run records are in
`runs/`, with the run table in `runs/runs.rst`.

## Open items

- `make signoff` has not been run in one go from a clean checkout. pass-4
  ran as `make route` and then `make signoff`: the clock tree took 5
  minutes, global routing 28, detailed routing 36, the routed-database
  repair 18, the final database and GDS 5, and the sign-off run 13
  (placement on 8 threads, the stages from the clock tree on 12, sign-off
  on 8 cores). Synthesis and placement take about 6 minutes more.
- About 17,600 hold buffers stand in the block, most of them on registers
  behind input ports, on scan paths and on paths between `clk` and
  `axi_clk` (run record of pass-4). With both corners in one session the
  flow's timer gives `axi_clk` one corner's latency up to its gate at the
  other corner too, so repair adds hold delay on those crossing paths that
  sign-off does not need.
- The plan's double-width clock nets break the kit's width tables, so
  clock nets have double spacing only (design review, finding 19).
- The scan chains mix `clk` and `axi_clk` flops without lockup latches.
  Both clocks come from one tree in mode shift, and sign-off times the
  hops, but the scan simulation has no delays.
- The RTL's assertions use the synchronized reset in `disable iff`, so they
  can fire in a simulation that starts from random register values before
  the first reset.
- The memories have typical-only timing views, so paths through them and
  their power are estimates.
