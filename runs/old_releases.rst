Releases 1.0 and 1.1 rebuilt from their commits
===============================================

Each release was rebuilt with one ``make signoff`` on a fresh clone of its
commit, with an empty build folder, an empty HOME and only the tool paths in
the environment, the two side by side at 8 threads, with sign-off 1.6d.
Before the make, ``signoff/korhogo_acq_flight_b.limits.toml`` of the
current commit was copied into each clone, as the section on older
releases in the README says, because the lock now holds revision B's
limits file. Nothing else in either clone differed from its commit.

Release 1.1 (run ``rebuild-1.1``)
---------------------------------

Commit 4cc6fa8 differs from e9f94f3, the commit of run ``release-4``, only
in documents and records. The make took 3 h 3 min and ended with status 0:

- ``korhogo_acq``: SIGNOFF PASS, 30 checks passed.
- ``korhogo_acq_flight``: SIGNOFF PASS, 31 checks passed.

Every database was compared with those in ``release-4``'s clone, which
was still on this machine. All 31 were the same file by sha1: the flow's
stage databases from synthesis to ``6_final.odb``, the three clock
rounds' final databases and netlists, the base and flight ECOs' final
databases and netlists, and the chain map. Both GDS files were the same
layout by strmcmp. Sign-off read 122.59 mW for the base revision, as in
``release-4``.

Release 1.0 (run ``rebuild-1.0``)
---------------------------------

Commit ae37f8f builds with the flow of release 1.0, before the reset tree
destroyed its old nets in name order (run record "Repeatability of a clean
rebuild"). A clean rebuild therefore gives another layout from global route
on, and this one did too:

================================ ================= =================
Figure, base revision            ``release-3``     ``rebuild-1.0``
================================ ================= =================
Setup WNS at slow, func          +0.614 ns         +0.499 ns
Cell area                        1,016,363 um2     1,016,126 um2
Power                            131.1 mW          131.0 mW
``clk`` skew, slow, own report   0.149 ns          0.150 ns
================================ ================= =================

The make took 3 h 25 min and ended with status 2:

- ``korhogo_acq``: SIGNOFF PASS, 30 checks passed.
- ``korhogo_acq_flight``: SIGNOFF FAIL, 29 checks passed. The slack check
  missed one item, and the record check the recorded setup slack on the
  same figure:

      fail setup/func/slow_1p08V_125C: -0.0163 ns (at least 0), ho_release to u_seq/ho_freq[19]$_SDFFE_PN0P_/D; 2 of 12216 endpoints miss, by 0.02341 ns in all
      fail setup_slack_ns: -0.0163, recorded as 0.62439 (within 0.15)

  The flight ECO's own check had already failed the same path:

      ECO CHECK func_flight slow setup_wns -0.016 hold_wns 0.095 ... FAIL

The path is the ``ho_release`` input to the sequencer's hold-off registers,
which carries a delay cell for hold in shift mode. On ``release-2``'s layout
the flight ECO's reroute had taken the same path from +0.518 to +0.072 ns
(run record "Flight revision ECO"). On this rebuild's layout the flight
ECO's repair left 16 ps too little for the reroute. The commit can't be
changed, so release 1.0 rebuilds to a base revision that signs off and a
flight revision that misses setup by 16 ps. The flows of releases 1.1 and
1.2 gave the same layout in every clean rebuild made so far (``rebuild-2``,
``rebuild-3`` and ``rebuild-1.1``).
