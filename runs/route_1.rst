First run to GDS
================

Run ``route-1`` took the flow from synthesis to a streamed GDS for the
first time (``make gds``, 8 threads). Synthesis read the RTL of commit
0f06386 with an uncommitted sequencer change (RTL checksum
``fe08c7db24eeb789`` in ``reports/rtl_stamp.txt``, which equals the RTL of
ae4790d). The scan chains were not stitched (``SCAN_STITCH_TCL`` empty), so
shift mode was not exercised. The run started in two parts, because the
first stopped at the clock tree on a fault of our own (below), and its last
steps were taken by ``make redo-5_3_fillcell redo-5_route redo-5_route.sdc
redo-finish redo-gds`` so that the RTL it started from was kept.

Results
-------

Timing is from the flow's own reports (``reports/*_timing.rpt``), slow
setup and fast hold unless marked. Placed figures have ideal clocks, the
clock tree and global route figures estimated parasitics, and the final
ones the flow's extraction with nominal RC read at both corners.

=================== ========== ========== ========== ========== =========
Stage               setup WNS  setup TNS  hold WNS   hold TNS   time
=================== ========== ========== ========== ========== =========
synthesis                                                       56 s
floorplan                                                       9 s
placement, before   -2.512     -164.8
repair
placement           -0.061     -0.061     -0.266                194 s
clock tree          -0.203     -0.203     +0.043     0.000      94 s
global route        -0.818     -42.441    -0.028     -0.923     134 s
detailed route                                                  820 s
final               -1.302     -17.865    -0.027     -0.078     148 s
GDS stream                                                      7 s
=================== ========== ========== ========== ========== =========

Slow-corner hold at the end is -0.165 ns (TNS -0.894). Fast-corner setup
is +2.257 ns. Placement's time is its five steps together (the detailed
step with the setup repair took 133 s).

- Global route: no overflow, 22.17% usage (Metal2 50.37%, Metal3 49.92%),
  3,512,095 um of wire.
- Antennas: 678 diodes beside the SRAM pins before global routing, 112 more
  from repair after global routing (79 violations down to 0) and 7 after
  detailed routing. ``check_antennas`` then found none.
- Detailed route: 10,141 violations after the first pass, 0 after the
  sixth, and 0 again after the antenna pass.
- Area: 1,689,399 um2 with the macros, 62% of the core, before fill.
- Hold repair after the tree added 1,406 sg13g2_dlygate4sd3_1.

::

    [INFO GRT-0096] Final congestion report:
    Total          1572766        348659           22.17%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 0.
    Stage timing: 6_final slow setup WNS -1.302 TNS -17.865 hold WNS -0.165 TNS -0.894
    Stage timing: 6_final fast setup WNS 2.257 TNS 0.000 hold WNS -0.027 TNS -0.078

The worst final setup paths start at
``u_capture/g_lane[0].sample_index[1]`` and end at ``sample_delay``,
``feed_sample`` and ``frame_valid`` in u_capture (-1.0 to -1.3 ns). The
worst fast hold paths end on the accumulator's inputs (-0.027 ns).

Clock tree
----------

==================================== ============= =========== ============
Figure                               after tree    final       target
==================================== ============= =========== ============
``clk`` register arrival, slow       2.43 to 3.47  2.31 to 2.90
``clk`` spread                       1.037         0.591       0.200
``aclk`` spread                      0.153         0.160       0.200
worst register clock-pin slew, slow  0.361         0.250
cells inside the keep-out            0             0           0
==================================== ============= =========== ============

The gated lane branches arrive about 0.35 ns after the ungated registers
(lane means 3.24 ns against 2.89 ns after the tree), and each lane branch
spreads over 0.6 ns by itself. The tree builder put its root buffer
``clkbuf_0_clk`` at the centre of the sinks, 1294.56, 306.18, below the
keep-out and not west of it. Only a balancing buffer stands west, at the
port. Both miss the plan.

The SRAM clock pins were hung on upper tree nets after the tree. Final
leads over the interface registers at the slow corner:

================================ ========
SRAM                             lead, ns
================================ ========
u_capture/u_buffer_0/u_macro     0.365
u_capture/u_buffer_1/u_macro     0.337
u_lane_0/u_delay_32/u_macro      0.391
u_lane_0/u_delay_64/u_macro      0.376
u_lane_1/u_delay_32/u_macro      0.272
u_lane_1/u_delay_64/u_macro      0.385
u_power/u_accumulator/u_macro    0.295
================================ ========

Two of seven fall just below 0.3 ns.

Faults found and fixed
----------------------

The first part stopped in the tree step::

    Error: cts.tcl, 90 port objects do not have a arrival_max_rise property.

The SRAM clock script offered the port's own net as a place for the clock
pins. It now leaves that net out.

The floorplan check failed on the placed database::

    FAIL         scan/flops                   5916 sg13g2_sdfrbpq_1, 2 other flops

The setup repair in the detailed placement hook ran without the cell
restrictions, which that step of the flow does not load, and sized two
twiddle flops up to sg13g2_sdfrbpq_2. The hook now sets them first. This
run still carries the two flops.

The GDS check at first counted every cut, and passed a GDS streamed from a
copy of the DEF in another folder, whose signal vias were lost (35,795
cuts on Via1, all of them the grid's). It now needs as many cuts on each
layer as the DEF's signal nets place there, and fails that GDS on Via1 and
Via2 (208,327 and 173,436 signal vias).

Sign-off
--------

``signoff run signoff/korhogo_acq.toml --only timing,layout`` on this
database took 3 min 11 s and ended ``SIGNOFF FAIL``. Placement, antenna,
macros, parasitics, corners, exceptions, sdc, routing and power passed.

============ ================================================================
Check        Failure
============ ================================================================
slack        func setup at slow -1.915 ns (u_capture ``sample_index`` to
             ``sample_delay``, 63 endpoints). Hold -0.128 ns slow, -0.040 ns
             fast, -0.015 ns typical, all on accumulator inputs. Shift mode
             output setup -7.18 ns from ``s_axi_aresetn`` to
             ``s_axi_awready``, where the reset's 7.5 ns bound meets the
             12 ns output delay.
clocks       clock-pin slew at typical 225 ps against 150 ps on 4 pins
             (``u_capture/feed_sample[19]`` worst)
electrical   327 pins over the 1 ns slew limit at slow (``u_capture``, worst
             3.51 ns), 9 SRAM ``A_DIN`` pins over the macro's 0.38 ns at
             fast, 3 accumulator ``A_DOUT`` pins over 64 fF (89.6 fF worst)
constrained  11,836 unconstrained SCD and SCE pins, because the chains are
             not stitched
grid, ir     VDD and VSS have no block pin and no ``power.sources``
============ ================================================================

Sign-off's slow setup (-1.915 ns) is 0.6 ns worse than the flow's final
figure, which reads nominal RC at both corners. The slew misses follow from
leaving out repair at global route, which would also have run
repair_design on routed wires.

Open
----

- Setup at the end (-1.302 ns) is worse than after the tree (-0.203 ns).
  Repair at global route is off (``SKIP_INCREMENTAL_REPAIR``).
- Skew 0.59 ns against 0.2 ns, and the root is not west of the keep-out.
- Repair strung chains of buf_1 (``rebuffer*``, 127 in all, up to about 20
  in a row) on twiddle paths, which cost about 2 ns on the worst path after
  the tree.
- Clock-pin slew at the typical corner was not measured by the flow, since
  it loads only the slow and fast corners.
- The flow's final timing reads one nominal extraction at both corners.
- Scan chains were not stitched, so shift paths had no hold repair.
