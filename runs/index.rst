Runs
====

====== ============ ======================== ========== ========== ====== ========= ===== ==============
run    level        stage reached            WNS (ps)   TNS (ns)   hold   overflow  DRC   area (um2)
====== ============ ======================== ========== ========== ====== ========= ===== ==============
001    wce_part     synthesis                n/a        n/a        n/a    n/a       n/a   6,732 (cells)
002    wce_part     detailed placement       -63.0      -56.6      n/a    n/a       n/a   20,279 (die)
003    songea_wce   detailed placement       -231.2     -28.4      n/a    n/a       n/a   124,127 (die)
004    wce_part     synthesis, parallel      -207 (1)   n/a        n/a    n/a       n/a   9,453 (cells)
                    analyser (rejected)
005    wce_part     detailed placement, 5:1  -133.6     -91.3      n/a    n/a       n/a   20,280 (die)
006    wce_part     detailed placement, 10   -63.8      -54.4      n/a    n/a       n/a   20,280 (die)
                    chains
007    songea_wce   detailed placement, 5:1  -386.6     -42.1      n/a    n/a       n/a   122,481 (die)
008    songea_wce   detailed placement,      -255.8     -34.4      n/a    n/a       n/a   122,481 (die)
                    restructured RTL
009    wce_part     GDS and sign-off         -95.3      -105.8     -9.3   0         0     20,280 (die)
010    wce_part     detailed placement,      +0.5 (2)   0          n/a    n/a       n/a   7,012 (cells)
                    deeper analyser
                    (rejected)
011    songea_wce   clock tree, stopped in   n/a (3)    n/a        -240   n/a       n/a   122,481 (die)
                    hold repair
012    wce_part     GDS, SLVT in repair      -25.4      -2.2       +15.9  0         0     20,280 (die)
013    songea_wce   global route, port       -7.6 (4)   n/a        +17.8  0         n/a   122,481 (die)
                    registers, tree joins
014    wce_part     Vt swap ECO on run 012   +0.6 (5)   0          +14.8  0         n/a   20,280 (die)
015    wce_part     GDS and sign-off, clean  +1.8       0          +14.8  0         0     20,280 (die)
                    clone (SIGNOFF PASS)
016    songea_wce   global route, strip      -26.5      -0.2       -12.1  0         n/a   122,481 (die)
                    port registers, layers
                    by resistance
017    songea_wce   GDS, pins over channels, -76.0 (6)  -1.89      -28.5  0         0     122,481 (die)
                    clamps held, slew repair
                    at global route
018    songea_wce   sign-off of run 017      -76.0 (7)  -1.20      -28.5  n/a       0     122,481 (die)
                    (SIGNOFF FAIL)
019    wce_part     clean make signoff       +1.8       0          +14.8  0         0     20,280 (die)
                    (SIGNOFF PASS)
019    songea_wce   clean make signoff, no   -66.7 (7)  -1.63      -15.5  0         0     122,481 (die)
                    routed repair (SIGNOFF
                    FAIL on a stale row)
020    wce_part     54% outline, sign-off    -0.8 (7)   -0.002     +14.8  0         0     19,835 (die)
                    (SIGNOFF FAIL)
020    songea_wce   planned tree, no routed  -22.8 (7)  -0.19      +2.6   0         0 (8) 120,400 (die)
                    repair, timing sign-off
021    wce_part     5:1 outline, repair      +7.2 (7)   0          +12.3  0         0     19,480 (die)
                    margins (SIGNOFF FAIL)
021    songea_wce   repair at global route,  +34.3 (7)  0          -8.1   0         0     118,719 (die)
                    sign-off (SIGNOFF FAIL)
022    wce_part     mean growth, closing run +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    (SIGNOFF PASS)
022    songea_wce   closing run, hold step   +4.5 (7)   0          -9.0   0         0     119,552 (die)
                    (SIGNOFF FAIL)
023    songea_wce   input hold offset, run   +29.6 (7)  0          +11.2  0         0     119,552 (die)
                    022's RTL (SIGNOFF FAIL,
                    bench run count)
024    wce_part     closing run, stages of   +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    run 022 (SIGNOFF PASS)
024    songea_wce   closing run, routed      +17.1 (7)  0          +10.2  0         0     119,552 (die)
                    repair, port skew stage
                    (SIGNOFF PASS)
025    wce_part     closing run from an      +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    empty build folder
                    (SIGNOFF PASS)
025    songea_wce   closing run from an      +15.8 (7)  0          +10.1  0         0     119,552 (die)
                    empty build folder
                    (SIGNOFF PASS)
026    wce_part     sign-off of run 025's    +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    stages (FAIL on mutants
                    under load; SIGNOFF
                    PASS at b91eec9)
026    songea_wce   repair stage with the    +16.1 (7)  0          +9.8   0         0     119,552 (die)
                    tree's rules off
                    (SIGNOFF PASS at
                    b91eec9)
027    songea_wce   trial: SRAM branches     -43.3 (9)  -0.043     +6.0   0         0 (8) 119,552 (die)
                    from near trunk nets;
                    stopped in the repair
                    stage (DRT-1231)
028    wce_part     rebuild from an empty    +8.8 (10)  0          +15.2  0         n/a   19,672 (die)
                    folder on a 2.0 GHz
                    machine
028    songea_wce   rebuild to global route; +10.3 (11) n/a        +15.1  n/a       n/a   119,552 (die)
                    tree stage differs
                    between two builds
029    songea_wce   ECO 1 trials to global   -430.7     -19.3      -5.3   yes (12)  n/a   119,552 (die)
                    route: 1,096 cells, none
                    moved; congestion and
                    setup misses stop it
030    wce_part     rebuild for the top's    +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    repaired RTL (SIGNOFF
                    PASS)
030    songea_wce   repaired RTL, to global  +11.8 (11) n/a        +15.4  0         n/a   119,552 (die)
                    route; detailed route
                    stopped out of memory
031    wce_part     sign-off again at        +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    commit 695c197
031    songea_wce   repaired RTL routed and  +25.8 (7)  0          +10.3  0         0     119,552 (die)
                    signed off
032    wce_part     sign-off again at        +8.8 (7)   0          +15.2  0         0     19,672 (die)
                    commit 86b17cb
032    songea_wce   review row F37: top      +25.8 (7)  0          +9.5   0         0     119,552 (die)
                    rebuilt and signed off
====== ============ ======================== ========== ========== ====== ========= ===== ==============

Hold, overflow and DRC are not measured before the clock tree and routing.

(1) before placement, ideal clocks, without timing repair.
(2) ideal clocks; the search takes 43 cycles, over the 40-cycle bound.
(3) -185 ns, set by the first partition view's 7,875 fF scan_en pin.
(4) after the tree, placement parasitics; the global route figures are in
    the record.
(5) OpenROAD's extraction, func SDC; sign-off was not run on the trial.
(6) extracted parasitics and the flow SDC, from the Vt swap stage; no
    sign-off run. Global route read -38.3 ps and +2.0 ps.
(7) sign-off's figures at SS and FF; TNS over the failing setup
    endpoints (43 in run 018, 63 in run 019, 17 in run 020, none from
    run 021 on).
(8) the detailed router's own count; sign-off's DRC was not run on the
    top of run 020.
(9) extracted parasitics and the flow SDC, on the routed top before the
    repair stage, which stopped; no sign-off run.

(10) the flow's final report at SS and FF; the partition's sign-off of
     run 028 is in its record.
(11) global route; in run 028 of the build with 6,966 tree-stage hold
     buffers.
(12) the incremental route's GRT-0115 warning; it gives no count. Slack
     on global route parasitics, on run 028's global-routed top.

Each run has its record in this folder.
