Release 1.3's run of record: dummy loads and run release-10
===========================================================

Trial ``channel-buffer`` (run record release_9) met every own clock target
and setup and hold on the base layout, but drew 122.16 mW, 0.56 mW over
release 1.2's 121.6 mW. This record traces the rest of the clock power to
the tree's dummy loads, gives the mend of commit bb5ae8f, and covers run
``release-10``, the clean run of record of release 1.3 at that commit, with
the second clone ``release-10b`` built beside it.

Dummy loads
-----------

The tree builder slows a light leaf net with a dummy load, a cell whose
input hangs on the net and whose output drives nothing. It picks the cell
whose input capacitance best fits the load it wants, and its candidates
include the buffers of its list. Sign-off's instance table of
``channel-buffer``, grouped by ``scripts/power_breakdown.py``:

============= ====== ======== ===========
Dummy load    Cells  mW       uW per cell
============= ====== ======== ===========
buf_16        37     0.62     16.8
buf_8         57     0.48     8.4
buf_4         55     0.24     4.4
inv_4         82     0.09     1.1
inv_2         54     0.03     0.6
inv_1         72     0.02     0.3
============= ====== ======== ===========

An unloaded buffer still switches its output stage on every clock edge,
so a buf_16 that stands in for 17 fF draws 15 times what an inverter pair
of the same input capacitance draws. The 149 buffers drew 1.34 mW.

Mend, commit bb5ae8f: right after the tree builder, each buffer among the
dummy loads is replaced by the one or two inverters whose input
capacitances add up closest to its own (``flow/clock_loads.tcl``). At the
slow corner buf_16 becomes inv_4 and inv_2 (0.01 fF apart), buf_8 inv_2
and inv_1 (0.05 fF) and buf_4 inv_1 (0.87 fF lighter); the 149 loads went
from 1,265.4 to 1,220.4 fF. The pads, the SRAM drivers and the clk/aclk
balance all measure the tree after the change.

Both builds of the tree step below start from the same placed database
(``3_place.odb`` of ``channel-buffer`` and of ``release-10`` have the same
sha1), and trial ``dummy-loads`` is ``channel-buffer``'s build with
``make redo-4_1_cts`` at bb5ae8f; its tree database is the one that
``release-10`` built (same sha1). Power is the flow's estimate of the
workload run on the tree step's database (``make power-estimate
POWER_STAGE=cts``, typical corner):

============================ ================== ==================
Tree step                    ``channel-buffer`` ``dummy-loads``
============================ ================== ==================
pads placed, passes 1 and 2  342 and 171        261 and 83
clk after the pads (ns)      3.143 to 3.270     3.108 to 3.258
setup, hold at slow (ns)     +0.145, +0.176     +0.094, +0.183
clock group (mW)             24.15              22.74
block (mW)                   120.74             119.36
============================ ================== ==================

The pads fell as well: the pad rounds decide on delays of a few ps, and
with the lighter loads' small differences they took another course and
placed fewer cells.

Run release-10
--------------

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of bb5ae8f, with an
empty build folder and an empty HOME, ran from 03:01 to 07:37 and ended
with status 2: every sign-off run passed, and the own clock report failed
on all three layouts. In the same clone, ``signoff run ... --release -j 4``
then ran on each revision once its figures were recorded, and ``make
views`` beside them. The base revision's ``--release`` run gave SIGNOFF PASS with 30 checks and the flight revision's with 31. Revision B's ``--release`` run had passed 26 checks when the build folder, which lay outside the checkout, was lost with the machine's cache; it has no verdict, and its figures of the ``--record`` run stand alone. ``make views`` ended with status 0: the 18 timing checks of the hand-off views against the project's SDC agreed within 0.06 ps, and the three read-backs passed.

Flow and clock rounds (setup at slow):

- Placement +0.102 ns after repair; the tree step +0.094 ns; global route
  -0.177 ns (-0.280 ns on ``channel-buffer``); the flow's final layout
  +0.260 ns.
- The routed rounds started at clk spreads of 0.263, 0.205 and 0.187 ns
  and planned 130, 98 and 24 pads (249 routed pads in the end).
- The base ECO passed its check in round 1 (+0.373 ns setup at slow, +0.057
  ns hold at fast, worst transition 0.922 ns at slow).

=========================== ================ ================ ================
Sign-off and own checks     Base             Flight           Revision B
=========================== ================ ================ ================
``signoff run --record``    PASS (29)        PASS (30)        PASS (30)
``signoff run --release``   PASS (30)             PASS (31)             not finished
power (mW)                  120.74           120.79           120.82
clock group (mW)            23.18            23.18            23.19
setup slow, hold fast (ns)  +0.373, +0.057   +0.377, +0.052   +0.376, +0.053
clk, aclk skew slow (ns)    0.158, 0.051     0.158, 0.051     0.157, 0.061
SRAM leads at slow (ns)     0.307 to 0.514   0.307 to 0.513   0.307 to 0.513
own clock report            FAIL             FAIL             FAIL
other own checks            pass             pass             pass
=========================== ================ ================ ================

Clock power by role (sign-off's instance table, base revision, against
``channel-buffer``):

===================== ===================== =====================
Role                  ``channel-buffer``    ``release-10``
===================== ===================== =====================
dummy loads           357 cells, 1.48 mW    451 cells, 0.29 mW
tree-step pads        476 cells, 1.72 mW    321 cells, 1.21 mW
routed pads           246 cells, 0.77 mW    249 cells, 0.80 mW
leaf buffers          (not compared)        847 cells, 9.17 mW
clock group           24.61 mW              23.18 mW
block                 122.16 mW             120.74 mW
===================== ===================== =====================

Repeatability
-------------

A second clean clone of bb5ae8f (``release-10b``) was built beside the run
with ``make eco-flight-b-layout``. ``scripts/compare_builds.py``, the script of
``make compare-builds``, found the same
file at every stage database, the three clock rounds, the base ECO, the
flight ECO and revision B (35 databases, netlists and chain maps, by
sha1), and the same layout in the three GDS files (strmcmp). The placed
database is also the one of trial ``channel-buffer``.

The SRAM lead
-------------

Capture buffer 0's port A leads its 161 interface registers by 0.514 ns at
slow on sign-off's extraction of the base layout (0.513 ns on the flight
and revision B layouts). Every other port lies between 0.307 and 0.414 ns.
From the flow's SRAM clock reports:

============== ============== ========= =============== =========
Stage          Driver         Pin (ns)  Registers (ns)  Lead (ns)
============== ============== ========= =============== =========
tree step      dlygate4sd3_1  2.786     3.169           0.383
flow final     dlygate4sd3_1  2.653     3.072           0.419
after round 1  dlygate4sd3_1  2.644     3.113           0.469
after round 2  dlygate4sd3_1  2.643     3.148           0.505
after base ECO dlygate4sd3_1  2.653     3.156           0.503
============== ============== ========= =============== =========

The driver hangs on ``clknet_3_1_1_clk_regs`` from the tree step on. The
registers lay low in the routed window and the rounds padded them up by
0.084 ns, while the pin did not move. dlygate4sd3_1 is the slowest driver
cell, and a driver that moves to another net must be buf_4 to buf_16 to
drive the wire to its SRAM, so round 2 found no choice with a smaller
predicted lead than staying (0.506 ns), and round 3 only resizes. Round
1's prediction for this pin was 0.458 ns against 0.469 ns routed. The
rounds need a way to delay an SRAM pin whose driver is already the
slowest cell as its registers are padded. Commit 429dbf4 adds a pad
ahead of the driver as a choice of the rounds; it was not built in this
run.

What was not done
-----------------

- The own clock report fails on all three layouts, so release 1.3's
  layouts are not signed off by the project's own scripts.
- The first ``--release`` runs were started beside ``make signoff``,
  before its ``--record`` runs had written the new figures, and failed
  their record check against release-7r's figures; they were stopped or
  thrown away and run again after the figures were written.
- Trial ``dummy-loads`` was built only to the tree step.
