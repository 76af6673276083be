Run 012: partition with scan_en buffered and path repair with SLVT
==================================================================

The partition RTL of run 009 went through the flow of commit 4e53de5 from
synthesis to global route (``make build/wce_part/5_1_grt.odb``, 10
threads, 36 minutes): a flow SDC that leaves ``scan_en`` free, a fanout
bound of 24 in placement repair, SLVT cells available to the resizer, and
setup repair by path and by cone (``-phases {WNS_PATH WNS_CONE
LAST_GASP}``) after the tree and at global route, with a hold margin of
20 ps. The changes were judged first on run 009's global-route database,
where that repair alone took the partition from -104.0 to -12.5 ps in 6.5
minutes.

============================== ============== ==============
figure                         run 009        run 012
============================== ============== ==============
placed WNS at SS (ps)          -63.8          -47.3
after the tree, after repair   -86.2          -0.7
global route, flow SDC (ps)    -118.0         -29.0
global route, func SDC (ps)    n/a            -19.3
global route TNS, func (ns)    n/a            -1.9
routed WNS at SS, flow SDC     -95.3          -25.4
routed hold at FF (ps)         -9.2           +15.9
hold at FF after repair (ps)   +10.0          +20.0
hold buffers (tree, route)     2,936, 55      7,253, 139
overflow                       0              0
SLVT cells                     0              6,524 of 70,457 (9.3%)
============================== ============== ==============

The worst paths at global route with the func SDC are again the
analyser's second stage and the window read into the analyser::

   g_seg[6].u_seg.summary_b[18]_reg/D  -19.25
   g_seg[0].u_seg.chunk[181]_reg/D     -18.15
   g_score[0].u_score.summary[151]_reg/D -17.89

With the flow SDC the worst are ``scan_en`` to the scan enables at -29.0
ps: that net is timed at the func period in the flow, and is constant in
func and timed at 10 ns in shift at sign-off. The placed figure meets the
target of about 5% of the period (-59 ps) that the trial netlist set.

The hold buffers grew with ``scan_en`` free, since the shift paths from one
scan flop's QN to the next one's SI now get hold repair.

Detailed routing from this database took 53 minutes on 10 threads and left
0 markers; fill, extraction, GDS and the three views followed (``make
part-final``, after the stream step was told not to read the abstracts
that lie beside the DEF). The final reports, one corner a session with the
flow SDC and extracted parasitics::

   summary slow
   setup wns -25.4 ps, tns -2243.4 ps, failing endpoints 225
   hold wns 29.1 ps, tns 0.0 ps, failing endpoints 0
   summary fast
   setup wns 180.7 ps, tns 0.0 ps, failing endpoints 0
   hold wns 15.9 ps, tns 0.0 ps, failing endpoints 0

The worst setup endpoints are ``g_score[0].u_score.odd_state[1]_reg`` and
the second-depth path states in ``u_pstate``. Hold is met at both corners.
The picture is images/012_wce_part_route.png.

Sign-off ran on this database afterwards (``signoff run
signoff/wce_part.toml``, 4 jobs, 39 minutes) and ended SIGNOFF FAIL. The
only failed check was a stale pending row (``wce_part:electrical``, which
now passes); setup, mutants and the record stayed open::

   OPEN  slack        35 of 36 items passed
         fail setup/func/SS: -0.0254 ns, even_index[0]_reg/QN to
         g_score[0].u_score.odd_state[1]_reg/D; 33 of 13325 endpoints miss
   OPEN  mutants      25 of 30 caught (83.3%, at least 85)

====================================== ============
figure (sign-off of run 012)           value
====================================== ============
setup, func, SS (ps)                   -25.4
hold, func, FF (ps)                    +16.7
setup and hold, shift, SS (ps)         +4,683, +29.7
clock latency, SS (ps)                 306
clock skew (ps)                        42
clock slew (ps)                        48
power at the workload (mW)             25.2
IR drop (%)                            0.32
utilization (%)                        52.7
router markers, DRC markers            0, 0
====================================== ============

Hold, electrical (``scan_en`` now buffered), gate-level simulation, DRC,
LVS by tracing, equivalence, crossings, parasitics, IR and power passed.
Sign-off's extraction gave the same setup figure as the flow's report to
0.1 ps.
