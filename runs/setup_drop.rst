Setup slack at the slow corner, release-3 to release-4
======================================================

Sign-off's functional setup slack at the slow corner fell from +0.614 ns in
run ``release-3`` (release 1.0) to +0.434 ns in run ``release-4`` (release
1.1). The worst endpoint changed too, from
``u_lane_0/u_twiddle_128/data_out[6]`` to
``u_lane_1/u_twiddle_128/data_out[26]``. Between the two commits the clock
tree builder got its buffer list (buf_4 leaves under buf_16 and buf_8
branches) and the reset tree destroys its old nets in name order.

Method
------

Both runs were timed again in OpenSTA sessions of one thread at the slow
corner only. Each session read the base revision's final layout
(``flow-eco``), sign-off's slow extraction and ``constraints/func.sdc``
with the tree built, and then read the extraction again. Every endpoint
compared gave sign-off's slack within 0.1 ps (0.6142 and 0.4342 ns for the
two worst). The 20 worst setup endpoints of each run (28 endpoints, because
the two lists share 12) were compared, and the same endpoints were timed on
every stage database. The tree step used the placement estimate, global
route the global-route estimate, and the routed layouts the flow's own
extraction at 1.12 times the nominal capacitance. On the base ECO's layout
that extraction gives sign-off's slack exactly.

Decomposition
-------------

Clock skew below is the launch arrival less the capture arrival less the
reconvergence credit (CRPR). Times are in ns.

====================== =============== =============== =============== ==========
Figure                 release-3       release-4       release-3       Change,
                       lane 0          lane 1          lane 1          worst to
                       data_out[6]     data_out[26]    data_out[26]    worst
====================== =============== =============== =============== ==========
Slack                  0.6142          0.4342          0.7716          -0.1800
Launch clock arrival   3.0167          3.0662          3.0108          +0.0495
Capture clock arrival  2.7568          2.7472          2.7062          -0.0096
CRPR                   0.1237          0.1828          0.1799          +0.0591
Clock skew less CRPR   0.1362          0.1363          0.1247          +0.0001
Setup time             0.3609          0.3220          0.3301          -0.0389
Data delay from CLK    6.1567          6.3755          6.0417          +0.2188
====================== =============== =============== =============== ==========

The drop of 0.180 ns between the two worst paths is data delay (+0.219 ns)
partly offset by setup time (-0.039 ns). Clock skew, once the longer common
path is credited, is unchanged. On the same endpoint, ``data_out[26]`` fell
by 0.337 ns, of which 0.334 ns is data delay, 0.012 ns clock skew and
-0.008 ns setup time. Of the data delay, 0.297 ns came in at the base ECO,
16 ps is the slower clock-to-Q of a flop on a buf_4 leaf (clock transition
0.080 against 0.050 ns) and 20 ps lies elsewhere along the path.

The same endpoint at each stage (slack in ns; the tree step and global
route are estimates, and their worst path starts at another flop):

=================== ======= ======= ======= ======= ======= ======= =======
Run                 tree    global  routed  round 1 round 2 round 3 base
                    step    route                                   ECO
=================== ======= ======= ======= ======= ======= ======= =======
``data_out[26]``
release-3           0.285   0.075   0.805   0.772   0.772   0.772   0.772
release-4           0.391   0.185   0.810   0.731   0.732   0.732   0.434
``s_axi_rdata[25]``
release-3           0.328   0.118   0.887   0.668   0.667   0.666   0.696
release-4           0.125   0.031   0.755   0.664   0.665   0.552   0.551
``data_out[6]``
release-3           0.207   0.262   0.522   0.611   0.611   0.611   0.614
release-4           0.285   0.305   0.597   0.591   0.592   0.592   0.592
=================== ======= ======= ======= ======= ======= ======= =======

Cause
-----

**The base ECO split a net for its antenna diodes (0.297 ns).** On
``release-4``'s routed layout the net ``u_lane_1/u_twiddle_128/_4629_``
carries 6 logic loads and 3 antenna diodes from the detailed router,
against none on ``release-3``. Liberty's ``default_max_fanout`` of 8 binds
below ``set_max_fanout 1000`` in ``flow/eco.tcl``, so the resizer still
repairs fanout, and it counts the diodes. It reported 5 fanout violations
and put ``fanout18433`` (buf_4) on the worst path::

     2   98.7787    0.1672    0.2274    4.5910 v u_lane_1/u_twiddle_128/_5262_/Y (sg13g2_inv_4)
     8  123.3889    0.1752    0.3025    4.8936 v fanout18433/X (sg13g2_buf_4)
     7   82.6728    0.4289    0.4937    5.7150 v u_lane_1/u_twiddle_128/place12898/X (sg13g2_buf_1)

The same buffer costs ``data_out[23]`` 0.25 ns and ``data_out[25]`` 0.30 ns.
On both runs' routed layouts (round 3), every net over 8 sinks except
``scan_mode`` is over only with its diodes (3 nets on ``release-3``, 6 on
``release-4``). The final layouts still hold such nets (9 sinks on both
runs, 12 on ``release-4``), and sign-off's fanout check passed them (worst 8
of 8). Sign-off's limit therefore never needed this buffer. The diodes
landed on this net because the new tree changed the routed layout, but the
split is made by the ECO.

**Round 3 of the clock balance padded the core reset synchroniser
(0.113 ns).** The round's floor rose to 3.015 ns, and four flip-flops under
``clkbuf_leaf_2_clk_regs`` at 3.012 to 3.014 ns got a buf_8 pad::

  Clock balance: clk window 3.015 to 3.175 ns, 0 pads to take out, 11 cells to pad, flip-flops predicted from 3.016 to 3.160 ns
  Clock balance: clkpad_routed_71 ahead of clkbuf_leaf_2_clk_regs, subtree 3.012 to 3.014 ns

Among them is ``u_clkrst/u_core_sync/data_out``, which launches the
synchronous reset of every ``u_regs`` register on ``aclk``. Its launch
moved from 3.012 to 3.126 ns, so each of those paths lost 0.113 ns and
``s_axi_rdata[25]`` (+0.551 ns) became the second-worst endpoint. The pad
corrected a shortfall of 3 ps.

**The buf_4 leaves (about 25 ps).** ``data_out[6]`` lost 26 ps to the skew
between its two leaves (``clkbuf_leaf_168`` and ``clkbuf_leaf_107``, buf_8
and buf_16 on ``release-3``) and got 3 ps back in data delay, and
``data_out[26]`` lost 16 ps of clock-to-Q. No data net detoured, and the
logic from ``place12898`` to ``data_out[26]`` takes 3.727 ns against
3.715 ns on ``release-3``.

Fix
---

- ``flow/eco.tcl`` and ``flow/eco_flight.tcl``, with a shared step in
  ``flow/eco_route.tcl``: a net that is over the fanout limit only with its
  antenna diodes is held (``dbNet`` do-not-touch) during ``repair_design``
  and released before the slew step. The flight ECO needs it too, since it
  would otherwise split the nets that the base ECO now leaves.
  ``repair_design`` alone on ``release-4``'s round-3 layout (one corner,
  sign-off's margins) then found 1 fanout violation instead of 5, inserted
  11 buffers instead of 17 and left ``_4629_`` whole. ``data_out[26]``
  should return to about +0.73 ns, its slack before the ECO.
- ``flow/clock_routed.tcl``: a subtree less than 10 ps under the floor gets
  a pad only where the paths that its flip-flops launch keep the layout's
  worst setup slack. On the round inputs of ``release-4`` this rule drops
  ``clkpad_routed_71`` alone of the 72 pads of the three rounds. The
  changed plan, run on the inputs of rounds 1 and 3 at one corner, chose
  the rounds' own 51 and 11 cells with no tolerance, and with 10 ps left
  out ``clkbuf_leaf_2_clk_regs`` alone (flip-flops predicted from 3.012 to
  3.160 ns). The four flip-flops stay up to 3 ps under the floor, so the
  spread grows by at most 4 ps (0.155 ns before round 3, limit 0.200 ns).
  Every path from ``u_core_sync/data_out`` gets up to 0.113 ns back
  (``s_axi_rdata[25]`` about +0.66 ns). The ``u_regs`` endpoints whose
  worst path starts elsewhere have over 2 ns.

=============================== ============ ============ =================
Setup slack at slow (ns)        release-3    release-4    release-4 with
                                                          both fixes
                                                          (estimate)
=============================== ============ ============ =================
Worst (sign-off)                +0.614       +0.434       +0.59
``data_out[26]``                +0.772       +0.434       +0.73
Worst ``aclk`` endpoint         +0.624       +0.551       +0.66
``data_out[6]``                 +0.614       +0.592       +0.592
=============================== ============ ============ =================

The estimate adds each fix's measured change to ``release-4``'s figures.
Neither fix has been through the flow yet. With both, the worst endpoint
would be ``data_out[6]`` at +0.592 ns, 22 ps under ``release-3``. That
remainder is the leaf skew and has no fix here.

Not checked
-----------

- Neither fix was built, routed or signed off. The ECO change was tried
  only as ``repair_design`` in a single-corner session, without the
  legalisation, reroute and extraction that follow it. The pad rule was
  planned on the round inputs (round 2 by its launch slacks only) and not
  run as a round, so no pad was placed or routed.
- That sign-off's fanout check leaves diodes out is inferred from the two
  final layouts and its report, not from its source.
- The tree-step and global-route figures are this session's estimates with
  ``func.sdc`` at one corner. The stage reports use ``flow.sdc`` at three
  corners.
- The flight revision (+0.423 ns) and the typical and fast corners were not
  timed.
