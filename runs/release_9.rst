The capture channel and the routed clock rounds' predictions
============================================================

Run record release_8 left two misses on the mended clock flow (trial
``clock-fix-3``, commit 1e907a0): the base ECO ended at -0.052 ns of setup
at slow in lane 1's W32 multiplier, and clk skew was 0.208 ns against the
own clock report's 0.200 ns. This record traces both to their causes,
gives the mends of commits e9189da and 68eed2f and the trials that
judged them. No run of record was made: one takes about 4 h 45 min, and
the trials below filled the session.

Every trial below is a copy of a clean clone's build folder with the
changed scripts put in place, run with an empty HOME and only the tool
paths in the environment. Trials ``clock-fix-1`` and ``clock-fix-3`` are
those of run record release_8.

Setup: lane 1's W32 multiplier and the capture channel
-------------------------------------------------------

On ``clock-fix-1``'s flow layout setup at slow was +0.115 ns after the
tree step, -0.925 ns at global route and -1.594 ns routed, every miss in
``u_lane_1/u_twiddle_32``. Its global-route repair started at -1.500 ns and
stopped at -0.834 ns. The worst routed path ran through a nand2_2 driving
0.125 pF and a buf_8 driving 0.129 pF, 0.72 and 0.40 ns.

Where the cells lay after global placement (``3_3_place_gp.odb``; S is
south of the lower capture buffer, CH the channel between the capture
buffers, west of their east edge at x = 805 um, N north of the upper
buffer, E the same bands east of x = 805 um):

======================= ====== ====== ====== ====== ====== ======
u_lane_1/u_twiddle_32   S      ES     CH     ECH    N      EN
======================= ====== ====== ====== ====== ====== ======
``clock-fix-1``         3,467  583    1,417  457    280    322
trial ``channel``       4,530  848    108    662    233    150
======================= ====== ====== ====== ====== ====== ======

Lane 1's pipeline runs from stages 1 to 4 and the W128 multiplier south of
the capture buffers to stages 5 to 7 north and north-east of them, and the
W32 multiplier joins the two. Global placement draws nets straight across
the buffers, so it filled the middle rows of the channel with the
multiplier; but the channel is open only at its east end, and every net
from those cells to the south runs round the east end of the lower buffer.
The capture logic itself had 649 cells in the channel.

Mends, commit e9189da:

- The channel's middle rows, between the two capture buffers' reserve
  bands, stay at 10% density in global placement. They are lifted with the
  reserve bands for detailed placement and at the tree step, so they never
  reach the routed layout.
- Setup repair at global route may buffer (the rebuffer move), with buf_1
  and buf_2 barred, which strung buf_1 chains in route-3.

Trials (setup WNS at slow, ns; ``channel`` and ``channel-buffer`` share
one placement, made at 4 threads; every route ran at 8):

=================== ============ ============= ============ ==============
Trial               Channel      GR buffering  Global route Routed (flow)
=================== ============ ============= ============ ==============
``clock-fix-1``     no           no            -0.925       -1.594
``grt-buffer``      no           yes           -0.708       -0.980
``channel``         yes          no            -0.339       (not routed)
``channel-buffer``  yes          yes           -0.280       +0.374
=================== ============ ============= ============ ==============

``channel-buffer``'s global-route repair ended at +0.101 ns (``channel``:
-0.205 ns, ``grt-buffer``: -0.541 ns). Its synthesis gave the same netlist
as ``clock-fix-1`` (same sha1), and the floorplan check on its placement
passed (capture buffers' reserve bands at 38.1% and 38.4%).

clk skew: the routed clock rounds' predictions
----------------------------------------------

The rounds measure every flip-flop's clock arrival on the extraction,
plan pads out and in, and predict the result. On ``clock-fix-3`` the
rounds' input spreads were 0.341, 0.286 and 0.207 ns, and the clock report
read 0.208 ns after the last round. Trials on ``clock-fix-1``'s flow
layout:

``clock-window`` (window 0.12 ns, four rounds): spreads 0.341, 0.290,
0.231 and 0.210 ns before rounds 1 to 4; stopped. Each round planned the
window but came out 0.05 to 0.13 ns under it at the low end. The plan
allowed that: a taken-out pad was checked against the first floor only
(2% of the flip-flops under it) and counted with its least gain, the floor
then rose, and a subtree whose pad gained its whole delay could fall under
it. Which subtrees fell was not traced one by one.

``clock-window-2`` (window 0.14 ns, the pads chosen again against the
risen floor): round 1 came out at 2.992 to 3.405 ns (0.413 ns). Stopped.
The 3.405 ns came from ``clkpad_296``'s subtree, 0.39 ns later than
planned: round 1 had hung the driver of ``u_capture/u_buffer_1`` on
``clknet_5_10_0_clk_regs``, 250 um from the driver's place beside the SRAM,
and the net's buf_4 then drove a 0.291 ns transition (0.068 ns before),
and 0.15 ns later at its output.

``clock-window-3`` (as ``clock-window-2``, and a driver that changes net
moves beside the new net's driver): clock report (flow extraction, slow)
after rounds 1 to 3: clk skew 0.256, 0.206 and 0.194 ns. In round 3 the
driver of ``u_lane_0/u_delay_32`` moved to another net as
dlygate4sd1_1, planned at 0.402 ns and came out at 0.508 ns, and the
SRAM clock pins had transitions up to 0.563 ns.

Mends, commit 68eed2f:

- Window 0.14 ns (0.16 before).
- The pads to take out are chosen again against the risen floor until it
  settles, so no subtree falls under the final floor if its pad gains its
  whole delay.
- An SRAM driver that changes net moves beside the new net's driver and is
  buf_4, buf_8 or buf_16; the long wire is then its own, up to its SRAM.
- In the last round the SRAM drivers are only resized.

Trial on the mended flow
------------------------

``channel-buffer`` continued with commit 68eed2f's clock scripts (its
flow layout came from commit e9189da's scripts; its placement at 4
threads): three clock rounds, the base ECO rounds, ``signoff run
signoff/korhogo_acq.toml --only parasitics,slack,power,electrical,clocks,ir``
into a folder of its own, and the own clock report on that extraction.

============ ============== ============== ============== ===============
Round        clk spread     pads out / in  clk/aclk       aclk spread
             before, ns                    offset, ns     before, ns
============ ============== ============== ============== ===============
1            0.288          7 / 151        -0.110         0.047
2            0.234          30 / 86        +0.015         0.047
3            0.193          3 / 12         +0.028         0.047
============ ============== ============== ============== ===============

Round 1 took one buffer out of the aclk root chain (offset predicted
+0.058 ns). Round 2 moved the drivers of ``u_capture/u_buffer_1`` and
``u_lane_0/u_delay_64`` (buf_16 each); round 3 only resized. After round 3
the clock report on the flow's own extraction read clk skew 0.178 ns,
aclk 0.044 ns, offset +0.002 ns, leads 0.331 to 0.413 ns and tree
transition 0.262 ns at slow.

The base ECO's first round started at +0.365 ns at slow, repaired to
+0.415 ns, and passed its check (slow setup +0.415 ns, hold at fast +0.032
ns, worst transition 0.897 ns), so rounds 2 and 3 were not run. On that
layout:

    figures: power_mw=122.16 period_ns=7.518 setup_slack_ns=0.41463 hold_slack_ns=0.031558
    clk: skew 0.163 ns, between u_seq/step_word[13]$_DFFE_PN0P_/CLK and u_lane_0/u_stage_1/write_data[9]$_DFF_PN0_/CLK
    aclk: skew 0.048 ns, between u_regs/axi_config[41]$_SDFFE_PN0P_/CLK and u_regs/s_axi_rdata[22]$_SDFFE_PN0P_/CLK
    clock report: PASS, every target met at the slow corner

Sign-off's parasitics, electrical, slack, clocks, power and IR checks
passed (``SIGNOFF PARTIAL``, the other checks not run). The clk/aclk
offset was +0.036 ns, every SRAM port led its registers by 0.319 to 0.429
ns at slow, and the tree's worst transition was 0.289 ns. clk skew was
0.120 ns at typical and 0.088 ns at fast.

Power is 122.16 mW against release 1.2's 121.6 mW and ``clock-fix-3``'s
120.89 mW, and sign-off's clock group 24.61 mW against 23.15 mW. By
``scripts/power_breakdown.py`` on sign-off's instance table (its clock
group counts the tree cells by name; the clock group's rows below are a
selection of its roles):

====================== ================= =================
Group or role          ``clock-fix-3``   ``channel-buffer``
====================== ================= =================
clock group            23.05 mW          24.44 mW
 leaf buffers          825, 9.04 mW      847, 9.17 mW
 tree-step pads        319, 1.11 mW      476, 1.72 mW
 routed pads           133, 0.45 mW      246, 0.77 mW
 dummy loads           344, 1.22 mW      357, 1.48 mW
sequential             39.29 mW          39.32 mW
macros                 37.03 mW          37.02 mW
combinational          21.53 mW          21.37 mW
====================== ================= =================

The rise is in the clock group: the tree step on the new placement placed
157 more pads and 22 more leaves, and the routed rounds with the narrower
window 113 more pads.

``recover-power`` (``channel-buffer``'s clock rounds, and the base ECO
with ``repair_timing -recover_power 100 -setup_margin 0.15`` after its
setup repair): round 1 downsized 1,148 cells and round 2 505, setup at
slow stayed at +0.403 and +0.298 ns, but each round's check failed on
transition at slow (8 pins up to 1.461 ns, then 7 up to 1.256 ns, against
1.0 ns), since the downsizing comes after the slew repair. Stopped in
round 3. Sign-off's power check on round 2's layout read 121.91 mW, 0.25
mW under ``channel-buffer``, so the data path has too little to give, and
the change was not taken. The clock group's pads are where release 1.2's
figure lies (``clock-fix-3`` drew 120.89 mW with 452 pads against 722
here).

Not done
--------

- A clean run of record at one commit, with the three revisions' sign-off,
  clock reports, ``--release`` runs and views, and a second clone for
  repeatability.
- The flight ECO and revision B's stage on the mended flow's layout.
- Release 1.2's 121.6 mW on the mended flow (``channel-buffer``: 122.16
  mW).
- ``.ci/run`` on a clean clone of 68eed2f passed (6 of 6 steps, 997 s).
