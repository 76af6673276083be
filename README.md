# Songea-WCE

Songea-WCE is the 32-track guided-scrambling write encoder of a tape drive
controller. It takes 64-bit post-ECC blocks from the data-set formatter, picks
for each block one of eight scrambled 67-bit codewords by a depth-3 lookahead
search, and sends the codewords to the write driver as 32 byte lanes. It is
built in ASAP7 for an 850 MHz core clock, as an always-on top `songea_wce`
and four copies of the partition `wce_part` on a switched rail.

![routed top](runs/images/021_songea_wce_route.png)

The picture is the routed top of run 021: signal and clock wires in the
strip and the channels below and between the four partitions, with the
supply grid and fill hidden.

**Status: not signed off.** Run 021 (flow of commit 9e2971a, top RTL with
the reset changes of commit acb5e3b) built both levels at the outline
re-derived for exactly 5:1 (die 770.450 x 154.090 um, 118,719 um2),
with setup margins in the repair at global route and in the Vt swap
stage. The partition passes setup, hold and the clock check and misses
the slew limit on two pins (0.9 ps) and, at 54.98%, the utilization band.
The top meets setup in every mode at every corner for the first time and
passes the clock check, and misses hold by 8.1 ps on 22 scan endpoints
and the slew limit on seven pins, with the routed repair stage left out.
DRC, LVS, gatesim, equivalence, crossings and IR pass at both levels.
Run 019 (commit 8ac62d7) was the last whole `make signoff` from a clean
checkout. RTL freeze is declared at commit 8561dcd: an RTL change after it
needs a reason from a report, a review or a failing test, written in its
commit (review rows F17 and F18 changed the top after it).

## Targets and results

Figures come from run 021 (both levels, flow of commit 9e2971a) unless
another run is named.

| target | required | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.176 ns, WNS >= 0 | partition +7.2 ps; top +34.3 ps | run 021 sign-off |
| hold at FF and SS | >= 0 | partition +12.3 ps; top -8.1 ps (22 scan endpoints) | run 021 sign-off |
| throughput, 32 tracks | >= 5,400 Mb/s | 5,442.2 Mb/s | bench, workload run |
| track interval | <= 320 cycles | 320 cycles | bench, workload run |
| bench runs | all pass | partition 15 of 15, top 16 of 16; gatesim 24 of 24 at both levels on the final netlists | run 021 sign-off |
| coverage | 90% of lines and branches | 100% and 100% at both levels | run 021 sign-off |
| mutants | 85% of 30, 70% of 20 in control | partition 90% and 85%; top 96.7% and 85% (survivors in signoff/pending) | run 021 sign-off |
| cells (estimates) | about 25,000 a partition, 12,000 top | partition 52,268 synthesized, 70,421 placed; top 26,724 routed without taps and fill | run 021 |
| die outline | 5:1, at most 121,200 um2 | 770.450 x 154.090 um, 5.000:1, 118,719 um2 | run 021 |
| partition utilization | 54% within half a point | 54.98% routed | run 021 |
| channels | <= 12 um | 10.044 um | run 021 |
| SLVT share | <= 25% | 11.03% of 308,408 cells (partition counted four times) | run 021 |
| scan chains | <= 800 flops | partition 10 x 657; top 7 x 733 on clk, 1 x 121 on ring_clk | run 019 |
| scan shift | every chain shifts | all 48 chains shift on the final netlists | run 021 |
| static IR drop, both levels | 3% at 1.25 x workload power | VDD_SW 0.560%, VDD_AO 0.985%, VSS 1.299% (top and partition shares within 2.25% and 0.75%) | run 021 |
| slew, capacitance, fanout | library limits | partition 2 pins 0.9 ps over 320 ps; top 7 pins up to 348.8 ps, at SS | run 021 sign-off |
| DRC, LVS | clean | both levels pass sign-off's DRC and LVS | run 021 sign-off |
| clock skew at port registers | 5% of the period (58.8 ps) | partition 40.9 ps; top 48.3 ps, none over | run 021 sign-off |
| clock pin slew at TT | 60 ps | partition 30.7 ps; top 36.1 ps | run 021 sign-off |
| four-state simulations | no unknown after reset or past a clamp | pass on the RTL | run 021 |
| clamp structure, UPF | every partition output clamped | pass on the final top netlist | run 021 |
| flat timing | agrees with sign-off | setup -5.7 ps, hold -4.8 ps at FF on port paths | run 021 |

## What is closed and what is open

Closed: the specification (doc/spec.rst) with the outline at RTL freeze,
interface (doc/interface.rst), review table (doc/design_review.rst) and
integration notes (doc/integration.rst) with the pins, clock latency and
IR drop of run 021; the reference model (model/) with generated vector
cases (tests/cases/); the full-size RTL of both levels; the self-checking
testbench (tb/wce_tb.sv) with full line and branch coverage; constraints
for every mode; the flow of both levels from synthesis to GDS and timing
views, with a Vt swap stage on the routed database; the top's planned
clock tree; the top's setup, met at global route with a margin (run 021);
the partition's setup, hold and clock check at the 5:1 outline (run 021);
the UPF and its check; the project's own checks, each with a run on a bad
input.

Open, with their figures in signoff/pending: the top's hold (-8.1 ps on
22 scan endpoints) and slew (seven pins at SS), which the routed repair
stage would take but whose detailed route reworks the whole top; the
partition's slew on two pins (0.9 ps), whose fix in the Vt swap stage is
committed but not yet through sign-off; the partition's utilization
(54.98% against 54% within half a point, missed on each side by two
derivations); flat timing on port paths; the top's levels check, which
found the partition's GDS streamed again after its sign-off run; the
surviving mutants, each with its reason. Release 1.0 waits for a closing
`make signoff`.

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

`bash .ci/run` passed on a clean clone of commit f5a5a44 in 18 minutes
beside a detailed route of 10 threads (21 steps: lock, model self-test, kit views, vector
cases, function checks of both levels with the bench's runs and coverage,
the top's mutants, the partition flow through global placement with its
checks, early sign-off of both levels, the floorplan, bump and clamp checks
and their bad cases, and the four-state simulations). CI legalises the
partition's scan-stitched global placement and leaves out the repair stage
(`make ci-place`). The top's mutants are the longest step (1,078 s).

`make signoff` runs for hours: the partition's detailed routing alone
took 56 minutes on 10 threads (run 021), the top's 98 minutes on 10
threads (run 021), and the top's sign-off run 75 minutes on 5 cores, 71 of them in
DRC (run 019). `make -j2 signoff` runs the partition's sign-off while the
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
