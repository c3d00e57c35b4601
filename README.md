# Korhogo-ACQ

Korhogo-ACQ is the Doppler acquisition block of the tracking ASIC of a
crosslink coherent optical terminal, one per optical head. It steps the
local-oscillator laser across a Doppler window loaded over AXI4-Lite,
captures 1,024-sample records of the beat signal, transforms each record as
eight 128-point segments in two FFT lanes, integrates bin powers over up to 16
records, and compares the largest bin with a programmable multiple of the
mean. On a detection it stops the sweep, lets a frequency-locked loop pull the
tone in, and hands the frequency word to the phase loop. It is one flat level,
`korhogo_acq`, in IHP SG13G2 at 133 MHz, with seven SRAMs.

![Placed korhogo_acq](doc/images/placement.png)

The picture is the placed design of run `place-south-2` (SRAM strips in
green, the empty rectangle is the keep-out of the die's process and
temperature monitor). It is made by `scripts/readme_image.tcl`.

**Status: not signed off.** The design has been routed and streamed once
(run `route-1`) and judged by the full `signoff` run, which gave SIGNOFF OPEN:
21 checks pass and the rest stand in `signoff/pending`
(`runs/signoff_route1.rst`). A second pass (run `route-2`), with the scan
chains stitched and repair after global route, stopped in global routing:
the reroute after timing repair ended with congestion. The committed flow is
that of route-2, so `make` does not reproduce route-1 as it stands. The
flight revision (the hold and slew ECO) has not been started.

## Targets and results

The full sign-off figures come from `signoff run signoff/korhogo_acq.toml` on
the routed database of run `route-1` (RTL of commit ae4790d, before the scan
chains were stitched), with the configuration of commit e2ecdf8. Bench figures come from the bench check on the current
RTL. Runs are recorded in `runs/runs.csv` and `runs/*.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, slow corner, func | at least 0 | -1.915 ns | route-1 sign-off |
| Hold slack, func (slow, typical, fast) | at least 0 | -0.128, -0.015, -0.040 ns | route-1 sign-off |
| Setup slack at placement, after repair | -0.376 ns or better | -0.061 ns | route-1 flow report |
| Core-net transition | 1.0 ns | 327 pins over, worst 3.5 ns | route-1 sign-off |
| Clock-pin slew, typical corner | 150 ps | 225 ps | route-1 sign-off |
| Static IR drop per rail | 3% | 0.23% (2.7 mV) | route-1 sign-off |
| Power (workload run) | none | 165.9 mW | route-1 sign-off |
| Cells, logic cells | 64,000 | 62,380, 59,708 | route-1 sign-off |
| Utilization at floorplan | 53% | 52.88% | place-south-2 |
| Macro area | at least 667,000 um2 | 667,694 um2 | route-1 sign-off |
| Keep-out | 8% of the die at 60% width, mid-height | 8.12%, centre at 60.01% and 50.00% | place-south-2 |
| Global route overflow, router DRC | 0 | 0, 0 | route-1 |
| DRC (KLayout deck, main and extra rules), LVS | clean | clean, clean | route-1 sign-off |
| Hold buffers | under 8% of cell area | 2.25% | route-1, own script |
| record_cycles | at most 512 | 512 | bench check |
| fll_latency_cycles | at most 8 | 7 | bench check |
| Line and branch coverage | 90% | 99.4%, 99.4% | route-1 sign-off |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95.0% | bench check, current RTL |
| clk skew, clk/aclk offset, SRAM lead (slow) | 200 ps, 100 ps, 0.3 to 0.5 ns | 402 ps, 2.07 ns, 0.276 to 0.401 ns | route-1, own script |

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, floorplan and
  clocking notes, and the design review table.
- Full RTL at two lanes with its reference model and self-checking testbench
  (12 runs), coverage and mutants passing.
- Constraints for the functional and shift modes, synthesis, floorplan, power
  grid, placement, clock trees, routing and GDS, with the CI floorplan check
  and `signoff run --early` passing on the placed database.
- DRC and LVS clean on route-1. Static drop and power within limits.

Open (each stands in `signoff/pending`):

- Routing with the current flow: route-2 overflows in the incremental global
  route after repair.
- Setup, hold, slew and load limits after routing. Route-1 ran without repair
  after global route. The FLL error sum (stage 3) missed by 1.70 ns at global
  route in route-2, with the register placed far from its logic.
- The clock trees: skew, the clk/aclk offset and two SRAM clock leads.
- Scan chains in the routed design. The stitching script and the shift
  simulation pass on a placed copy, and route-1 predates them, so gate
  simulation, equivalence and structure fail on route-1's floating scan pins.
- The recorded sign-off figures and the flight revision.

## Building and testing

The tools come with the chip machine image: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench and mutants, the flow through placement with its guards, the floorplan and scan check, the early sign-off and the four-state reset simulation; it ends with a count of passed and failed steps |
| `make` | the flow from synthesis to GDS in `build/flow` |
| `make synth`, `make place`, `make route`, `make gds` | single stages |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make early` | `signoff run --early` on the placed database |

Own checks, each with a target that shows it failing on a deliberately broken
input, are in `scripts/`: the floorplan check, the clear-arc check, the scan
shift simulation, the clock report, the hold-buffer share, the four-state
reset simulation and the TopMetal2 spacing check.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan and clocking, design review |
| `runs/` | the runs table and run records |
| `tests/cases/` | test inputs and deliberate faults written by the project |
