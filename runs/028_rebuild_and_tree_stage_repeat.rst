Run 028: a rebuild from an empty folder, and the tree stage that does not repeat
==================================================================================

Both levels were built from an empty build folder by ``make -j2 THREADS=10
TOP_THREADS=11 part-final top-final`` on a machine of 15 cores at 2.0 GHz,
first at commit 1e6c627 and, from the partition's detailed route on, at
commit 677d867, whose stage scripts differ from 1e6c627's only in the
top's repair stage, which was not reached. The make was stopped after the top's global
route, since the top's detailed route takes about three hours on this
machine and the session could not hold it. A second build of the top's
stages up to the tree stage ran in another folder beside it, at commit
bf8cf6c (the same stage scripts), from the same partition views and with
the same thread counts.

Partition
---------

The partition repeats run 025. Its final report reads::

   summary slow
   setup wns 8.8 ps, tns 0.0 ps, failing endpoints 0
   summary fast
   hold wns 15.2 ps, tns 0.0 ps, failing endpoints 0

Its detailed route took 104 minutes on 10 threads with a peak of 23.9 GB
(run 022: 39 minutes and 23.1 GB on the earlier machine). The picture of
the routed partition is runs/images/028_wce_part_route.png (written by
flow/route_image.tcl and reduced to 64 colours). ``make signoff-part
SIGNOFF_JOBS=6`` at commit 9c3b2ce on these databases, beside CI and
trials of the ECO stage, took 45 minutes and gave::

   SIGNOFF PASS wce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with setup +8.8 ps at SS, hold +15.2 ps at FF, mutants 90% of 30 and 85%
of 20 in control (with window-run tests that now catch wce_part 7 and 35
by simulation), and the record check within 2% of runs/signoff.csv on 16
figures.

The tree stage
--------------

The two builds of the top agree up to the scan stitch. The synthesised
netlist and the databases of the floorplan, grid, scan swap, placement
and scan stitch stages are equal byte for byte, and so are the stage keys
that hash them. The tree stage differs::

   build 1: [INFO RSZ-0032] Inserted 6966 hold buffers.
   build 2: [INFO RSZ-0032] Inserted 6961 hold buffers.

The first line of the two logs that differs, with times and memory left
out, is the start of the first SRAM branch::

   build 1: u_obuf0.u_sram.u_macro/clk clocked from clock_delay_783_clk, arrival 532.5 ps against a target of 530.7 ps
   build 2: u_obuf0.u_sram.u_macro/clk clocked from clock_delay_776_clk, arrival 528.9 ps against a target of 530.7 ps

The stage sorts the trunk nets for each SRAM with a comparison that reads
each list element as a string (review row F29). Two trunk nets stand at
the same x, so their distances to a pin are equal::

   trunk: ... clock_trunk_1_clk 260 ps at 291 um, ... clock_trunk_6_clk 382 ps at 291 um, ...

and the comparison then reads the next field, the name of the net's
database object, which holds its memory address. Addresses change from
run to run, so the branch can start on either net, and the delay buffers,
the hold repair and every later stage follow. Build 1 takes the outcome of
6,966 buffers and build 2 that of 6,961, the count of runs 024 to 026. The
cause is the stage's tie-break, not the machine: one machine gives both.

======================================= ============== ==============
figure                                  build 1        build 2
======================================= ============== ==============
stages equal byte for byte              synthesis to   synthesis to
                                        scan stitch    scan stitch
hold buffers, tree stage                6,966          6,961
tree stage setup / hold (ps)            +2.6 / +17.3   +0.7 / +17.5
global route setup / hold (ps)          +10.3 / +15.1  not run
======================================= ============== ==============

The global route of build 1 compares with run 024's +10.1 / +15.0 ps. The
rest of build 1 was not run, so this run gives no routed figures and no
verdict for the top. Review row F34 keeps the fault. Its fix goes with
F29's and changes the released flow, so it is left out of release 1.1.

Not run
-------

The top's detailed route and later stages, the top's sign-off, the own
checks and the release run of the partition. The ECO stage could therefore not run on a final top of this
build (run 029).
