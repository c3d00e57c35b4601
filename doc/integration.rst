Korhogo-ACQ integration notes
=============================

These notes are for the chip team that places ``korhogo_acq`` in the tracking
ASIC. The ports, registers and their behaviour are in the Korhogo-ACQ
interface description, and the floorplan in the Korhogo-ACQ floorplan and
clocking notes.

Clocks
------

- ``clk`` is the 133 MHz core clock (7.518 ns). ``s_axi_aclk`` must be
  ``clk`` divided by two from the same source, with its rising edges on every
  other rising edge of ``clk``.
- The block's constraints time the two clocks together as synchronous
  clocks with aligned edges at the block's pins. The parent must deliver them
  aligned at the pins, which means that an outside divider's clock-to-output
  has to be balanced in the parent's tree. The offset that the block
  tolerates is its inter-domain setup and hold slack, which will be stated
  here from the signed-off run. Until then no tolerance is promised.
- Both clocks must run while either reset is asserted.
- In scan shift both clocks run at 40 ns.

Resets
------

- ``rst_n`` and ``s_axi_aresetn`` are asynchronous, active low, and each is
  synchronised inside the block. ``rst_n`` must stay low for at least 4
  ``clk`` cycles and ``s_axi_aresetn`` for at least 4 ``aclk`` cycles.
- Each reset may be used alone. An AXI reset alone leaves pull-in, handoff
  and tracking running, so the laser is not disturbed by a software restart.
- The reset ports are bounded by a maximum delay of 7.5 ns from the pin to
  the synchroniser. The parent needs no timing of its own on them in
  functional mode. In shift mode the tester drives them like the other shift
  inputs, with the 12 ns shift budget against the clock of their own domain.

Interfaces
----------

============ ======== =========================================================
Interface    Edge     Parent's budget (from the mean clock arrival)
============ ======== =========================================================
ADC          west     input valid 3.0 ns after the clock edge
LO           north    lo_word and lo_valid valid 3.4 ns before the edge,
                      lo_ready 3.4 ns after it
Handoff      east     2.7 ns both ways
AXI4-Lite    south    7.5 ns both ways, on ``aclk``
irq          south    7.5 ns, on ``aclk``
============ ======== =========================================================

Inputs are assumed to be driven by an sg13g2_buf_4 and outputs to see 15 fF.
The ADC word must carry four samples in time order, sample 0 in bits 15:0
with I in its low byte. A low ``adc_valid`` marks lost sample time.

Power
-----

- The block has one supply pair, VDD and VSS, at 1.2 V nominal. The grid is
  Metal5 and TopMetal1 with a core ring, and nothing of the block is on
  TopMetal2.
- The parent feeds the block from a TopMetal2 grid of 150 um pitch, through
  vias onto the block's TopMetal1 stripes at their crossings. The block's
  static drop is judged with that feed. The drop limit of 3% on each rail is
  shared between the block and the parent, because their drops add.

Keep-out
--------

About 8% of the block's outline, centred at 60% of its width and half its
height, is kept free of cells and of Metal1 to Metal3 routing for the die's
process and temperature monitor. The parent may place the monitor there and
route to it on Metal4 and above.

Test
----

- ``scan_mode`` and ``scan_en`` must be held low in functional mode.
- The scan chains run from ``scan_in[7:0]`` to ``scan_out[7:0]``. The
  ``aclk`` flops are in chains of their own.
- The SRAMs' BIST ports are tied off inside the block, and their enables are
  held off in scan mode.
