Placed timing, first full RTL
=============================

Run ``place-south-2`` (``make place``): RTL of commit cf09a1c,
accumulator below the keep-out. Timing is read after detailed placement from placement
parasitics, at the slow corner in functional mode, with the constraints' 5%
derates and 0.25 ns setup uncertainty and ideal clocks
(``reports/placed_timing.rpt``, written by the flow's detailed-placement
hook). The target at this stage is a WNS of -0.376 ns or better.

::

    worst setup slack (slow) -3.125 ns
    total negative setup slack (slow) -301.253 ns
    worst hold slack (fast) -0.268 ns

The target is missed by 2.75 ns. The flow runs no setup repair before the
clock tree, so these are the RTL's paths after buffering for slew, fanout
and capacitance. The worst path of each failing group:

====== ====== ============================================= ==========================================
Slack  Stages From                                          To
====== ====== ============================================= ==========================================
-3.125 26     ``lo_ready`` (input, 3.4 ns budget)           ``u_seq/ho_freq[19]`` (enable)
-2.841 28     ``u_clkrst/u_core_sync/data_out``             ``u_regs/s_axi_rdata[15]``
-1.870 35     ``u_lane_1/u_stage_4``                        ``u_lane_1/u_twiddle_32/imag_sine_low[19]``
-1.127 33     ``u_lane_1/u_twiddle_32``                     ``u_lane_1/u_twiddle_32/real_cosine_low[18]``
-0.773 37     ``u_lane_0/u_stage_4``                        ``u_lane_0/u_twiddle_32/imag_cosine_high[19]``
-0.716 25     ``u_lane_1/u_stage_2``                        ``u_lane_1/u_twiddle_128/imag_sine_high[16]``
-0.285 26     ``u_lane_0/u_stage_7``                        ``u_lane_0/u_bin_power/real_low_product[21]``
-0.118 22     ``u_lane_0`` (``sample_count``)               ``u_lane_0/u_twiddle_128/sine[11]``
-0.093 12     ``lo_ready``                                  ``u_fll/integrator[12]``
-0.082 37     ``u_fll``                                     ``u_fll/integrator[18]``
====== ====== ============================================= ==========================================

The stage counts and the buffer counts below are from the same placement
before the row change (run ``place-south-1``, -3.234 ns, -227.7 ns), whose
worst paths were of the same groups and also included
``u_capture/g_lane[0].sample_index[1]`` to ``u_capture/frame_valid`` at
-1.061 ns over 17 stages.

- ``lo_ready`` arrives 3.4 ns into the cycle and passes 13 gates and 10
  fanout buffers of u_seq before it reaches the ``ho_freq`` load enable. The
  port should go into a register, or reach only a few gates, because it has
  about 3.5 ns left.
- The registered core reset reaches ``u_regs`` through the reset fanout
  tree (14 buffers) and then the read-data logic. The sequential clears of
  ``u_regs`` (``$_SDFFE``) put the 6,000-load reset net in front of the
  logic. A local registered copy of the core reset in ``u_regs`` cuts this.
- The twiddle multipliers have 22 to 37 stages. ``cosine`` to
  ``real_cosine_high`` is a 16x16 partial product and sum in one cycle, and
  the ROM address from ``sample_count`` goes through 12 fanout buffers.
- ``u_capture/frame_valid`` is a 17-stage compare of the lane sample
  indices.

Hold at the fast corner is -0.264 ns with ideal clocks, which the flow repairs
after the clock tree.

The east accumulator placement of the same netlist gave -3.588 ns and
-550.4 ns, from the same groups of paths (run ``place-east-1``). 

check_power_grid on the ``place-south-1`` database found 55 cells in the
row just above the keep-out with an open VSS pin::

    [WARNING PSM-0039] Unconnected instance u_lane_1/u_bin_power/_5758_/VSS at location (1552.573um, 907.510um).
    [ERROR PSM-0069] Check connectivity failed on VSS.

The Metal1 obstruction had removed the followpin on the keep-out's top edge.
``place-south-2`` cuts the rows beside the keep-out's top and bottom edges
over its width, and the flow now runs check_power_grid on VDD and VSS after
every detailed placement, which passes:

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Stage times (ORFS logs, 8 threads): synthesis 60 s, floorplan 38 s and
macro placement 2 s (``place-south-1``), then rows 1 s, power grid 2 s,
global placement without pins 16 s, pin placement 1 s, global placement
31 s, repair_design 46 s, and detailed placement with the timing report
and the supply check 105 s (``place-south-2``).
