Run 030: the top rebuilt from the repaired RTL, and the partition signed off again
==================================================================================

The top's RTL changed at commit 36477cb (review rows F35 and F36): the
MBIST start check counts the configuration as invalid in the cycle of the
first update after a core reset, the start reference moves when a start is
checked, and the clk copy of ``ring_rst_n`` reaches every flop through one
register. The partition's RTL did not change. Both levels were built from
an empty build folder on a machine of 15 cores at 2.0 GHz, the partition by
``make THREADS=10 part-final`` and the top by ``make -j1 TOP_THREADS=11
top-final``.

Finding the double start
------------------------

The first top build started from the RTL with the first form of the start
reference, which flipped at each checked start. The bench's new sweep of a
core reset over an MBIST start then failed at one step::

   ERROR at 45194.268 ns, cycle 38430: start with a core reset 6.5 ns after its data byte: MBIST_STATUS reads 01, expected 08

A trace of the configuration copy showed a request that stood through the
8-cycle reset taken at edge 6, and the ring's next transfer, which began 2
ns earlier with the same start toggle, taken at the next edge. Both set
``mbist_start``, both starts were refused while the clamps were still
closed, and the reference flipped twice, so the ring's following update
started a test. A start that waits for its check now counts as seen, and
the sweep passes with seeds 1 to 8. The first build was stopped in its
detailed route and the top was built again from the final RTL; its tree
stage had inserted 6,458 hold buffers, the second 5,470.

Partition
---------

The partition repeats runs 025 and 028 (setup +8.8 ps at SS, hold +15.2
ps at FF). The whole build took 82 minutes, its detailed route 44 minutes
on 10 threads with a peak of 23.5 GB (run 028: 104 minutes on another
machine of the same kind). ``make SIGNOFF_JOBS=4 signoff-part`` on the
sources of commit 36477cb, beside the top's build, took 57 minutes::

   SIGNOFF PASS wce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

with mutants 90% and 85% and the bench at 16 of 16 items with the new
sweep. An earlier sign-off run on the same databases, started while the
bench was being changed, failed on bench, coverage, mutants and gatesim
alone, which all run the top's bench.

Top
---

=================================== =============== ===============
figure                              run 028,        run 030
                                    build 1
=================================== =============== ===============
tree stage hold buffers             6,966           5,470
tree stage setup / hold (ps)        +2.6 / +17.3    +4.9 / +14.8
global route setup / hold (ps)      +10.3 / +15.1   +11.8 / +15.4
global route overflow               0               0
=================================== =============== ===============

The global route read::

   Total          5822319        648416           11.14%             0 /  0 /  0
   worst slack max 11.80
   worst slack min 15.39

The mutants of the top's draw on the repaired RTL (``signoff run
signoff/songea_wce.toml --only mutants -j 4``, 28 minutes) gave 28 of 30
and 18 of 20 in control (93.3% and 90%). Survivors 2, 98 and 102 are those
of release 1.0. Survivor 20 is new: ``fresh`` stuck at 0 in the start term
of ``wce_cfg``, which never acts because every fresh transfer carries a
toggle of 0 and follows the ring reset that clears the reference. It has no
proof and is listed in signoff/pending.

make check-reset-loads on the synthesized top passes::

   pass loads: ring_rst_sync_n_reg reaches only ring_reset_n_reg/D

and on the netlist synthesized from the previous RTL it fails on five gate
inputs (OR2, NOR2, OR3, AO21 and NOR2 cells), the data terms that review
row F36 removes.

The detailed route
------------------

The top's detailed route started at 00:15 and was stopped by the kernel
41 minutes later, in its second iteration (2,063 violations after the
first)::

   Out of memory: Killed process 1360 (openroad.bin) total-vm:16831568kB, anon-rss:15540540kB

The machine has 47 GB. The router held 15.5 GB beside the partition's
sign-off on 4 jobs, SBY proofs on z3 and a CI run on a clean clone, which
had started a minute earlier and builds benches and places the partition
in parallel steps. CI must not run beside a detailed route of the top on
a machine of this size. The route could not be started again and finish
within the session.

Not run
-------

The top's detailed route and every later stage, so the top has no routed
figures, no sign-off verdict and no own checks on a final netlist from
this RTL. ECO 1's stage has not run on it. The global route above is the
latest figure of the top.
