# Songea-WCE

Songea-WCE is the 32-track guided-scrambling write encoder of a tape drive
controller. It takes 64-bit post-ECC blocks from the data-set formatter, picks
for each block one of eight scrambled 67-bit codewords by a depth-3 lookahead
search, and sends the codewords to the write driver as 32 byte lanes. It is
built in ASAP7 for an 850 MHz core clock, as an always-on top `songea_wce`
and four copies of the partition `wce_part` on a switched rail.

![routed top](runs/images/022_songea_wce_route.png)

The picture is the routed top of run 022: signal and clock wires in the
strip and the channels below and between the four partitions, with the
supply grid and fill hidden.

**Status: not signed off.** Run 022 built both levels in a clone of commit
fad80ba (partition flow of commit 01d8240, top constraints of commit
7aa1c1b) with `make signoff`, at the outline derived from the mean growth
of three runs (die 773.150 x 154.630 um, 119,552 um2). The partition gives
SIGNOFF PASS, in a release run too. The top gives SIGNOFF FAIL on three
checks: the bench had 13 runs where sign-off allows 12, hold misses by
9.0 ps at FF on 12 input paths, and two of 709 port registers stand
1.1 ps beyond the skew limit at SS. Setup, slew, DRC, LVS, gatesim,
equivalence, crossings, IR, mutants, levels and the die goal pass at
the top. Since run 022 the bench folds the start sequence into the ring
run (twelve runs), the flow SDC holds the top's inputs 35 ps earlier to
meet the sign-off's hold on them (commit 6392460), and the top RTL takes
no configuration update during the ring reset (review row F27, commit
1f245fd). Run 023 built the top again with the flow SDC's input offset
alone (RTL and bench of run 022) and passed setup (+29.6 ps), hold
(+11.2 ps), the clock check, slew and flat timing at sign-off, failing only
the bench's run count. The RTL and bench changes have not been through
layout and sign-off yet.
RTL freeze is declared at commit 8561dcd: an RTL change after it needs a
reason from a report, a review or a failing test, written in its commit
(review rows F17, F18 and F27 changed the top after it).

## Targets and results

Figures come from run 022 (commit fad80ba) unless another run is named.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | partition +8.8 ps; top +4.5 ps | run 022 sign-off |
| hold at FF and SS | >= 0 | partition +15.2 ps; top -9.0 ps at FF (12 input endpoints), +11.2 ps in run 023 | run 022 and 023 sign-off |
| throughput, 32 tracks | >= 5,400 Mb/s | 5,442.2 Mb/s | bench, workload run |
| track interval | <= 320 cycles | 320 cycles | bench, workload run |
| bench runs | all pass, at most 12 runs | partition 15 of 15, top 17 of 17 with 13 runs (12 since commit 1f245fd, not yet signed off); gatesim partition 24 of 24, top 26 of 26 | run 022 sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 022 sign-off |
| mutants | 85% of 30, 70% of 20 in control | partition 96.7% and 85%; top 96.7% and 90% (survivors in signoff/pending) | run 022 sign-off |
| cells (estimates) | about 25,000 a partition, 12,000 top | partition 52,268 synthesized, 69,628 placed; top 26,995 placed without taps and fill | run 022 |
| die outline | 5:1, at most 121,200 um2 | 773.150 x 154.630 um, 5.000:1, 119,552 um2 | run 022 |
| partition utilization | 54% within half a point | 53.58% routed | run 022 |
| channels | <= 12 um | 10.044 um | run 022 |
| SLVT share | <= 25% | 9.15% of 305,507 cells (partition counted four times) | run 022 |
| scan chains | <= 800 flops | partition 10 x 657; top 7 x 733 on clk, 1 x 121 on ring_clk | run 019 |
| scan shift | every chain shifts | all 48 chains shift on the final netlists | run 022 |
| static IR drop, both levels | 3% at 1.25 x workload power | VDD_SW 0.637%, VDD_AO 0.940%, VSS 1.530% (top and partition shares within 2.25% and 0.75%) | run 022 |
| slew, capacitance, fanout | library limits | pass at both levels | run 022 sign-off |
| DRC, LVS | clean | both levels pass sign-off's DRC and LVS | run 022 sign-off |
| clock skew at port registers | 5% of the period (58.8 ps) | partition 19.9 ps; top 59.9 ps, 2 of 709 over (run 023 passes) | run 022 and 023 sign-off |
| clock pin slew at TT | 60 ps | partition 46.9 ps; top 40.3 ps | run 022 sign-off |
| four-state simulations | no unknown after reset or past a clamp | pass | run 022 |
| clamp structure, UPF | every partition output clamped | pass on the final top netlist | run 022 |
| flat timing | agrees with sign-off | run 022: setup +4.3 ps and hold +7.8 ps at SS, hold -14.3 ps at FF on 14 input endpoints (sign-off -9.0 ps); run 023: pass in all six sessions | run 022 and 023 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the outline at RTL freeze,
interface (doc/interface.rst), review table (doc/design_review.rst) and
integration notes (doc/integration.rst); the reference model (model/)
with generated vector cases (tests/cases/); the full-size RTL of both
levels; the self-checking testbench (tb/wce_tb.sv) with full line and
branch coverage; constraints for every mode; the flow of both levels
from synthesis to GDS and timing views, with a Vt swap stage on the
routed database that also swaps for slew and for hold; the top's planned
clock tree; the partition, signed off at the 5:1 outline within the
utilization band (run 022); the top's setup and slew (run 022); the UPF
and its check; the hand-off views of run 022 (`make handoff`); the
project's own checks, each with a run on a bad input.

Open, with their figures in signoff/pending and in the records of runs
022 and 023: the top's hold at FF on input paths, which the flow read
30 ps better than sign-off and which the flow SDC's input offset took in
run 023; the top's port-register skew (1.1 ps over on two registers in
run 022, passing in run 023, with no flow step aimed at it); the bench's
run count and the configuration update during the ring reset, both mended
in the RTL and bench after run 022; flat timing at FF on the same input
paths (passing in run 023); the surviving mutants, each with its reason
or proof. The top must be built once more from synthesis at the current
commit and signed off by `make signoff`. Release 1.0 waits for that.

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
make handoff                             # hand-off views of both levels in build/handoff
bash .ci/run                             # what continuous integration runs
```

`bash .ci/run` passed on a clean clone of commit 40cb20b in 16 minutes (21 steps: lock, model self-test, kit views, vector
cases, function checks of both levels with the bench's runs and coverage,
the top's mutants, the partition flow through global placement with its
checks, early sign-off of both levels, the floorplan, bump and clamp checks
and their bad cases, and the four-state simulations). CI legalises the
partition's scan-stitched global placement and leaves out the repair stage
(`make ci-place`). The top's mutants are the longest step (1,078 s).

`make signoff` runs for hours: the partition's detailed routing alone
took 39 minutes on 10 threads (run 022), the top's 49 minutes on 11
threads (run 022), the partition's sign-off 40 minutes on 4 jobs and the
top's 55 minutes on 6 jobs, 45 of them in DRC (run 022). `make -j2 signoff` runs the partition's sign-off while the
top is built. The repair stage on the routed top is off by default (`TOP_REPAIR=1`
runs it). `SIGNOFF_FLAGS=--record` records a closing run's figures.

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
