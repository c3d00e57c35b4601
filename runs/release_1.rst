Release run from a clean checkout
=================================

Run ``release-1`` is ``make signoff SIGNOFF_ARGS=--record`` on a fresh clone
of commit b0ef3d3, with an empty build folder, an empty HOME and only the
tool paths in the environment. It rebuilt every result from the committed
files: synthesis to GDS in ``build/flow``, the ECO in ``build/flow-eco``,
the own checks on the final layout, the full sign-off run (``-j 8``) and
the clock report. The flow up to the final report reproduced ``route-4``
exactly (same slack at every stage), since the RTL, the placement and the
thread count were the same.

The run was started on commit 7b458a9 and the clone was brought forward
three times before its ECO stage had produced a result, each time with an
ECO fix only (no flow stage before the ECO was redone):

- 86e274e and 3edbc86: on route-3 the ECO's fanout repair drove 0.2 pF of
  routed load from a buf_1 (-0.273 ns), because a new net has no
  parasitics until it is routed, and the resizer counts antenna diodes as
  fanout where sign-off does not. The two smallest buffers are not used,
  and fanout is not repaired in the ECO.
- f50aaa0 and cd74d12: the ECO took the flow's constraints from a file that
  only some runs write, and without buf_1 and buf_2 the resizer took delay
  gates as buffers and cost the reset tree 1.3 ns of recovery (seen on
  route-4). Delay gates now wait for the hold repair.
- b0ef3d3: the ECO's freshness test read the main GDS, which the stock flow
  merges again on every call, so each own check ran the ECO again. It now
  reads the main database.

ECO
---

::

    [INFO RSZ-0038] Inserted 20 buffers in 22 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    worst slack min 0.06
    ECO: 26 cells new, resized or moved, 47 nets touched, 26 wires removed

Setup met the ECO's 0.2 ns margin on the nominal extraction before any
change, so no setup move was made. The shift constraints, read over the
functional ones, showed a worst hold slack of 0.06 ns, above the margin.
The incremental route ended with 0 violations.

Results
-------

====================================== ================ =================
Figure                                 route-3 sign-off release-1 sign-off
====================================== ================ =================
setup, func slow                       -0.151 ns        -0.109 ns
failing setup endpoints                1                7
hold, func slow, typical, fast         +0.199, +0.162,  +0.201, +0.145,
                                       +0.069 ns        +0.078 ns
hold, shift slow, typical, fast        -1.417, -0.943,  +0.137, +0.081,
                                       -0.696 ns        +0.030 ns
slews over 1.0 ns at slow              29 (1.408 ns)    9 (1.135 ns)
clk/aclk mean arrival at slow          2.577, 0.736 ns  2.582, 2.613 ns
power (workload, typical)              137.2 mW         137.5 mW
static drop                            0.176%           0.175%
hold buffers, share of cell area       2.24%            1.29%
checks passed                          21               27
====================================== ================ =================

DRC (862 rules), LVS (150,116 instances, 70,655 nets, 248 ports), antenna,
routing and grid are clean. Gate simulation passes all 12 bench runs from
every start on the final netlist.

The clock report (``scripts/clock_report.tcl`` on sign-off's extraction)::

    clk: skew 0.369 ns, between u_lane_0/frame_valid$_DFFE_PN0P_/CLK and u_fll/product_iq[8]$_DFF_PN0_/CLK
    FAIL: clk skew 0.369 ns over 0.200 ns
    clk to aclk offset at exchanging flip-flops: -0.030 ns
    clock tree: 9403 pins, worst transition 0.289 ns at clkbuf_leaf_265_clk_regs/A

SRAM leads at slow lie between 0.333 and 0.442 ns. At typical the skew is
0.267 ns and at fast 0.212 ns.

What is open
------------

- Setup -0.109 ns at slow on seven synchronous reset paths from
  ``u_clkrst/u_core_sync/data_out`` to output registers such as
  ``u_seq/lo_valid``. The registered reset reaches its thousands of loads
  through a chain of fanout buffers, mostly buf_1 and buf_2, that placement
  repair built (18 stages to ``u_seq/lo_valid``). The ECO saw these paths above its 0.2 ns margin on the nominal
  extraction, and sign-off reads the slow corner with 1.12 times the
  capacitance. A reset tree built like a clock tree, or an ECO that reads
  sign-off's own extraction, is the next step.
- Nine slews over 1.0 ns at slow (worst 1.135 ns on
  ``u_lane_1/u_twiddle_32/wire5383/A``), for the same reason.
- clk skew 0.369 ns at slow against 0.2 ns.

Stage times at 8 threads: synthesis 55 s, floorplan 11 s, placement 4 min
26 s, clock tree 9 min 41 s, global route 14 min 5 s, detailed route 27 min
35 s (beside another 8-thread run), final report 3 min 11 s, GDS 6 s, ECO
11 min 17 s, its final report 3 min 6 s and GDS 7 s, own checks about
3 minutes, sign-off 21 minutes at -j 8, clock report 2 minutes.
