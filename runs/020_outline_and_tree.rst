Run 020: the outline at 54% and the top's planned clock tree
=============================================================

The partition was built again from its floorplan at the outline derived
from run 019's routed content, and the top on it with the clock tree
planned in the specification (Clock trees and routing), at commits
8e6853f (partition) and 1b306e8 (top). The synthesized netlists of run 019
were kept, since synthesis reads none of the outline's settings. Threads:
10 for the partition (``make THREADS=10 part-final``) and 10 for the top
(``make TOP_THREADS=10 top-final``).

Partition
---------

The floorplan stage printed::

   outline: cells 6731.9 um2, taps 68.6 um2, macros 1404.5 um2, core 181.494 x 105.840 um
   outline: top die 775.926 x 155.170 um (120400.4 um2, 5.000 to 1), channel 10.314 um

================================ ============== ==============
figure                           run 019        run 020
================================ ============== ==============
core (um)                        182.84 x       181.494 x
                                 107.46         105.840
routed cells (um2)               8,898.9        8,758.7
growth from synthesis            1.322          1.301
utilization, final database      52.7%          53.21%
hold buffers at the tree stage   7,253          7,834
detailed route                   78 min, 5      63 min, 10
                                 threads        threads, 22 GB
flow's final report, setup (ps)  +1.8           +4.4
flow's final report, hold (ps)   +14.8          +11.3 (FF)
================================ ============== ==============

The denser partition needed less upsizing, so its cells grew 1.301 times
from synthesis against the 1.322 that the derivation took, and the final
database reads 53.21%, under the band of 53.5 to 54.5% that the floorplan
check now holds. The check was seen to fail on this database with 3% of
the content taken away (51.61%) and added (54.81%). The next outline takes
the growth of this run.

Sign-off of the partition::

   SIGNOFF FAIL wce_part (not signed off): 25 passed; failed: slack, clocks, record

   fail setup/func/SS: -0.000755 ns (at least 0), rst_n to g_seg[2].u_seg.chunk[204]_reg/D; 3 of 13325 endpoints miss
   fail slew/func/TT: 88.842 ps (at most 60), u_win.check_value_reg/CLK; 1 of 6569 pins over
   fail core_area_um2: 19209, recorded as 19648 (within 393)

The area figures were recorded again (``--only placement --record``).
The slew miss lies on the leaf that the west window SRAM's clock pin joins
50 um away, which the partition's tree stage does (Clock trees and
routing). Power is 25.2 mW, and gatesim, DRC, LVS and IR pass as in run
019.

Top
---

The tree stage built the planned tree and printed::

   15 buffers added on leaves for slew
   5 buffers of common delay above the trunk, latest ungated head 550.4 ps, partitions need 541.1 ps
   latency match pass 2: target 609.2 ps, 9 delay buffers added, groups from 596.0 to 614.4 ps (median 602.8)
   scan chains by leaf: 4363 leaf changes before, 922 after
   [INFO RSZ-0032] Inserted 5869 hold buffers.

============================ ============== ==============
figure                       run 019        run 020
============================ ============== ==============
hold buffers, tree stage     10,431         5,869
clock delay buffers          none           796 BUFx2, 5
                                            BUFx4f common
tree stage setup / hold (ps) -141.6 / +16.7 +2.9 / +14.2
global route setup / hold    -50.4 / +2.2   -28.7 / -6.3
(ps)
global route overflow        0              0
detailed route               112 min, 8     91 min, 10
                             threads        threads, 16.7 GB
routed setup, flow SDC (ps)  -66.7          -22.8 (17
                                            endpoints)
routed hold, flow SDC (ps)   -15.5          -13.5 (48
                                            endpoints)
============================ ============== ==============

Clock arrival by group on the routed database before the repair stage,
with OpenROAD's extraction and no derate (``scripts/clock_groups.tcl``).
Run 019's figures are from its final database with sign-off's
parasitics (``make top-clock-report``). Times in ps; skew is the spread
of the group; port registers are those on paths from and to the ports,
and the limit is 58.8 ps from their mean.

=========== ====== ============= ============= =============
group       corner run 019       run 020       run 020
                   median, skew  median, skew  slew max
=========== ====== ============= ============= =============
ungated     SS     462.8, 168.3  606.8, 102.6  38.1
gated       SS     417.2, 119.2  609.6, 44.0   22.6
SRAM        SS     366.2, 48.8   548.7, 35.3   62.7
partition   SS     190.9, 62.1   346.8, 9.6    47.0
ring_clk    SS     268.6, 62.0   336.8, 57.1   18.2
ungated     TT     347.1, 130.4  448.1, 80.1   30.2
gated       TT     311.4, 87.4   443.0, 45.8   17.8
SRAM        TT     290.9, 32.8   396.9, 29.4   41.9
partition   TT     147.0, 41.7   263.0, 9.5    32.0
ungated     FF     282.1, 109.8  361.8, 66.3   27.0
gated       FF     252.9, 69.6   352.2, 46.3   15.8
SRAM        FF     245.0, 31.5   311.3, 29.0   30.8
partition   FF     123.6, 30.6   217.0, 17.6   24.4
=========== ====== ============= ============= =============

Port registers over the limit: run 019 39 of 710 at SS, 16 at TT and 9
at FF (this script; sign-off, with its derates, counted 88 at SS); run
020 none at any corner. The largest clock pin slew at TT falls from
170.3 ps (a partition's clock pin) to 41.9 ps (an SRAM's).

The common delay above the trunk and the BUFx2 padding lift the
insertion delay by about 140 ps at SS, which the partitions' own insertion
(about 280 ps) asks for, since their pins lie up to 313 um from the root.
A review of the planned tree found that padding each group by that offset
put it outside the common path, and the offset now sits above the trunk.

The repair stage, now ahead of fill, read the routed database with its
own extraction::

   routed: setup wns -22.8 ps tns -189.5 ps (17 endpoints), hold wns -13.5 ps (48 endpoints)
   after setup repair: setup wns 1.4 ps tns 0.0 ps (0 endpoints), hold wns -13.5 ps (48 endpoints)
   after hold repair: setup wns 1.4 ps tns 0.0 ps (0 endpoints), hold wns 10.0 ps (0 endpoints)
   cells added or resized: 168
   nets to route again: 335

Its detailed route again worked through the whole top: track assignment
took every net (123,392 vertical wires), and the first pass stood at
80% with 836 markers after 15 minutes, at 16.6 GB. It was stopped after
40 minutes so that the run could reach sign-off in the session, and the
top was finished with ``TOP_REPAIR=0``. The Vt swap stage undid its round
(123 swaps), since hold would have fallen under its 10 ps floor.

Sign-off of the top, timing and layout checks only (``--only
timing,placement,macros,routing,goals``), with the pending rows of run
019::

   PASS  clocks       24 of 25 items passed
           fail pending/*: nothing fails under the pending row songea_wce:clocks: remove the row
   OPEN  slack        61 of 63 items passed
           fail setup/func/SS: -0.022773 ns (at least 0), u_dist.part[1].order_read[0]_reg/QN to blk_data[93]_reg/D; 17 of 11457 endpoints miss
   figures: die_area_um2=1.204e+05 setup_slack_ns=-0.022773 hold_slack_ns=0.002622

The clock check passes at every corner: the port registers lie within
54.1 ps of their mean (limit 58.8 ps), clock pin slew is at most 30.2 ps
at TT, and the insertion delay is 567 ps. Hold passes in every mode at
both corners, without the routed repair. The die of 120,400 um2 meets
the goal. Setup misses by 22.8 ps on 17 paths from the distribution's
order registers to the partition's block data registers, which the
repair stage meets in the timer. Placement, macros, routing, electrical,
corners, parasitics, sdc, constrained and exceptions pass. DRC, LVS,
gatesim, equivalence, power and IR were not run on this top.

Flat timing (``make check-flat-timing``) agrees: func and pdoff setup
-25.1 ps at SS, hold +7.3 ps at FF and every shift session passing.

Open after this run: the top's setup by the repair stage, whose reroute
must become incremental; the partition's utilization band, reset paths
and one clock pin; a whole ``make signoff`` with ``--record``.
