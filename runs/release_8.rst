Release 1.3's clock flow: clock power, aclk skew and SRAM lead
==============================================================

Release 1.3's first run of record (``release-7r``, run record release_7)
passed sign-off on all three revisions, but its layouts were worse than
release 1.2's (``release-5``) on three figures: 125.9 mW on the base
revision against 121.6 mW, with the clock group at 28.1 mW against 23.8 mW;
aclk skew 0.215 ns against the 0.200 ns limit of the own clock report; and
the accumulator's port A leading its registers by 0.530 ns against the 0.3
to 0.5 ns window. This record traces the three causes, gives the fixes of
commits 005610d and 1e907a0 and their trials on release 1.3's placement,
and covers run ``release-8``, a clean run of 005610d that was stopped in
its first clock round.

Trace
-----

Release 1.2's commit d49d152 and release 1.3's commit 6ba1ffb were built
again from clean clones to the tree step (``trace-12`` and ``trace-13``).
Both placements repeated their runs' logs (setup +0.138 and +0.132 ns at
slow, 5,631 and 5,705 reset sinks). The flow's
power estimate (``make power-estimate``, workload run on the 4_cts netlist,
typical corner) gave the clock group 23.12 mW and 27.97 mW, so the whole
rise is in the tree step. By role (names as in the clock-power record):

====================== ================ ================ ================
Clock-tree role        release 1.2      release 1.3      trial, 005610d
====================== ================ ================ ================
balance pads           208, 1.35 mW     541, 5.35 mW     442, 1.51 mW
upper buffers          500, 11.08 mW    500, 11.69 mW    500, 10.94 mW
leaf buffers           805, 8.95 mW     825, 9.13 mW     825, 9.12 mW
dummy loads            276, 0.98 mW     344, 1.22 mW     344, 1.22 mW
other tree cells       43, 0.78 mW      38, 0.59 mW      37, 0.53 mW
clock group            23.12 mW         27.97 mW         23.33 mW
whole block            120.25 mW        124.49 mW        119.84 mW
====================== ================ ================ ================

The pads rose by 4.0 mW, and 3.24 mW of that was 164 buf_16 pads (18 in
release 1.2). Two things did it:

- The pad step takes the longest pad that still fits under the ceiling.
  Ahead of a leaf buffer a buf_16 adds 0.099 ns and a buf_8 0.093 ns,
  against 0.087 ns for buf_1 and 0.097 ns for buf_2, so the strong cells
  won most choices near 0.1 ns, at about 20 uW each against 2 to 3 uW.
- The SRAM drivers are hung a second time after the first pad pass. In
  release 1.3 both capture-buffer drivers went onto ``clkpad_361_net``, the
  output of a pad sized for the one tree cell beside it. That subtree came
  late and the clk ceiling rose from 3.175 to 3.319 ns, so the second pass
  placed 204 pads to bring the rest up (30 in release 1.2, whose ceiling
  moved by 16 ps).

**aclk skew.** The stray-sink step moves registers that the tree builder
hangs on upper nets to a leaf net. It matched upper nets named
``clknet_L_I_J_ROOT``, but the builder names the level above the leaves
``clknet_L_I__leaf_ROOT``. Release 1.2's aclk tree had three stray
registers on nets of the first form, and they were moved; release 1.3's
had ``u_regs/axi_config[171]`` on ``clknet_3_7__leaf_s_axi_aclk``, which
was not, and the tree step ended with aclk at 0.210 ns of spread. The
routed balance rounds then balanced the clk tree and the clk/aclk offset
only.

**SRAM lead.** The routed rounds already chose each SRAM driver on the
worst of its ports, but the tree step sized it on the mean of both ports'
registers and reported the pooled lead. On release-7r's layout, round 3
reached 0.509 ns predicted on the accumulator's port A with
dlygate4sd2_1, the slowest driver it had, and the base ECO added 21 ps.

Fixes (commits 005610d and 1e907a0)
-----------------------------------

- Tree-step pads are buf_4, buf_2, buf_1 and the three delay cells, and
  the routed rounds pad with buf_2 (buf_8 before).
- A pad's net is no candidate for an SRAM driver, at the tree step and in
  the routed rounds.
- The stray-sink step matches both forms of upper net name.
- The routed rounds balance each clock's tree in its own window, aclk as
  well as clk, before the offset between them is set.
- The tree step picks an SRAM driver's net and size on the worst port, and
  its reports give each port on a line of its own. dlygate4sd3_1 joins the
  driver choices.
- The routed rounds may hang an SRAM driver on a tree net up to 400 um
  away (250 um before), and no pad takes a subtree past the clock's latest
  flip-flop (commit 1e907a0, after the trials below).

Trials on release 1.3's placement
---------------------------------

Each trial started from ``trace-13``'s placement database, which a clean
build of either commit gives too (the tree step of ``release-8`` below
wrote the same log lines as ``clock-fix-1``).

``clock-fix-1`` (005610d): the tree step moved one aclk register (the aclk
spread at the tree step fell from 0.210 to 0.038 ns), placed 309 and 133
pads and left clk at 0.121 ns. The flow's final layout then gave the
capture buffers' ports leads of 0.189 ns, 0.2 ns under their tree-step
estimate, and clock round 1 found no tree net within 250 um that brought
them over 0.267 ns:

    Clock balance: u_capture/u_buffer_0/u_macro leads predicted 0.174 ns with sg13g2_buf_8 on clknet_6_20_0_clk_regs, 0.267 ns with sg13g2_buf_8 on clknet_6_16_0_clk_regs

The nearest earlier nets of the same clock lay 326 to 351 um from the
driver (``clknet_3_1_1_clk_regs`` at 2.045 ns, ``clknet_4_3_0_clk_regs``
at 2.318 ns, against 2.652 ns for ``clknet_6_16_0_clk_regs``).

``clock-fix-2`` (005610d with the 400 um reach): round 1 hung both capture
drivers on ``clknet_5_8_0_clk_regs`` (348 um), and every port's lead came
out between 0.328 and 0.475 ns routed (capture buffers 0.383 and 0.392
ns). But round 1 also padded ``clkbuf_2_3_0_s_axi_aclk``, a quarter of the
aclk tree, for a shortfall of 2 ps under its floor, because the aclk tree
was 0.050 ns wide and the window's top lay 0.16 ns above its floor. aclk
came out at 0.182 ns after round 1 and 0.170 ns after round 3, so the
ceiling is now the latest flip-flop whenever that lies lower.

``clock-fix-3`` (1e907a0, on ``clock-fix-1``'s flow layout): three clock
rounds, the base ECO's three rounds, then ``signoff run ... --only
parasitics,slack,power,electrical,clocks,ir`` into a folder of its own and
the own clock report on that extraction. The routed rounds gave:

============ ============== ============== =============== =================
Round        clk spread     aclk spread    clk/aclk        SRAM port leads
             before, ns     before, ns     offset, ns      after, ns
============ ============== ============== =============== =================
1            0.341          0.050          +0.007          0.328 to 0.475
2            0.286          0.050          -0.051          0.348 to 0.449
3            0.207          0.050          -0.030          0.368 to 0.457
============ ============== ============== =============== =================

The aclk plan padded nothing in any round. The base ECO's rounds ended at
-0.176, -0.037 and -0.052 ns at slow, each on lane 1's W32 multiplier
across ``u_capture/u_buffer_0`` (round 2 repaired to +0.217 ns on
estimates), so the base layout's check fails. On that layout (ECO round 3):

    figures: power_mw=120.89 period_ns=7.518 setup_slack_ns=-0.052353 hold_slack_ns=0.050631
    clk: skew 0.208 ns, between u_lane_1/u_bin_power/real_square[23]$_DFF_PN0_/CLK and u_lane_1/u_stage_3/delay_line[162]$_DFF_PN0_/CLK
    aclk: skew 0.049 ns, between u_regs/axi_config[118]$_SDFFE_PN0P_/CLK and u_regs/irq_status[3]$_DFF_PN0_/CLK
    corner slow: 1 targets missed

The clock group drew 23.15 mW (release-7r 28.1 mW, release-5 23.76 mW),
and the block 120.89 mW against release 1.2's 121.6 mW. Every SRAM port
led its registers by 0.381 to 0.463 ns at slow, the clk/aclk offset was
-0.024 ns, and the tree's worst transition 0.297 ns. Two figures miss:
clk skew at slow is 0.208 ns against 0.200 ns (0.141 ns at typical), and
setup at slow is -0.052 ns. Parasitics, electrical, clocks, power and IR
passed in that run; its slack check failed on the setup miss.

Run release-8
-------------

``make signoff SIGNOFF_ARGS=--record`` started at 16:35 on a clean clone
of 005610d, with an empty build folder, an empty HOME and only the tool
paths in the environment. Its tree step wrote the same log lines as
``clock-fix-1``. It was stopped at 18:10 in its first clock round, once
``clock-fix-1`` had shown that 005610d could not bring the capture
buffers' leads into the window, so it signed off nothing. ``.ci/run`` on
a clean clone of 1e907a0 passed (6 of 6 steps, 992 s).

Not done
--------

- A clean run of record of the mended flow, with the three revisions'
  sign-off, clock reports, ``--release`` runs and views, and a second
  clone for repeatability.
- The two misses of ``clock-fix-3``. The clk spread left by the last
  routed round is not measured by another round (0.207 ns before round 3
  and 0.208 ns in the clock report after it). The base ECO's setup repair
  of the W32 multiplier is lost again in its reroute round the capture
  buffer (+0.217 ns estimated, -0.037 ns routed), as in release-6r.
- The flight ECO and revision B's stage on the mended flow's layout.
