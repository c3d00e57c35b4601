Release 1.0 run from a clean checkout: release-3
================================================

Run ``release-3`` is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of the repository, with an empty build folder, an empty HOME and only the
tool paths in the environment. It rebuilt both revisions from the committed
files: synthesis to GDS in ``build/flow``, three rounds of clock balance on
the routed layout in ``build/flow-clock-1`` to ``-3``, the base ECO in
``build/flow-eco``, the own checks and the sign-off of the base revision,
the flight ECO in ``build/flow-flight`` (beside the base checks), and the
own checks and the sign-off of the flight revision.

How the run was made:

- The clone was made at commit 4c9e5b6 at 10:03, and ``make gds`` built
  the flow from synthesis to GDS (1 h 6 min).
- The clone was then brought forward to commit 36a79f7, and ``make signoff
  SIGNOFF_ARGS=--record`` started at 11:12. Its first clock balance round
  showed the rule for a taken-out pad to be too hopeful, and a trial showed
  that the base ECO did not time the shift mode alone. The run was stopped
  in its second round.
- At commit 50e8b0a it started again at 11:35 and was stopped in its second
  round, when the first round's result showed a stale cell handle (two pads
  in series ahead of ``clkpad_27``).
- At commit 425519e it started again at 11:53 and ran to the end. A minute
  later the clone was moved to commit cda76ee, which has the same files and
  a corrected commit message. Every step after the flow ran once, from the first clock balance
  round on.

Between 4c9e5b6 and cda76ee no input of a flow stage changed (the
Makefile, the ECO and clock balance scripts and documents did), so
``make signoff`` found the flow up to date and took the flow's layout as it
stood. The views were built in the same clone (``make -j2 views-base``
while the base sign-off ran, ``make -j2 views-flight`` after both sign-off
runs).

Flow
----

From the logs::

    Reset tree: 925 placement buffers removed from core_rst_n
    Reset tree: core_rst_n, 5631 sinks, 4 levels below the root, 806 buffers
    Stage timing: 4_cts slow setup WNS 0.149 TNS 0.000 hold WNS 0.192 TNS 0.000
    Stage timing: 5_1_grt slow setup WNS -0.118 TNS -0.401 hold WNS 0.301 TNS 0.000
    Stage timing: 6_final slow setup WNS 0.522 TNS 0.000 hold WNS 0.182 TNS 0.000
    Stage timing: 6_final fast setup WNS 2.505 TNS 0.000 hold WNS 0.025 TNS 0.000

The placement, tree step and global route gave the figures of
``release-2``, which had the same inputs, but the routed layout is not the
same database: the reset tree's buffer names and the instance count of the
final DEF (151,414 against 151,428) differ. Detailed routing ended with 0
violations.

Clock balance
-------------

The three rounds are described in ``runs/clock_skew.rst``. Own clock
report at the slow corner: 0.299 ns of ``clk`` skew on the flow's layout,
then 0.200, 0.157 and 0.148 ns after the rounds. Each round took 12 to 18
minutes, with its final report.

Base ECO
--------

::

    Stage timing: eco_before slow setup WNS 0.592 TNS 0.000 hold WNS 0.106 TNS 0.000
    Stage timing: eco_before fast setup WNS 2.577 TNS 0.000 hold WNS 0.042 TNS 0.000
    [INFO RSZ-0034] Found 12 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 15 buffers in 13 nets.
    ECO: 10 macro pins over 0.476 ns, 80% of their own limit of 0.5952 ns
    ECO: 5 unchanged nets over the slew limit, each buffered at its driver
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack min 0.00
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 24 cells new, resized or moved, 41 nets touched, 18 wires removed

The shift mode, timed alone, had no hold slack left at some corner and got
two hold buffers. The ECO's check, each mode alone at each corner
(``build/flow-eco/check/summary.txt``)::

    ECO CHECK func slow setup_wns 0.614 hold_wns 0.105 recovery_wns 3.129 removal_wns 1.513 max_slew 0.477 slew_limit 0.595 slew_violations 0 unannotated 0 PASS
    ECO CHECK shift slow setup_wns 13.034 hold_wns 0.217 recovery_wns 23.323 removal_wns 1.344 max_slew 0.477 slew_limit 0.595 slew_violations 0 unannotated 0 PASS
    ECO CHECK func typ setup_wns 1.977 hold_wns 0.134 recovery_wns 4.720 removal_wns 0.910 max_slew 0.302 slew_limit 0.476 slew_violations 0 unannotated 0 PASS
    ECO CHECK shift typ setup_wns 14.100 hold_wns 0.134 recovery_wns 24.985 removal_wns 0.787 max_slew 0.302 slew_limit 0.476 slew_violations 0 unannotated 0 PASS
    ECO CHECK func fast setup_wns 2.577 hold_wns 0.056 recovery_wns 5.596 removal_wns 0.582 max_slew 0.202 slew_limit 0.380 slew_violations 0 unannotated 0 PASS
    ECO CHECK shift fast setup_wns 14.711 hold_wns 0.058 recovery_wns 25.914 removal_wns 0.478 max_slew 0.202 slew_limit 0.380 slew_violations 0 unannotated 0 PASS

Base sign-off
-------------

::

    SIGNOFF PASS korhogo_acq: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Its setup and hold slacks equal the ECO check's above to the picosecond,
in both modes at every corner (func setup +0.614, +1.977, +2.577 ns, hold
+0.105, +0.134, +0.056 ns; shift setup +13.034, +14.100, +14.711 ns, hold
+0.217, +0.134, +0.058 ns, at slow, typical and fast). Other figures: 70,163
placed cells, 1,016,363 um2 of standard cells, 61.30% utilization, DRC
(33 minutes) and LVS clean, 0 router violations, static drop 0.227%
(2.7 mV), 131.1 mW in the workload run, clock-pin slew 89 ps at typical.

Own checks on the base layout, all passed: GDS vias, floorplan on the
placed and the final layout, clear arcs (93 output ports), scan shift
through all eight chains, hold share (1.38% of the standard-cell area),
four-state reset simulation, TopMetal2 (no shapes), and the clock report:

=========================== ============== ============== ==============
Figure                      slow           typical        fast
=========================== ============== ============== ==============
clk skew (target 0.200)     0.149          0.132          0.129
aclk skew                   0.031          0.024          0.022
clk/aclk offset (0.100)     +0.037         +0.039         +0.033
SRAM leads (0.3 to 0.5)     0.358-0.465    0.225-0.297    0.152-0.200
Worst tree transition       0.300          0.251          0.215
=========================== ============== ============== ==============

The targets are judged at the slow corner. The worst tree transition is at
``clkbuf_leaf_124_clk_regs/A``, on the long tree net that fed two pads
which the first balance round took out.

Flight revision
---------------

The flight ECO ran beside the base checks (``runs/flight_eco.rst``), and
its check of each mode alone at each corner passed::

    ECO CHECK func_flight slow setup_wns 0.624 hold_wns 0.095 recovery_wns 3.118 removal_wns 1.497 max_slew 0.467 slew_limit 0.595 slew_violations 0 unannotated 0 PASS
    ECO CHECK func_flight fast setup_wns 2.577 hold_wns 0.051 recovery_wns 5.591 removal_wns 0.563 max_slew 0.183 slew_limit 0.380 slew_violations 0 unannotated 0 PASS
    ECO CHECK shift_flight fast setup_wns 14.710 hold_wns 0.052 recovery_wns 25.914 removal_wns 0.458 max_slew 0.183 slew_limit 0.380 slew_violations 0 unannotated 0 PASS

In the first flight sign-off, inside ``make signoff``, every check that had
ended had passed but for one item of electrical::

    FAIL  electrical   19 of 20 items passed, 218 s
            fail pending/*: nothing fails under the pending row korhogo_acq_flight:electrical: remove the row

The row was release-2's, for the two SRAM data inputs that the flight ECO
now buffers. It was stopped in its DRC, the pending list was emptied
(commit 0087e37, which changes only ``signoff/pending``), and ``make
signoff-flight SIGNOFF_ARGS=--record`` ran in the same clone: the flight
ECO, its check and the base layout were up to date, and the own checks of
the flight layout, the ECO record, the sign-off and the clock report ran
again::

    PASS  electrical   19 of 19 items passed, 222 s
    PASS  frozen       6 of 6 items passed, 302 s
    PASS  drc          3 of 3 items passed, 2568 s
    SIGNOFF PASS korhogo_acq_flight: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Its setup and hold slacks equal the flight ECO check's to the picosecond
(func setup +0.624, +1.989, +2.577 ns, hold +0.095, +0.129, +0.051 ns;
shift setup +13.031, +14.098, +14.710 ns, hold +0.230, +0.129, +0.052 ns,
at slow, typical and fast). The worst transition is 0.467 ns at
``u_capture/u_buffer_0/u_macro/A_DIN[13]`` at slow (limit 0.5952 ns), and
no pin is over 0.75 ns. Other figures: 70,252 placed cells, 1,018,163 um2
of standard cells, 61.37% utilization, 16 moved cells, DRC (43 minutes,
beside the base release check and CI) and LVS clean, static drop 0.227%,
131.2 mW. The frozen check found no change to ports, logic, clock tree,
pins, pin order or outline.

Own checks on the flight layout, all passed: the ECO check above, GDS vias,
floorplan (macros, keep-out, pin sides and layers), scan shift through all
eight chains, hold share (1.39%), TopMetal2 and the ECO record. The clock
report on the frozen tree gave 0.152 ns of ``clk`` skew at slow (0.132 and
0.129 ns at typical and fast), an offset of +0.037 ns, SRAM leads of 0.358
to 0.465 ns and a worst tree transition of 0.300 ns.

The whole ``make signoff-flight`` took 49 minutes.

Release checks and views
------------------------

- ``signoff run signoff/korhogo_acq.toml --release -j 6`` in the clone
  after the base sign-off: SIGNOFF PASS, 29 checks including record, in
  16 min 8 s.
- ``signoff run signoff/korhogo_acq_flight.toml --release -j 8`` after the
  flight sign-off: SIGNOFF PASS, 30 checks including record, in 11 min 6 s.
- ``make -j2 views-base`` (4 min 44 s) and ``make -j2 views-flight`` (5 min
  9 s): every view written and read back (``doc/integration.rst``).
- The flight picture was made by ``flow/flight_image.tcl`` on the run's
  ECO record. ``make flight-image`` in the clone stopped once with "the
  record lists no added cell" right after it had written the record again;
  the same script on the same record, run alone, marked 89 cells. The
  cause was not found.
