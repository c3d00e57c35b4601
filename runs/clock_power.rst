Clock-network power
===================

Release 1.0 (run ``release-3``) drew 131.1 mW in sign-off's power check
(workload run, typical corner, final base layout), and a quarter of it in
the clock network. This record gives the breakdown, the plan that followed
from it, the trials at the tree step and the result of release 1.1.

Breakdown of release 1.0
------------------------

``scripts/power_breakdown.py`` groups sign-off's per-instance table
(``power/instances.tsv`` of the base sign-off of ``release-3``) by group,
by top-level unit and, for the clock network, by the role that the cell
names give. Its four groups come within 0.05 mW of sign-off's own
(32.97, 39.34, 37.02 and 21.78 mW).

============== ====== ============ ============ ========
Group          Cells  Internal mW  Switching mW Total mW
============== ====== ============ ============ ========
clock          1,835  21.33        11.58        32.92
sequential     5,921  36.56        2.78         39.34
macro          7      36.93        0.09         37.02
combinational  143,596 7.60        14.22        21.83
============== ====== ============ ============ ========

============================ ======================== ===== =====
Clock-tree role              Cells                    Count mW
============================ ======================== ===== =====
leaf buffers                 buf_16 / buf_8 / buf_4   542 / 185 / 80  12.73 / 2.95 / 0.91
upper buffers (levels 0-6)   buf_16 / buf_8 / buf_4   343 / 138 / 19  8.97 / 3.03 / 0.23
dummy loads                  buf_16, buf_8, inverters 240   1.32
balance pads, tree step      buf_16 to buf_1          139   1.32
balance pads, routed rounds  buf_8                    70    0.72
other tree cells             buf_16, buf_8, buf_4     25    0.66
SRAM clock cells             buf_8                    4     0.04
clock gates                  slgcp_1                  3     0.02
============================ ======================== ===== =====

By unit, the two lanes take 35.9 and 35.8 mW (registers 13.5, SRAMs 14.2,
logic 8.1 each), the capture buffers 7.4, the accumulator 6.9, the FLL 5.6,
the peak search 3.0, the sequencer 1.9 and the register file 0.7 mW.

- The tree builder had no buffer list. It then takes the library's
  strongest buffer as root, leaf and characterisation buffer (``Root
  buffer is sg13g2_buf_16``, ``Sink buffer is sg13g2_buf_16``,
  ``Characterization used 1 buffer(s) types``), so every leaf and every
  branch was a buf_16. The tree step's trim took 415 of them down a size
  where their subtrees came early.
- A leaf drives at most 8 registers within 60 um, because the Liberty
  fanout limit of 8 holds on clock nets too, so the tree needs about 807
  leaves for 5,918 register clock pins. That count is set by the fanout
  limit, not by the buffer choice.
- Above the leaves, a repeater every 100 um on a 2 mm die gave 500 upper
  buffers, against about 115 branch points.
- A buf_16 leaf spent 17 uW inside the cell and 6.4 uW on its net, so
  about three quarters of a leaf's power was the buffer's own.
- The register clock pins' internal energy is flat from 0.02 to 0.33 ns of
  slew in the typical Liberty, so a slower leaf costs the registers
  nothing.
- Register power is 39.3 mW. The lanes are gated already, and the
  configuration registers of the sequencer sit behind their own gate
  (``config_clk``). The register file's 243 registers draw 0.69 mW in all,
  so gating it could save at most that.

Plan
----

1. Small leaves: a buf_16 leaf spent 23.5 uW, a buf_4 leaf 11.4 uW, so
   buf_4 leaves save about 7 mW, and buf_2 leaves, sized up only where the
   registers see too much slew, about 8 mW.
2. Weaker branches: buf_8 and buf_4 branches under a buf_8 root, with a
   repeater every 200 um, take the upper tree's 12.2 mW to about 4 mW,
   since the branches then drive buf_2 inputs (2.6 fF) instead of buf_16
   inputs (17 fF).
3. Balance pads from buf_4 and smaller cells, and the trim steps over
   buf_8, buf_4 and buf_2.
4. No register gating in this release. The register file is the only bank
   clocked every cycle and loaded rarely, and 0.69 mW does not justify an
   RTL change after the freeze.

Items 1 to 3 together predicted 112 to 115 mW, item 1 alone with the
release 1.0 branches about 122 mW.

Trials at the tree step
-----------------------

Each quick trial ran the tree builder on ``release-3``'s placed database
with the tree step's own preparation (reserve bands, SRAM clock pins off,
root placement, stray sinks, SRAM pins hung) and no balancing, two threads
each. Spread and mean are the ``clk`` register arrivals at slow with
placement estimates. The power column is a quick figure (typical Liberty,
clock activity from the constraints with every clock gate open, placement
estimates), which read 36.7 mW for the clock group of ``release-3``'s
whole tree step and 37.1 mW on its final layout, where sign-off read 32.9.

===== ========================== ======== ====== ===== ===== ==========
Trial Buffers (list, root, leaf) Repeater Spread Mean  Clock Worst reg.
                                 um       ns     ns    mW    slew, typ
===== ========================== ======== ====== ===== ===== ==========
R3    none (buf_16 everywhere)   100      0.477  2.88  36.7  0.099
Q1    4 8 16, 16, 4              100      0.457  2.88  26.4
Q2    2 4 8, 16, 4               200      0.364  2.64  20.2
Q3    4 8, 8, 2                  200      0.420  2.67  16.4  0.165
Q5    4 8, 8, 2                  400      0.678  2.33  15.9  0.308
Q6    4 8, 8, 1                  200      0.535  2.74  15.6  0.316
Q7    as Q3, no dummy loads      200      0.507  2.63  15.4  0.165
Q8    2 4 8, 8, 2                200      0.419  2.67  16.6  0.165
Q11   4, 8, 2                    200      0.610  3.37  14.7  0.165
Q12   4, 8, 2                    150      0.678  3.66  14.9  0.165
Q13   as Q3, 45 um clusters      200      0.562  2.63  17.7  0.154
Q18   4 8, 16, 4                 100      0.446  3.15  20.9  0.098
===== ========================== ======== ====== ===== ===== ==========

R3 is ``release-3``'s own tree step, its spread before the balance pads
and its power after them. Q3 is the lowest power that keeps the spread and
latency of the stock tree. In Q3 only 22 register clock pins read over
120 ps at typical (4,697 lie between 80 and 100 ps), so a few leaves can be
sized up instead of every leaf. The flow's estimate (``make
power-estimate``, run record power_estimate) read 111.1 mW in total for
Q3's tree before balancing, with 14.6 mW in the clock network, where
``release-3``'s whole tree step read 130.0 and 32.6 mW.

Attempts at the whole tree step
-------------------------------

Each attempt ran the whole tree step (``make redo-4_1_cts``, 4 threads) on
``release-3``'s placed database.

============================ ========= ========= ========= ========= ========= =========
Figure                       R3        T1        T3        T4        Q17       T6
============================ ========= ========= ========= ========= ========= =========
Tree                         stock     buf_4     Q3        Q3        Q3        buf_4
                                       leaves                                  leaves,
                                                                               buf_8
                                                                               branches
Across-SRAM re-hang          yes       yes       yes       no        no        yes
clk before the pads, ns      2.634 to  2.660 to  2.427 to  2.460 to  2.544 to  2.887 to
                             3.111     3.146     3.205     2.873     2.988     3.500
Balance pads on clk          91        107       605       421       not run   396
clk after the pads, ns       0.104     0.159     0.427     0.375               0.168
Clock group, quick, mW       36.7      27.1
Power estimate, total, mW    130.0     121.3                                   119.9
Power estimate, clock, mW    32.6      24.2                                    22.7
Setup WNS at slow, ns        +0.149    +0.118    not run   not run             +0.142
Global route setup WNS, ns   -0.118    -0.082                                  -0.102
============================ ========= ========= ========= ========= ========= =========

- T1 keeps the stock topology and its balance, with buf_4 leaves. It is
  the tree of release 1.1. The flow's estimate of its whole tree step
  (``make power-estimate POWER_STAGE=cts``) splits the clock network into
  433 buf_16 (10.6 mW), 215 buf_8 (3.0 mW), 992 buf_4 (10.1 mW) and 95
  buf_2 (0.3 mW). The tree builder still chose buf_16 for the branches,
  which now hold most of what the tree could lose.
- T3 (attempt 1 at the Q3 tree) kept release 1.0's steps. Moving tree cells
  off nets that run round an SRAM onto other nets cost up to 0.45 ns with
  buf_8 branches, where it had cost little with buf_16. Its 12 moved cells
  made the latest registers 3.2 to 3.3 ns, and the pads then had to delay
  nearly every other subtree. Weighting the moved distance three times as
  heavily (0.001 ns a micron) left the spread at 0.894 ns (quick trial Q16).
- T4 (attempt 2) left the re-hang out. The pads then lifted the early end
  only from 2.460 to 2.514 ns in four rounds and stopped at 0.375 ns of
  spread with 421 pads, against 0.104 ns for release 1.0. On the quick
  trial of the same tree (Q3) the earliest registers hang on 38 level
  buffers (``clkbuf_6_29__f_...``) that the tree builder left as buf_8 on
  register nets. T4's own early registers were not listed before the run
  was stopped.
- Q17 (attempt 3, quick) made those 38 leaves buf_2 as well and sized every
  leaf up by its slew. The early end rose to 2.544 ns, but the late end
  moved to 2.988 ns, and the spread grew to 0.444 ns.

- T6 (attempt 4) kept the stock topology and the re-hang and gave the
  branches buf_8 (``-buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf
  sg13g2_buf_16``, quick trial Q18: 0.446 ns of spread, mean 3.15 ns, 20.9
  mW quick). The pads balanced it to 0.168 ns, but it took 396 of them, and
  the tree's insertion grew by 0.35 ns. The estimate gained only 1.4 mW
  over T1: the buf_16 branches' 7.8 mW went, but 327 more buf_8 and 94
  more buf_4 cells came in as pads and weaker repeaters.

With 0.375 ns or more left at the tree step, the routed balance would have
had to make the skew rather than trim it, so the Q3 tree was not taken to
routing in this release, and T6 was not worth a run of its own.

What limits the power
---------------------

About 800 leaves are fixed by the fanout limit. Their nets, the register
clock pins and about 60 um of wire each, switch about 5.3 mW in the
workload run whatever drives them, and 800 buf_2 leaves add about 3.7 mW.
Every weaker level above them adds insertion delay, and the tree step's
balance then buys the skew back with pads, which cost what the weaker
buffers saved (T4, T6). A clock network near the 16 mW that 115 mW would
need is therefore a tree that is balanced by its structure (branch points
placed for the sink groups of the two lanes, the capture buffers, the
accumulator strip and the ``aclk`` registers, at equal depth), not by pads
after the tree builder, and that is not built in this release.

