Run 022: outline from the mean growth, the closing run of both levels
====================================================================

Both levels were built again from their floorplans in a clone of commit
fad80ba (flow of commit 01d8240 for the partition, top constraints of
commit 7aa1c1b) by ``make THREADS=10 part-final`` and then ``make -j2
THREADS=10 TOP_THREADS=11 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record
signoff``. The synthesized netlists of both levels were kept, since their
inputs had not changed. The top's sign-off first started with pending
rows for checks that the new top then passed, so it was stopped and run
again by hand with the same command (``-j 6``) once the rows were
removed. The project's own checks were then run one by one.

Partition
---------

The partition outline now takes the mean growth of runs 019 to 021
(1.316)::

   outline: cells 6731.9 um2, taps 68.4 um2, macros 1404.5 um2, core 180.900 x 105.300 um
   outline: 54.24% at a growth of 1.316
   outline: top die 773.150 x 154.630 um (119552.2 um2, 5.000 to 1), channel 10.044 um

The routed cells grew 1.299 times from synthesis (8,744.6 um2), and the
final database reads 53.58%, inside the band of 53.5 to 54.5% for the
first time. The repair at global route left setup at -12.7 ps, the
detailed route took 39 minutes (23.1 GB peak) and the Vt swap stage
swapped 202 cells in one round and one driver by the slew step::

   before: setup wns -1.2 ps tns -1.2 ps (1 endpoints), hold wns 16.5 ps
   round 1, 202 swaps: setup wns 8.8 ps tns 0.0 ps (0 endpoints), hold wns 15.2 ps
   slew: 1 drivers swapped for pins over 300 ps

Sign-off (``--record``)::

   PASS  electrical   13 of 13 items passed, 633 s
   PASS  slack        36 of 36 items passed, 634 s
   PASS  clocks       10 of 10 items passed, 874 s
   PASS  drc          3 of 3 items passed, 1388 s
   SIGNOFF PASS wce_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A separate ``signoff run --only electrical`` had shown the slew row
obsolete before the run, and the row was removed. The release run
(``signoff run signoff/wce_part.toml --release``, its own folder) also
gave SIGNOFF PASS.

=============================== ============== ==============
figure                          run 021        run 022
=============================== ============== ==============
core (um)                       180.036 x      180.900 x
                                104.760        105.300
routed cells (um2)              8,907.2        8,744.6
growth from synthesis           1.323          1.299
utilization, final database     54.98%         53.58%
detailed route                  56 min, 23.5   39 min, 23.1
                                GB             GB
sign-off setup / hold (ps)      +7.2 / +12.3   +8.8 / +15.2
slew over 320 ps at SS          2 pins         none
port registers from their mean  40.9 ps        19.9 ps
clock pin slew at TT            30.7 ps        46.9 ps
verdict                         FAIL           PASS
=============================== ============== ==============

Top
---

The top floorplan and bump map follow the new outline (773.150 x
154.630 um, 119,552 um2, below the goal of 121,200 um2). The repair at
global route now also repairs hold with a 15 ps margin and slew with a
10% margin::

   5_1_grt: worst slack max -22.35 before, +11.54 after; hold +3.90 before, +15.05 after 152 hold buffers; 10 slew buffers on 8 nets

The detailed route took 48.5 minutes on 11 threads (17.2 GB peak), half
the time of run 021. Routing took hold from +15.1 to -2.7 ps, and the Vt
swap stage's new hold step (commit 01d8240) gave 39 cells on hold paths
the next slower flavour::

   before: setup wns 22.7 ps tns 0.0 ps (0 endpoints), hold wns -2.7 ps
   slew: 0 drivers swapped for pins over 300 ps
   hold round 1, 39 swaps (0 cells without the setup slack): setup wns 22.7 ps tns 0.0 ps (0 endpoints), hold wns 0.3 ps

Sign-off (``--record``)::

   FAIL  design       13 of 14 items passed, 42 s
           fail bench/runs: 13 runs (at most 12)
   FAIL  slack        60 of 63 items passed, 367 s
           fail hold/func/FF: -0.008965 ns (at least 0), scan_in[38] to u_part3/scan_in[8]; 12 of 11458 endpoints miss, by 0.05625 ns in all
   FAIL  clocks       22 of 24 items passed, 850 s
           fail port_skew/func/SS/clk: 0.059917 ns (at most 0.0588), u_obuf0.lane[5].u_lane.out_valid_reg/CLK at 0.5891, mean 0.5292; 2 of 709 port registers over
   PASS  electrical   19 of 19 items passed, 365 s
   PASS  drc          3 of 3 items passed, 2674 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL songea_wce (not signed off): 26 passed; failed: design, slack, clocks

Setup is met in every mode at every corner (+4.5 ps, ``core_rst_n_reg``
to ``out_valid[27]`` at SS), slew passes on every pin, and LVS, DRC,
gatesim (26 of 26), equivalence, crossings, IR (1.41% at workload power),
the bench (17 of 17) and the mutants (96.7% and 90%) pass, as do the
levels check and the die goal.

Three checks fail. The bench now has 13 runs, one more than sign-off
allows, since the new ring_start run stood on a line of its own. Hold
misses by 9.0 ps at FF on 12 endpoints, every one an input path: scan
inputs through their input buffer into a partition's scan input, and
three formatter inputs into the distribution's place registers. Two of
709 port registers stand 59.9 ps from the mean clock arrival at SS,
1.1 ps over the limit.

The hold miss comes from the flow's two-corner sessions. There the port
budgets count from one register chosen for both corners
(``u_obuf1.lane[0].u_lane.out_valid_reg`` at 315.8 ps at FF), while
sign-off, one corner at a time, takes ``u_obuf0.u_pack.offsets[31]_reg``
at 285.6 ps at FF. The flow therefore read these inputs' hold 30.2 ps
better than sign-off::

   flow, both corners:  scan_in[38] -> u_part3/scan_in[8]  +21.2 ps at FF
   sign-off, FF alone:  scan_in[38] -> u_part3/scan_in[8]   -9.0 ps

Own checks
----------

================================ ======================================
check                            result
================================ ======================================
check-floorplan-final            pass, 53.58%
check-bumps                      pass, 72 bumps
check-clamps                     pass
check-scan-shift                 pass, 48 chains on the final netlists
check-four-state-reset           pass
check-four-state-power-down      pass
check-flat-timing                FAIL, 3 of 6 sessions: hold -14.3 ps
                                 at FF on 14 endpoints (scan inputs
                                 into u_part3, formatter inputs)
check-slvt                       pass, 9.15% of 305,507 cells
check-upf                        pass
check-ir                         pass, VDD_SW 0.637%, VDD_AO 0.940%,
                                 VSS 1.530% at 1.25 times the workload
                                 power
================================ ======================================

Flat timing now takes the port budgets' reference registers from a
session of the top alone with the partition's views (review row F25).
At SS it reads setup +4.3 ps and hold +7.8 ps, and at FF the same input
paths as sign-off, 5.3 ps worse (-14.3 against -9.0 ps), as in run 021.

The IR pictures of the top by rail are in runs/images (022_ir_VDD_AO.png,
022_ir_VDD_SW.png, 022_ir_VSS.png). Worst drops::

   VDD_AO  6.582 mV (0.940%) at x 191.8 um, y 35.9 um, clock_partition_61
   VDD_SW  1.148 mV (0.164%) at x 203.7 um, y 126.8 um, ir_tile_177
   VSS     7.211 mV (1.030%) at x 580.1 um, y 23.2 um, clock_trunk_10

``make handoff`` built every hand-off view of both levels from these
databases in 3 minutes.

After the run
-------------

The bench had 13 runs because the start sequence stood on a line of its
own. Folded into the ring run after the ring sequence, it failed on the
bench's reset_configuration rule: with both resets during a transfer, a
core reset that ended before the ring's next edge let the clk side take
the request that the ring raised before its reset, so ``in_ready`` rose
on the old configuration while the ring node was in reset (review row
F27). The clk side now takes no update while its copy of ``ring_rst_n``
is asserted (commit 1f245fd). All twelve runs then pass with the checker
bound, and the RTL without the term fails the ring run
(tests/cases/reset_bad/capture_ring_reset).

For the hold miss, the flow SDC holds the top's core inputs 35 ps
earlier (commit 6392460), where sign-off's offset stays 0. At global
route on this run's flow the tree stage then placed 6,990 hold buffers
(6,016 before), and global route read setup +10.8 ps and hold +15.2 ps.

Nothing of these three changes has been through layout and sign-off:
the next run builds the top again from synthesis.
