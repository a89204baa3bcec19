.. ---------------------------------------------------------------------------
.. 2026-12-21-top-audit-retry.rst    the whole top configuration, tried again
.. ---------------------------------------------------------------------------

==================================================================
Run 2026-12-21: top, the whole sign-off configuration tried again
==================================================================

1 What ran
==========

The four checks that ``make signoff`` leaves out of the top's run
(clocks, sdc, constrained and exceptions) stand in ``signoff/pending`` as
a limit of the sign-off command: a run of the whole configuration had
taken some seven hours (*Run 2026-12-21: release 1.0, whole sign-off*,
section 4). The same command (sign-off 1.6d) was run again, whole, on
this session's machine, whose layout flow took the top from synthesis to
GDS in about six minutes at eight threads, against some fourteen before.

- Run A: ``signoff run signoff/nemunas_wb.toml -j 14`` in the working
  build of commit ``f6ab12e``, whose top and slice rebuild release 1.2's
  final DEFs byte for byte (SHA-256 prefixes ``6467cdf1ede1111d`` and
  ``f58e35cb23b71272``), after the slice's own sign-off in the same build
  (SIGNOFF PASS, 29 checks, 9 minutes). Started 12:59.
- Run B: ``signoff run signoff/nemunas_wb.toml -j 12 --record`` in a clean
  working copy of commit ``0ed9008`` (the top with padded input forks,
  *Run 2026-12-21: top, hold delay at the input forks, repair on the
  routes*), after the slice's own sign-off there (SIGNOFF PASS, 29
  checks). Started 15:09, beside run A's last audits.

2 Run A
=======

The timing runs (five modes at SS, TT and FF) took from 12:59 to 13:47,
two sessions at a time. The audits then ran two modes at a time, as
before, each in one core: func and shift from 13:47 to about 14:40
(119,087 and 118,568 lines), mbist and capture until about 15:50, tap
until 16:21. Each audit wrote some 44,000 lines in its first five minutes
and then 440 to 1,600 lines a minute, the fewer while run B's drc and
timing runs shared the machine. The run ended at 16:24, 3 h 25 min after
its start (``real 204m57s``)::

    PASS  slack        99 of 99 items passed, 2945 s
    PASS  ir           2 of 2 items passed, 6274 s
    PASS  exceptions   3 of 3 items passed, 11756 s
    PASS  clocks       34 of 34 items passed, 11757 s
    PASS  constrained  40 of 40 items passed, 11759 s
            note: timed by set_max_delay alone, with no port budget: rst_n, trst_n
    PASS  sdc          48 of 48 items passed, 11789 s
    PASS  routing      6 of 6 items passed, 12280 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    FAIL  record       12 of 13 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them):
            excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL nemunas_wb (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, rebuilt, faults

Each of the four pending rows drew the note "nothing fails under the
pending row ... remove the row if its fault is mended". Every other check
passed, with the figures of release 1.2's run (219.82 mW, setup 0 ps,
hold +1.9 ps, drop 1.49% on VDD). The one failure is the project's own:
``runs/signoff.csv`` had never been written by a run that audited the
constraints, so four of the figures that the record check compares were
missing from it. A run with ``--record`` writes them (run B).

The rows' reason, a run of some seven hours, does not hold: the whole
configuration ended in three and a half hours, within a session, and
passed the four checks. The earlier figure was extrapolated from the
audits' pace in their first minutes (some 600 lines a minute), and those
runs were stopped there; here the pace rose later in each audit, and each
pair of modes took about an hour. The timing runs took about as long as
before (48 minutes against 42). The rows are removed from
``signoff/pending``, and ``make signoff`` now runs the top's whole
configuration in one run (``TOP_SIGNOFF_ARGS`` adds ``--record`` where a
change moves the figures); ``make -j5 audit-top`` and ``make
early-final-top`` stay as quicker checks while working.

3 Run B
=======

Run B ran the whole configuration on the layout of commit ``0ed9008``
(top final DEF SHA-256 prefix ``14530abccba8b164``, the slice's as
before) in a clean working copy, with ``--record``, from 15:09 to 18:09
(``real 180m4s``). Its timing runs ended at 2,532 s; the audits ran two
modes at a time from about 15:52 (capture and shift, then mbist and tap,
then func alone from about 17:25)::

    PASS  power        3 of 3 items passed, 1944 s
    PASS  electrical   31 of 31 items passed, 2531 s
    PASS  slack        99 of 99 items passed, 2532 s
    PASS  ir           2 of 2 items passed, 8028 s
    PASS  exceptions   3 of 3 items passed, 10370 s
    PASS  clocks       34 of 34 items passed, 10370 s
    PASS  constrained  40 of 40 items passed, 10372 s
    PASS  sdc          48 of 48 items passed, 10395 s
    PASS  routing      6 of 6 items passed, 10791 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nemunas_wb: 29 passed; not applicable: frozen, antenna,
    rebuilt, faults, record

The slice's own sign-off in the same working copy gave SIGNOFF PASS (29
checks). The run's figures, written into ``runs/signoff.csv`` and
committed from it:

==========================  ==================  ==================
Figure                      Release 1.2 (run A  Commit ``0ed9008``
                            and the release)    (run B)
==========================  ==================  ==================
Setup slack                 0 ps                0 ps
Hold slack                  +1.9 ps             +1.6 ps
Cell area (top)             7,504.4 um2         7,380.4 um2
Wire length                 1,713,763 um        1,700,489 um
Power on the workload       219.82 mW           219.84 mW
Drop, VDD and VSS           1.49%, 1.32%        1.46%, 1.27%
Clock-pin slew (TT)         49.5 ps             46.0 ps
Timed endpoints             123,135             123,135
Exceptions, excepted ends   22, 1,603           22, 1,603
==========================  ==================  ==================

The pending rows that the run still read drew "nothing fails under the
pending row"; the rows left the list in the commit after it.

4 What is left
==============

- ``make signoff`` as now committed (the top's whole configuration,
  comparing its figures with ``runs/signoff.csv``) has not been run from a
  clean clone; the runs above ran its steps one by one.
- Run B and the project's checks of the same layout ran in a working copy
  beside run A; their times are those of a shared machine.
