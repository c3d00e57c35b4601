Flight revision B's metal-only ECO, trial runs
==============================================

Flight revision B adds the DC_WIDTH field (Korhogo-ACQ specification,
Flight revision B) as a change of the flight revision's routed database
that uses spare cells alone. Its stage is ``flow/eco_flight_b.tcl``, run by
``make eco-flight-b``. Every trial below ran on the flight layout of trial
run ``spares-2`` (``runs/spares.rst``), with the patch plan that
``scripts/eco_patch.py`` derived from that layout's netlist and revision
B's synthesis: 43 gates, 4 flip-flops and 3 pin moves. These are trials,
not runs of record.

Trials
------

================= ========================= ==========================================================
Run               Stage                     Result
================= ========================= ==========================================================
flight-b-trial    90d8f34, repair on        Own check fails at slow: 5 pins over 0.75 ns, worst 0.808
                  placement estimates       ns. Full sign-off of that layout: antenna, electrical and
                                            record fail, 27 checks pass (bench, mutants, gatesim,
                                            equiv, frozen, drc and lvs among them)
flight-b-trial-2  routed rounds, extraction Round 1 found 3 new nets over 0.6 ns (0.615, 0.628,
                  in the stage's session    0.808 ns); one buffer at each driver, 9 nets routed
                                            again; round 2 clean
flight-b-trial-3  as trial 2, with reset    Own check passes at every corner of both modes (worst
                  and scan enable nets      transition 0.650 ns at slow); sign-off's antenna and
                  that keep the fanout      electrical checks pass. The layout differs from the
                  limit and the antenna     flight revision's in the wires of 49,205 nets that the
                  round                     ECO did not touch (see below); its sign-off was stopped
flight-b-trial-4  d49d152, extraction in a  Rerouted 80 nets beside 56 new ones (ECO record); own
                  session of its own        checks pass; sign-off: 29 checks pass, record fails (no
                                            row yet). The own clock report fails at slow: clk skew
                                            0.204 ns (limit 0.200)
flight-b-trial-5  2dfdae4, clock from the   Own clock report passes: clk skew 0.158 ns at slow, the
                  nearest leaf of the       flight layout's
                  registers' clock
flight-b-trial-6  2dfdae4 on the flight     Own clock report on the stage's own extraction passes:
                  layout of run release-5   clk skew 0.169 ns at slow
================= ========================= ==========================================================

What each trial found
---------------------

- **Slew on placement estimates** (``flight-b-trial``). The stage held
  every new net under 0.6 ns on placement estimates, but one net from a
  nor2 of the register block's spare group to loads in two other groups
  routed to 0.808 ns at slow. The stage now extracts the routed layout,
  times it at every corner of both modes, gives each rerouted net over
  0.6 ns the nearest spare buf_4 or buf_2 at its driver, and routes the
  changed nets again, for up to three rounds (design review, row B10).
- **Fanout of the reset tree** (``flight-b-trial``, sign-off's electrical
  check). The new flip-flops took the reset net of a register of their
  function, and two leaves of the core reset tree ended at nine loads,
  over the limit of eight. Nearly every leaf of that tree has eight loads,
  and the nearest leaf with room lay 1.4 mm away. The stage now takes the
  nearest net of the function's registers with room, and otherwise splits
  the nearest full net with a spare buffer beside the new flip-flop, which
  takes one of the net's loads and the new flip-flop. In trial 3 both core
  copies of DC_WIDTH went that way (loads 146 and 162 um from the buffer),
  and one scan enable net too (design review, row B8).
- **Antenna** (``flight-b-trial``, sign-off's antenna check). The new net
  from the register block's DC_WIDTH flip-flop to the sequencer's copy
  ended on a spare delay cell's input, 0.109 um2 of gate: 311 against 200
  on Metal3. The router's own antenna check marks it too. The routed
  rounds now read that check for the rerouted nets and put the nearest
  spare buffer beside each input that breaks the rule, so that the long
  wire ends on its larger gate (design review, row B9). In trial 3 this
  took one buf_4, and sign-off's antenna check passed.
- **Extraction inside the stage** (trial 3). The extractor puts every wire
  of the database it reads in path order and drops the router's patch
  shapes. Run in the stage's own session, it did that to the whole layout:
  the wires of 49,205 untouched nets differed from the flight revision's
  in their encoding and lost their patches, and the ECO record counted
  every net as rerouted. Trial 2 extracted in the same way; its layout was
  not compared. The stage now
  writes a copy of the routed database and extracts it in a session of its
  own (``flow/eco_extract.tcl``). The first trial, which did not extract,
  differed from the flight layout in the wires of 76 nets.
- **Clock skew from a far leaf** (trial 4). The new flip-flops took the
  clock leaf of their nearest reference register; the sequencer's copy
  stood 116 um from it, and its clock pin became one end of a clk skew of
  0.204 ns at slow in the own clock report, against 0.158 ns on the flight
  layout. Commit 2dfdae4 takes the leaf of the same clock whose driver
  stands nearest to the new flip-flop (trial 5: 0.158 ns). Run
  ``release-5`` was started before that commit; on its flight layout the
  old choice gave 0.173 ns on the stage's own extraction (and in the run's
  own clock report on sign-off's extraction) and the new one 0.169 ns
  (trial 6), both under the limit. Since the run of record did not carry
  it, commit 04cafc8 took the change back out of release 1.2 (design
  review, row B11).

Trials 4 to 6 ran their own checks and the clock report by hand on their
layouts, outside a run of record; trials 5 and 6 were not signed off.
