Release 1.2 run from a clean checkout: release-5
================================================

Run ``release-5`` is one ``make signoff SIGNOFF_ARGS=--record`` on a fresh
clone of commit d49d152, with an empty build folder, an empty HOME and only
the tool paths in the environment, started at 07:48 and not restarted. It
builds all three revisions from the committed files: synthesis to GDS in
``build/flow``, three rounds of clock balance, the base ECO with the base
revision's own checks and sign-off, the flight ECO beside them with the
flight revision's own checks and sign-off, and, once the flight layout was
checked, revision B's synthesis, patch plan, metal-only ECO, own checks and
sign-off beside the flight sign-off. A second clean clone of the same
commit (run ``rebuild-3``) was built beside it with ``make
eco-flight-b-layout``, through every revision's final database. The views
were built in the record's clone once the layouts existed.

An earlier start of the same run at commit 31cd226 was stopped an hour in,
at global route, when a trial of revision B's stage showed that its
in-stage extraction rewrote the wires of the whole layout (run record
flight_b, trial 3); commit d49d152 fixed that, and the run was started
again from an empty clone.

All three revisions gave SIGNOFF PASS with every own check passing, and
the second clone gave the same file at every database. In the same clone,
``signoff run ... --release`` then gave SIGNOFF PASS for ``korhogo_acq``
(30 checks) and ``korhogo_acq_flight`` (31 checks), in 22 minutes side by
side with revision B's sign-off, the record check among them, and for
``korhogo_acq_flight_b`` (31 checks) in 22 minutes after it.

Flow
----

From the logs: synthesis and floorplan to 07:50, placement 07:57, clock
tree 08:19, global route 08:26, detailed route 08:49, the flow's GDS at
08:53 (1 h 5 min at 8 threads, with the second clone beside it).

    Reset tree: core_rst_n, 5631 sinks, 4 levels below the root, 806 buffers
    Placed timing: setup WNS 0.138 ns, TNS 0.000 ns (slow), hold WNS -0.246 ns (fast)

Clock balance
-------------

Own clock balance log at the slow corner, on each layout's extraction:

============ ============== ============ ========
Round        clk spread     clk/aclk     Time
             before, ns     offset, ns
============ ============== ============ ========
1            0.284          -0.070       13 min
2            0.191          +0.002       11 min
3            0.160          +0.019       11 min
============ ============== ============ ========

Round 1 also took one buffer out of the ``aclk`` root chain. The SRAM
clock drivers kept every lead between 0.378 and 0.433 ns in the flow's
reports of the rounds.

Base revision
-------------

The base ECO (11 min with its final report and GDS) held 6 nets that break
the fanout limit only through antenna diodes from repair_design, buffered
8 SRAM input pins over 80% of their own limit and 4 unchanged nets over the
slew limit at their drivers, and moved 1 of its 71,322 instances. Its check
of each mode alone at each corner passed; the worst transition at slow was
0.945 ns, on a diode-held net (limit 1.0 ns).

The base sign-off gave SIGNOFF PASS, 29 checks passed, with the record
written. Every own check passed: GDS vias, the floorplan and spares on the
placed and the final layout, clear arcs, the scan shift (8 chains, 0
mismatches), hold share (1.36%), the four-state reset simulation, TopMetal2
spacing, the power feed points, the ECO check and the clock report.

Flight revision
---------------

The flight ECO (30 min with its final report and GDS, beside the base
checks and sign-off) added 3 hold buffers, 73 slew or setup buffers and 4
antenna diodes, resized 27 cells, moved 17 of 71,346 placed instances
(0.024%) and rerouted 190 nets beside 76 new ones (its ECO record). Its
check passed at every corner of both modes, worst transition 0.630 ns at
slow. The flight revision's own checks passed, and its sign-off gave
SIGNOFF PASS, 30 checks passed, the frozen table among them, with the
record written.

Revision B
----------

Once the flight layout had passed its check (10:11), revision B's
synthesis of the patched RTL and its patch plan took 2 minutes: 43 gates,
4 flip-flops and 3 pin moves. Its metal-only ECO (10:13 to 11:10, with its
final report and GDS) mapped them onto the nearest free spares, split two
full leaves of the core reset tree and one scan enable net with spare
buffers for the new flip-flops, put 2 spare delay cells in front of the
sequencer's new flip-flops for hold, and routed 115 nets again in three
routed rounds: round 1 found 3 new nets over 0.6 ns at slow and one input
over the antenna rule, round 2 one net at 0.600 ns, round 3 none. It added,
removed, resized and moved no cell. Its check passed at every corner of
both modes, worst transition 0.717 ns at slow (limit 0.75 ns).

Its ECO record (``make eco-record-b``): 58 spares used (43 gates, 4
flip-flops, 2 delay cells and 9 buffers), at a mean of 115 um and at most
288 um from the logic they serve; 82 nets rerouted and 58 new, on Metal1
to Metal5 (Metal4 74 nets, Metal5 25); chains 6 and 7 grew from 805 to 807
and from 246 to 248 flip-flops; 854 spares left. Setup and hold before and
after, by mode and corner, from the two layouts' checks:

============== ================ ================ ================
Mode, corner   setup, ns        hold, ns         worst slew, ns
============== ================ ================ ================
func slow      0.596 / 0.596    0.188 / 0.188    0.630 / 0.717
func typ       2.039 / 2.044    0.118 / 0.113    0.265 / 0.265
func fast      2.595 / 2.596    0.053 / 0.050    0.176 / 0.176
shift slow     13.103 / 13.089  0.207 / 0.207    0.630 / 0.717
shift typ      14.139 / 14.131  0.118 / 0.113    0.265 / 0.265
shift fast     14.733 / 14.728  0.053 / 0.050    0.176 / 0.176
============== ================ ================ ================

Revision B's own checks passed: GDS vias, the floorplan and spares (17
grid, 19 clkrst, 18 regs, 3 seq and 1 peak spare in use), the scan shift
through all eight chains at their new lengths (0 mismatches), hold share
(1.36%), TopMetal2 spacing and the four-state reset simulation of the
patched RTL. The ECO record and picture were written
inside the run. Its sign-off gave SIGNOFF PASS, 30 checks passed, the
frozen table (ports, base layers, pins, pin order, outline, clock tree
with the spares excepted) and the four metal-only goals among them, with
the record written. The clock report passed: clk skew 0.173 ns at slow,
offset +0.029 ns, every SRAM lead 0.388 to 0.444 ns. The whole ``make
signoff`` ended at 11:53 with status 0 (4 h 5 min).

.. image:: ../doc/images/release5_flight.png

.. image:: ../doc/images/release5_flight_b.png

The first picture is the flight ECO's changes (``make flight-image``), the
second revision B's at the same framing (``make flight-b-image``): spare
gates as yellow triangles, spare flip-flops as magenta diamonds, spare
delay cells and buffers as red dots, the rerouted and new nets in cyan,
free spares as grey dots. The patch sits between the register block, the
sequencer's configuration copy and the peak search, south-east of the
accumulator. The cyan lines elsewhere are nets whose pins the patch
changed at a distance (such as the split reset and scan enable leaves) or
that the router moved beside a rerouted net; they were not traced one by
one.


Figures
-------

Times in ns, power in mW. Release 1.1 is run ``release-4``; sign-off's
figures come from the ``signoff`` runs, skew, offset, leads and tree
transition from the own clock report on sign-off's extraction.

================================ ============= ============= ============= =============
Figure                           release-4     release-5     release-5     release-5
                                 base          base          flight        revision B
================================ ============= ============= ============= =============
func setup, slow/typ/fast        +0.434/2.043  +0.592/2.030  +0.596/2.039  +0.596/2.044
                                 /2.563        /2.596        /2.595        /2.596
func hold, slow/typ/fast         +0.122/0.133  +0.208/0.139  +0.188/0.118  +0.188/0.113
                                 /0.058        /0.067        /0.053        /0.050
shift setup, slow/typ/fast       +13.06/14.12  +13.10/14.14  +13.10/14.14  +13.09/14.13
                                 /14.72        /14.73        /14.73        /14.73
shift hold, slow/typ/fast        +0.259/0.148  +0.222/0.139  +0.207/0.118  +0.207/0.113
                                 /0.067        /0.058        /0.053        /0.050
worst transition at slow         0.457         0.945         0.630         0.717
clock-pin slew at typical (ps)   91            85            85            87
clk skew, slow/typ/fast          0.147/0.099   0.162/0.137   0.168/0.141   0.173/0.141
                                 /0.079        /0.117        /0.119        /0.119
clk/aclk offset at slow          +0.030        +0.025        +0.028        +0.029
SRAM leads at slow               0.301-0.459   0.387-0.443   0.388-0.443   0.388-0.444
tree transition at slow          0.278         0.270         0.270         0.270
IR drop (% of VDD)               0.29          0.218         0.218         0.219
hold share                       1.31%         1.36%         1.36%         1.36%
placed cells                     70,279        71,339        71,419        71,419
standard-cell area (um2)         998,760       1,011,033     1,012,624     1,012,624
utilization (sign-off)           60.66%        61.11%        61.17%        61.17%
power                            122.6         121.6         121.7         121.7
clock network                    24.71         23.76         23.76         23.77
cells moved by the ECO           n/a           1             17            0
================================ ============= ============= ============= =============

Power is 0.8% under release-4's, within the 1% that the spares may cost,
and the 115 mW target stays missed. The base revision's worst transition
is 0.945 ns on a net that breaks the fanout limit only through its antenna
diodes, which the base ECO holds from repair_design (run record
setup_drop); it meets the 1.0 ns limit, and the flight ECO takes it to
0.630 ns. Revision B's placed cells and area are the flight revision's,
since it only reconnects spares.

Findings of the review of release 1.1
-------------------------------------

- **SRAM clock lead** (review row L1). Release-4 had the accumulator at
  0.301 ns (base) and 0.300 ns (flight), on the window's bound. With each
  SRAM on a driver of its own, sized and hung for 0.4 ns, the leads at slow
  in this run are 0.387 to 0.443 ns on the base layout and 0.388 to 0.443
  ns on the flight layout and 0.388 to 0.444 ns on revision B's: at least
  31 ps from either bound.
- **Setup at slow** (review row L2, run record setup_drop). +0.434 ns in
  release-4, +0.592 ns here on the base revision and +0.596 ns on the
  flight revision.
- **Repeatability through every revision** (review row L3). Run ``rebuild-3``, the second clean clone
  of d49d152 built beside the record at the same 8 threads (4 for revision
  B's stage, as in the record), wrote the same file as ``release-5`` for
  every database compared: all 20 stage databases of the flow from
  synthesis to the final layout, the three clock rounds, the base ECO, the
  flight ECO and revision B, their netlists and both chain maps, 34 files
  by sha1 with 0 differences, and the three GDS files are the same layout
  by strmcmp (``scripts/compare_builds.py``, the script of ``make
  compare-builds``, run on the two build folders once both were done;
  ``make compare-builds-fault`` fails it on a swapped database, as it
  must, on the trial layouts).
- **Hand-off SDC for each mode and corner** (review row L4). Every views
  check passed at its own corner: 452 port slacks in each SDC of the base
  revision and 450 of the flight revision agree with the project's within
  0.05 ps, and those of revision B within 0.04 ps.

Views
-----

``make -j2 views-base-files views-flight-files`` in the clone, once both
layouts existed and beside the flight sign-off, took 14 min 40 s, and every
read-back passed. The base revision lets ``aclk`` lag ``clk`` at the pins
by up to 0.175 ns and lead it by up to 0.117 ns, the flight revision 0.155
and 0.095 ns (fast corner). ``make -j2 views-flight-b-files`` once revision B's layout existed took 9 min
44 s, every read-back passed, and revision B lets ``aclk`` lag by up to
0.157 ns and lead by up to 0.094 ns. ``make views-fault`` in the same
clone caught all eight broken copies.

What was not run
----------------

- Releases 1.0 and 1.1 were not rebuilt from their commits; their lock
  check passes with the current revision B limits file copied in (README,
  Building and testing).
- The repeatability of the sign-off runs themselves and of the views was
  not measured; the second clone stopped at revision B's layout.
- The nearest-leaf clock choice of commit 2dfdae4 is not in this run
  (design review, row B11).
- Revision B's dead-logic tie-off found no cell to tie in this patch and
  so was not exercised.
