Lane count from the first synthesis
===================================

The lane count was set from the first synthesis of the full RTL (run
``synth-1``, ``make synth``, two lanes). The RTL files were those of commit cf09a1c
(the run started from a working tree whose RTL files have the same checksums). Cells are
counted flat by the synthesis script (``reports/synth_cells.txt``), so that
both lanes count, and logic cells leave out the ABC buffers that the
floorplan step removes and the tie cells.

::

    cells            67007
    buffers          3006
    ties             27
    flops            6353
    clock_gates      3
    macros           7
    lane_0           24060
    lane_0_buffers   958
    logic_cells      63974
    cell_area_um2    882660.5

A third lane adds one lane of cells (24,060) and the two-input widening of
the power sum, which is small next to it.

============ ============== ================= ====================
Lanes        Cells          Logic cells       Distance from 32,000
============ ============== ================= ====================
2 (measured) 67,007         63,974            35,007
3 (estimate) about 91,100   about 87,100      about 59,100
============ ============== ================= ====================

``NUM_LANES`` therefore stays 2, the value nearest 32,000. Three lanes would
also leave less than half of the limits' ceiling of 64,000 cells in reach.

Two lanes already give about twice the planned 32,000 cells. A lane is 24,060
cells against the 10,500 planned: the two twiddle multipliers take 5,850 and
6,817 cells, the bin power 3,345 and the W8 stage 2,277. The total is below
the limits' ceiling only when buffers and ties are left out (63,974 against
64,000), so the lane arithmetic is the first place to look for area. The die
that follows from this area is larger than the plan's (see the floorplan
record), and the figures above are from an RTL that was still changing.
