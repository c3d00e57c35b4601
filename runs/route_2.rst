Second run towards GDS
======================

Run ``route-2`` took the flow from synthesis to global routing with the
fixes that the sign-off of ``route-1`` asked for (8 threads, work area
``build/flow-route2``). Synthesis read the RTL of commit 6450d59 (RTL
checksum ``fe08c7db24eeb789`` in ``reports/rtl_stamp.txt``, the same RTL as
``route-1``). The scan chains were stitched (``flow/scan_stitch.tcl``). The
run stopped in the global routing step: the incremental route after timing
repair ended with overflow, so no detailed route, GDS or sign-off of the
layout was made.

Causes and fixes
----------------

Reset bound in shift mode. Sign-off of ``route-1`` failed output setup in
shift mode by 7.18 ns::

    output_setup/shift/slow_1p08V_125C  -7.1833 ns, s_axi_aresetn to s_axi_awready

In scan mode u_regs masks its readies with ``s_axi_aresetn`` itself, so the
7.5 ns set_max_delay from the reset ports also bounded that port-to-port
path, and the 12 ns output delay was taken from it. The functional
constraints now bound the reset ports only to the first flops of their
synchronisers. The shift constraints give both reset ports the shift budget
(12 ns, against the clock of their own domain), because the tester drives
them as it drives the other shift inputs. Every path from them is then
timed, hold included. ``signoff run --early`` passed sdc, constrained and
exceptions in both modes on the placed database of this run (4 of 4 groups,
``SIGNOFF PARTIAL``).

Repair after global routing. ``route-1`` skipped it. Here the flow removes
chained ``rebuffer`` cells before global routing (80 cells), repairs slew,
capacitance and fanout with margins of 20%, and then setup and hold at all
three corners. The tree step again built chains, up to 37 buf_1 in a row on
``u_fll/error[1]``, which gave its -1.509 ns.

Hold. All three corners are loaded, the hold margin is 0.1 ns, and the flow
scales wire capacitance by 1.12 and 0.88 at the slow and fast corners as
sign-off's extraction does.

Clock tree. The clk root buffer is moved west of the keep-out, onto the line
from the port to its children. Registers that the tree builder hung on upper
tree nets are moved to leaf nets (29 for clk, 1 for aclk). Clock nets are
estimated as Metal4 wires. A trial on this run's placed database (slow
corner, placement parasitics, SRAM clocks not hung) compared settings:

=============================================== ========== =================
Tree                                            clk spread worst clock-pin
                                                           slew
=============================================== ========== =================
route-1 settings                                1.007      0.282
same, with -balance_levels                      1.007      0.282
same, cluster diameter 40 um                    1.059      0.457
route-1 settings, clock nets as Metal4 wires    0.608      0.282
same, root moved and stray registers rehung     0.320      0.141
=============================================== ========== =================

-balance_levels changed nothing, so it is left out. The last row is the
flow's tree step. In the flow the spread came out at 0.717 ns after the SRAM
clocks were hung and timing was repaired, against 0.320 ns in the trial.
The cause was not found.

Scan. ``flow/scan_stitch.tcl`` ran in the global placement hook without
error (eight chains, three lockup latches). After the tree the database held
5,918 sg13g2_sdfrbpq_1, three sg13g2_dllrq_1 and no other flop, so the
restriction set again in the detailed placement hook holds.

SRAM leads. A tree net with a lead of 0.36 to 0.44 ns is now preferred. All
seven leads were inside 0.3 to 0.5 ns after the tree (0.337 to 0.407 ns).

Global routing. With the scan chains and the scan enable tree routed, the
adjustments of ``route-1`` (0.65, 0.5, 0.15, 0.15) left 433 gcells of
overflow at the east mouth of the capture channel (x 750 to 790, y 626 to
763). A second attempt meant to use new values gave the same 433, because
the floorplan step stores the adjustments in the database and global
routing does not read the script again. Set again before global routing,
0.6, 0.4, 0.1, 0.1 left 13, and 0.5, 0.3, 0.1, 0.1 with 50 congestion
iterations left none::

    Total          1842510        413671           22.45%             0 /  0 /  0

Flow guards. Each guard stopped on its broken input in ``make
check-guards`` (exit 3 each), and all passed on the placed database of this
run::

    guard stopped: ... unmatched.sdc has queries that match nothing: [WARNING STA-0363] pin 'u_fll/no_such_register/D' not found.
    guard stopped: 25 unconstrained endpoints: lo_valid, lo_word[0], ...
    guard stopped: 2 macro placement faults: ... off the manufacturing or row grid ... closer than two halos
    guard stopped: PSM-0069

The unconstrained-endpoint guard first stopped the run itself on the two
synchroniser first flops, which only a set_max_delay times. check_setup
lists such endpoints, so the guard now accepts an endpoint that a timed path
reaches.

Results
-------

Figures are the flow's own (``reports/*_timing.rpt``, ``4_cts_clock_tree.rpt``,
``4_cts_sram_clocks.rpt``), slow setup, with the scaled wire estimates.

=================== =========== =========== =========== =========== ===========
Stage               setup WNS   setup TNS   hold slow   hold typ    hold fast
=================== =========== =========== =========== =========== ===========
placement           +0.091      0.000                               -0.246
clock tree          -1.509      -1.931      +0.210      +0.146      +0.097
global route,       -2.694      -293.8
before repair
global route,       -1.701      -200.0
after repair
=================== =========== =========== =========== =========== ===========

============================================ ================ ================
Figure                                       route-1          route-2
============================================ ================ ================
clk register spread, after the tree          1.037            0.717
clk register spread, final                   0.591            not reached
aclk register spread, after the tree         0.153            0.028
worst clock-pin slew, slow, after the tree   0.361            0.141
clk root                                     1294.56, 306.18  864.96, 347.76
                                             (below the       (west of the
                                             keep-out)        keep-out)
cells inside the keep-out                    0                0
SRAM leads after the tree                    0.252 to 0.409   0.337 to 0.407
hold buffers after the tree                  1,406 (2.25%,    1,027 (1.61%)
                                             final)
first global route overflow                  0                0
global route after repair                    0 overflow       overflow, stopped
============================================ ================ ================

Hold buffer shares are from ``scripts/hold_share.tcl`` (route-1 on its final
database, route-2 on ``4_cts.odb``). The repair after global routing added
176 more hold buffers, which were not counted on a database.

At global route, repair_design fixed 144 slew and 21 capacitance
violations (207 buffers in 148 nets, 44 cells resized, 576 s). Setup repair
ran 454 s and stopped at -1.701 ns with RSZ-0062.

Open
----

- The incremental global route after the timing repair ended with
  congestion (GRT-0116), so detailed routing, the final reports, GDS and
  the layout sign-off were not reached. The overflow count of that route
  was not printed.
- Setup at global route is -1.701 ns on ``u_fll/error[17]``. In a scratch
  session on this run's ``4_cts.odb`` with the chains removed (placement
  parasitics, nominal RC, slow corner) the path ran from
  ``u_fll/product_qi[37]`` through 24 logic cells (an xnor chain for the
  differences, then a ripple of nand3 and nand2 pairs for the four-term
  sum) and four buffers, two of them wire buffers of 0.27 and 0.50 ns in
  front of the error register, which stands far from its logic. There it
  read -0.198 ns. The path is the FLL's third stage (four differences and
  their sum), which the stage plan cannot lengthen, so it goes to the RTL
  owner.
- The gap between the tree trial (0.320 ns) and the tree step (0.717 ns)
  is not explained, and the skew target of 0.2 ns is not met.
- Clock-pin slew at the typical corner, the SRAM A_DIN transition at the
  fast corner and the accumulator A_DOUT load were not measured, since no
  routed database exists.
