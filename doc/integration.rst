Songea-WCE integration notes
============================

Songea-WCE is the 32-track guided-scrambling write encoder of the tape drive
controller, in ASAP7 with a core clock of 850 MHz. It is integrated as one
hard block, ``songea_wce``, which is always on and holds four placements of
the partition ``wce_part`` on a rail that the board switches. The ports and
registers are given in doc/interface.rst, and the function, floorplan and
power grid in doc/spec.rst.


Levels and views
----------------

=========== ========= ======= ==================================================
level       instances supply  views handed off
=========== ========= ======= ==================================================
songea_wce  1         VDD_AO  GDS, LEF, Liberty, netlist, SPEF and SDC of each
                              mode, the routed database, the UPF, the bump map
                              and the IR-drop results of both rails
wce_part    4         VDD_SW  GDS, LEF, Liberty, netlist, SPEF and SDC of each
                              mode, the routed database and the IR-drop result
                              of its own grid
=========== ========= ======= ==================================================

The views are built by make from a clean checkout. Timing is given at the
slow corner (SS, 0.63 V, 100 C) and the fast corner (FF). The kit's
fakeram_256x64 has a typical view only, so every figure that rests on it is
an estimate.


Hand-off files
--------------

``make handoff`` collects the files below in build/handoff/ from the final
databases of both levels and the sign-off run that judged them. It fails
when a file is missing or when the sign-off report records another
database than the one handed off. The Liberty views are written one corner
a session from constraints/wce_part_view.sdc and
constraints/songea_wce_view.sdc, which set the clocks alone, because
write_timing_model would otherwise count the SDC's driving cell into every
arc. The mode constraints are the project's SDC read on the routed database
with its parasitics and written out again, so each port budget names the
register whose clock arrives nearest the mean as its reference pin, and the
file sources nothing. Read back alone on the routed top with the slow SPEF,
the func constraints give the setup slack of the sign-off run (-66.68 ps,
run 019). The kit's extraction rules hold one corner, so the three
SPEF files of a level contain the same parasitics.

===================================== =================================== ============ =======================
file                                  content                             make target  from
===================================== =================================== ============ =======================
``wce_part/wce_part.odb``             routed partition database           part-final   run 019, commit 8ac62d7
``wce_part/wce_part.gds``             layout, with each SRAM as an empty  part-final   run 019, commit 8ac62d7
                                      cell, since the kit has no layout
                                      of fakeram_256x64
``wce_part/wce_part.lef``             abstract, with every layer that the part-final   run 019, commit 8ac62d7
                                      partition uses blocked whole
``wce_part/wce_part_CORNER.lib``      timing model at slow, typical and   part-final   run 019, commit 8ac62d7
                                      fast
``wce_part/wce_part.v``               final netlist                       part-final   run 019, commit 8ac62d7
``wce_part/wce_part_CORNER.spef``     parasitics at slow, typical and     signoff-part run 019, commit 8ac62d7
                                      fast (sign-off's SS, TT and FF)
``wce_part/wce_part_MODE.sdc``        constraints of func and shift       handoff      run 019, commit 8ac62d7
``songea_wce/songea_wce.odb``         routed top database                 top-final    run 019, commit 8ac62d7
``songea_wce/songea_wce.gds``         layout, with the partition's        top-final    run 019, commit 8ac62d7
                                      layout merged in
``songea_wce/songea_wce.lef``         abstract                            top-views    run 019, commit 8ac62d7
``songea_wce/songea_wce_CORNER.lib``  timing model at slow, typical and   top-views    run 019, commit 8ac62d7
                                      fast, over the partition's model
                                      of the same corner
``songea_wce/songea_wce.v``           final netlist, with ``wce_part`` as top-final    run 019, commit 8ac62d7
                                      a macro
``songea_wce/songea_wce_CORNER.spef`` parasitics at slow, typical and     signoff-top  run 019, commit 8ac62d7
                                      fast
``songea_wce/songea_wce_MODE.sdc``    constraints of func, pdoff and      handoff      run 019, commit 8ac62d7
                                      shift
``songea_wce.upf``                    power intent, rtl/songea_wce.upf,   handoff
                                      read by check-upf
``bumps.csv``                         bump map, flow/bumps.csv, held to   top-bumps    run 019, commit 8ac62d7
                                      the outline by check-bumps
``ir_drop.txt``                       static IR drop of both levels on    check-ir,    run 019, commit 8ac62d7
                                      VDD_SW, VDD_AO and VSS, with each   signoff
                                      level's share and the place of the
                                      worst drop
``SHA256SUMS``                        checksums of the files above        handoff
===================================== =================================== ============ =======================

The partition's files serve all four instances. In the top's SPEF each
partition is a macro, so flat analysis reads the partition's SPEF once for
each instance.


Power intent
------------

============= ======= ====== =========================== =======================
domain        supply  level  elements                    state
============= ======= ====== =========================== =======================
top           VDD_AO  0.7 V  ``songea_wce`` but the      always on
                             partitions
partitions    VDD_SW  0.7 V  ``u_part0`` to ``u_part3``  off during read, locate
                                                         and idle
============= ======= ====== =========================== =======================

Both domains share VSS. VDD_SW is switched by the board, and the die has no
power switch. Both supplies are at the same level, so no level shifter is
needed, and nothing is retained. The partitions restart from their reset
after every power-up, and the blocks and partial words that they held are
discarded and counted in DROP. The register ring and the encoded-bit
buffers are on VDD_AO and keep their contents, and the lanes keep sending
complete words while the partitions are off.

The power intent is rtl/songea_wce.upf (IEEE 1801, UPF 2.1). It declares
the supply ports and nets VDD_AO, VDD_SW and VSS, the domains PD_AO (the top
scope) and PD_SW (``u_part0`` to ``u_part3``), and two legal states: RUN
with both supplies on, and PARTS_OFF with VDD_SW off. VDD_SW on with VDD_AO
off is declared illegal, since the clamps would then be unpowered. There is
no retention strategy, no level shifter (both rails are at 0.7 V) and no
power switch.

The clamps are ordinary kit gates in ``wce_clamp``, written in the RTL. The
two isolation strategies (``clamp_low`` and ``clamp_high``) apply to the
partition outputs in the parent, on ``clamp_open`` low, and name every
existing gate with ``-instance``, so that no tool inserts a second clamp.
Partition inputs need no clamp, since they are driven from VDD_AO.
``make check-upf`` reads the file against the final top netlist and its
DEF, and fails where an element, supply or isolation signal is missing,
where a partition output has no strategy, or where an output reaches the
top other than through its named gate with the clamp value and sense of
its strategy. Outputs that the top never reads (``cw_seed`` of each
partition) lose their gates in synthesis and are listed, not failed.

===== =========== ============================================================
gate  when closed partition outputs
===== =========== ============================================================
AND2  0           ``blk_ready``, ``cw_valid``, ``cw_track``, ``cw_seed``,
                  ``cw_last``, ``cw_data``, ``part_idle``, ``scan_out``
OR2   1           ``bist_fail``, so that an unpowered SRAM never reads as
                  passing
===== =========== ============================================================

The clamps open when the always-on clamp flop in ``wce_pwr`` is set, or
when ``test_mode`` is high. The chip must hold ``test_mode`` and
``scan_en`` at 0 in normal operation, because ``test_mode`` opens the
clamps whatever the state of VDD_SW.


Power handshake
---------------

``pwr_off_req`` and ``pwr_off_ack`` are level signals, asynchronous to the
block. The request passes a two-stage synchroniser.

==== ============================================ ============================================
step board                                        block
==== ============================================ ============================================
1    raises ``pwr_off_req``                       drops ``in_ready``, starts no new search,
                                                  finishes the search in flight and any MBIST
                                                  run, closes the clamps and resets the
                                                  partitions
2    waits for ``pwr_off_ack``, then drops VDD_SW raises ``pwr_off_ack``
3    restores VDD_SW and lowers the request once  holds the partition reset for 16 more
     the rail is stable                           cycles, opens the clamps and lowers
                                                  ``pwr_off_ack``
4    waits for ``pwr_off_ack`` to fall before
     the next request
==== ============================================ ============================================

The acknowledge follows the request by the two synchroniser stages, the
rest of the search in flight (at most one slot of 40 cycles), the packing
of its codeword and a few cycles to close, roughly 50 clk cycles (60 ns) in
all. An MBIST run in progress adds up to about 2,570 cycles (3.0 us). On
power-up ``pwr_off_ack`` falls about 20 clk cycles (24 ns) after the
request falls. A core reset puts the power controller in the off state,
and a high request is then acknowledged at once, two cycles after the reset
ends.


Resets
------

============== ======== ================= =====================================
reset          clock    minimum length    clears
============== ======== ================= =====================================
``rst_n``      clk      8 clk cycles      the clk domain, and through the power
                                          controller the partitions
``ring_rst_n`` ring_clk 4 ring_clk cycles the ring registers
============== ======== ================= =====================================

Both resets assert asynchronously and are released through a two-stage
synchroniser in their own domain. Every other flop resets synchronously, so
each clock must run while its reset is asserted. No port offers or accepts a
transfer while its domain is in reset. The write driver must reset its lane
buffers and credit state with ``rst_n``, and the lane credit counts are
loaded from LANE_CREDIT at the first configuration update after ``rst_n``.
``in_ready`` stays low after ``rst_n`` until that update has been applied.
The partitions' own reset comes from the power controller, lasts 16 clk
cycles and has no port.


Clocks and modes
----------------

========== ========== ============== ===========================================
clock      port       period         domain
========== ========== ============== ===========================================
core       clk        1.176 ns       the partitions and the top but the ring
                                     node
ring       ring_clk   20 ns          ``wce_ring``, asynchronous to clk
scan shift both       10 ns          shift mode only
========== ========== ============== ===========================================

Timing uses a setup uncertainty of 35 ps, a hold uncertainty of 8 ps and a
derate of 5% for on-chip variation.

====== ========================================================================
mode   settings
====== ========================================================================
func   both clocks, ``scan_en`` and ``test_mode`` at 0
pdoff  as func, with the clamp flop at 0, so the partitions are not timed
shift  ``scan_en`` and ``test_mode`` at 1, both clocks at 10 ns
====== ========================================================================


Port budgets
------------

A budget is the delay allowed outside the block, from the launching edge to
an input or from an output to the capturing edge, with 0 as its minimum for
hold. Inputs are driven by BUFx2_ASAP7_75t_R, and every output drives 4 fF.

============= ================================================ ========= =======
interface     ports                                            clock     budget
============= ================================================ ========= =======
formatter     ``in_valid``, ``in_ready``, ``in_data``,         clk       470 ps
              ``in_track``, ``in_lane_valid``, ``in_last``
write driver  ``out_data``, ``out_valid``, ``out_credit``      clk       590 ps
ring          ``ring_in_valid``, ``ring_in_data``,             ring_clk  10 ns
              ``ring_out_valid``, ``ring_out_data``
power         ``pwr_off_req``, ``pwr_off_ack``                 none      async
test          ``scan_en``, ``test_mode``, ``scan_in``,         shift     not set
              ``scan_out``
============= ================================================ ========= =======

Inside the block, the partition's constraints (constraints/wce_part_common.sdc)
give 40% of the clk period (470 ps) outside each partition input and 50%
(588 ps) outside each output, and flat timing across both levels checks
the paths whole.


State of delivery
-----------------

================================== ===========================================
item                               state
================================== ===========================================
RTL, testbench, constraints, flow  complete at both levels, built to GDS from
                                   a clean checkout by ``make signoff`` (run
                                   019, commit 8ac62d7)
UPF                                rtl/songea_wce.upf, which ``make
                                   check-upf`` passes on the final top netlist
                                   of run 019
bump map                           flow/bumps.csv, the map of the outline of
                                   run 019 (781.164 x 156.790 um), held to the
                                   grid and rail rules by ``make check-bumps``.
                                   It is written again with the outline at
                                   54%, whose top run is to come.
views, routed databases, IR        built by ``make handoff`` from the
results                            databases of run 019
sign-off                           ``wce_part`` passes. ``songea_wce`` misses
                                   setup and hold, the skew of its port
                                   registers and its clock pin slew, and flat
                                   timing reads the same setup and hold
                                   misses, as listed in signoff/pending.
specification                      rows F12 and F14 of the design review
                                   (doc/design_review.rst) are open
================================== ===========================================
