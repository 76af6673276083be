Run 016: the top routed on the signed-off partition
===================================================

The top RTL of commit 8561dcd went from placement to GDS through the flow
of commit 8aec1f6 in the working build (``make
build/songea_wce/6_final.odb`` with the partition's files held, 6 to 10
threads), on the views of run 015. Stages before it on the same day are
recorded in run 013.

Placement and tree
------------------

Port registers and port buffers were held in the strip rows below their
pins. Placed timing with the func SDC and ideal clocks was met (+15.7 ps).
After the tree and the register moves of flow/top_clock_joins.tcl (465
late registers moved to nearer leaves) and repair on placement
parasitics::

   u_part0/clk clock arrival 251 ps        u_obuf0.u_sram.u_macro/clk 393 ps
   u_part1/clk clock arrival 158 ps        u_obuf1.u_sram.u_macro/clk 447 ps
   u_part2/clk clock arrival 182 ps        u_obuf2.u_sram.u_macro/clk 457 ps
   u_part3/clk clock arrival 248 ps        u_obuf3.u_sram.u_macro/clk 376 ps
   [INFO RSZ-0032] Inserted 9599 hold buffers.
   worst slack max 1.66
   worst slack min 12.97

Global route
------------

Routed with layers by resistance (``global_route -resistance_aware``),
the top read -26.5 ps of setup and -12.1 ps of hold, with no overflow;
without it the same kind of placement had read -316.7 and -94.8 ps, its
long strip nets on M2 to M5 going round the partitions. Every repair tried
at this stage made the routed figures worse or did not end (see
flow/top_global_route.tcl), so the stage now only routes and reports.

The stage reports 37 pins over the 320 ps slew limit, up to 1,012 ps:
the inputs of the port buffers and of hold buffers behind them, which the
formatter's driver reaches across a partition's height on M7. Pins over
the partitions cannot have a repeater nearer than the strip or a
channel's top, so the north pins want to stand over the channels and the
margins, where a row lies directly below them. That floorplan change is
the next step.

Clamp structure and scan shift
------------------------------

The clamp check on the globally routed netlist (``make check-clamps
TOP_NETLIST=...`` on a netlist written from 5_1_grt.odb) failed::

   FAIL clamps: u_part0/blk_ready drives the BUFx3_ASAP7_75t_L place5188 before any clamp
   check-clamps: FAIL (27 failures in clamps)

The placer's own repair and the hold repair had put buffers between
partition outputs and their clamp gates; on VDD_AO such a buffer would
take a floating input while VDD_SW is off. The nets from partition
outputs to their clamps are now marked do-not-touch before global
placement (356 nets). A placement of that revision, made by hand outside
the keyed flow, passes the clamp check and meets placed setup with the
func SDC (+23.0 ps); it has not been taken further.

The scan shift check ran with run 015's partition netlist and the
globally routed top (``make check-scan-shift TOP_NETLIST=...``): the
partition's ten chains shifted clean, every top chain traced, the top's
5,251 scan flops are all on a chain, the clamp flop is flop 219 of
chain 41, and all 48 chains shifted clean (Verilator, 6 minutes to
build)::

   pass shift: songea_wce chain 47: 740 bits of pseudo-random then alternating bits out after 121 cycles
   check-scan-shift: pass

Detailed routing of this database was started on 10 threads and stopped
after 30 minutes, still in its first pass (6,001 markers at 60%), so the
top has no routed database, GDS or sign-off run yet.
