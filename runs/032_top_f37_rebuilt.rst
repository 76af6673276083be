Run 032: the top rebuilt with the configuration transfer of review row F37
==========================================================================

A request that stood when a core reset ended was taken at edge 6 after
``rst_n`` rose, while the ring node, whose synchronised acknowledge had not
yet seen the reset, could load its next word at any ring_clk edge (review
row F37). The top's RTL now lets the acknowledge follow the synchronised
request at edges 4 to 6, except while the clk copy of ``ring_rst_n`` is
asserted, and takes only a later toggle. It reuses the two-bit counter that
already held off the status transfer, so no flop was added. The first form
let the acknowledge follow during a ring reset as well, and the ring run
failed::

   ERROR at 23941.596 ns, cycle 20358: in_ready high after a core reset while the ring node has not left its reset, so no configuration can have arrived

With both resets and the core reset ending first, the acknowledge had taken
the request of 1 before the ring node reset it, and the clk side then took
the ring's reset word as a transfer when its copy of ``ring_rst_n`` was
released, before the ring node itself had left reset. With the ring reset
term the copy keeps its reset acknowledge of 0, which the ring's request
also falls to.

The partition's RTL did not change, and its databases are those of run
030. ``make -j1 THREADS=10 TOP_THREADS=11 top-final`` with the sources of
commit 86b17cb rebuilt the top from synthesis.

Top
---

The whole make took 92 minutes with a peak of 18.4 GB. Synthesis, the
floorplan, placement, the tree and the global route took 12 minutes, the
detailed route 63 minutes on 11 threads (peak 17.9 GB)::

   [INFO DRT-0267] cpu time = 08:07:30, elapsed time = 01:02:48, memory = 13929.60 (MB), peak = 17927.51 (MB)

Its violations fell from 11,663 after the first pass to 2,197, 1,582, 129,
21, 1, 1 and 0. The tree stage inserted 6,809 hold buffers, against 5,470
in run 030 from nearly the same netlist, so the stages from the tree on do
not repeat between builds (review row F34). The global route had no
overflow::

   Total          5822407        646614           11.11%             0 /  0 /  0
   worst slack max 13.10
   worst slack min 3.35

The repair stage then read the routed top::

   routed: setup wns -6.8 ps tns -6.8 ps (1 endpoints), hold wns -4.9 ps (20 endpoints)
   [INFO RSZ-0032] Inserted 9 hold buffers.
   after hold repair: setup wns 17.5 ps tns 0.0 ps (0 endpoints), hold wns 10.0 ps (0 endpoints)

It changed 91 cells and routed 178 nets again in 771 s. The Vt swap and
port skew stages swapped no cell. The picture is
runs/images/032_songea_wce_route.png.

=============================== ================ ================
figure                          run 031          run 032
=============================== ================ ================
tree stage hold buffers         5,470 (run 030)  6,809
global route setup / hold (ps)  +11.8 / +15.4    +13.1 / +3.4
detailed route                  70 min, 18.0 GB  63 min, 17.9 GB
repair stage hold buffers       3                9
after repair setup / hold (ps)  +24.0 / +10.3    +17.5 / +10.0
=============================== ================ ================

Bench and test cases
--------------------

The credits run now requires every lane to send exactly LANE_CREDIT bytes
after each core reset, with the credits of edges 1 to 12 and one more just
before 60 ns after edge 2 of the reset all lost. With seed 1 every round
gives 4 bytes on the RTL, and the RTL before the change gives 10, 4, 10
and 4 bytes and fails. ECO 1's bench patch expects the late load in every
round of its credits check. Three test cases no longer fail: the mutants
of cases top_013 and top_020 and the bad case start_pending_unseen acted
only through the standing request that the clk side no longer takes, so
``make check-mutants`` and ``make check-reset-bad`` fail on them. They stay
in and are listed in signoff/pending, with the reasoning in the
specification (Mutant survivors).

Own checks on the final netlists
--------------------------------

=============================== ==============================================
check                           result
=============================== ==============================================
check-floorplan-final, bumps    pass (utilization 53.58%, channel 10.044 um)
clamps, reset loads, UPF        pass; 336 clamp outputs forced low and 8 high
scan shift                      every chain shifts (345 s)
four-state reset, power-down    pass
flat timing, six sessions       func SS setup +8.8 ps, hold +26.3 ps; func FF
                                hold +9.5 ps; shift FF hold +9.5 ps
SLVT share                      9.13% of 305,980 cells
static IR drop (check-ir)       VDD_SW 0.637%, VDD_AO 1.081%, VSS 1.538%
=============================== ==============================================

Sign-off
--------

The partition's sign-off on the sources of commit 86b17cb (``make
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff-part``, 36 minutes) and the
top's (``signoff run signoff/songea_wce.toml -j 10 --record``, 29 minutes
with the drc check the last to end) both passed::

   SIGNOFF PASS wce_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS songea_wce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

======================================== ================ ================
figure                                   run 031 top      run 032 top
======================================== ================ ================
setup at SS (ps)                         +25.8            +25.8
hold (ps)                                +10.3            +9.5
skew at port registers (ps, limit 58.8)  53.5             40.8
clock pin slew at TT (ps, limit 60)      32.3             30.7
worst IR drop (limit 1.8%)               1.41%            1.41%
mutants, all and control                 96.7%, 90%       90%, 90%
power at workload, TT (mW)               127.8            127.9
======================================== ================ ================

The top's mutants leave 2, 13, 20, 98 and 102. Mutants 13 and 20 acted
only through a request that stood at the end of a core reset, which the
clk side no longer takes (signoff/pending).

Two earlier top sign-off runs on the same databases did not finish. The
first ran beside the partition's sign-off, which empties its folder when it
starts, and failed power, ir and levels on::

   error run: macro.report: there is no file build/signoff/wce_part/report.json

The second ran on 10 jobs beside a CI run on a clean clone and was stopped
by the kernel out of memory after six minutes. The recorded run ran alone.
