Fourth run, clock balance and repair without rebuffering
========================================================

Run ``route-4`` started from the placed database of ``route-3`` (same RTL
and placement, 8 threads, work area ``build/flow-route4``) and took the
flow of commit f561429 through the tree, global and detailed routing and
the final report. Its purpose was to measure the clock balance and the
setup repair at global route without the rebuffer move before the release
run. A first attempt stopped in global routing: removing the rebuffer
chains after the repair crashed the global router::

    Signal 11 received
     2# grt::GlobalRouter::removeNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     5# rsz::UnbufferMove::removeBuffer(sta::Instance*) in /usr/local/bin/openroad.bin

The same crash came back on a copy of route-3's global-route database, with
and without an incremental route around the removal, so the repair at
global route now leaves out the rebuffer move and no chain is removed
after it.

Clock balance
-------------

The tree step added four cells at the ``aclk`` root and seven branches for
far ``clk`` leaves::

    Clock balance: 4 cells at the s_axi_aclk root, aclk 1.975 ns behind before and 0.011 ns after, worst transition 0.147 ns

====================================== ================ =================
Figure (slow corner, tree step report)  route-3          route-4
====================================== ================ =================
clk register arrival spread            0.746 ns         0.612 ns
aclk mean arrival, clk mean arrival    0.799, 2.762 ns  2.751, 2.761 ns
SRAM clock leads                       0.361 to 0.386   0.361 to 0.395
====================================== ================ =================

The clock balance took 7 minutes of the tree step (9 min 54 s in all),
since each candidate branch is measured with fresh parasitics.

Timing
------

====================================== ================ =================
Figure (slow setup, fast hold)         route-3          route-4
====================================== ================ =================
setup WNS after the tree               -0.073 ns        -0.124 ns
setup WNS at global route              -0.536 ns        -0.575 ns
setup WNS, flow extraction             +0.049 ns        +0.229 ns
hold WNS, flow extraction              +0.062 ns        +0.065 ns
global route overflow                  0                0
detailed route violations              0                0
====================================== ================ =================

The worst path at global route is now the FLL error sum (``u_fll/error[17]``,
-0.575 ns), of which 0.84 ns is clock skew between the product and error
registers. Without the rebuffer move the repair ended at -0.522 ns on the
first route. On the extracted layout the path met timing with the flow's
constraints.

Stage times at 8 threads, with a second run beside it: tree 9 min 54 s,
global route 18 min 11 s (repair 15 min 5 s), detailed route 26 min 36 s,
final report 3 min 42 s.
