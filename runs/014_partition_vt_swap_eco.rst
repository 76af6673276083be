Run 014: Vt swap ECO on the routed partition
============================================

The routed and filled partition of run 012 missed setup at SS by 25.4 ps
on 33 endpoints in func. The new stage ``5_4_eco`` (flow/eco.tcl) reads
the filled database, extracts it, reads the SPEF back once for each
corner and swaps every RVT and LVT cell on a failing setup path to its
SLVT twin, round by round. The flavours share their layout, so the
routing is kept. A round that takes hold below 10 ps at either corner is
undone. It was first run by hand on run 012's ``5_3_fill.odb``.

Two faults showed in the first tries. Extraction in a session with two
corners annotated one corner only, which read setup at +63.1 ps and hold
at -56.1 ps; reading the written SPEF back with ``read_spef -corner`` for
each corner gave the figures of the final report. With the flow SDC the
stage also spent its swaps on paths from ``scan_en``, which every sign-off
mode holds constant, so paths from ``scan_en`` and ``test_mode`` are now
passed over.

The stage's log, flow SDC (both corners)::

   before: setup wns -25.4 ps tns -1448.6 ps (199 endpoints), hold wns 15.3 ps
   round 1, 248 swaps: setup wns -21.0 ps tns -1251.0 ps (166 endpoints), hold wns 14.8 ps
   round 2: no cell left to swap on 166 failing paths
   slvt cells 6772 of 70457 (9.6%)

The paths left in that log all start at ``scan_en``. The final report with
the func SDC, one corner a session, on the swapped database::

   summary slow
   setup wns 0.6 ps, tns 0.0 ps, failing endpoints 0
   hold wns 29.1 ps, tns 0.0 ps, failing endpoints 0

============================== ============== ==============
figure                         run 012        after the ECO
============================== ============== ==============
setup, func, SS (ps)           -25.4          +0.6
failing endpoints, func, SS    33             0
hold, flow SDC, worst (ps)     +15.3          +14.8
SLVT cells                     6,524 (9.3%)   6,772 (9.6%)
============================== ============== ==============

These figures come from OpenROAD's extraction; sign-off was not run on
this trial database. The stage now stands in the flow between fill and
the final database, at both levels.
