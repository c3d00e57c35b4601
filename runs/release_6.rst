Release 1.3 run from a clean checkout: release-6
================================================

Release 1.3 mends three faults of pull-in and STOP that the engineering
model, the flight revision and revision B shared. The RTL changed, so the
three layouts were built again from synthesis. Run ``release-6`` is one
``make signoff SIGNOFF_ARGS=--record`` on a fresh clone of commit c4155ed,
with an empty build folder, an empty HOME and only the tool paths in the
environment, started at 23:02 and not restarted.

The first start stopped in the first clock balance round on a fault of the
round's script. With the fix (commit 752471e) the same make was started
again in the same clone (run ``release-6r``) and took up at the clock
rounds. The base revision gives SIGNOFF FAIL on setup and on slew and
capacitance, the flight revision's ECO check passes at every corner, and
revision B's stage had not run when the work was committed. Release 1.3
is therefore not signed off.

The faults
----------

Each fault has a test in the base testbench patch, and each test failed on
the RTL of release 1.2 (commit 0aaacf9) and passes on c4155ed. The figures
below come from those tests and from scratch simulations of the same cases
that were not committed.

- **FLL start (design review, row F1).** The sequencer raised the FLL's run
  flag at the edge that ends the pull-in settle time, and the FLL used what
  its error pipeline already held. The lock counter counted the errors of
  rows taken up to four edges before the FLL start, the integrator added
  their steps, and the proportional term reached the LO word with no gate.
  With SETTLE 20, zero rows up to the end of the settle time and a tone 20
  bins off after it, release 1.2 locked at LOCK_COUNT 1 to 4 (23 to 26
  edges after the base word was taken). The valid bit now enters the
  pipeline gated by the run flag one edge late. Every LOCK_COUNT now times
  out at T + 220, and with a tone in the settle rows the LO word holds the
  base word until edge T + 27, when the error of row T + 21 reaches it (run
  ``fll,fllstart``).
- **STOP during capture (row F2).** Capture restarts a record at row 0 after
  every invalid row, and the sequencer left a dwell only on its decision,
  so with ``adc_valid`` low, or low once in 200 rows, the block stayed in
  dwell after a STOP or an AXI reset until ``rst_n``. A STOP or an AXI reset
  now ends a dwell with a record still to capture at the edge that takes
  it, with no decision and no event, and the power unit clears its frame
  mask while the lanes are stopped, so no write of the aborted dwell goes
  on in idle. A dwell whose capture is complete still completes. Its worst
  case, a STOP taken one edge after the last row is written, is 1,093
  cycles to idle (two records still to transform, the lane latency of 143,
  the power unit's four registers, the search with the bin-64 slot and the
  39-step threshold product), simulated over 256 alignments of capture and
  transform at RECORDS 1 and 15. The specification states 1,100. The test
  (run ``resets,dwellstop``) saw idle within 11 cycles after the command
  in the three aborted cases and 763 cycles for a dwell whose record was
  captured.
- **Bin 64 (row F3).** Bin 64 counted as -64 in the window mask and the
  base word. A tone 63.82 bins above the LO in an upward sweep with a
  receiver filter that removes beats beyond 64 bins was handed off at
  0x204000, 127.8 bins from the tone, where the FLL error is zero. The peak
  unit now holds bin 64 and bin 65's sum, decides the side when bin 63
  passes and enters bin 64 into the search after bin 127 with its side's
  mask, and the sequencer takes the same side for the base word. The same
  case now gives a base word of 0x224000 and ``ho_freq`` 0x223F43 (run
  ``detect,upperbin``, which also checks that equal neighbours put bin 64
  on the upper side).

The patch changes three expectations of the frozen tests that the new rules
contradict: the window read after an AXI reset during a dwell's capture in
``resets`` (now SLVERR, no dwell having completed), the STOP in a burst-mode
dwell in ``registers`` (now the window and the peak registers keep the last
completed dwell), and the bin-64 counts in ``edges`` and ``dcexcl``.
Revision B's test ``dcreset`` now takes its AXI reset after the dwell's
record is captured, since an earlier one would end that dwell at once.

Before the run, on c4155ed: ``signoff run ... --only
lock,design,bench,coverage,mutants`` on the base revision passed (16 of 16
bench items, 93.3% of all mutants and 95.0% of control mutants caught,
the same three survivors as release 1.2), revision B's lock, design and
bench passed (16 of 16), and the trial synthesis and placement of the
mended RTL gave 63,088 cells, 53.13% utilization at floorplan and +0.151
ns of setup at slow after placement (trial on the working tree, not
committed).

Flow
----

From the logs of the first start: synthesis and floorplan to 23:03,
placement 23:10, clock tree 23:33, global route 23:44, detailed route 00:06,
the flow's GDS at 00:10 (1 h 8 min at 8 threads, with CI beside it).

    Synthesis: 63,023 cells, 60,314 logic cells, 850,857 um2
    Floorplan: die 2081.76 x 1391.04 um, utilization 53.12%
    Reset tree: core_rst_n, 5705 sinks, 4 levels below the root, 819 buffers
    Placed timing: setup WNS 0.132 ns, TNS 0.000 ns (slow), hold WNS -0.248 ns (fast)
    Stage timing: 5_1_grt slow setup WNS -0.777 TNS -7.917 hold WNS 0.236 TNS 0.000
    Stage timing: 6_final slow setup WNS -0.730 TNS -5.622 hold WNS 0.221 TNS 0.000

Release 1.2's layout had +0.138 ns at placement. The setup miss after
global route lies in lane 1's W32 twiddle multiplier, whose cells the placer
spread over about 400 um: the worst path drives 0.195 pF from a nand2_2
(0.951 ns of transition) and 0.129 pF from another across 370 um. The
global-route repair, which resizes and swaps but does not buffer, took it
from -1.186 to -0.705 ns. The base ECO repairs it: run on a copy of the
flow's final database (trial ``eco-trial-6``, not part of the run), its
slew repair at the driver and setup repair gave +0.117 ns at slow before
its reroute. The trial routed its changes and then stopped
for a file that its copy lacked, so its routed figure was not read.

Clock round 1 and the fix
-------------------------

The first start stopped at 00:18 in the final report of clock round 1,
1 h 16 min in (status 2):

    Error: final_report.tcl, 20 basic_string: construction from null is not valid

``write_verilog`` met two pins, the inputs of ``clkdrv_u_capture_u_buffer_0``
and ``_1``, connected to a net that no longer existed. The round had
planned both SRAM clock drivers onto ``clkpad_361_net`` (predicted leads
0.424 and 0.425 ns with buf_4), then taken ``clkpad_361`` out of the tree,
which destroys its output net, and only then connected the drivers to the
planned net's handle:

    Clock balance: u_capture/u_buffer_0/u_macro leads predicted 0.458 ns with sg13g2_buf_8 on clkpad_361_net, 0.424 ns with sg13g2_buf_4 on clkpad_361_net
    Clock balance: clkpad_361 taken out, subtree 3.128 to 3.227 ns, predicted gain 0.111 ns
    Clock balance: clkdrv_u_capture_u_buffer_0 as sg13g2_buf_4 on x%...

No earlier run had planned a driver onto a pad that the same round took
out. Commit 752471e hangs the drivers before the pads are edited, so a
removed pad hands a driver to its input net like any other load. In round 1
of the resumed run the two drivers went onto ``clkpad_361_net`` and from
there to its input net, ``clknet_5_9_0_clk_regs``, with leads of 0.308 and
0.315 ns in the round's report against the 0.424 and 0.425 ns predicted,
so the plan's prediction does not hold for a driver whose net loses its
pad. The commit changes only
``flow/eco_clock.tcl``, which no stage of the flow before the clock rounds
reads, so the flow's databases of the first start stand for that commit
too. The make was started again in the same clone at 752471e at 00:44
(run ``release-6r``), and it took up at the clock rounds.

Resumed run
-----------

Clock balance at the slow corner, on each layout's extraction (own clock
balance log and the rounds' SRAM clock reports):

============ ============== ===========================================
Round        clk spread     SRAM leads after the round, ns
             before, ns
============ ============== ===========================================
1            0.366          0.308 to 0.442
2            0.300          0.315 to 0.492
3            0.188          0.371 to 0.496
============ ============== ===========================================

The accumulator's lead ends at 0.496 ns in the round's report, 4 ps under
the window's bound, against 0.387 to 0.443 ns for every SRAM in release
1.2.

The base ECO (its final report at 01:50) repaired setup on its estimates
from -0.767 to +0.102 ns at slow: repair_design inserted 20 buffers and
resized 9 cells, 2 unchanged nets over the slew limit got a buffer at the
driver, and the setup repair resized 22 cells and swapped pins on 6. It
moved 18 of 72,344 instances. After its reroute the flow's report gave
-0.826 ns, and its check failed at the slow corner:

    ECO CHECK func slow setup_wns -0.826 hold_wns 0.106 ... max_slew 1.040 slew_limit 1.000 slew_violations 3 unannotated 0 FAIL

The worst path runs from ``u_lane_1/u_stage_4/data_out[7]`` through lane
1's W32 twiddle multiplier to ``imag_cosine_high[18]``. Its nand2_2
``_10859_`` at (460, 491) um drives 0.211 pF with 1.03 ns of transition to
loads at (459, 684) and (462, 677), and ``_10887_`` drives 0.128 pF to a
buffer at (825, 835). The capture buffer ``u_capture/u_buffer_0`` stands
at x 21 to 805 um and y 522 to 640 um, between them, and blocks Metal1 to
Metal4, so both nets go round it. The multiplier's 6,583 cells spread over
x 20 to 991 um and y 227 to 934 um. The ECO's load of the routed
extraction warns 744 times that the extraction puts a pin on another net
(STA-1651), 156 of them in that multiplier. The clock rounds' loads give
none. This was not traced.

The base sign-off (``signoff run signoff/korhogo_acq.toml -j 8 --record``)
passed lock, design, size, structure, equivalence, placement, crossings,
antenna, grid, macros, parasitics and corners, and failed:

    fail setup/func/slow_1p08V_125C: -0.82607 ns (at least 0), u_lane_1/u_stage_4/data_out[7]$_DFF_PN0_/Q to u_lane_1/u_twiddle_32/imag_cosine_high[18]$_DFF_PN0_/D; 10 of 12360 endpoints miss, by 4.99 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst u_lane_1/u_twiddle_32/_10883_/A 1.04 ns (at most 1)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_capture/u_buffer_0/u_macro/A_DOUT[49] 65.09 fF (at most 64)

Every other check passed, DRC (35 min) and LVS among them, and the
verdict was SIGNOFF FAIL, 27 passed, failed slack and electrical. The gate
simulation ran all 12 bench runs of the patched bench on both netlists
from each start (24 of 24 items).

The flight ECO (on the base ECO's layout, with its 0.75 ns limit) buffered
13 nets over its slew target at their drivers, moved 24 of 72,375
instances, and its check passed at every corner of both modes:

    ECO CHECK func_flight slow setup_wns 0.056 hold_wns 0.135 ... max_slew 0.493 slew_limit 0.595 slew_violations 0 unannotated 0 PASS
    ECO CHECK func_flight fast setup_wns 2.580 hold_wns 0.049 ... max_slew 0.240 slew_limit 0.380 slew_violations 0 unannotated 0 PASS

The flight sign-off passed slack (42 of 42 items), lock, design, size,
structure, equivalence, placement, the frozen table, grid, antenna,
parasitics, bench, corners, crossings, macros, constraints, exceptions,
clocks, SDC and LVS by 02:36, and failed electrical on the capture
buffer's read data pin (65.08 fF, limit 64 fF), which neither ECO treats.
Its DRC passed at 02:57, and the verdict was SIGNOFF FAIL, 29 passed,
failed electrical.

Trials beside the run
---------------------

Two trials ran the base ECO script by hand on copies of the run's
databases, outside make, at 4 threads:

- ``eco-trial-6``, on the flow's final layout before the clock rounds:
  -0.730 ns before, +0.117 ns repaired on estimates. It routed and then
  stopped for a file that its copy lacked, so no routed figure was read.
- ``eco-twice-6``, on the base ECO's own result: -0.826 ns before, +0.096
  ns on estimates, -0.074 ns routed (flow report).

A second pass on the routed extraction thus took back 0.75 ns of the 0.83
ns, and the flight ECO's buffers at the driver all of it.

What was not run
----------------

- Revision B's synthesis, patch plan, metal-only stage, own checks and
  sign-off on the new flight layout, and the ``--release`` runs.
- The views of the new layouts.
- A second clean clone for repeatability.
- The base revision's own checks after the ECO check (the make runs them
  in turn and had not reached all of them when the work was committed).

Read later
----------

The clock reports that the run wrote after the base and flight sign-offs
were not read when this record was written. Both missed two targets at
slow: aclk skew 0.214 ns (limit 0.200 ns) and the accumulator's port A
clock lead 0.531 ns (base) and 0.532 ns (flight) against the 0.3 to 0.5 ns
window. Run record release_7 gives their causes and the follow-up.
