=========================================
Run b2: Second Review Cases on the Bench
=========================================

1 Purpose
=========

Directed tests for the five cases of the second review of the plan (design
review R14 to R18), run first on the RTL of commit 751d284 and again on the
fixed RTL of commit fa8a7dc, with ``signoff run signoff/cuero_lzd.toml --only
lock,design,bench,mutants,coverage``.

2 Results
=========

On commit 751d284 the new tests failed as the review predicted::

    BENCH FAIL no activity for 4000 core cycles (case err_literal_surplus, byte 1298 of 1298, beats 193 6 4 taken)
    BENCH FAIL no activity for 4000 core cycles (case early_b, byte 0 of 283, beats 12 3 3 taken)

The offset surplus hung the same way with about 1,040 offsets held. The
starved ABORT, the job that ends in a ring reset and the START during a core
reset passed on that RTL. The sign-off lines on commit fa8a7dc were::

    PASS  bench        17 of 17 items passed, 55 s
    PASS  coverage     3 of 3 items passed, 57 s
    PASS  mutants      2 of 2 items passed, 351 s
    figures: bench_bytes_per_cycle=9.58 ... bench_cycles=13862 bench_match_latency_cycles=13

================================  ==========  ==========  ============
Figure                            751d284     fa8a7dc     Limit
================================  ==========  ==========  ============
Bench runs passing                10 of 12    12 of 12    all
Bytes per cycle (workload)        9.59        9.58        at least 8
Far-match latency (cycles)        13          13          at most 14
Mutants, all modules              27 of 30    27 of 30    26 of 30
Mutants, control logic            20 of 20    20 of 20    14 of 20
Coverage, lines and branches      passed      passed      90%
================================  ==========  ==========  ============

The same run repeated on the frozen RTL of commit c424fcb, after the fourth
timing round, gave the same figures: bench 17 of 17, 9.58 bytes per cycle,
13 cycles, 99.41% of lines and 99.37% of branches, mutants 27 of 30 and 20
of 20.

The rate moved from 9.59 to 9.58 with the timing change of commit e75da72,
whose join test uses the planner position of the cycle before.

3 Diagnosis and Fixes
=====================

The block-end check waited for each stream's block count, which exists only
after that stream's ``tlast``, so a surplus that filled a buffer kept the
``tlast`` out for good. The decoder now ends the job at a block end as soon as
the slice holds more of the open block than the commands used. START emptied
the buffers, which threw away the next job's beats taken while the previous
job still waited for its last handshake. START now keeps them, and only ABORT
and a core reset empty the slice. An ABORT in the cycle of the final
``out_tlast`` handshake was lost and now counts as ABORT in BUSY. The streams
stay open until the planner issues its end token, because a truncation found
behind a command that still waited for literals hung once the streams had
closed.

4 Open
======

The same three mutants survive as in run b1. No bench run covers a keep
error on a beat that the next job's stream takes before its START.
