Spare cells and SRAM clock drivers, trial runs
==============================================

Release 1.2 adds spare cells to the base layout (Korhogo-ACQ floorplan and
clocking, Spare cells) and gives each SRAM's clock pins a driver of its own
(Clock trees). Two trial runs took them through the flow before any run of
record: ``spares-1`` and ``spares-2``, each a clean clone with the changes
that were uncommitted at its start, at 8 threads.

Spare clock pins left open (spares-1)
-------------------------------------

The first spare script tied every input that the LEF types as a signal.
The LEF types a flip-flop's clock pin as a clock, so the 80 spare
flip-flops kept an open clock pin. Two sign-off runs on the trial layouts
showed it::

    FAIL  structure  fail undriven: 80 undriven nets and pins not listed ...:
                     spare_clkrst_g39_sdfrbpq_1_0.CLK, ...
    FAIL  constrained fail registers: 80 registers are clocked in no mode:
                     spare_grid_g28_sdfrbpq_1_1/CLK, ...

We first read this as sign-off refusing a register with a tied clock, and
tried the spare flip-flops behind a spare clock gate held off by tied
enables. That passed the early run, but only because the gate's output is
a constant too. An early run on the same placement with the clock pins on
a tie cell passed as well::

    PASS  constrained  19 of 19 items passed, 83 s

So the clock pins are tied low like every other spare input, as the plan
had them, and the gates went again. The floorplan check now counts a
spare with an open input as not free, and the scan simulation accepts a
flip-flop outside the chains only when its clock, data, scan and reset pins
are all on spare tie nets. ``spares-1`` also stopped at the flight ECO,
whose walk of the clock nets from every register clock pin met the open
pins (``get_property NULL is not an object``); with the pins tied, the walk
ends at the tie cell.

Placement
---------

``spares-2`` was a clone of 58aaf50 with the flow scripts of later commits
copied in before each stage ran: the spare script of 581c02e before
placement, the ECO and clock balance changes of 6148766 and the loop fix of
eb232b0 (below) before the clock rounds. On its global placement the script
placed 38 groups: 28 on the 7 by 5 grid (seven
grid points fell on the keep-out or the SRAM bands with no free place
within half a pitch) and 10 at the control units. The floorplan check on
the placed database::

    PASS  spare/mix        38 groups, 0 off the mix
    PASS  spare/regions    groups by region: clkrst 1, fll 2, peak 2, seq 3, regs 2, grid 28
    PASS  spare/area       14962 um2, 1.57% of the standard-cell area
    PASS  spare/placement  0 spares in the keep-out or within two halos of an SRAM
    PASS  spare/ties       0 free spares with an open input, 0 ties over the fanout limit

With a group radius of 20 um, detailed placement of ``spares-1`` pushed two
delay cells of one group into the accumulator's reserve band, and the check
failed them. The radius is 35 um since.

SRAM clock leads
----------------

The tree step hangs each SRAM's driver on the tree net and size whose lead
lies nearest 0.4 ns, and each routed round may move it to another net
within 250 um or change its size. Leads in ns at the slow corner, from the
flow's own report (``6_final_sram_clocks.rpt`` after the third round):

===================== ========= ========= ======== ======== ==========
SRAM                  release-4 spares-1  spares-1 spares-2 spares-2r4
                      final     tree step round 3  round 3  round 4
===================== ========= ========= ======== ======== ==========
u_capture/u_buffer_0  0.497     0.431     0.363    0.397    0.397
u_capture/u_buffer_1  0.497     0.390     0.398    0.392    0.392
u_lane_0/u_delay_32   0.401     0.415     0.396    0.437    0.437
u_lane_0/u_delay_64   0.495     0.357     0.356    0.408    0.408
u_lane_1/u_delay_32   0.458     0.328     0.353    0.355    0.359
u_lane_1/u_delay_64   0.439     0.434     0.461    0.485    0.360
u_power/u_accumulator 0.306     0.377     0.400    0.398    0.397
===================== ========= ========= ======== ======== ==========

In ``spares-1`` every lead ended between 0.353 and 0.461 ns, where
release-4 had the accumulator at 0.306 and both capture buffers at 0.497
ns in the same report. In ``spares-2`` lane 1's 64-word SRAM ended at 0.485
ns, 15 ps from the bound. Round 3 had predicted 0.493 and found nothing
nearer 0.4 ns: the buffer sizes move the lead by about 30 ps, and every
later tree net in reach was full. The driver list therefore got the two
shortest delay cells (commit 06738f1). A fourth round with that list, run
by hand on round 3's layout of ``spares-2`` (``spares-2r4``), chose
dlygate4sd1_1 on the same net, predicted 0.363 ns and measured 0.360 ns
after routing, with every lead between 0.359 and 0.437 ns::

    Clock balance: u_lane_1/u_delay_64/u_macro leads predicted 0.491/0.480 ns with
      sg13g2_buf_4 on clknet_3_2_1_u_lane_1\/lane_clk, 0.363/0.352 ns with
      sg13g2_dlygate4sd1_1 on clknet_3_2_1_u_lane_1\/lane_clk

The delay cell drives the two clock pins with a 0.15 ns transition at the
slow corner.

Round 1 of ``spares-2`` hung the accumulator's driver on its own output
net, since that net lies below the tree's root like any other, and the
timer then saw no clock at the accumulator (arrival -INF), which stopped
round 2 with a domain error. The drivers' own nets are no candidates any
more (commit eb232b0), and the rounds were run again from the routed flow.

Sign-off of spares-2
--------------------

``make signoff-revisions`` in the clone of ``spares-2`` (the flow, three
clock rounds, base and flight ECOs with the scripts above) ran both
sign-offs and every own check. Both revisions passed every check but
``record``, whose figures stand for release 1.1: the setup slack moved by
more than its 2% of the period, upward::

    FAIL  record  fail setup_slack_ns: 0.60272, recorded as 0.42291 (within 0.15)
    SIGNOFF FAIL korhogo_acq_flight (not signed off): 29 passed; failed: record
    SIGNOFF FAIL korhogo_acq (not signed off): 28 passed; failed: record

The lock check had nothing to compare in that clone, which stood outside
the project's folder. Every own check passed: the floorplan check on the
placed and both final layouts (spares included), the GDS check, clear arcs,
the scan shift through all eight chains, hold share, four-state reset,
TopMetal2 and the clock report of both revisions.

================================ ============ ============ ============
Figure (sign-off)                release-4    spares-2     spares-2
                                 base         base         flight
================================ ============ ============ ============
func setup, slow/typ/fast (ns)   +0.434/2.043 +0.653/2.089 +0.603/2.078
                                 /2.563       /2.581       /2.581
func hold, slow/typ/fast (ns)    +0.122/0.133 +0.232/0.149 +0.212/0.129
                                 /0.058       /0.067       /0.052
shift hold, slow/typ/fast (ns)   +0.259/0.148 +0.249/0.141 +0.265/0.140
                                 /0.067       /0.064       /0.061
Power, workload (mW)             122.6        121.5        121.6
Clock network (mW)               24.7         23.7         23.7
IR drop (% of VDD)               0.29         0.22         0.22
Placed cells                     70,279       71,390       71,480
Clock-pin slew, typical (ps)     91           88           87
clk skew at slow, own report     0.147        0.152        0.158
Flight ECO moved cells           16           n/a          18
================================ ============ ============ ============

- Setup at slow came back to +0.653 ns, above release-3's +0.614, with
  the two fixes of run record setup_drop in.
- Power is 0.9% under release-4's, within the 1% that the spares may cost.
- The worst base transition is 0.912 ns at a scan input
  (``u_capture/adc_word[20]/SCD``) against 0.457 ns in release-4. The net
  breaks the fanout limit only through its antenna diodes, so the base ECO
  now holds it from repair_design altogether, slew repair included. It
  meets the 1.0 ns limit; the flight ECO's repair at the driver took it to
  0.622 ns. This is open.
- In the own clock report on sign-off's extraction, lane 1's 64-word SRAM
  leads by 0.497 and 0.486 ns (ports A and B), 3 ps under the bound, the
  case that the delay cells of commit 06738f1 are for.

Not checked here
----------------

The trial runs are not runs of record. ``spares-1`` carries the open clock
pins and stopped at the flight ECO. ``spares-2`` ran before the delay cells
joined the SRAM driver list, so its rounds are not those of the present
scripts, and no second clone was built beside it. Revision B was taken
through its metal-only ECO on ``spares-2``'s flight layout outside this
run; that stage does not pass yet (README, Open).
