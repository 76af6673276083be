Run 013: top placement at the pins and a tree balanced to the partitions
========================================================================

The top of run 011 missed placed setup by 178.6 ps on the paths from the
north pins to the beat register, and its tree stage stopped in hold
repair. This run takes the top RTL of commit 8561dcd (the beat register
without a clock gate) through the flow of commit 98248f4 on the
partition views of run 012 (``make build/songea_wce/5_1_grt.odb`` with
the partition's files held, 4 threads).

Placement
---------

Registers that take a port straight to D, or drive one through one gate,
are now held at the row point nearest their pin through global placement
(672 cells), and legalized after it. Placed timing with the func SDC and
ideal clocks, on the revision that still had the beat register's clock
gates::

   setup wns -14.9 ps, tns -49.5 ps, failing endpoints 10
   -14.9    18 u_dist.part[1].order_read[0]_reg/QN blk_data[94]_reg/D

With the flow SDC the worst paths were ``scan_en`` to every scan enable at
-837.9 ps, 30 cells deep. Every sign-off mode holds ``scan_en`` and
``test_mode`` constant, so the top's flow SDC now drops their setup
(hold stays timed), and repair no longer chases them.

Clock tree
----------

Four faults stopped or spoiled the tree stage in turn:

- Tree buffers over a partition lay more than the legaliser's 100 rows
  from a row (DPL-0036). The legaliser's reach is now a partition's
  height wherever the level holds partitions (flow/legalize.tcl).
- The buffer SRAMs, joined to their nearest leaf, were clocked 730 to
  812 ps against registers at a median of 591 ps, and hold at their
  ``wd_in`` pins missed by 248 ps; the repair stopped at its buffer bound
  (RSZ-0060). The partitions, joined near the root, arrived between 188
  and 334 ps.
- The beat register's clock gates missed their enable check by 143 ps
  after repair: ``in_valid`` arrives after its 470 ps budget and reached
  gates spread along the strip. The register now loads in every cycle.
- Registers held at the die's edges were reached through long tree wires,
  up to 190 ps after the median, and their scan inputs missed hold by up
  to 216 ps.

After the tree, each SRAM and partition now moves to the ungated net whose
arrival, plus 0.6 ps/um of buffered wire, comes nearest its target, and
ungated registers more than 50 ps late move to a nearer leaf
(flow/top_clock_joins.tcl). The wire figure came from the first moves:
the arrivals that 0.25 ps/um predicted were 21 to 221 ps short, in
proportion to the distance. Hold buffers may now take 40% of the cells.

=================================== =============== ==============
clock arrival at SS (ps)            first joins     this run
=================================== =============== ==============
registers, 5% to 95%                561 to 657      491 to 555 (1)
registers, extremes                 543 to 757      446 to 595 (1)
buffer SRAMs                        729 to 812      401 to 463
partition clock pins                188 to 334      161 to 245
partition pins' target              n/a             191
=================================== =============== ==============

(1) read on the trial of the register moves, before hold repair.

The partitions' own trees add 221 to 324 ps (their slow view), so their
registers meet the top's near the median of 463 ps. The stage log after
repair::

   117 late registers moved to nearer leaves
   final |  1 | 349 | 5 | 0 | 1 | +0.0% | 0.610 | ... | drop_count[15]_reg/D
   [INFO RSZ-0046] Found 4842 endpoints with hold violations.
   final |  0 | 10244 | 0 | +0.9% | 20.004 | 0.000 | u_obuf0.u_sram.u_macro/wd_in[36]
   worst slack max -7.55
   worst slack min 17.76

The 10,244 hold buffers serve mostly the scan paths, where a flop's QN
drives the next flop's SI directly and the 20 ps margin asks for a delay
on about every second hop.

Global route
------------

The flow's global route stage, shared with the partition, stopped in
``repair_design`` (DPL-0036): the resizer legalizes its own repeaters at
the legaliser's default reach of 100 rows, and 54 repeaters on wires over
a partition lay half a partition's height from any row. The top now has a
global route stage of its own (flow/top_global_route.tcl) without
``repair_design``. Repair with global-route parasitics reroutes every net
that it touches: setup repair of 36 endpoints took 15 minutes, and hold
repair of 1,021 endpoints under a 20 ps margin (202 under 5 ps) had not
ended after 20 minutes. The stage now repairs on placement parasitics
inside one incremental global route.

The routed parasitics then showed what the placement estimate hides::

   worst slack max -316.66     (global route parasitics, before repair)
   worst slack min -94.76
   worst slack max -255.87     (after repair on placement parasitics)
   worst slack min -88.52

   1   83.8  31.6   31.5  745.1 v wire19601/Y (BUFx6f_ASAP7_75t_L)
   1    0.7  69.2  785.1 1530.1 v wire19600/Y (BUFx6f_ASAP7_75t_L)

The two repeaters stand at the tops of the first and second channels,
190 um apart at the same height: repair placed them on the straight line
from a beat register bit, held at a channel's top near its north pin,
across partition 1, and legalization took them to the nearest rows. The
router had no way over the partition below M7 and went round it on M2 to
M5 (about 500 um of guides). The placement now holds port registers and
port buffers in the strip rows alone; placed, with the func SDC and ideal
clocks, the top then meets setup with +15.7 ps to spare::

   setup wns 15.7 ps, tns 0.0 ps, failing endpoints 0
   15.7    19 u_dist.part[2].order_read[0]_reg/QN blk_track[8]_reg/D
