Songea-WCE design review
========================

The plan of Songea-WCE was reviewed before design work by reviewers who had
no part in it and were given only the requirements and the plan. They
worked concrete cases through it (area and pin counts against the
floorplan, timing budgets, the clock and power plans and the design's own
hazards), recomputed its budgets and reported only faults that they could
show. The plan was then fixed, and this table keeps the result in rows R1
to R11.

A second review of the specification gave rows S1 to S6, whose fixes are in
the specification. Rows F1 to F9 come from cases worked through the
specification as it stands now, and their fixes are in the specification.
Rows F10 to F16 come from the physical design runs, F17 to F19 from
reading the interface against the RTL, and F35 to F37 from resets worked
through the top's RTL at every time within a clk cycle. Later work that changes
the architecture is reviewed in the same way. Rows E1 to E5 come from a
review of ECO 1 (lane credit overflow, release 1.1) before its patch was
written, in which the change was worked through the interface, the status
transfer, the resets and the credit load, partly in simulation of the
planned RTL.

The bench runs named below are those of tb/wce_tb.sv. The project's own
checks are the floorplan check (scripts/check_floorplan), the bump-map
check, the utilization check, the scan shift simulation and the four-state
power-down simulation.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 32 18

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - The partition core was sized at exactly 54% of 25,000 x 0.10 um2 of
       synthesized cells. About 3,500 named flops alone take half that area
       as scan flops, and scan, clock tree, repair and hold buffers add 25
       to 40%, so the routed partition would have read well over 60%.
     - The core is sized for the routed content as (1.35 x synthesized cell
       area + taps + 2 x 702) / 0.54, first 10,200 um2 (140 x 73 um) in a
       600 x 120 um die. The outline is derived again from each synthesis
       and fixed from the first routed partition.
     - utilization check on every placed and routed partition, floorplan
       check
   * - R2
     - high
     - With VDD_SW off the partitions' MBIST fail bits passed through clamps
       that force 0, so eight unpowered SRAMs read as passing. A power-down
       during a run also lost a latched fail.
     - The fail bits clamp to 1 through OR2 gates and are held sticky in
       the top. A start with the partitions off is refused and sets
       REFUSED, and a power-down waits for the end of a run.
     - mbist, on the RTL and the final netlist, with a start while the
       partitions are off, a power-down requested mid-run and a fault in
       one partition SRAM that must fail that SRAM alone
   * - R3
     - high
     - The partitions' scan outputs left through clamps whose enable flop
       is itself on a top chain. In shift the flop takes the passing bits,
       so the partition chains read half zeros.
     - ``test_mode`` opens every clamp.
     - scan shift simulation, with the clamp flop's chain loaded with
       alternating bits
   * - R4
     - high
     - ``in_ready`` followed FIFO space alone, so after ``pwr_off_ack``
       the formatter could push blocks into logic in reset. FIFO blocks and
       packer residues survived the power cycle and shifted the next data
       set by up to 63 bits on a lane.
     - ``in_ready`` is low from the synchronised request until the clamps
       open. The FIFOs and partial words are discarded with the windows,
       and the dropped blocks are counted in DROP.
     - pwrdown, with FIFOs and partial words in use at the request, an
       assertion that no beat is accepted from the request until the clamps
       open, and the first data set after power-up checked against the
       model from a clean start
   * - R5
     - medium
     - The clk copy of the configuration was loaded on a toggle edge. After
       a reset of one domain alone the copies agreed or not with the parity
       of earlier writes, so lane credits could differ from the write
       driver's buffer.
     - The clk copy is marked invalid at its reset and the ring sends an
       update whenever it sees it invalid and when its own reset ends. New
       weights reach a search only at a slot start.
     - resets, with each domain reset alone after an odd and an even number
       of configuration writes, checked against ring readback
   * - R6
     - medium
     - ``rst_n`` asserts asynchronously but flops reset at the next edge,
       so ``in_ready`` and ``out_valid`` stayed high for up to a cycle in
       reset. A beat was lost, or a byte went out uncharged and the lane
       gained a credit.
     - ``in_ready``, ``out_valid`` and ``ring_out_valid`` are gated by the
       reset synchroniser's output.
     - resets, with ``rst_n`` and ``ring_rst_n`` asserted mid-transfer at
       several phases, an assertion that no transfer completes at an edge
       in reset, and the credit counts checked after release
   * - R7
     - medium
     - Two blocks were read in one cycle but analysed one a cycle. The SRAM
       output holds a word only in the cycle after its read, so blocks i+1
       and i+2 were scored from stale words or X, and block i was gone by
       the commit.
     - One block is read a cycle, analyser stage 1 takes the word in the
       cycle after its read, block i's base is held for the commit, and a
       window write waits only for the bank being read.
     - window, with writes to the bank being searched and every codeword
       compared with the model. The bench sees only the ports, so no
       assertion yet holds the cycle in which read data is taken; one in
       wce_win is open
   * - R8
     - medium
     - The kit's model of fakeram_256x64 ORs each write into the old word,
       so windows fail from a track's 65th block, buffers from their 33rd
       word, and March C- fails everywhere.
     - The project's own model (tb/fakeram_256x64.v) with a replacing write
       stands for the macro in every simulation.
     - workload, past 64 blocks and 32 buffer words a track, and mbist
       passing on that model
   * - R9
     - medium
     - The flush after a last block can write three buffer words (a 63-bit
       partial word plus 67 bits), but ``trk_room`` reserved room for one
       codeword of two words, so the oldest unsent word was overwritten
       while credits were held back.
     - ``trk_room[t]`` is high only while track t has three free words.
     - credits, with data sets of 22 and 43 blocks a track while the write
       driver withholds credits, and an assertion that no buffer word is
       overwritten before it is sent
   * - R10
     - medium
     - S(C) = 8 + ceil(512 / C) meets the scaled bound of 640 / C cycles
       only for C of 16 or less (C = 20 gives 34 cycles against 32), and
       the two-state select serves only values of C at which a batch spans
       at most two depth-2 states.
     - CANDIDATES is 16 in the build and may be 12, and every scorer picks
       one of the two selected states by a 2:1 mux.
     - workload at C = 16 (FIGURE track_cycles at most 320), and workload
       at C = 12 compared with the model
   * - R11
     - medium
     - The bump columns at x = 25 + 40i put the middle column over the
       middle channel, so a VDD_SW and a VSS bump sat over VDD_AO logic.
     - Columns at x = 40i for the first outline. A pad that overlaps a
       channel carries VSS, and the map is derived again with the outline.
     - bump-map check on every outline, seen once to fail on a map with a
       VDD_SW pad over a channel
   * - S1
     - high
     - Once the SRAM output register was counted a search took 41 cycles,
       so a track came round every 328 cycles and the 32 tracks carried
       5.31 Gb/s against the 5.4 Gb/s target.
     - The SRAM output feeds analyser stage 1 directly in the cycle after
       the read (slot table in Search at C = 16).
     - workload (FIGURE track_cycles), and setup timing of the path from
       the SRAM output into stage 1
   * - S2
     - high
     - A core reset while VDD_SW was off either hung the power handshake or
       opened the clamps onto the unpowered partitions.
     - A core reset puts the power controller in the off state with the
       clamps closed and the partition reset asserted. Two cycles after the
       reset ends a high request is acknowledged at once.
     - pwrdown
   * - S3
     - high
     - An MBIST start while blocks were being written ran March C- over
       buffers that held codewords, so test patterns went to tape.
     - A start is accepted only when the block holds no data, and
       ``in_ready`` is low for the whole run.
     - mbist
   * - S4
     - medium
     - After a reset of one domain the lane credit counts were loaded again
       from LANE_CREDIT while the write driver still held its credits, so
       credits were granted twice.
     - The counts are loaded only at the first configuration update after
       a core reset, and the write driver resets its credit state with
       ``rst_n``.
     - resets
   * - S5
     - medium
     - After a core reset the partitions searched and ``in_ready`` rose
       before the configuration was reloaded, so codewords were chosen with
       the reset weights and beats were taken whatever CTRL.ENABLE held.
     - ``in_ready`` and searches are held off until the first configuration
       update from the ring has been applied.
     - resets
   * - S6
     - medium
     - No partition input stopped new searches for a power-down, so
       ``part_idle`` could be seen between two searches and the clamps
       closed on the next one.
     - Every ``trk_room`` bit is forced low from the start of a power-down,
       and ``part_idle`` is high only while no search is in progress and
       none starts in the next cycle.
     - pwrdown
   * - F1
     - medium
     - A search commits in the last slot before a power-down. Its codeword
       can leave in the first cycle in which ``part_idle`` is high, the
       clamps close one cycle later, and the partition reset and the
       clearing of every packer offset follow one cycle after that. The
       packer still has the read of the partial word, the merge and up to
       three writes ahead of it, so it either leaves a non-zero offset into
       the next data set or stops short of words that the interface says
       are packed.
     - Step 3 of the power-down also waits until every packer is idle, and
       step 5 then clears the offsets.
     - pwrdown, with a commit in the last slot before the clamps close, the
       offsets checked to be zero after power-up and the complete words
       compared with the model
   * - F2
     - medium
     - Flops reset synchronously, but the specification does not keep the
       clock gates open during a reset. After VDD_SW returns, a register
       behind a ``wce_icg`` whose enable stays low through the 16-cycle
       partition reset (a track's committed state, for example) sees no
       edge and keeps its power-up value.
     - Every clock gate's enable is forced high while the reset of its
       domain is asserted.
     - four-state power-down simulation (no unknown after the partition
       reset), pwrdown, resets
   * - F3
     - medium
     - The bump rules hold only at the first outline. At the outline that
       2,500 um2 of synthesized cells would give (partitions 133.1 x
       67.5 um, die 572 x 115 um) the pad at x = 560 reaches into the east
       margin, which is VDD_AO, and with that pad on VSS partition 3 keeps
       only two VDD_SW pads.
     - A pad that is not wholly over the strip or over one partition
       carries VSS, every pad lies wholly on the die, and every partition
       has at least three VDD_SW pads (Power grid and bumps).
     - bump-map check on every outline
   * - F4
     - low
     - In pdoff the clamp flop is held at 0, but the clamps open on the
       clamp flop or ``test_mode``. With ``test_mode`` left free the
       partition outputs are still timed into the top.
     - The func and pdoff modes set ``scan_en`` and ``test_mode`` to 0 by
       case analysis, and pdoff also sets the clamp flop to 0.
     - timing in pdoff, in which no path may start at a partition output
   * - F5
     - low
     - A beat is offered at the edge at which an MBIST start is accepted.
       ``in_ready`` is still high because the FIFOs are empty, so the beat
       enters a FIFO in the first cycle of the run, against the rule that a
       start is accepted only when the block holds no data.
     - A beat accepted at the start edge stays in its FIFO until the test
       ends. No block is written to a window while ``bist_en`` is high, and
       ``in_ready`` is low from the cycle after the start.
     - mbist, with a beat offered at the start edge
   * - F6
     - low
     - The board lowers ``pwr_off_req`` before ``pwr_off_ack`` rises, for
       example during an MBIST run that holds the power-down. Power-up
       starts only when the request falls in the off state, so the
       partitions stay off with ``pwr_off_ack`` high.
     - Power-up starts whenever the synchronised request is low in the off
       state, as already stated for the off state after a core reset.
     - pwrdown, with the request withdrawn before the acknowledge
   * - F7
     - low
     - A core reset while VDD_SW is off and the request is high. The
       specification does not give ``pwr_off_ack`` during the reset and
       the two cycles after it, and if it falls the board sees the
       acknowledge drop while the rail is off and its request stands.
     - ``pwr_off_ack`` is high in the off state, including during and
       after a core reset.
     - pwrdown, resets
   * - F8
     - low
     - LANE_CREDIT holds 0 at the first configuration update after a core
       reset. Every lane is loaded with no credit and never sends, the
       buffers fill, every ``trk_room`` bit falls and the formatter port
       stalls until the next core reset, since a later write of
       LANE_CREDIT is not loaded.
     - The interface states the outcome. A LANE_CREDIT of 0 at that update
       stops every lane until the next core reset, so software must write
       the credits before it releases the formatter.
     - credits
   * - F9
     - low
     - The plan placed the formatter and lane pins but not the clock,
       reset, ring, power handshake and test pins.
     - The pin table in Floorplan places them.
     - floorplan check (pin edges and layers)
   * - F10
     - medium
     - The search latency. Three more register stages in the analyser and
       compare-select close placed timing, but put the commit in cycle 2
       of the next slot, so a search takes 43 cycles from window read to
       commit, over the 40-cycle bound.
     - Not adopted (run 010); timing is closed by repair with SLVT cells
       and path repair instead (run 012).
     - run 010, run 012
   * - F11
     - medium
     - The top's tree builder balanced each partition as a macro sink from
       its views' clock tree path, overstated it and strung 194 delay
       buffers ahead of the register tree.
     - The partitions' clock pins join the first net below the root after
       the tree is built (Clock trees and routing).
     - run 011, flat timing
   * - F12
     - low
     - The bench sees only the top's ports, so it cannot tell when a block
       is offered at a partition's block port. A distribution that offered
       blocks during the power-down drain passed all twelve runs.
     - The distribution already holds ``blk_valid`` low from the cycle
       after the synchronised request until the clamps open. A checker
       (tb/wce_part_watch.sv) bound into every partition of the top's bench
       now asserts it at the block port that ``u_dist`` drives. Sign-off's
       bench may not bind into the design, so the bound runs are the
       project's own.
     - make check-part-ports (every run of the bench with the checker bound), and
       make check-dist-drain-bad, in which the pwrdown run fails on a
       distribution patched to keep sending during the drain
   * - F13
     - high
     - The top's tree joins move a late register to a nearer leaf, and
       moved 16 registers behind the lane clock gates of two lanes onto
       the ungated tree, so that they loaded every cycle (run 018).
     - Only a register whose clock reaches the root through buffers alone
       moved. The planned tree of run 020 moves no register between
       branches: each register stays on its own head or gate.
     - sign-off equivalence and gatesim, run 019; the tree stage's check
       for unclocked pins, run 020
   * - F14
     - medium
     - The top's tree builder takes the clock gates for macro sinks and
       balances the register tree against their branches with delay
       buffers. The ungated registers arrive about 45 ps after the gated
       ones at SS, and the setup and hold misses of the top run between
       the two (runs 018, 019).
     - The top's tree is planned (Clock trees and routing): a trunk of
       equal taps, heads for ungated registers and for gates, gated heads
       moved up the trunk, and every group padded to one measured target.
     - sign-off slack and clocks, flat timing, run 020
   * - F15
     - medium
     - The partition core was sized for a growth of 1.35 from synthesized
       to routed cells. The routed partition grew by 1.322 and read 52.7%
       against the 54% target, so the die was 1.9% larger than needed.
     - The core is sized from the routed growth of run 019, and the final
       utilization is held to 53.5 to 54.5%.
     - floorplan check on the final database, with a bad case on each
       side (make check-floorplan-final-bad)
   * - F16
     - medium
     - Placed at the centre of their registers, two clock gates stood on
       one spot, and the tree builder left one of them unclocked (one gate
       of 68 registers, found in a trial of the planned tree).
     - Placement is legalized before the tree, and the tree stage stops
       on any register or gate left without a clock.
     - the top's tree stage
   * - F17
     - medium
     - The specification holds ``in_ready`` and ``trk_room`` low while the
       ring node is in reset. The RTL has no such term
       (rtl/songea_wce.v), so beats are taken during a ring reset and
       ENABLE falls back to 1 in the clk domain.
     - ``ring_rst_n`` reaches the clk domain through a reset synchroniser
       and a register, whose output gates the ``in_ready`` register and
       ``trk_room`` (row F36). Both are low from the second clk edge after
       ``ring_rst_n`` asserts until edge 4 or 5 after it rises.
     - bench run resets (a ring reset in mid-traffic with beats offered
       throughout), with the formatter rule at every edge of every run and
       the ``trk_room`` rule in make check-part-ports. Without the term the
       resets run fails (make check-reset-bad).
   * - F18
     - low
     - A MBIST start that arrives with the first configuration update
       after a core reset is dropped without setting REFUSED, since the
       start pulses only with a valid configuration (rtl/wce_cfg.v), and
       the refusal term for an invalid configuration can never act.
     - The clk side's start reference is cleared by the ring reset alone
       and kept over a core reset, and the start no longer waits for a
       valid configuration (rtl/wce_cfg.v). A new start in the first update
       is seen and refused (row F35), and an unchanged toggle starts
       nothing.
     - bench run mbist (a start whose transfer a core reset overtakes,
       expecting REFUSED). Without the change the mbist run fails (make
       check-reset-bad).
   * - F19
     - low
     - ``part_idle`` also falls in the last and first cycle of a slot
       whenever the next track holds a block, with no search started
       (rtl/wce_slot.v). Safe for the power-down order, but not the
       specification's definition. ``blk_ready`` is low in the first cycle
       after the partition reset with the input register empty.
     - Closed. The specification (Window, Commit) now gives both as the
       RTL and the interface do. The power-down order rests only on
       ``part_idle`` being low in a search and in the cycle before it.
     - the partition port checker (tb/wce_part_watch.sv), which checks
       both rules and allows the one cycle
   * - F20
     - low
     - The outline derivation rounded the rows up and took the partition
       width from the area, so at a growth of 1.301 the die came out at
       4.974:1 instead of 5:1 (769.176 x 154.630 um).
     - The rows are rounded to the nearest pair and the width is taken
       from the 5:1 die. The top sets the die width to five times its
       height and widens its edge margins to fit, stopping if a margin
       falls under 5.184 um.
     - the floorplan stages' outline lines, run 021
   * - F21
     - medium
     - An SRAM's clock pin joined the register leaf nearest to it, whose
       buffer stood 50 um away, and the leaf's other clock pins slowed to
       88.8 ps at TT (run 020, limit 60 ps).
     - Each SRAM gets a buffer of its own beside the macro, fed from the
       net above that leaf (flow/cts.tcl).
     - sign-off clocks check of the partition, run 021
   * - F22
     - medium
     - The flow's own timing read the partition's reset paths at +4.4 ps
       where sign-off read -0.755 ps, and the top's routed paths within a
       picosecond of sign-off, so a repair to zero slack leaves misses.
     - The partition's repair at global route keeps 10 ps of setup margin,
       the Vt swap stage swaps every path within 8 ps, and the top's repair
       at global route keeps 10 ps.
     - sign-off slack at both levels, run 021
   * - F23
     - medium
     - The Vt swap stage undid every round while hold already stood under
       its floor (8.5 ps against 10 ps on the partition of run 021), and
       its walk over many paths crashed (signal 6 and 11) when a swap or a
       slack query came between find_timing_paths and the paths'
       properties.
     - A round is undone only if it lowers hold under the floor or under
       its value before the round. Swaps are made once the round's paths
       are read, hold is read before the paths, and extraction runs in a
       session of its own.
     - the Vt swap stage of run 021 (77 swaps, setup -0.7 to +10.4 ps)
   * - F24
     - medium
     - With the routed repair off, the top's hold at scan inputs into the
       partitions and between entry registers (-8.1 ps on 22 endpoints)
       and seven slews at SS (up to 348.8 ps) reached sign-off, since the
       global route stage repaired setup alone.
     - The global route stage repairs hold with a 10 ps margin and slew
       with a 10% margin as well, cells held in place.
     - a trial at global route (hold +9.5 ps); the top's next run
   * - F25
     - medium
     - Flat timing read the top's port paths against the mean clock arrival
       of every register in the hierarchy, whose partition registers lie
       later than the top's, while sign-off reads the top with the
       partition's views. On run 021 it read setup -5.7 ps on
       ``out_credit[3]`` where sign-off read +34.3 ps.
     - A session of the top alone with the partition's views names the
       reference register of each clock, which flat timing passes to the
       SDC. The parasitics are read once, after the SDC, since two reads
       without a timing update between made the partitions' paths read
       330 ps worse.
     - make check-flat-timing on run 021's views (setup +10.5 ps, hold
       -8.1 ps at SS as sign-off); run 022
   * - F26
     - low
     - Flat timing read hold at the scan inputs of the partitions 4.3 ps
       worse than the top's sign-off with the partition's view (-12.2 ps
       against -7.9 ps at FF, run 021), so a top hold margin of 10 ps at
       global route left too little.
     - The top's hold margin at global route is 15 ps.
     - run 022, global route (hold +15.1 ps, 152 hold buffers)
   * - F27
     - medium
     - Both resets during a configuration transfer: the ring reset asserts,
       a core reset of 8 clk cycles starts and ends before the ring's next
       ring_clk edge, and the clk side then takes the request that the ring
       raised before its reset, so ``in_ready`` rose on the old
       configuration while the ring node was still in reset. The ring run
       followed by the start sequence failed on the bench's
       reset_configuration rule.
     - The clk side takes no configuration update while its copy of
       ``ring_rst_n`` is asserted (wce_cfg). The change is in the RTL after
       run 022 and has not been through layout.
     - bench, ring run (the ring sequence, then the start in the first
       packet after both resets and after a ring reset alone)
   * - F28
     - medium
     - The flow's sessions load both corners, so the SDC's port budgets
       count there from one register for both corners. In run 022 that
       register stood 30.2 ps later at FF than the one sign-off picks at FF
       alone, and the top's flow read hold on its inputs 30 ps better than
       sign-off (-9.0 ps at sign-off on 12 input endpoints).
     - The flow SDC holds the core inputs 35 ps earlier; sign-off's offset
       is 0.
     - run 023 (hold +11.2 ps at FF, flat timing in all six sessions)
   * - F29
     - medium
     - The tree stage drives u_obuf0's SRAM from clock_trunk_6 at x = 290 um
       over a 140 um wire to its delay buffers at x = 169 um. The wire's
       delay does not shrink at FF as the cells' delay does, so the SRAM's
       clock pin stood 45 ps after the packer's registers at FF and its
       write data missed hold by 10.6 ps on 51 pins (run 024, first pass).
       Global route had read these paths at +15 ps or better.
     - The routed repair stage is on by default and took the 51 paths with
       136 hold buffers (runs 024 to 026). The cause is in the tree stage:
       it sorts the trunk nets by distance as strings, so a net 120 um
       away comes before one 26 um away, and all four SRAMs are fed over
       wires of about 120 um. A trial that starts each branch on the
       latest early net within a quarter of a partition of its pin met
       routed hold without the repair stage (+6.0 ps, from -10.6 ps on 51
       endpoints), but stopped in the repair stage (F33), so the change
       is not in the flow. Open.
     - run 024 (hold +10.2 ps at FF at sign-off); run 027 (trial)
   * - F30
     - low
     - The flow's two-corner sessions read hold at the top's outputs about
       30 ps worse and setup there 18 ps better than sign-off (F28 on the
       output side), so a hold repair of the outputs buys buffers that
       sign-off does not need with setup that sign-off does not have.
       The first repair of run 024 put 326 hold buffers mostly on
       out_data.
     - The routed repair stage leaves the outputs out of its hold repair,
       and so does the port skew stage.
     - run 024 (the repair stage read the same -10.6 ps as sign-off)
   * - F31
     - low
     - No stage of the flow held the port registers to the sign-off's skew
       limit, so the result rested on the tree: 1.1 ps over on two
       registers in run 022, passing in run 023, 0.1 ps over on five in
       the first pass of run 024.
     - A port skew stage after the Vt swap stage swaps the flavour of the
       nearest clock buffer above each port register beyond 54.8 ps from
       the mean at SS (4 ps inside the limit).
     - run 024 (two leaf buffers swapped, worst 53.9 ps in the flow)

   * - F32
     - medium
     - The detailed route of the routed repair stage read the clock tree's
       routed wires against their non-default rules' spacing as markers,
       mostly to the supply rails on M1 and M2 (859 of 867 markers after
       two passes on run 025's routed top name such a net, and none of
       those nets was routed again). The router keeps routed nets through
       its first three passes, so the markers stood near 1,000 until the
       fourth, and the stage took 42.5 minutes for 281 nets (runs 024 and
       025). The router's own check of the routed top finds none of these
       markers, and sign-off's DRC passes.
     - The stage takes the rules off the nets that stay routed for its
       detailed route, and puts them back after it.
     - run 026
   * - F33
     - medium
     - The routed repair stage's detailed route can stop with DRT-1231 (a
       pin without an access point) on a cell that the repair did not
       touch and on a net that it does not route again:
       ``u_dist.part[0].entries[125]_reg/D`` in run 027, 5.4 um from the
       nearest added cell. A site of padding around the added cells
       changed nothing, and neither did leaving the tree's rules on the
       routed nets (F32's change undone). A plain detailed route of the
       trial's routed top, read back with no change, stops on the same
       pin, so the fault lies in the router's pin access on reading back
       that routed database, not in the repair; its pin access counts
       3,967 pins there against 3,976 in the route that made it (3,996
       against 4,000 in runs 025 and 026, which routed on). The
       router's cause was not found.
     - The router's source gives the mechanism. In search and repair, a
       routed net's pin joins a worker when the net's wire ends on it
       inside the worker's box, and the worker then keeps only those of
       the pin's access points that lie inside its box, stopping with
       DRT-1231 when none does. Read back, the pin access analysis runs
       again and can give a pin other access points than those the wire
       was routed to, as the differing pin counts show. Routing the net
       again from its guides takes it out of that case. The repair stage
       and the ECO stage therefore catch DRT-1231, destroy the wires of the
       net at the named pin, route it globally again and start the detailed
       route over, at most five times (flow/route_retry.tcl). Open until a
       run shows the retry on a database that stops.
     - run 027 (four trials, same pin); the retry has not yet met the fault
   * - F34
     - medium
     - The top's tree stage does not repeat from run to run. Two builds of
       one checkout's flow on one machine, from byte-identical databases
       up to the scan stitch, inserted 6,966 and 6,961 hold buffers (run
       028). Two trunk nets stand at the same x (clock_trunk_1 and
       clock_trunk_6 at 291 um), so their distances to an SRAM clock pin
       are equal, and the sort that picks an SRAM branch's start (review
       row F29) then compares the rest of each list element as a string,
       which holds the name of the net's database object, a memory address.
       The start that an SRAM branch takes, and every later stage, can
       therefore differ between two runs of the same checkout.
     - None in release 1.1, whose released flow stays as it is. The fix
       belongs with F29's: sort by distance alone, with the net's name as
       the tie-break. Until then a rebuild of the top can start an SRAM
       branch elsewhere. Two outcomes have been seen, 6,961 hold buffers at
       the tree stage (runs 024 to 026 and one build of run 028) and 6,966
       (the other build of run 028).
     - run 028 (two builds side by side)
   * - F35
     - medium
     - A MBIST start written just before a core reset ran a whole test
       after the reset, or was lost, where the interface refuses it. The
       first update after the reset set the start and CFG_VALID at one
       edge, so the check one cycle later found the configuration valid
       (a reset 6.5 to 21 ns after the start's data byte). With the reset
       less than one clk cycle before the clk side took the transfer, the
       transfer was taken at the first edge of the reset, the start
       reference moved, and the reset of the MBIST controller at the next
       edge dropped the start, so the update after the reset, with the same
       toggle, started nothing (rtl/wce_cfg.v, rtl/songea_wce.v).
     - The start check counts the configuration as invalid in the cycle in
       which the first update after a core reset is applied. The start
       reference moves at the edge at which the MBIST controller checks the
       start, under the same reset, and a start that waits for its check
       counts as seen, so that one toggle never starts twice. The
       acknowledge, the copy and the
       credit load that the first edge of a reset can take are reset at
       the next edge, and the ring's update after the reset brings the
       configuration again.
     - bench run resets (a core reset of minimum length at every clk cycle
       from about 5 ns before the start's data byte until after the clk side
       checks it, with the request toggle at 0 and at 1, and MBIST_STATUS
       and ``in_ready`` checked after each). Without any one of the changes
       the run fails (make check-reset-bad).
   * - F36
     - medium
     - The clk synchroniser output of ``ring_rst_n`` asserts
       asynchronously and was a data term of several flops in one cycle
       (the configuration capture, ``accept_next``, ``room_enable``), so a
       fall a few tens of picoseconds before an edge could set CFG_VALID
       and miss the credit load. Every lane count then stays at 0 and all
       32 tracks stop until the next core reset.
     - A register after the synchroniser, synchronous to clk on both
       edges, is the only load of the synchroniser output and the ring
       reset term of every flop in the clk domain. ``in_ready`` and
       ``trk_room`` fall one edge later and rise one edge later than
       before (row F17).
     - make check-reset-loads on the top netlist (the synchroniser output
       reaches one register's data input), in CI on the synthesized
       netlist and in make signoff on the final one, with a bad netlist
       (make check-reset-loads-bad); bench run resets for the new edges.
       Zero-delay simulation cannot show the split itself.
   * - F37
     - low
     - A request that stood when a core reset ended was taken at edge 6,
       while the ring, whose synchronised acknowledge had not yet seen the
       reset, could load its held copy for its next transfer at any ring_clk
       edge. If that edge fell within a flop's setup and hold window of
       edge 6, the clk copy and the credit load could take a mix of the two
       words, and the lane counts kept the mixed LANE_CREDIT until the next
       core reset. A ring reset in the cycle before edge 6 did the same with
       the ring's reset word.
     - The clk side never takes a request that stands when a core reset
       ends. At edges 4 to 6 after ``rst_n`` rises the acknowledge follows
       the synchronised request, except while the clk copy of
       ``ring_rst_n`` is asserted, and only a later toggle is a transfer, so
       every word taken is one that the ring holds until it sees the
       acknowledge. The first update after a core reset is the one that the
       ring sends when it sees the copy invalid, and the count is loaded at
       least three ring_clk cycles after edge 2 of the reset. The status
       transfer needs no change, since the clk side sees a ring reset of the
       status acknowledge within two clk cycles, long before the ring can
       take a standing status request.
     - bench run credits (every lane sends exactly LANE_CREDIT bytes after
       each core reset, with credits returned at edges 1 to 12 and one
       before 60 ns after edge 2 of the reset lost whatever the request
       toggle; the RTL without the change sends 10, 4, 10 and 4 bytes in
       its four rounds). Zero-delay simulation
       cannot show a mixed word, so the handshake argument above is the
       evidence for the window itself.
   * - E1
     - medium
     - Before the credit load after a core reset, a lane's count takes
       returned credits from 0 as it does after the load. With
       ``out_credit`` held high from edge 1 of a core reset alone and the
       request toggle at 0, the count reached 15 at edge 18, the next
       credit was dropped and LANE_STATUS read 0x01 although the interface
       said only that credits before the load are lost.
     - The interface states that a sixteenth credit before the load is
       dropped and sets CREDIT_ERR, since the write driver must reset its
       credit state with ``rst_n`` and such a credit is an error of the
       driver. The RTL takes no extra register for it.
     - ECO 1 bench, credits run (credits before the load)
   * - E2
     - medium
     - The first status copy after a ring reset carries status that the clk
       domain sampled as the ring reset began. With a 4-cycle ring reset and
       a credit dropped during it, reads 8.4 and 9.4 ring cycles after the
       drop still returned 0x00, against the bound of eight ring cycles.
       DROP, COMMIT and MBIST_STATUS behave the same in release 1.0.
     - The interface and specification give the bound of eight cycles from
       the second transfer after a ring reset on. The RTL is unchanged, since
       a change to the status capture would also change the other status
       registers, which ECO 1 keeps as they are.
     - ECO 1 bench, ring run (CREDIT_ERR reads 0, then 1, after ``ring_rst_n``
       alone); the bound after a ring reset is not tested, since the interface
       gives no time for the first transfer
   * - E3
     - medium
     - The plan put six new registers in the routed top with no scan
       stitching, which would leave the statement that every register but
       the reset synchronisers is on a chain false.
     - The six registers of ECO 1 stay off the scan chains, and the
       specification lists them. The released chains keep their length and
       order, so the scan patterns of release 1.0 stay valid for release
       1.1. The scan shift check runs on the ECO netlist.
     - scan shift check on the ECO top
   * - E4
     - low
     - A registered drop term would add one or two clk cycles to the age of
       CREDIT_ERR at a read, past eight ring cycles.
     - The flag is set from the lanes' drop terms directly, one clk edge
       after the drop.
     - ECO 1 bench, credits run (read within the copy time)
   * - E5
     - low
     - The interface still described the wrapping count, listed 0x0D as
       unused and gave no LANE_STATUS row, the specification gave the status
       age as about 10 ring cycles, and the bench expected 0x0D to read 0.
     - The interface, specification and bench patch describe release 1.1,
       and note where release 1.0 differs.
     - ECO 1 bench, ring run (register map)
