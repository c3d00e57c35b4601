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

![Routed korhogo_acq](doc/images/routed.png)

The picture is the routed design of run `route-3` (SRAM strips with their
Metal5 straps, the empty rectangle is the keep-out of the die's process and
temperature monitor, which carries only Metal4 and Metal5 wires). It is made
by `flow/routed_image.tcl` (`make routed-image`).

**Status: not signed off.** The latest full `signoff` run judged run
`route-3` (commit c86a799, the first routed layout with scan chains):
21 checks pass, including gate simulation, both equivalence checks, DRC and
LVS, and slack, electrical and record stand in `signoff/pending`
(`runs/route_3.rst`). The committed flow adds the clock balance, a repair at
global route without the rebuffer move, and an ECO stage on the routed
database, and has not yet been judged in full.

**RTL freeze** is declared at commit c86a799 (the last RTL change, the FLL
error sum). CI runs the coverage check from then on, and a later RTL change
needs a reason from a report, a review or a failing test.

## Targets and results

The full sign-off figures come from `signoff run signoff/korhogo_acq.toml -j 4`
on the routed database of run `route-3` (RTL and flow of commit c86a799).
Runs are recorded in `runs/runs.csv` and `runs/*.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func (slow, typical, fast) | at least 0 | -0.151, +1.586, +2.201 ns | route-3 sign-off |
| Hold slack, func (slow, typical, fast) | at least 0 | +0.199, +0.162, +0.069 ns | route-3 sign-off |
| Hold slack, shift (slow, typical, fast) | at least 0 | -1.417, -0.943, -0.696 ns | route-3 sign-off |
| Setup slack at placement, after repair | -0.376 ns or better | -0.077 ns | route-3 flow report |
| Core-net transition | 1.0 ns | 29 pins over at slow, worst 1.408 ns | route-3 sign-off |
| Clock-pin slew, typical corner | 150 ps | 93 ps | route-3 sign-off |
| Static IR drop per rail | 3% | 0.176% (2.1 mV) | route-3 sign-off |
| Power (workload run) | none | 137.2 mW | route-3 sign-off |
| Cells, logic cells | 64,000 | 62,391, 59,732 | route-3 sign-off |
| Utilization at floorplan, final | 53% | 52.86%, 62.47% | route-3, floorplan check |
| Macro area | at least 667,000 um2 | 667,694 um2 | route-3 sign-off |
| Keep-out | 8% of the die at 60% width, mid-height | 8.16%, centre at 60.00% and 50.00% | route-3, floorplan check |
| Global route overflow, router DRC | 0 | 0, 0 | route-3 |
| DRC (KLayout deck, main and extra rules), LVS | clean | clean, clean | route-3 sign-off |
| Hold buffers | under 8% of cell area | 2.24% | route-3, own script |
| Scan chains flushed | 8 | 8, 0 mismatches | route-3, own script |
| record_cycles | at most 512 | 512 | route-3 sign-off |
| fll_latency_cycles | at most 8 | 7 | route-3 sign-off |
| Line and branch coverage | 90% | 99.4%, 99.4% | route-3 sign-off |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95.0% | route-3 sign-off |
| clk skew, clk/aclk offset, SRAM lead (slow) | 200 ps, 100 ps, 0.3 to 0.5 ns | 0.746 ns spread, 1.96 ns, 0.361 to 0.386 ns | route-3 tree step report |

Mutant survivors: the lane clock gate's test enable stuck at 1 (only power
changes), and `u_seq.event_first` and `u_peak.stage2_last` without reset
(each is loaded from D in every cycle, and D is constant while the reset is
held with the clocks running, so the ports cannot tell).

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, floorplan and
  clocking notes, and the design review table.
- Full RTL at two lanes with its reference model and self-checking testbench
  (12 runs), coverage and mutants passing. RTL freeze at c86a799.
- Constraints for the functional and shift modes, synthesis, floorplan, power
  grid, placement, scan stitching, clock trees, routing and GDS.
- On route-3: DRC, LVS, antenna, routing, grid, static drop, power, gate
  simulation, equivalence, structure, constraints, clocks, crossings.

Open (each stands in `signoff/pending`):

- Setup on one lane twiddle path and shift hold from the scan inputs
  (route-3). The committed flow addresses both and has not been run in full.
- 29 slews at slow, mostly on `scan_mode` (route-3).
- The recorded sign-off figures (`runs/signoff.csv`), the clk skew target
  of 200 ps, and the flight revision.

## Building and testing

The tools come with the chip machine image: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants, the flow through placement with its guards, the floorplan and scan check, the early sign-off and the four-state reset simulation; it ends with a count of passed and failed steps |
| `make` | the flow from synthesis to GDS in `build/flow`, then the ECO stage in `build/flow-eco` |
| `make signoff` | the flow, the ECO, the own checks on the final layout and the full `signoff` run |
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
