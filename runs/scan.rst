Scan chains and shift simulation
================================

The chains are stitched after global placement by the flow's scan stitching
script, which places every ``sg13g2_sdfrbpq_1`` in one of the eight chains of
the Korhogo-ACQ specification, Modes and scan. Run ``scan-1`` took the placed
database of ``place-south-2`` at IO placement (``3_2_place_iop.odb``) and ran
global placement with the script as its hook, then resizing and detailed
placement, in a work area of its own (four threads). The netlist was written
from the detailed placement with ``write_verilog``.

Runs ``scan-2`` (``SCAN_STITCH_TCL`` naming the script) and ``scan-2-open``
(left empty) then repeated that through the flow's own hook, from the same
start and with the same flow scripts, which by then repaired setup after
detailed placement.

Chains
------

We trace each flop's clock net back through buffers and clock gates to its
port. The 246 ``aclk`` flops (``u_regs`` and three of ``u_clkrst``) form
chain 7. The 5,757 ``clk`` flops are sorted by clock branch and then from
west to east, and cut into seven equal parts. Within a chain each branch is
ordered by nearest neighbour, starting from the ``scan_in`` pin. Each
synchroniser's first stage is followed directly by its second stage, so no
chain ends on one and the first stage feeds no other flop.

===== ===== ============================= ==============================
Chain Flops Units                         Wire between flops (Manhattan)
===== ===== ============================= ==============================
0     824   capture, FLL, peak, power     21,264 um
1     823   seq, peak, power, FLL         17,335 um
2     823   lane 0, peak, seq, FLL        16,005 um
3     823   lane 0                        17,196 um
4     823   lane 0, lane 1                16,517 um
5     823   lane 1                        16,942 um
6     818   lane 1, seq (config)          20,302 um
7     246   regs, aclk side of clkrst     5,453 um
===== ===== ============================= ==============================

Chain 0 has one flop more than the cut because the core reset
synchroniser's second stage joins its first stage there. The longest chain
sets 824 shift cycles, 33 us at the 40 ns shift period.

Three lockup latches (``sg13g2_dllrq_1``, ``RESET_B`` on a tie cell) stand
where a chain changes clock branch. Each is open while the launching clock
is low, so it holds the last flop's data for half a cycle after that clock
rises.

::

    Scan chain 2: lockup scan_lockup_2_0 from clk to clk/u_lane_0/u_clock_gate/u_gate
    Scan chain 4: lockup scan_lockup_4_1 from clk/u_lane_0/u_clock_gate/u_gate to clk/u_lane_1/u_clock_gate/u_gate
    Scan chain 6: lockup scan_lockup_6_2 from clk/u_lane_1/u_clock_gate/u_gate to clk/u_seq/u_config_gate/u_gate

The tie cells that held ``scan_out`` low are removed, and every ``scan_in``
and ``scan_out`` pin gets a port buffer. The chain map (chain, order,
instance, clock) is written beside the flow's results as
``scan_chains.tsv``.

Shift simulation
----------------

The simulation holds ``scan_mode`` and ``scan_en`` at 1 and both resets
released, and runs ``clk`` and ``s_axi_aclk`` together at 40 ns as the shift
constraints do. Each chain gets its own pattern of 888 bits (0011 repeated
over 824 bits, shifted by the chain number, and then 64 random bits), and
every bit is compared at its ``scan_out`` in the cycle that its chain length
predicts. Icarus runs the kit's combinational models and our models of the
scan flop, the lockup latch and the clock gate. Q switches 100 ps after the
clock edge and the clock gate's output 300 ps after its input, so that a
missing lockup latch in front of a gated branch loses a bit.

========================================== ========================================= ========
Netlist                                    Result                                    Time
========================================== ========================================= ========
``scan-1``, detailed placement             pass, 888 bits on each of 8 chains        51 s
``scan-2``, detailed placement             pass, 888 bits on each of 8 chains        59 s
same, SCD of two chain 3 flops swapped     fail, chain 3: 699 mismatches             55 s
same, one chain 3 SCD left open            fail, chain 3: 888 unknown                49 s
same, lockup latches made buffers          fail, chain 2: 449 mismatches             64 s
========================================== ========================================= ========

::

    chain 3: 823 flops, 888 bits compared, 699 mismatches, 0 unknown
    SCAN SHIFT FAIL: 699 bits wrong

The lockup case fails only in chain 2, the one crossing from the free
``clk`` branch into a gated one. The crossings between two gated branches
(chains 4 and 6) see the same gate delay on both sides in the simulation,
so their latches are not exercised there and rest on shift-mode timing.

Cost at placement
-----------------

Functional mode, slow corner for setup and fast for hold, ideal clocks,
placement parasitics, from the flow's placed timing line. Area counts every
core instance.

=================== ================= ================= ==========
Figure              ``scan-2-open``   ``scan-2``        Change
=================== ================= ================= ==========
setup WNS           -0.932 ns         -0.908 ns         +0.024 ns
setup TNS           -47.514 ns        -42.372 ns        +5.142 ns
hold WNS            -0.268 ns         -0.247 ns         +0.021 ns
core instances      69,753            69,973            +220
core area           969,545 um2       971,882 um2       +0.24%
=================== ================= ================= ==========

The chains cost no measurable slack at this stage. The flops were scan flops
in both runs, and the added cells are the 16 port buffers, the three
latches with their tie cells, and resizing's buffers on the longer Q nets.
Without stitching the flow warns of 12,006 floating pins (``SCD`` and
``SCE``), and with it none are reported.

Setup repair after detailed placement upsized 8 scan flops of ``scan-2``
(15 of ``scan-2-open``) to ``sg13g2_sdfrbpq_2``, although the flow lists that
cell as not to be used. The simulation takes both sizes as scan flops.

Scan enable in the flow
-----------------------

The flow's constraints hold ``scan_en`` at 0 by case analysis, so resizing
takes the net as constant and leaves it unbuffered: in ``scan-1`` the
``scan_en`` port drives 6,006 pins against a fanout limit of 8, and no
shift path gets hold repair. With that one line removed from a copy of the
floorplan's SDC (run ``scan-1-free``, from the same stitched global
placement), resizing inserted 5,696 buffers instead of 4,615, the port
drives one buffer, and the shift simulation passed in 61 s on the netlist
after resizing. Its detailed placement stopped on a flow variable
(``PLACE_SETUP_MARGIN``) that the flow did not define at that moment, so
that run has no placed timing.

Not checked
-----------

- Shift-mode timing. The clock tree was not built, so the lockup latches'
  hold margin and the shift paths' hold are not measured.
- The final netlist. Every figure here comes from detailed placement.
- The crossings check after stitching.
