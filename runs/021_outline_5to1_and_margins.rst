Run 021: the outline at exactly 5:1, repair margins and the reset changes
========================================================================

Both levels were built again from their floorplans with the flow of
commit 9e2971a, which holds the top RTL changes of commit acb5e3b (the
ring reset held off the formatter port, review row F17, and the refused
start, F18). The synthesized partition netlist of run 019 was kept. Threads: 10 for both levels
(``make THREADS=10 part-final``, then ``make -j2 THREADS=10
TOP_THREADS=10 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record signoff-top``).

Partition
---------

Run 020's partition read 53.21% and its floorplan had rounded its rows
up. Taken with run 020's growth (1.301), the same derivation gave a die of
4.974:1. The rows are now rounded to the nearest pair and the width is
taken from the 5:1 die, and the top widens its edge margins to meet it
(review row F20)::

   outline: cells 6731.9 um2, taps 68.1 um2, macros 1404.5 um2, core 180.036 x 104.760 um
   outline: 54.24% at a growth of 1.301
   outline: top die 770.450 x 154.090 um (118718.6 um2, 5.000 to 1), channel 10.044 um

Each SRAM's clock pin now has a buffer of its own beside the macro, fed
from the net above its nearest register leaf (review row F21)::

   u_win_u_sram_even_u_macro_clock: BUFx8_ASAP7_75t_L from clknet_4_1__leaf_clk_regs, beside the leaf clknet_leaf_32_clk_regs
   u_win.u_sram_even.u_macro/clk clock arrival 382 ps

The repair at global route keeps 10 ps of setup margin and reached
+2.6 ps before legalization (+0.6 ps after). The Vt swap stage first undid
its only round, since hold already stood at 8.5 ps under its 10 ps floor,
and then crashed (signal 6 and 11) once the round's slack queries and
swaps came between ``find_timing_paths`` and the paths' properties. With
both fixed (commit 9e2971a) it swapped 77 cells::

   before: setup wns -0.7 ps tns -0.7 ps (1 endpoints), hold wns 8.5 ps
   round 1, 77 swaps: setup wns 10.4 ps tns 0.0 ps (0 endpoints), hold wns 8.5 ps

================================ ============== ==============
figure                           run 020        run 021
================================ ============== ==============
core (um)                        181.494 x      180.036 x
                                 105.840        104.760
routed cells (um2)               8,758.7        8,907.2
growth from synthesis            1.301          1.323
utilization, final database      53.21%         54.98%
hold repair at the tree stage    7,834 buffers, +5.7% area (1)
                                 +5.9% area
detailed route                   63 min, 22 GB  56 min, 23.5 GB
flow's final report, setup (ps)  +4.4           +10.5
flow's final report, hold (ps)   +11.3          +8.5
sign-off setup / hold (ps)       -0.755 / +14.8 +7.2 / +12.3
clock pin slew at TT (ps)        88.8           30.7
================================ ============== ==============

(1) the resizer printed a count of one hold buffer for an area rise of
5.7%, against 7,834 buffers and 5.9% in run 020.

Sign-off of the partition (with the pending rows of run 020, two of which
it then asked to remove)::

   FAIL  electrical   11 of 13 items passed, 1002 s
           fail slew/func/SS: 2 pins over; worst _92958_/A 0.3209 ns (at most 0.32), _93056_/A 0.3207 ns (at most 0.32)
   FAIL  slack        36 of 37 items passed, 1007 s
           fail pending/*: nothing fails under the pending row wce_part:slack: remove the row
   FAIL  clocks       10 of 11 items passed, 1403 s
           fail pending/*: nothing fails under the pending row wce_part:clocks: remove the row
   SIGNOFF FAIL wce_part (not signed off): 24 passed; failed: slack, clocks, electrical

Setup (+7.2 ps), hold (+12.3 ps) and the clock check (port registers
within 40.9 ps, clock pin slew 30.7 ps at TT) pass, as do DRC, LVS,
gatesim (24 of 24), equivalence, crossings, IR (0.32%) and mutants (90%
and 85%). Power is 25.4 mW. The figures were recorded in runs/signoff.csv.
Two AND3 inputs on one net (a BUFx2 driving 11 loads over 85 x 45 um)
read 0.9 ps over the 320 ps slew limit at SS, which the flow's own
extraction read under it. The Vt swap stage now also swaps the drivers of
pins within 20 ps of the limit (commit f5a5a44), which on this database
swaps four drivers, that one among them, but that stage was not taken
through sign-off in this run, since its views differ from those the top
was built on in the fourth decimal and the top would have had to be
built again.

The final partition reads 54.98% against the band of 53.5 to 54.5%.
Its cells grew 1.323 times from synthesis, as in run 019 (1.322), where
run 020 grew 1.301 times, and at 5:1 one pair of rows moves the
utilization by half a point. This is the second derivation that misses
the band, once on each side.

Top
---

The top floorplan sets the die to five times its height and centres the
partitions::

   outline: die 770.450 x 154.090 um, partition 182.196 x 106.920 um, channel 10.044 um, strip 46.170 um

The bump map was generated again for this die (72 bumps: VDD_AO 9,
VDD_SW 25, VSS 38), and check-bumps passes. The top RTL holds
``in_ready`` and ``trk_room`` low while the ring node is in reset (review
row F17) and refuses a start carried by the first configuration update
after a core reset (F18). The top's mutants after that change (commit
d8a4533) read 96.7% and 85%, and survivor 13 is now caught by the resets
run.

The repair at global route now keeps 10 ps of setup margin with every
placed cell held, where run 020 left setup to the routed repair. On run
020's tree database it took setup from -28.7 to +11.6 ps in under five
minutes with 182 resized cells. In this run::

   5_1_grt: worst slack max -33.01 before, +14.99 after (112 resized, 109 of them Vt swaps), hold -4.80
   5_3_repair: routed: setup wns -2.1 ps tns -2.1 ps (1 endpoints), hold wns -8.1 ps (10 endpoints)
   5_3_repair: repair left out (REPAIR=0)
   5_5_eco: round 1, 44 swaps: setup wns 30.2 ps tns 0.0 ps (0 endpoints), hold wns -8.1 ps

============================ ============== ==============
figure                       run 020        run 021
============================ ============== ==============
hold buffers, tree stage     5,869          5,937
clock delay buffers          796 BUFx2, 5   674 BUFx2, 4
                             BUFx4f common  BUFx4f common
tree stage setup / hold (ps) +2.9 / +14.2   +1.5 / +11.3
global route setup / hold    -28.7 / -6.3   +15.0 / -4.8
(ps), after repair
global route overflow        0              0
detailed route               91 min, 16.7   98 min, 21.7
                             GB             GB
routed setup, flow SDC (ps)  -22.8          -2.1, +30.2
                                            after Vt swaps
sign-off setup (ps)          -22.8          met
sign-off hold (ps)           +2.6           -8.1 (22
                                            endpoints)
============================ ============== ==============

Sign-off of the top (``SIGNOFF_FLAGS=--record``), with the pending rows
of run 020::

   FAIL  electrical   16 of 19 items passed, 501 s
           fail slew/func/SS: 7 pins over; worst place5732/A 0.3488 ns (at most 0.32), u_dist.part[2].entries[441]_reg/D 0.3431 ns (at most 0.32)
   OPEN  slack        54 of 63 items passed, 506 s
           fail hold/func/SS: -0.008066 ns (at least 0), u_dist.part[2].entries[159]_reg/QN to u_dist.part[0].entries[466]_reg/SI; 2 of 11458 endpoints miss
           fail hold/func/FF: -0.007906 ns (at least 0), scan_in[21] to u_part2/scan_in[1]; 20 of 11458 endpoints miss
   PASS  clocks       24 of 24 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 5359 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail wce_part: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL songea_wce (not signed off): 26 passed; failed: electrical, levels, record; open: slack

Setup is met in every mode at every corner (+34.3 ps, out_credit[3] to
its credit register), against -22.8 ps in run 020. The clock check
passes (port registers within 48.3 ps of their mean at SS, clock pin
slew 36.1 ps at TT, insertion 515 ps). DRC, LVS, gatesim (24 of 24),
equivalence, crossings, IR (1.24% at workload power), the bench and the
mutants (96.7% and 85%) pass, and the die-area goal is met. Power is
27.5 mW. The record wrote the top's figures to runs/signoff.csv for the
first time. Hold misses by 8.1 ps on 22 endpoints, all of them scan:
two hops between the distribution's entry registers at SS, and at FF the
paths from scan inputs through one input buffer to a partition's scan
input, whose view asks 93.6 ps of hold. Seven pins exceed the slew limit
by up to 28.8 ps at SS. The routed repair stage would take both, but its
detailed route reworks the whole top, so the next run takes them at
global route with margins (commit 859a49c). On a tree database of the
same flow that stage reads setup +10.2 ps and hold +9.5 ps after 22 hold
buffers and 36 slew buffers, in seven minutes, where it read hold -2.2 ps
without them.

The levels check failed because the partition's GDS had been streamed
again after the partition's sign-off run, when its Vt swap stage was
rebuilt with the slew step and then rebuilt again by the flow of commit
9e2971a. While the top's sign-off ran, a second make on the same build
folder rebuilt the partition's Vt swap stage with the slew step and the
top's placement, tree and global route stages, so the partition's slow
and fast views read by the later part of the top's sign-off, and the
partition's netlist and parasitics read by flat timing, are those of the
slew step (four drivers in SLVT, views different in the fourth decimal).
The top's routed and final databases are those of this run.

Own checks on these databases: scan shift, both four-state simulations,
clamps, bumps, SLVT (11.03%), IR (VDD_SW 0.560%, VDD_AO 0.985%, VSS
1.299% at 1.25 times the workload power) and the UPF pass. The UPF check
first failed seven repair buffers whose VDD the DEF lists under NETS
rather than SPECIALNETS; it now reads both. Flat timing fails (1 of 6
sessions pass): setup -5.7 ps on out_credit[3], which sign-off reads at
+34.3 ps, and hold -4.8 ps at FF on 109 output paths of the lane
registers. The floorplan check fails on the utilization (54.98%).

The IR pictures of the top by rail are in runs/images (021_ir_VDD_AO.png,
021_ir_VDD_SW.png, 021_ir_VSS.png). Worst drops (``make ir-images``)::

   VDD_AO  6.892 mV (0.985%) at x 191.3 um, y 35.9 um, clock_partition_54, the strip at the first channel
   VDD_SW  1.274 mV (0.182%) at x 759.2 um, y 147.7 um, ir_tile_679, over u_part3's east end
   VSS     6.258 mV (0.894%) at x 601.7 um, y 34.0 um, a clock buffer in the strip below u_part3

Open after this run: the top's hold and slew by the repair at global
route; the partition's slew step through sign-off; the utilization band
by a third derivation; flat timing on port paths; a whole ``make
signoff`` from a clean checkout.
