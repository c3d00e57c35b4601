Accumulator placement
=====================

The plan stands the accumulator turned (R90 family) on the east core edge,
with the fallback of R0 below the keep-out, pins south onto a channel shared
with lane 1's second strip. Both were built from the same netlist (run
``synth-1``) through detailed placement and a trial global route
(``make place trial-route`` with ``ACCUMULATOR_PLACEMENT=east`` and
``south``). The floorplan check passed on both.

========================================= ============== =============
Figure                                    east, R270     south, R0
========================================= ============== =============
trial global route overflow               0              0
trial global route usage                  21.02%         21.05%
Metal2 / Metal3 usage                     49.3% / 47.7%  48.3% / 46.9%
accumulator net span, all signal nets     90,735 um      30,946 um
accumulator setup slack, read (A_DOUT)    +1.134 ns      +1.134 ns
accumulator setup slack, write/address    +3.573 ns      +3.202 ns
accumulator hold slack, inputs (fast)     -0.136 ns      -0.213 ns
reserve band density at its pin edge      28.0%          39.4%
placed WNS / TNS (slow, setup)            -3.588 / -550  -3.234 / -228
========================================= ============== =============

The net span is the half-perimeter of every net on the macro's signal pins,
with the clock net (about 6,200 um for the two clock pins) in both. The
accumulator slacks are from an ideal-clock session on each placed database.

On the east edge the accumulator's 340 nets spread along a 703 um pin edge,
and the congestion picture shows a dense band in front of it, where the
read-modify-write logic is pulled up and down the edge. Below the keep-out
the same nets span a third of that, the pin edge faces lane 1's pin edge
across a channel of 184 um (two halos, two reserve bands and 104 um of
rows), and no hot spot shows there. Overall congestion is the same. The
whole-design WNS and TNS differ by paths that do not touch the accumulator
(the LO ready input into u_seq and the core reset into u_regs), so they
decided nothing.

We keep the south placement, for its shorter accumulator wiring at equal
congestion. No pin edge faces a macro's back in either. The east placement
stays buildable (``make place ACCUMULATOR_PLACEMENT=east`` in
``build/flow-east``) for a second comparison once the RTL settles, since
its better reserve-band headroom and hold slack may matter more after the
late change.

Not checked: routed pin access (only global routing was run), and the
comparison after clock tree synthesis.
