Run 025: the closing run from an empty build folder
===================================================

Both levels were built by ``make -j2 THREADS=10 TOP_THREADS=11
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record signoff`` in a clone of commit
94c28ae, whose build folder began empty. The partition's stages and the
top's synthesis were first built by ``make -j2 THREADS=10 part-final
top-synth`` at commit 056c139 in the same folder, and the later make
found their keys unchanged, since no input of those stages differs
between the two commits. Commit 94c28ae adds the credits run's rounds
after a core reset alone to the bench (survivor songea_wce 13) and
changes no RTL, constraint or flow script since run 024.

Reproduction
------------

The partition came out as in run 022: every stage key, the LEF and the
slow view are equal, and the final report reads setup +8.8 ps at SS and
hold +15.2 ps at FF. The top's keys up to the tree stage are equal to
run 024's. The detailed router does not repeat exactly across runs on
11 threads: its first route ended pass 0 with 12,421 markers against
12,428 in run 024 and took 68.6 minutes on 11 threads (run 024: 64.1), beside the partition's sign-off. The repair stage read
the routed top as run 024 did::

   routed: setup wns -10.2 ps tns -19.0 ps (2 endpoints), hold wns -10.6 ps (51 endpoints)
   after setup repair: setup wns 4.3 ps tns 0.0 ps (0 endpoints), hold wns -10.6 ps (51 endpoints)
   [INFO RSZ-0032] Inserted 136 hold buffers.
   after hold repair: setup wns 4.3 ps tns 0.0 ps (0 endpoints), hold wns 10.9 ps (0 endpoints)
   cells added or resized: 140
   nets to route again: 281
   detailed route: 2588 s since the start

The detailed route of the 281 nets took 42.5 minutes with a peak of
18.7 GB, its markers reading 1,027, 867, 868, 19 and none after passes
0 to 4. The Vt swap stage made the same 10 setup and 102 hold swaps as in
run 024 (setup +9.8 ps), and the port skew stage again swapped two leaf
buffers, leaving the worst port register 54.2 ps from the mean in the
flow's session (run 024: 53.9 ps)::

   round 1: 7 of 707 port registers over 54.8 ps from their mean of 586.9 ps, worst 60.1 ps
   round 1, 2 swaps: setup wns 9.7 ps, hold wns 10.1 ps
   round 2: 0 of 707 port registers over 54.8 ps from their mean of 586.8 ps, worst 54.2 ps

The repair stage's cost
-----------------------

The 281 nets that the repair stage routes again are local: their pins
span 1.84 mm of half-perimeter in all, and the longest four (the enable
of u_obuf0's start gate and three buffered nets) span 81 to 140 um. Yet
the router's first pass over the whole top ends with about 1,000
markers, which grow through the pass as its workers finish (307 at 20%,
670 at 50%, 1,004 at 100% in run 024), and the next two passes leave
them near 860. A trial on run 024's routed top that also routed again
505 neighbouring nets, those whose guides on M1 to M4 lie within 0.3 um
of a new or resized cell, raised the markers (1,099 at 60% of pass 0)
and was stopped. The markers are therefore not conflicts between the new
wires and the routed wires around them, and their cause is not found.
A detailed route of the unchanged routed top, which would tell whether
reading the routed top back gives them, has not been run. Note also that
two of the four resized cells only changed flavour, whose layout is
the same, and the stage still routes their nets again.

Sign-off
--------

``make signoff`` gave SIGNOFF PASS at both levels::

   PASS  mutants      2 of 2 items passed, 1745 s
   SIGNOFF PASS wce_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   PASS  slack        63 of 63 items passed, 323 s
   PASS  clocks       24 of 24 items passed, 582 s
   PASS  mutants      2 of 2 items passed, 2331 s
   PASS  drc          3 of 3 items passed, 2828 s
   SIGNOFF PASS songea_wce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================ ============== ==============
figure                           run 024        run 025
================================ ============== ==============
partition setup at SS / hold at  +8.8 / +15.2   +8.8 / +15.2
FF, flow (ps)
top first detailed route         64.1 min       68.6 min
repair stage detailed route      42.6 min,      42.5 min,
                                 18.5 GB        18.7 GB
top sign-off setup at SS (ps)    +17.1          +15.8
top sign-off hold at FF (ps)     +10.2          +10.1
port registers from their mean   52.8 ps        52.8 ps
at SS
clock pin slew at TT             37.8 ps        38.2 ps
wire length (um)                 373,878        373,900
power (mW)                       128.1          128.1
top mutants, all / control       93.3% / 90%    96.7% / 90%
partition mutants, all / control 90% / 85%      90% / 85%
================================ ============== ==============

The top's worst setup path is again ``u_dist.part[1].order_read[0]_reg``
to ``blk_data[79]_reg`` and its worst hold path the write data of
u_obuf0's SRAM. The credits run caught survivor songea_wce 13, which
leaves survivor 2 in the top's full draw and 98 and 102 in its control
draw, all three proved with held inputs by ``make prove-mutants``. The
partition's draw left 1, 4 and 23, and 105, 108 and 109 in control, as
in run 024. Sign-off's own proofs of its draw did not decide 1 and 4 in
their time, while the cases part_001 and part_004 of ``make
prove-mutants`` do. Note that the README and signoff/pending gave the
partition's figure of run 024 as 96.7% (29 of 30), while run 024's
sign-off report reads 90% (27 of 30).

Own checks
----------

``make signoff`` then ran the project's own checks on the final databases
and ended with ``signoff: every level and own check passed`` (rc 0,
12,327 s for this make, after 70 minutes of ``make part-final
top-synth``):

======================= ==================================================
check                   result
======================= ==================================================
floorplan (final)       pass, 53.58% in the partition
bump map                pass, 72 bumps
clamps                  pass on the final top netlist
scan shift              all 48 chains shift on the final netlists
four-state simulations  reset and power-down pass, on the RTL
flat timing             six sessions pass, setup +8.8 ps at SS, hold
                        +6.9 ps at FF
SLVT share              9.16% of 306,730 cells
IR drop at 1.25 x       VDD_SW 0.637%, VDD_AO 0.927%, VSS 1.591%
workload power
UPF                     pass on the final top netlist
======================= ==================================================

``make prove-mutants`` and ``make prove-mutants-bad`` passed at commit
21a002d (26 minutes beside the run), and ``make check-mutants`` was run
for the case top_013 alone at commit 88a8682. The hand-off views in
build/handoff are still those of run 024. The picture of the routed
top is runs/images/025_songea_wce_route.png.

Release
-------

``signoff run signoff/NAME.toml --release`` at both levels, each in its
own folder, in a clone of commit 9fb03e4 (the commit that recorded this
run's figures) with run 025's build folder, beside CI::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top's release run at commit 9fb03e4 was stopped unfinished at the
end of its session, with 26 checks passed (mutants included) and DRC
still running. It was run again in a clone of commit 1c3f44b, which
changes only the README and this record since 9fb03e4, beside proof
runs and the router's marker checks but no router (67 minutes, DRC on
250 windows the longest step at 3,904 s)::

   PASS  mutants      2 of 2 items passed, 2778 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS songea_wce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
