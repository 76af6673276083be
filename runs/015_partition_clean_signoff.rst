Run 015: partition rebuilt from a clean clone, signed off
=========================================================

The partition was rebuilt in a fresh clone of the repository with an
empty build folder, from synthesis to GDS and views (``make THREADS=8
part-final``), with the flow of commit 76ac8ea: the flow of run 012 plus
the Vt swap stage of run 014. Placement, the tree, global and detailed
routing reproduced run 012 exactly (the placed DEF and every figure of
the ECO's log were equal), so the routed database is run 012's with 248
cells swapped to SLVT. Detailed routing took 50 minutes on 8 threads and
ended with 0 violations.

The first stream of this database failed sign-off's trace of the GDS::

   FAIL  lvs  6 of 7 items passed
         fail gds/wires: 10 wires, vias or pins of the database are missing
         from the GDS: on M2 at 122.556 22.257 um, ...

The ECO stage had written its database after ``extract_parasitics``,
which drops the router's patches. The stage now chooses its swaps in one
session and makes them on the filled database as read, in a second
(flow/eco_apply.tcl); with that, ``signoff run signoff/wce_part.toml
--record`` (4 jobs, 29 minutes) ended::

   SIGNOFF PASS wce_part: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

=================================== ============ ============
figure                              run 012      run 015
=================================== ============ ============
setup, func, SS (ps)                -25.4        +1.8
setup, func, TT and FF (ps)         +145, +220   +145, +220
hold, func, FF (ps)                 +16.7        +14.8
hold, func, SS (ps)                 +29.7        +29.7
setup and hold, shift, SS (ps)      +4,683, +30  +4,683, +30
SLVT cells                          6,524        6,772 (9.6%)
power at the workload (mW)          25.2         25.2
leakage (mW)                        0.389        0.392
IR drop (%)                         0.32         0.32
utilization (%)                     52.7         52.7
clock latency, skew, SS (ps)        306, 42      306, 42
mutants, all and control (%)        83.3, 70     93.3, 70
router and DRC markers              0, 0         0, 0
=================================== ============ ============

The mutant figure comes from the bench of commit 3baaf0a, whose new
window step and MBIST fault check catch mutants 20 and 22; the draw of
this run left two survivors. runs/signoff.csv holds the recorded
figures. The picture of run 012 stands for this layout, which differs only
in cell flavours.
