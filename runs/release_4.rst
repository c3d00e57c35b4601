Release 1.1 run from a clean checkout: release-4
================================================

Run ``release-4`` is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit e9f94f3, with an empty build folder, an empty HOME and only
the tool paths in the environment, started at 20:53 and not restarted. It
rebuilt both revisions from the committed files: synthesis to GDS in
``build/flow``, three rounds of clock balance on the routed layout, the
base ECO, the own checks and the sign-off of the base revision, and,
beside them, the flight ECO with the flight revision's own checks and
sign-off. ``signoff run ... --release`` then ran on both configurations
in the same clone. The views were built in the same clone once both
layouts existed.

``make signoff`` took 2 h 54 min (20:53 to 23:48) and ended with status 0.
The two ``--release`` runs then ran side by side for 12 min and gave
SIGNOFF PASS for ``korhogo_acq`` (30 checks) and ``korhogo_acq_flight``
(31 checks), the record check among them.

A second clean clone of the same commit (run ``rebuild-2``) was built to
the flow's GDS beside it, and every database of the two runs matched (run
record repeatability). ``make power-compare POWER_STAGE=final`` in the
clone gave 122.26 mW against sign-off's 122.59 mW on the final base layout
(run record power_estimate).

Flow
----

From the logs::

    Reset tree: core_rst_n, 5631 sinks, 4 levels below the root, 806 buffers
    Placed timing: setup WNS 0.143 ns, TNS 0.000 ns (slow), hold WNS -0.247 ns (fast)
    Clock pads: 206 cells on clk, flip-flops from 2.996 to 3.158 ns, spread 0.162 ns
    Clock pads: 107 cells on clk, flip-flops from 3.056 to 3.215 ns, spread 0.159 ns
    Stage timing: 4_cts slow setup WNS 0.118 TNS 0.000 hold WNS 0.193 TNS 0.000
    Stage timing: 5_1_grt slow setup WNS -0.082 TNS -0.263 hold WNS 0.192 TNS 0.000
    Stage timing: 6_final slow setup WNS 0.585 TNS 0.000 hold WNS 0.179 TNS 0.000
    Stage timing: 6_final fast setup WNS 2.519 TNS 0.000 hold WNS 0.056 TNS 0.000

Detailed routing ended with 0 violations. The tree builder made 807 buf_4
leaves, and the tree step's balance placed 313 pads in its two passes and
made 258 tree buffers a size smaller (``release-3``: 154 pads, 594
trims).

Clock balance
-------------

Own clock balance log at the slow corner, on each layout's extraction:

============ ============== ===================== ============ ==========
Round        clk spread     Pads out, cells       clk/aclk     Time
             before, ns     padded                offset, ns
============ ============== ===================== ============ ==========
1            0.253          11, 51                -0.065       8 min
2            0.185          0, 10                 +0.022       10 min
3            0.155          0, 11                 +0.023       9 min
============ ============== ===================== ============ ==========

Round 1 also took one buffer out of the ``aclk`` root chain, and the rounds
put 4 pads ahead of SRAM clock pins. The flow's routed layout started at
0.253 ns, against 0.299 ns in ``release-3``.

Base revision
-------------

The base ECO (15 min, and 4 min for its final report and GDS) buffered 16
SRAM input pins over 80% of their own limit and 8 unchanged nets over the
slew limit at their drivers, added 2 hold buffers and 1 antenna diode, and
moved none of the 70,258 instances it started from. Its check of each mode
alone at each corner gave sign-off's figures below to the picosecond.

The base sign-off (27 min 23 s, its DRC 27 min) gave SIGNOFF PASS, 29
checks passed, with the record written. Every own check passed: GDS vias,
the floorplan on the placed and the final layout, clear arcs, the scan
shift (8 chains, 0 mismatches), hold share (1.31%), the four-state reset
simulation, TopMetal2 spacing, the ECO check and the clock report.

Before and after
----------------

Release 1.0 is run ``release-3``. Times in ns, power in mW.

================================ ========================== ==========================
Figure (base revision)           release-3                  release-4
================================ ========================== ==========================
func setup, slow / typ / fast    +0.614 / +1.977 / +2.577   +0.434 / +2.043 / +2.563
func hold, slow / typ / fast     +0.105 / +0.134 / +0.056   +0.122 / +0.133 / +0.058
shift setup, slow / typ / fast   +13.03 / +14.10 / +14.71   +13.06 / +14.12 / +14.72
shift hold, slow / typ / fast    +0.217 / +0.134 / +0.058   +0.259 / +0.148 / +0.067
worst slew at slow               0.477 (SRAM pin)           0.457 (SRAM pin)
clock-pin slew at typical        89 ps                      91 ps
clk skew, slow / typ / fast      0.149 / 0.132 / 0.129      0.147 / 0.099 / 0.079
clk/aclk offset at slow          +0.037                     +0.030
SRAM leads at slow               0.358 to 0.465             0.301 to 0.459
tree transition at slow          0.300                      0.278
IR drop, VDD / VSS               0.227% / 0.204%            0.29% / 0.19%
hold share                       1.38%                      1.31%
placed cells                     70,163                     70,279
standard-cell area               1,016,363 um2              998,760 um2
utilization                      61.30%                     60.66%
power                            131.1                      122.6
clock network                    32.97                      24.71
registers                        39.34                      39.15
SRAMs                            37.02                      37.02
combinational                    21.78                      21.71
================================ ========================== ==========================

Setup at slow fell from +0.614 to +0.434 ns, with the flow's final
report at +0.585 against +0.522 ns before the clock balance and the ECO.
Which paths the balance pads and the ECO moved was not traced.

Clock-tree cells by role and size (sign-off's per-instance table,
``scripts/power_breakdown.py``):

======================= ================================= =================================
Role                    release-3                         release-4
======================= ================================= =================================
leaves                  542 buf_16, 185 buf_8, 80 buf_4   807 buf_4
                        (16.6 mW)                         (8.9 mW)
branches                343 buf_16, 138 buf_8, 19 buf_4   358 buf_16, 111 buf_8, 31 buf_4
                        (12.2 mW)                         (11.1 mW)
pads at the tree step   139 (1.3 mW)                      302 (2.3 mW)
pads of the routed      70 (0.7 mW)                       72 (0.7 mW)
balance
SRAM clock cells        4 (0.04 mW)                       4 (0.04 mW)
dummy loads             240 (1.3 mW)                      280 (1.0 mW)
======================= ================================= =================================

Flight revision
---------------

The flight ECO ran beside the base checks (run record flight_eco, 7 hold
buffers, 67 slew or setup buffers, 2 antenna diodes, 29 cells resized and
16 cells moved). The flight revision's own checks passed, and its sign-off
(28 min 17 s, its DRC 28 min) gave SIGNOFF PASS, 30 checks passed, the
frozen table among them, with the record written.

================================ ==========================
Figure (flight revision)         release-4
================================ ==========================
func setup, slow / typ / fast    +0.423 / +2.053 / +2.564
func hold, slow / typ / fast     +0.109 / +0.113 / +0.051
shift setup, slow / typ / fast   +13.06 / +14.12 / +14.72
shift hold, slow / typ / fast    +0.252 / +0.135 / +0.051
worst slew at slow               0.457 (SRAM pin), no pin over 0.75
clock-pin slew at typical        90 ps
clk skew, slow / typ / fast      0.145 / 0.108 / 0.086
clk/aclk offset at slow          +0.032
SRAM leads at slow               0.300 to 0.459
IR drop                          0.300% (3.6 mV)
hold share                       1.32%
placed cells                     70,355
power                            122.7 (base 122.6)
clock network                    24.72
================================ ==========================

Views
-----

``make -j2 views-base-files views-flight-files`` in the clone, once both
layouts existed and beside the flight sign-off, took 8 min 42 s and every
read-back passed for both revisions, the keep-out check among them
(Korhogo-ACQ integration notes, Placing the monitor). ``make views-fault``
caught all seven broken copies.

What was not run
----------------

- The Q3 and T6 trees were not taken to routing (run record clock_power).
- The repeatability of the clock balance rounds, the ECOs and the sign-off
  was not measured; ``rebuild-2`` stopped at the flow's GDS.
