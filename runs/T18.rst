T18: one make signoff from a clean checkout (with lane run L10)
================================================================

Run T18 is one ``make signoff`` on a fresh clone of commit f258125, with ``build/`` a link to
an empty folder. It builds the lane (run L10) and the top from the RTL to GDS, runs the sign-off
command with ``--record`` on each level, then the own checks. The flow pins its threads: the
lane on 8, the top's sessions on 4, the top's detailed routing on 12. For the first three and a
half hours, scratch runs of the ECO route step (``eco_route.rst``) shared the machine on 3 to 4
threads. Commit f258125 differs from the T17 checks' commit e2559d6 only in comments, records
and one procedure that prints slacks. Commit d55a583, after it, changes only the ECO route
step, which this run did not reach (below).

Times
-----

::

    lane synthesis to views        21:44 to 23:15   1 h 31 min
    top synthesis                  23:15 to 23:18
    top placement                  23:18 to 23:49
    top tree and its repair        23:49 to 00:10
    top global routes and repair   00:10 to 00:29
    top detailed routing           00:29 to 02:18   1 h 49 min (12 threads, peak 26.4 GB)
    finish, ECO stage, finish      02:18 to 02:37
    lane sign-off                  02:37 to 02:47   (10 min)
    top sign-off                   02:47 to 04:01   (71 min, most of it the deck)

The same products as runs L9 and T17
------------------------------------

Every stage gave the same database as the incremental builds did:

- The lane's routed netlist and DEF and its three Liberty views, LEF and insertion files are
  byte for byte those of run L9.
- The top's ``5_1_grt.odb`` is byte for byte the one that run T17 routed. Detailed routing
  repeated T17's counts pass for pass (17,985, 3,018, 1,993, 37, 7, 6, 6, 0 violations).
  ``5_2_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` are byte for byte
  T17's.
- ``6_final.spef`` differs from T17's only in its ``*DATE`` line. ``6_final.gds`` differs
  only in the 249 date fields of its library and cell headers; every other record is the same
  (compared record by record).

The ECO stage's sessions printed T17's figures: setup 0.0 ps at SS in both modes (the two
latch time-borrow paths), hold +30.6 ps at SS and +0.9 ps at FF. Hold repair at FF added no
cell, so the route step did not run, and the database is the flow's own.

Lane release run
----------------

``signoff run signoff/pfb_lane.toml --release`` on the lane of this build, on 3 cores beside
the top's detailed routing, in its own output folder::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS pfb_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The sign-off command
--------------------

Both runs with ``--record``, from ``make signoff``, in the clone's root. The lane::

    PASS  drc          3 of 3 items passed, 590 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    SIGNOFF PASS pfb_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The top::

    PASS  slack        36 of 36 items passed, 204 s
    PASS  electrical   13 of 13 items passed, 197 s
    PASS  clocks       16 of 16 items passed, 829 s
    PASS  ir           2 of 2 items passed, 1185 s
    PASS  lvs          7 of 7 items passed, 1549 s
    PASS  routing      6 of 6 items passed, 2152 s
    PASS  drc          3 of 3 items passed, 4272 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... setup_slack_ns=0 hold_slack_ns=0.000891 timed_endpoints=37495 exceptions=16 excepted_endpoints=374 max_delays_ns=1.5
    SIGNOFF PASS pfb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote the same figures as before: ``runs/signoff.csv`` came out unchanged. Each
level's ``report.json`` was compared with T17's (top) and L9's (lane), figure by figure and
item by item. The only differences are the RTL simulation's run time (1.614 s against
1.618 s at the top) and the report folder's path in four item texts. So every sign-off figure
in the README is T18's, and T17's as well: setup 0.0 ps at SS (two latch time-borrow paths),
hold +30.6 / +13.5 / +0.9 ps at SS / TT / FF in both modes, IR drop 0.53%, DRC and LVS
clean, mutants 29/30 and 20/20.

Own checks
----------

``make own-checks`` ran in the same clone from 03:14 to 04:16, beside the top's sign-off, so
that it would end before the session's landing. ``make signoff`` reached its own own-checks
step at 04:01, and that step was stopped, since it repeated the same targets on the same build
at the same time. So ``make signoff`` itself did not run to its end; every step before its own
checks did, and the own checks ran as a separate ``make own-checks`` on its build. It ended
with status 2, from the top's clock report alone:

- cell mix: SLVT 11.0% (lane) and 17.0% (top), limit 28%;
- hold buffers: 4.46% (lane) and 4.47% (top) of standard-cell area, limit under 8%;
- the lane's clock report: every figure met;
- the top's clock report: misses the same figures as T17 (``signoff/pending``,
  ``top_clock_tree``). Its three reports and the cell-mix and hold-buffer reports are byte
  for byte T17's;
- flat timing, every lane's SPEF on its instance: setup met at SS, TT and FF; hold +30.6 /
  +13.5 / +0.9 ps in both modes; every loaded driver annotated;
- the four-state run: ``XCHECK PASS``, 596 cycles, 0 unknown values;
- the exception proof: every item passed (42 lockup latches, the reset synchronizers, the
  scan enable's case analysis);
- the scan shift: lane 2 of 2 chains, top 16 of 16.

Not done in this run
--------------------

- ``signoff run --release`` on the top, and ``make handoff`` on this build. The databases
  are T17's byte for byte, and T17's hand-off views are described in ``T17.rst``.
- Commit d55a583 (the ECO route step) came after this run. T18's ECO stage added no cell,
  so the route step did not run, and a ``make signoff`` from d55a583 would take the same path.
  That was reasoned from the stage's logic, not run.
