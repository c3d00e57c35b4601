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
`release-7r`, after the clock balance and the base ECO's two rounds (SRAM strips with
their Metal5 straps; the empty rectangle is the keep-out of the die's
process and temperature monitor, which carries only Metal4, Metal5 and
TopMetal1 shapes of the block). It is made by `flow/routed_image.tcl`.

**Release 1.3. Status: SIGNOFF PASS on all three revisions of run `release-7r`; its layouts miss two own clock targets and release 1.2's power, and the flow that mends them has no run of record yet.** Release 1.3 mends three faults of
pull-in and STOP that all three revisions shared. The RTL changes in the
FLL, the sequencer, the capture, the power and the peak units, so all three
layouts are built again from synthesis. Its signed-off layouts come from
run `release-7r` (`runs/release_7.rst`): `make signoff
SIGNOFF_ARGS=--record` on a clean clone of commit 1aeba9a, stopped by hand
in the second clock balance round, started again in the same clone at
7650f61 and moved to 786b703 before revision B's stage. The base, flight
and revision B layouts give SIGNOFF PASS (29, 30 and 30 checks), and
`signoff run ... --release` gives SIGNOFF PASS on the base (30 checks) and
flight (31 checks) revisions; revision B's release run was not made. Every
own check passes on the base and flight layouts but the own clock report,
which misses the aclk skew target (0.215 ns against 0.200 ns) and the
accumulator's port A clock lead (0.530 ns against 0.3 to 0.5 ns), and the
base revision draws 125.9 mW against release 1.2's 121.6 mW.

The flow at this commit mends what caused all three (run records release_8
and release_9): tree-step pads from small cells, no SRAM driver on a pad's
net, stray registers of every upper tree net moved to a leaf, each clock's
tree balanced in the routed rounds without ever being lengthened, SRAM
leads judged port by port; the capture channel's middle rows kept clear
of other logic in global placement and long nets buffered at global
route, so that lane 1's W32 multiplier no longer runs round the lower
capture buffer; and routed clock rounds whose predictions hold (window
0.14 ns, pads taken out only where the subtree stays in the window, SRAM
drivers that change net moved beside it, resizing only in the last round).
`make` at this commit builds a new layout (release-7r's layouts are those
of `make signoff` at 786b703), which has been built only as the trial
`channel-buffer` (commits e9189da and 68eed2f on release 1.3's netlist):
setup +0.415 ns at slow and hold +0.032 ns at fast after one base ECO round, clk
skew 0.163 ns, aclk skew 0.048 ns and every SRAM port's lead 0.319 to
0.429 ns at slow in the own clock report on sign-off's extraction, and
sign-off's parasitics, slack, electrical, clocks, power and IR checks
passing. The base revision draws 122.16 mW there, 0.56 mW over release
1.2's 121.6 mW, with 24.61 mW in sign-off's clock group (see Open). A clean run
of record at one commit, with all three revisions signed off,
`--release` and the views, is still to be made.

What release 1.3 brings (design review, rows F1 to F3):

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
- The tests of the three faults are in the base testbench patch
  (`eco/base_tb.patch`), which `make base-source` applies to a copy of the
  locked testbench. The base and flight sign-off configurations read that
  copy, and revision B's patches apply on top of it.
- The specification, the interface description, the floorplan notes and
  the design review say what the design now does (the outcomes where
  requests meet a change of state, register bits and resets, the FLL start
  and timeout edges, the reset lengths, the keep-out on the built die).

Release 1.2 (commit d49d152, run `release-5`, `runs/release_5.rst`) added
flight revision B, a metal-only change of the flight revision that widens
the DC exclusion (CTRL bits 5:4, DC_WIDTH) from spare cells of the base
layout, and gave SIGNOFF PASS on all three revisions, with 121.6 mW on the
base revision. Commit 52e9e86 then changed build files of that release
(the Makefile, `eco.mk`, `flight.mk`, the ECO flow scripts and the ECO
record scripts). The base ECO, the flight ECO and revision B's stage, run
again with them on `release-5`'s inputs, gave its files again (run
`shared-code`), but no clean `make signoff` ran at 0aaacf9, the last commit
of release 1.2. Release 1.1 (commit 4cc6fa8, run `release-4`) took 8.5 mW
out of the clock network, and release 1.0 is commit ae37f8f (run
`release-3`). The RTL of all three was the one frozen at commit c86a799.

## Targets and results

Release 1.3's figures come from run `release-7r` (commit 786b703, run
record release_7): sign-off's from the three `signoff run ... -j 8
--record` runs inside it, own figures from the own scripts of the same run
(transition and slack from the ECO checks, skew and leads from the own
clock report on sign-off's extraction). The base ECO now repairs in rounds
until its check passes: in this run round 1 ended at -0.816 ns at slow and
round 2, repairing on round 1's routed extraction to 0.2 ns, at +0.012 ns.

| Figure | Limit | Release 1.3, base | Release 1.3, flight | Release 1.3, revision B |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| Own checks | all pass | all pass but the clock report (2 targets missed, see Open) | all pass but the clock report (the same 2 targets) | all pass but the clock report (its clock report had not run) |
| Power (workload run, typical) | 115.0 mW base | 125.9 mW (missed, see Open) | 126.0 mW | see clock-network row |
| Clock-network power (sign-off's clock group) | none | 28.1 mW | 28.1 mW | power passed (sign-off), figures not read |
| Setup slack, func (slow, typical, fast) | at least 0 | +0.012, +1.990, +2.588 ns | +0.068, +1.992, +2.587 ns | +0.068, +1.992, +2.588 ns (ECO check) |
| Hold slack, func (slow, typical, fast) | at least 0 | +0.106, +0.144, +0.057 ns | +0.136, +0.122, +0.049 ns | +0.136, +0.122, +0.049 ns (ECO check) |
| Setup slack, shift (slow, typical, fast) | at least 0 | +13.59, +14.45, +14.93 ns | +13.59, +14.45, +14.93 ns | +13.53, +14.41, +14.91 ns (ECO check) |
| Hold slack, shift (slow, typical, fast) | at least 0 | +0.249, +0.144, +0.073 ns | +0.226, +0.122, +0.052 ns | +0.226, +0.122, +0.052 ns (ECO check) |
| Transition at slow (worst pin, own ECO check) | 1.0 ns base, 0.75 ns flight | 0.882 ns | 0.455 ns | 0.455 ns |
| SRAM output load at slow (sign-off) | 64 fF | 51.45 fF | 51.46 fF | electrical passed (sign-off) |
| Static IR drop per rail | 3% | 0.237% (2.84 mV) | 0.237% (2.85 mV) | ir passed (sign-off) |
| Setup slack at placement, after repair | -0.376 ns or better | +0.132 ns | same placement | same placement |
| Cells, logic cells (synthesis) | 64,000 | 62,976, 60,267 | same netlist | patched netlist (its own synthesis) |
| Utilization at floorplan, final (sign-off) | 53% | 53.12%, 61.87% | 61.94% | same outline |
| Moved cells (ECO) | at most 1,400 (flight), 0 (revision B) | | 19 (0.026% of 72,388) | 0 added, removed, resized or moved; 53 spares used, 859 left |
| DRC (KLayout deck), LVS, antenna | clean | clean | clean | clean |
| Hold buffers | under 8% of cell area | 1.10% | 1.11% | 1.11% |
| Scan chains flushed | 8 | 8, 0 mismatches | 8, 0 mismatches | 8, 0 mismatches |
| record_cycles, fll_latency_cycles | at most 512, at most 8 | 512, 7 (patched testbench) | 512, 7 | bench passed (sign-off) |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95.0% | same RTL | checks passed (sign-off), figures not read |
| clk skew at slow (typical, fast), own clock report | 200 ps | 180 ps (140, 116) | 178 ps (139, 116) | not run at the stop |
| aclk skew at slow (typical, fast), own clock report | 200 ps | 215 ps (133, 88), missed | 214 ps (133, 88), missed | not run at the stop |
| SRAM clock lead at slow, own clock report | 0.3 to 0.5 ns | 0.377 to 0.530 ns (accumulator port A over) | 0.379 to 0.530 ns (accumulator port A over) | not run at the stop |

The table below is release 1.2's. Its figures come from run `release-5` (commit d49d152). Commit 52e9e86
then factored build scripts. The base ECO, the flight ECO and revision
B's stage, rerun with them on that run's inputs, gave its files again, and
the flow's make calls expand to the same commands (run `shared-code`).
Sign-off's figures come from the three `signoff run ... -j 8 --record` runs inside it, own figures
from the own scripts of the same run (transition from the ECO checks,
skew, offset, leads and tree transition from the own clock report on
sign-off's extraction). The release 1.1 column is run `release-4` (commit
e9f94f3), and release 1.0's figures are in `runs/release_3.rst`. The
flight limits are the base ones with 60 ps of hold uncertainty, a 0.75 ns
transition limit and at most 1,400 moved cells; revision B has the flight
limits and adds, removes, resizes or moves no cell. Runs are recorded in
`runs/runs.csv` and `runs/*.rst`.

| Target | Limit | Release 1.1, base | Release 1.2, base | Release 1.2, flight | Release 1.2, revision B |
|---|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS (29 passed) | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) | SIGNOFF PASS (30 passed) |
| Power (workload run, typical) | 115.0 mW base; the spares within 1% of 122.6 mW | 122.6 mW (missed, see Open) | 121.6 mW (-0.8%; 115 mW missed) | 121.7 mW | 121.7 mW |
| Clock-network power (sign-off's clock group) | none | 24.7 mW | 23.8 mW | 23.8 mW | 23.8 mW |
| Setup slack, func (slow, typical, fast) | at least 0 | +0.434, +2.043, +2.563 ns | +0.592, +2.030, +2.596 ns | +0.596, +2.039, +2.595 ns | +0.596, +2.044, +2.596 ns |
| Hold slack, func (slow, typical, fast) | at least 0 | +0.122, +0.133, +0.058 ns | +0.208, +0.139, +0.067 ns | +0.188, +0.118, +0.053 ns | +0.188, +0.113, +0.050 ns |
| Setup slack, shift (slow, typical, fast) | at least 0 | +13.06, +14.12, +14.72 ns | +13.10, +14.14, +14.73 ns | +13.10, +14.14, +14.73 ns | +13.09, +14.13, +14.73 ns |
| Hold slack, shift (slow, typical, fast) | at least 0 | +0.259, +0.148, +0.067 ns | +0.222, +0.139, +0.058 ns | +0.207, +0.118, +0.053 ns | +0.207, +0.113, +0.050 ns |
| Transition at slow (worst pin, own ECO check) | 1.0 ns base, 0.75 ns flight | 0.457 ns | 0.945 ns (a diode-held net, see Open) | 0.630 ns | 0.717 ns |
| Clock-pin slew, typical corner | 150 ps | 91 ps | 85 ps | 85 ps | 87 ps |
| Static IR drop per rail | 3% | 0.294% (3.5 mV) | 0.218% (2.6 mV) | 0.218% (2.6 mV) | 0.219% (2.6 mV) |
| Setup slack at placement, after repair | -0.376 ns or better | +0.143 ns | +0.138 ns (flow report) | same placement | same placement |
| Cells, logic cells (synthesis) | 64,000 | 62,391, 59,732 | 62,391, 59,732 | same netlist | patched netlist (its own synthesis) |
| Die area | at most 2,900,000 um2 | 2,895,811 um2 | 2,895,811 um2 | same outline | same outline |
| Utilization at floorplan, final (sign-off) | 53% | 52.86%, 60.66% | 52.86%, 61.11% | 61.17% | 61.17% |
| Standard-cell area, spare cells | 1% to 2% spares | 998,760 um2, none | 1,011,033 um2, 1,178 spares (14,962 um2, 1.57%) | 1,012,624 um2 | 1,012,624 um2; 58 spares used, 854 left |
| Keep-out | 8% of the die at 60% width, mid-height | 8.16%, centre at 60.00% and 50.00% | held (own floorplan check) | held | held |
| Moved cells (ECO) | at most 1,400 (flight), 0 (revision B) | | | 17 (0.024% of 71,346) | 0 added, removed, resized or moved |
| Global route overflow, router DRC | 0 | 0, 0 | 0, 0 | ECO reroute 0 violations | ECO reroute 0 violations |
| DRC (KLayout deck), LVS, antenna | clean | clean | clean | clean | clean |
| Hold buffers | under 8% of cell area | 1.31% | 1.36% | 1.36% | 1.36% |
| Scan chains flushed | 8 | 8, 0 mismatches | 8, 0 mismatches | 8, 0 mismatches | 8, 0 mismatches (chains 6 and 7 two longer) |
| record_cycles, fll_latency_cycles | at most 512, at most 8 | 512, 7 (locked testbench) | 512, 7 | 512, 7 | 512, 7 (patched testbench) |
| Mutants caught (all, control) | 85%, 70% | 93.3%, 95.0% | 93.3%, 95.0% | same RTL | 93.3%, 95.0% (patched RTL and bench) |
| clk skew at slow (typical, fast), own clock report | 200 ps | 147 ps (99, 79) | 162 ps (137, 117) | 168 ps (141, 119) | 173 ps (141, 119) |
| clk/aclk offset at slow | 100 ps | +30 ps | +25 ps | +28 ps | +29 ps |
| SRAM clock lead at slow | 0.3 to 0.5 ns, 25 ps from each bound | 0.301 to 0.459 ns | 0.387 to 0.443 ns | 0.388 to 0.443 ns | 0.388 to 0.444 ns |
| Clock-tree transition at slow | 0.75 ns | 0.278 ns | 0.270 ns | 0.270 ns | 0.270 ns |

The tree builder now gets a buffer list (buf_4 leaves, buf_16 and buf_8
branches, a buf_16 root), where release 1.0 gave none and got buf_16 in
every cell. The power moved as follows (sign-off's per-instance table
grouped by `scripts/power_breakdown.py`):

| Group | Release 1.0 | Release 1.1 |
|---|---|---|
| Clock network | 32.92 mW | 24.66 mW |
| Registers | 39.34 mW | 39.15 mW |
| SRAMs | 37.02 mW | 37.02 mW |
| Combinational | 21.83 mW | 21.76 mW |
| Total | 131.1 mW | 122.6 mW |

| Clock-tree cells | Release 1.0 | Release 1.1 |
|---|---|---|
| Leaves | 542 buf_16, 185 buf_8, 80 buf_4 (16.6 mW) | 807 buf_4 (8.9 mW) |
| Branches | 343 buf_16, 138 buf_8, 19 buf_4 (12.2 mW) | 358 buf_16, 111 buf_8, 31 buf_4 (11.1 mW) |
| Balance pads (tree step, routed) | 139, 70 (2.0 mW) | 302, 72 (2.9 mW) |
| Dummy loads | 240 (1.3 mW) | 280 (1.0 mW) |

The clock balance (`runs/clock_skew.rst`) took the `clk` spread at slow
from 0.253 ns on the flow's routed layout to 0.155 ns before its third
round, and the own clock report read 0.147 ns of skew on the final layout.
The rounds took 11 pads out, added 72 and 4 pads ahead of SRAM clock pins,
and took one buffer out of the `aclk` root chain. The flight ECO (`runs/flight_eco.rst`,
from `make eco-record`) added 7 hold buffers, 67 slew and setup buffers
and 2 antenna diodes, resized 29 cells, moved 16 of the base layout's
70,286 placed instances (0.023%) and rerouted 194 nets beside 74 new ones.

Stage times in `release-4` at 8 threads: synthesis 1 min 7 s, placement
6 min, clock tree 27 min, global route 12 min, detailed route 21 min, final
report 3 min 41 s (the flow to GDS 1 h 12 min); clock balance rounds 8, 10
and 9 min, each with its final report; base ECO 15 min with its final
report and GDS 4 min; flight ECO 15 min with its final report and GDS 4
min (beside the base checks); base sign-off 27 min 23 s (its DRC 27 min,
the other checks beside it); flight sign-off 28 min 17 s (its DRC 28 min);
clock report about 3 minutes for each revision; the whole `make signoff`
2 h 54 min.
A second clean clone of the same commit, built beside the run to the
flow's final layout, gave the same database at every stage
(`runs/repeatability.rst`).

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

A draw with `--seed 2` on revision B's patched RTL and bench (run
`mutants-seed2`, `signoff run signoff/korhogo_acq_flight_b.toml --only
mutants --seed 2`) caught 28 of 30 mutants and 20 of 20 in control logic.
Its two survivors lie in logic that revision B shares with the frozen
design, and neither can reach a port in specified operation:

- Survivor 9 inverts bit 10 of the delayed word in the imaginary
  difference of lane 1's second FFT stage. A subtraction's low bits depend
  only on its inputs' low bits, so the mutant changes bits 15:10 of the
  difference only. That word reaches the W128 twiddle multiplier, which
  reads 10 bits of each half. Lane 1 with and without the mutant, simulated
  side by side in a scratch copy for 450,227 cycles of full-scale random
  and extreme samples, differed in the stored words in 142,732 cycles and
  at the lane's outputs in none.
- Survivor 19 inverts bit 6 at the output of the spectrum window's hold
  register in the `aclk` domain, so the bit is wrong on the edge that loads
  it and toggles on each later edge. The register file takes the word
  exactly two `clk` edges after the load, because the request changes only
  on `aclk` edges and a read starts only with the handshake idle, so the
  bit is right again when it is taken. A probe in a scratch copy saw every
  window read of all 12 bench runs (over 13,000) taken two edges after the
  load, with and without the mutant, and both gave BENCH PASS. A read taken
  an odd number of edges later would need `aclk` out of its specified phase
  with `clk`.

Neither has a test, since no specified input shows them. The probes were
not committed.

## What is closed and what is open

Closed:

- Revision B's specification holds its section Flight revision B again
  (function, the DC_WIDTH table, the rule for which sweeps cover the
  window, resets, STOP and writes during a sweep, implementation), with
  the resets list following release 1.3's STOP rule, and the
  specification's accumulator section says that a dwell writes the bank
  that is not the spectrum bank and that only a dwell that reaches its
  peak decision makes it the spectrum bank (commit 9651e2f).
- The clock-power rise of release 1.3 (4.3 mW in sign-off's clock group)
  is traced to the tree step's balance pads: the pad step chose buf_16 and
  buf_8 pads for their delay, and both capture-buffer drivers hung on a
  pad's net made the second pad pass add 204 pads (run record release_8).
  The aclk skew miss is traced to a stray register that the stray-sink
  step's net-name match missed, and the accumulator's lead to a driver
  choice that ran out of delay. The mends are in commits 005610d and
  1e907a0; their signed-off result is open.
- The two misses of trial `clock-fix-3` are traced and mended (run record
  release_9). Base setup: global placement filled the capture channel
  with 1,417 cells of lane 1's W32 multiplier, whose nets then ran round
  the lower capture buffer (-1.594 ns routed at slow); with the channel's
  middle rows at 10% density in global placement and long nets buffered
  at global route (commit e9189da), trial `channel-buffer` routed at
  +0.374 ns and its base ECO passed in one round. clk skew: the routed
  rounds' predictions failed where a taken-out pad gained its whole delay
  and where an SRAM driver's new wire loaded a tree net; commit 68eed2f
  mends both, and the same trial's clock report passed (clk skew 0.163 ns
  at slow).
- The three faults of release 1.3 (design review, rows F1 to F3), in the
  RTL and the reference model, with their tests in the base testbench
  patch (`fllstart` in run `fll`, `dwellstop` in run `resets`, `upperbin`
  in run `detect`). Each test failed on release 1.2's RTL and passes on
  c4155ed. At c4155ed the base revision's lock, design, bench (16 of 16
  items), coverage and mutant checks passed (93.3% and 95.0% caught, the
  three survivors of release 1.2), revision B's lock, design and bench
  passed with its patches rebased, and `.ci/run` on a clean clone passed
  (6 of 6 steps, 18 min).
- The documents brought in line with the design: the specification
  (peak mask, first FLL error, FLL start and timeout edges, lock detector,
  `ho_freq`, STOP and the AXI reset with the 1,100-cycle bound, reset
  lengths), the interface description (STATUS, state codes, bits outside
  fields and register resets, LO and handoff ports, requests that meet a
  change of state), the floorplan notes (the keep-out on the built die) and
  the design review.
- The clock balance rounds no longer hang an SRAM clock driver on the
  output net of a pad that the same round takes out (commit 752471e, run
  record release_6).
- Run `release-6r`'s base setup miss (-0.826 ns at slow in lane 1's W32
  multiplier): the base ECO repairs in rounds, each on the routed
  extraction of the one before, until its check passes, and rounds after
  the first repair setup to 0.2 ns (commits 1aeba9a and 7650f61). In run
  `release-7r` round 2 passed at +0.012 ns, and sign-off read +0.0117 ns
  (run record release_7).
- Run `release-6r`'s SRAM read data pin over its 64 fF load limit: both ECOs
  buffer each SRAM output over 80% of that limit at its driver. The worst
  SRAM output load in release-7r's base layout is 51.45 fF.
- The STA-1651 warnings of the ECO logs were traced: they all come where
  the second mode reads the input extraction again after the first mode's
  repair, on the nets that the repair changed (run record release_7).
- Release 1.3's three layouts in run `release-7r`: SIGNOFF PASS on the
  base (29 checks), flight (30) and revision B (30) layouts, `--release`
  PASS on the base (30) and flight (31) revisions, every own check passing
  but the clock report (run record release_7). `.ci/run` on clean clones
  passed at 1aeba9a (1,301 s) and 786b703 (1,545 s).
- Revision B's stage found no top-level bus net of its plan
  (`core_config[0]`, named for the first time on release 1.3's layout),
  since it escaped brackets only below the top level (commit 786b703).
- Release 1.2's changes to the base and flight revisions, in run
  `release-5`: the spare cells (1,178 cells, 1.57% of the standard-cell
  area, with the floorplan check's spare items and its keep-out fault
  case), the SRAM clock drivers (every lead at slow 0.387 to 0.443 ns on
  both layouts), the setup drop of release 1.1 taken back (+0.592 ns at
  slow, base), power within 1% of release 1.1 (121.6 mW against 122.6),
  and one hand-off SDC for each mode and corner (every views check of both
  revisions at its own corner within 0.05 ps).
- Flight revision B in run `release-5`: its specification, model, RTL and
  testbench patches, its synthesis and patch plan (43 gates, 4 flip-flops,
  3 pin moves), its metal-only ECO on the flight layout (58 spares used,
  no cell added, removed, resized or moved, 82 nets rerouted and 58 new),
  SIGNOFF PASS with every own check, its ECO record, picture
  (`doc/images/release5_flight_b.png`, beside the flight ECO's
  `doc/images/release5_flight.png`) and views, and the integration notes on
  the three revisions and the ID field.
- Release 1.1 rebuilt from commit 4cc6fa8 with sign-off 1.6d (run
  `rebuild-1.1`): all 31 databases, netlists and chain maps the same as
  `release-4`'s by sha1, both GDS the same layout, SIGNOFF PASS on the
  base (30 checks) and flight (31 checks) revisions
  (`runs/old_releases.rst`).
- Repeatability through every revision: the second clean clone
  `rebuild-3` gave the same file at all 34 databases, netlists and chain
  maps compared, and the same layout in the three GDS files.
- Specification, interface description, integration notes, floorplan and
  clocking notes, and the design review table (with the rows H1 to H6 and
  P1 of release 1.1).
- Full RTL at two lanes with its reference model and self-checking testbench
  (12 runs), coverage and mutants passing. The RTL was frozen at c86a799
  and changed since only for the three faults of release 1.3. The testbench
  is the locked one of release 1.0 with the base testbench patch.
- Constraints for the functional and shift modes, synthesis, floorplan, power
  grid, placement (timing-driven), scan stitching, the reset tree, clock
  trees with the clk/aclk balance and the padding of early subtrees, the
  clock balance on the routed layout, routing, the base and flight ECOs and
  GDS, rebuilt by `make` from a clean checkout.
- Both revisions in one run of record, `release-4`: SIGNOFF PASS for the engineering model (29 checks) and for the flight revision (30 checks), including the frozen table, the own
  checks on both (GDS vias, floorplan on the placed and both final layouts,
  clear arcs, scan shift through all eight chains on both layouts, hold
  share, four-state reset simulation, TopMetal2, the ECO checks, the ECO
  record and the clock report). `signoff/pending` is empty.
- `signoff run ... --release` on both configurations in the clone of
  `release-4`: SIGNOFF PASS (30 checks for the base revision, 31 for the
  flight revision).
- Clock-network power: the tree builder gets a buffer list, and the clock
  group fell from 32.9 to 24.7 mW and the block from 131.1 to 122.6 mW
  (`runs/clock_power.rst`), with every release 1.0 figure held.
- A power estimate in the flow from the workload run (`make
  power-estimate`), 130.79 mW against sign-off's 131.11 mW on release 1.0's
  final layout (`runs/power_estimate.rst`), and 122.26 against 122.59 mW (-0.3%) on release 1.1's (`make
  power-compare` in the clone of `release-4`).
- The abstract leaves the keep-out open on Metal1 to Metal3 and obstructs
  the block's own Metal4, Metal5 and TopMetal1 shapes over it. The views
  read-back checks the opening, and `make views-fault` shows it failing on
  an abstract closed over the keep-out and on one without the block's
  Metal4 shapes there. The integration notes say how the monitor is placed
  and list the block's tracks over it. Views of both revisions of
  `release-4` pass every read-back.
- Repeatability: a clean rebuild did not repeat because the reset tree
  destroyed old nets in the order of their handles, which gave its new nets
  other numbers in each run, and the routers follow net order. With the nets
  destroyed in name order, a second clean clone of e9f94f3 (`rebuild-2`)
  gave the same database as `release-4` at every stage from placement to
  the flow's final layout (`runs/repeatability.rst`).
- `make flight-image`: the picture read the tee'd log of `make eco-record`,
  which a second make starting the record on the same folder empties at
  once. The record script now writes its own file and renames it into place.
  A staged race failed 3 of 3 times before and passed 3 of 3 after. The
  picture outlines and names the SRAMs, fills the keep-out in blue and
  marks hold buffers with red dots, slew and setup buffers with yellow
  triangles, cells resized in place with cyan squares, moved cells with
  magenta diamonds and antenna diodes with green crosses.
- The repeated code of release 1.0 is factored: the routed-database load,
  the flight ECO's legalisation and reroute, the SRAM clock pad and the
  SRAM pin split, and the views session setup. Clock round 1, the base ECO
  and the flight ECO gave byte-identical databases on release 1.0's inputs
  before and after.

Open:

- **No run of record of the mended flow.** Release 1.3's signed-off
  layouts (run `release-7r`) miss two targets of the own clock report at
  slow: aclk skew 0.215 ns (base) and 0.214 ns (flight) against 0.200 ns,
  and the accumulator's port A lead 0.530 ns against 0.3 to 0.5 ns;
  revision B's clock report and `--release` run were not made. The causes
  are mended in the flow (run records release_8 and release_9), and the
  trial `channel-buffer` met every own clock target, setup and hold on the
  base layout (figures above), but it is a trial: its placement ran at 4
  threads, its flow layout came from the scripts of commit e9189da and its
  clock rounds from those of 68eed2f, and only the base revision was built,
  with six of sign-off's checks. No clean run of record at one commit was
  made, so none of the three revisions of the mended flow is signed off,
  and neither its views nor a second clone for repeatability were built.
- **Revision B's clock leaf choice.** The nearest-leaf clock choice for revision B's new
  flip-flops (commit 2dfdae4, taken back in 04cafc8 because the run of
  record had started without it) is not in the release. With the released
  choice, the sequencer's new flip-flop takes the clock leaf of a
  reference register up to 116 um away: on the flight layout of trial
  run `spares-2` that made a clk skew of 0.204 ns at slow, over the 0.200
  ns limit; on run `release-5`'s layout it gave 0.173 ns, under it. The
  margin therefore depends on the layout (design review, row B11).
- The base ECO holds nets that break the fanout limit only through antenna
  diodes from repair_design, and so from its slew repair as well: in
  `release-5` the worst base transition is 0.945 ns at slow on such a net,
  within the 1.0 ns limit but twice release 1.1's 0.457 ns. The flight
  ECO's repair at the driver keeps the flight revision at 0.630 ns.
- Revision B's dead-logic tie-off (design review, row B7) has not been
  exercised: the real patch leaves no old cell without a load.
- Release 1.0 (ae37f8f) rebuilt from its commit (run `rebuild-1.0`) signs
  off its base revision but not its flight revision: the flight ECO on the
  rebuilt layout left setup at -0.016 ns at slow on the `ho_release` input
  to `u_seq/ho_freq[19]`. Release 1.0's flow gives another layout on every
  clean build (`runs/repeatability.rst`), and its commit can't change.
  The flows of releases 1.1 and 1.2 gave the same layout in every clean
  rebuild made so far (`rebuild-2`, `rebuild-3`, `rebuild-1.1`).
- The two survivors of the `--seed 2` mutant draw (run `mutants-seed2`)
  have no test: each changes nothing at a port in specified operation (see
  the mutant survivors above).
- **Power target of 115.0 mW: missed, and release 1.2's 121.6 mW not yet
  regained.** The best signed-off figure is 121.6 mW for the base revision
  (run `release-5`, release 1.2). Release 1.3's signed-off base layout
  gives 125.9 mW, with 28.1 mW in the clock network against release 1.2's
  23.8 mW; the rise was traced to the tree step's balance pads (run record
  release_8). The mended flow's trial `channel-buffer` gives 122.16 mW,
  with 24.61 mW in sign-off's clock group (trial `clock-fix-3`, on the
  old placement: 120.89 and 23.15 mW): on the new placement the tree step
  placed 157 more pads and 22 more leaves, and the narrower routed window
  113 more pads (run record release_9). Recovering power on the data path
  in the base ECO (trial `recover-power`) gained 0.25 mW and broke the
  transition limit, so it was not taken. Four attempts at a lighter tree were
  made at the tree step (`runs/clock_power.rst`). buf_2 leaves under buf_8
  branches with release 1.0's steps left 0.427 ns of spread after 605
  balance pads (T3). Without the across-SRAM move they left 0.375 ns after
  421 pads (T4). buf_2 for every leaf, sized by slew, left 0.444 ns (Q17).
  buf_8 branches under the stock topology balanced to 0.168 ns, but with
  396 pads and only 1.4 mW below the released tree in the estimate (T6).
  What limits it: about 800 leaves are set by the fanout limit of 8, and
  a weaker tree is balanced by pads that cost what the weaker buffers save.
  A clock network near 16 mW needs a tree balanced by its structure rather
  than by pads after the tree builder, which is not built in this release.
- The mutant survivor of the lane clock gate's test enable has no committed
  test (see above). It differs from the design only in power, and the bench
  may not reach inside the design.
- `duplicates` lists 87 pairs at 786b703, as at 752471e (the ECO rounds
  and the load limit added none): the 85 of 52e9e86 and two of
  shape alone that the mends added (the peak unit's new reset block, shaped
  like a lane's, and two neighbouring checks of the model test). Revision
  B's pairs with the flight revision's code were factored in 52e9e86, and
  its stages, records and pictures gave release-5's files again
  (`runs/shared_code.rst`). Pairs stay in the RTL and the locked testbench
  and in base flow scripts (the clock leaves, the reset tree, the floorplan
  check beside the ECO record's pin edge test), which were not taken up.
- `duplicates` lists three older pairs that stay: the two netlist simulations
  (`scripts/power_activity.py` and `scripts/scan_shift_sim.py`, cell model
  collection; `scripts/power_cells.v` and `scripts/scan_shift_sim.v`,
  two-state and four-state models of the same cells) and the two fault
  cases of `power.mk`. The simulators need models of different kinds.
- Repeatability is shown at 8 threads on this machine only.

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
