Clock skew at the slow corner
=============================

Run ``release-1`` measured 0.369 ns of ``clk`` skew at the slow corner
against the plan's 0.200 ns (own clock report on sign-off's extraction),
between ``u_lane_0/frame_valid`` (early) and ``u_fll/product_iq[8]``
(late). Typical was 0.267 ns and fast 0.212 ns.

Diagnosis
---------

The tree step and global route were measured again on the ``release-1``
databases with a scratch copy of the clock report that estimates
parasitics (slow corner, one corner loaded):

=============================== ========== =================
``release-1`` database          clk skew   clk_regs spread
=============================== ========== =================
tree step, placement estimate   0.279      0.199
global route estimate           0.697      0.697
routed, sign-off extraction     0.369      0.345
=============================== ========== =================

- The tree builder balances the gated lane branches against the free
  ``clk_regs`` branch by whole buffers.
- The estimates miss the detours round the SRAMs. The strips block
  Metal1 to Metal4, so a tree net with ends above and below a capture
  buffer is routed round the 785 um macro. One such detour of about
  570 um cost 0.05 ns, and three in a row made the latest registers
  (``u_fll/product_iq``) 0.23 ns later than estimated.
- The tree builder already moves each clock gate towards its sinks (lane 0's
  gate from 946, 620 to 1037, 903), so gate placement was not tried as an
  attempt of its own.

Attempts
--------

Both attempts ran the tree step on ``release-1``'s placed database (4
threads). Figures are the placement estimate at slow unless marked.

=================================== ============= ============= =============
Figure                              release-1     attempt 1     attempt 2
=================================== ============= ============= =============
clk skew, slow                      0.279         0.195         0.162
clk insertion, min / mean / max     2.64 / 2.79   2.81 / 2.87   2.98 / 3.07
                                    / 2.92        / 3.00        / 3.14
clk/aclk offset                     +0.015        +0.021        -0.003
SRAM leads                          0.366-0.407   0.297-0.432   0.325-0.455
Worst tree transition               0.380         0.380         0.380
Setup WNS after the tree            -0.124        -0.072        -0.142
Cells added to the tree             16            64            159
clk skew, global-route estimate     0.697         not run       0.369
Setup WNS at global route           -0.575        not run       -0.470
=================================== ============= ============= =============

- Attempt 1 puts delay cells in front of early subtrees after the tree,
  parents first, measuring after each round and taking back overshoots. The
  shortest delay cell adds about 0.1 ns, which limits the steps, and the
  SRAM clock pins, hung after the padding, loaded the lane 1 leaves and
  pushed a capture buffer's lead below 0.3 ns.
- Attempt 2 (kept, ``flow/clock_leaves.tcl`` and the steps in
  ``flow/post_cts.tcl``) also re-hangs tree nets that would detour more
  than 150 um round an SRAM on a driver on the same side, hangs the SRAM
  pins before the padding and again after it with a second padding pass,
  and makes the root buffers of early subtrees smaller for finer steps. It
  costs 0.28 ns of insertion delay, and the tree step now takes about
  27 minutes at 4 threads.

Routed result
-------------

Attempt 2 went into run ``release-2``, which routed it. The own clock
report on the base revision's final layout, with sign-off's extraction:

=========================== ============== ============== ==============
Figure (slow corner)        release-1      release-2      Target
=========================== ============== ============== ==============
clk skew                    0.369          0.296          0.200
clk insertion min / max     2.553 / 2.922  2.904 / 3.200
aclk skew                   0.151          0.034
clk/aclk offset             -0.030         -0.043         within 0.100
SRAM leads                  0.333-0.442    0.380-0.504    0.300-0.500
Worst tree transition       0.289          0.244          0.750
=========================== ============== ============== ==============

The skew fell by 73 ps but still misses the target. The earliest register
is in lane 1 (``u_lane_1/u_stage_3/delay_line[198]``) and the latest is
``u_power/lane_sum[22]``, on the free branch beside the accumulator. The
padding works on placement estimates, which put the branches within about
0.15 ns, and the routed tree spreads them again where its nets run round
the SRAM strips and the keep-out. The padding also moved the lane 1
registers behind ``u_lane_1/u_delay_64`` later, so that SRAM's port B clock
now leads them by 0.504 ns, 4 ps outside the window.

Three well-founded attempts have now been made on the tree's structure: the
far-leaf branches and the ``aclk`` root balance of run ``route-4``
(0.369 ns in ``release-1``), the padding of early subtrees (attempt 1,
0.195 ns on estimates, not routed), and the padding with the re-hanging
round the SRAMs (attempt 2, 0.296 ns routed). The miss stays in the pending
list with its best figure. A fourth attempt would balance on global-route
parasitics after the routing of the clock nets, and would hang the SRAM
pins last with the routed lead as their bar. The flight ECO freezes this
tree.

At the typical and fast corners the skew is 0.187 and 0.149 ns, the SRAM
leads 0.239 to 0.317 and 0.160 to 0.215 ns, and the clk/aclk offset
-0.011 and -0.001 ns.

Attempt 4: balance on the routed extraction
-------------------------------------------

The fourth attempt leaves the tree step as it is and corrects the routed
tree on its own extraction, in two rounds of a stage between the flow's
routed layout and the base ECO (``flow/eco_clock.tcl`` with the procedures
in ``flow/clock_routed.tcl``; ``make`` runs them in ``build/flow-clock-1``
and ``build/flow-clock-2``). Each round reads the layout's extraction with
the capacitance scaled to the slow corner, which is sign-off's, and plans:

- Pads of the tree step whose subtree ends above the window are taken out,
  parents first, where the subtree still starts inside the window without
  them. The gain counted is the pad's delay less a quarter of the slower
  transition that its loads then see.
- The window is 0.16 ns wide. Its floor is the arrival below which 2% of
  the clk flip-flops lie, or 0.16 ns under the latest flip-flop that no
  pad leaves, if that is higher.
- Every subtree that starts below the floor gets a buf_8 pad at its root,
  parents first, where it then still ends 30 ps under the ceiling. A pad
  counts as the median delay of the tree's buf_8 pads.
- An SRAM port whose clock is predicted to lead its registers by more than
  0.47 ns gets a buf_8 ahead of its clock pin.
- Buffers leave the aclk root chain, or copies of its first one join it,
  while that brings the predicted clk/aclk offset closer to zero.

The edits are legalised with every other cell locked, the touched nets are
routed again, and the final report extracts the layout. Nets that an edit
creates or joins have no wire until then, so each change is predicted from
the delays measured before it. The second round measures the first round's
result and corrects it.

Trial ``clock-routed``, on ``release-2``'s routed flow layout at 4 threads,
own clock report at the slow corner on the extraction of each round:

=========================== ============== ============== ============== ==============
Figure (slow corner)        flow layout    round 1        round 2        Target
=========================== ============== ============== ============== ==============
clk skew                    0.298          0.203          0.150          0.200
clk insertion min / max     2.898 / 3.196  2.931 / 3.134  2.978 / 3.129
clk/aclk offset             -0.044         -0.022         +0.009         within 0.100
SRAM leads                  0.380-0.506    0.345-0.455    0.363-0.460    0.300-0.500
Worst tree transition       0.243          0.289          0.289          0.750
Pads out / in / SRAM pads   -              15 / 17 / 4    0 / 42 / 2
Round time                  -              13 min 12 s    16 min 28 s
=========================== ============== ============== ============== ==============

The stage's own session reads arrivals about 25 ps lower than the clock
report on the same layout and extraction, alike at every flip-flop, so its
spreads agree with the report's to 4 ps.

The first round predicted 0.159 ns and measured 0.203 ns: two pads taken
out at the east end of ``clk_regs`` (``clkpad_147`` and ``clkpad_148``)
gained 0.062 ns at ``u_power/lane_sum[22]`` where 0.15 ns was predicted,
because their loads now see the 0.29 ns transition of the tree net that fed
the pads, whose driver stands about 670 um away (Manhattan). The second round took
nothing out, moved the floor to 0.16 ns under those registers
(``u_power/lane_sum``) and padded 42 early subtrees; it predicted 0.159 ns
and measured 0.150 ns. One buffer left the aclk root chain in the
first round. The worst tree transition is the input of
``clkbuf_leaf_124_clk_regs`` on that long net.

Run of record: release-3
~~~~~~~~~~~~~~~~~~~~~~~~

Three rounds ran in run ``release-3`` (8 threads) on that run's routed flow
layout, with the trial's rule for a taken-out pad replaced by its delay less
half its transition difference and less 30 ps (commit 50e8b0a, from the
first round of an attempt that was stopped), and with new pads put in
before any old one is taken out (commit cda76ee). In that stopped first
round a stale handle of a destroyed cell had put two pads in series ahead
of ``clkpad_27`` and made 36 lane 0 registers 0.211 ns later. Own clock
report at the slow corner on each round's extraction:

=========================== ============== ============== ============== ==============
Figure (slow corner)        flow layout    round 1        round 2        round 3
=========================== ============== ============== ============== ==============
clk skew                    0.299          0.200          0.157          0.148
clk insertion min / max     2.904 / 3.204  2.943 / 3.143  2.987 / 3.143  2.996 / 3.144
clk/aclk offset             -0.038         -0.010         +0.021         +0.037
Worst tree transition       0.248          0.300          0.300          0.300
Pads out / in / SRAM pads   -              15 / 36 / 4    0 / 21 / 0     0 / 13 / 0
aclk root chain             -              one buf_1 out  unchanged      unchanged
Round time                  -              12 min 37 s    13 min 50 s    18 min 27 s
=========================== ============== ============== ============== ==============

The flow layout's clock report also failed the lead of
``u_lane_1/u_delay_64`` port B (0.506 ns); the first round's SRAM pads
brought every lead inside the window. The figures on the final layouts,
after the ECO, are in ``runs/release_3.rst``.

Release 1.1
-----------

With the buf_4 leaves of release 1.1 (run record clock_power) the same
three rounds ran in run ``release-4``: the ``clk`` spread at slow on each
layout's extraction was 0.253 ns on the flow's routed layout, then 0.185
and 0.155 ns before the second and third rounds, and the own clock report
on sign-off's extraction read 0.147 ns (0.099 typical, 0.079 fast) on the
final base layout and 0.145 ns on the flight layout. The rounds took 11
pads out and added 72, plus 4 ahead of SRAM clock pins, and the accumulator's
SRAM lead ended at 0.301 ns, at the 0.3 ns bound.
