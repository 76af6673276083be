Run 018: the top's first sign-off run
=====================================

``signoff run signoff/songea_wce.toml`` ran on run 017's final database
and GDS (flow of commit 6cd6e31, 6 cores, about 70 minutes, of which DRC
took 66). It ended SIGNOFF FAIL. Most failures were pending rows of
checks that passed (placement, routing, antenna, grid, macros, LVS,
structure, corners, parasitics, DRC, levels). The checks that failed on
the design found four faults of the flow and two open items.

========================= ====================================================
check                     result on run 017
========================= ====================================================
equiv, rtl, gatesim       16 registers of ``u_obuf1.lane[3]`` and ``lane[4]``
                          differ; the workload fails on the final netlist
power, ir                 not run, the workload failed
crossings                 81 crossings with no entry
electrical                ``scan_out[41]`` to ``scan_out[46]`` without a port
                          buffer
slack                     setup -76.0 ps at SS, hold -28.5 ps at FF and
                          -11.7 ps at TT, output setup -22.8 ps at SS
clocks                    port registers up to 94 ps from their mean at SS,
                          clock pin slew up to 95 ps at TT (limit 60)
drc                       pass (253 of 1,264 windows, 272,143 markers in the
                          rules that stock blocks break too)
========================= ====================================================

Gated registers on a root leaf
------------------------------

The equivalence check found::

   fail registers: 16 of 5255 registers' next states differ from the
   synthesised netlist: u_obuf1.lane[3].u_lane.byte_held_n[0]_reg, ...

and the workload failed in every run on the final netlist::

   ERROR at 400.428 ns, cycle 340: lane 11 changed its byte between bytes

In the final netlist these registers were clocked by ``clknet_leaf_0_clk``,
a leaf of the ungated tree, and in synthesis by the lane's gated
``byte_clk``. The tree joins move a register that arrives more than 50 ps
after the median to a nearer leaf, and they tested only that its own
driver was a buffer, which a gated branch's leaf buffer also is. A
register now moves only if its clock reaches the root through buffers
alone (commit d13d5ff).

Scan ports, crossings
---------------------

The top's stitch joined each ``scan_out`` port straight to the last
flop's output, which also drives that flop's functional loads. The buffer
that drove the port's constant before stitching now stays, driven by the
last flop (commit 3bc7f50). The crossings between ``clk`` and ``ring_clk``
and from the board's inputs are listed in signoff/songea_wce.toml: two
synchronisers, the resets, and the configuration and status words as
qualified data (commit 07780bc). A run of the crossings check alone on
the same netlist then passed.

Clock tree
----------

The tree builder takes the 209 clock gates for macro sinks::

   [INFO CTS-0011]  Clock net "clk" for macros has 207 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1048 sinks.

and strings six delay buffers ahead of the register tree to balance it
against the gated branches. The register tree came out later than the
gated branches. Clock arrival at the registers of ``clk`` on the routed
top, from the sign-off run's timing data:

======== ================== ================== ================
corner   ungated (median)   gated (median)     ungated range
======== ================== ================== ================
SS       437 ps             390 ps             304 to 477 ps
TT       329 ps             294 ps             232 to 366 ps
FF       268 ps             240 ps             191 to 304 ps
======== ================== ================== ================

The worst setup path ran from an ungated register at 508 ps to a gated
one at 355 ps at SS. A trial of the tree stage that took delay buffers
off that chain until the medians met (two of six, 474 and 434 ps to 440
and 434 ps on placement parasitics) brought the worst port register from
124 to 77 ps off the mean, but 25 port registers stayed over the limit
against 21, and setup after the tree read -124.6 ps against -141.4. A
second trial that also moved port registers to leaves nearer their mean
left 28 over. Neither went into the flow. The clock pin slews over the
limit sit on leaves that an SRAM was joined to and on the ``ring_clk``
register tree (98 to 133 ps at SS on placement parasitics).

Repair on the routed database
-----------------------------

A repair stage (flow/top_repair.tcl) extracts the filled database,
repairs setup and hold, legalises only new and resized cells and reroutes
the nets that they touch. On run 017's database the timer's figures
were::

   routed: setup wns -76.0 ps tns -1891.1 ps (63 endpoints), hold wns -28.5 ps (62 endpoints)
   [INFO RSZ-0051] Resized 22 instances: 4 up, 0 up match, 0 down, 18 VT
   after setup repair: setup wns 2.7 ps tns 0.0 ps (0 endpoints), hold wns -28.5 ps (63 endpoints)
   [INFO RSZ-0032] Inserted 7 hold buffers.
   after hold repair: setup wns 0.9 ps tns 0.0 ps (0 endpoints), hold wns 10.1 ps (0 endpoints)

The detailed route that followed took its first pass over the whole top::

   [INFO DRT-0199]   Number of violations = 1608.
   [INFO DRT-0267] cpu time = 02:48:36, elapsed time = 00:49:42

on 4 threads, about what the top's first detailed route takes, and the
trial was stopped there. The stage therefore has a switch (TOP_REPAIR=0)
that passes the database through, and the clean rebuild of run 019 used
it. Repair before detailed routing, with margins for the 30 to 40 ps
that timing loses from global route to extraction, is the next step.
