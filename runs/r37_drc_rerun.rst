=======================================
Run r37: ``dlf_top``'s DRC Run Again
=======================================

``signoff run signoff/dlf_top.toml --only drc -j 7 --out
build/signoff/drc_rerun`` in run r36's clone (commit f60cbd9), on the
same GDS and netlist, started at 20:10 on 28 December after r36's DRC had
timed out. Its KLayout run began at 20:22 on an otherwise idle machine
and had used 41 minutes of one core by 21:00, at the same pace as in run
r36, so it needs more than the 90 minutes that ``signoff`` allows with
its own patience of 3. The release landed before it ended, so this run
has no result in the repository, and ``dlf_top`` of release 1.6's
forecasting netlist is not signed off. The commit of this record sets
``patience = 5`` in both sign-off configurations (150 minutes).
