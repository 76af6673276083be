Run 029: ECO 1's cones and a trial of the ECO stage on the placed top
======================================================================

ECO 1 (lane credit overflow) is made by eco/eco1/rtl.patch on a copy of
the RTL. ``make build/songea_wce_eco1/cones.tcl`` synthesises the patched
copy with the top's settings and runs flow/eco_cones.py against the
released top's netlist of run 028 (equal to that of runs 024 to 026, since
synthesis repeats byte for byte).

Changed registers
-----------------

Synthesis restructures logic far from the change: of the top's endpoints,
2,448 have a fan-in cone whose structure differs between the two netlists,
although the patch touches five files and 134 registers. The stage
therefore decides what changed by proof. Each register input, macro input
and output port is compared by a SAT proof in Yosys (``equiv_simple`` on
the logic between registers, with the registers' outputs matched by name),
which took under a minute::

   endpoint pins proved unchanged: 12091
   changed endpoints: 129
   added registers: 6
   new gates: 1090
   rewired pins: 129

The 129 changed endpoints are the 128 lane credit counters and
``ring_out_data[0]_reg``, whose read multiplexer gains 0x0D. The six added
registers are the four credit error flags, ``status_hold[51]_reg`` and
``u_ring.status[51]_reg``. A first version took gates of the released
netlist where a patched gate had the same structure (991 new gates), but
the trial below stopped on ``_22708_``, a synthesised gate that the flow
had removed. The cones are now copied whole down to registers, macros and
ports, which keep their names through the flow, at 1,090 gates.

Trial on the placed top
-----------------------

The top's final database of run 028 does not exist, so the stage was
tried with ``ECO_TRIAL=1`` on the top's scan-stitched placement, where it
stops after global route. It took 14 s after reading the database::

   cells added: 1096 (1090 gates, 6 registers)
   pins rewired: 129
   start cells moved: 0
   largest move of a new cell from its mean place: 4.0 um
   clock of u_obuf0.credit_error_reg: clk, from reset_n_reg 13.0 um away
   clock of u_ring.status\[51\]_reg: u_ring.status_clk, from u_ring.status\[32\]_reg 3.0 um away
   nets left with a driver alone: 129
   nets to route again: 1455

The legaliser placed all 1,096 cells in free sites with every start cell
locked. Two added registers were hung there on the clock pin net of a
clock gate, the nearest cell on that clock; the stage now takes the
nearest register's net only. The released cones of the changed registers
stay in place, as no start cell may be removed, and drive nothing (129
nets with a driver alone).

Trial on the top after the tree
-------------------------------

A second trial took run 028's global-routed top (build 1, after the tree
and its repair), where the added registers hang on tree leaves::

   before: setup wns 10.3 ps tns 0.0 ps (0 endpoints), hold wns 15.1 ps (0 endpoints)
   clock of u_obuf0.credit_error_reg: clknet_leaf_30_clock_head_23_clk, from reset_n_reg 13.0 um away
   clock of status_hold\[51\]_reg: clknet_2_1__leaf_u_cfg.status_clk, from status_hold\[17\]_reg 44.0 um away
   nets to route again: 1458
   [WARNING GRT-0115] Global routing finished with congestion.
   after: setup wns -596.1 ps tns -30556.6 ps (130 endpoints), hold wns 15.1 ps (0 endpoints)

Both results stop the ECO here. The incremental global route left
congestion, which the full route of run 028 had cleared only in nine
extra iterations, and it writes no congestion report in incremental mode,
so the places are not yet known. The stage now reads the router's warning
and stops before detailed routing while congestion remains.

The setup misses lie on the lanes' credit counters, from ``out_credit``
through the copied cones (placement parasitics)::

   4   53.8   21.3   26.3 1274.3 v wire2507/Y (BUFx12f_ASAP7_75t_SL)
   2    8.8  294.9  442.2 1716.6 ^ eco1_cell_1051/Y (NAND2x1_ASAP7_75t_R)
   ...
   1   19.5  304.4  136.4 2309.8 ^ eco1_cell_1069/Y (NOR2x1_ASAP7_75t_R)
  -724.8   slack (VIOLATED)

The new cells keep their synthesis sizes (x1) and stand at the mean place
of the cells they join, which for a lane's cone lies between the port's
input buffer at the die's edge and the lane's registers in the strip, so
x1 cells drive long wires (8.8 and 19.5 fF, slews near 300 ps). The
credit error flags of three output buffers also ended next to one
another near the ring and configuration logic, between their lanes and
the status bit, rather than next to their lanes. A repair trial with
every start cell held (``set_dont_touch``) stopped in ``repair_design``
with RSZ-3006, since a buffer could not go before a held load.

A third trial placed each new cell at the mean of the start cells that
it serves: the registers that its cone feeds, or, in the cone of an added
register and for the register itself, the start cells that feed it. The
flags then stood next to their lanes (1 to 17 um from a register of their
clock), and setup improved, on the same global-routed top::

   largest move of a new cell from its mean place: 3.5 um
   global route left congestion: yes
   after: setup wns -430.7 ps tns -19344.3 ps (128 endpoints), hold wns -5.3 ps (1 endpoints)

The worst endpoints are still lane credit counters (-430.7 ps on
``u_obuf0.lane[5].u_lane.credit[3]_reg``), and the hold miss is one
counter (-5.3 ps). The status bits of both copies were placed 90 um from
their registers' clock leaves, at the mean of all 32 lanes, where they
should stand by the configuration and ring logic. The stage keeps this
placement.

The next steps are therefore: place added registers by their own clock
group, size and buffer the new cells with the start
cells held (buffering only nets whose loads are all new), and find the
congested places of the incremental route. The out_credit budget (0.59 ns
of input delay) leaves little room, since the patched cone adds levels
between ``out_credit`` and the counters, and the synthesis sees no
input delay.

Not run
-------

The stage has not run on a routed final top, so there is no detailed
route and no sign-off of the ECO top. Its
sign-off configuration, own checks and hand-off views are in make, and
CI runs its function, mutants and early sign-off. Whether sign-off's
structure check accepts the released cones that now drive nothing is
not known.
