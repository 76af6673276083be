Run 027: the SRAM clock branches, a trial that stopped in the repair stage
==========================================================================

A trial of the top from its tree stage, at commit 5c1fc0e with a change
to flow/top_cts.tcl that was not committed, in a copy of run 026's build
folder (its sign-off and check folders left out):
``make THREADS=10 TOP_THREADS=11 top-final``. Its aim was review row F29,
the tree stage's long wire to u_obuf0's SRAM. It stopped in the routed
repair stage, so it has no final database, no sign-off and no own checks,
and the change stays out of the flow.

The cause of F29
----------------

Run 026's routed top feeds all four SRAMs' clock branches from trunk
nets about 120 um away in x (read from its final database):

========= ============ ================================= ==============
SRAM      pin x, um    branch fed from                   driver x, um
========= ============ ================================= ==============
u_obuf0   169          clock_trunk_6                     290
u_obuf1   217          clock_trunk_3                     97
u_obuf2   555          clock_trunk_14                    676
u_obuf3   603          clock_trunk_9                     483
========= ============ ================================= ==============

The tree stage meant to start each branch on the nearest trunk net that
arrives at least 40 ps ahead of the SRAM's target, but it sorted the
candidates with ``lsort -real -command`` and a comparison of whole list
elements, which Tcl compares as strings: a distance of 120.5 um sorted
before one of 26.0 um. Each SRAM thus took the first net whose distance
began with the digit 1. At FF the 120 um wire adds 51 to 56 ps at the
first delay buffer of each branch (placement parasitics, tree stage of
run 026), a delay that does not shrink with the cells' delay as the
registers' tree does; that is the 45 ps by which u_obuf0's clock pin
stood after the packer's registers at FF in run 024.

The trial's change
------------------

Each SRAM's branch starts on the latest trunk net that arrives at least
40 ps ahead of the target and whose driver lies within a quarter of a
partition's width (45.8 um, half the spacing of the taps) of the pin in
x, or else on the nearest such net, with distances sorted as numbers::

   set ahead {}
   set near {}
   foreach source $sources {
     lassign $source net net_arrival net_x
     if {$net_arrival < $target - 40.0} {
       set distance [expr {abs($net_x - $px)}]
       lappend ahead [list $distance $net $net_arrival]
       if {$distance <= $quarter} {
         lappend near [list $distance $net $net_arrival]
       }
     }
   }
   if {[llength $near]} {
     lassign [lindex [lsort -real -decreasing -index 2 $near] 0] distance start
   } elseif {[llength $ahead]} {
     lassign [lindex [lsort -real -increasing -index 0 $ahead] 0] distance start
   } else {
     set start [lindex $trunk_nets 0]
     set distance [expr {abs($root_x - $px)}]
   }

The stage then logged::

   u_obuf0.u_sram.u_macro starts on clock_trunk_5_clk, 28.3 um away in x
   u_obuf1.u_sram.u_macro starts on clock_trunk_7_clk, 29.8 um away in x
   u_obuf2.u_sram.u_macro starts on clock_trunk_13_clk, 28.3 um away in x
   u_obuf3.u_sram.u_macro starts on clock_trunk_15_clk, 29.8 um away in x

Figures
-------

Both columns come from the same script on each tree stage's database
(placement parasitics, both corners loaded, after the stage's own hold
repair), and from the stage logs:

================================== ================== ==================
figure                             run 026            run 027 (trial)
================================== ================== ==================
SRAM clock pins at SS, ps          531.9, 532.5,      524.2, 524.0,
(u_obuf0 to 3)                     543.2, 533.0       533.8, 534.3
first stage below the trunk at FF, 55.8, 51.2,        17.4, 17.1,
ps (u_obuf0 to 3)                  51.6, 51.1         16.7, 17.0
delay buffers on the branches      2, 1, 2, 9         1, 2, 2, 3
hold buffers, tree stage           6,961              6,723
hold buffers, global route stage   240                212
global route slack, setup / hold   +10.1 / +15.0 ps   +10.0 / +15.0 ps
global route overflow              0                  0
routed, flow session, setup        -10.2 ps (2)       -43.3 ps (1)
routed, flow session, hold         -10.6 ps (51)      +6.0 ps (0)
================================== ================== ==================

The detailed route took 86.6 minutes on 11 threads (run 026's: 68.6),
peak 18.0 GB, and ended with no violation. Routed hold, which the repair
stage had to mend with 136 buffers in runs 024 to 026, met without it.
One setup endpoint failed, the enable of u_obuf0's code gate
(``u_obuf0.u_pack.u_code_gate.u_cell/ENA``, -43.3 ps); the repair stage
met it with two resized cells (+0.2 ps) and added 12 hold buffers for
its 10 ps margin. The path was not read further.

The repair stage's route
------------------------

The stage's detailed route of its 29 nets stopped in its first pass::

   Completing 60% with 31 violations.
   [ERROR DRT-1231] Pin u_dist.part\[0\].entries\[125\]_reg/D does not have access point

The register is not among the 14 cells that the stage added or resized,
its D net is not among the 29 nets it routes again, and the nearest
added cell (hold14771) lies 5.4 um away in x (read from the stage's
state just before the route, by a copy of the stage script that stopped
there). A second trial that gave each added or resized cell a site of
padding for its legalisation routed the same 29 nets and stopped on the
same pin. A third, by a copy of the stage script that left the tree's
rules on the routed nets (review row F32's change undone) and wrote
nowhere in the build folder, read 589 to 615 markers through its first
pass, and stopped on the same pin. A fourth, a plain ``detailed_route``
on the trial's routed top read back with no change (8 threads), counted
3,967 pins in its pin access, against 3,976 in the route that made the
database (runs 025 and 026 count 3,996 against 4,000 and route on), read 584 markers by 60% of its first pass and stopped on the
same pin. So the fault comes with reading back this routed database,
not with the repair. The cause inside the router was not found; an OpenROAD issue
reports the same message on a pin that pin access had given an access
point (The-OpenROAD-Project/OpenROAD issue 6344). Review row F33 lists
the fault.

The change to the tree stage is therefore not in the flow, and run 026's databases stand.

.. image:: images/027_songea_wce_route_trial.png

The picture is the trial's routed top before the repair stage.
