Release 1.3 run of record: release-7
====================================

Run ``release-6r`` (run record release_6) left the base revision 0.826 ns
short of setup at slow in lane 1's W32 twiddle multiplier, and both the
base and the flight revision with one read data pin of the capture buffer
over its load limit. This record covers the two fixes, the trials that
led to them on release-6r's databases, and run ``release-7``, which built
the three revisions again.

Causes
------

**Setup.** The base ECO repairs on the routed layout's extraction, scaled
per corner as sign-off scales it, but every net that it changes or adds is
timed on a Steiner estimate of its new wire. The multiplier's 6,583 cells
lie on both sides of ``u_capture/u_buffer_0`` (x 21 to 805 um, y 522 to
640 um), which blocks Metal1 to Metal4, so its rerouted nets go round the
macro, and the estimates do not see that: +0.102 ns estimated, -0.826 ns
routed.

**STA-1651 warnings.** Release-6r's base ECO log holds 744 warnings that
the extraction puts a pin on another net. All of them come after the
setup and hold repair of the first mode, where the shift mode is timed
alone and the input extraction is read again: they name the nets that the
repair had changed (192 name ``scan_mode``, which the repair buffers, and
the rest the nets of resized, swapped or buffered cells). The flight ECO's
1,001 warnings come at the same place. A load of the clock round 3 layout
with its extraction, before and after the incremental global route and the
placement estimates that the ECO starts with, gave none (a scratch
script, not committed). So the warnings say that the shift mode's hold
repair times those nets on partial parasitics, as the comment in the ECO
script says; they do not touch the setup repair of the first mode.

**Capacitance.** The SRAM views give each read data output a limit of
0.064 pF. repair_design left the routed read data nets as they were, and
sign-off read 65.09 fF on ``u_capture/u_buffer_0`` A_DOUT[49] (65.08 fF in
the flight layout).

Fixes
-----

- Commit 1aeba9a: the base ECO runs in rounds. A round whose ECO check
  fails is followed by another on its own routed layout and its own
  extraction, up to three; ``build/flow-eco`` links to the round that
  passed, or to the last. Both ECOs buffer each SRAM output pin over 80% of
  its load limit at the driver (buf_8), as they do for nets over the slew
  target.
- Commit 7650f61: rounds after the first repair setup to 0.2 ns instead of
  0.1 ns.

Trials on release-6r's databases
--------------------------------

``eco-rounds-6``: ``make eco-stage`` at 1aeba9a in release-6r's clone.
The commit changed ``flow/eco_route.tcl``, which the clock rounds source,
only in the procedures that the two ECOs call, so the clock rounds'
extractions were touched to keep the rounds' results; the ECO started from
clock round 3's layout as release-6r's did.

============ ============== ============ ============================================
Round        repaired on    routed,      what the round did
             estimates, ns  ECO check
============ ============== ============ ============================================
1            +0.102         -0.816       5 SRAM outputs over 51.2 fF and 2 nets over
                                         the slew limit buffered at the driver; check
                                         failed on setup and on 7 pins at 1.045 ns
2            +0.091         -0.001       no SRAM output over 51.2 fF; 2 nets buffered
                                         at the driver; slew 0.882 ns
3            -0.143         -0.010       3 cells resized, pins swapped on 4; each
                                         move timed its nets on estimates and the
                                         repair's own view fell from -0.001 ns
============ ============== ============ ============================================

``eco-margin-6``: round 2 again on round 1's layout with a setup margin of
0.2 ns: +0.159 ns on estimates, +0.012 ns routed, and its check passed at
every corner of both modes. The flight ECO on that layout (same trial)
buffered 11 nets at the driver, moved 19 of 72,388 instances and passed
its check at every corner of both modes: setup +0.068 ns at slow, hold
+0.049 ns at fast, worst slew 0.455 ns.

Run release-7
-------------

``make signoff SIGNOFF_ARGS=--record`` started at 03:34 on a fresh clone
of 1aeba9a with an empty build folder, an empty HOME and only the tool
paths in the environment. ``.ci/run`` on another clean clone of 1aeba9a
passed (6 of 6 steps, 1,301 s). When ``eco-rounds-6`` showed round 3 at
-0.010 ns, the make was stopped at 05:18 in clock round 2, the clone was
checked out at 7650f61, and the same make was started again at 05:19 (run
``release-7r``). 7650f61 changes only the Makefile's margin for later ECO
rounds, which no stage before the ECO reads, so the flow's databases and
clock round 1 of the first start stand for it; clock round 2 ran again
from its start.

The flow repeated release-6's figures: placement +0.132 ns and global
route -0.777 ns at slow, the flow's GDS at 04:59. The clock rounds gave
the clk spreads of release-6r before each round (0.366, 0.300 and
0.188 ns), their extractions ending at 05:09, 05:32 and 05:45.

Base revision
~~~~~~~~~~~~~

The base ECO took the same path as in ``eco-rounds-6`` and
``eco-margin-6``: round 1 gave -0.816 ns at slow and failed its check,
round 2 repaired its routed extraction from -0.816 ns to +0.159 ns on
estimates (2 nets buffered at the driver, 8 of 72,376 instances moved) and
gave +0.012 ns routed, and its check passed (06:38):

    ECO CHECK func slow setup_wns 0.012 hold_wns 0.106 recovery_wns 2.588 removal_wns 1.875 max_slew 0.882 slew_limit 1.000 slew_violations 0 unannotated 0 PASS
    ECO CHECK func fast setup_wns 2.588 hold_wns 0.057 recovery_wns 5.392 removal_wns 0.700 max_slew 0.220 slew_limit 0.380 slew_violations 0 unannotated 0 PASS

``build/flow-eco`` links to round 2. The base sign-off ended at 07:31:

    SIGNOFF PASS korhogo_acq: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with setup +0.0117 ns at slow (the ECO check's +0.012 ns), hold +0.057 ns
at fast, worst transition 0.882 ns, worst SRAM output load 51.45 fF
(``u_capture/u_buffer_1`` A_DOUT[35]), DRC clean (2,226 s), LVS clean,
125.9 mW on the workload run (clock network 28.1 mW), IR drop 0.237%.

The own checks passed (GDS vias, floorplan on the placed and final
layouts, clear arcs, scan shift through all eight chains, hold share 1.10%,
four-state reset simulation, TopMetal2, power sources) but the clock
report, which missed two targets at slow on sign-off's extraction:

    aclk: skew 0.215 ns, between u_regs/axi_config[171]$_SDFFE_PN0P_/CLK and u_regs/axi_hold$_SDFFE_PN0P_/CLK
    FAIL: aclk skew 0.215 ns over 0.200 ns
    u_power/u_accumulator/u_macro/A_CLK: arrival 2.621 ns, 52 interface flip-flops at mean 3.151 ns, lead 0.530 ns
    FAIL: u_power/u_accumulator/u_macro/A_CLK lead 0.530 ns outside 0.300 to 0.500 ns

- ``u_regs/axi_config[171]`` takes its clock from
  ``clknet_3_7__leaf_s_axi_aclk``, the net that drives four aclk leaf
  buffers, so it sees one buffer less than the other aclk flip-flops
  (2.913 ns against a mean of 3.100 ns). The clock balance rounds balance
  the clk tree and the clk/aclk offset, not the aclk tree's own skew.
- Clock round 3 gave the accumulator a dlygate4sd2_1 driver with predicted
  leads of 0.509 ns for port A and 0.478 ns for port B, and its own SRAM
  report pools both ports' interface registers (0.496 ns after the round,
  0.504 ns after the base ECO). The clock report judges each port alone
  on sign-off's extraction: port A 0.530 ns, port B 0.492 ns.

Release-6r's layouts give the same two misses in the clock report of its
base (0.214 ns and 0.531 ns) and flight revisions; the record of that run
did not state them.

Flight revision
~~~~~~~~~~~~~~~

The flight ECO on round 2's layout repeated the trial on
``eco-margin-6``: 11 nets buffered at the driver, +0.105 ns on estimates,
19 of 72,388 instances moved, and its check passed at every corner of both
modes (setup +0.068 ns at slow, hold +0.049 ns at fast, worst slew 0.455
ns against the 0.595 ns SRAM input limit). Its record: 7 hold buffers, 78
slew and setup buffers and 10 antenna diodes added, 37 cells resized, 230
nets rerouted and 85 added. The flight sign-off ended at about 08:00:

    SIGNOFF PASS korhogo_acq_flight: 30 passed; not applicable: rebuilt, levels, faults, record

with 126.0 mW (clock network 28.1 mW), worst SRAM output load 51.46 fF,
DRC clean (2,250 s). Its own checks passed but the clock report, which
missed the same two targets (aclk skew 0.214 ns, accumulator port A lead
0.530 ns).

Revision B
~~~~~~~~~~

Revision B's synthesis and patch plan gave 42 gates, 4 flip-flops and 3
pin moves on the new flight layout (43 gates on release 1.2's). Before
786b703 the stage stopped on the plan's first top-level bus net:

    Error: eco_flight_b.tcl, 270 Flight B ECO: the plan names net core_config[0], which the database lacks

The database escapes the brackets of a net's own name at the top level as
well as below it; the lookup escaped them only below it. With the fix,
the stage used 53 spares (859 left), added, removed, resized or moved no
cell, rerouted 81 nets and added 53, two routed rounds leaving every
rerouted net under 0.6 ns, and its check passed at every corner of both
modes (setup +0.068 ns at slow, hold +0.049 ns at fast, worst slew 0.455
ns). Its own checks passed (GDS vias, floorplan and spares, scan shift, hold share 1.11%, TopMetal2, four-state reset simulation, ECO record). Its sign-off ended at about 09:20 with ``SIGNOFF PASS korhogo_acq_flight_b: 30 passed``; its clock report had not run when the work was committed.

What was not run
----------------

- Revision B's clock report and ``--release`` run.
- The views of the new layouts, and a second clean clone for
  repeatability. The stages before the base ECO repeated release-6's
  figures, but no database of the two runs was compared.
- The mend of the clock report's two misses: it changes the clock tree,
  so it needs a new run.
