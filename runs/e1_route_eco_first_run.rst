===========================================
Run e1: First Repair on Extracted Parasitics
===========================================

1 Purpose
=========

The first run of the stage 5_4_eco (``make route_eco``), on run f4's routed
database, in a copy of its build folder with six threads, at commit
19d98b6. The stage repairs timing on extracted parasitics, legalizes only
the changed cells, removes the wires of the nets it touched and routes them
again.

2 Results
=========

The repair itself met its aim. On f4's extracted parasitics it took setup at
SS from -45.4 ps (1.10 ns in all) to -15.1 ps on one endpoint, and FF hold
from +7.3 ps to +8.5 ps, with 714 new or resized cells::

    Timing routed   SS: setup WNS -45.4 ps, TNS -1098.5 ps, hold WNS 16.0 ps
    Timing repaired SS: setup WNS -15.1 ps, TNS -15.1 ps, hold WNS 16.0 ps
    Timing repaired FF: setup WNS 222.4 ps, TNS 0.0 ps, hold WNS 8.5 ps
    ECO: 714 new or resized cells
    ECO: wires of 1587 nets removed
    Route  eco     : 0 overflowed routing cells

The detailed router then did not route the 1,587 nets alone. Its track
assignment took all nets of the design, and its first iteration stood at
2,910,038 markers at 60%, about 50 times run f4's first iteration, with
584 warnings that marker cost could not be placed. The stage was stopped
there.

3 Outcome
=========

The stage as written does not serve: the router of this OpenROAD build lays
new routes for every net over the wires kept in the database. It stays out
of the default chain (``ROUTE_ECO=0``), and the setup miss of run f4 stands.
A repair on extracted parasitics needs either a full detailed route after
the repair or the router's incremental mode for the changed nets, checked
on a small window first.
