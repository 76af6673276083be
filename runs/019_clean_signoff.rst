Run 019: both levels from a clean checkout, with sign-off
========================================================

``make signoff`` rebuilt both levels in a clean clone, with an empty
build folder for the top and the partition's stages of the first attempt
(run 017), and ran sign-off at both levels and the project's own checks.
The first invocation, at commit 07780bc, built the top from its
scan stitch through detailed routing (``make THREADS=5 TOP_THREADS=8
SIGNOFF_JOBS=6 signoff``). Its later steps were stopped, and the run went
on at commit 8ac62d7 with ``make -j2 THREADS=5 TOP_THREADS=10
SIGNOFF_JOBS=5 TOP_REPAIR=0 signoff``. The commits between change no
input of the stages already built, so their keys held, and the second
invocation built the repair stage (passed through), the Vt swap stage,
the final views and the GDS.

Two faults of ``make signoff`` showed on the way. The repair stage's
pass-through ended with ``return`` at the top of its script, so that
OpenROAD exited with status 1 after writing the database and make
stopped (``invoked "return" outside of a proc`` in a short test of the
same construct), and the partition's sign-off, started from make, built its bench with
the flow's exported ``LIBS`` in the environment::

   /usr/bin/ld:/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib:35: syntax error

Both were fixed in commit 8ac62d7, before the run went on.

Partition
---------

The partition's stages were those of run 017's first attempt, which
reproduced run 015. Sign-off::

   SIGNOFF PASS wce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +1.8 ps, hold +14.8 ps, 25.2 mW and an IR drop of 0.32% (VDD)
and 0.30% (VSS), as in run 015.

Top
---

============================ ============ ============
figure                       run 017      run 019
============================ ============ ============
global route setup (ps)      -38.3        -50.4
global route hold (ps)       +2.0         +2.2
detailed route markers       0, 4 passes  0, 8 passes
detailed route time          61 min, 14   112 min, 8
                             threads      threads
routed setup, flow SDC (ps)  -76.0        -66.7
routed hold, flow SDC (ps)   -28.5        -15.5
SLVT cells                   0.6%         1.0%
============================ ============ ============

The Vt swap stage undid its first round (317 swaps), since hold already
stood under its 10 ps floor. Sign-off of the top::

   SIGNOFF FAIL songea_wce (not signed off): 26 passed; failed: ir; open: slack, clocks, record

The ``ir`` check passed, and failed only on its pending row, which was
written before the run and has since gone. The drop at the workload's
128.1 mW was 1.36% on VDD_AO, 1.46% on VDD_SW and 1.10% on VSS, against
the top's 1.8%. Equivalence, the RTL check, the bench on the final
netlist from every start, crossings, electrical checks, DRC (71 minutes)
and LVS passed. Open:

=================== =======================================================
check               figure
=================== =======================================================
slack               setup -66.7 ps at SS (63 endpoints,
                    ``u_dist.part[0].order_read[1]_reg`` to
                    ``blk_data[45]_reg``), output setup -15.0 ps at SS
                    (``scan_out[28]``), hold -15.5 ps at FF (10 endpoints)
clocks              port registers up to 90 ps from their mean at SS (88 of
                    709 over 58.8 ps), clock pin slew 104.6 ps at TT on
                    ``u_ring.w_run[0]_reg`` (66 pins over 60 ps)
record              no row for the top in runs/signoff.csv
=================== =======================================================

More port registers stray from their mean than in run 017 (15), since
the registers behind clock gates now keep their gated leaves. The worst,
``u_obuf0.lane[3].u_lane.out_valid_reg``, sits on a leaf of the clock
gates' branch at 306 ps, against a mean of 396 ps.

Repair trial
------------

The repair stage ran on this run's filled database outside the make
run, on 5 threads::

   routed: setup wns -66.7 ps tns -1966.0 ps (73 endpoints), hold wns -15.5 ps (19 endpoints)
   after setup repair: setup wns 0.7 ps tns 0.0 ps (0 endpoints), hold wns -15.5 ps (19 endpoints)
   after hold repair: setup wns 0.7 ps tns 0.0 ps (0 endpoints), hold wns 10.0 ps (0 endpoints)
   cells added or resized: 165
   nets to route again: 324

Its detailed route ended its first pass after 38 minutes with 1,589
markers, and the process was then stopped by the kernel's out-of-memory
killer (16 GB, beside the top's sign-off run). No routed result of the
repair exists yet.

Own checks
----------

Every own check ran after the two sign-off runs. The second invocation
took 136 minutes and ended::

   signoff: failed: songea_wce check-flat-timing

=========================== ================================================
check                       result
=========================== ================================================
check-floorplan-final       pass: utilization 52.7%, channel 10.26 um, SRAM
                            places, keep-outs, pins and layers
check-bumps                 pass: 76 bumps (VDD_AO 9, VDD_SW 26, VSS 41)
check-clamps                pass: 356 partition outputs, each through one
                            clamp gate
check-scan-shift            pass: all 48 chains on the final netlists (861
                            shift cycles at 10 ns)
check-four-state-reset      pass
check-four-state-power-down pass
check-flat-timing           fail: setup -66.5 ps at SS in func and pdoff,
                            hold -15.4 ps at FF in func, pdoff and shift;
                            shift at SS passes
check-slvt                  pass: 8.74% of 313,419 cells (partition counted
                            four times)
check-ir                    pass: at 1.25 times the workload power, VDD_SW
                            0.567% (top 0.192%, partition 0.375%), VDD_AO
                            1.145%, VSS 1.482% (top 1.148%, partition
                            0.334%), against 3% a rail
=========================== ================================================

Flat timing reads the same worst paths as the top's sign-off, within
0.2 ps.

Layout
------

.. image:: images/019_songea_wce_route.png

The routed top of this run: the four partitions over the strip, signal
and clock wires in the strip and the channels, grid and fill hidden.
