# Songea-WCE

Songea-WCE is the 32-track guided-scrambling write encoder of a tape drive
controller. It takes 64-bit post-ECC blocks from the data-set formatter, picks
for each block one of eight scrambled 67-bit codewords by a depth-3 lookahead
search, and sends the codewords to the write driver as 32 byte lanes. It is
built in ASAP7 for an 850 MHz core clock, as an always-on top `songea_wce`
and four copies of the partition `wce_part` on a switched rail.

![routed top](runs/images/032_songea_wce_route.png)

The picture is the routed top of run 032: signal and clock wires in the
strip and the channels below and between the four partitions, with the
supply grid and fill hidden.

**Status: release 1.0 with the repairs of review rows F35 to F37 is
signed off; ECO 1 (release 1.1) is open.** Both levels passed sign-off in
run 032 on the sources of commit 86b17cb: SIGNOFF PASS for `wce_part` and
for `songea_wce`, with every own check passing on the final netlists. The
repairs make an MBIST start near a core reset refused instead of running
after the reset or being lost, take the clk copy of `ring_rst_n` to every
flop through one register, and let the clk side take only configuration
words that the ring holds stable, never a request that stands when a core
reset ends. Release 1.0 itself was signed off at commit b91eec9 on run
026's databases. ECO 1 (lane credit overflow, LANE_STATUS at 0x0D) is a
script on the top's final database. Its patches apply to the repaired RTL
and pass the bench, its cones are found by proof and were placed with no
released cell moved in trials to global route (run 029), but the copied
cones missed setup and the incremental route left congestion, so no ECO
top has been routed or signed off. A rebuild of the top does not repeat
exactly: the tree stage breaks a tie by memory address (run 028, review
row F34). The history of the runs is in runs/index.rst.

## Targets and results

Figures come from run 032 (sign-off of both levels on the sources of commit 86b17cb, the top routed from the RTL with the repairs of review rows F35 to F37) unless another run is named. The partition's stages are those of run 030, which repeats run 025.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | partition +8.8 ps; top +25.8 ps | run 032 sign-off |
| hold at FF and SS | >= 0 | partition +15.2 ps; top +9.5 ps | run 032 sign-off |
| throughput, 32 tracks | >= 5,400 Mb/s | 5,442.2 Mb/s | bench, workload run |
| track interval | <= 320 cycles | 320 cycles | bench, workload run |
| bench runs | all pass, at most 12 runs | partition 15 of 15, top 16 of 16 in 12 runs; gatesim 24 of 24 at each level | run 032 sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 032 sign-off |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%; top 90% and 90% (survivors and their proofs in signoff/pending) | run 032 sign-off |
| cells (estimates) | about 25,000 a partition, 12,000 top | partition 52,268 synthesized; top 16,158 synthesized, 28,218 placed; 208,724 at all levels | run 025 |
| die outline | 5:1, at most 121,200 um2 | 773.150 x 154.630 um, 5.000:1, 119,552 um2 | run 032 sign-off (goals) |
| partition utilization | 54% within half a point | 53.58% routed | run 026 (the partition of runs 022 to 025) |
| channels | <= 12 um | 10.044 um | run 022 |
| SLVT share | <= 25% | 9.13% of 305,980 cells (partition counted four times) | run 032 |
| scan chains | <= 800 flops | partition 10 x 657; top 7 x 733 on clk, 1 x 121 on ring_clk | run 019 |
| scan shift | every chain shifts | all 48 chains shift on the final netlists | run 032 |
| static IR drop, both levels | 3% at 1.25 x workload power | VDD_SW 0.637%, VDD_AO 1.081%, VSS 1.538% (top and partition shares within 2.25% and 0.75%) | run 032 |
| slew, capacitance, fanout | library limits | pass at both levels | run 032 sign-off |
| DRC, LVS | clean | both levels pass sign-off's DRC and LVS | run 032 sign-off |
| clock skew at port registers | 5% of the period (58.8 ps) | partition 19.9 ps; top 40.8 ps | run 032 sign-off |
| clock pin slew at TT | 60 ps | partition 46.9 ps; top 30.7 ps | run 032 sign-off |
| four-state simulations | no unknown after reset or past a clamp | pass, on the RTL | run 032 |
| scan_out of the RTL | 0 in every mode, since no chain is stitched | pass (`make check-scan-rtl`): 0 in all 3,149 clk cycles of function, capture, shift and power-down | commit e772b1f |
| clamp structure, UPF | every partition output clamped | pass on the final top netlist | run 032 |
| flat timing | agrees with sign-off | pass in all six sessions: setup +8.8 ps at SS, hold +9.5 ps at FF | run 032 |

The top's power reads 127.9 mW at workload (run 032): each partition counts
with the 25.14 mW of its own run and each SRAM with 3 mW above its Liberty
power, so the top's own cells take 5.8 mW. Figures that rest on the SRAM's
typical-only view are estimates.

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the outline at RTL freeze,
interface (doc/interface.rst), review table (doc/design_review.rst) and
integration notes (doc/integration.rst); the reference model (model/)
with generated vector cases (tests/cases/); the full-size RTL of both
levels; the self-checking testbench (tb/wce_tb.sv) with full line and
branch coverage; constraints for every mode; the flow of both levels
from synthesis to GDS and timing views, with a repair stage on the routed
top, a Vt swap stage that also swaps for slew and for hold, and a port
skew stage at the top; the top's planned clock tree; sign-off of both
levels (run 032, and release 1.0 in run 026); the UPF and its check; the hand-off views
(`make handoff`); the project's own checks, each with a run on a bad
input.

Open: the mutants songea_wce 13 and 20 and the bad case
start_pending_unseen, which no bench run catches on the RTL of review row
F37, so `make check-mutants` and `make check-reset-bad` fail on them (the
specification argues why, without proof); the surviving mutants, listed in
signoff/pending, each kept with a proof by `make prove-mutants` that it
changes no port while `scan_en` is 0 (wce_part 23, 108 and 109 by miters
in SBY with z3 on one unit's cone each, and wce_part 1 and 4 and
songea_wce 2, 98 and 102 by Yosys equivalence, 98 with `bist_en` held at
0), but wce_part 105, whose miter is undecided on z3 within 40 minutes,
which has no proof; the bad cases
csel_keeps_best and summary_b_early, which z3 does not bring to their
failing step within 40 minutes, so `make prove-mutants-bad` fails on
them; the tree stage's branches to the four SRAMs, fed over wires of about
120 um because the stage sorts distances as strings, whose delay made
the routed repair necessary (review row F29: run 027's trial of a fix
met routed hold without the repair but was not landed); the router's
pin access on reading back run 027's routed top, which stopped the
repair stage and a plain detailed route alike with DRT-1231 at a pin that
the repair did not touch (review row F33); the port budgets of the flow's two-corner sessions, which
count from one reference register for both corners and are met through
an input offset and the outputs' exclusion from hold repair rather than
a reference per corner (review rows F28 and F30); the tree stage's
tie between trunk nets at one x, broken by memory address, so that the
top's stages from the tree on differ between two builds of one checkout
(review row F34, run 028: 6,961 or 6,966 hold buffers at the tree stage,
with routed figures known only for the first, runs 024 to 026); release
1.1 (ECO 1): the ECO stage has run only in trials to global route (run
029), which placed the 1,096 cells of the patched cones with no start
cell moved but left congestion and setup misses of up to 431 ps on the
out_credit paths through the copied cones, so the ECO top's route,
sign-off, own checks and hand-off views are not yet made (signoff/pending,
eco1_top), and the retry of the detailed route after DRT-1231 (review
row F33) has not yet met the fault. Figures that rest on the SRAM's
typical-only view are estimates.

## Use

```
make part-final                          # partition to GDS, views and reports
make top-final                           # top to GDS, after the partition
make top-views                           # the top's abstract and Liberty views
make signoff                             # both levels from a clean checkout, then the own checks
make check-floorplan check-bumps         # floorplan, scan and bump-map targets
make top-clock-report                    # clock arrival and slew by group, each corner
make integration-figures                 # pin table and clock latency for the integration notes
make check-ir ir-images                  # IR drop of both levels and a picture per rail
make check-upf                           # the UPF against the final top netlist
make handoff                             # hand-off views of both levels and the ECO top in build/handoff
make eco1-sources eco1-synth eco1-final  # ECO 1: patched sources, their netlist, the ECO top
bash .ci/run                             # what continuous integration runs
```

`bash .ci/run` passed on a clean clone of commit e772b1f in 25 minutes
with an empty HOME (30 steps: lock, model
self-test, kit views, vector cases, function checks of both levels and of
ECO 1's patched sources with the bench's runs and coverage, the top's and
ECO 1's mutants, the partition flow through global placement with its
checks, early sign-off of all three levels, the floorplan, bump, clamp
and reset-load checks and their bad cases, the four-state
simulations, and the check of `scan_out` in the RTL with its bad case). CI
legalises the partition's scan-stitched global placement and leaves out
the repair stage (`make ci-place`).

`make signoff` builds and signs off the partition, the top and the ECO
top, and runs the own checks on both tops. It runs for hours: on a
machine of 15 cores at 2.0 GHz the partition's detailed routing took 104
minutes on 10 threads (run 028); on the earlier machine it took 39 minutes (run 022), the top's 64 to 69 minutes on
11 threads beside the partition's sign-off (runs 024 and 025), the
partition's sign-off 23 to 31 minutes on 6 jobs and the top's 47 to 50
minutes on 6 jobs, most of them in DRC (runs 024 and 025). Run 025, from
an empty build folder, took about five hours in all. `make -j2 signoff` runs the partition's sign-off while the
top is built. The repair stage on the routed top passes a database that
meets setup and hold through unchanged (`TOP_REPAIR=0` leaves it out); in
runs 024 and 025 its detailed route of 281 nets took 43 minutes on 11
threads, and in run 026, with the tree's rules off the routed nets, 18
minutes for the stage beside the partition's sign-off. `SIGNOFF_FLAGS=--record` records a closing run's figures.

`build/` holds every result and may be a link to a cache folder. Each stage
writes a database and runs again only when the content of its inputs, its
script or its settings changes.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, Verilator,
Icarus Verilog, KLayout, SBY with z3 (`make prove-mutants`), Python 3
and the ORFS ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. Sign-off is the installed `signoff` command,
configured in signoff/wce_part.toml, signoff/songea_wce.toml and
signoff/songea_wce_eco1.toml with the locked limits beside them; only its SIGNOFF PASS signs the design off.

## Layout of the repository

| folder | content |
|---|---|
| rtl/ | Verilog, one module per file |
| tb/ | the top-level testbench and the project's model of fakeram_256x64 |
| model/ | reference model and the generator of tests/cases/ |
| constraints/ | SDC by level and mode |
| flow/ | synthesis and OpenROAD stages, the ECO stage, make settings, bump map |
| eco/ | the RTL and bench patches of each ECO |
| scripts/ | the project's own checks and generators |
| signoff/ | sign-off configurations, locked limits, pending items |
| designs/ | design descriptions for sign-off |
| doc/ | specification, interface, review table, integration notes |
| runs/ | run table, run records and layout pictures |
