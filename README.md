# Songea-WCE

Songea-WCE is the 32-track guided-scrambling write encoder of a tape drive
controller. It takes 64-bit post-ECC blocks from the data-set formatter, picks
for each block one of eight scrambled 67-bit codewords by a depth-3 lookahead
search, and sends the codewords to the write driver as 32 byte lanes. It is
built in ASAP7 for an 850 MHz core clock, as an always-on top `songea_wce`
and four copies of the partition `wce_part` on a switched rail.

![routed top](runs/images/020_songea_wce_route.png)

The picture is the routed top of run 020: signal and clock wires in the
strip and the channels below and between the four partitions, with the
supply grid and fill hidden.

**Status: not signed off.** Run 020 (commits 1b306e8 and after, up to
the flow of 0651c52) built both levels at the outline derived for 54%
utilization (die 775.926 x 155.170 um, 120,400 um2) and the top with its
planned clock tree (doc/spec.rst, Clock trees and routing). The
partition's sign-off passed 25 checks and misses setup by 0.755 ps on
three reset paths, clock pin slew on one pin (88.8 ps at TT) and, at
53.21%, the utilization band. The top's timing and layout sign-off
(without DRC, LVS, gatesim, equivalence, power and IR) passes the clock
check and hold at every corner and misses setup by 22.8 ps on 17 paths,
with the routed repair stage left out. Run 019 (commit 8ac62d7) was the
last whole `make signoff` from a clean checkout. RTL freeze is declared at
commit 8561dcd: an RTL change after it needs a reason from a report, a
review or a failing test, written in its commit.

## Targets and results

Figures come from run 019 (both levels, flow of commit 8ac62d7, partition
RTL of commit 9339cf4, top RTL of commit 8561dcd) unless another run is
named. The bench and mutant figures of the top come from its sign-off
run in run 019.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | partition -0.755 ps (3 endpoints); top -22.8 ps (17 endpoints) | run 020 sign-off |
| hold at FF | >= 0 | partition +14.8 ps; top +2.6 ps | run 020 sign-off |
| throughput, 32 tracks | >= 5,400 Mb/s | 5,442.2 Mb/s | bench, workload run |
| track interval | <= 320 cycles | 320 cycles | bench, workload run |
| bench runs | all pass | partition 15 of 15, top 16 of 16; gatesim 24 of 24 at both levels on the final netlists | run 019 sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 019 sign-off |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 70%; top 93.3% and 85% (survivors in signoff/pending) | run 019 sign-off |
| cells (estimates) | about 25,000 a partition, 12,000 top | partition 52,268 synthesized, 70,457 placed; top 16,126 synthesized | runs 015, 019 |
| die outline | 5:1, at most 121,200 um2 | 775.926 x 155.170 um, 5.00:1, 120,400 um2 | run 020 |
| partition utilization | 54% within half a point | 53.21% routed | run 020 |
| channels | <= 12 um | 10.314 um | run 020 |
| SLVT share | <= 25% | 8.74% of 313,419 cells (partition counted four times) | run 019 |
| scan chains | <= 800 flops | partition 10 x 657; top 7 x 733 on clk, 1 x 121 on ring_clk | run 019 |
| scan shift | every chain shifts | all 48 chains shift on the final netlists | run 019 |
| IR drop at workload power | partition 0.6%, top 1.8% | partition 0.32%; top 1.46% (VDD_SW), 1.36% (VDD_AO), 1.10% (VSS) | run 019 sign-off |
| static IR drop, both levels | 3% at 1.25 x workload power | VDD_SW 0.567%, VDD_AO 1.145%, VSS 1.482% (top and partition shares within 2.25% and 0.75%) | run 019 |
| DRC, LVS | clean | both levels pass sign-off's DRC and LVS | run 019 sign-off |
| clock skew at port registers | 5% of the period (58.8 ps) | top 54.1 ps, none over | run 020 sign-off |
| clock pin slew at TT | 60 ps | top 30.2 ps; partition 88.8 ps on one pin | run 020 sign-off |
| four-state simulations | no unknown after reset or past a clamp | pass on the RTL | run 019 |
| clamp structure | every partition output clamped | pass on the final top netlist | run 019 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the outline at RTL freeze,
interface (doc/interface.rst), review table (doc/design_review.rst) and
integration notes (doc/integration.rst); the reference model (model/)
with generated vector cases (tests/cases/); the full-size RTL of both
levels; the self-checking testbench (tb/wce_tb.sv) with full line and
branch coverage; constraints for every mode; the flow of both levels from
synthesis to GDS and timing views, with a Vt swap stage on the routed
database; one whole `make signoff` from a clean checkout (run 019), in
which every sign-off check and own check gave a verdict (the partition
passed at the earlier outline); the top's planned clock tree, with which
the top passes the clock check and hold at every corner (run 020); the
partition port checker that closes review row F12; the project's own
checks, each with a run on a bad input.

Open, with their figures in signoff/pending: the top's setup (-22.8 ps
on paths from the distribution's order registers to the partitions' block
data, met in the timer by the routed repair stage, whose reroute still
costs a whole detailed route of the top); the partition's setup on three
reset paths (-0.755 ps), one clock pin's slew and its utilization (53.21%
against 54% within half a point); flat timing, which reads the same setup
miss (-25.1 ps); the top's row in runs/signoff.csv; ten surviving mutants,
each with its reason; and review rows F17 to F19, where the RTL and the
specification part. Hand-off views (`make handoff`), the UPF
(rtl/songea_wce.upf) and its check (`make check-upf`) are written; release
1.0 waits for the closing run.

## Use

```
make part-final                          # partition to GDS, views and reports
make top-final                           # top to GDS, after the partition
make top-views                           # the top's abstract and Liberty views
make signoff                             # both levels from a clean checkout, then the own checks
make check-floorplan check-bumps         # floorplan, scan and bump-map targets
make top-clock-report                    # clock arrival and slew by group, each corner
make check-upf                           # the UPF against the final top netlist
make handoff                             # hand-off views of both levels in build/handoff
bash .ci/run                             # what continuous integration runs
```

`bash .ci/run` passed on a clean clone of commit 2b783c0 in 23 minutes
on a loaded machine (21 steps: lock, model self-test, kit views, vector
cases, function checks of both levels with the bench's runs and coverage,
the top's mutants, the partition flow through global placement with its
checks, early sign-off of both levels, the floorplan, bump and clamp checks
and their bad cases, and the four-state simulations). CI legalises the
partition's scan-stitched global placement and leaves out the repair stage
(`make ci-place`). The top's mutants are the longest step (1,390 s), and
the partition's steps end 30 s before them.

`make signoff` runs for hours: the partition's detailed routing alone
took 63 minutes on 10 threads (run 020), the top's 91 minutes on 10
threads (run 020), and the top's sign-off run 75 minutes on 5 cores, 71 of them in
DRC (run 019). `make -j2 signoff` runs the partition's sign-off while the
top is built. `TOP_REPAIR=0` leaves out the repair stage on the routed
top.

`build/` holds every result and may be a link to a cache folder. Each stage
writes a database and runs again only when the content of its inputs, its
script or its settings changes.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, Python 3 and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
configured in signoff/songea_wce.toml and signoff/wce_part.toml with the
locked limits beside them; only its SIGNOFF PASS signs the design off.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the top-level testbench and the project's model of fakeram_256x64 |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC by level and mode |
| flow/ | synthesis and OpenROAD stages, make settings, bump map |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, run records and layout pictures |
