Run 023: the top again with the flow's input hold offset
=========================================================

Run 022's top missed hold by 9.0 ps at FF on input paths, which its own
flow had read 30 ps better. The top was built again from its floorplan
with the flow SDC of commit 6392460, which holds the core inputs 35 ps
earlier in the flow's two-corner sessions (sign-off's offset stays 0).
Everything else is run 022's: the top RTL and bench before commit
1f245fd, the partition and its views of run 022. The build used a folder
of its own beside run 022's (``make BUILD=... TOP_THREADS=9``, 9 threads
beside other work), and sign-off ran by hand in a clone of commit 6392460
with that folder as build/ (``signoff run signoff/songea_wce.toml -j 8``,
not recorded). That clone's bench still has run 022's 13 runs.

================================ ============== ==============
figure                           run 022        run 023
================================ ============== ==============
hold buffers, tree stage         6,016          6,990
global route setup / hold (ps)   +11.5 / +15.1  +10.8 / +15.2
detailed route                   48.5 min, 11   71 min, 9
                                 threads        threads, shared
Vt swap stage, hold (ps)         -2.7 to +0.3,  -11.3 to +0.5,
                                 39 swaps       46 swaps
sign-off setup at SS (ps)        +4.5           +29.6
sign-off hold at FF (ps)         -9.0           +11.2
port registers from their mean   59.9 ps, 2     pass
at SS                            over
flat timing                      3 of 6         6 of 6
================================ ============== ==============

The Vt swap stage's figures include the offset, so they read the inputs'
hold 35 ps worse than sign-off does. Sign-off::

   PASS  slack        63 of 63 items passed, 286 s
   PASS  clocks       24 of 24 items passed, 458 s
   PASS  electrical   19 of 19 items passed, 285 s
   PASS  mutants      2 of 2 items passed, 1600 s
   PASS  drc          3 of 3 items passed, 1902 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  design       13 of 14 items passed, 31 s
           fail bench/runs: 13 runs (at most 12)
   FAIL  record       15 of 17 items passed, 0 s
           fail cell_area_um2: 4214.7, recorded as 4129.8 (within 82.6)
           fail power_mw: 128.15, recorded as 27.497 (within 0.55)
   SIGNOFF FAIL songea_wce (not signed off): 28 passed; failed: design, record

Setup, hold, the clock check, slew, DRC, LVS, IR, gatesim (26 of 26),
the bench (17 of 17), coverage, mutants, equivalence, crossings and the
levels check pass. The design check fails only on the bench's run count,
which commit 1f245fd mends. The record check compared with the clone's
runs/signoff.csv, which holds run 021's top figures; against run 022's
record (cell area 4,153.2 um2, power 128.1 mW) both figures lie within
their bounds. The top's power reads 128.1 mW in runs 022 and 023 against
27.5 mW in run 021, which was not examined.
Flat timing (``make check-flat-timing`` in the same clone) passes in all
six sessions: setup +8.8 ps at SS, hold +11.2 ps at FF.

The port-register skew passes here without any change aimed at it: the
tree differs from run 022's because placement and repair saw other
constraints, and the flow still has no step that holds port registers to
the limit.

This run is not the closing run. Its RTL lacks the fix of review row F27,
and its bench has one run too many, so the top must be built once more
from synthesis with commit 1f245fd or later, and signed off by ``make
signoff``.
