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

The picture is the engineering-model revision's final layout of run
`release-3`, after the clock balance and the base ECO (SRAM strips with
their Metal5 straps; the empty rectangle is the keep-out of the die's
process and temperature monitor, which carries only Metal4 and Metal5
wires). It is made by `flow/routed_image.tcl`.

**Release 1.0. Status: signed off.** Both revisions are delivered, the
engineering model and the flight revision, an ECO on the engineering
model's routed database with the flight-parts review's 60 ps hold
uncertainty and 0.75 ns transition limit. Run `release-3` is `make signoff
SIGNOFF_ARGS=--record` on a clean checkout with an empty build folder
(commit cda76ee; the flow was built in the same clone at 4c9e5b6, with the
same flow inputs). It gave SIGNOFF PASS for `korhogo_acq` (28 checks). Its
flight sign-off found nothing wrong but the pending row that release-2 had
left for the flight revision's electrical check, which now passes, and was
stopped in its DRC; with the row removed (commit 0087e37), `make
signoff-flight SIGNOFF_ARGS=--record` in the same clone gave SIGNOFF PASS
for `korhogo_acq_flight` (29 checks). Every own script passes on both
revisions, including the clock report (`clk` skew 0.149 ns at slow against
0.200 ns), and `signoff/pending` is empty. In the same clone, `signoff run
... --release` then gave SIGNOFF PASS for both configurations (29 and 30
checks, record included). The run is described in `runs/release_3.rst`,
the clock balance in `runs/clock_skew.rst` and the flight ECO in
`runs/flight_eco.rst`.

**RTL freeze** is declared at commit c86a799 (the last RTL change, the FLL
error sum). CI runs the coverage check from then on, and a later RTL change
needs a reason from a report, a review or a failing test. The outline is
fixed since then at the frozen netlist's die.

## Targets and results

Sign-off figures come from the two `signoff run ... -j 8 --record` runs of
`release-3`, own figures from the own scripts of the same run. The flight
limits are the base ones with 60 ps of hold uncertainty, a 0.75 ns
transition limit and at most 1,400 moved cells. Runs are recorded in
`runs/runs.csv` and `runs/*.rst`.

| Target | Limit | Engineering model | Flight |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| Setup slack, func (slow, typical, fast) | at least 0 | +0.614, +1.977, +2.577 ns | +0.624, +1.989, +2.577 ns |
| Hold slack, func (slow, typical, fast) | at least 0 | +0.105, +0.134, +0.056 ns | +0.095, +0.129, +0.051 ns |
| Setup slack, shift (slow, typical, fast) | at least 0 | +13.03, +14.10, +14.71 ns | +13.03, +14.10, +14.71 ns |
| Hold slack, shift (slow, typical, fast) | at least 0 | +0.217, +0.134, +0.058 ns | +0.230, +0.129, +0.052 ns |
| Transition (core nets; SRAM pins to their own limit) | 1.0 ns base, 0.75 ns flight | met; worst 0.477 ns at slow (SRAM limit 0.595 ns) | met; worst 0.467 ns at slow (SRAM limit 0.595 ns), no pin over 0.75 ns |
| Clock-pin slew, typical corner | 150 ps | 89 ps | 90 ps |
| Static IR drop per rail | 3% | 0.227% (2.7 mV) | 0.227% (2.7 mV) |
| Power (workload run, typical) | none | 131.1 mW | 131.2 mW |
| Setup slack at placement, after repair | -0.376 ns or better | +0.143 ns (flow report) | same placement |
| Cells, logic cells (synthesis) | 64,000 | 62,391, 59,732 | same netlist |
| Die area | at most 2,900,000 um2 | 2,895,811 um2 (2081.76 x 1391.04 um) | same outline |
| Utilization at floorplan, final | 53% | 52.86%, 61.30% (sign-off) | 61.37% (sign-off) |
| Standard-cell area, macro area | none | 1,016,363 um2, 667,694 um2 | 1,018,163 um2, 667,694 um2 |
| Keep-out | 8% of the die at 60% width, mid-height | 8.16%, centre at 60.00% and 50.00% | held (own floorplan check) |
| Moved cells (ECO) | at most 1,400 | | 16 (0.023% of 70,170) |
| Global route overflow, router DRC | 0 | 0, 0 | ECO reroute 0 violations |
| DRC (KLayout deck, 862 rules), LVS | clean | clean, clean | clean, clean |
| Antenna, routing, supply grid | clean | clean | clean; frozen ports, logic, clock tree, pins, pin order and outline unchanged |
| Hold buffers | under 8% of cell area | 1.38% | 1.39% |
| Scan chains flushed | 8 | 8, 0 mismatches | 8, 0 mismatches |
| record_cycles, fll_latency_cycles | at most 512, at most 8 | 512, 7 | same RTL |
| Line and branch coverage | 90% | 99.4%, 99.4% | same RTL |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95.0% | same RTL |
| clk skew at slow (typical, fast) | 200 ps | 149 ps (132, 129) | 152 ps (132, 129), same frozen tree |
| clk/aclk offset at slow | 100 ps | +37 ps | +37 ps |
| SRAM clock lead at slow | 0.3 to 0.5 ns | 0.358 to 0.465 ns | 0.358 to 0.465 ns |
| Clock-tree transition at slow | 0.75 ns | 0.300 ns | 0.300 ns (frozen base tree) |

The clock balance (`runs/clock_skew.rst`) took the `clk` skew at slow from
0.299 ns on the flow's routed layout to 0.148 ns in three rounds, with 15
pads taken out, 70 pads added, 4 pads ahead of SRAM clock pins and one
buffer out of the `aclk` root chain. The flight ECO (`runs/flight_eco.rst`,
from `make eco-record`) added 12 hold buffers, 76 slew and setup buffers
and 1 antenna diode, resized 30 cells, moved 16 of the base layout's
70,170 placed instances (0.023%) and rerouted 203 nets beside 88 new ones.
Five hold buffers fell in reserve bands at SRAM pin edges (four at
`u_lane_0/u_delay_32`, one at the accumulator), one at the `scan_in[6]` port and
six elsewhere, five of them in `u_power`.

Stage times in `release-3` at 8 threads: synthesis 1 min 25 s, floorplan
13 s, placement 7 min 29 s (global placement 3 min 36 s), clock tree
16 min 56 s, global route 11 min 15 s, detailed route 22 min 38 s, final
report 4 min 35 s (the flow to GDS 1 h 6 min); clock balance rounds 12 min
37 s, 13 min 50 s and 18 min 27 s, each with its final report; base ECO
9 min 28 s with its final report and GDS 4 min 40 s and its check about
5 minutes; flight ECO 17 min 15 s with its final report and GDS 4 min 57 s
(beside the base checks); base sign-off 33 minutes (its DRC 33 minutes);
flight sign-off 44 minutes (its DRC 43 minutes; this one ran again beside
the base release check and CI); clock report about 3 minutes for each
revision; views 4 min 44 s (base) and 5 min 9 s (flight).

Mutant survivors (three, the same in every run so far):

- The lane clock gate's test enable stuck at 1 keeps lane 0's clock running
  while the lane is idle. That changes power and no port: while the lane's
  run flag is low it clears its count and frame state, and the data that it
  keeps shifting reaches only bins of a frame that is never marked valid. A
  check on the gated clock itself would have to reach inside the design,
  which sign-off's design check refuses (bench/inside), and it could not be
  built on the flattened netlists of the mutant and gate simulations. With a
  probe added by hand to a scratch copy, all 12 runs caught it (1,228 to
  12,058 idle clock edges) and passed without it, so the behaviour is known,
  but no committed test covers it.
- `u_seq.event_first` and `u_peak.stage2_last` without reset take their
  reset value at the first clock edge of any reset, and until then their
  only readers are held in reset. Port traces of all 12 runs, and of resets
  timed to start on the edge that loads a 1 into them (down to one cycle),
  were identical with and without these mutants, so no reset of the
  specified minimum length can show them.

## What is closed and what is open

Closed:

- Specification, interface description, integration notes, floorplan and
  clocking notes, and the design review table.
- Full RTL at two lanes with its reference model and self-checking testbench
  (12 runs), coverage and mutants passing. RTL freeze at c86a799.
- Constraints for the functional and shift modes, synthesis, floorplan, power
  grid, placement (timing-driven), scan stitching, the reset tree, clock
  trees with the clk/aclk balance and the padding of early subtrees, the
  clock balance on the routed layout, routing, the base and flight ECOs and
  GDS, rebuilt by `make` from a clean checkout.
- Setup at the slow corner: the core reset is built as a tree of its own
  before placement repair (`runs/place_driven.rst`), and the ECO repairs on
  sign-off's parasitics (`runs/correlation.rst`). Slews: repaired by the ECO
  on the same parasitics, with SRAM inputs held to 80% of their own limit.
- The ECO's check of each mode alone at each corner, equal to sign-off's
  figures to the picosecond on the same layout (`runs/release_3.rst`); the
  ECO's further modes are repaired on their own constraints alone.
- `clk` skew: 0.149 ns at slow against the plan's 0.200 ns after the fourth
  attempt, the clock balance on the routed extraction, with every SRAM lead
  inside 0.3 to 0.5 ns (`runs/clock_skew.rst`).
- Both revisions in `release-3`: SIGNOFF PASS for the engineering model and
  SIGNOFF PASS for the flight revision, including the frozen table, and
  the own checks on both (GDS vias, floorplan on the placed and both final
  layouts, clear arcs, scan shift through all eight chains on both layouts,
  hold share, four-state reset simulation, TopMetal2, the ECO checks, the
  ECO record and the clock report). `signoff/pending` is empty.
- `signoff run ... --release` on both configurations: SIGNOFF PASS (29
  checks for the base revision, 30 for the flight revision).
- Hand-off views of both revisions (`make views`, `doc/integration.rst`).
- The flight picture (`make flight-image`, `runs/flight_eco.rst`) outlines
  and names the SRAMs, fills the keep-out in blue and marks hold buffers
  with red dots, slew and setup buffers with yellow triangles, cells resized
  in place with cyan squares and moved cells with magenta diamonds. It once
  stopped with "the record lists no added cell". The picture read the log
  of `make eco-record`, and a second make that starts the record on the
  same folder (as `signoff-flight` does) empties that log at once. With a
  second `make eco-record` started as the first record ended, on the
  layouts of `release-3`, the picture stopped with that message in 3 of 3
  tries. The record script now writes a record file of its own and renames
  it into place, and the picture reads that file and checks it against the
  record's own counts. The same tries then made the picture 3 times of 3.

Open:

- The mutant survivor of the lane clock gate's test enable has no committed
  test (see above). It differs from the design only in power, and the bench
  may not reach inside the design.
- The hand-off SDC is exact at the slow corner only, and the abstract LEF
  obstructs the keep-out on every layer (`doc/integration.rst`).
- The worst clock-tree transition, 0.300 ns at slow, is on a 670 um tree
  net (Manhattan from its driver) whose two pads the balance took out;
  within the 0.75 ns bar, but the longest clock net in the tree.
- Repeated code that `duplicates` lists and that was not factored, because
  the run of record ran it as it stands: the loading of a routed database
  in the clock balance and the base ECO (13 lines), the flight ECO's own
  legalisation and reroute beside the shared ECO steps (about 50 lines),
  the cell inserted ahead of an SRAM clock pin beside the tree's own pad
  insertion, the split of an SRAM's pins into inputs and outputs in two
  clock scripts, and the views scripts' session setup.

## Building and testing

The tools come with the chip machine image: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs what is missing and calls it): sign-off of lock, design, bench, coverage and mutants, the flow through placement with its guards, the floorplan and scan check, the early sign-off and the four-state reset simulation; it ends with a count of passed and failed steps |
| `make` | both revisions: the flow from synthesis to GDS in `build/flow`, three rounds of clock balance on the routed layout in `build/flow-clock-1` to `-3`, the base ECO in `build/flow-eco` (the engineering-model layout) and the flight ECO in `build/flow-flight` |
| `make signoff` | both revisions, the own checks on both final layouts and both `signoff` runs (`build/signoff_full`, `build/signoff_flight`); the flight ECO runs beside the base checks |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, and writes both runs' figures to `runs/signoff.csv` |
| `make views` | the hand-off views of both revisions in `build/views/base` and `build/views/flight` (GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners, one SDC for each mode), each read back |
| `make synth`, `make place`, `make route`, `make gds` | single flow stages |
| `make clock-eco-build` | the clock balance rounds alone, each routed and extracted again (`runs/clock_skew.rst`) |
| `make eco`, `make eco-flight` | the base and the flight ECO, each ending with its check of every mode alone at every corner (`make eco-check-fault` shows that check failing) |
| `make eco-record` | buffers added, cells resized and moved, nets rerouted and where the hold buffers fell, from the two layouts |
| `make check-floorplan`, `make check-floorplan-final`, `make check-floorplan-flight` | floorplan and scan targets on the placed database and on both final layouts |
| `make early` | `signoff run --early` on the placed database |

Own checks, each with a target that shows it failing on a deliberately broken
input, are in `scripts/`: the floorplan check, the clear-arc check, the scan
shift simulation, the clock report, the hold-buffer share, the four-state
reset simulation, the TopMetal2 spacing check, the ECO check and the ECO
record.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file |
| `model/` | the reference model |
| `tb/` | the self-checking top-level testbench |
| `constraints/` | SDC for the `func` and `shift` modes, and the flight revision's copies |
| `flow/` | the OpenROAD-flow-scripts configuration and hooks |
| `scripts/` | own checks and generators |
| `signoff/` | the sign-off configurations of both revisions, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, floorplan and clocking, design review |
| `runs/` | the runs table and run records |
| `tests/cases/` | test inputs and deliberate faults written by the project |
