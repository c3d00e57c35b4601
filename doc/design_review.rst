Korhogo-ACQ design review
=========================

The plan was reviewed before design work against the statement of work
alone, by working concrete cases through it: the floorplan's areas and pin
counts, the timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. A second reading of the plan later
raised five more cases (S1 to S5), the review of release 1.0's hand-off
six (H1 to H6), and the clock-power work of release 1.1 one (P1). The
review of release 1.1 raised four (L1 to L4), the spare cells one more (L5),
the review of flight revision B's specification and change plan seven
(B1 to B7), and the full sign-off of revision B's trial layouts four
(B8 to B11). Three faults of pull-in and STOP found after release 1.2 are
rows F1 to F3. Each row gives the failing case, its severity, the fix that the plan or the specification now carries, and the
test or run that covers it. A row marked open has no covering result yet.
The bench runs named below all pass in the bench check of the sign-off
command on the current RTL with its testbench patches.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Three 702.83 um strips need about 2,190 um in a core about 1,830 um
       wide. The accumulator stacked above lane 1's second strip put its
       back against that strip's pin edge and closed the south-east corner.
     - high
     - The accumulator stands in the R90 family on the east core edge with
       its pins facing west. The R0 fallback below the keep-out is compared
       at placement. No pin edge faces a macro's back.
     - Trial placements of both orientations (runs ``place-east-1`` and
       ``place-south-1``): both routed globally without overflow, and the
       R0 placement below the keep-out cut the accumulator's net length from
       90,735 to 30,946 um, so it was kept (Korhogo-ACQ floorplan and
       clocking, Macros). The CI floorplan check holds orientations and
       pin-edge clearances.
   * - R2
     - Both accumulator ports are busy in every cycle of a dwell, so an AXI
       window read would stall the lanes, read a word being written or mix
       two dwells, and a read pending at a core reset would never complete.
     - high
     - The window is served only while the sweep is stopped. Any other read,
       and any read during or across a core reset, completes at once with
       SLVERR. The first pass writes without reading.
     - Bench run ``window`` (SLVERR mid-dwell with record timing intact,
       every word after a detection, across a core reset).
   * - R3
     - With lo_ready low the port carried words older than the stage plan.
       A tone beyond the window edge pinned the word at W_hi while the
       integrator wound up without bound, and pull-in had no exit.
     - high
     - The LO register loads every cycle in pull-in. The integrator is
       clamped to the window and holds on saturation and on an untaken
       word. Out-of-window bins are masked. Pull-in has a timeout.
     - Bench runs ``fll`` (fll_latency_cycles at most 8 with ready low for
       one to three cycles) and ``edges`` (tone beyond each edge, timeout).
   * - R4
     - An asynchronous reset reached the other clock domain between edges,
       so u_regs could sample core status in its setup window and a
       configuration copy could take a mix of old and reset bits.
     - high
     - Each reset port has a two-flop synchroniser of its own clock, so the
       internal resets assert and release on clock edges. BRESP and RRESP
       come from the registered core reset. u_seq takes no command while
       the registered AXI reset is set.
     - Bench run ``resets`` (each reset alone and both together, minimum
       length, random start, every cycle of a transfer, first-cycle access)
       and sign-off recovery and removal checks.
   * - R5
     - The hold reserve lay inside the 20 um halo, where there are no rows.
       About 420 SRAM inputs need 0.85 to 1.03 ns of hold at the slow corner
       against a 0.4 ns flop.
     - high
     - The reserve band is the rows 20 to 40 um off each pin edge, held
       below 60%. SRAM clock pins lead their interface registers by 0.3 to
       0.5 ns.
     - CI floorplan check (reserve-band density 28% to 43%). On the base
       revision's final layout of run ``release-3`` the own clock report
       measured SRAM leads of 0.358 to 0.465 ns at the slow corner, the own
       hold-share script 1.38% of cell area, and sign-off found no hold miss
       in either mode at any corner. In the flight revision of the same run
       (60 ps hold uncertainty) the ECO added 12 hold buffers: four in the
       reserve band of ``u_lane_0/u_delay_32``, one in the accumulator's,
       one behind the ``scan_in[6]`` port, one beside ``u_lane_0/u_delay_64`` and five in
       ``u_power``. Its check then found func hold +0.095, +0.129 and
       +0.051 ns and shift hold +0.230, +0.129 and +0.052 ns at slow,
       typical and fast, and the hold share was 1.39% (run records
       ``flight_eco`` and ``release_3``).
   * - R6
     - A 7.5 ns input delay on rst_n leaves about -0.43 ns for recovery.
     - medium
     - Reset ports have no input delay and are bounded by set_max_delay to
       the synchroniser's first flop, with set_false_path -hold, in
       functional mode. In shift mode they take the 12 ns shift budget.
     - Sign-off sdc, constrained and slack checks, ``signoff run --early``
       in CI (both modes pass), and the flow's constraint guards.
   * - R7
     - A clock net between 0.75 and 1.0 ns could not be repaired in the ECO,
       which freezes the tree.
     - medium
     - The base tree is built to 0.75 ns at the slow corner.
     - The flow builds the tree to 0.75 ns at the slow corner. The own
       clock report on the base revision's final layout of run
       ``release-3``, after the clock balance on the routed layout, found a
       worst clock-tree transition of 0.300 ns at the slow corner. The
       flight ECO of the same run held every clock net and tree cell,
       sign-off's frozen check found the clock tree unchanged, and the
       flight layout had no pin over its limit (worst 0.467 ns at slow).
   * - R8
     - With power >> 6 the 2^32 - 1 saturation could never act.
     - low
     - Power is (I^2 + Q^2) >> 3, so a full-scale tone saturates after more
       than eight records.
     - Bench run ``saturate``.
   * - R9
     - With three lanes the last pass has no segment for lane 2, whose row
       address would wrap into segment 0.
     - low
     - Lane 2 is masked from the power sum in that pass.
     - Not exercised, because NUM_LANES is 2.
   * - R10
     - A literal reading of the AXI reset stopped the LO and handoff while
       the phase loop tracked.
     - low
     - An AXI reset alone stops only a sweep, after its dwell.
     - Bench run ``axireset``.
   * - R11
     - With the DC bin excluded the sum had 127 bins and the maximum was
       multiplied by 128.
     - low
     - The count is the number of compared bins (see S3).
     - Bench run ``dcexcl``.
   * - R12
     - An outside divider delays aclk by a flop's clock-to-output while the
       constraints assume aligned edges.
     - low
     - The integration notes require aligned edges at the pins and state
       the offset that the block tolerates.
     - Integration notes and the inter-domain hold slack at sign-off. The
       flow delays the aclk root after the tree is built. On the final
       layout of run ``release-1`` the mean arrivals at registers that
       exchange data differ by 30 ps at the slow corner (own clock report,
       target 100 ps), against 2.07 ns on run ``route-1``.
   * - R13
     - Two strips and a 40 um gap leave about 360 um in the north-west
       corner, and 4,500 scan flops alone take 0.29 mm2.
     - low
     - The floorplan script derives every coordinate from the measured
       area.
     - CI floorplan check.
   * - S1
     - A tone 266 MHz from the LO falls in bin 64, where consecutive samples
       alternate in sign and the FLL error is zero, so the FLL could
       report a false lock and hand off a wrong frequency.
     - high
     - The pull-in base word is the step word plus the peak bin's signed
       offset times BIN_WORD, limited to the window, and the laser settles
       there before the FLL starts. Bin 64 takes the side of its larger
       neighbour (row F3).
     - Bench runs ``fll`` (band-edge tone below the LO) and
       ``detect,upperbin`` (above it).
   * - S2
     - OpenSTA leaves clear-to-Q arcs out by default, so a reset tree slower
       than the port budget could change lo_word bits inside the receiver's
       setup window, and aclk registers could capture clk registers while
       they clear.
     - high
     - Registers that drive a port or the other clock domain are cleared
       synchronously through D by the registered reset, so their clear is
       an ordinary timed path.
     - Own clear-arc check with OpenSTA's clear arcs enabled: no path
       through an asynchronous clear reaches an output port or a register
       of the other clock on the placed design. It fails on a copy in which
       lo_valid is moved onto the live reset.
   * - S3
     - With bins masked at the window edges and n fixed at 128, the
       threshold fell to half its intended value and noise detected in
       nearly half of such dwells.
     - high
     - One mask (window and DC) serves the maximum, the sum and the count,
       and n is the number of compared bins.
     - Bench runs ``edges`` and ``dcexcl``.
   * - S4
     - After HOLD or at the end of a sweep the banks had swapped, so the
       window returned the previous step's spectrum with OKAY.
     - medium
     - The bank of the last completed dwell, with or without a detection,
       is stored, and the window always reads it.
     - Bench run ``window`` (after HOLD).
   * - S5
     - The effect of a low adc_valid on a record and on the FLL was not
       defined, so a gap could cancel a tone's power or feed invalid data
       into the integrator.
     - medium
     - A low adc_valid loses sample time. A record in capture restarts, the
       FLL leaves out the pair across the gap and integrates no error from
       an invalid cycle.
     - Bench run ``adcgap``.
   * - H1
     - The abstract obstructed the whole outline on Metal1 to TopMetal1, so
       the parent could not place the process and temperature monitor in
       the keep-out that exists for it.
     - high
     - The abstract's obstructions cover the outline less the keep-out on
       every layer, and over the keep-out only the block's own Metal4,
       Metal5 and TopMetal1 shapes (Korhogo-ACQ integration notes, Placing
       the monitor).
     - The views read-back's keep-out check, which fails on an abstract
       closed on Metal1 to Metal3 and on one without the block's Metal4
       shapes over the keep-out (``make views-fault``).
   * - H2
     - A clean rebuild of release 1.0 matched it to global route and then
       gave another routed layout (sign-off setup +0.563 against +0.614 ns
       at slow).
     - medium
     - The reset tree destroyed the nets of the buffers that placement had
       put on the core reset in the order of their handles, which changes
       from run to run. The database gives destroyed numbers to new nets,
       so the tree nets were numbered differently, the global router stored
       their guides in another order and the detailed router's track
       assignment followed it. The nets now go in name order.
     - Two runs of the resize step on release 1.0's placement gave the same
       database (run record repeatability). Detailed routing
       of one database twice gave the same track assignment.
   * - H3
     - The run of record was stitched: flow, base sign-off and flight
       sign-off ran at three commits.
     - medium
     - The flight sign-off runs inside ``make signoff`` beside the base one,
       and the record is one ``make signoff SIGNOFF_ARGS=--record`` from a
       clean checkout of one commit.
     - Run ``release-4``.
   * - H4
     - ``make flight-image`` stopped with "the record lists no added cell"
       when a second make started the ECO record on the same folder.
     - low
     - The record script writes a file of its own and renames it into
       place, and the picture reads and checks that file.
     - A staged race (a second record started as the first ended) failed 3
       of 3 times before the fix and passed 3 of 3 after it.
   * - H5
     - Repeated code in the clock balance, the ECO scripts and the views
       scripts.
     - low
     - Shared procedures in the ECO steps, the clock scripts and the views
       session.
     - Clock round 1, the base ECO and the flight ECO gave byte-identical
       databases on release 1.0's inputs before and after.
   * - H6
     - The flight picture showed neither the keep-out nor what its colours
       meant.
     - low
     - SRAMs and the keep-out are drawn, and a legend names each mark.
     - The committed picture of the flight revision.
   * - P1
     - The tree builder had no buffer list and took buf_16 for every leaf
       and branch, so the clock network drew 32.9 of the block's 131.1 mW.
     - medium
     - Buf_4 leaves under buf_16 and buf_8 branches (Korhogo-ACQ floorplan
       and clocking, Clock trees). The lighter Q3 tree of buf_2 leaves and
       buf_8 branches left 0.375 ns of spread after balancing at the tree
       step and was not taken to routing.
     - Run ``release-4``, power check.
   * - L1
     - The accumulator's SRAM clock led its registers by 0.301 ns (0.300 ns
       in the flight revision) against the window of 0.3 to 0.5 ns, with no
       room for a rebuild or an ECO. Its pins hung on a tree net directly,
       and no net within reach gave a lead near 0.4 ns (0.282 ns at the tree
       step of run ``release-4``).
     - medium
     - Each SRAM's clock pins hang on a buffer of their own, whose input net
       and size set the lead to 0.4 ns at the tree step and again in each
       routed balance round (Korhogo-ACQ floorplan and clocking, Clock
       trees).
     - Run ``release-5``, own clock report at slow: every lead 0.387 to
       0.443 ns (base), 0.388 to 0.443 ns (flight) and 0.388 to 0.444 ns
       (revision B), at least 31 ps from either bound. Before it, trial run
       ``spares-2`` left one at 0.497 ns, which the delay cells in the
       driver list took to 0.360 ns in a fourth round (run record spares).
   * - L2
     - Setup at the slow corner fell from +0.614 ns (release-3) to +0.434
       ns (release-4), and the cause was not traced.
     - low
     - Traced in the run record setup_drop: a fanout repair of the base ECO
       that counted antenna diodes (0.297 ns) and a clock pad of round 3
       (0.113 ns). Both ECOs hold such nets from repair_design, and a pad
       for a shortfall under 10 ps must keep the worst launched slack.
     - Run ``release-5``: +0.592 ns at slow (base), +0.596 ns (flight),
       +0.596 ns (revision B).
   * - L3
     - The second clone of release-4 was compared up to the flow's GDS only,
       not through the clock rounds and the ECOs.
     - low
     - The second clone of the run of record goes through every revision's
       final database, and they are compared (``make compare-builds``).
     - Runs ``release-5`` and ``rebuild-3``: 34 databases, netlists and
       chain maps the same by sha1, the three GDS the same layout.
   * - L4
     - The hand-off SDC carried the slow corner's clock arrivals, so a parent
       timing the block at typ or fast saw its port paths 1.13 and 1.75 ns
       off.
     - medium
     - One hand-off SDC for each mode and corner, each written with that
       corner alone, and a read-back of each at its own corner (Korhogo-ACQ
       integration notes, Hand-off views).
     - The views of both revisions of release-4's layouts: every port slack
       within 0.04 ps at every corner; ``make views-fault`` catches a slow
       SDC read at fast.
   * - L5
     - The first spare script tied only the pins that the LEF types as
       signals, so every spare flip-flop's clock pin stayed open; sign-off's
       early run failed 76 registers as clocked in no mode, and the structure
       check their clock pins as undriven.
     - medium
     - Clock pins are tied low with the rest, and the floorplan check counts
       a spare with an open input as no longer free.
     - The early sign-off run on a trial placement with the clock pins tied:
       the constrained check passes, 19 of 19 items.
   * - B1
     - The existing register read-back writes CTRL with all bits set and
       expects only bits 3:2 back; revision B returns bits 5:4 too, so the
       unchanged check fails.
     - medium
     - The testbench patch takes the expected CTRL bits, like the ID, from
       the revision.
     - Revision B's bench run ``registers,dcctrl``.
   * - B2
     - No bench run would put a non-zero DC_WIDTH into a sweep, so a fault
       that held the core copy at 0 or swapped the two bits would pass.
     - medium
     - Bench tests with every width and tones at bins -4 to +4, DC_EXCL on
       and off, a write during a sweep, and an AXI reset alone in a dwell
       (``dcwidth``, ``dcctrl``, ``dcreset``, riding on existing runs since
       sign-off takes at most 12 runs).
     - Revision B's bench check (16 of 16 items) and mutant check (28 of 30,
       control 19 of 20, the survivors those of the frozen bench).
   * - B3
     - A sweep can miss a tone inside the window: with bins 0 to 127, STEP
       62 bins and DC_WIDTH 2, a tone at bin 126 lies at ks = 2 at the last
       step and beyond ks = 63 at the one before.
     - medium
     - The specification of revision B states the rule for STEP and for the
       last step word (Korhogo-ACQ specification, Flight revision B).
     - The specification; no bench run.
   * - B4
     - A trial map of the new mask logic onto the spare types took 8
       inverters, and the two groups at u_peak held 6.
     - low
     - Four inv_1 in every group.
     - The floorplan check's spare mix.
   * - B5
     - The scan shift simulation fails when a scan flip-flop of the netlist
       is in no chain, and the free spare flip-flops are in none.
     - low
     - A flip-flop named as a spare whose clock, data, scan and reset pins are on
       spare tie nets is accepted outside the chains.
     - ``make scan-sim-spare-fault``: a spare with its scan enable on the
       chains' enable fails the simulation.
   * - B6
     - Software cannot tell the engineering model from the flight revision;
       both read ID 0x4B41_0002.
     - low
     - None in this block; the specification says so.
     - The specification.
   * - B7
     - Cells of the old DC term that the patch no longer uses would keep
       their inputs on live nets, a useless load.
     - low
     - The ECO follows each net that a pin move leaves, and a cell that
       then drives nothing has its inputs moved onto the nearest spare tie
       net with room; the list is in the stage's reports
       (``eco_b_dead_cells.txt``).
     - Trial stage on the flight layout of ``spares-2``: the patch keeps
       the old compare net in use, so no cell is left without a load and
       none was tied. No run has exercised the tie-off itself.
   * - B8
     - The new flip-flops took the reset net of the reference register,
       which held eight loads already: two reset tree nets ended at nine,
       over the fanout limit, in sign-off's electrical check of the trial
       layout ``flight-b-trial``.
     - medium
     - Reset and scan enable come from the nearest register of the same
       function (or chain) whose net has room under the limit, as the
       clock already did, or a spare buffer splits the nearest full net.
     - Run ``release-5``: sign-off's electrical check passes on revision
       B (two reset leaves and one scan enable net split).
   * - B9
     - A new net from the register block to the sequencer's new flip-flop,
       hundreds of microns long, ended on a delay cell's small gate: 311
       against 200 on Metal3, which the router's antenna check marks and
       sign-off's antenna check fails. No diode may be added.
     - medium
     - After the route, the stage reads the router's antenna check for the
       rerouted nets, and each input that breaks the rule gets a spare
       buffer beside it, whose larger gate takes the long wire; the nets are
       routed again.
     - Run ``release-5``: one input shielded in the first routed round;
       sign-off's antenna check passes on revision B.
   * - B10
     - The slew repair of new nets worked on placement estimates; routed,
       one new net reached 0.808 ns at slow against the 0.75 ns limit.
     - medium
     - The routed layout is extracted and timed in the stage, and a net
       over 0.6 ns gets a spare buffer at its driver and is routed again.
     - Run ``release-5``: three routed rounds, worst transition 0.717 ns at
       slow; the stage's check and sign-off's electrical check pass.
   * - B11
     - The new flip-flops take the clock leaf of their nearest reference
       register, which can stand far from the spare: on ``spares-2``'s
       flight layout the sequencer's copy, 116 um from its leaf, made a clk
       skew of 0.204 ns at slow in the own clock report (limit 0.200).
     - medium
     - The leaf of the same clock whose driver stands nearest to the new
       flip-flop (0.158 ns in the same trial). Not in release 1.2, whose
       run of record started before it.
     - Open. In run ``release-5`` the released choice gave 0.173 ns.
   * - F1
     - The FLL started at the edge that ends the pull-in settle time with the
       rows already in its error pipeline. With SETTLE 20 and zero rows up to
       the end of the settle time, a tone 20 bins off locked with LOCK_COUNT
       1 to 4, and the first FLL words carried Kp * e of settle-time rows.
     - high
     - The valid bit enters the error pipeline gated by the FLL's run flag
       one edge late, so the first error counted is that of the first row
       taken after the settle time. The seven register stages stay.
     - Bench run ``fll,fllstart``.
   * - F2
     - Capture restarts a record at row 0 after every invalid row, so with
       ``adc_valid`` low, or low once in 200 rows, no record completes. STOP
       and an AXI reset waited for the dwell's decision and left the block
       in dwell until ``rst_n``.
     - high
     - STOP and an AXI reset end at once a dwell with a record still to
       capture, with no decision, keeping the spectrum bank, the peak
       registers and DETECTED. A dwell whose capture is complete finishes,
       so the block is idle at most 1,100 cycles after the STOP (1,093
       derived and simulated).
     - Bench run ``resets,dwellstop``.
   * - F3
     - Bin 64 counted as -64 in the mask and the base word. A tone 63.82
       bins above the LO in an upward sweep was handed off 127.8 bins from
       it, where the receiver filter removes it and the FLL locks on zero
       error.
     - high
     - Bin 64 takes ks = +64 when the final sum of bin 63 is at least that
       of bin 65, and -64 otherwise, in the mask and the base word alike. It
       enters the search after the last bin, one cycle later.
     - Bench run ``detect,upperbin``.
