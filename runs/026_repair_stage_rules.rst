Run 026: the repair stage with the tree's rules off its routed nets
===================================================================

``make -j2 THREADS=10 TOP_THREADS=11 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record
signoff`` in a clone of commit bd265d7, with a copy of run 025's build
folder (its sign-off folders left out). Every stage key of the partition
and of the top up to the routed top equals run 025's, so the make began at
the top's repair stage. Commit bd265d7 changes the repair stage alone
(review row F32).

The repair stage's markers
--------------------------

A trial of run 025's stage on its routed top, stopped after two passes
with a marker report for each, read 867 markers after the second pass,
860 of them metal spacing on M1 and M2. 859 name a net that carries one
of the tree's non-default rules (454 nets), 660 a supply rail, and none
of those nets was to be routed again. The router's own check of the
routed top (``drt::check_drc``) reads 387 other markers on 163 nets, the
same before and after a repair, and none of the rule markers. A trial
that routed those 163 nets again as well read 1,374 markers half way
through its first pass and was stopped (commit 5fc006a, reverted).

With the rules taken off the routed nets for the detailed route and put
back after it, the stage repaired as in run 025::

   routed: setup wns -10.2 ps tns -19.0 ps (2 endpoints), hold wns -10.6 ps (51 endpoints)
   [INFO RSZ-0032] Inserted 136 hold buffers.
   after hold repair: setup wns 4.3 ps tns 0.0 ps (0 endpoints), hold wns 10.9 ps (0 endpoints)
   cells added or resized: 140
   nets to route again: 281
   non-default rules taken off routed nets for the route: 454
   detailed route: 1072 s since the start

============================== ================= =================
figure                         run 025           run 026
============================== ================= =================
markers after passes 0, 1, 2,  1,027, 867, 868,  164, 8, 10, 0
3, 4                           19, 0
repair stage                   2,588 s           1,072 s (703 s in
                                                 the trial, alone)
detailed route peak memory     18.7 GB           17.1 GB (trial)
============================== ================= =================

Run 026's stage ran beside the partition's sign-off and the project's
proofs. The Vt swap stage made 10 setup and 102 hold swaps, and the port
skew stage swapped two leaf buffers (worst port register 54.2 ps from the
mean in the flow's session), as in run 025.

Sign-off
--------

The partition's sign-off in the make failed on its mutants::

   FAIL  mutants      1 of 2 items passed, 1773 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent, 1 set aside)
   SIGNOFF FAIL wce_part (not signed off): 26 passed; failed: mutants

Its draw differed from run 025's at nearly every number (survivors 1, 4,
7, 13 and 35, and 90 in control), although every input that its report
lists has the same hash as in run 025. Sign-off's proofs replace a mutant
only when they decide within about a minute, and this run shared the
machine with the top's repair route, a CI run and ``make prove-mutants``.
The same sign-off on the same databases, run again at the same commit in
its own folder beside the top's sign-off and the own checks, passed::

   PASS  mutants      2 of 2 items passed, 1673 s
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top passed every check but levels, which reads the partition's
report in build/signoff/wce_part, the failed one::

   PASS  slack        63 of 63 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 2491 s
   PASS  drc          3 of 3 items passed, 3401 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wce_part: build/signoff/wce_part/report.json says FAIL
   SIGNOFF FAIL songea_wce (not signed off): 28 passed; failed: levels

So the make at commit bd265d7 gave no SIGNOFF PASS of the top; the
closing make below, at commit b91eec9, did. The top's figures:
setup +16.1 ps at SS, hold +9.8 ps at FF, wire length 373,820 um, power
128.15 mW.

Own checks
----------

Every own check passed on run 026's final databases, among them the
scan shift of all 48 chains, both four-state simulations, flat timing in
six sessions (setup +8.8 ps at SS, hold +7.2 ps at FF in func), the SLVT
share (9.16% of 306,730 cells), IR and the UPF. ``make signoff`` ended
with ``signoff: failed: wce_part songea_wce`` for the two sign-off
verdicts above.

Closing make at commit b91eec9
------------------------------

``make -j2 SIGNOFF_FLAGS=--record signoff`` in a clone of commit b91eec9
(flow unchanged since bd265d7; later commits change documents only),
with run 026's build folder: every stage key held, so the make remade the
partition's views and reports, ran the partition's sign-off, then the
top's, and the own checks beside them, with nothing else on the machine.
The clone had no lock folder beside it when the sign-offs started, so
each reads ``N/A lock``; ``signoff lock`` in the same clone afterwards
gave ``LOCK PASS``::

   PASS  mutants      2 of 2 items passed, 1483 s
   SIGNOFF PASS wce_part: 26 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  mutants      2 of 2 items passed, 2344 s
   PASS  drc          3 of 3 items passed, 2946 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS songea_wce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: every level and own check passed

The top's figures as recorded in runs/signoff.csv: setup +16.1 ps at SS,
hold +9.8 ps at FF, wire length 373,819 um, power 128.15 mW. Flat timing
in six sessions: setup +8.8 ps at SS, hold +7.2 ps at FF in func. The
partition's sign-off took 1,607 s, the top's 2,946 s.

No layout picture was made of this run: its routed top differs from run
025's only in the wires of the 281 repaired nets.
