# Braeburn-LLR

Braeburn-LLR is the link-level retry and lane-degrade unit of one HPC switch
port. It frames 512-bit flits with a sequence number, a piggybacked
acknowledge and a CRC-32, keeps every sent flit in a 256-flit replay buffer
until it is acknowledged, spreads each flit over 8, 4 or 2 surviving PCS
lanes, and on the receive side checks, acknowledges and buffers flits for
the switch. At full width it moves one flit per 800 MHz cycle each way
(409.6 Gb/s). It is one flat block, `braeburn_llr`, on ASAP7 with RVT and
LVT cells only, with four 256x128 and eight 128x64 memory macros.

![Trial placement, coloured by unit](runs/trial-placement.png)

## Status

The design is not signed off. The RTL, testbench, constraints and flow
through global placement exist; clock tree, routing, GDS and the whole
sign-off run are open. Each figure below names its run and commit. The
RTL has not changed since commit 58fb332, so the placement of run trial-1
(commit f30f349) is of the current RTL.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C | 1.25 ns, 5% OCV, 40 ps uncertainty | WNS +0.068 ns after placement, ideal clocks | run trial-1 |
| Hold at SS and FF | met | +0.017 ns at SS after placement, FF not timed | run trial-1 |
| Cells | about 50,000, at most 100,000 | 52,736 synthesized, 54,286 placed | run trial-1 |
| Utilization | 56% | 56.5% | run trial-1 |
| Outline | 2:1, long edge south | core 234.90 x 117.45 um | run trial-1 |
| SLVT cells | none | none, LVT 56.5% and RVT 43.5% of area | run trial-1 |
| Scan | at most 800 flops a chain | 16 chains of at most 509 | run trial-1 |
| Global route overflow | none | 0, M3 at 41% | run trial-1 |
| Throughput, each way | 409.6 Gb/s | 409.6 transmit, 409.6 receive | bench `+test=workload`, commit 6463d17 |
| Transmit latency | at most 7 cycles | 5 | bench `+test=workload`, commit 6463d17 |
| Acknowledge latency | at most 11 cycles | 8 | bench `+test=workload`, commit 6463d17 |
| Static IR drop | at most 3% per rail | not run | open |
| DRC, LVS | clean | not run | open |

## Building

The project needs the machine's tools as installed: `signoff` (the
project's sign-off command), OpenROAD, Yosys with read_slang, Verilator,
Icarus Verilog, KLayout, the ASAP7 kit under `$PDK_ROOT` and the
OpenROAD flow platform under `$FLOW_HOME`. `make model` also needs the
Debian package rumur. `build/` may be a link to a cache folder.

| Command | Does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutants and goals checks, then the flow through placement with its own checks and the early sign-off run |
| `make bench` | the testbench on the RTL through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rerun when its inputs' content changes |
| `make place-report`, `make place-congestion` | timing, cell counts and picture of the placement, and a trial global route |
| `make model` | the Murphi protocol models (outside CI) |

## Documents

The specification, the interface (ports and registers), the integration
notes and the design review table are in `doc/`. Run records are in
`runs/`.

## Open items

- Clock tree, routing, fill, GDS and the hand-off views are not built.
- The whole sign-off run (`signoff run signoff/braeburn_llr.toml`) has not
  been made; timing at the fast corner and in mode shift, layout, power,
  IR, DRC and LVS are open.
- Coverage and gate-level simulation are not yet in CI. The mutant run
  caught 27 of 30 and 20 of 20 in control logic; two survivors still need
  better tests (the reset value of `check_malformed` in the receive check,
  and one address bit of the CSR counter writes).
- `make model` fails on one open protocol case: a late init flit with
  `seen` set can complete the INIT of a newly reset end (specification
  section 10). The proposed guard time after reset passes the model but is
  not in the RTL.
- The RTL's assertions use the synchronized reset in `disable iff`, so they
  can fire in a simulation that starts from random register values before
  the first reset.
- The scan chains mix `clk` and `axi_clk` flops without lockup latches;
  hold repair after the clock tree must cover them.
