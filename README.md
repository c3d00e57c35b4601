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
temperature monitor).

**Status: not signed off.** The design is at trial placement. It is not
routed, no GDS exists yet, and no sign-off run has been made beyond the
checks listed below.

## Targets and results

Figures come from the runs named in the last column. Runs are recorded in
`runs/runs.csv` and `runs/*.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, slow corner setup WNS at placement | -0.376 ns or better (5% of 7.518 ns) | -3.125 ns | place-south-2 |
| Cells (ceiling at twice the planned 32,000) | 64,000 | 67,007 (63,974 logic cells) | synth-1 |
| Utilization at floorplan | 53% | 52.88% | place-south-2 |
| Macro area | at least 667,000 um2 | 667,694 um2 | place-south-2 |
| Keep-out | 8% of the die at 60% width, mid-height | 8.12%, centre at 60.01% and 50.00% | place-south-2 |
| Trial global route overflow | 0 | 0 | place-south-2 |
| record_cycles | at most 512 | open | |
| fll_latency_cycles | at most 8 | open | |
| Hold (fast corner), IR drop, slew, DRC, LVS | sign-off limits | open: not routed | |

## What is closed and what is open

Closed:

- Specification, interface description, design review table.
- Full RTL at two lanes, trial synthesis and the lane count decision.
- Constraints for the functional and shift modes, floorplan, power grid and
  placement, with the floorplan check and `signoff run --early` passing on
  the placed database.

Open:

- Placed setup timing (RTL paths in the sequencer and the lane twiddle
  multipliers).
- Cell count above the 64,000 ceiling.
- Scan chains, clock trees, routing, GDS, the full sign-off run.

## Building and testing

The tools come with the chip machine image: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design and bench, the flow through placement, the floorplan check and the early sign-off |
| `make synth`, `make floorplan`, `make place` | the flow stages, in `build/flow` |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-floorplan-fault` | the same check on a deliberately broken copy, which must fail |
| `make early` | `signoff run --early` on the placed database |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | own checks and generators |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, floorplan and clocking, design review |
| `runs/` | the runs table and run records |
| `tests/cases/` | test inputs written by the project |
