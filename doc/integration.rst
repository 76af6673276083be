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

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1, which drops a lane credit that
would take the lane's count above 15 and reports it in LANE_STATUS
(0x0D) instead of letting the count wrap (interface description, write
driver port). The ports, pin order, outline, bumps, power intent and
partitions are those of release 1.0, so an integrator replaces the
``songea_wce`` views alone, with those of ``songea_wce_eco1`` in the
hand-off folder, and keeps the ``wce_part`` views. Firmware can read
LANE_STATUS to find a write driver that returns more credits than it took
bytes. The six registers that ECO 1 adds are off the scan chains, so the
scan patterns of release 1.0 apply unchanged. The ECO top is made by a
script on the release 1.0 top's final database, which takes the changed
logic in without moving any cell of release 1.0 (runs/index.rst names the
run that made it).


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
``wce_part/wce_part.odb``             routed partition database           part-final   run 026, commit b91eec9
``wce_part/wce_part.gds``             layout, with each SRAM as an empty  part-final   run 026, commit b91eec9
                                      cell, since the kit has no layout
                                      of fakeram_256x64
``wce_part/wce_part.lef``             abstract, with every layer that the part-final   run 026, commit b91eec9
                                      partition uses blocked whole
``wce_part/wce_part_CORNER.lib``      timing model at slow, typical and   part-final   run 026, commit b91eec9
                                      fast
``wce_part/wce_part.v``               final netlist                       part-final   run 026, commit b91eec9
``wce_part/wce_part_CORNER.spef``     parasitics at slow, typical and     signoff-part run 026, commit b91eec9
                                      fast (sign-off's SS, TT and FF)
``wce_part/wce_part_MODE.sdc``        constraints of func and shift       handoff      run 026, commit b91eec9
``songea_wce/songea_wce.odb``         routed top database                 top-final    run 026, commit b91eec9
``songea_wce/songea_wce.gds``         layout, with the partition's        top-final    run 026, commit b91eec9
                                      layout merged in
``songea_wce/songea_wce.lef``         abstract                            top-views    run 026, commit b91eec9
``songea_wce/songea_wce_CORNER.lib``  timing model at slow, typical and   top-views    run 026, commit b91eec9
                                      fast, over the partition's model
                                      of the same corner
``songea_wce/songea_wce.v``           final netlist, with ``wce_part`` as top-final    run 026, commit b91eec9
                                      a macro
``songea_wce/songea_wce_CORNER.spef`` parasitics at slow, typical and     signoff-top  run 026, commit b91eec9
                                      fast
``songea_wce/songea_wce_MODE.sdc``    constraints of func, pdoff and      handoff      run 026, commit b91eec9
                                      shift
``songea_wce.upf``                    power intent, rtl/songea_wce.upf,   handoff
                                      read by check-upf
``bumps.csv``                         bump map, flow/bumps.csv, held to   top-bumps    run 026, commit b91eec9
                                      the outline by check-bumps
``ir_drop.txt``                       static IR drop of both levels on    check-ir,    run 026, commit b91eec9
                                      VDD_SW, VDD_AO and VSS, with each   signoff
                                      level's share and the place of the
                                      worst drop
``SHA256SUMS``                        checksums of the files above        handoff
===================================== =================================== ============ =======================

The partition's files serve all four instances. In the top's SPEF each
partition is a macro, so flat analysis reads the partition's SPEF once for
each instance.

``make handoff`` also copies the pictures of the top's static IR drop on
each rail (``ir_VDD_AO.png``, ``ir_VDD_SW.png`` and ``ir_VSS.png``) and the
list of their worst bins (``ir_worst.txt``), which ``make ir-images`` draws
from the voltage files of check-ir. ``make integration-figures`` writes the
top's signal ports by side (build/songea_wce/reports/pin_table.rst) and the
insertion delay of clk and ring_clk at each corner (clock_latency.txt in the
same folder, from the reports of ``make top-clock-report``).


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


The partition in the top
------------------------

The top treats each partition as a hard macro. Synthesis of the top leaves
``wce_part`` as a black box, and every later stage of the top works from
views of the routed partition, which ``make part-final`` writes from its
final database.

.. list-table::
   :header-rows: 1
   :widths: 20 38 42

   * - view
     - made by
     - use in the top
   * - abstract, ``wce_part.lef``
     - write_abstract_lef with every layer that the partition uses blocked
       whole (flow/part_abstract.tcl)
     - floorplan and every physical stage, so the top crosses a partition
       on M7 alone. CI, which stops at placement, uses the placed
       partition's abstract, which has the same outline and pins.
   * - Liberty at slow, typical and fast
     - write_timing_model on the routed database with its extracted
       parasitics and constraints/wce_part_view.sdc, one corner a session
       (flow/part_view.tcl)
     - placement at the slow corner, and the clock tree and every later
       stage at slow and fast. The slow view's insertion delay (the mean of
       its shortest and longest clock tree paths) sets the arrival target
       of each partition's clock pin in the top's tree. The top's own
       Liberty views are written over the partition's view of the same
       corner.
   * - GDS
     - stream-out of the final database, with each SRAM as an empty cell
     - merged into the top's GDS for DRC and LVS
   * - netlist and SPEF
     - the final netlist, and sign-off's parasitics of each corner
     - flat timing of both levels (``make check-flat-timing``), which links
       the partition's netlist into the top's and reads its SPEF for each
       instance, and the scan shift check. The top's own stages do not read
       them.
   * - RTL
     - rtl/wce_part.v and its units
     - the model of the macro when sign-off simulates the top's netlist
       (signoff/songea_wce.toml)

The top's sign-off configuration names the partition's sign-off report
beside these views. The budgets at the partition's ports are given under
Port budgets.


Power-down and power-up
-----------------------

The board switches VDD_SW, and the die has no power switch. The power
controller ``wce_pwr``, on VDD_AO and clk, drains the partitions, closes the
clamps and holds the partitions in reset before it acknowledges a request,
and restarts them behind the closed clamps after the rail returns.
``pwr_off_req`` passes a two-stage synchroniser, and ``pwr_off_ack`` is a
register output. The cycle of each step is given in the interface
description (Power interface).

==== ============================================ ============================================
step board                                        block
==== ============================================ ============================================
1    raises ``pwr_off_req`` and holds it          lowers ``in_ready`` and starts no search
                                                  from the third clk cycle, lets the search
                                                  in flight commit and its codeword be
                                                  packed, and lets a running MBIST test end
2                                                 closes the clamps, asserts the partition
                                                  reset one cycle later and discards the
                                                  blocks and partial words that it holds
                                                  (counted in DROP), then raises
                                                  ``pwr_off_ack`` one cycle after that
3    waits for ``pwr_off_ack``, then drops VDD_SW keeps running on VDD_AO, where the lanes
                                                  send the complete words in the buffers,
                                                  the ring node answers and MBIST starts
                                                  are refused
4    restores VDD_SW and lowers the request once  holds the partition reset for 16 more
     the rail is stable                           cycles behind the closed clamps, releases
                                                  it, then opens the clamps and lowers
                                                  ``pwr_off_ack`` one cycle later
5    waits for ``pwr_off_ack`` to fall before
     the next request
==== ============================================ ============================================

The board must:

- keep clk running during the handshake and whenever ``rst_n`` is asserted,
  since the power controller, the clamp flop and every reset but the two
  synchronisers are clocked,
- drop VDD_SW only while ``pwr_off_ack`` is high,
- have VDD_SW at its level and stable when it lowers the request, since the
  partitions leave reset about 22 ns after the request falls,
- hold the request until ``pwr_off_ack`` rises, and raise it again only
  after ``pwr_off_ack`` has fallen,
- keep VDD_AO on while VDD_SW is on,
- hold ``test_mode`` and ``scan_en`` at 0 outside scan test.

The board may assume:

- While ``pwr_off_ack`` is high the clamps are closed and the partitions are
  held in reset. The clamps close two clk cycles before the acknowledge
  rises and open in the cycle in which it falls. A core reset is the one
  exception, since the acknowledge then rises as soon as ``rst_n`` asserts
  and the clamps close at the first clk edge after that.
- ``pwr_off_ack`` rises 5 to 68 clk cycles (6 to 80 ns) after the request,
  or up to about 2,570 cycles (3.0 us) when an MBIST test is running.
- ``pwr_off_ack`` falls 19 to 21 clk cycles (22 to 25 ns) after the request
  falls.
- After a core reset the acknowledge stays high. It falls about 22 clk
  cycles (26 ns) after ``rst_n`` rises if the request is then low.
- The top keeps its configuration, its counters, its MBIST results and the
  complete words in its buffers while VDD_SW is off.

After every power-up the partitions start from their reset. Every track's
committed state (running digital sum, current run, parity and scrambler
state) is zero, and the windows are empty. Blocks that were taken and not
committed are dropped and counted in DROP, and the bits of a discarded
partial word are lost, so a data set that a power-down cuts is incomplete on
its lane and must be written again. A power-down loses nothing when every
data set that was sent has ended with a block marked last and all its blocks
have been committed. DROP shows afterwards whether blocks were dropped.


Resets
------

=============== ======== ================= =====================================
reset           clock    minimum length    clears
=============== ======== ================= =====================================
``rst_n``       clk      8 clk cycles      the clk domain, and through the power
                         (9.4 ns)          controller the partitions
``ring_rst_n``  ring_clk 4 ring_clk cycles the ring node's registers, whose reset
                         (80 ns)           values the clk domain then takes
partition reset clk      16 clk cycles     the windows, track states and search
                                           engine
=============== ======== ================= =====================================

Both resets assert asynchronously and are released through a two-stage
synchroniser in their own domain. Every other flop resets synchronously, so
each clock must run while its reset is asserted. The minimum lengths cover
the synchroniser and a cycle of reset in the domain, with margin. The
partitions' reset has no port. The power controller drives it during every
core reset and power-down, and holds it for 16 cycles at every power-up.

The two resets may be asserted alone, together and in any order, and the
specification gives what each does alone (Clocks and resets). No port offers
or accepts a transfer while its domain is in reset. ``in_ready`` and
``out_valid`` fall and ``pwr_off_ack`` rises as soon as ``rst_n`` asserts,
and ``ring_out_valid`` falls as soon as ``ring_rst_n`` asserts, which cuts a
packet passing the node.

After ``rst_n`` the formatter port opens only once the partitions are
powered up and the configuration has come over from the ring, and the lanes
send only once their credits have been loaded from LANE_CREDIT. The write
driver must reset its lane buffers and credit state with ``rst_n``. After
``ring_rst_n`` the node takes a packet from the third ring_clk edge. The
interface description gives the cycles of each.


Pins and clock latency
----------------------

The top's signal pins lie on the north edge (the formatter's input, on M7,
at the die's ends and over the three channels), on the south edge (lanes,
credits and scan, on M5, below each partition and in the middle channel)
and on the west edge of the strip (the ring node's pins with ring_clk and
ring_rst_n, and the ring domain's scan chain, on M4). The table below is written by ``make
integration-figures`` (scripts/pin_table.tcl) from the routed top of run
026. Each region's first and last pin are named, and pin order within a
region follows the port's bit order.

.. list-table:: Signal ports of songea_wce by side, position in um along the edge (x on north and south, y on west and east)
   :header-rows: 1

   * - Side
     - Region
     - Layer
     - Pins
     - First
     - Last
     - Position
   * - north
     - west end
     - M7
     - 35
     - ``in_data[0]``
     - ``in_data[34]``
     - 0.336 to 4.816
   * - north
     - channel east of u_part0
     - M7
     - 71
     - ``in_data[35]``
     - ``in_data[105]``
     - 188.624 to 197.904
   * - north
     - channel east of u_part1
     - M7
     - 71
     - ``in_data[106]``
     - ``in_data[146]``
     - 381.712 to 391.056
   * - north
     - channel east of u_part2
     - M7
     - 71
     - ``in_data[147]``
     - ``in_data[217]``
     - 574.800 to 584.144
   * - north
     - east end
     - M7
     - 38
     - ``in_data[218]``
     - ``in_data[255]``
     - 767.952 to 772.816
   * - south
     - u_part0
     - M5
     - 100
     - ``out_data[0]``
     - ``scan_out[9]``
     - 6.012 to 168.684
   * - south
     - u_part1
     - M5
     - 100
     - ``out_data[64]``
     - ``scan_out[19]``
     - 217.836 to 380.508
   * - south
     - channel east of u_part1
     - M5
     - 20
     - ``scan_in[40]``
     - ``scan_out[46]``
     - 381.612 to 391.164
   * - south
     - u_part2
     - M5
     - 100
     - ``out_data[128]``
     - ``scan_out[29]``
     - 392.220 to 554.892
   * - south
     - u_part3
     - M5
     - 100
     - ``out_data[192]``
     - ``scan_out[39]``
     - 604.044 to 766.716
   * - west
     - strip
     - M4
     - 22
     - ``ring_clk``
     - ``scan_out[47]``
     - 3.180 to 45.180
   * - east
     - -
     - -
     - 0
     - -
     - -
     - -

Clock insertion delay at the clock ports, read from the routed top of run
026 with sign-off's parasitics of each corner and the partition's timing
view of that corner, one corner a session (``make integration-figures``,
from ``make top-clock-report``). Times are the latest rising arrival in
ps, without derate. The partition's own insertion delay from its clock pin
(292 ps at SS, sign-off of run 022, unchanged in run 026) comes on top of the arrival at its pin.

======== =================== ===================== ===================
corner   clk, registers      clk, partition pins   ring_clk, registers
======== =================== ===================== ===================
SS       539.0 to 640.9      323.3 to 340.7        274.7 to 333.6
TT       394.6 to 478.3      241.4 to 263.7        208.9 to 250.0
FF       310.2 to 387.5      190.6 to 219.2        171.7 to 203.0
======== =================== ===================== ===================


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
derate of 5% for on-chip variation. The SRAM has a typical view only, so its
cells are derated by 10% instead.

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

============= ================================================ ========= ==========
interface     ports                                            clock     budget
============= ================================================ ========= ==========
formatter     ``in_valid``, ``in_ready``, ``in_data``,         clk       470 ps
              ``in_track``, ``in_lane_valid``, ``in_last``
write driver  ``out_data``, ``out_valid``, ``out_credit``      clk       590 ps
ring          ``ring_in_valid``, ``ring_in_data``,             ring_clk  10 ns
              ``ring_out_valid``, ``ring_out_data``
scan          ``scan_in`` and ``scan_out`` bits 0 to 46        clk       40% of the
                                                                         period
scan          ``scan_in[47]``, ``scan_out[47]``                ring_clk  40% of the
                                                                         period
test          ``scan_en``, ``test_mode``                       none      constant
                                                                         in each
                                                                         mode
power, resets ``pwr_off_req``, ``pwr_off_ack``, ``rst_n``,     none      see below
              ``ring_rst_n``
============= ================================================ ========= ==========

In shift mode both clocks run at 10 ns, so the scan ports have 4 ns. The
power and reset ports are asynchronous. Inside the block the path from each
input to its synchroniser, and from the acknowledge register to
``pwr_off_ack``, is held within one clk period (1.176 ns).

Inside the block, the partition's constraints (constraints/wce_part_common.sdc)
give 40% of the clk period (470 ps) outside each partition input and 50%
(588 ps) outside each output, and flat timing across both levels checks
the paths whole.


Scan
----

The design has full scan. Every flop is a kit scan flop except the six
flops of the three reset synchronisers, which stay off the chains. Clock gates
take ``scan_en`` on their test enable, so every gated flop shifts. Each chain
stays within one clock and one power domain, and ``test_mode`` opens the
clamps, so each partition chain reaches its ``scan_out`` bit through a
clamp gate.

============= ====== ============================ ======== ========== ==============
domain        chains ``scan_in``, ``scan_out``    clock    supply     flops a chain
============= ====== ============================ ======== ========== ==============
partition p   10     bits 10p to 10p+9            clk      VDD_SW     657
top           7      bits 40 to 46                clk      VDD_AO     about 733
top           1      bit 47                       ring_clk VDD_AO     121
============= ====== ============================ ======== ========== ==============

The chain lengths are those of run 019, against a limit of 800. The
partition's chains are stitched after global placement, in vertical bands
of equal flop count (flow/part_scan_stitch.tcl). The top's are stitched after
placement in bands of equal count from west to east (flow/top_scan_stitch.tcl)
and stitched again after the clock tree (flow/top_cts.tcl). There each chain
keeps its flops and its ends and takes its flops leaf by leaf, so that few
scan hops cross between leaves of different clock arrival. A synchroniser's
first stage never ends a chain. Each flop passes its inverted output to the
next, so a chain inverts its data when it holds an odd number of flops. The
order of the flops is that of the final netlists of the hand-off, and no scan
DEF is written.

Scan test runs with VDD_SW on and with ``rst_n`` and ``ring_rst_n`` held
high. ``test_mode`` is 1 throughout, ``scan_en`` is 1 to shift and 0 to
capture, and both clocks run at 10 ns (100 MHz) during shift. The clamp flop
is on a top clk chain and takes the shifted bits, which ``test_mode`` keeps
from closing the clamps. Shift is the only scan timing mode, and capture
with ``test_mode`` at 1 is not timed as a mode of its own.

``make check-scan-shift`` traces all 48 chains on the final netlists of
both levels and shifts a pattern through them in simulation, with the clamp
flop's chain loaded with alternating bits. It reports each chain's length,
clock and sense.


MBIST
-----

MBIST runs March C- on all 12 SRAMs at once and is started and read over the
register ring (interface description, Register ring). A test is run in this
order:

1. The formatter stops sending beats after every data set has ended with a
   block marked last, and the write driver takes every byte and returns its
   credits, so that no block is held, no partial word is open and every
   encoded-bit buffer is empty.
2. A write of 0x01 to MBIST_CTRL (0x08) starts the test.
3. MBIST_STATUS (0x09) is read from twelve ring_clk cycles after the write
   until DONE reads 1 after RUNNING was seen, or REFUSED reads 1.
4. PASS reads 1 when every SRAM passed. Otherwise MBIST_FAIL0 (0x0A) and
   MBIST_FAIL1 (0x0B) have a bit set for each SRAM that failed.

A start is refused, and REFUSED set, while the partitions are off or a
power-down is requested, before the clk domain has taken its configuration
after a core reset, and while a block, codeword or buffered word remains. A
start during a test is ignored. While a test runs (about 3.0 us),
``in_ready`` is low, no search starts, the lanes are idle and a power-down
request waits for its end. The test overwrites the windows and buffers,
which hold no data then, and the partitions' fail outputs are clamped to 1,
so an unpowered SRAM never reads as passing. The SRAM numbers are those of
the specification (Test).


What was run
------------

The figures in these notes come from run 026's databases, on which ``make
signoff`` at commit b91eec9 gave SIGNOFF PASS at both levels, unless
another run is named. Run 026 rebuilt the top from its routed repair
stage; its other stages, and the partition's, are those of run 025, which
repeat the figures of runs 022 and 024. The
timing of the power handshake is read from the RTL and was not measured.

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - item
     - run
     - result
   * - the bench's runs, among them the workload, MBIST with and without an
       SRAM fault, power-down and resets (a ring reset in mid-traffic among
       them)
     - 026
     - pass on the RTL and on the final netlists of both levels, in
       sign-off (twelve runs at the top)
   * - coverage and mutants
     - 026
     - lines and branches 100% at both levels, surviving mutants listed in
       signoff/pending
   * - equivalence, crossings, DRC, LVS
     - 026
     - pass at both levels
   * - electrical checks
     - 026
     - pass at both levels
   * - setup and hold at SS and FF
     - 026
     - ``wce_part`` +8.8 ps and +15.2 ps, ``songea_wce`` +16.1 ps and
       +9.8 ps
   * - clock check (port registers, clock pin slew)
     - 026
     - pass at both levels. Port registers lie within 19.9 ps
       (``wce_part``) and 52.9 ps (``songea_wce``) of their mean at SS,
       against 58.8 ps. Clock pin slew is at most 46.9 ps and 38.2 ps at
       TT.
   * - four-state simulations of reset and power-down
     - 026
     - pass, on the RTL
   * - clamp structure, UPF against the final top netlist and its DEF
     - 026
     - pass (``make check-clamps``, ``make check-upf``)
   * - scan shift through all 48 chains
     - 026
     - pass on the final netlists
   * - static IR drop of both rails at 1.25 times the workload power
     - 026
     - VDD_SW 0.637%, VDD_AO 0.927%, VSS 1.591%, each within 3% and
       within its shares (``make check-ir``)
   * - flat timing
     - 026
     - pass in all six sessions (setup +8.8 ps at SS, hold +7.2 ps at FF)
   * - partition utilization
     - 022
     - 53.58%, within 54% plus or minus half a point

No test patterns beyond the scan shift were run, and the four-state
simulations did not run on the netlists.

Static IR drop of the top by rail, run 026 (``make check-ir``, then ``make
ir-images``), with the partition's own drop added for VDD_SW and VSS:

======== ========== ============= ================= ==========================
rail     top (mV)   partition     total             worst place in the top
                    (mV)
======== ========== ============= ================= ==========================
VDD_AO   6.489      none          6.489 (0.927%)    the strip at the first
                                                    channel (x 192 um)
VDD_SW   1.148      3.310         4.458 (0.637%)    straps over u_part1's west
                                                    end (x 204 um)
VSS      7.639      3.497         11.136 (1.591%)   the strip at the third
                                                    channel (x 580 um)
======== ========== ============= ================= ==========================

Since fakeram_256x64 has a typical view only, these figures are estimates:
the timing of every SRAM path at both corners (derated by 10% from the
typical view), the timing views that include such paths, and the IR drop,
which counts 3 mW for each SRAM. In simulation the SRAM is the project's
model (tb/fakeram_256x64.v), so MBIST has been shown on the final netlists
against that model only.


State of delivery
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - state
   * - RTL, testbench, constraints, flow
     - complete at both levels, built to GDS by ``make signoff`` (run 025
       from an empty build folder; run 026 from the top's repair stage,
       signed off at commit b91eec9)
   * - UPF
     - rtl/songea_wce.upf, which ``make check-upf`` passes on the final top
       netlist of run 026
   * - bump map
     - flow/bumps.csv, the map of the 773.150 x 154.630 um die, held to
       the grid and rail rules by ``make check-bumps``
   * - views, routed databases, IR results
     - built by ``make handoff`` from the databases of run 026. The IR
       results of run 026 are given above.
   * - sign-off
     - SIGNOFF PASS at both levels on run 026's databases at commit
       b91eec9 and in run 024, and in the release runs
       (``signoff run --release``) at commit 0a4de71: release 1.0
   * - specification
     - review rows F1 to F33 (doc/design_review.rst) give each fault with
       its fix and its test or run
