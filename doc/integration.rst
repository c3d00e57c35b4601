Korhogo-ACQ integration notes
=============================

``korhogo_acq`` goes into the tracking ASIC as a hard block. It is one flat
level in IHP SG13G2 with seven SRAMs, the core clock ``clk`` at 133 MHz and
the AXI clock ``aclk`` at half that rate. Three revisions are delivered on
the same floorplan: the base revision for the engineering model; the flight
revision, an ECO on the routed base layout under the flight-parts limits;
and flight revision B, a metal-only change of the flight revision that adds
the DC_WIDTH field (section Flight revision B below).
The ports, registers and their behaviour are given in the Korhogo-ACQ
interface description, and the floorplan, grid and clock trees in the
Korhogo-ACQ floorplan and clocking notes.

These notes give what the parent must provide and how the views that it
takes are made. The views of run ``release-5`` were built in the clone of
that run: ``make -j2 views-base-files views-flight-files`` once the base
and flight layouts existed, while the sign-offs ran (14 min 40 s for both),
and ``make -j2 views-flight-b-files`` once revision B's layout existed
(9 min 44 s), and every read-back passed for all three revisions. ``make
views-fault`` in the same clone caught all eight broken copies.

Two clean rebuilds of one commit at 8 threads on the build machine (runs
``release-5`` and ``rebuild-3``) gave the same database at every stage of
the flow, in each clock balance round, after the base and the flight ECO
and for revision B (run record release_5). With another thread count or on
another machine the layout may differ, and the views must then be taken
from that build.

Outline and pins
----------------

In the views run the block is 2081.76 x 1391.04 um, with its core from
(20.16, 22.68) to (2061.60, 1368.36) um. It has 248 signal pins and the
supplies VDD and VSS. Signal pins sit on Metal3 on the west and east edges
and on Metal4 on the north and south edges, grouped by interface
(Korhogo-ACQ floorplan and clocking, Pins). The block uses Metal1 to
TopMetal1 and leaves TopMetal2 to the parent.

Clocks
------

- ``clk`` enters at port ``clk`` with a period of 7.518 ns. ``aclk`` enters at
  port ``s_axi_aclk`` and must be ``clk`` divided by two from the same source,
  with each rising edge on a rising edge of ``clk`` and high for one ``clk``
  period, as the constraints create it (Korhogo-ACQ specification, Clocks).
  The block finds which ``clk`` edge starts an ``aclk`` cycle from a register
  that toggles on every ``aclk`` edge, so either phase of the divider will do.
- The two clocks are timed together as synchronous clocks, with no exception
  between them. The parent must deliver their rising edges aligned at the
  block's pins. An outside divider's clock-to-output must therefore be
  balanced in the parent's tree.
- Both clocks must run while either reset is asserted.
- In scan shift both clocks run at 40 ns (25 MHz) with aligned edges.

The offset between the two clocks that the block takes follows from the
register paths between them. A late ``aclk`` uses up the hold slack from
``clk`` to ``aclk`` and the setup slack from ``aclk`` to ``clk``, and an early
one the other two. The table is written by ``scripts/views_clock_offset.tcl``
(one session a corner, functional constraints, the flow's extraction scaled
per corner) in the views run.

====== ============ ============ ============ ============ ============
Corner clk to aclk  clk to aclk  aclk to clk  aclk to clk  mean arrival
       setup (ns)   hold (ns)    setup (ns)   hold (ns)    clk, aclk (ns)
====== ============ ============ ============ ============ ============
slow   0.551        0.438        2.683        0.449        2.922, 2.914
typ    3.118        0.261        4.487        0.214        1.862, 1.834
fast   4.558        0.166        5.507        0.091        1.275, 1.246
====== ============ ============ ============ ============ ============

In the base revision of run ``release-4``, ``aclk`` may therefore lag ``clk``
at the pins by up to 0.166 ns and lead it by up to 0.091 ns, both set by
hold at the fast corner (0.140 and 0.143 ns in release 1.0). The worst
setup path from ``clk`` to ``aclk`` at the slow corner runs from the
registered core reset ``u_clkrst/u_core_sync/data_out`` to
``u_regs/s_axi_rdata[25]``. The last
column is the mean clock arrival at the registers, which the parent's tree
sees as the block's insertion delay. The timing models carry it as clock
tree path arcs.

Resets
------

- ``rst_n`` resets the ``clk`` domain and ``s_axi_aresetn`` the ``aclk``
  domain. Both are asynchronous and active low. Each is sampled by a two-flop
  synchroniser of its own clock, so the internal reset asserts two cycles
  after the port falls and releases two cycles after it rises.
- The minimum lengths are those of the Korhogo-ACQ specification, Resets.

  ================= ================================
  Reset             Minimum length
  ================= ================================
  ``rst_n``         4 ``clk`` cycles (30 ns)
  ``s_axi_aresetn`` 4 ``aclk`` cycles (60 ns)
  ================= ================================

- Either reset may be asserted alone. An AXI reset alone leaves pull-in,
  handoff and tracking running, so the laser is not disturbed by a software
  restart. While the core is in reset, command writes and spectrum reads
  return SLVERR, and while the AXI side is in reset no AXI channel accepts a
  transfer.
- In functional mode a reset port has no input delay. The path from the pin
  to the first synchroniser flop is held to 7.5 ns without clock latency,
  and it has no hold check, so the parent needs no timing of its own on the
  resets.
- In scan mode the resets pass their synchronisers and clear the registers
  straight from the pins. The tester then drives them like the other shift
  inputs, with the 12 ns shift budget against the clock of their own domain.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and the
parent balances its registers that exchange data with the block to that
arrival. Every
input is assumed to be driven by an sg13g2_buf_4 and every output to see
15 fF. The budgets are the specification's (Korhogo-ACQ interface, Ports).

============ ======== ========================= ========================
Interface    Edge     Input, -max and -min      Output, -max and -min
============ ======== ========================= ========================
adc\_*       west     3.0 ns, 0 ns
lo\_*        north    3.4 ns, 0 ns (lo_ready)   3.4 ns, 0 ns
ho\_*        east     2.7 ns, 0 ns              2.7 ns, 0 ns
s_axi\_*     south    7.5 ns, 0 ns on ``aclk``  7.5 ns, 0 ns on ``aclk``
irq          south                              7.5 ns, 0 ns on ``aclk``
scan\_*      west     3.76 ns, 0 ns             3.76 ns, 0 ns
============ ======== ========================= ========================

In shift mode every port takes 12 ns against a 40 ns period, the scan ports
against both clocks. The ADC word must carry four samples in time order,
sample 0 in bits 15:0 with I in its low byte, and a low ``adc_valid`` marks
lost sample time.

Power
-----

The block has one supply pair, VDD and VSS, at 1.2 V nominal. Its grid uses
Metal1 followpins, Metal5 over the SRAMs, and TopMetal1 stripes of 2.2 um
that run north to south, one per net every 75.6 um with VSS half a pitch from
VDD, closed by a core ring on Metal5 and TopMetal1 (Korhogo-ACQ floorplan and
clocking, Power grid). The supply pins of the abstract are these Metal5 and
TopMetal1 shapes.

The parent feeds the block from its own TopMetal2 grid, through vias at the
crossings of that grid with the block's TopMetal1 stripes of the same net.

- The parent's TopMetal2 lines run east to west across the block at a pitch
  of 150 um.
- VDD lines lie 37.5 um plus multiples of 150 um above the core's lower edge
  (block y = 60.18, 210.18, ... um), and VSS lines 75 um above those (block
  y = 135.18, 285.18, ... um).
- Every crossing of a line with a stripe of its own net carries a via stack
  from TopMetal2 to TopMetal1. In release-4 these are 256 VDD and 258 VSS
  feed points, listed in the sign-off configuration's power sources, which
  ``make power-sources`` writes from the final layout.

With exactly these feed points the block's static drop was 0.29% (3.5 mV)
on VDD and 0.19% on VSS in the release-4 sign-off of the base revision
(0.227% and 0.204% in release-3). The specification's limit of 3% per
rail holds for the drop from the chip's supply to the block's cells, and the
drops of the two levels add. The parent's grid may therefore drop at most
2.7% at the feed points. A parent grid with another pitch or other offsets
needs a new drop analysis of the block, since ``scripts/power_sources.tcl``
takes the pitch and the offsets above.

Keep-out
--------

About 8% of the outline is kept free of cells and of Metal1 to Metal3 for
the die's process and temperature monitor. In the views run it is the
rectangle (954.24, 495.18) to (1543.68, 895.86) um in block coordinates,
centred at 60% of the width and half the height. The floorplan check on the
final layout holds it free of cells, rows and Metal1 to Metal3 supply shapes,
and a routing obstruction keeps signal wires out. The block's Metal4, Metal5
and TopMetal1 wires cross it.

Placing the monitor
~~~~~~~~~~~~~~~~~~~

The abstract leaves the keep-out open on Metal1 to Metal3. On every layer
from Metal1 to TopMetal1 its obstructions cover the outline less the
rectangle. Over the rectangle, Metal4, Metal5 and TopMetal1 carry
obstructions for exactly the block's own wires, vias and stripes there, cut
at its edges, so the parent's router keeps its usual spacing to them.

The parent places the monitor as follows.

- The monitor is placed inside the rectangle. The block's standard cells
  abut its west and east edges, so on those sides the parent's halo around
  the monitor must meet the kit's well and active spacing to a standard
  cell's boundary. The nearest cells lie 21.00 um below the south edge and
  3.00 um above the north edge.
- The monitor's Metal1 to Metal3 shapes keep 0.60 um from the rectangle's
  edges. The obstruction around the keep-out is wider than 10 um, and the
  technology LEF asks 0.60 um between such a shape and a wire that runs
  beside it for 10 um or more. The block's nearest Metal1 to Metal3 shape
  is a VSS followpin 0.22 um outside the rectangle.
- The block has no rows, followpins or supply inside the rectangle. The
  monitor's rows, rails and supply are the parent's.
- Metal1 to Metal3 are closed all around the rectangle, and Metal4 to
  TopMetal1 outside it, so every connection of the monitor leaves it upward
  through the tracks that the block leaves free over the rectangle, to the
  parent's TopMetal2. The monitor's supply comes down from the parent's
  TopMetal2 grid in the same way. It is not taken from the block's
  TopMetal1 stripes, because the block's drop analysis counts only its own
  cells (Power).

The block's shapes over the rectangle are listed below for the base
revision of run ``release-4``. ``scripts/views_layout.tcl`` writes the list from the final
database next to the abstract (``keepout.txt`` in the views work folder).
The flight ECO reroutes a few nets there, so the flight revision's
abstract obstructs 156 Metal4 and 169 Metal5 shapes over the keep-out
against the base revision's 158 and 170. Tracks
are those of the block's track grid, and the exact shapes are the
abstract's obstructions over the rectangle.

========= ========== ========== ============ ============ ==================
Layer     Direction  Nets       Wires        Tracks taken Tracks over the
                                                          keep-out
========= ========== ========== ============ ============ ==================
Metal4    vertical   6 clock    7            7            1,227
Metal4    vertical   64 signal  68           65           1,227
Metal5    horizontal 8 clock    9            9            953
Metal5    horizontal 69 signal  81           78           953
TopMetal1 vertical   VDD        8 stripes    8            259
TopMetal1 vertical   VSS        7 stripes    7            259
========= ========== ========== ============ ============ ==================

The wires also make 6 jogs on Metal4 and 3 on Metal5, and 77 vias join
Metal4 to Metal5, 8 of them on clock nets. The 8 clock nets are branches of
the ``clk`` tree, four of them in lane 1's clock (``u_lane_1/lane_clk``).
The stripes are 2.2 um wide and cross the whole height of the rectangle.
The VDD stripes start at x = 977.66 um and repeat every 75.6 um, and each
VSS stripe lies 37.8 um east of a VDD stripe (x = 1015.46 to 1469.06 um).

Test
----

- ``scan_mode`` and ``scan_en`` must be held low in functional mode.
- The scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. The
  ``aclk`` flops are in chains of their own.
- The SRAMs' BIST ports are tied off inside the block, and their enables are
  held off in scan mode.

Views
-----

``make views`` writes the views of both revisions from their final layouts,
the base revision into ``build/views/base`` and the flight revision into
``build/views/flight``, and reads every view back. ``views-base`` follows the
ECO stage (``eco``) and ``views-flight`` the flight ECO (``eco-flight``). The
scripts are ``scripts/views_*.tcl``, and the make rules are in ``views.mk``.
Every openroad session loads one corner, and times recovery, removal and
clock gating checks as sign-off does.

================================= ===================================================
File                              Content and how it is made
================================= ===================================================
``korhogo_acq.gds``               The revision's final GDS, copied and compared byte
                                  for byte.
``korhogo_acq.lef``               Abstract from write_abstract_lef
                                  -bloat_occupied_layers on the final database, with
                                  its obstructions written again to open the
                                  keep-out (Keep-out, Placing the monitor). Pins as
                                  in the layout, supplies as their grid shapes.
``korhogo_acq.v``                 Netlist from write_verilog on the final database,
                                  without fill cells.
``spef/slow.spef``, ``typ``,      The flow's extraction of the final layout with the
``fast``                          capacitance unit scaled to 1.12, 1 and 0.88 pF and
                                  resistance unscaled, by
                                  ``flow/corner_parasitics.tcl``, as sign-off scales
                                  its own extraction.
``korhogo_acq_MODE_CORNER.sdc``   Hand-off constraints for each mode (func, shift)
                                  and corner (slow, typ, fast), which read on their
                                  own.
``korhogo_acq_MODE_CORNER.lib``   Timing models for each mode (func, shift) and corner
                                  (slow, typ, fast) from write_timing_model.
================================= ===================================================

The corners are those of sign-off. Slow is 1.08 V and 125 C, typical 1.20 V
and 25 C, and fast 1.32 V and -40 C for the cells, with the SRAMs' fast
views at -55 C.

The netlist keeps the 795 antenna diodes, although they are physical cells.
The extraction ends nets on their pins. In a trial with the flow's own
netlist of release-1, which leaves them out, the slow SPEF gave warnings on
the missing pins and 84 partially annotated drivers, where the layout has
none. With the diodes it reads without a warning and leaves 543 drivers
unannotated, as the layout does (outputs and unread inputs that drive
nothing). Fill cells have no signal
pin and are left out, so the netlist holds 70,860 of the 150,116 placed
instances.

Timing models
~~~~~~~~~~~~~

Each model is written in an openroad session of its own, with only that
corner's Liberty and parasitics loaded. With several corners in one session
the fast model takes the slow clock-to-output, which would hide hold misses
at the parent.

The models are written from the hand-off constraints of their mode and
corner with every set_driving_cell taken out. write_timing_model counts the clock port's
driving cell into every arc, and the parent's own driver would then count
twice. In a trial on the release-1 layout, a fast functional model written
from the hand-off constraints with their driving cells kept had hold arcs up
to 77 ps longer and clock-to-output arcs 27 to 84 ps longer (adc_data[0]
hold 0.706 against 0.631 ns).

write_timing_model sets the port delays, loads and derates aside while it
works. The arcs therefore carry no OCV derate, and the parent's derates apply
to them as to any cell. It keeps one clock-to-output delay for each output,
the late one, and uses it for hold as well as setup. The clock tree path arcs
give the insertion delay of each clock.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints set each port delay against the register whose
clock arrival is nearest the mean (``-reference_pin``), through a helper that
comes with the sign-off tool. The hand-off constraints carry the same
budgets as plain numbers against the clock edge at the port, and need
nothing outside themselves. ``scripts/views_sdc.tcl`` reads the project's
constraints on the final layout with its parasitics, writes them back with
write_sdc, and replaces each reference pin by its clock arrival. The late
arrival is added to a -max input delay and taken from a -max output delay,
and the early arrival likewise for -min.

The clock arrives 1.6 to 1.7 ns earlier at the fast corner than at the slow
one, so a port delay number holds at one corner only. Each mode therefore
has one file for each corner, written in an openroad session with only that
corner's Liberty and parasitics loaded. A parent times each analysis with
the file of its mode and corner, together with the timing model and the SPEF
of the same corner:

===== ====== ================================ ================================ ================== ==========================
Mode  Corner Constraints                      Timing model                     SPEF               Used for
===== ====== ================================ ================================ ================== ==========================
func  slow   ``korhogo_acq_func_slow.sdc``    ``korhogo_acq_func_slow.lib``    ``spef/slow.spef`` setup and hold
func  typ    ``korhogo_acq_func_typ.sdc``     ``korhogo_acq_func_typ.lib``     ``spef/typ.spef``  typical timing and power
func  fast   ``korhogo_acq_func_fast.sdc``    ``korhogo_acq_func_fast.lib``    ``spef/fast.spef`` hold
shift slow   ``korhogo_acq_shift_slow.sdc``   ``korhogo_acq_shift_slow.lib``   ``spef/slow.spef`` scan shift setup and hold
shift typ    ``korhogo_acq_shift_typ.sdc``    ``korhogo_acq_shift_typ.lib``    ``spef/typ.spef``  typical scan shift timing
shift fast   ``korhogo_acq_shift_fast.sdc``   ``korhogo_acq_shift_fast.lib``   ``spef/fast.spef`` scan shift hold
===== ====== ================================ ================================ ================== ==========================

The files of one mode differ only in their port delays and header. A tool
that times several corners in one session with one set of constraints can't
take them together, so each corner is timed in a session of its own.

The reference arrivals of the base revision were as follows, with the
final database of run ``release-4`` and the scripts of this section. Both
modes take the same registers, and the flight revision's arrivals are within
2.4 ps of these.

===== ====== ============================================ ========= ==========
Clock Corner Reference register                           Late (ns) Early (ns)
===== ====== ============================================ ========= ==========
clk   slow   u_capture/buffer_data[56]$_DFF_PN0_          3.0677    2.7755
clk   typ    u_seq/core_status[110]$_SDFFE_PN0P_          1.9546    1.7684
clk   fast   u_lane_0/u_stage_2/delayed_real[3]$_DFF_PN0_ 1.3389    1.2114
aclk  slow   u_regs/axi_config[132]$_SDFFE_PN0P_          3.0598    2.7684
aclk  typ    u_regs/axi_config[78]$_SDFFE_PN0P_           1.9257    1.7423
aclk  fast   u_regs/axi_config[132]$_SDFFE_PN0P_          1.3078    1.1832
===== ====== ============================================ ========= ==========

So the ADC input, for example, reads ``-max 6.0677`` and ``-min 2.7755`` in
the slow file and ``-max 4.3389`` and ``-min 1.2114`` in the fast one, and an
AXI output ``-max 4.4402`` and ``-min -2.7684`` at slow and ``-max 6.1922``
and ``-min -1.1832`` at fast.

Release 1.1 delivered one file for each mode, with the slow corner's
numbers. Timed at another corner, those files miss the project's port
slacks by the shift of the clock arrival. ``scripts/views_check_timing.tcl``
run at the typical and fast corners on the views of run ``release-4`` found
the largest port slack difference 1.134 ns at typical and 1.752 ns at fast,
in both modes and both revisions. At fast the ``clk`` inputs were 1.73 ns
worse in setup and 1.56 ns better in hold, the outputs the opposite, and the
``aclk`` ports 1.75 and 1.59 ns off. The per-corner files agree within
0.04 ps at every corner (below).

Read-back
~~~~~~~~~

Each view is read back in a fresh session, and ``make views`` fails on any
fault.

- The abstract is read after the technology LEF. Its macro must have the
  layout's outline, one pin for each of the layout's ports with a shape on
  the outline, VDD and VSS with TopMetal1 shapes, and nothing on TopMetal2.
  No Metal1 to Metal3 obstruction may reach into the keep-out. Every layer
  that the layout obstructs must be covered outside the keep-out, and each
  of the layout's shapes over the keep-out must be covered by obstructions
  of its layer.
- Each timing model is read alone. It must have every port and setup, hold
  and clock-to-output arcs.
- The netlist, the SPEF of one corner and the hand-off constraints of one
  mode at that corner are read together with no warning, at that corner
  alone, and must leave as many drivers unannotated and partially annotated
  as the layout. A second session reads the project's constraints on the
  same netlist and SPEF at the same corner. The worst setup and hold slack
  of the paths from every input and to every output must agree within 1 ps.
  This is done for each mode at each of the three corners.
- ``make views-fault`` feeds the read-back eight broken copies of base views
  (a pin missing from the abstract, an abstract obstructed over the
  keep-out on Metal1 to Metal3, one without the block's Metal4 shapes over
  the keep-out, a model cut short, a SPEF net with an unknown name, another
  number for an ADC budget, a port misspelled in the constraints, and the
  slow corner's constraints timed at the fast corner) and fails unless each
  is caught. The first seven were caught in the release 1.1 views run. All
  eight were caught on the per-corner views of the release-4 layouts (below),
  the last with 448 of the 450 port slacks off.

Results for the base revision of run ``release-4`` (both revisions took
8 min 42 s with two sessions at a time beside the flight sign-off), with the
constraint rows from the per-corner views of its layouts:

=============================== ============ =============================================
View                            Size         Read-back
=============================== ============ =============================================
korhogo_acq.gds                 75.2 MB      identical to the layout's GDS
korhogo_acq.lef                 2.8 MB       2081.76 x 1391.04 um, 248 signal pins, keep-out
                                             open on Metal1 to Metal3, pass
korhogo_acq.v                   13.1 MB      70,286 instances
spef/slow, typ, fast            63.4 MB each no warning, none partially annotated
korhogo_acq_func_CORNER.sdc     74 kB each   450 port slacks agree at each corner, largest
                                             difference 0.04 ps (slow), 0.03 ps (typ, fast)
korhogo_acq_shift_CORNER.sdc    77 kB each   452 port slacks agree at each corner, largest
                                             difference 0.04 ps (slow), 0.03 ps (typ, fast)
korhogo_acq_func_CORNER.lib     180 kB each  127 setup, 125 hold, 99 clock-to-output arcs
korhogo_acq_shift_CORNER.lib    184 kB each  129 setup, 129 hold, 99 clock-to-output and
                                             3 combinational arcs (resets to the AXI
                                             readies)
=============================== ============ =============================================

The constraint rows come from the views written again from the same two
final databases with the per-corner constraints (``make -j3
views-base-files views-flight-files``, 9 min 46 s for both revisions). In
that run the GDS, abstract, netlist, SPEF and timing models of both
revisions were byte for byte those of run ``release-4``, the slow files'
constraints were those of release 1.1 apart from the header, and every
read-back passed on both revisions. The flight revision's six comparisons
agree within 0.04 ps.

Each session takes about half a minute. Each timing check takes about
80 s, the clock offset report about two minutes, and ``make
views-fault`` about 3 minutes.

Flight revision
---------------

The flight revision is the base layout after the flight ECO. The ECO adds
hold buffers and resizes or buffers cells for the tighter transition limit,
and its ECO record lists them. It freezes the outline, the pins, the macros,
the keep-out and the clock tree, and changes only cells and signal wires.
For the parent this means:

- The abstract, the feed points and the pin positions are the base
  revision's, so a parent floorplan made with the base views takes the
  flight views as they are.
- The netlist, the SPEF, the timing models and the GDS change with the ECO.
- The hand-off constraints carry a hold uncertainty of 60 ps in place of
  40 ps, in both modes, and a transition limit of 0.75 ns in place of
  1.0 ns. They are made from ``constraints/func_flight.sdc`` and
  ``shift_flight.sdc``, which read the base constraints and then set those
  two limits. The clock tree is frozen, so the reference arrivals and
  the port delay numbers should stay those of the base revision.
- The extra 20 ps of hold uncertainty comes out of the offset between
  ``clk`` and ``aclk`` that the block takes, unless the ECO adds hold slack
  on those paths. The flight views run reports the figure (below).

``make views-flight`` reads the flight layout from ``build/flow-flight``.
In run ``release-4`` every read-back passed, with 450 and 452 port slacks
agreeing with the project's constraints within 0.04 ps. In that run the
flight revision lets ``aclk`` lag ``clk`` at the pins by up to 0.146 ns and
lead it by up to 0.069 ns (fast corner), against 0.166 and 0.091 ns for the
base revision: the extra 20 ps of hold uncertainty comes out of both.

Flight revision B
-----------------

Flight revision B is the flight revision's routed layout with one logic
change made in Metal1 to Metal5 alone: CTRL bits 5:4 become DC_WIDTH, and
with DC_EXCL set the peak search leaves out every bin within DC_WIDTH of
bin 0 (Korhogo-ACQ specification, section Flight revision B). The change
uses spare cells of the base layout and adds, removes, resizes or moves no
cell; its ECO record lists the spares used, the nets rerouted and the
timing before and after. Its sign-off configuration is
``signoff/korhogo_acq_flight_b.toml``, and its limits are the flight
revision's.

For the parent this means:

- The abstract, the feed points, the pins and the keep-out are the flight
  revision's, and so the base revision's: a parent floorplan made with the
  base views takes revision B's views as they are.
- The netlist, the SPEF, the timing models and the GDS change. The two new
  configuration flip-flops and their core copies join the ``aclk`` tree and
  the configuration copy's gated clock as new sinks; the rest of the tree
  is the flight revision's.
- The hand-off constraints are the flight revision's (60 ps of hold
  uncertainty and a 0.75 ns transition limit).
- The scan chains that take the new flip-flops grow by two each (chains 6
  and 7 in run ``release-5``); the test program takes the chain
  lengths from revision B's chain map.

``make views-flight-b`` writes revision B's views into
``build/views/flight-b`` from ``build/flow-flight-b``, with the same files
and read-backs as the other two revisions. In run ``release-5`` every
read-back passed, with 452 and 450 port slacks agreeing with the project's
constraints within 0.04 ps at each corner, and revision B lets ``aclk`` lag
``clk`` at the pins by up to 0.157 ns and lead it by up to 0.094 ns (fast
corner), against 0.155 and 0.095 ns for the flight revision in the same
run.

Which revision is which
-----------------------

================== ============================ =========== ===================================
Revision           Layout                       ID          Software
================== ============================ =========== ===================================
Base               ``build/flow-eco``           0x4B41_0002 engineering model
                   (after the base ECO)
Flight             ``build/flow-flight``        0x4B41_0002 flight model, first tape-out
Flight revision B  ``build/flow-flight-b``      0x4B41_0012 flight model with DC_WIDTH
================== ============================ =========== ===================================

The ID register reads 0x4B41_0002 in the base and the flight revision, and
0x4B41_0012 in revision B: bits 7:4 hold the revision number, 1 in revision
B and 0 before it. Bits 3:0 are NUM_LANES in all three. The base and the
flight revision have the same logic and cannot be told apart by software;
a parent that needs to tell them apart must do so from its own part
number. Software that writes DC_WIDTH on the base or the flight revision
writes bits that have no flip-flop there and read back 0, so reading CTRL
back after a write shows whether the field exists.

What is not covered
-------------------

- The GDS is checked only as a copy of the layout's. Its own checks (DRC,
  LVS, TopMetal2 spacing) are those of sign-off and of the project's checks
  on the final layout.
- The timing models are read back for their ports and arcs but are not
  compared arc by arc with flat timing of the block.
- The read-back compares each hand-off file with the project's constraints
  in a session of one corner. Sign-off times several corners in one
  session, where the helper picks one reference register for all of them.
  On the base layout of run ``release-4`` a session with the slow and fast
  corners took another ``clk`` register as reference, and its port slacks
  differed from those of the single-corner sessions by up to 0.9 ps, inside
  the check's 1 ps.
- The abstract's keep-out check compares it with the shapes that the same
  session gathered from the database, so a shape that the gathering misses
  would be missed by both. Cut layers are not obstructed.
- The monitor's clearance to the block's cells at the keep-out's west and
  east edges is given as a rule, not as a figure, and is left to the
  parent's DRC.
- No parent LVS has been run with the netlist view.
