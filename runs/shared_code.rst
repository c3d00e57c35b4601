Shared code of the ECO stages after release 1.2
===============================================

Revision B brought scripts that repeated the flight revision's, and
``duplicates`` listed them as pairs when release 1.2 was signed off. They
were left in the release because the run of record had started from those
files. Commit 52e9e86 factors them without a change of function:

- ``orfs_in`` in the Makefile is the one call of the flow's make on a work
  area. The flow, the clock rounds, the base and flight ECOs and revision
  B's synthesis and stage take it, in place of six copies of the same
  eight lines.
- ``eco_layout_check`` in ``flight.mk`` is the recipe of the layout check of
  every mode at every corner, for the flight revision and revision B.
- ``eco_read_routed`` and ``driver_location`` in ``flow/eco_route.tcl`` are
  the load of a routed database (the base ECO, the clock rounds, the flight
  ECO and revision B's stage) and the place of a net's driver for a slew
  buffer (the base and flight ECOs).
- ``nearest`` in ``flow/eco_flight_b.tcl`` is the one search for the
  nearest candidate: free spares, spare masters, nets with room under the
  fanout limit and spare tie nets.
- ``cone_leaves`` and ``gate_fanout`` in ``scripts/eco_patch.py`` are the
  backward and forward cone searches of the patch derivation, and one
  labeller names the nets of both netlists.
- ``scripts/record_session.tcl`` holds the failure count, the record lines,
  the database load and the atomic write of both ECO records, and
  ``flow/eco_picture.tcl`` the SRAM and keep-out labels, the frame and the
  display settings of both ECO pictures.

``duplicates`` lists 85 pairs after the change against 92 before it.

Check against release-5
-----------------------

Each changed stage was run again from release-5's own inputs (its clone's
build folder), with the scripts of 52e9e86 and the thread counts of the
release (8 for the ECOs, 4 for revision B's stage), and its results were
compared with release-5's:

========================== ============================================ ==========
Stage                      Compared                                     Result
========================== ============================================ ==========
Base ECO                   6_1_fill.odb, 6_final.odb, .v, .def by sha1, the same
                           GDS by strmcmp
Flight ECO                 the same files, and its layout check's       the same
                           summary of six modes and corners
Revision B stage           the same files and scan_chains.tsv, and its  the same
                           layout check's summary
Patch plan                 plan.tsv, patch.v                            the same
ECO records                eco_record.txt, eco_record_b.txt (paths      the same
                           aside)
ECO pictures               flight.png and flight_b.png against the      the same
                           committed release 1.2 pictures
========================== ============================================ ==========

The make recipes were compared as make expands them: the six flow calls
gave the same text, and the two layout check recipes the same commands
once the line continuations are joined. The fault cases of the changed
scripts were run again and failed as they must: revision B's stage on a
moved spare (``make eco-flight-b-fault``), the revision B record on a
missing database (``make eco-record-b-fault``), and the flight record on a
missing flight database (the script by hand, as ``make eco-record-fault``
runs it).

The clock rounds were not run again. They call ``eco_load_routed``, whose
commands and their order are unchanged inside ``eco_read_routed``, and the
base ECO, which calls it the same way, gave the same database.
