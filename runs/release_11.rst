Release 1.3's run of record: a pad ahead of an SRAM clock driver, and run release-11
====================================================================================

Run ``release-10`` (run record release_10) signed off all three
revisions and brought the base revision's power to 120.7 mW, but its own
clock report failed on one port: capture buffer 0's port A led its 161
interface registers by 0.514 ns at slow against 0.3 to 0.5 ns. This
record gives the mend of commit 429dbf4 and covers run ``release-11``,
the clean run of record of release 1.3 at that commit, with the second
clone ``release-11b`` built beside it.

The mend
--------

In run ``release-10`` the tree step hung the buffer's clock driver, as
dlygate4sd3_1, the slowest driver cell, on ``clknet_3_1_1_clk_regs``.
The routed rounds then padded the interface registers later, and the
driver had no way to follow: no slower size exists, and a driver that
moves to another net must be buf_4 to buf_16 to drive the wire to its
SRAM. Round 2 predicted 0.506 ns for staying and found nothing nearer.

Commit 429dbf4 (``flow/clock_routed.tcl``, ``flow/eco_clock.tcl``) adds a
choice to every routed round: a buf_2 pad beside the driver, ahead of its
input, with any size of the driver. Its delay is counted as the median
delay of the tree's buf_2 pads, each of which drives one tree cell beside
it as this one does, and it costs 20 ps against the other choices, so it
goes in only where no size or net comes that near 0.4 ns. A driver that
later moves to another net leaves its pads, which then come out.
``scripts/power_breakdown.py`` now counts the SRAM clock drivers, pads
included, in the clock group (0.1 mW on this layout); before, they fell
in the combinational group.

Run release-11
--------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of 429dbf4, with
an empty build folder and an empty HOME, started at 23:37 and
ended at 03:47 with status 0: every sign-off run and every own check passed on all three layouts. The second clone ``release-11b`` was built beside it (23:37 to 03:00). In the same clone, ``signoff run ... --release -j 4`` ran on
each revision once its ``--record`` run had given its verdict, each in
its own folder (``build/release_base``, ``build/release_flight``,
``build/release_flight_b``), and ``make views`` beside them. All three ``--release`` runs gave SIGNOFF PASS (29, 30 and 30 checks). ``make views-base``, ``views-flight`` and ``views-flight-b`` ended with status 0: the 18 timing checks of the hand-off views against the project's SDC (two modes at three corners on each revision) agreed within 0.05 ps, and the three read-backs passed.

The routed rounds, from the logs of ``build/flow-clock-1`` to ``-3``:

- Round 1 started at a clk spread of 0.263 ns, took out 15 pads and
  planned 130; ``clkdelay_7_s_axi_aclk`` (0.136 ns) left the aclk root
  chain for a predicted offset of +0.037 ns.
- Round 2 started at 0.205 ns and planned 98 pads. It predicted 0.506 ns
  for capture buffer 0's driver as it stood and 0.392 ns behind a pad,
  and put in ``clkdrv_ahead_u_capture_u_buffer_0_0``.
- Round 3 started at 0.187 ns and planned 22 pads.
- The base ECO passed its check in round 1 (+0.374 ns setup at slow,
  +0.057 ns hold at fast, worst transition 0.923 ns at slow).

Capture buffer 0, port A, from the flow's SRAM clock reports (slow corner,
the flow's extraction):

==================== ============================== ========= =============== =========
Stage                Driver and its input net       Pin (ns)  Registers (ns)  Lead (ns)
==================== ============================== ========= =============== =========
tree step            dlygate4sd3_1 on clknet_3_1_1  2.786     3.169           0.383
flow final           dlygate4sd3_1 on clknet_3_1_1  2.653     3.072           0.419
after round 1        dlygate4sd3_1 on clknet_3_1_1  2.644     3.113           0.469
after round 2        dlygate4sd3_1 behind the pad   2.759     3.153           0.393
after round 3        dlygate4sd3_1 behind the pad   2.759     3.152           0.393
after the base ECO   dlygate4sd3_1 behind the pad   2.770     3.161           0.391
==================== ============================== ========= =============== =========

The pad added 0.115 ns at the pin, and round 2's prediction came within
1 ps. On sign-off's extraction the lead is 0.402 ns.

=========================== ================ ================ ================
Sign-off and own checks     Base             Flight           Revision B
=========================== ================ ================ ================
``signoff run --record``    PASS (28)        PASS (29)        PASS (29)
``signoff run --release``   PASS (29)        PASS (30)        PASS (30)
power (mW)                  120.74           120.79           120.82
clock group (mW)            23.13            23.13            23.14
setup slow, hold fast (ns)  +0.374, +0.057   +0.379, +0.052   +0.378, +0.053
clk, aclk skew slow (ns)    0.158, 0.051     0.158, 0.051     0.158, 0.061
clk/aclk offset slow (ps)   +41              +44              +44
SRAM leads at slow (ns)     0.307 to 0.415   0.307 to 0.416   0.307 to 0.416
clock-tree transition (ns)  0.296            0.296            0.296
own clock report            PASS             PASS             PASS
other own checks            pass             pass             pass
=========================== ================ ================ ================

The flight ECO moved 13 of 72,689 instances. Revision B's stage mapped a
patch of 42 gates, 4 flip-flops and 3 pin moves onto 56 spares (856
left) and added, removed, resized or moved no cell. The ``--record`` runs
list ``record`` as not applicable (the figures were written, not
compared); the ``--release`` runs compare them and count it.

Clock power by role (sign-off's instance table of the base revision,
grouped by ``scripts/power_breakdown.py``, typical corner):

===================== ============ =======
Role                  Cells        mW
===================== ============ =======
leaf buffers          847          9.17
upper buffers         508          10.82
tree-step pads        321          1.21
routed pads           247          0.79
SRAM clock drivers    8            0.10
dummy loads           451          0.29
other tree cells (1)  34           0.75
clock group           2,416        23.13
block                              120.74
===================== ============ =======

(1) the three clock gates, the seven aclk root delays and 24 other tree
buffers.

Repeatability
-------------

A second clean clone of 429dbf4 (``release-11b``) was built beside the run
with ``make eco-flight-b-layout``, with its own empty HOME. ``make
compare-builds OTHER_BUILD=...`` in the run's clone found the same file at
every stage database, the three clock rounds, the base ECO, the flight
ECO and revision B (35 databases, netlists and chain maps, by sha1), and
the same layout in the three GDS files (strmcmp): ``compare builds: PASS,
0 differences or missing files``.

What was not done
-----------------

- The 115 mW power target stays missed (120.7 mW); no new attempt at a
  lighter tree was made.
- Both builds ran side by side at 8 threads each on the 15 cores, with the
  ``--release`` runs at 4 threads and the views beside them; the layouts
  repeat at a fixed thread count, and the load does not enter them.
- The flow's own final GDS (``build/flow/results/6_final.gds``, the layout
  before the clock rounds) is merged again whenever a later make target
  asks for it; it is not a delivered layout, and ``compare-builds`` does
  not read it.
