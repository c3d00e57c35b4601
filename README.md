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

The picture is the base revision's final layout of run `release-11` (SRAM
strips with their Metal5 straps; the empty rectangle is the keep-out of the
die's process and temperature monitor, which carries only Metal4, Metal5 and
TopMetal1 shapes of the block). It is made by `flow/routed_image.tcl`.

## Status

**Release 1.3, commit 429dbf4: SIGNOFF PASS on all three revisions in run `release-11`, with `--record` and with `--release`, and every own check passes on all three layouts, the own clock report included.**

Run `release-11` (`runs/release_11.rst`) is `make signoff
SIGNOFF_ARGS=--record` on a clean clone of 429dbf4 with an empty build
folder and an empty HOME, followed in the same clone by `signoff run ...
--release` on each revision and `make views`. The base, flight and
revision B layouts give SIGNOFF PASS in the `--record` runs (28, 29 and
29 checks passed) and in the `--release` runs (29, 30 and 30). The own
clock report passes on all three: clk skew 0.158 ns at slow, aclk skew
0.051 ns (0.061 ns on revision B), clk/aclk offset +41 to +44 ps, and every SRAM port leads its
registers by 0.307 to 0.416 ns. The base revision draws 120.7 mW, below release
1.2's 121.6 mW; the 115 mW target stays missed (see Open). The hand-off
views of the three revisions were written and read back. A second clean clone of the same commit, `release-11b`, gave the same file at all 35 databases, netlists and chain maps compared, and the same layout in the three GDS files (`make compare-builds`).
Later commits change only documents and run records.

Release 1.3 mends three faults of pull-in and STOP that all three revisions
shared (design review, rows F1 to F3):

- The FLL counts no row of the pull-in settle time. Its first error is
  that of the first row taken after the settle time, so a tone that
  settle-time rows hid can no longer lock the loop, and the first FLL words
  carry no proportional term of those rows. The ADC-to-LO path keeps its
  seven register stages.
- STOP and an AXI reset end at once a dwell with a record still to capture,
  with no peak decision and no event, and leave the spectrum bank, the peak
  registers and DETECTED as they were. An ADC that has stopped, or that
  loses a row in every record, can no longer hold the block in dwell. A
  dwell whose records are all captured still completes, so the block is
  idle at most 1,100 `clk` cycles after the STOP.
- Bin 64 takes the side of its larger neighbour (+64 when bin 63 holds at
  least as much as bin 65) in the window mask and in the pull-in base word,
  so a tone that enters the band at its upper edge is handed off near its
  own frequency instead of 128 bins from it.

The tests of the three faults are in the base testbench patch
(`eco/base_tb.patch`, runs `fll`, `resets` and `detect`), which `make
base-source` applies to a copy of the locked testbench. The base and flight
sign-off configurations read that copy, and revision B's patches apply on
top of it. Each test fails on release 1.2's RTL.

Every ECO and metal-only change in the tree (`flow/eco*.tcl`, `eco/*.patch`)
runs in `make` on the layout that `make` builds; none is kept for an
earlier layout.

## Targets and results

Every figure is from run `release-11` (commit 429dbf4). Sign-off's figures
come from the three `signoff run ... --record` runs inside `make signoff`
and their reports, the own figures from the own scripts of the same run
(transition from the ECO checks, skew, offset, leads and tree transition
from the own clock report on sign-off's extraction, the clock group from
`scripts/power_breakdown.py` on sign-off's instance power). The flight
limits are the base ones with 60 ps of hold uncertainty, a 0.75 ns
transition limit and at most 1,400 moved cells; revision B has the flight
limits and adds, removes, resizes or moves no cell.

| Figure | Limit | Base | Flight | Revision B |
|---|---|---|---|---|
| Sign-off verdict (`--record`) | SIGNOFF PASS | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) |
| Sign-off verdict (`--release`) | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| Own checks | all pass | all pass | all pass | all pass |
| Power (workload run, typical) | 115.0 mW base | 120.7 mW (115 mW missed; release 1.2: 121.6 mW) | 120.8 mW | 120.8 mW |
| Clock-network power (clock group) | none | 23.1 mW | 23.1 mW | 23.1 mW |
| Setup slack, func (slow, typical, fast) | at least 0 | +0.374, +1.890, +2.453 ns | +0.379, +1.891, +2.453 ns | +0.378, +1.889, +2.452 ns |
| Hold slack, func (slow, typical, fast) | at least 0 | +0.089, +0.117, +0.057 ns | +0.070, +0.124, +0.052 ns | +0.070, +0.124, +0.053 ns |
| Setup slack, shift (slow, typical, fast) | at least 0 | +13.69, +14.49, +14.95 ns | +13.69, +14.49, +14.95 ns | +13.69, +14.50, +14.95 ns |
| Hold slack, shift (slow, typical, fast) | at least 0 | +0.250, +0.143, +0.062 ns | +0.230, +0.124, +0.056 ns | +0.230, +0.124, +0.056 ns |
| Transition at slow (worst pin, own ECO check) | 1.0 ns base, 0.75 ns flight | 0.923 ns | 0.622 ns | 0.622 ns |
| Clock-pin slew, typical (sign-off) | 150 ps | 90 ps | 90 ps | 90 ps |
| SRAM output load at slow (sign-off) | 64 fF | 51.34 fF | 51.33 fF | 51.33 fF |
| Static IR drop, worst rail (sign-off) | 3% | 0.219% (2.63 mV) | 0.219% (2.63 mV) | 0.219% (2.63 mV) |
| Setup slack at placement, after repair | -0.376 ns or better | +0.102 ns | same placement | same placement |
| Cells (synthesis), logic cells (sign-off's size check) | 64,000 | 62,976, 60,267 | same netlist | 63,263, 60,539 (patched netlist, its own synthesis) |
| Die area | at most 2,900,000 um2 | 2,895,810 um2 | same outline | same outline |
| Moved cells (ECO) | at most 1,400 (flight), 0 (revision B) | | 13 (0.018% of 72,689) | 0 added, removed, resized or moved; 56 spares used, 856 left |
| DRC (KLayout deck), LVS, antenna | clean | clean | clean | clean |
| Hold buffers | under 8% of cell area | 1.14% | 1.15% | 1.15% |
| Scan chains flushed | 8 | 8, 0 mismatches | 8, 0 mismatches | 8, 0 mismatches (chains 6 and 7 two longer) |
| record_cycles, fll_latency_cycles | at most 512, at most 8 | 512, 7 | 512, 7 | 512, 7 (patched testbench) |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95.0% | 93.3%, 95.0% | 93.3%, 95.0% (patched RTL and bench) |
| clk skew at slow (typical, fast), own clock report | 200 ps | 158 ps (130, 116) | 158 ps (128, 114) | 158 ps (128, 114) |
| aclk skew at slow (typical, fast), own clock report | 200 ps | 51 ps (33, 23) | 51 ps (33, 23) | 61 ps (37, 24) |
| clk/aclk offset at slow, own clock report | 100 ps | +41 ps | +44 ps | +44 ps |
| SRAM clock lead at slow, every port, own clock report | 0.3 to 0.5 ns | 0.307 to 0.415 ns | 0.307 to 0.416 ns | 0.307 to 0.416 ns |
| Clock-tree transition at slow, own clock report | 0.75 ns | 0.296 ns | 0.296 ns | 0.296 ns |

The clock group counts the tree, its pads and dummy loads, the SRAM clock
drivers and their pads (run record release_11). Its 23.1 mW on the base
revision is 0.7 mW below release 1.2's 23.8 mW: the tree's dummy loads
are inverters (0.29 mW against 1.34 mW for the buffers they replace, run
record release_10), with 321 balance pads at the tree step and 247 in the
routed rounds.

## Closed and open

Closed:

- Release 1.3's three layouts in run `release-11`: SIGNOFF PASS on the
  base, flight and revision B layouts with `--record` (28, 29 and 29
  checks) and with `--release` (29, 30 and 30), every own check passing on
  all three, the own clock report included, and views of all three written
  and read back (run record release_11). The flight ECO moved 13 of 72,689
  instances; revision B's stage used 56 spares and added, removed, resized
  or moved no cell.
- The clock flow. Tree-step pads are small cells, no SRAM driver hangs on
  a pad's net, stray registers are moved from every upper tree net to a
  leaf, dummy loads are inverters, the routed rounds balance each clock's
  tree in its own window before the clk/aclk offset, and every SRAM
  driver is chosen and judged on its worst port, with a pad ahead of it
  where no size or net serves (run records release_8 to release_11). In
  run `release-11` clk skew, aclk skew, the clk/aclk offset and every
  SRAM port's lead meet their targets on all three layouts.
- Base setup in lane 1's W32 multiplier: the capture channel's middle rows
  are held at 10% density in global placement, and setup repair at global
  route buffers long nets (run record release_9).
- The base ECO repairs in rounds, each on the routed extraction of the one
  before, until its check passes, and buffers each SRAM output over 80% of
  its 64 fF load limit at its driver.
- The three faults of release 1.3 (design review, rows F1 to F3), in the
  RTL and the reference model, with their tests in the base testbench
  patch; each test fails on release 1.2's RTL.
- Revision B's specification section Flight revision B and the
  specification's accumulator section (a dwell writes the bank that is
  not the spectrum bank).
- The documents: specification, interface description, integration notes,
  floorplan and clocking notes, and the design review table.
- Full RTL at two lanes with its reference model and self-checking
  testbench (12 runs), coverage and mutants passing. The RTL was frozen at
  c86a799 and changed since only for the three faults of release 1.3.
- Constraints for the functional and shift modes, synthesis, floorplan,
  power grid, timing-driven placement, scan stitching, the reset tree, the
  clock trees and their routed balance, routing, the base and flight ECOs,
  revision B's metal-only ECO and GDS, all rebuilt by `make` from a clean
  checkout.
- Hand-off views of the three revisions, each read back; the abstract
  leaves the keep-out open on Metal1 to Metal3, and `make views-fault`
  shows the read-back failing on an abstract closed over it.
- Repeatability: a second clean clone of 429dbf4 (`release-11b`) gave the
  same file at every stage database, clock round, ECO database, netlist
  and chain map (35 files) as run `release-11`, and the same layout in all
  three GDS files; earlier second clones (`release-10b`, `rebuild-2`,
  `rebuild-3`, `rebuild-1.1`) did the same for their commits
  (`runs/repeatability.rst`, run records release_10 and release_11).
- A power estimate in the flow from the workload run (`make
  power-estimate`), within 0.3% of sign-off's figure on release 1.1's
  final layout (`runs/power_estimate.rst`).
- Release 1.1 rebuilt from commit 4cc6fa8 with sign-off 1.6d (run
  `rebuild-1.1`) gave every database and GDS of run `release-4` again.

Open:

- **Power target of 115.0 mW: missed.** The base revision draws 120.7 mW
  in run `release-11`, below release 1.2's 121.6 mW, with 23.1 mW in
  the clock group. About 800 leaves are set by the fanout limit of
  8, and a weaker tree is balanced by pads that cost what the weaker
  buffers save: four attempts at a lighter tree at the tree step
  (`runs/clock_power.rst`) ended between 0.375 and 0.444 ns of spread, or
  at 0.168 ns with only 1.4 mW saved. A clock network near 16 mW needs a
  tree balanced by its structure rather than by pads after the tree
  builder, which is not built in this release.
- **Revision B's clock leaf choice** (design review, row B11). Revision B's
  new flip-flops take the clock leaf of a reference register, up to 116 um
  away; on trial run `spares-2` that made a clk skew of 0.204 ns at slow.
  In run `release-11` revision B's clk skew is 0.158 ns at slow, so the
  margin depends on the layout. The nearest-leaf choice (commit 2dfdae4,
  taken back in 04cafc8) is not in the release.
- The worst base transition is 0.923 ns at slow on `fanout17348/A`,
  within the 1.0 ns limit, against the flight revision's 0.622 ns. On
  release 1.2's layout the worst such nets broke the fanout limit and were
  held only through antenna diodes from repair_design; this net was not
  traced.
- Revision B's dead-logic tie-off (design review, row B7) has not been
  exercised: the real patch leaves no old cell without a load.
- Release 1.0 (ae37f8f) rebuilt from its commit (run `rebuild-1.0`) signs
  off its base revision but not its flight revision (setup -0.016 ns at
  slow on the `ho_release` input to `u_seq/ho_freq[19]`). Release 1.0's
  flow gives another layout on every clean build
  (`runs/repeatability.rst`), and its commit can't change.
- The three base mutant survivors and the two of the `--seed 2` draw have
  no test (see below); none of them changes a port in specified operation.
- `duplicates` lists the pairs of the tree that it listed at 786b703 (87);
  this release's changes add none. They stay in the RTL and the locked
  testbench, in base flow scripts, and in the two netlist simulations,
  whose simulators need models of different kinds.
- Repeatability is shown at 8 threads on this machine only.

Mutant survivors of the base draw (three, the same in every run so far):

- The lane clock gate's test enable stuck at 1 keeps lane 0's clock running
  while the lane is idle. That changes power and no port: while the lane's
  run flag is low it clears its count and frame state, and the data that it
  keeps shifting reaches only bins of a frame that is never marked valid. A
  check on the gated clock itself would have to reach inside the design,
  which sign-off's design check refuses (bench/inside). With a probe added
  by hand to a scratch copy, all 12 runs caught it and passed without it,
  but no committed test covers it.
- `u_seq.event_first` and `u_peak.stage2_last` without reset take their
  reset value at the first clock edge of any reset, and until then their
  only readers are held in reset. Port traces of all 12 runs, and of resets
  timed to start on the edge that loads a 1 into them (down to one cycle),
  were identical with and without these mutants, so no reset of the
  specified minimum length can show them.

A draw with `--seed 2` on revision B's patched RTL and bench (run
`mutants-seed2`) caught 28 of 30 mutants and 20 of 20 in control logic. Its
two survivors lie in logic that revision B shares with the frozen design,
and neither reaches a port in specified operation:

- Survivor 9 inverts bit 10 of the delayed word in the imaginary
  difference of lane 1's second FFT stage. A subtraction's low bits depend
  only on its inputs' low bits, so the mutant changes bits 15:10 of the
  difference only, and the W128 twiddle multiplier reads 10 bits of each
  half. Lane 1 with and without the mutant, simulated side by side in a
  scratch copy for 450,227 cycles, differed in the stored words in 142,732
  cycles and at the lane's outputs in none.
- Survivor 19 inverts bit 6 at the output of the spectrum window's hold
  register in the `aclk` domain. The register file takes the word exactly
  two `clk` edges after the load, so the bit is right again when it is
  taken. A probe in a scratch copy saw every window read of all 12 bench
  runs taken two edges after the load, with and without the mutant. A read
  taken an odd number of edges later would need `aclk` out of its specified
  phase with `clk`.

Neither has a test, since no specified input shows them. The probes were
not committed.

## Building and testing

The tools come with the chip machine image: `signoff` (the project's sign-off
command, required), OpenROAD with OpenROAD-flow-scripts, Yosys with
read_slang, Verilator, Icarus Verilog and KLayout, with the IHP SG13G2 PDK in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | the test command (`.ci/run` installs what is missing and calls it): sign-off of lock, design, bench, coverage and mutants, of revision B's design and bench on its patched copy, the flow through placement with its guards, the floorplan and scan check, the early sign-off and the four-state reset simulation; it ends with a count of passed and failed steps |
| `make` | the base and the flight revision: the flow from synthesis to GDS in `build/flow`, three rounds of clock balance on the routed layout in `build/flow-clock-1` to `-3`, the base ECO's rounds in `build/flow-eco-1` to `-3`, each run only while the one before fails its check, with `build/flow-eco` a link to the last one run (the engineering-model layout) and the flight ECO in `build/flow-flight`; `make eco-flight-b-layout` adds revision B in `build/flow-flight-b` |
| `make signoff` | all three revisions, the own checks on the three final layouts and the three `signoff` runs (`build/signoff_full`, `build/signoff_flight`, `build/signoff_flight_b`); the flight ECO runs beside the base checks, and revision B's ECO and sign-off beside the flight sign-off |
| `make signoff SIGNOFF_ARGS=--record` | as `make signoff`, and writes the three runs' figures to `runs/signoff.csv` |
| `make views` | the hand-off views of the three revisions in `build/views/base`, `build/views/flight` and `build/views/flight-b` (GDS, LEF abstract, Liberty at three corners, netlist, SPEF at three corners, one SDC for each mode and corner), each read back |
| `make synth`, `make place`, `make route`, `make gds` | single flow stages |
| `make clock-eco-build` | the clock balance rounds alone, each routed and extracted again (`runs/clock_skew.rst`) |
| `make eco`, `make eco-flight` | the base ECO's rounds and the flight ECO, each round and the flight ECO with its check of every mode alone at every corner (`make eco-check-fault` shows that check failing) |
| `make eco-record` | buffers added, cells resized and moved, nets rerouted and where the hold buffers fell, from the two layouts |
| `make check-floorplan`, `make check-floorplan-final`, `make check-floorplan-flight` | floorplan and scan targets on the placed database and on both final layouts |
| `make early` | `signoff run --early` on the placed database |
| `make power-estimate POWER_STAGE=cts` (or `grt`, `final`) | the flow's power estimate of the workload run on the stage's database (`runs/power_estimate.rst`); `make power-compare POWER_STAGE=final` sets it against sign-off's per-instance power of the same layout |
| `make flight-image` | the picture of the flight ECO's changes from its record |
| `make base-source` | the base and flight revisions' sources for sign-off: the RTL, model, documents and the locked testbench with `eco/base_tb.patch` applied, in `build/base/src` |
| `make flight-b-source` | flight revision B's sources: the same copy with revision B's patches in `eco/` applied on top, in `build/flight_b/src` |
| `make flight-b-synth`, `make flight-b-plan` | revision B's synthesis (its `files.synth`) and the patch that its metal-only ECO maps onto spare cells |
| `make eco-flight-b` | revision B's metal-only ECO on the flight layout, with the check of every mode at every corner |
| `make signoff-flight-b` | revision B's own checks (GDS vias, floorplan and spares, scan shift at the new chain lengths, hold share, TopMetal2, four-state reset simulation of the patched RTL, ECO record) and its `signoff` run, then its clock report |
| `make eco-record-b`, `make flight-b-image` | revision B's ECO record (spares used and left, nets rerouted and their layers, timing before and after, chain lengths) and its picture |
| `make compare-builds OTHER_BUILD=...` | every stage database, clock round and revision's final database of this build against a second clone's, by sha1, and each GDS by strmcmp (`make compare-builds-fault` shows it failing) |
| `make check-floorplan-spare-fault`, `make scan-sim-spare-fault` | the floorplan check failing on a spare group in the keep-out, and the scan simulation failing on a spare flop off its tie-off |

Release 1.0 is commit ae37f8f, release 1.1 commit 4cc6fa8 and release 1.2
commit d49d152. To rebuild one, check out its commit in a fresh clone and
run `make signoff` in an empty build folder. For releases 1.0 and 1.1, first
copy `signoff/korhogo_acq_flight_b.limits.toml` from a later commit into the
clone's `signoff/`, because the lock now holds revision B's limits file and
the lock check of those commits fails without it. Their figures are in
`runs/release_3.rst`, `runs/release_4.rst` and `runs/release_5.rst`.
Rebuilt so on this machine with sign-off 1.6d (`runs/old_releases.rst`),
release 1.1 gave every database and GDS of run `release-4` again and
SIGNOFF PASS on both revisions. Release 1.0, whose flow does not repeat its
layout, gave SIGNOFF PASS on the base revision and SIGNOFF FAIL on the
flight revision (setup -0.016 ns at slow on the `ho_release` input).
Release 1.2 was not rebuilt after its run of record.

Revision B's metal-only ECO (`flow/eco_flight_b.tcl`, `scripts/eco_patch.py`)
derives the patch from the patched synthesis: registers and ports by name,
nets matched on random vectors and proved, the smallest change for each
changed endpoint, mapped onto the spare types. For the real patch it gives
42 gates, 4 flip-flops and 3 pin moves on release 1.3's flight layout (43
gates on release 1.2's). The stage maps them onto the nearest free
spares, gives the new flip-flops the clock, reset and scan enable of their
function from nets with room under the fanout limit (a full net is split
with a spare buffer), joins each to the nearest chain of its domain,
repairs hold with spare delay cells, and routes only the changed nets
again with no placement or fill change. It then extracts a copy of the
routed layout in a session of its own, buffers each rerouted net over
0.6 ns at slow and each input over the antenna rule with a spare, and
routes again, for up to three rounds. It fails if any cell is added,
removed, resized or moved (`make eco-flight-b-fault` shows that). Its
trials are in `runs/flight_b.rst`.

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
