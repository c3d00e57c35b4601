Full sign-off of route-1
========================

We ran ``signoff run signoff/korhogo_acq.toml`` in full on the routed
database of run ``route-1`` (RTL of commit ae4790d), with the configuration
and constraints of the commit named in the runs table. The verdict was
SIGNOFF OPEN: 21 checks passed and every failure stands in the pending list.

Passed: lock, design, size, placement, grid, antenna, crossings, routing,
bench, coverage, power, macros, parasitics, corners, lvs, exceptions, sdc,
ir, mutants, drc and goals.

Failures and their causes:

- gatesim, equiv, rtl, structure and constrained. Route-1 was built before
  the scan chains were stitched, so every scan flop's SCE and SCD float. On
  the final netlist no AXI access completes (``write 0x010 answered -1``),
  5,918 register next states differ, and 11,836 scan inputs are undriven
  and untimed. The synthesised netlist passes all 12 bench runs from four
  starts. The current flow stitches the chains.
- slack. Setup misses by 1.915 ns in u_capture (63 endpoints), where
  route-1 skipped repair after global route and slews reached 3.5 ns::

      setup/func/slow_1p08V_125C  -1.9154 ns, u_capture/g_lane[0].sample_index[1] to u_capture/g_lane[0].sample_delay[18]
      hold/func/slow_1p08V_125C   -0.12774 ns, u_power/final_value[6] to u_power/u_accumulator/u_macro/B_DIN[6]
      hold/shift/fast_1p32V_m40C  -0.068804 ns, s_axi_aresetn to u_seq/axi_reset_seen

- clocks. Clock-pin slew reached 225 ps at the typical corner on 4 pins
  (limit 150 ps).
- electrical. 327 slew violations at the slow corner, 9 SRAM A_DIN slews
  over 0.38 ns at the fast corner and 3 accumulator A_DOUT loads up to
  89.6 fF.
- record. No run has been recorded in runs/signoff.csv, because the
  committed flow no longer builds route-1.

================ ========== ==========
Figure           Limit      route-1
================ ========== ==========
Setup WNS        0          -1.915 ns
Hold WNS         0          -0.128 ns
IR drop          3%         0.23%
Power            none       165.9 mW
DRC, LVS         clean      clean
Cells            64,000     62,380
================ ========== ==========
