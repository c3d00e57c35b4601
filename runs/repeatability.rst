Repeatability of a clean rebuild
================================

A clean rebuild of release 1.0 (commit ae37f8f, empty build folder, one
run) matched run ``release-3`` up to global route and then gave another
layout: slow setup +0.555 against +0.522 ns in the final report, +0.563
against +0.614 ns at sign-off, 70,155 placed cells against 70,163 and
``clk`` skew 0.156 against 0.149 ns. Runs ``release-2`` and ``release-3``
on this machine had shown the same, with the same flow inputs (commits
b0e49c6 and 4c9e5b6 differ in no file under ``flow/``, ``rtl/`` or
``constraints/``).

Where the runs part
-------------------

We compared the two runs' databases stage by stage.

================== ============================== ==============================
Database           ``release-2``                  ``release-3``
================== ============================== ==============================
3_3_place_gp.odb   sha1 7a79ccb08ab9...           the same
3_4_place_resized  sha1 0640e488ce31...           sha1 3735effbde61...
3_place, 4_cts,    DEF written from each          identical DEF
5_1_grt
route.guide        written by the router          identical
5_2_route.odb      track assignment 32,411 and    32,281 and 31,032 wires
                   30,973 wires
================== ============================== ==============================

- The DEF files are the same, so placement, netlist and tree agree. The
  database files are not.
- The routing guides that the global router stores in the database are the
  same set in both runs, but 963 nets hold them in another order. 789 of
  them are nets of the core reset tree (``core_rst_n_tree_*``).
- The nets themselves stand in another order in the two databases, among
  them the reset tree's.
- Detailed routing of ``release-3``'s database twice (4 threads) and once
  at 8 threads gave its own track assignment each time (32,281 and 31,032
  wires). ``release-2``'s database at 4 threads gave ``release-2``'s
  (32,411 and 30,973). The router repeats on one database, and the
  databases differ.

Cause and fix
-------------

The reset tree (``flow/reset_tree.tcl``, run before placement repair)
removes the buffers that timing-driven placement put on the core reset and
destroys their output nets. It destroyed them in the order of
``lsort -unique`` over their Tcl handles, and a handle holds the object's
address, which changes from run to run. The database gives the numbers of
destroyed nets to the next nets that are created, so the reset tree's own
nets got other numbers in each run. The global router works through the
nets in that order and stores their guides in it, and the detailed
router's track assignment follows the guides' order.

The old nets are now destroyed in name order. The SRAM clock step's list of
interface registers, which summed arrivals in handle order, is sorted by
name too.

Checks
------

- Two runs of the resize step (``make redo-3_4_place_resized``, 4 threads)
  with the fix on ``release-3``'s global placement wrote the same database,
  sha1 a9b419d1f90c... in both (runs ``repeat-1`` and ``repeat-2``).
- Run ``rebuild-2`` is a second clean clone of commit e9f94f3, the commit
  of run ``release-4``, built with ``make grt``, the detailed route and
  ``make gds`` at the same 8 threads, on the same machine and beside that
  run. Every database that both runs wrote was the same file:

  ================== ==================
  Database           sha1 (both runs)
  ================== ==================
  3_3_place_gp.odb   7a79ccb08ab9...
  3_4_place_resized  a9b419d1f90c...
  3_place.odb        c8693dd18a1b...
  4_1_cts.odb        0a17e26daed8...
  5_1_grt.odb        9c199428b13a...
  5_2_route.odb      e15052ca282d...
  5_route.odb        6cc4e0b64b32...
  6_final.odb        efca57071ad9...
  ================== ==================

  The two ``6_final.gds`` files differ in their bytes, and KLayout's
  ``strmcmp`` of the two found no difference in the layout.

  The placement databases also match ``release-3``'s up to global
  placement and the two resize runs above, so the fix took out the only
  difference there.

The flow's layout therefore repeats exactly at a fixed thread count on
this machine, so the ECO margins and the clock balance's window have no
spread between rebuilds of the flow to cover. The clock balance rounds and
the ECOs after it were not compared between the two runs. A different
thread count or another machine may still give another layout, which has
not been measured.
