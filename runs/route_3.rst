Third run to GDS
================

Run ``route-3`` took the RTL and flow of commit c86a799 from synthesis to GDS
at 8 threads in ``build/flow``, with the scan chains stitched. It is the
first routed layout with scan chains, and the first that the full sign-off
run judged with them (``signoff run signoff/korhogo_acq.toml -j 4``, out
``build/signoff_route3``).

Causes and fixes
----------------

FLL error sum. Route-2 missed setup by 1.70 ns at global route on
``u_fll/error[17]``. The sum of the four differences was built as a chain of
adders and mapped to a 24-cell ripple. The RTL now sums the eight terms in a
carry-save tree of four 3:2 compressor levels and one adder. ABC's ``cec``
found the old and new sums equivalent in 197 s and found a counterexample on
a copy with the constant 4 changed to 3. After the tree the FLL paths were
no longer among the worst.

Congestion after repair. The stock flow repairs after global routing and
then reroutes only the changed nets, and that incremental route overflowed
on route-2. The pre-route hook now runs a full global route, repairs slew,
load, setup and hold on its parasitics, and leaves the flow's own global
route to route the repaired netlist from the start::

    [INFO GRT-0096] Final congestion report:
    Total          1842856        389557           21.14%             0 /  0 /  0

Results
-------

====================================== ================ =================
Figure                                 route-2          route-3
====================================== ================ =================
setup WNS after the tree (slow)        -1.509 ns        -0.073 ns
setup WNS at global route (slow)       -1.701 ns        -0.536 ns
global route overflow after repair     not 0 (stopped)  0
detailed route violations              none (not run)   0
setup WNS, flow extraction (slow)                       +0.049 ns
hold WNS, flow extraction (fast)                        +0.062 ns
====================================== ================ =================

Sign-off, 21 checks passed. Gate simulation, both equivalence checks,
structure, constraints and clocks passed for the first time, since the scan
pins are now driven. DRC (862 rules) and LVS (149,912 instances) are clean,
antenna and routing pass, static drop is 0.176% (2.1 mV) with the parent's
feed points, and power is 137.2 mW on the workload run. Slack, electrical
and record stayed open:

- setup -0.151 ns at slow func on ``u_lane_0/u_twiddle_32/data_out[7]``, the
  only failing endpoint. The path carries twelve ``rebuffer`` buf_1 cells
  that the setup repair at global route added (1.4 ns).
- shift hold -1.417 ns at slow on seven endpoints from ``scan_in[1]``. The
  shift constraints time the scan inputs against both clocks, and the aclk
  tree arrived about 1.84 ns before the clk tree (mean arrivals 0.736 and
  2.577 ns at slow).
- 29 slews over 1.0 ns at slow, up to 1.408 ns. Most are on the
  ``scan_mode`` net, which the functional constraints hold at 0, so the
  flow never buffered it. The others are nets whose extracted load exceeds
  the estimate at global route.

Own checks on the final database passed: scan shift simulation (eight
chains, 0 mismatches), hold buffers 2.24% of the standard-cell area, the
floorplan check on the final layout (utilization 62.47%), the clear-arc
check (after leaving the scan outputs out) and TopMetal2 (no shapes).

Stage times at 8 threads: synthesis 54 s, floorplan 12 s, placement 4 min
14 s, clock tree 3 min 37 s, global route 18 min 34 s (setup and hold repair
13 min 32 s of it), detailed route 20 min 43 s, final report 3 min 24 s, GDS
8 s. The sign-off run took 32 minutes at -j 4.

Follow-up
---------

- The setup repair at global route no longer uses the rebuffer move.
  Removing the chains after that repair crashed the global router
  (signal 11 in ``GlobalRouter::removeNet``) on the next run and on a copy of
  this run's database.
- The aclk root is delayed so that both clocks arrive together at the
  registers that exchange data, and the far east clk leaves get branches of
  their own (``flow/clock_balance.tcl``).
- An ECO stage (``flow/eco.tcl``) repairs slew, load, setup and hold on the
  routed database, with ``scan_mode`` free while slew is repaired and the
  shift constraints read for a second hold repair.
