Flight revision ECO
===================

The flight revision takes the hold uncertainty to 0.06 ns in both modes and
the core-net transition limit to 0.75 ns. It is an ECO on the routed base
layout (``flow/eco_flight.tcl``, ``make eco-flight``) with its own
constraints (``constraints/func_flight.sdc``, ``constraints/shift_flight.sdc``)
and sign-off configuration (``signoff/korhogo_acq_flight.toml``), whose
frozen table keeps ports, logic, clock tree, pins, pin order and outline.

What the ECO does
-----------------

- It reads the base extraction for each corner with the capacitance scaled
  as sign-off scales it (``flow/corner_parasitics.tcl``).
- It holds every clock net and tree cell (``dont_touch``) and locks every
  unchanged cell while the new and resized ones are legalised.
- In the functional mode it runs repair_design to 0.6 ns (20% under the
  limit), buffers at its driver each unchanged net that is left over that
  target, and each unchanged net into an SRAM input over 80% of the SRAM's
  own Liberty limit (0.476 ns of 0.5952 ns at slow), and repairs setup to
  +0.1 ns and hold to +0.05 ns. It then clears
  the timer, reads the shift constraints alone and repairs hold again.
- Touched nets are routed again incrementally, with antenna repair. The
  stage then times each mode alone at each corner in a session of its own
  (``flow/eco_check.tcl``) and fails unless every session passes.

Run of record: release-4
------------------------

The flight ECO of run ``release-4`` ran on that run's base layout (after
its clock balance and base ECO), beside the base revision's checks (8
threads, 15 min, and 4 min for its final report and GDS). From its log::

    Stage timing: flight_before slow setup WNS 0.434 TNS 0.000 hold WNS 0.102 TNS 0.000
    Stage timing: flight_before fast setup WNS 2.562 TNS 0.000 hold WNS 0.038 TNS 0.000
    Flight ECO: 1725 clock nets and 2004 tree cells held
    [INFO RSZ-0034] Found 88 slew violations.
    [INFO RSZ-0039] Resized 29 instances.
    [INFO RSZ-0038] Inserted 60 buffers in 63 nets.
    ECO: 0 macro pins over 0.476 ns, 80% of their own limit of 0.5952 ns
    Flight ECO: 7 nets left over the slew target, each buffered at its driver
    [INFO RSZ-0032] Inserted 7 hold buffers.
    Stage timing: flight_repaired slow setup WNS 0.434 TNS 0.000 hold WNS 0.107 TNS 0.000
    Stage timing: flight_repaired fast setup WNS 2.562 TNS 0.000 hold WNS 0.050 TNS 0.000
    Flight ECO: 16 of 70286 base instances moved

The ECO record (``make eco-record``)::

    RECORD hold_buffers_added 7
    RECORD slew_setup_buffers_added 67
    RECORD antenna_diodes_added 2
    RECORD cells_resized 29
    RECORD instances_moved 16
    RECORD instances_moved_pct 0.023
    RECORD nets_rerouted 194
    RECORD nets_added 74
    RECORD hold_buffers_in_band u_lane_0/u_delay_64/u_macro 3
    RECORD hold_buffers_in_band u_lane_1/u_delay_64/u_macro 3
    RECORD hold_buffers_outside_bands 1

The stage's own check of each mode alone at each corner on the flight
layout (ns):

=============================== ========================
Figure                          flight layout
=============================== ========================
func setup, slow / typ / fast   +0.423 / +2.053 / +2.564
func hold, slow / typ / fast    +0.109 / +0.113 / +0.051
shift setup, slow / typ / fast  +13.06 / +14.12 / +14.72
shift hold, slow / typ / fast   +0.252 / +0.135 / +0.051
worst slew, slow                0.457 ns (SRAM limit 0.595 ns)
moved cells                     16 of 70,286 (0.023%)
=============================== ========================

Where the cells fell
~~~~~~~~~~~~~~~~~~~~

.. image:: ../doc/images/flight_eco.png

The picture is ``make flight-image`` (``flow/flight_image.tcl``) on the ECO
record of the base and flight layouts of run ``release-4``. The SRAM strips
are outlined and named, and the keep-out is the blue rectangle. Every cell
that the ECO changed carries a mark.

================= ========================== =====
Mark              Cell                       Count
================= ========================== =====
red dot           hold buffer                7
yellow triangle   slew or setup buffer       67
cyan square       cell resized in place      13
magenta diamond   moved cell                 16
green cross       antenna diode              2
================= ========================== =====

The 16 moved cells were all resized as well and carry the moved mark
alone. Six hold buffers fell in the reserve bands of the two 64-word delay
lines, three at each lane's ``u_delay_64``, and one lies east of the
keep-out.

Run of record: release-3
------------------------

The flight ECO of run ``release-3`` ran on that run's base layout (after
its clock balance and base ECO), beside the base revision's checks (8
threads, 17 min 15 s, and 4 min 57 s for its final report and GDS). From
its log::

    Stage timing: flight_before slow setup WNS 0.614 TNS 0.000 hold WNS 0.085 TNS 0.000
    Stage timing: flight_before fast setup WNS 2.577 TNS 0.000 hold WNS 0.036 TNS 0.000
    Flight ECO: 1559 clock nets and 1840 tree cells held
    [INFO RSZ-0034] Found 95 slew violations.
    [INFO RSZ-0039] Resized 30 instances.
    [INFO RSZ-0038] Inserted 69 buffers in 68 nets.
    ECO: 1 macro pins over 0.476 ns, 80% of their own limit of 0.5952 ns
    Flight ECO: 7 nets left over the slew target, each buffered at its driver
    [INFO RSZ-0032] Inserted 11 hold buffers.
    Stage timing: flight_repaired slow setup WNS 0.564 TNS 0.000 hold WNS 0.094 TNS 0.000
    Stage timing: flight_repaired fast setup WNS 2.577 TNS 0.000 hold WNS 0.051 TNS 0.000
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Flight ECO: 16 of 70170 base instances moved
    Flight ECO: 118 cells new, resized or moved, 235 nets touched, 147 wires removed

The reroute ended with 0 violations, and one more detailed route after one
antenna diode ended with 0 as well. The ECO record (``make eco-record``)::

    RECORD hold_buffers_added 12
    RECORD slew_setup_buffers_added 76
    RECORD antenna_diodes_added 1
    RECORD cells_resized 30
    RECORD instances_moved 16
    RECORD instances_moved_pct 0.023
    RECORD nets_rerouted 203
    RECORD nets_added 88
    RECORD hold_buffers_in_band u_lane_0/u_delay_32/u_macro 4
    RECORD hold_buffers_in_band u_power/u_accumulator/u_macro 1
    RECORD hold_buffers_outside_bands 7

Before and after, each mode alone at each corner on sign-off's parasitics
(before: ``make check-eco-flight`` on the base layout of the same run with
the flight constraints, run in its clone after the run; after: the stage's
own check on the flight layout, equal to the flight sign-off to the
picosecond). Times in ns.

=============================== ======================== ========================
Figure                          before (base layout)     after (flight layout)
=============================== ======================== ========================
func setup, slow / typ / fast   +0.614 / +1.977 / +2.577 +0.624 / +1.989 / +2.577
func hold, slow / typ / fast    +0.085 / +0.114 / +0.036 +0.095 / +0.129 / +0.051
shift setup, slow / typ / fast  +13.03 / +14.10 / +14.71 +13.03 / +14.10 / +14.71
shift hold, slow / typ / fast   +0.197 / +0.114 / +0.038 +0.230 / +0.129 / +0.052
pins over their limit, slow     25 (worst 0.836 ns)      0 (worst 0.467 ns)
worst slew slack, typ / fast    met / met                met / met
moved cells                                              16 of 70,170 (0.023%)
hold buffers (share of area)    1.38%                    1.39%
=============================== ======================== ========================

The extra 20 ps of hold uncertainty took 20 ps from every hold slack; none
went negative, and the repair brought those under its 0.05 ns margin up
to it. Setup did not fall as it had in run ``release-2``, where a 0.98 ns
shift-mode hold cell on ``ho_release`` took it to +0.072 ns; which paths
this run's 12 hold buffers sit on was not traced beyond the places listed
below.

Where the cells fell
~~~~~~~~~~~~~~~~~~~~

The picture of that run (``make flight-image`` on its ECO record) was
replaced by release-4's. It marked these cells:

================= ========================== =====
Mark              Cell                       Count
================= ========================== =====
red dot           hold buffer                12
yellow triangle   slew or setup buffer       76
cyan square       cell resized in place      14
magenta diamond   moved cell                 16
green cross       antenna diode              1
================= ========================== =====

The 16 moved cells were all resized as well and carry the moved mark
alone. Five hold buffers fell in the reserve bands at SRAM pin edges: four
at ``u_lane_0/u_delay_32`` (y = 1194.48 um) and one at the accumulator.
One sits at the west edge behind the ``scan_in[6]`` port, for shift-mode
hold, one beside ``u_lane_0/u_delay_64`` outside its band, and five in
``u_power`` (x = 1571 to 1719 um, y = 688 to 748 um). The slew buffers
follow the long LO, handoff and control nets and the twiddle fanouts.


Run release-2
-------------

The flight ECO of run ``release-2`` ran on that run's base layout, beside
the base revision's checks (8 threads, 17 min 28 s, and 5 min 40 s for its
final report and GDS). From its log::

    Stage timing: flight_before slow setup WNS 0.567 TNS 0.000 hold WNS 0.176 TNS 0.000
    Stage timing: flight_before fast setup WNS 2.525 TNS 0.000 hold WNS 0.015 TNS 0.000
    Flight ECO: 1501 clock nets and 1781 tree cells held
    [INFO RSZ-0034] Found 107 slew violations.
    [INFO RSZ-0039] Resized 34 instances.
    [INFO RSZ-0038] Inserted 75 buffers in 76 nets.
    Flight ECO: 6 nets left over the slew target, each buffered at its driver
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0032] Inserted 1 hold buffers.
    Stage timing: flight_repaired slow setup WNS 0.518 TNS 0.000 hold WNS 0.187 TNS 0.000
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Flight ECO: 14 of 70136 base instances moved
    Flight ECO: 118 cells new, resized or moved, 238 nets touched, 154 wires removed

The reroute ended with 0 violations, and one more detailed route cleared 3
antenna violations. The ECO record (``make eco-record``)::

    RECORD hold_buffers_added 3
    RECORD slew_setup_buffers_added 81
    RECORD antenna_diodes_added 3
    RECORD cells_resized 34
    RECORD instances_moved 14
    RECORD instances_moved_pct 0.020
    RECORD nets_rerouted 224
    RECORD nets_added 84
    RECORD hold_buffers_outside_bands 3

Before and after, each mode alone at each corner on sign-off's parasitics
(before: ``make check-eco-flight`` on the base layout with the flight
constraints; after: the flight sign-off, whose figures equal the stage's
check). Times in ns.

=============================== ======================== ========================
Figure                          before (base layout)     after (flight layout)
=============================== ======================== ========================
func setup, slow / typ / fast   +0.567 / +2.010 / +2.526 +0.072 / +1.822 / +2.526
func hold, slow / typ / fast    +0.177 / +0.078 / +0.016 +0.186 / +0.135 / +0.054
shift setup, slow / typ / fast  +13.82 / +14.59 / +15.03 +13.02 / +14.09 / +14.71
shift hold, slow / typ / fast   +0.091 / +0.030 / -0.010 +0.270 / +0.135 / +0.054
pins over their limit, slow     24 (worst 0.866 ns)      2 (SRAM pins, 0.601 ns)
pins over 0.75 ns, slow         24                       0
worst slew slack, typ / fast    met / met                met / met
moved cells                                              14 of 70,136 (0.020%)
hold buffers (share of area)    1.37%                    1.37%
=============================== ======================== ========================

The extra 20 ps of hold uncertainty cost every hold slack 20 ps and took
shift hold at the fast corner to -0.010 ns, which the ECO repaired.

Where the cells fell
~~~~~~~~~~~~~~~~~~~~

The ECO record of that run placed the cells as follows (its picture has
been replaced by release-3's). No hold buffer fell in a reserve band, and
none at an SRAM pin. The three hold buffers sit at input ports: one at the west
edge behind ``rst_n`` and one at the south edge behind ``s_axi_aresetn``,
both for hold in shift mode, and one at the east edge on ``ho_release``.
The SRAM inputs kept their hold at 60 ps because the base tree's SRAM clock
lead and the base flow's 0.1 ns hold margin cover the extra 20 ps. The
slew buffers follow the long LO, handoff and control nets and the twiddle
fanouts.

What failed
~~~~~~~~~~~

The stage's own check failed on two pins at the slow corner, in both
modes::

    ECO CHECK func_flight slow setup_wns 0.072 hold_wns 0.186 recovery_wns 3.213 removal_wns 1.498 max_slew 0.601 slew_limit 0.595 slew_violations 2 unannotated 0 FAIL
    u_capture/u_buffer_0/u_macro/A_DIN[14]    0.595    0.601   -0.006 (VIOLATED)
    u_capture/u_buffer_1/u_macro/A_DIN[14]    0.595    0.600   -0.005 (VIOLATED)

This net drives the same data input of both capture buffers against the
SRAM's own limit of 0.595 ns. On the base layout it had 0.582 ns, under
that limit. The pass at the driver finds its nets by tightening the
design's transition limit to 0.6 ns for one report, which does not tighten
the SRAM pins' lower Liberty limit, and repair_design left the net as it
was, so it stayed unbuffered and rose by 19 ps when its neighbours were
routed again. The pass needs a target below each pin's own limit, not only
below the design's. The pass now also reports with the design's limit set
to 80% of the SRAM inputs' own limit and keeps the macro pins from that
report. Run ``flight-fix`` ran the flight ECO so changed on ``release-2``'s
base layout (4 threads): it buffered the A_DIN nets at their drivers, and
its check of each mode alone at each corner passed with a worst slew of
0.487 ns at slow.

Setup fell from +0.518 ns (the repair's estimate) to +0.072 ns after the
reroute. The worst path runs from the ``ho_release`` port to
``u_seq/ho_freq[20]`` through ``hold18581``, a delay cell of 0.98 ns that
the shift-mode hold repair put on the port's path.

Trial on the release-1 layout
-----------------------------

Run ``flight-1`` is ``make eco-flight`` on a copy of the base layout of run
``release-1`` (commit b0ef3d3, ``build/flow-eco/results``), at 4 threads,
from a checkout of commit 84f1af9 with the flight files of the working tree
copied in. Those differ from commit 7edc12e, where they were first
committed, only in comments of ``flow/eco_flight.tcl``, in how
``flight.mk`` splits its targets, and in a guard that ``flow/eco_check.tcl``
gained against a session with no timed path. Every figure below comes from
that database. The ECO will be run again on the final base layout, and its
figures will then replace these.

Starting point of the trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release-1 layout with the flight constraints, timed by the stage's own
check (``make check-eco-flight`` with ``FLIGHT_RESULTS`` set to the base
results): each mode alone at each corner, on the base extraction scaled as
sign-off scales it.

=================================== ========================== ==========================
Figure                              func (slow, typ, fast)     shift (slow, typ, fast)
=================================== ========================== ==========================
setup WNS                           -0.109, +2.025, +2.570 ns  +13.92, +14.65, +15.08 ns
hold WNS                            +0.181, +0.125, +0.058 ns  +0.117, +0.061, +0.010 ns
pins over 0.75 ns                   128, 1, 0                  128, 1, 0
worst slew                          1.135, 0.755, 0.248 ns     1.135, 0.755, 0.248 ns
=================================== ========================== ==========================

The setup miss is release-1's own (seven synchronous reset paths). The added
0.02 ns of hold uncertainty takes every hold slack down by 0.02 ns and none
below zero, because the base flow repaired hold with a 0.1 ns margin. The
tightest SRAM input, ``u_capture/u_buffer_1/u_macro/A_REN``, had 0.078 ns at
the fast corner in release-1's sign-off, so 0.058 ns with the flight
uncertainty. The slew misses are the LO word ports (``lo_word[19]`` also at
the typical corner), flop outputs on long nets, buf_1 fanout buffers and
twiddle fanouts: 128 pins at the slow corner.

What the ECO does (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~

- It reads the base extraction for each corner with the capacitance scaled
  as sign-off scales it (``flow/corner_parasitics.tcl``), with the
  extraction read before and after the constraints, so that its starting
  slacks come within 2 ps of the stage's own check on the base layout.
- It holds every clock net and tree cell (``dont_touch``) and locks every
  unchanged cell while the new and resized ones are legalised.
- In the functional mode it runs repair_design to 0.6 ns (20% under the
  limit), buffers each net that repair_design left over 0.6 ns at its
  driver with a buf_8, repairs setup by sizing, pin swaps, cloning and load
  splitting to +0.1 ns, and hold to +0.05 ns.
- It then clears the timer, reads the shift constraints alone and repairs
  hold to +0.05 ns.
- Touched nets are routed again incrementally, with antenna repair, and the
  result is extracted by the stock final report. The stage then times each
  mode alone at each corner in a session of its own
  (``flow/eco_check.tcl``) and fails unless every session passes.

From the log::

    Stage timing: flight_before slow setup WNS -0.109 TNS -0.389 hold WNS 0.181 TNS 0.000
    Flight ECO: 1372 clock nets and 1734 tree cells held
    [INFO RSZ-0034] Found 196 slew violations.
    [INFO RSZ-0039] Resized 59 instances.
    [INFO RSZ-0038] Inserted 134 buffers in 154 nets.
    Flight ECO: 31 nets left over the slew target, each buffered at its driver
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0043] Swapped pins on 8 instances.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    Stage timing: flight_repaired slow setup WNS 0.102 TNS 0.000 hold WNS 0.181 TNS 0.000
    [INFO RSZ-0032] Inserted 2 hold buffers.
    Flight ECO: 37 of 70860 base instances moved
    Flight ECO: 235 cells new, resized or moved, 495 nets touched, 325 wires removed

The incremental route ended with 0 violations. Antenna repair took two more
detailed routes (6 nets, then 1).

The check of the stage (``check/summary.txt``), of which the other three
lines pass as well::

    ECO CHECK func_flight slow setup_wns 0.125 hold_wns 0.181 recovery_wns 0.704 removal_wns 1.294 max_slew 0.716 slew_limit 0.750 slew_violations 0 unannotated 0 PASS
    ECO CHECK func_flight fast setup_wns 2.573 hold_wns 0.058 recovery_wns 4.807 removal_wns 0.398 max_slew 0.231 slew_limit 0.380 slew_violations 0 unannotated 0 PASS
    ECO CHECK shift_flight fast setup_wns 14.812 hold_wns 0.053 recovery_wns 25.060 removal_wns 0.603 max_slew 0.231 slew_limit 0.380 slew_violations 0 unannotated 0 PASS

The first attempt (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the stage repaired slew with repair_design alone, with a
10% margin.
Its own check failed the stage: 27 pins over 0.75 ns at the slow corner,
worst 1.015 ns. Every one of them lay on a net that repair_design had left
as it was, with its extraction showing the miss (for example
``u_capture/read_address[1]`` at 0.960 ns and ``lo_word[1]`` at 0.891 ns).
One net that nobody touched, driven by the buf_1 ``fanout7905``, went from
0.751 to 0.832 ns once its neighbours were rerouted. Hence the buffer at the
driver of every such net and the 20% margin. A trial of the repair alone,
with the shift hold repair first, showed that repair_design must come before
any other change inside the incremental route: after that hold repair it
built its trees from global routes that reached only some pins of the routed
nets and stopped (RSZ-0074).

Results (trial)
~~~~~~~~~~~~~~~

========================================= ==================== ====================
Figure                                    release-1, flight    flight-1
                                          constraints
========================================= ==================== ====================
setup WNS, func slow                      -0.109 ns            +0.125 ns
hold WNS, func slow, typical, fast        +0.181, +0.125,      +0.181, +0.119,
                                          +0.058 ns            +0.058 ns
hold WNS, shift slow, typical, fast       +0.117, +0.061,      +0.307, +0.155,
                                          +0.010 ns            +0.053 ns
pins over 0.75 ns at slow, worst slew     128, 1.135 ns        0, 0.716 ns
========================================= ==================== ====================

ECO record (trial)
~~~~~~~~~~~~~~~~~~

``make eco-record`` (``scripts/eco_record.tcl``) on the base and flight
databases, fill left out:

=================================================== =================
Figure                                              flight-1
=================================================== =================
base placed instances                               70,860
hold buffers added (delay cells, ``hold*``)         5
slew and setup buffers added (buf_4, buf_8)         165
antenna diodes added                                10
cells resized                                       65
cells removed                                       0
base instances moved                                37 (0.052%)
nets rerouted, nets added                           489, 170
hold buffers in an SRAM reserve band                0
hold buffers elsewhere                              5
=================================================== =================

Sign-off counts the same change as 170 cells added, 65 resized, 37 moved
and 659 nets rerouted (its count takes the new nets in), against the
specification's bound of 1,400 moved cells.

After the slew repair, which leaves the nets it changed without wire until
they are routed again, six endpoints read under the 0.05 ns hold margin in
the functional mode. The worst was the data input ``A_DIN[21]`` of the lower
capture buffer, at -0.003 ns. The hold repair put its three delay cells
(``u_capture/hold9965`` to ``hold9967``) at the driving end, beside the ADC
input registers in the north-west corner, not in that buffer's reserve band.
In the shift mode it added two behind the reset ports ``rst_n`` and
``s_axi_aresetn``, whose first synchroniser flops had 0.010 ns. Hold buffers
of both flows take 1.29% of the standard-cell area (824 cells, ``make
hold-share-flight``), against 8%.

Sign-off (trial)
~~~~~~~~~~~~~~~~

``signoff run`` on a copy of ``signoff/korhogo_acq_flight.toml`` whose
``[files]`` and ``frozen.start`` point at the run's databases, from the
project's root, at ``-j 4``::

    PASS  frozen       6 of 6 items passed, 242 s
    PASS  electrical   19 of 19 items passed, 1150 s
    PASS  slack        42 of 42 items passed, 1153 s
    PASS  sdc          23 of 23 items passed, 1557 s
    PASS  drc          3 of 3 items passed, 2096 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for korhogo_acq_flight: run once with --record, and commit it
    SIGNOFF FAIL korhogo_acq_flight (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed, DRC (862 rules) and LVS included, with the
frozen table kept without exceptions. The record check failed only because
``runs/signoff.csv`` has no row for the flight configuration yet. It is
written by the first run with ``--record`` (``make signoff-flight
SIGNOFF_ARGS=--record``), which belongs to the run on the final base layout,
not to this one.

=================================== =========================== ===========================
Sign-off figure                     func (slow, typ, fast)      shift (slow, typ, fast)
=================================== =========================== ===========================
setup slack                         +0.125, +2.039, +2.573 ns   +13.31, +14.27, +14.81 ns
hold slack                          +0.181, +0.119, +0.058 ns   +0.307, +0.155, +0.053 ns
worst slew                          0.716, 0.334, 0.231 ns      0.716, 0.334, 0.231 ns
static drop, VDD and VSS            0.173%, 0.158%
power (workload, typical)           137.6 mW
=================================== =========================== ===========================

The worst slew at the slow corner is at ``lo_word[15]``, against 0.75 ns.
At the typical and fast corners the SRAM data inputs bind, whose Liberty
limits are 0.476 and 0.38 ns.

The own checks on the flight layout passed: GDS vias (``check-gds-flight``),
floorplan, keep-out, macros, halos, pins and scan chains
(``check-floorplan-flight``, 0 failed), the scan shift through all eight
chains (0 mismatches), hold share and TopMetal2 spacing.
The clock report failed at the slow corner as in release-1, with the tree
unchanged: clk skew 0.358 ns against 0.200 ns (0.256 typical, 0.203 fast).
The SRAM leads (0.339 to 0.441 ns), the clk/aclk offset (-0.033 ns) and the
tree transition (0.288 ns) are met. ``make eco-record-fault`` gives the
record a flight database that is not there, and it stops as it must::

    FAIL: RECORD_FLIGHT_ODB is not set or names no file
    eco_record failed on the missing flight database, as it must

What was not run (trial)
~~~~~~~~~~~~~~~~~~~~~~~~

- The stage ran from a checkout of the working tree with the flight files,
  not from a commit, and ``make eco-flight`` was started with the base
  ``eco`` target left out (``make -o eco``), since the base layout was a
  copy of release-1's.
- The stage took 67 minutes for the ECO, 5.5 for its final report and
  about 2 for its check, at 4 threads on a shared machine, with three
  detailed routes (the incremental one and two for antenna repair).
- The reserve-band densities are judged on the placed database only, so the
  floorplan check marks them not checked on the flight layout.
- The power feed points were not written again from the flight layout.
  The ECO touches no supply wire, and the grid and drop checks pass with the
  base feed points.
- The clock skew target is missed by the frozen tree, as in release-1.
- The figures rest on release-1's base layout. The base ECO changes before
  the final run, and the flight ECO must then be run again and recorded.
