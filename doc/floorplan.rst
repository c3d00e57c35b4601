Korhogo-ACQ floorplan and clocking
==================================

The block is one flat level with seven SRAM strips, a keep-out for the die's
process and temperature monitor, and about 70,000 placed cells. The outline
was derived once, at RTL freeze, from the frozen netlist's measured area, and
the floorplan script now sets it as fixed numbers. Every other coordinate is
derived by the floorplan scripts from that outline. All sizes are in um.

Die, core and utilization
-------------------------

The core area is the synthesised cell area plus the macro area, divided by
the target utilization of 53%. The cell area is measured at the floorplan
step, after ABC's fanout buffers and any logic that drives nothing have been
removed, because repair_design buffers the placed netlist again. The
figures are those of the frozen netlist in run ``release-1``.

- Cell area 784,496 um2 and macro area 667,694 um2 give a core target of
  2,739,981 um2.
- The die is 3:2, and the core lies 20 um inside it, rounded up to whole
  sites in x (20.16, 42 sites) and whole rows in y (22.68, 6 rows). With
  W the die width, (W - 40.32)(2W/3 - 45.36) is the core target, which
  gives W = 2,081.5 before rounding.
- The core width is rounded up to whole sites (4,253) and its height to
  whole rows (356).

========== ==================================== =================
Item       Rectangle                            Size
========== ==================================== =================
Die        0, 0 to 2081.76, 1391.04             2,895,810 um2, ratio 1.4965
Core       20.16, 22.68 to 2061.60, 1368.36     2041.44 x 1345.68
Keep-out   954.24, 495.18 to 1543.68, 895.86    589.44 x 400.68
========== ==================================== =================

Utilization on this definition is 52.86%. The die is within the
specification's outline limit of 2,900,000 um2. After scan replacement and
repair_design the placed cells and macros filled 58.87% of the core in run
``release-1``.

The cell area is 57% above the plan's 0.50 mm2 estimate, so the die is about
2,080 x 1,390 against the plan's 1,870 x 1,245 to 1,950 x 1,300.

Keep-out
--------

The keep-out takes 8% of the die with the die's aspect ratio, so each side is
sqrt(0.08) = 0.283 of the die's (588.9 x 393.5). It is centred at 60% of the
width and half the height (1249.06, 695.52). Its edges are moved outward onto
the site and row grid, which makes it 8.16% of the die with its centre
within 0.2 um of the target.

- It is a hard placement blockage, and a routing obstruction on Metal1,
  Metal2 and Metal3.
- The rows under it are cut, so no cell, filler or Metal1 followpin lands
  there. Metal4, Metal5 and TopMetal1 may cross it.
- The obstruction also takes the followpins on its top and bottom edges, so
  the rows beside those edges are cut over its width as well. Cells there
  would have no supply on one side.

Macros
------

Every SRAM has its signal pins on Metal2 along one long edge (the south edge
in R0) and blocks Metal1 to Metal4. A macro keeps a 20 um halo, in which the
rows are cut. The scripts find each macro by its master and group it by the
unit that owns it.

=============================== ======= =========================== =========== =======================================
Instance                        Orient  Lower left                  Pins face   Reason
=============================== ======= =========================== =========== =======================================
u_lane_0/u_delay_64/u_macro     R0      644.24, 1247.40             south       north edge, lane 0 logic below it
u_lane_0/u_delay_32/u_macro     R0      1387.28, 1247.40            south       flush with the east core edge
u_lane_1/u_delay_64/u_macro     MX      20.24, 22.68                north       south edge from the west corner
u_lane_1/u_delay_32/u_macro     MX      763.28, 22.68               north       second strip, 40 um (two halos) east
u_capture/u_buffer_0/u_macro    MX      20.58, 529.20               north       lower buffer, faces the upper one
u_capture/u_buffer_1/u_macro    R0      20.58, 763.56               south       upper buffer, faces the lower one
u_power/u_accumulator/u_macro   R0      914.96, 343.98              south       below the keep-out, over lane 1's
                                                                                second strip
=============================== ======= =========================== =========== =======================================

Lane strips run west to east with the data, the 64-word delay first.
place_macro moves each upright strip by up to 0.42 um to put some of its
pins on tracks, so lane 0 ends 0.29 um short of the east core edge.

The accumulator placement was chosen at the trial placement. Turned (R270)
on the east edge, its nets spanned 90,735 um and a dense routing band formed
along its 703 um pin edge. Below the keep-out they span 30,946 um, with the
same total congestion (no overflow in either) and no hot spot at its pins,
so we keep it there. Its pins face lane 1's second strip across a 184 um
channel, and its back faces the keep-out. The turned placement remains
buildable for a later comparison.

Channels and reserve bands
--------------------------

A channel between two facing pin edges holds two halos, two reserve bands
and the logic between them. The rows from 20 to 40 um off each pin edge form
a reserve band for the hold buffers of the late change, which must stay
below 60% density.

- The capture pair faces a 115.58 um channel (110 um rounded to rows),
  which holds the capture write and read logic.
- Lane 1's pin edges face the lower buffer's back 369.5 um away, and lane
  0's face the upper buffer's back 365.1 um away. These bands hold each
  lane's butterflies.
- The accumulator's pin edge faces lane 1's second strip across 184 um.
- The north-west corner left of lane 0 is 604 um wide and holds the ADC
  registers, u_fll and the LO output.

Each band is a partial placement blockage at 60%. The detailed placer treats
such a blockage as a hard one and empties the band, which would push the
SRAM interface registers 40 um off the pin edge. The bands are therefore
lifted before each detailed placement and put back after it, so they act on
global placement, and the floorplan check measures their density on the
placed database (28% to 39% in run ``place-south-2``).

From the clock tree on, the bands are lifted for good and kept only as the
block property ``reserve_bands``. The placement check, like the detailed
placer, counts a cell inside a partial blockage as off its rows, so a routed
database that still held them would fail it. Hold buffers of the clock tree
step are legalised into the bands like any other cell.

Pins
----

Pins are on Metal3 on the west and east edges and on Metal4 on the north and
south edges. Metal2 is left to the cells' and SRAMs' pin access. No pin sits
in front of an SRAM.

========================================= ====== ==================================================
Ports                                     Edge   Span
========================================= ====== ==================================================
adc_data, adc_valid                       west   above the upper capture buffer, to the north-west corner
clk, rst_n, scan_mode, scan_en, scan_in,  west   between lane 1 and the lower capture buffer
scan_out
lo_word, lo_valid, lo_ready               north  west of lane 0
ho_freq, ho_valid, ho_lock, ho_pll_lock,  east   from mid-height (the east turned accumulator's top
ho_release                                       when it stands there) to lane 0
s_axi_*, irq (s_axi_aclk, s_axi_aresetn   south  east of lane 1, clear of a turned accumulator
included)
========================================= ====== ==================================================

Power grid
----------

The grid uses Metal1, Metal4 (SRAM pins), Metal5 and TopMetal1, and no
TopMetal2, which belongs to the parent.

- Metal1 followpins (0.44 um) on every row are tied by stacked vias to
  TopMetal1 stripes (2.2 um). Each net has a stripe every 75.6 um, VSS half
  a pitch from VDD.
- A core ring of 5 um on Metal5 (horizontal) and TopMetal1 (vertical),
  4.5 um off the core, closes the stripes.
- Upright SRAMs get Metal5 stripes of 2.0 um every 20 um, alternating VDD
  and VSS, across their Metal4 supply bars. The periphery bars (VDD!, the
  47 um next to the pin edge) and the array bars (VDDARRAY!, the rest) are
  both crossed in either orientation, and both go to VDD. The Metal5 stripes
  join the TopMetal1 stripes that pass over the macro.
- A turned SRAM has its bars running east to west, so only TopMetal1
  crosses them. The TopMetal1 stripes are then shifted so that one VDD
  stripe lands on the periphery bars and the next on the array bars.

For the drop analysis the block is fed where its TopMetal1 stripes cross a
parent TopMetal2 grid of 150 um pitch. The limit is 3% on each rail.

Reset distribution
------------------

The registered core reset (``u_clkrst/u_core_sync/data_out`` through the
scan bypass) clears about 5,450 flops and feeds the synchronous clears of
the output and crossing registers, 5,631 loads in all. Left to placement
repair, it became a chain of up to 18 buf_1 and buf_2 cells, and in run
``release-1`` seven synchronous reset paths missed setup by up to 0.109 ns
at the slow corner.

The flow therefore builds a tree for it before placement repair
(``flow/reset_tree.tcl``, the hook ahead of repair_design). Every net that
clears at least 1,000 flops through buffers alone is taken, and any buffers
already on it are removed. Its loads are split at the median of the wider
side of their bounding box until each group holds at most 8, the Liberty
fanout limit, and a buffer is placed at the centre of each group. The
buffers are then grouped the same way, level by level, with buf_2 at the
leaves, then buf_4, buf_8 and buf_16, and one buf_16 beside the bypass
gate drives the top. For the core reset this gives 806 buffers on four
levels below the root. Repair then sizes the tree and buffers its long top
wires, and detailed placement legalises it like any other cell. Each
synchronously cleared register is one leaf buffer away from the tree.

The AXI reset has 211 loads, almost all synchronous clears in u_regs, on a
clock of twice the period, and is left to repair.

Clock trees
-----------

Each clock has one tree from its port, built by the flow's tree builder
with our own steps before and after it.

- ``clk`` enters on the west edge between lane 1 and the capture buffers,
  ``s_axi_aclk`` on the south edge beside u_regs.
- The ``clk`` tree carries about 6,000 registers, the three clock gates
  (one for each lane, one in u_seq) and the 12 SRAM clock pins. Leaves take
  at most 8 sinks within 60 um, the Liberty fanout limit, and the trunk gets
  a buffer every 100 um. These go to the tree builder as ``CTS_ARGS``,
  which replaces the separate settings.
- The tree builder gets a buffer list from release 1.1 on: buf_4 leaves,
  branches of buf_8 or buf_16 and a buf_16 root. Given no list, it had
  taken buf_16 for every cell, and the tree of release 1.0 drew 32.9 mW of
  the block's 131.1 mW in the workload run (run record clock_power). The
  tree builder still chose buf_16 for every branch, and about 800 leaves
  sit under about 500 branch buffers.
- The flow estimates clock nets as Metal4 wires. With the platform's own
  clock estimate the tree step saw a register spread of 1.04 ns where the
  routed tree of run ``route-1`` had 0.59 ns, and the repair after the
  tree worked from the wrong latencies.
- The tree builder puts the ``clk`` root buffer at the centre of the sinks,
  which lies below the keep-out. The flow moves it onto the line from the
  port to its children, 30 um west of the keep-out. The children stand
  together, so the move lengthens their nets alike and adds no skew.
- The tree builder hangs a few registers straight on upper tree nets, far
  from their driver. Each is moved to the nearest leaf net of its own branch
  that has room under the fanout limit. In the trial on the placed
  database of run ``route-2`` this took the ``clk`` spread from 0.60 to
  0.32 ns and the worst clock-pin transition from 0.28 to below 0.15 ns
  (slow corner, placement parasitics).
- The keep-out is a hard blockage with no rows, so no tree cell can be
  legalised inside it. The clock tree report counts every cell that
  overlaps it.
- Clock nets are held to a 0.75 ns transition at the slow corner, the
  flight revision's limit, because the ECO cannot change the tree. The
  limit is a flow constraint (``CLOCK_MAX_TRANSITION``) and not part of
  the sign-off constraints.
- The SRAM strips block Metal1 to Metal4, so a tree net whose ends lie on
  both sides of a strip is routed round it, which the placement estimate
  does not see. In run ``release-1`` one such detour of about 570 um cost
  0.05 ns, and three in a row made the latest registers 0.23 ns later than
  estimated. Every tree net that would detour more than 150 um round an
  SRAM is moved to a driver on the same side.
- The ``clk`` leaves east of the keep-out, more than 600 um from their
  driver, get a branch of two buffers from the upper tree net whose arrival
  lies closest to the mean (``flow/clock_balance.tcl``).
- The tree builder balances the gated lane branches against the free
  ``clk_regs`` branch by whole buffers. After the SRAM clock pins are hung
  (below), each early subtree gets delay cells or buffers at its root, parents
  first, and then a smaller root buffer for the finer steps, until its
  registers lie within 40 ps below the latest ones at the slow corner on
  placement estimates (``flow/clock_leaves.tcl``). The SRAM pins are then
  hung again, and a second padding pass follows. This costs about 0.28 ns
  of insertion delay (run ``clock-skew``).
- The tree builder slows light leaf nets with dummy loads, cells whose
  output drives nothing. The buffers among them are replaced by one or two
  inverters of the same input capacitance, which draw about a tenth of
  their power, before any of the steps below measures the tree
  (``flow/clock_loads.tcl``).
- Routed, the tree spreads again where its nets run round the SRAM strips
  and the keep-out. Three rounds between the routed layout and the ECO
  balance each clock on the layout's own extraction at the slow corner
  (``flow/eco_clock.tcl``, ``flow/clock_routed.tcl``). Each clock's
  registers are brought into a 0.14 ns window below its latest register:
  a pad is taken out only where its subtree stays in the window at the
  pad's whole delay, and early subtrees get a buf_2 pad at their root. The
  ``aclk`` root chain then loses or gains a buffer to keep the offset. Each
  round is routed and extracted again, and each later round corrects the
  one before (run records release_9 to release_11).
- The ``aclk`` tree (246 registers) is about 2 ns shorter than the ``clk``
  tree. After the tree is built, delay gates are added one at a time at the
  ``aclk`` root, measuring after each, until the mean arrivals at the
  registers that exchange data between the clocks lie within 100 ps at the
  slow corner.
- Targets: 200 ps of skew among the registers of one clock, 100 ps between
  the mean arrivals of ``clk`` and ``aclk`` at registers that exchange
  data, and at most 150 ps of clock-pin slew at the typical corner.

SRAM clock pins lead their interface registers by 0.3 to 0.5 ns at the
slow corner, which adds read margin and covers most of the SRAM inputs'
hold. The tree builder would balance them with the registers, so they are
taken off their nets before the tree is built. From release 1.2 on, each
SRAM's clock pins then hang on a clock buffer of their own
(``clkdrv_<unit>_<memory>``), placed at the pins, and the lead is set by
the choice of that buffer's input net and its size:

- For each SRAM the flow finds the registers that drive its inputs or take
  its outputs, and aims at a lead of 0.4 ns, the middle of the window.
- The buffer's input goes to the nearest tree net of the SRAM's own branch
  (``clk``, or the lane's gated clock) whose arrival gives a lead of 0.36
  to 0.44 ns on the worse port with one of the sizes buf_2 to buf_16 or
  the delay cells dlygate4sd1 to dlygate4sd3. Without one, the net and
  size nearest 0.4 ns win, with 0.3 ps of penalty for each um. No net goes
  beyond the fanout limit, and no balance pad's net is taken.
- The size nearest 0.4 ns is then measured and kept. The sizes move a lead
  by about 30 ps, the choice of net by whole tree stages.
- Each routed balance round predicts every port's lead on the extraction,
  with the round's other changes, and judges each SRAM on its worse port.
  In the first two rounds it may move the buffer to a tree net within
  400 um, beside that net's driver and as buf_4 to buf_16, since it then
  drives the wire to its SRAM. The last round only resizes.
- Any round may also put a buf_2 pad beside the buffer, ahead of its
  input, where no size or net comes within 20 ps as near 0.4 ns. Once the
  buffer is the slowest cell, dlygate4sd3, and the rounds pad its
  registers later, nothing else delays the pin.

The report ``4_cts_sram_clocks.rpt`` gives each lead and buffer, and
``6_final_sram_clocks.rpt`` the routed ones. In run ``release-11`` every
port's lead at slow on sign-off's extraction lies between 0.307 and 0.416
ns on all three layouts. Capture buffer 0's port A leads by 0.402 ns
behind a pad that the second round put ahead of its dlygate4sd3 buffer
(run record release_11).

Spare cells
-----------

The base layout carries spare cells, so that a late logic fix can be made
in the metal layers alone (revision B is one). They are placed right after
global placement by ``flow/spares.tcl`` and legalised with the rest. Every
spare is named ``spare_<region>_g<NN>_<cell>_<N>``, and the scripts find
them by that prefix.

The population follows from one case: a fix of about 30 gates and four
flip-flops in one control unit, with hold and slew repair of its new paths
at the flight revision's limits. One group holds:

================ ===== ==========================================================
Cell             Count Use
================ ===== ==========================================================
sdfrbpq_1        2     the design's own scan flip-flop
nand2_1, nor2_1  4, 4  the bulk of a remapped cone
a21oi_1          2     AND-OR-invert
xor2_1           1     compare and parity terms
mux2_1           2     load enables and read selects
inv_1, inv_4     4, 1  inversions, and a stronger one for a long net
buf_2, buf_4     1, 1  slew repair of a new long net (0.75 ns limit)
dlygate4sd3_1    2     hold repair of new paths at 60 ps uncertainty
tielo            7     tie-offs, at most 8 inputs each (the fanout limit)
================ ===== ==========================================================

Two groups cover the case, with 36 gates, 4 flip-flops, 4 buffers and 4
delay cells. The drive strengths are the smallest that serve a control
fan-out of one to four loads, and the stronger inverter and buffers serve a
net of up to a few hundred um. Trial maps of revision B's mask logic onto
these types took about twice as many inverters as the first mix had, hence
four.

The groups stand where a fix would need them:

- A 7 by 5 grid over the core (pitch 292 by 269 um), so that a fix anywhere
  in the datapath finds a group within about 280 um. A grid point that
  falls on the keep-out, within two halos of an SRAM or within 35 um of the
  core edge moves to the nearest free place within half a pitch, and is
  dropped without one or where that place lies beside another group.
- More groups at the control and configuration units, at the cells nearest
  the centres of as many clusters of the unit's cells: three at u_seq, two
  each at u_regs, u_peak and u_fll (which is spread from the ADC pins to
  the LO pins) and one at u_clkrst. These lie within about 100 um of the
  unit's logic.
- None lies in the keep-out, within two halos of an SRAM (its pin-access
  channel and the hold-buffer reserve band along its pin edge, the only
  reserved bands of this floorplan) or within 35 um of a forbidden area
  once legalised.

On the placement of run ``spares-2`` this gives 38 groups (28 on
the grid and 10 at the units), 1,178 cells and 14,962 um2, 1.57% of the
standard-cell area. The floorplan check counts the spares by type, region
and state (free or used), checks the mix of every group, the area share
(1% to 2%), the tie-offs and dont_touch, and fails on a spare in the
keep-out or the SRAM bands (``make check-floorplan-spare-fault``).

Every input is tied low, the flip-flops' clock, reset, scan enable and scan
input included, and outputs stay open. A flip-flop tied low on its reset
holds 0, so the four-state simulation sees no X there. The flip-flops are
in no scan chain and on no clock tree, so they draw no clock power, and the
scan simulation accepts a flip-flop outside the chains only where it is
such a spare. Every spare is dont_touch. Note that the cell library's LEF
types a flip-flop's clock pin as a clock pin, so a script that looks for
signal pins alone leaves it open (the first trial placement did, and the
early sign-off run failed those registers as clocked in no mode).

Timing repair
-------------

The flow reads the functional constraints with the scan enable left free
(``constraints/flow.sdc``), so that placement buffers ``scan_en`` and the
repair sees the shift paths (Q to SCD) and their hold. ``scan_en`` holds
still in functional mode and has 28 ns in shift mode, so the flow gives it a
whole core period. Sign-off times each mode with the case analysis of its
own constraints.

All three corners (slow, typical, fast) are loaded, because sign-off checks
hold at each of them. Sign-off extracts the slow corner with 1.12 times the
nominal wire capacitance and the fast corner with 0.88 times, and the flow
scales its wire estimates the same way.

- Setup is repaired after detailed placement with a margin of 0.1 ns.
- The constraints are read again after the tree is built, with
  ``clock_tree_built`` set, so that the port budgets count from the measured
  mean clock arrival. Setup and hold are then repaired with margins of
  0.1 ns.
- Before global routing the flow removes every chain of ``rebuffer`` cells
  that the repair after the tree left behind. In run ``route-1`` there were
  127 of them, up to about 20 in a row on twiddle paths, worth about 2 ns on
  the worst path. The list given to remove_buffers is never empty, since an
  empty one strips every buffer, the clock tree included.
- Before the flow's own global route, a first full global route gives the
  parasitics on which slew, capacitance and fanout are repaired with
  margins of 20%, then setup and hold with the margins above. The flow's
  global route then routes the repaired netlist from the start. The stock
  order (repair after the route, then an incremental reroute of the changed
  nets) overflowed at the east mouth of the capture channel in run
  ``route-2``, where a full route of the same netlist had none.
- The setup repair at global route leaves out the rebuffer move. In run
  ``route-3`` it strung twelve buf_1 cells on a lane twiddle path, and
  removing them afterwards crashed the global router.
- Hold is repaired with delay cells, which are legalised into the reserve
  bands like any other cell.

ECO
---

``make eco`` repairs the routed layout in a work area of its own
(``build/flow-eco``), and sign-off and the own checks read that layout. Its
input is the layout of the last clock balance round
(``build/flow-clock-3``), whose final report gives the extraction.

- It reads the input's own extraction with the capacitance scaled for each
  corner as sign-off scales it (1.12 at slow, 0.88 at fast), over placement
  estimates, so that every net which the repair changes or adds is timed on
  an estimate of its new wire. The flow's final report reads the same
  scaled copies, and on ``release-1``'s ECO database the ECO check gave
  sign-off's figures to the picosecond (run ``correlation``).
- It buffers for slew and load with margins of 20% (with ``scan_mode`` left
  free, since the functional constraints hold it constant and the flow
  never buffers it). A net that this left unchanged and that is still over
  the limit on its extraction gets a buf_8 beside its driver, and so does an
  unchanged net into an SRAM input above 80% of the SRAM's own Liberty limit
  (0.5952 ns at slow), which lies below the design's.
- It repairs setup by sizing, pin swaps, cloning and load splitting with a
  margin of 0.1 ns, and hold with delay cells and a margin of 0.05 ns. It
  then clears the timer, reads the shift constraints alone and repairs hold
  again. Read over the functional ones, they had kept the functional port
  budgets and hidden a shift hold miss of 8 ps at the fast corner on
  ``rst_n`` (run ``eco-modes``). The rebuffer move and buffer removal are
  left out.
- Unchanged cells are locked while the new ones are legalised, the wires of
  every net whose pins or cells changed are removed, and those nets are
  routed again globally and in detail before fill.
- The result is extracted again, and each mode is timed alone at each
  corner in a session of its own (``flow/eco_check.tcl``), as sign-off
  times it. The stage fails unless setup, hold, recovery and removal slack
  are not negative and no pin is over the specification's transition
  limit. ``make eco-check-fault`` shows the check failing on an impossible
  margin.

Flow guards
-----------

The flow stops through global placement on any of these faults, so CI
fails on them.

============================= ================== ===============================================
Fault                         Step               Guard
============================= ================== ===============================================
a query that matches nothing  floorplan, tree    constraints read with OpenSTA's not-found
                                                 warnings caught
an unconstrained endpoint     global placement   check_setup after the chains are stitched
an illegal macro              global placement   inside the core, on the manufacturing grid and
                                                 a row boundary, two halos apart
an unconnected supply pin     detailed placement check_power_grid on VDD and VSS
============================= ================== ===============================================

check_setup also lists the reset synchronisers' first flops, which only a
set_max_delay times, so an endpoint counts once a timed path reaches it.
Before the chains are stitched the flops' SCD and SCE pins, and the ports
that the sign-off configuration lists as inserted, are let through.
``make check-guards`` feeds each guard one broken input and expects it to
stop.

Routing and fill
----------------

Global routing runs on Metal2 to Metal5 with adjustments of 0.5, 0.3, 0.1
and 0.1 and up to 50 congestion iterations, and stops on any overflow, so
detailed routing never starts on a congested database. The floorplan step
stores the adjustments in the database, so they are set again before global
routing. With the scan chains stitched, the earlier 0.65, 0.5, 0.15 and 0.15
left overflow at the east mouth of the capture channel. Before it, an antenna diode is placed beside each SRAM
input and beside each cell input on an SRAM output, because the SRAM LEFs
carry no antenna values. The flow then repairs antennas after global and
after detailed routing. Rows are filled with plain fill cells only, since
decap cells placed after routing break Metal1 spacing.

Scan
----

Every flip-flop becomes sg13g2_sdfrbpq_1 at the floorplan step, before the
power grid exists. The resizer may not use the other flop cells, and the
repair in the detailed placement hook sets that restriction again because
the flow does not load it there. The chains are stitched after global
placement by ``flow/scan_stitch.tcl``, which ``SCAN_STITCH_TCL`` in the
flow's settings names. With the setting empty, the flow warns and leaves
the SCD and SCE pins open.
