Power estimate in the flow
==========================

The flow now gives its own power figure for the workload at the tree step
and after global routing, so that a change to the clock tree or to clock
gating can be judged there rather than after sign-off. ``make
power-estimate POWER_STAGE=cts|grt|final`` does three things:

- ``scripts/power_netlist.tcl`` writes the stage's netlist from its
  database (``4_cts.odb``, ``5_1_grt.odb`` or ``6_final.odb``), without
  the cells that have no signal pins.
- ``scripts/power_activity.py`` compiles the locked testbench against that
  netlist in Verilator, runs the test ``workload`` at the 7.518 ns period
  and converts the SAIF into a table of toggle density and duty per cell
  pin and port. The kit's Verilog is used for every cell except the ones
  built on table primitives (the scan flop, the latch, the clock gate and
  the multiplexer), which have two-state models in
  ``scripts/power_cells.v``. The run fails unless the testbench reports
  ``BENCH PASS`` on the netlist.
- ``flow/power_estimate.tcl`` reads the typical Liberty of the cells and
  SRAMs, the stage's database and ``constraints/func.sdc`` with propagated
  clocks, then the parasitics of the stage (placement estimates after the
  tree, global-route estimates at ``grt``, ``6_final.spef`` at
  ``final``), annotates the table and writes ``power.rpt`` and a
  per-instance ``instances.tsv`` in ``build/power_estimate/STAGE``.

The report gives the total and four groups. The clock network holds the
clock gates and every other cell with a pin on a propagated clock (tree
buffers, pads, dummy loads), so the switching power of the clock nets is
counted with it. Registers are the scan flops and latches, macros the seven
SRAMs, and the rest is combinational. The clock network is also split by
cell size.

The estimate stops when the activity file is missing, when a line of it is
not understood, or when fewer than 90% of the driven nets have a simulated
driver pin or input port. ``make power-estimate-fault`` shows both stops on
the stage's own database, with a missing file and with the first half of
the table. In run ``power-final-r1`` it gave::

    Error: power_estimate.tcl, 11 power estimate: POWER_ACTIVITY file .../fault/missing.tsv is missing
    activity cover: 35583 of 69557 driven nets (51.2%)
    Error: power_estimate.tcl, 120 power estimate: activity covers 51.2% of the driven nets, under 90.0%

Two faults of the tools shape the activity path:

- OpenSTA's SAIF reader takes no ``/`` in a name, and every flat instance
  name of the netlist has one, so ``read_saif`` stops on the first of them.
  The script therefore converts the SAIF itself and sets each pin's
  activity with ``set_power_pin_activity``.
- Verilator's SAIF gives the testbench's ``clk`` one toggle in the whole
  run, and so every net that the netlist's buffers make a copy of it, while
  ``s_axi_aclk``, which the same process drives, is right. A small module
  with the same clock process was traced correctly, so the cause was not
  found. The gated branches (``lane_clk``, ``config_clk``) have toggle
  counts of their own.
  The converter marks every row with exactly the figures of a clock port
  that toggles less than once a period, and the estimate leaves those pins
  to the clock definition (two toggles per 7.518 ns, duty 0.5). That is
  2,932 pins in run ``power-final-r1``.

Comparison with sign-off
------------------------

Run ``power-final-r1`` is ``make power-compare POWER_STAGE=final`` on the
final base layout of run ``release-3`` (``build/flow-eco`` of that run,
``6_final.odb`` with ``6_final.spef``, the layout that sign-off read), from
the netlist through the simulation to the comparison. The estimate is
compared with the per-instance table of sign-off's power check of
``release-3``, with the estimate's grouping applied to both by instance
name. Every instance of either table is in the other, and the total is
within the 3% that the comparison allows. ``make power-compare-fault`` gives
the same tables a 0.1% bar, and the comparison fails on it as it must
(``total differs by -0.2%, more than 0.1%``).

============== ============ ============ ==========
Group          Estimate mW  Sign-off mW  Difference
============== ============ ============ ==========
clock network  32.97        32.97        0.0%
registers      39.12        39.34        -0.6%
macros         36.93        37.02        -0.2%
combinational  21.77        21.78        -0.1%
total          130.79       131.11       -0.2%
============== ============ ============ ==========

The clock network of that layout, by cell:

========= ===== =====
Cell      Count mW
========= ===== =====
buf_16    977   23.54
buf_8     490   7.74
buf_4     150   1.43
buf_2     14    0.06
others    209   0.20
========= ===== =====

Stage figures
-------------

Runs ``power-cts-r1`` and ``power-grt-r1`` are ``make power-estimate`` on
``4_cts.odb`` and ``5_1_grt.odb`` of the same run (``build/flow``), each
with the workload simulated on its own netlist. Their netlists and
activity tables were made by the two scripts with the same arguments as
the make rules, before two edits that change no model in use (an unused
flop model taken out, a message), and ``make power-estimate`` then read
them. The testbench passed on both. The final column is
``power-final-r1``. All figures are in mW.

============== ====== ====== ======
Group          cts    grt    final
============== ====== ====== ======
clock network  32.58  33.82  32.97
registers      39.18  39.55  39.12
macros         36.93  36.93  36.93
combinational  21.28  23.86  21.77
total          129.98 134.17 130.79
============== ====== ====== ======

============== ========== ========== ==========
Clock cells    cts        grt        final
============== ========== ========== ==========
buf_16         981, 23.76 981, 24.54 977, 23.54
buf_8          425, 7.12  425, 7.46  490, 7.74
buf_4          152, 1.45  152, 1.56  150, 1.43
buf_2          14, 0.06   14, 0.06   14, 0.06
others         207, 0.20  208, 0.20  209, 0.20
============== ========== ========== ==========

The global-route estimate is 2.6% above the final extraction. Its switching
power is 3.9 mW higher (32.4 mW against 28.6 mW, of which 2.1 mW
combinational and 1.3 mW in the clock nets) and its internal power 0.5 mW
lower, which points to the wire capacitance of the estimate. The tree-step
figure is 0.6% under the final one, with 65 fewer buf_8 in its clock
network. A tree or gating change should therefore be judged against the
same stage's figure before the change, not against sign-off.

Weaknesses
----------

- The simulation has no delays, so glitch power is not counted. The clock
  gate model takes its enable on the falling clock edge, which is the
  latch's value for any enable that is steady while the clock is low.
- Each stage is simulated on its own netlist, since cells differ between
  stages. That costs about 11 minutes of Verilator build and 4 minutes of
  simulation with 4 threads (665 s and 221 s in ``power-final-r1``).
- The comparison was made once, on the engineering-model layout at the
  typical corner. The flight layout was not compared.
- The rule for the short clock trace rests on the copies of ``clk``
  having exactly its figures. A data pin with the same figures (one rise at
  the first clock edge) would lose its simulated activity too.
- The fault target does not cover a SAIF of the wrong scope or a clock
  port that never toggles.

Release 1.1
-----------

``make power-compare POWER_STAGE=final`` in the clone of run ``release-4``,
on that run's final base layout against its own sign-off table, gave
122.26 mW against 122.59 mW (-0.3%), with the clock network at 24.71 mW in
both, and passed.
