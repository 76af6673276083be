Songea-WCE interface
====================

``songea_wce`` takes beats of four blocks from the data-set formatter, sends
32 byte lanes to the write driver and is configured over the controller's
register ring. It has two clocks: clk for the data path and the four
partitions, and ring_clk for the ring node alone. Every transfer is sampled
at a rising edge of its clock. Where a section counts edges, edge n is the
nth rising clk edge after the event that the section names. The cycle
counts are read from the RTL and were not measured in a run. The function
behind the ports is given in the specification (doc/spec.rst).


Top ports
---------

The reset column gives an output's value while its domain's reset is
asserted. ``in_ready``, ``out_valid``, ``ring_out_valid`` and
``pwr_off_ack`` take it as soon as the reset asserts, and the other
outputs at the first clock edge in reset.

=================== ===== ==== ========= =====================================
port                width dir  reset     meaning
=================== ===== ==== ========= =====================================
clk                 1     in             core clock, 850 MHz
rst_n               1     in             core reset, active low, asserted
                                         asynchronously
ring_clk            1     in             ring clock, 50 MHz, asynchronous to
                                         clk
ring_rst_n          1     in             ring reset, active low, asserted
                                         asynchronously
in_valid            1     in             a beat is offered
in_ready            1     out  0         the beat is taken at an edge where
                                         both are high
in_data             256   in             four blocks, place b in bits
                                         64b+63:64b
in_track            20    in             track tag of place b in bits
                                         5b+4:5b
in_lane_valid       4     in             place b holds a block
in_last             4     in             the block of place b ends its data
                                         set
out_data            256   out  undefined byte of lane k in bits 8k+7:8k
out_valid           32    out  0         lane k sends its byte in this cycle
out_credit          32    in             one credit returned to lane k
ring_in_valid       1     in             ring byte valid, on ring_clk
ring_in_data        8     in             ring byte
ring_out_valid      1     out  0         ring byte valid, on ring_clk
ring_out_data       8     out  0x00      ring byte
pwr_off_req         1     in             request to switch VDD_SW off, a
                                         level, asynchronous
pwr_off_ack         1     out  1         high while VDD_SW may be off
scan_en             1     in             scan shift enable
test_mode           1     in             test mode, opens the clamps
scan_in             48    in             chain inputs
scan_out            48    out  0 (RTL)   chain outputs
=================== ===== ==== ========= =====================================

``scan_in[10p+j]`` and ``scan_out[10p+j]`` are chain j of partition p (p = 0
to 3, j = 0 to 9), bits 40 to 46 are the top's chains on clk and bit 47 is
its chain on ring_clk. In the RTL the chains are not stitched, so every
``scan_out`` bit is 0. The chains of the netlists are described in the
integration notes (doc/integration.rst, Scan).

Formatter interface
~~~~~~~~~~~~~~~~~~~

A beat is transferred at an edge at which ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` is a register output, gated by the core reset
synchroniser, and does not depend on ``in_valid``. Place b of a beat holds a
block when ``in_lane_valid[b]`` is high. Bits 4:3 of its tag select the
partition p and bits 2:0 the local track t, so the tag is the global track
8p + t. A beat with no place valid is taken and has no effect. The blocks of
a track must arrive in order. A beat may carry any mix of tracks, several
blocks of one track included, and these are taken in place order.

``in_ready`` is high in a cycle exactly when the core reset synchroniser is
released and all of these held in the cycle before:

- the clk domain had taken the configuration from the ring since the core
  reset (PWR_STATUS.CFG_VALID), and its copy of CTRL.ENABLE was 1,
- the register after the clk synchroniser of ``ring_rst_n`` was released,
- the power controller was on, or in its last cycle before the clamps open,
  and the synchronised ``pwr_off_req`` was low,
- no MBIST test was running and no MBIST start was being checked,
- every partition's block FIFO had room.

Each partition's block FIFO holds two blocks for each place of a beat. For
partition p and place b, let U be the number of blocks from place b for p
that were taken at or before the edge that began the cycle and had not yet
moved into p's port register. The FIFOs have room when, for every p and b,
U plus 1 (if ``in_ready`` was high in that cycle) is at most 1. A beat taken
at the end of a cycle in which ``in_ready`` is high therefore always finds
room.

A block taken at edge n enters its FIFO at edge n+1 and can move into the
partition's port register from edge n+3 on. The partition can take it at
edge n+4 at the earliest. Each partition takes its blocks in the order in
which they were taken at this port, and the partitions are independent of
each other.

After a core reset ``in_ready`` stays low at least until the clamps open, at
edge 22 after ``rst_n`` rises, and until the clk domain has taken its first
configuration update from the ring.

A ring reset takes ``in_ready`` low at the second clk edge after
``ring_rst_n`` asserts, so beats can still be taken at the first two edges.
The clk synchroniser of ``ring_rst_n`` is released at edge 2 or 3 after
``ring_rst_n`` rises and a register follows it, so ``in_ready`` can rise at
edge 4 or 5. ``trk_room`` is low over the same span.

Write driver interface
~~~~~~~~~~~~~~~~~~~~~~

Lane k carries global track k. It sends a byte by holding ``out_valid[k]``
high for one cycle with the byte on ``out_data[8k+7:8k]``, and
``out_data`` keeps that byte until the lane's next one. The bytes follow
the track's bit stream (specification, Encoded-bit buffers) in order, and
stream bit 8m + j is bit j of the lane's byte m. A lane sends only bytes of
complete words, so after a codeword marked last it sends the zero bits that
complete the word. A lane sends at most one byte in eight cycles.

Each lane keeps a 4-bit credit count. A byte costs one credit when the lane
reads it from its buffer, at the edge before the one at which its
``out_valid`` rises. A pulse of one cycle on ``out_credit[k]`` returns one
credit at the edge that samples it, and a level held for n cycles returns n
credits. A lane reads a byte only while its count is above zero. The write
driver must return exactly one credit for each byte that it has taken. A
credit that would take the count above 15 is dropped, the count stays at 15
and LANE_STATUS.CREDIT_ERR is set. A credit returned at a count of 15 at
the edge of a byte's read leaves the count at 15 and is no error. In
release 1.0 the count wraps from 15 to 0 instead, and the lane stops until
the next core reset.

The count is 0 after a core reset. It is loaded from the clk copy of
LANE_CREDIT at the edge after the one at which the clk domain takes its
first configuration update following the reset, and only then, so a later
write of LANE_CREDIT has no effect until the next core reset. A LANE_CREDIT
of 0 at that load stops every lane until the next core reset. Credits
returned before the load are lost. From edge 4 after ``rst_n`` rises, when
the clk logic has left reset, the count takes them as it does after the
load, so a sixteenth credit sampled between edge 4 and the load is dropped
and sets CREDIT_ERR. ``out_valid`` is 0 while ``rst_n`` is
asserted, and ``out_data`` is undefined after a core reset until the lane's
first byte. The write driver must reset its lane buffers and its credit
state with ``rst_n``.

After a core reset the clk domain never takes a request toggle that stands
when the reset ends, whatever its value. The core reset synchroniser
releases the clk logic at edge 3 after ``rst_n`` rises, and both stages of
the request synchroniser are held in reset until then. At edges 4 to 6 the
acknowledge takes the synchronised toggle without a transfer, except at an
edge where the register after the clk synchroniser of ``ring_rst_n`` is
asserted. From edge 7 on a change of the toggle is a transfer. The first
update after a core reset is therefore one that the ring begins when it
sees the copy invalid, some ring_clk cycles after the reset, and a second
can follow when its acknowledge returns. An update is taken at edge 7 at
the earliest and the count loaded at edge 8, so credits sampled at edge 8
or before are always lost. The copy is marked invalid at edge 2 after
``rst_n`` falls. Unless a register write is waiting for its transfer, the
ring begins the update at the fourth ring_clk edge after that or later, so
the count is loaded at least three ring_clk cycles after edge 2 of the core
reset.

Power interface
~~~~~~~~~~~~~~~

``pwr_off_req`` and ``pwr_off_ack`` are levels. The request passes a
two-stage synchroniser on clk, and the acknowledge is a register output that
is also forced high while ``rst_n`` is asserted. The board raises
``pwr_off_req`` and holds it until ``pwr_off_ack`` rises, drops VDD_SW only
while ``pwr_off_ack`` is high, lowers the request once VDD_SW is restored and
stable, and raises it again only after ``pwr_off_ack`` has fallen. clk must
run throughout.

For a power-down, edges are counted from the first edge that samples
``pwr_off_req`` high.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - edge
   * - last beat that ``in_ready`` takes, last block that a partition
       takes, and a search can still start in the cycle that ends here
     - 3
   * - ``in_ready``, ``trk_room`` and ``blk_valid`` low
     - from 3 on
   * - clamps close, after the first cycle past edge 3 in which every
       partition is idle, no codeword is on ``cw_valid`` or in a packer and
       no MBIST test runs
     - 4 to 64, or up to 2,568 when an MBIST test runs
   * - partition reset asserts, held blocks and partial words dropped
     - one after the clamps close
   * - ``pwr_off_ack`` rises
     - two after the clamps close, so 6 to 66, or up to 2,570

For a power-up, edges are counted from the first edge that samples
``pwr_off_req`` low while ``pwr_off_ack`` is high. The partition reset
releases at edge 19. At edge 20 the clamps open, ``pwr_off_ack`` falls and
``in_ready`` may rise.

A core reset puts the power controller in the off state. The clamps close
and the partition reset asserts at the first edge in reset. Counted from the
rise of ``rst_n``, the controller reads the synchronised request at edge 5.
With the request high it stays off. With it low the partition reset releases
at edge 21, and at edge 22 the clamps open and ``pwr_off_ack`` falls.


Register ring
-------------

A packet is three bytes on consecutive ring_clk cycles with
``ring_in_valid`` high, and packets are separated by at least one cycle with
``ring_in_valid`` low. A byte that follows an idle cycle is the first byte of
a packet. Bytes after the third, while ``ring_in_valid`` stays high, pass the
node unchanged and have no effect on it.

====== ==================== =============================================
byte   bits                 content
====== ==================== =============================================
0      7:6                  op: 00 write request, 01 read request,
                            10 write done, 11 read response
0      5:0                  node number
1      7:0                  register address
2      7:0                  data
====== ==================== =============================================

The node number of Songea-WCE is 0x15, so its first bytes are 0x15 (write
request), 0x55 (read request), 0x95 (write done) and 0xD5 (read response).
Every byte is passed on to ``ring_out_valid`` and ``ring_out_data`` one ring
cycle after it arrives. A request to node 0x15 is answered in place. A write
request updates the register and leaves as write done with its data
unchanged. A read request leaves as read response with the register value as
its data. Packets for other nodes and responses pass unchanged. A request to
node 0x15 that is shorter than three bytes leaves with its op changed,
because the first byte is passed on before the length is known, and has no
effect.

``ring_out_valid`` falls as soon as ``ring_rst_n`` asserts, so a packet
passing the node is cut. The node takes bytes again from the third ring_clk
edge after ``ring_rst_n`` rises, and the byte at that edge starts a packet.

Registers
~~~~~~~~~

The reset column is the value read after ``ring_rst_n``. Bits that the
table does not name read as 0, and writes to them have no effect.

======= =============== ====== ======= =========================================
address name            access reset   content
======= =============== ====== ======= =========================================
0x00    ID              RO     0x57    identification
0x01    W_RDS           RW     0x04    bits 3:0, weight of the peak running
                                       sum
0x02    W_RUN           RW     0x02    bits 3:0, weight of the longest run
0x03    W_PAR           RW     0x01    bits 3:0, weight of odd parity
0x04    LANE_CREDIT     RW     0x08    bits 3:0, credits of each lane
0x05    CTRL            RW     0x01    bit 0 ENABLE, the formatter port may
                                       take beats
0x08    MBIST_CTRL      WO     0x00    bit 0 written as 1 starts a test, reads
                                       as 0
0x09    MBIST_STATUS    RO     0x00    bit 0 RUNNING, bit 1 DONE, bit 2 PASS,
                                       bit 3 REFUSED
0x0A    MBIST_FAIL0     RO     0x00    fail bits of SRAMs 0 to 7
0x0B    MBIST_FAIL1     RO     0x00    bits 3:0, fail bits of SRAMs 8 to 11
0x0C    PWR_STATUS      RO     0x00    bit 0 PART_ON (clamp flop set), bit 1
                                       ACK (``pwr_off_ack``), bit 2 CFG_VALID
0x0D    LANE_STATUS     RO     0x00    bit 0 CREDIT_ERR, a credit was dropped
                                       on some lane (release 1.1)
0x10    DROP_LO         RO     0x00    dropped blocks, bits 7:0
0x11    DROP_HI         RO     0x00    dropped blocks, bits 15:8
0x12    COMMIT_LO       RO     0x00    committed codewords, bits 7:0
0x13    COMMIT_HI       RO     0x00    committed codewords, bits 15:8
======= =============== ====== ======= =========================================

Every other address (0x06, 0x07, 0x0E, 0x0F and 0x14 to 0xFF) reads as 0
and ignores writes, as do the RO registers. A write of bit 0 as 0 to
MBIST_CTRL has no effect.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The RW registers are held in the ring node, and a read returns the node's
value. The clk domain works with its own copy, which a configuration
transfer brings over. A write to an address from 0x01 to 0x05, or a start
written to MBIST_CTRL, begins a transfer at the next ring_clk edge with the
values of that moment. When a transfer is still waiting for its
acknowledge, the next one begins when the acknowledge returns, with the
values of that moment. The clk copy changes at the third or fourth clk edge
after the ring_clk edge that begins a transfer. The ring also sends a
transfer when its own reset ends and while the clk copy is marked invalid
after a core reset. The transfer at the end of the ring reset never carries
a start, so a start written before it begins goes in the next transfer. The clk copy equals the ring's registers within six
ring_clk cycles (120 ns) of the end of the later of the two resets.

New weights reach a search only at the start of a slot. A change of ENABLE
reaches ``in_ready`` at the edge after the clk copy changes. LANE_CREDIT is
used only at the load that follows a core reset.

Status copies
~~~~~~~~~~~~~

Registers 0x09 to 0x13 are copies of clk-domain status. The clk domain
sends its status in a continuous series of transfers, a new copy every three
or four ring_clk cycles, so a value read was sampled at most eight ring_clk
cycles before the read's data byte. The copy reads as 0 after ``ring_rst_n``
until the first transfer after it. That first transfer can carry status
that the clk domain sampled as the ring reset began, so after a ring reset the
bound of eight cycles holds from the second transfer on. During a core reset, and until the first transfer after it, a
read returns either the status from before the reset or 0 in every bit.
DROP, COMMIT and CREDIT_ERR are cleared by ``rst_n`` alone. DROP and COMMIT
count modulo 65,536 and are read one byte at a time, so the two bytes of a
count can come from different copies. DROP counts the blocks discarded by
power-downs, and COMMIT the codewords of all four partitions. CREDIT_ERR
is set at the edge after a lane drops a credit, on any of the 32 lanes, and
stays set until the next core reset.

MBIST
~~~~~

A write of bit 0 as 1 to MBIST_CTRL requests a test. The request reaches the
clk domain with a configuration transfer, and the test starts at the next
clk edge if all of these hold:

- the partitions are on (PART_ON) and the synchronised ``pwr_off_req`` is
  low,
- the clk copy of the configuration was valid (CFG_VALID) before the
  transfer that carries the start, so a start in the first transfer after
  a core reset is refused,
- no block is held in the beat register, the block FIFOs, the port
  registers or the partitions,
- every encoded-bit buffer is empty, with no partial word open and no packer
  or lane access in progress.

Otherwise the start is refused, REFUSED is set and the test does not run.
A start that arrives while a test runs is ignored and sets nothing. A start
takes ``in_ready``, ``trk_room`` and ``blk_valid`` low for at least one
cycle, even when it is refused.

A test runs March C- on all 12 SRAMs (specification, MBIST) and takes 2,565
clk cycles (3.02 us) from its start, with RUNNING high. At its end DONE is
set, PASS is set if no SRAM read a wrong word, and MBIST_FAIL0 and
MBIST_FAIL1 have a bit set for each SRAM that did. DONE, PASS, REFUSED and
the fail bits stay until the next accepted start, which clears them, or
until a core reset, which also ends a running test. SRAM numbers are 2p + b
for window bank b of partition p and 8 + p for the encoded-bit buffer of
partition p.

Because of the status copy, a read of MBIST_STATUS within twelve ring_clk
cycles of the start's data byte may still show the previous test. From then
on the test has been refused if REFUSED reads 1, runs while RUNNING reads 1,
and has ended when DONE reads 1 after RUNNING was seen.


Partition ports
---------------

=============== ===== ==== ===== ===================================================
port            width dir  reset meaning
=============== ===== ==== ===== ===================================================
clk             1     in         core clock
rst_n           1     in         synchronous reset, active low, from the power
                                 controller
blk_valid       1     in         a block is offered
blk_ready       1     out  0     the block is taken at an edge where both are high
blk_track       3     in         local track
blk_last        1     in         the block ends its data set
blk_data        64    in         the block's data
cw_valid        1     out  0     a codeword is committed, one cycle
cw_track        3     out  0     its local track
cw_seed         3     out  0     its seed
cw_last         1     out  0     its block ended a data set
cw_data         67    out  0     the codeword, c[0] in bit 0
trk_room        8     in         track t may start a search
part_idle       1     out  1     no search runs or is about to start
cfg_w_rds       4     in         weight of the peak running sum
cfg_w_run       4     in         weight of the longest run
cfg_w_par       4     in         weight of odd parity
bist_en         1     in         the MBIST owns both window SRAMs
bist_op         2     in         00 none, 01 write, 10 read and compare
bist_addr       8     in         SRAM address
bist_bg         1     in         data bit written, or expected, in every bit
bist_fail       2     out  0     bank b read a word that differs from the expected
scan_en         1     in         scan shift enable
test_mode       1     in         test mode
scan_in         10    in         chain inputs
scan_out        10    out  0     chain outputs, 0 in the RTL
=============== ===== ==== ===== ===================================================

Every output is a register output and reaches the top through a clamp. The
outputs take their reset values at the first edge with ``rst_n`` low.

The partition runs slots of 40 cycles (``CANDIDATES`` = 16, the build value)
from the end of its reset. Slot 0
begins in the first cycle with ``rst_n`` high, and slot s belongs to local
track s mod 8. A search for track t starts in the first cycle of t's slot
if, in that cycle, ``trk_room[t]`` is high and ``bist_en`` was low in it and
in the cycle before, and if in the last cycle of the slot before, counting a
block written in that cycle, the window of t held block i+2, or block i+1
marked last, or block i marked last. The weights are sampled at the edge
that ends every slot's first cycle, whether a search runs or not, and the
search uses them throughout.

``blk_ready`` does not depend on ``blk_valid``. It is high while the input
register is empty, except in the first cycle with ``rst_n`` high, so a block
is taken at most every second cycle. The held block is written to its window
in the first cycle in which ``bist_en`` is low and was low in the cycle
before, the track's window holds fewer than 64 blocks and the search does
not read the block's bank, and ``blk_ready`` rises at the edge of that
write.

``cw_valid`` is high for one cycle, in the first cycle of the slot after the
search, and ``cw_track``, ``cw_seed``, ``cw_last`` and ``cw_data`` keep their
values until the next codeword. It needs no answer, because a search starts
only while ``trk_room`` reserves room for its codeword. A partition gives at
most one codeword in a slot.

``part_idle`` is low in every cycle of a search and in the cycle before a
search's first cycle. It is also low in the last cycle of a slot and in the
first cycle of the next, each if, in the cycle before it, the next slot's
track had a block in its window or input register or took one at the edge
that ended that cycle, whether a search then starts or not.

A ``bist_op`` given in cycle n while ``bist_en`` is high is applied to both
banks in cycle n+1, and a read's mismatch shows on ``bist_fail`` in cycle
n+3 for one cycle. ``bist_op`` is ignored while ``bist_en`` is low.
``bist_en`` may rise only while the partition holds no block, since the test
overwrites both window SRAMs.


Where requests meet
-------------------

Each row names a case in which two requests meet on one register, port or
SRAM, and gives its outcome. Where the order is free, the row says so.

Blocks and windows
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - window write and search read on one bank
     - The write waits for a cycle in which the search does not read its
       bank. The read is never held.
   * - window write to a full window
     - The block waits in the input register with ``blk_ready`` low, which
       also holds the blocks behind it in that partition's FIFO.
   * - window write and commit of one track in one cycle
     - The write sees the window as it was before the commit, so a write to
       a full window waits one more cycle.
   * - window write in the last cycle of a slot, for the next slot's track
     - The block counts for the next slot's search.
   * - two blocks of one track in one beat
     - The partition takes them in place order, one at most every second
       cycle.
   * - blocks for different partitions
     - The order between partitions is free. Each partition takes its own
       blocks in the order of the formatter port.
   * - a block offered when the top stops sending
     - ``blk_valid`` falls without a transfer (power-down, MBIST start). The
       block stays in the port register until sending resumes or a
       power-down drops it.
   * - weights changed during a search
     - The search uses the clk copy at the edge that ends its slot's first
       cycle. A copy that changes at that edge reaches the next slot.

Buffers and lanes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - packer and a lane on the buffer's port in one cycle
     - The packer takes the port, and the lane waits for its next turn,
       eight cycles later. The packer holds the port for four cycles a
       codeword, so a lane that has a credit and a byte of a complete word
       in cycle n reads the byte by cycle n+16.
   * - several lanes on the buffer's port
     - The port is offered to the buffer's eight lanes in a fixed rotation,
       one lane a cycle. A lane with nothing to send leaves its cycle
       unused.
   * - a buffer word read and written in one cycle
     - Cannot occur. The SRAM serves one access a cycle (MBIST, then the
       packer, then the lane of the turn), and a lane reads only complete
       words, which the packer no longer writes.
   * - codeword and byte of one track
     - A lane sends only complete words, so it never reads the word that the
       packer merges.
   * - a codeword while its packer is busy
     - Cannot occur. A partition gives at most one codeword in 40 cycles,
       and the packer is busy for 20 cycles after it takes one.
   * - credit returned at the edge of a byte's buffer read
     - The count is unchanged.
   * - credit returned in the byte's ``out_valid`` cycle
     - The count rises by one, since the byte's credit was taken at the
       edge before.
   * - credit returned at a count of 15
     - The credit is dropped, the count stays at 15 and CREDIT_ERR is set
       (release 1.0: the count wraps to 0 and the lane stops).
   * - credit returned at a count of 15 at the edge of a byte's read
     - The count stays at 15, and CREDIT_ERR is unchanged.
   * - credit returned before or at the credit load
     - The credit is lost, and the count takes LANE_CREDIT.
   * - bytes of different lanes
     - The order between lanes is free.

Register ring and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ring write of a register while a transfer is in flight
     - The ring register changes at the write's data byte. The clk copy
       keeps the value in transfer and takes the new one with the transfer
       that begins when the acknowledge returns.
   * - several writes while a transfer waits for its acknowledge
     - One transfer carries them all, with the last value of each register.
       Starts are carried as a toggle, so an even number of starts written
       in that time cancels and an odd number gives one start.
   * - ring read of a status register at the ring edge that updates its copy
     - The read returns the copy from before the update, and the next read
       returns the new one.
   * - ring read of an RW register before its transfer has been taken
     - The read returns the ring's value, which the clk copy does not yet
       hold.
   * - ``CTRL.ENABLE`` cleared while beats are in flight
     - ``in_ready`` falls at the edge after the clk copy changes. Beats
       already taken are distributed, searched and sent as usual.
   * - the two bytes of DROP or COMMIT
     - Each byte is read from the copy current at its own read, and the two
       copies may differ.

MBIST runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - start while a block or a codeword is held, a buffer is not empty, the
       partitions are off or the configuration is invalid
     - Refused. REFUSED is set, and ``in_ready``, ``trk_room`` and
       ``blk_valid`` are low for one cycle.
   * - start while a test runs
     - Ignored. The test goes on and REFUSED is not set.
   * - start and a power-down request
     - Refused if the synchronised request is high in the start's cycle.
       Otherwise the test runs to its end and the power-down follows.
   * - start and a beat at the same edge
     - The beat is taken, and its blocks wait in their FIFOs and port
       registers until the test ends.
   * - test and the formatter port
     - ``in_ready`` is low for the whole test and may rise at the edge after
       the one that ends it.
   * - test and the lanes
     - The lanes do not read their buffers during a test, which are empty
       when it starts.

Power and resets
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - power-down and a search in flight
     - The search commits and its codeword is packed before the clamps
       close. No search starts after edge 3.
   * - power-down and blocks taken
     - Every block taken at the formatter port and not committed when the
       clamps close is dropped and added to DROP, including the blocks of a
       beat taken at edge 3.
   * - power-down and the lanes
     - The lanes keep sending complete words throughout. A partial word is
       discarded, and the track's next codeword begins a new word.
   * - power-down and an MBIST test
     - The power-down waits for the end of the test.
   * - request lowered before ``pwr_off_ack`` rises
     - The power-down completes and ``pwr_off_ack`` rises, and a full
       power-up follows, so the acknowledge stays high for at least 18
       cycles.
   * - request raised again before ``pwr_off_ack`` falls
     - The power-up completes, the clamps open and ``pwr_off_ack`` falls at
       edge 20, and the power-down then runs, so the acknowledge is low for
       at least four cycles.
   * - power-down requested while ``rst_n`` is asserted
     - ``pwr_off_ack`` stays high throughout. The controller reads the
       request at edge 5 after ``rst_n`` rises and stays off.
   * - core reset during a power-down or power-up
     - The controller starts again from the off state with the clamps
       closed and ``pwr_off_ack`` high, and follows the request as after
       any core reset.
   * - core reset alone
     - The clk domain returns to its reset state as the specification gives
       (Clocks and resets). The ring keeps its registers and answers
       packets throughout.
   * - ring reset alone
     - The ring registers take their reset values, and the clk copy takes
       them with the ring's update after the reset. Lane credit counts and
       MBIST tests are unaffected. ``in_ready`` and ``trk_room`` are low
       from the second clk edge after ``ring_rst_n`` asserts until edge 4 or
       5 after it rises (Formatter interface).
   * - ring reset during a configuration transfer
     - The clk copy takes either the values in transfer or the ring's reset
       values, then the reset values with the ring's update. A start carried
       by the interrupted transfer may be lost.
   * - core reset during a configuration transfer
     - The clk copy returns to its reset values and is marked invalid, then
       takes the ring's values with the first transfer after the reset. A
       start carried by that transfer is refused, since the configuration
       is still invalid when it arrives.
   * - ring reset as a core reset ends
     - The clk copy takes the ring's reset values when the register after
       the clk synchroniser of ``ring_rst_n`` is released, or with the
       ring's update after its reset. No start is taken from those values,
       so MBIST_STATUS keeps the value that the core reset left.
   * - reset of either domain during a status transfer
     - The status registers read as given under Status copies until the
       first status transfer after the reset.
