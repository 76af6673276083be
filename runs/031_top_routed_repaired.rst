Run 031: the top routed and signed off from the repaired RTL
============================================================

The top's RTL of commit 36477cb (review rows F35 and F36) had reached
global route in run 030. ``make -j1 THREADS=10 TOP_THREADS=11 top-final``
at commit e9a91ed found every stage key up to the global route equal to
run 030's, whose databases were still in the build folder, and began at
the detailed route. The partition is run 030's. Nothing else ran beside
the detailed route but one SBY search on a single core.

Detailed route and repair
-------------------------

The detailed route took 70 minutes on 11 threads with a peak of 18.0 GB
(the whole make 89 minutes)::

   [INFO DRT-0267] cpu time = 09:53:33, elapsed time = 01:10:18, memory = 15223.79 (MB), peak = 17996.47 (MB)

Its violations fell from 11,605 after the first pass to 2,063, 1,608, 63,
17, 16, 14, 14 and 0. The repair stage then read the routed top and
repaired hold::

   routed: setup wns -2.3 ps tns -5.3 ps (3 endpoints), hold wns -13.0 ps (10 endpoints)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   after hold repair: setup wns 24.0 ps tns 0.0 ps (0 endpoints), hold wns 10.3 ps (0 endpoints)
   cells added or resized: 35
   nets to route again: 70
   detailed route: 785 s since the start

The Vt swap stage swapped no cell, and the port skew stage swapped two
leaf buffers. The flow's last figures were setup +24.1 ps and hold +9.5
ps. The picture is runs/images/031_songea_wce_route.png (written by
flow/route_image.tcl).

============================== ================= =================
figure                         run 026           run 031
============================== ================= =================
tree stage hold buffers        6,961             5,470
detailed route                 64 to 69 min      70 min, 18.0 GB
                               (runs 024, 025)
repair stage hold buffers      136               3
after repair setup / hold (ps) +4.3 / +10.9      +24.0 / +10.3
============================== ================= =================

Mutant 20 acts
--------------

The mutants run of run 030 left survivor 20 of the top's draw (``~fresh``
taken as 1 in the start term of ``wce_cfg``), listed then as a term that
never acts. A bounded SBY miter of the ring node and the clk copy, with
both clocks free at 17 or 18 clk edges a ring_clk period and the minimum
reset lengths, found that it does::

   SBY  4:35:22 [proof] engine_0: ##   0:12:59  Assert failed in top_020_miter: mbist_start

A request that stands through a core reset is taken at edge 6 after
``rst_n`` rises. If ``ring_rst_n`` asserts after edge 5 and a ring_clk
edge comes before edge 6, the ring node has loaded its reset word (fresh,
toggle 0) and edge 6 still takes it, since ``ring_reset_n`` falls one
edge after the synchroniser. With a start reference of 1 the mutant starts
a test there, which is refused, so MBIST_STATUS reads REFUSED after the
ring reset where the RTL reads 0. The resets run now sweeps a ring reset
over edges 2 to 9 after a core reset with a refused start before it, and
case top_020 of check-mutants fails at step 5::

   ring reset between edges 5 and 6 after rst_n rose, with a start settled before: MBIST_STATUS reads 08, expected 00

The miter stays as bad case start_fresh_term of prove-mutants-bad. It
starts from a state taken from a simulation of the RTL, since a run from
power-up needs about 500 steps at that clock ratio. The interface gains a
row for a ring reset as a core reset ends.

Own checks on the final netlists
--------------------------------

Two own checks failed at their inputs on the final top, and both were
mended before the closing runs. check-reset-loads, new in run 030 and run
until then only on synthesized netlists, found no model of the decap
cells::

   FAIL inputs: songea_wce: no model of DECAPx10_ASAP7_75t_R (FILLER_0_10004)

check-upf stopped at an import of a function that commit 36477cb had
moved into scripts/netlist.py::

   ImportError: cannot import name 'pins_of' from 'clamp_structure'

Neither runs in CI, which stops at the partition's placement and the
top's synthesized netlist. After the mends every own check passed on the
final netlists of run 031:

=============================== ==============================================
check                           result
=============================== ==============================================
check-floorplan-final, bumps    pass
clamps, reset loads, UPF        pass; the UPF check counts 336 clamp outputs
                                forced low and 8 forced high
scan shift                      every chain shifts (668 s)
four-state reset, power-down    pass
flat timing, six sessions       func SS setup +8.8 ps, hold +30.8 ps; func FF
                                hold +10.3 ps; shift FF hold +11.6 ps
SLVT share                      pass
static IR drop (check-ir)       VDD_SW 0.637%, VDD_AO 0.943%, VSS 1.533%
=============================== ==============================================

Sign-off
--------

The partition's sign-off on the sources of commit 695c197 (``make
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff-part``, 36 minutes) and the
top's (``signoff run signoff/songea_wce.toml -j 6 --record``, 50 minutes)
both passed::

   SIGNOFF PASS wce_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS songea_wce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================== ================ ================
figure                                   run 026 top      run 031 top
======================================== ================ ================
setup at SS (ps)                         +16.1            +25.8
hold (ps)                                +9.8             +10.3
skew at port registers (ps, limit 58.8)  52.9             53.5
clock pin slew at TT (ps, limit 60)      38.2             32.3
mutants, all and control                 96.7%, 90%       96.7%, 90%
power at workload, TT (mW)               128.1            127.8
======================================== ================ ================

Sign-off's worst static IR drop at the top read 1.41% against the
top's share of 1.8%. The top's mutants leave 2, 98 and 102, the survivors of release 1.0, and
catch 20 in the resets run. The partition repeats run 030 (setup +8.8 ps,
hold +15.2 ps, mutants 90% and 85%).

Not run
-------

ECO 1's stage on this top. ``make signoff-top`` also builds ECO 1's top
(an order-only prerequisite of the ECO's sign-off); it was stopped in the
ECO's insert stage and the top's sign-off was run by ``signoff run``
alone. The partition's sign-off ran first, on its own.
