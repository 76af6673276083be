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

Not run
-------

The stage has not run on a routed final top, so there is no detailed
route, no timing after the change and no sign-off of the ECO top. Its
sign-off configuration, own checks and hand-off views are in make, and
CI runs its function, mutants and early sign-off. Whether sign-off's
structure check accepts the released cones that now drive nothing is
not known.
