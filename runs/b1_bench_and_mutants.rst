=====================================
Run b1: Bench and Mutants Under Sign-off
=====================================

1 Purpose
=========

The bench's eleven runs on the full RTL under ``signoff run
signoff/cuero_lzd.toml --only design,bench,mutants``, first on commit
d8f6cfb and again after better tests for the surviving mutants (commit
88049e9, RTL of commit 179e249).

2 Results
=========

The sign-off lines of the second run were::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 20 s
    figures: bench_bytes_per_cycle=9.59 ... bench_cycles=13837 bench_match_latency_cycles=13

The figures before and after are listed below.

============================  ==========  ==========  ============
Figure                        d8f6cfb     88049e9     Limit
============================  ==========  ==========  ============
Bench items                   16 of 16    16 of 16    all
Bytes per cycle (workload)    9.43        9.59        at least 8
Far-match latency (cycles)    13          13          at most 14
Mutants, all modules          22 of 30    27 of 30    26 of 30
Mutants, control logic        passed      passed      14 of 20
Mutants, --seed 2             24 of 30    25 of 30    26 of 30
============================  ==========  ==========  ============

The latency is 13 because two of the latency case's lone far matches cross
an output line and leave in two beats; a match within one line takes 12.

3 Diagnosis and Fixes
=====================

The first run's survivors were untested corners, not design faults: a delta
source crossing the job start at offsets of 8 KB and more, the command buffer
filled into its macro and drained, two join decisions that only change the
cycle count, OUT_LIMIT across jobs, the reset bypass in test mode, and the
packer's keep after a core reset. New cases (history, delta_start, joins,
peak, drain, err_length_match) and checks caught them. The join and buffer
mutants are caught by holding the timed cases to the model's cycle count
within 2% and 8 cycles.

4 Open
======

Three survivors remain in the default draw and are judged unobservable: a
stream input's stage register loading while tvalid is low (read only behind
its valid), the OUT_LIMIT hold path of the command crossing (read only at
the cycle after START), and the reset value of a packer FIFO entry other than
the head (seen only while out_tvalid is low, where no value is defined). With
``--seed 2`` the draw is one short of the bar; its survivors are listed in
the bench's notes as timing-only or unobservable, and no test covers the
write queue's repeated bank read.

5 Later Runs
============

The same check ran again on the RTL of commits a5dddba and 7537f1d (the two
timing rounds) and on the bench of commit b71fee6 (the review's cases). Each
gave bench 16 of 16, 9.59 bytes per cycle, latency 13 and 27 of 30 mutants
with the same three survivors; the control draw caught 20 of 20.
